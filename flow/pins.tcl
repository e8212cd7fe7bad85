# Pins shared by the speed grades
# Either grade must fit the same place in a chip, so the 1.0 GHz grade's floorplan writes its pins
# as place_pin commands, and a floorplan given PIN_PLACEMENT takes its pins from that file.

proc write_pins {path} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set fh [open $path w]
    foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
        set boxes {}
        foreach bpin [[$block findBTerm $name] getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            error "pin $name has [llength $boxes] shapes, where one was expected"
        }
        set box [lindex $boxes 0]
        puts $fh [format "place_pin -pin_name %s -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}" \
            $name [[$box getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
            [expr {double([$box xMax] - [$box xMin]) / $units}] [expr {double([$box yMax] - [$box yMin]) / $units}]]
    }
    close $fh
}

# Places the level's pins: from PIN_PLACEMENT where it is given, else by the script, run in the
# caller's scope, whose pins are then written to the path for the other grade
proc place_level_pins {path script} {
    if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
        source $::env(PIN_PLACEMENT)
    } else {
        uplevel 1 $script
        write_pins $path
    }
}
