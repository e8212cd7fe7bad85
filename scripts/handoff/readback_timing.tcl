# Read back one level's hand-off netlist, parasitics and constraints at one corner and mode, and
# report setup and hold by clock and by interface

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failed 0

proc result {status text} {
    puts [format "%-5s %s" $status $text]
    if {$status eq "FAIL"} {
        set ::failed 1
    }
}

# Timing views
foreach view [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $level
result PASS "netlist $::env(NETLIST) linked as $level, [llength [get_cells *]] instances"

# Parasitics
# A driver whose net has no load has no wire either (an unused adder output, say), and is not
# counted.
read_spef $::env(SPEF)
set annotation [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    result FAIL "no parasitic annotation report"
    set unannotated -1
    set partial -1
}
set loaded 0
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set net [[get_pins $pin_name] net]
    set loads {}
    if {$net ne "NULL"} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                       [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads] > 0} {
        incr loaded
        puts "  no parasitics on the loaded net of $pin_name"
    } else {
        incr unloaded
    }
}
if {$loaded == 0 && $partial == 0} {
    result PASS "parasitics of $::env(SPEF) on every loaded net ($unloaded drivers without a load aside)"
} else {
    result FAIL "parasitics of $::env(SPEF): $loaded loaded nets without, $partial in part"
}

# Constraints
# The session keeps the units of the cell views. A file without a set_units line for time and
# capacitance fails, and one that names other units makes the timer warn.
set file [open $::env(SDC)]
set units [lsearch -all -inline -regexp [split [read $file] \n] {^set_units }]
close $file
set line [lindex $units 0]
if {[llength $units] == 1 && [regexp -- {-time \S} $line] && [regexp -- {-capacitance \S} $line]} {
    result PASS "$::env(SDC) states $line"
} else {
    result FAIL "$::env(SDC) holds [llength $units] set_units lines, and needs one with time and capacitance"
}
read_sdc $::env(SDC)
result PASS "constraints $::env(SDC) read"

# Worst setup and hold by capturing clock, bounded crossings included, and over all paths for the
# comparison with sign-off
set worst_file [open [file join $report_dir worst.txt] w]
foreach {delay check} {max setup min hold} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock eq "" ? "none" : [get_property $clock full_name]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock_name] || $slack < [lindex [dict get $worst $clock_name] 0]} {
            dict set worst $clock_name [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    set overall {}
    dict for {clock_name found} $worst {
        lassign $found slack from to
        puts [format "%-5s %-8s %10.1f ps  %s -> %s" $check $clock_name $slack $from $to]
        if {$overall eq "" || $slack < [lindex $overall 0]} {
            set overall $found
        }
    }
    if {$overall eq ""} {
        result FAIL "no $check path"
    } else {
        lassign $overall slack from to
        puts $worst_file [format "%s %.6f %s %s" $check $slack $from $to]
    }
}
close $worst_file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} \
    > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} \
    > [file join $report_dir hold.rpt]

# Port paths by interface
# Each interface is a name prefix; inputs are timed to their first register and outputs from
# their last.
set port_file [open [file join $report_dir ports.txt] w]
puts $port_file [format "%-12s %-6s %6s %12s %12s  %s" interface side ports "setup ps" "hold ps" "worst setup path"]
foreach prefix $::env(INTERFACES) {
    foreach {side direction option} {in input -from out output -to} {
        set ports [get_ports -quiet "${prefix}*" -filter "direction == $direction"]
        if {[llength $ports] == 0} {
            continue
        }
        set slacks {}
        set worst ""
        foreach delay {max min} {
            set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1000 \
                -endpoint_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                lappend slacks "-"
                continue
            }
            set path [lindex $paths 0]
            lappend slacks [format %.1f [get_property $path slack]]
            if {$delay eq "max"} {
                set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            }
        }
        set line [format "%-12s %-6s %6d %12s %12s  %s" $prefix $side [llength $ports] {*}$slacks $worst]
        puts $port_file $line
        puts "port  $line"
    }
}
close $port_file

if {$failed} {
    puts "READBACK FAIL $level $corner $mode"
    exit 1
}
puts "READBACK PASS $level $corner $mode"
