# Clock insertion delay and skew of a routed level at the slow corner, from its DEF and SPEF
# Insertion delay is the mean arrival of the clock's rising edge at the registers' clock pins,
# midway between early and late, and skew is the spread of those arrivals. The check fails when
# a register is not reached by the clock, when a loaded net lacks parasitics, or when the skew is
# over the limit, as it is on a clock without its tree.

source [file join [file dirname [info script]] check_procs.tcl]

set design [setting DESIGN]
set clock_name [setting CLOCK]
set skew_limit [setting SKEW_LIMIT]
set platform [file join [setting FLOW_HOME] platforms asap7]

# Slow corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]] 0]
    }
}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
read_def [setting DEF_FILE]
read_spef [setting SPEF_FILE]

set ::clock_tree_built 1
set ::env(SDC_MODE) [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
read_sdc [file join constraints $design.sdc]
set_propagated_clock [all_clocks]

# Parasitics on every net with loads; full adders leave some outputs open
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name] || ![llength [set driver [get_pins -quiet $name]]]} continue
    set net [get_nets -of_objects $driver]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        incr unannotated
    }
}
check [expr {$unannotated == 0}] "parasitics on every loaded net ($unannotated without)"

# Arrival of the rising edge at each register, midway between early and late
set head "($clock_name ^) r "
set arrivals {}
set missing {}
set registers [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins]
foreach pin $registers {
    with_output_to_variable text [list report_arrival $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        lappend missing [get_full_name $pin]
        continue
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
check [expr {[llength $registers] > 0}] "registers on $clock_name: [llength $registers]"
check [expr {[llength $missing] == 0}] "every register reached by $clock_name ([llength $missing] not)"

if {[dict size $arrivals]} {
    set times [lsort -real [dict values $arrivals]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set skew [expr {$latest - $earliest}]
    foreach {pin time} $arrivals {
        if {$time == $earliest} {
            set first $pin
        }
        if {$time == $latest} {
            set last $pin
        }
    }

    puts [format "insertion delay  mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" \
        $mean $earliest $first $latest $last]
    puts [format "skew             %.1f ps over %d registers" $skew [dict size $arrivals]]
    check [expr {$skew <= $skew_limit}] [format "skew %.1f ps within %.1f ps" $skew $skew_limit]
}

if {$failures} {
    puts "clock check: $failures failed"
    exit 1
}
puts "clock check: passed"
