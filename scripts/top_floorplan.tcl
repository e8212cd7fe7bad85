# Holds the top's tiles and SRAMs to the floorplan: tile utilization, channels, orientation, SRAM rows

source [file join [file dirname [info script]] check_procs.tcl]

if {[catch {

set tile_module [setting TILE_MODULE sse_tile]
set sram_module [setting SRAM_MODULE fakeram7_256x256]
set tile_count [setting TILE_COUNT 8]
set channel_limit [setting CHANNEL_LIMIT 12]
set utilization_target [setting TILE_UTILIZATION 58]
set utilization_tolerance [setting TILE_UTILIZATION_TOLERANCE 2]
set north_srams [setting NORTH_SRAMS "u_text_a0 u_text_a1 u_img0 u_img2 u_text_b0 u_text_b1"]
set south_srams [setting SOUTH_SRAMS "u_text_a2 u_text_a3 u_img1 u_img3 u_text_b2 u_text_b3"]

set lef_dir [file join [setting FLOW_HOME] platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
read_lef [readable [setting SRAM_LEF [file join $lef_dir $sram_module.lef]]]
read_lef [readable [setting TILE_LEF]]
read_def [readable [setting TOP_DEF]]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]

# Tile utilization
# Cells and taps over the core (the rows' extent) of the tile's own DEF; fillers and decaps aside
set fh [open [readable [setting TILE_DEF]]]
set section ""
set tile_units 0
set cell_area 0.0
set unknown {}
set rows {}
while {[gets $fh line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> tile_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set tile_die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)} $line -> x y columns step_x]} {
        lappend rows [list $x $y [expr {$x + $columns * $step_x}] [expr {$y + round([um $site_height] * $tile_units)}]]
        continue
    }
    if {[regexp {^COMPONENTS } $line]} {
        set section components
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        break
    }
    if {$section eq "components" && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
        if {[regexp {^(FILLER|DECAP)} $master_name]} continue
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            lappend unknown $master_name
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $fh
if {!$tile_units || ![llength $rows] || $cell_area == 0} {
    error "[setting TILE_DEF] holds no units, rows or components"
}
check [expr {![llength $unknown]}] "tile cells all known ([llength $unknown] not) [lrange [lsort -unique $unknown] 0 4]"
set row_box [list [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]] \
                  [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] \
                  [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]] \
                  [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]]
lassign $row_box x0 y0 x1 y1
set tile_core [expr {double($x1 - $x0) * ($y1 - $y0) / $tile_units / $tile_units}]
set utilization [expr {100.0 * $cell_area / $tile_core}]

# Tiles
# North row unrotated, south row mirrored about the x axis, so that the pins on each tile's south
# edge face the band; tiles 0 to 3 run west to east in the north row, the rest in the south.
lassign $tile_die x0 y0 x1 y1
set tile_width [expr {double($x1 - $x0) / $tile_units}]
set tile_height [expr {double($y1 - $y0) / $tile_units}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
for {set k 0} {$k < $tile_count} {incr k} {
    set inst [$block findInst u_tile_$k]
    if {$inst eq "NULL"} {
        check 0 "tile u_tile_$k placed"
        continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set size_ok [expr {[$master getName] eq $tile_module && abs([um [$master getWidth]] - $tile_width) < 0.001
                       && abs([um [$master getHeight]] - $tile_height) < 0.001}]
    set is_north [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y}]
    set row_ok [expr {$is_north == ($k < $tile_count / 2)}]
    set orientation_ok [expr {$orientation in ($is_north ? {R0 MY} : {MX R180})}]
    check [expr {$size_ok && $row_ok && $orientation_ok
                 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        [format "u_tile_%d %s %s at (%.3f, %.3f), fixed, utilization %.1f%% of its core" $k \
            [expr {$is_north ? "north" : "south"}] $orientation [um [$box xMin]] [um [$box yMin]] $utilization]
    if {$is_north} {
        lappend north [list [$box xMin] $inst]
    } else {
        lappend south [list [$box xMin] $inst]
    }
}
check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "tile utilization %.1f%% (%.1f um2 of cells and taps in %.1f um2), target %s +- %s points" \
        $utilization $cell_area $tile_core $utilization_target $utilization_tolerance]

set masters [lmap inst $macros { [$inst getMaster] getName }]
set srams [llength [concat $north_srams $south_srams]]
check [expr {[llength [lsearch -all $masters $tile_module]] == $tile_count
             && [llength [lsearch -all $masters $sram_module]] == $srams}] \
    "[llength [lsearch -all $masters $tile_module]] tiles and [llength [lsearch -all $masters $sram_module]] SRAMs,\
     $tile_count and $srams planned"

# Channels between neighbouring tiles of a row, in index order from west to east
foreach row [list $north $south] {
    set row [lsort -integer -index 0 $row]
    set names [lmap entry $row { [lindex $entry 1] getName }]
    check [expr {$names eq [lsort -dictionary $names]}] "tiles west to east: $names"
    for {set k 1} {$k < [llength $row]} {incr k} {
        set west [[lindex $row $k-1 1] getBBox]
        set east [[lindex $row $k 1] getBBox]
        set gap [um [expr {[$east xMin] - [$west xMax]}]]
        set aligned [expr {[$east yMin] == [$west yMin]}]
        check [expr {$gap > 0 && $gap <= $channel_limit && $aligned}] \
            [format "channel %s to %s %.3f um, at most %s um, rows aligned" \
                [[lindex $row $k-1 1] getName] [[lindex $row $k 1] getName] $gap $channel_limit]
    }
}

# SRAM rows
# Each SRAM under its wrapper, in the planned order from west to east, pairs facing each other
# (the west one MY, the east one R0), on a row and with every signal pin on an M4 track.
proc sram_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_module && [string match "$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set m4 [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4 getGridPatternY 0] track_origin - track_step

set sram_rows {}
foreach wrappers [list $north_srams $south_srams] side {north south} {
    set placed {}
    foreach wrapper $wrappers orientation {MY R0 MY R0 MY R0} {
        set found [sram_of $wrapper]
        if {[llength $found] != 1} {
            check 0 "one SRAM under $wrapper ([llength $found] found)"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                          && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        set on_row [expr {([$box yMin] - $row_origin) % $site_height == 0}]
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step} {
                incr off_track
            }
        }
        set overlaps {}
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                lappend overlaps [$other getName]
            }
        }
        check [expr {[$inst getOrient] eq $orientation && $inside && $on_row && !$off_track && ![llength $overlaps]
                     && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            [format "%s %s %s at (%.3f, %.3f), %s, on a row, %d pins off the M4 tracks, overlaps {%s}" \
                [$inst getName] $side [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
                [string tolower [$inst getPlacementStatus]] $off_track $overlaps]
        lappend placed [list [$box xMin] [$box yMin] [$box yMax] $wrapper]
    }
    if {[llength $placed] == [llength $wrappers]} {
        set order [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 3 }]
        set bottoms [lsort -unique [lmap entry $placed { lindex $entry 1 }]]
        check [expr {$order eq $wrappers && [llength $bottoms] == 1}] "$side SRAM row west to east: $order, one row"
        dict set sram_rows $side [list [lindex $bottoms 0] [tcl::mathfunc::max {*}[lmap entry $placed { lindex $entry 2 }]]]
    }
}

# Channels between the tile rows and the SRAM rows, which hold the tiles' port registers
foreach side {north south} tiles [list $north $south] {
    if {![dict exists $sram_rows $side] || ![llength $tiles]} continue
    lassign [dict get $sram_rows $side] sram_bottom sram_top
    set boxes [lmap entry $tiles { [lindex $entry 1] getBBox }]
    if {$side eq "north"} {
        set gap [um [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $sram_top}]]
    } else {
        set gap [um [expr {$sram_bottom - [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]}]]
    }
    check [expr {$gap > 0 && $gap <= $channel_limit}] \
        [format "channel from the %s tiles to their SRAM row %.3f um, at most %s um" $side $gap $channel_limit]
}

} message]} {
    puts "FAIL  $message"
    incr failures
}

if {$failures} {
    puts "TOP-FLOORPLAN FAIL ($failures failed)"
    exit 1
}
puts "TOP-FLOORPLAN PASS"
