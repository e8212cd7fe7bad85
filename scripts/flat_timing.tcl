# Flat timing of a level with its hardened blocks read as netlists, one corner and mode a session

source [file join [file dirname [info script]] check_procs.tcl]

set start [clock milliseconds]
proc step {name} {
    puts [format "-- %.1f s: %s" [expr {([clock milliseconds] - $::start) / 1000.0}] $name]
}
proc note {text} {
    puts "NOTE  $text"
}

set design [setting DESIGN]
set corner [setting CORNER]
set mode [setting SDC_MODE]
set no_top_spef [expr {[setting NO_TOP_SPEF 0] ne "0"}]
set report_dir [setting REPORT_DIR]
file mkdir $report_dir

if {[catch {

# The kit's clock gates make one fall arc from CLK to GCLK conditional on ENA or SE. Where test
# mode sets SE that condition holds, and the timer then drops the gate's unconditional arc with its
# rising edge, so the gated registers lose their clock in shift. We read copies without it.
proc clock_gate_fix {view} {
    if {[string match *.gz $view]} {
        return $view
    }
    set fh [open $view]
    set text [read $fh]
    close $fh
    set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
        return $view
    }
    file mkdir [file join $::report_dir liberty]
    set copy [file join $::report_dir liberty [file tail $view]]
    set fh [open $copy w]
    puts -nonewline $fh $text
    close $fh
    return $copy
}

# Cell views of the corner, in every flavour; the macros have a typical view only
set tag [dict get {slow SS fast FF} $corner]
set lib_dir [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        # The kit's fast RVT view of SIMPLE lies there under two names; the older one is read.
        set views [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]]
        if {![llength $views]} {
            error "no $tag view of $group $vt in $lib_dir"
        }
        read_liberty [clock_gate_fix [lindex $views 0]]
    }
}
set macro_cells {}
foreach view [setting MACRO_LIBERTY none] {
    if {$view eq "none"} continue
    set before [lmap cell [get_lib_cells -quiet */*] { get_full_name $cell }]
    read_liberty [readable $view]
    foreach cell [get_lib_cells -quiet */*] {
        if {[get_full_name $cell] ni $before} {
            lappend macro_cells [get_name $cell]
        }
    }
}

# Netlists, the level's own last
step "netlists"
foreach netlist [setting NETLISTS] {
    read_verilog [readable $netlist]
}
link_design $design

# Every leaf a cell with a timing view, physical cells aside; every block a netlist
set physical [setting PHYSICAL_CELLS "TAPCELL_* FILLER* DECAP*"]
set blocks [dict create]
foreach entry [setting BLOCK_SPEFS none] {
    if {$entry eq "none"} continue
    lassign [split $entry =] module spef
    dict set blocks $module [readable $spef]
}
set unlinked {}
set physical_count 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_name [$inst cell]]
    if {[dict exists $blocks $cell]} {
        lappend unlinked "[get_full_name $inst] ($cell as a timing view)"
    } elseif {[$inst liberty_cell] eq "NULL"} {
        set skip 0
        foreach pattern $physical {
            if {[string match $pattern $cell]} {
                set skip 1
            }
        }
        if {$skip} {
            incr physical_count
        } else {
            lappend unlinked "[get_full_name $inst] ($cell)"
        }
    }
}
check [expr {![llength $unlinked]}] \
    "every cell linked to a timing view, $physical_count physical cells aside ([llength $unlinked] not) [lrange $unlinked 0 4]"

set instances [dict create]
dict for {module spef} $blocks {
    set found [get_cells -quiet -hierarchical -filter "ref_name == $module"]
    check [expr {[llength $found] > 0}] "[llength $found] instances of $module read as its netlist"
    dict set instances $module [lmap inst $found { get_full_name $inst }]
}

# Parasitics: the level's own, then each block's at its instance
step "parasitics"
set spef_file ""
if {$no_top_spef} {
    note "the nets of $design have no parasitics (NO_TOP_SPEF), so this run cannot pass"
} else {
    set spef_file [readable [setting SPEF_FILE]]
}
proc read_parasitics {} {
    if {$::spef_file ne ""} {
        read_spef $::spef_file
    }
    dict for {module spef} $::blocks {
        foreach path [dict get $::instances $module] {
            read_spef -path $path $spef
        }
    }
}
read_parasitics

# Constraints of the mode, with the tree built and every clock propagated
step "constraints"
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc [readable [setting SDC_FILE]]
set_propagated_clock [all_clocks]

# Variation as at sign-off: 5% early and late on cells and nets, twice that on typical-only macros
set derate [setting OCV_DERATE 0.05]
set macro_derate [expr {2 * $derate}]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay [expr {1 - $derate}]
set_timing_derate -late -cell_delay [expr {1 + $derate}]
set_timing_derate -early -net_delay [expr {1 - $derate}]
set_timing_derate -late -net_delay [expr {1 + $derate}]
foreach cell $macro_cells {
    set_timing_derate -early -cell_delay [expr {1 - $macro_derate}] [get_lib_cells */$cell]
    set_timing_derate -late -cell_delay [expr {1 + $macro_derate}] [get_lib_cells */$cell]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's loads on the ports reach the port nets only when their parasitics are read again. The
# blocks follow, because a net that crosses into a block loses the block's part when the level's
# own SPEF is read again.
read_parasitics

# Annotation
step "annotation"
# Drivers without parasitics count only where their net has a load; full adders leave outputs open.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
}
# Without the level's parasitics, its own drivers and the block drivers of nets that leave the block
# are only counted.
set block_paths [concat {*}[dict values $instances]]
proc in_block {name} {
    foreach path $::block_paths {
        if {[string match $path/* $name]} {
            return 1
        }
    }
    return 0
}
set bare {}
set top_bare 0
set section ""
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partial]} {
        set section [expr {$partial eq "" ? "whole" : "partial"}]
        continue
    }
    if {$name eq ""} continue
    if {$no_top_spef && (![in_block $name] || $section eq "partial")} {
        incr top_bare
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && ![loaded $pin]} continue
    lappend bare $name
}
check [expr {![llength $bare]}] "parasitics on every loaded net ([llength $bare] without) [lrange $bare 0 4]"
if {$no_top_spef} {
    note "$top_bare drivers of $design's own nets and of nets leaving its blocks without parasitics"
}

# Every edge-triggered register sees its clock's active edge
step "registers"
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}
set unclocked {}
set registers 0
foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option [all_clocks] -edge_triggered -clock_pins] {
        incr registers
        if {![finite [get_property $pin arrival_max_$edge]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
}
check [expr {$registers && ![llength $unclocked]}] \
    "$registers registers clocked on their active edge ([llength $unclocked] not) [lrange $unclocked 0 4]"

# Slack by clock
step "slack"
# TNS and violators over every endpoint; the worst of each path group by its capture clock
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}
proc end_clock {end} {
    set clock [$end target_clk]
    return [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach {side check_name} {max setup min hold} {
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [end_clock $end]
        set slack [$end slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                     -slack_max 0] {
        set slack [$end slack]
        if {$slack >= 0} continue
        set clock [end_clock $end]
        dict incr count $clock
        dict set total $clock [expr {[dict exists $total $clock] ? [dict get $total $clock] + $slack : $slack}]
    }
    foreach clock [lsort -unique [concat $clock_names [dict keys $worst]]] {
        if {![dict exists $worst $clock]} {
            note "$check_name: no path ends on $clock"
            continue
        }
        set violators [expr {[dict exists $count $clock] ? [dict get $count $clock] : 0}]
        set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0}]
        check [expr {$violators == 0 && [dict get $worst $clock] >= 0}] \
            [format "%-5s %-9s worst %8s ps, TNS %9s ps, %d violating endpoints" $check_name $clock \
                [ps [dict get $worst $clock]] [ps $tns] $violators]
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > [file join $report_dir $check_name.rpt]
    puts "worst $check_name path:"
    report_checks -path_delay $side -format end -digits 1
}

# Clock arrival through the hierarchy
step "clock arrival"
# Rising-edge arrival midway between early and late, at every register and macro clock pin of the
# clock; the registers that feed the macros' inputs are averaged apart.
set clock_name [setting CLOCK_ARRIVAL none]
if {$clock_name ne "none"} {
    set target [setting INSERTION_TARGET 595]
    set tolerance [setting INSERTION_TOLERANCE 30]
    set skew_limit [setting SKEW_LIMIT 100]
    set lead_target [setting MACRO_LEAD 50]
    set lead_tolerance [setting MACRO_LEAD_TOLERANCE 20]
    set macro_clock_pin [setting MACRO_CLOCK_PIN clk]

    set sinks [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins]
    set macro_pins {}
    set macro_inputs {}
    foreach cell $macro_cells {
        foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
            lappend macro_pins [get_pins [get_full_name $inst]/$macro_clock_pin]
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_name $pin] ne $macro_clock_pin} {
                    lappend macro_inputs $pin
                }
            }
        }
    }
    proc arrival {pin} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
            return ""
        }
        return [expr {($early + $late) / 2.0}]
    }
    set times [dict create]
    set missing {}
    foreach pin [concat $sinks $macro_pins] {
        set time [arrival $pin]
        if {$time eq ""} {
            lappend missing [get_full_name $pin]
        } else {
            dict set times [get_full_name $pin] $time
        }
    }
    check [expr {![llength $missing]}] \
        "$clock_name reaches [dict size $times] register and macro clock pins ([llength $missing] not) [lrange $missing 0 4]"

    proc mean {values} {
        return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
    }
    set all [lsort -real [dict values $times]]
    if {[llength $all]} {
        set mean [mean $all]
        set spread [expr {[lindex $all end] - [lindex $all 0]}]
        puts [format "arrival of %s over %d pins: mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps" \
            $clock_name [llength $all] $mean [lindex $all 0] [lindex $all end] $spread]
        check [expr {abs($mean - $target) <= $tolerance}] \
            [format "insertion delay %.1f ps, target %s +- %s ps" $mean $target $tolerance]
        check [expr {$spread <= $skew_limit}] [format "skew %.1f ps, at most %s ps" $spread $skew_limit]

        # Each group's range, and the pins at both ends
        set groups [dict create]
        set macro_names [lmap pin $macro_pins { get_full_name $pin }]
        dict for {name time} $times {
            if {$name in $macro_names} {
                dict lappend groups macros $time
            } elseif {[in_block $name]} {
                dict lappend groups blocks $time
            } else {
                dict lappend groups level $time
            }
        }
        dict for {group values} $groups {
            set values [lsort -real $values]
            puts [format "arrival at %s: %d pins, mean %.1f ps, min %.1f ps, max %.1f ps" $group \
                [llength $values] [mean $values] [lindex $values 0] [lindex $values end]]
        }
        set ordered [lsort -real -stride 2 -index 1 $times]
        foreach {name time} [concat [lrange $ordered 0 5] [lrange $ordered end-5 end]] {
            puts [format "arrival %.1f ps at %s" $time $name]
        }
    }

    if {[llength $macro_pins]} {
        set macro_mean [mean [lmap pin $macro_pins { arrival $pin }]]
        step "registers feeding the macros"
        set feeders {}
        foreach pin [get_fanin -to $macro_inputs -startpoints_only -flat] {
            if {[dict exists $times [get_full_name $pin]]} {
                lappend feeders [dict get $times [get_full_name $pin]]
            }
        }
        set feeder_mean [mean $feeders]
        set lead [expr {$feeder_mean - $macro_mean}]
        puts [format "macro clock pins: %d, mean %.1f ps; registers feeding them: %d, mean %.1f ps" \
            [llength $macro_pins] $macro_mean [llength $feeders] $feeder_mean]
        check [expr {[llength $feeders] && abs($lead - $lead_target) <= $lead_tolerance}] \
            [format "macros ahead of their registers by %.1f ps, target %s +- %s ps" $lead $lead_target $lead_tolerance]
    } else {
        note "no macro clock pins on $clock_name"
    }
}

} message]} {
    puts "FAIL  $message"
    incr failures
}

step "done"
set run "$design $corner $mode"
if {$failures} {
    puts "FLAT-TIMING FAIL $run ($failures failed)"
    exit 1
}
if {$no_top_spef} {
    puts "FLAT-TIMING INCOMPLETE $run (no parasitics on the level's own nets)"
    exit 2
}
puts "FLAT-TIMING PASS $run"
