# Read back one level's hand-off LEF and Liberty views, and hold their pins against each other

set level $::env(LEVEL)
set failed 0

proc result {status text} {
    puts [format "%-5s %s" $status $text]
    if {$status eq "FAIL"} {
        set ::failed 1
    }
}

# Abstract
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    result FAIL "$::env(LEF) holds no macro $level"
    exit 1
}
set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
    }
}
set lef_pins [lsort $lef_pins]
set micron [[ord::get_db] getDbuPerMicron]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
if {[$master getType] eq "BLOCK" && [llength $lef_pins] > 0} {
    result PASS [format "%s: block %s, %.3f x %.3f um, %d signal pins" $::env(LEF) $level $width $height [llength $lef_pins]]
} else {
    result FAIL "$::env(LEF): $level is [$master getType] with [llength $lef_pins] signal pins"
}

# Timing views, one cell each, with exactly the abstract's signal pins
foreach view $::env(LIBERTY) {
    read_liberty $view
    set name ""
    set file [open $view]
    while {$name eq "" && [gets $file line] >= 0} {
        regexp {^\s*library\s*\(\s*"?([^")\s]+)} $line -> name
    }
    close $file
    set library [expr {$name eq "" ? "NULL" : [sta::find_liberty $name]}]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
    if {$cell eq "NULL" || $cell eq ""} {
        result FAIL "$view holds no cell $level"
        continue
    }
    set liberty_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                lappend liberty_pins [[$bits next] bus_name]
            }
            $bits finish
        } elseif {![$port is_pwr_gnd]} {
            lappend liberty_pins [$port bus_name]
        }
    }
    $ports finish
    set liberty_pins [lsort $liberty_pins]
    if {$liberty_pins eq $lef_pins} {
        result PASS "$view: cell $level in library [$library name], the abstract's [llength $liberty_pins] pins"
    } else {
        set missing [lmap pin $lef_pins { if {$pin in $liberty_pins} continue; set pin }]
        set extra [lmap pin $liberty_pins { if {$pin in $lef_pins} continue; set pin }]
        result FAIL "$view: pins differ from the abstract's, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }
}

if {$failed} {
    puts "READBACK FAIL $level views"
    exit 1
}
puts "READBACK PASS $level views"
