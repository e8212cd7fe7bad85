# Timing ECO 1 on the routed top: hold at the SRAM inputs, on sign-off's parasitics of release 1.0
# Each SRAM clock pin is driven by two buffers of its own, the feed buffer and the routed repair's
# delay buffer. Where an SRAM input keeps less than ECO1_SRAM_HOLD plus ECO1_HOLD_MARGIN of hold at
# FF, the two buffers take the threshold flavours that bring the pin furthest back to that aim with
# the least change of its arrival. The flavours of one size share one footprint and pin shapes, so
# no cell moves and no wire changes, and sign-off's parasitics of the start stay true.

set corners {slow fast}
source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top repair.tcl]
set ::clock_tree_built 1

read_db $::env(ECO1_START)
read_sdc $::env(SDC_FILE)
source [file join $::platform setRC.tcl]
read_spef -corner slow $::env(ECO1_SPEF_SLOW)
read_spef -corner fast $::env(ECO1_SPEF_FAST)
use_mode func
set block [ord::get_db_block]

set report [file join $reports eco1.txt]
close [open $report w]

# SRAM figures
proc sram_inputs {ram} {
    return [get_pins -of_objects [get_cells $ram] -filter "direction == input && name != clk"]
}

proc worst_hold {ram} {
    set worst ""
    foreach pin [sram_inputs $ram] {
        foreach slack [list [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]] {
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no hold check at the inputs of $ram"
    }
    return $worst
}

proc sram_line {ram} {
    set feeders [feeder_clock_pins [sram_inputs $ram]]
    set clock [get_pins $ram/clk]
    set lead_slow [expr {[mean [lmap pin $feeders {arrival $pin slow}]] - [arrival $clock slow]}]
    set lead_fast [expr {[mean [lmap pin $feeders {arrival $pin fast}]] - [arrival $clock fast]}]
    return [format "%-18s %8.1f %8.1f %8.1f %8.1f %9.1f" $ram [arrival $clock slow] $lead_slow \
        [arrival $clock fast] $lead_fast [worst_hold $ram]]
}

proc sram_table {title rams} {
    note "$title"
    note [format "%-18s %8s %8s %8s %8s %9s" SRAM "clk SS" "lead SS" "clk FF" "lead FF" "hold FF"]
    foreach ram $rams {
        note [sram_line $ram]
    }
}

# Exchange-in port registers against the register that the port budgets count from
proc exchange_in_table {title} {
    set reference [lindex [at_mean_arrival core_clk] end]
    set starts [get_fanout -from [get_ports {xin_valid xin_first xin_last xin_data*}] -endpoints_only -flat]
    set registers [lsort -unique [lmap pin $starts {get_full_name [get_cells -of_objects $pin]}]]
    set clock_pins [lmap name $registers {get_pins $name/CLK}]
    foreach corner {slow fast} {
        set times [lmap pin $clock_pins {arrival $pin $corner}]
        set origin [arrival $reference $corner]
        note [format "%s: %d exchange-in registers at %s, %.1f to %.1f ps against %.1f ps at %s" $title \
            [llength $clock_pins] $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            $origin [get_full_name $reference]]
    }
}

proc slack_line {title} {
    note [format "%s: setup %.1f ps at SS, hold %.1f ps at FF (func)" $title [sta::worst_slack -max] \
        [sta::worst_slack -min]]
}

set rams [lsort [lmap cell [get_cells -filter "ref_name == $::env(SRAM_MASTER)"] {get_full_name $cell}]]
slack_line "start"
sram_table "start" $rams
exchange_in_table "start"

# The SRAM's own clock buffers: each cell from the clock pin back to the first tree buffer
proc clock_chain {ram} {
    set chain {}
    set pin [get_pins $ram/clk]
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {![string match "[string map {. _} $ram]_clock*" $name]} {
            break
        }
        lappend chain $name
        set pin [get_pins $name/A]
    }
    if {![llength $chain]} {
        error "$ram/clk has no clock buffer of its own"
    }
    return $chain
}

# Same-size masters of another threshold flavour, in the order of ECO1_FLAVOURS
proc flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
        error "$master has no threshold flavour in its name"
    }
    return [lmap flavour $::env(ECO1_FLAVOURS) {string cat $stem $flavour}]
}

# Every combination of flavours over the chain's cells
proc combinations {chain} {
    set result {{}}
    foreach cell $chain {
        set next {}
        foreach partial $result {
            foreach master [flavours [get_property [get_cells $cell] ref_name]] {
                lappend next [concat $partial [list $master]]
            }
        }
        set result $next
    }
    return $result
}

proc apply_masters {chain masters} {
    foreach cell $chain master $masters {
        if {[get_property [get_cells $cell] ref_name] ne $master} {
            replace_cell [get_cells $cell] $master
        }
    }
}

# Flavours at the SRAM clocks
# A combination meets the aim when the SRAM's worst input hold at FF reaches it; of those, the one
# that moves the clock pin least at SS stands, and with none, the one with the most hold.
set aim [expr {$::env(ECO1_SRAM_HOLD) + $::env(ECO1_HOLD_MARGIN)}]
set swapped {}
set missed {}
foreach ram $rams {
    set hold [worst_hold $ram]
    if {$hold >= $aim} continue
    set chain [clock_chain $ram]
    set start_masters [lmap cell $chain {get_property [get_cells $cell] ref_name}]
    set start_arrival [arrival [get_pins $ram/clk] slow]
    set best {}
    foreach masters [combinations $chain] {
        apply_masters $chain $masters
        set try_hold [worst_hold $ram]
        set shift [expr {abs([arrival [get_pins $ram/clk] slow] - $start_arrival)}]
        set meets [expr {$try_hold >= $aim}]
        note [format "%s: %s, hold %.1f ps, clock moved %.1f ps at SS" $ram $masters $try_hold $shift]
        if {$best eq ""
            || ($meets && (![lindex $best 0] || $shift < [lindex $best 2]))
            || (!$meets && ![lindex $best 0] && $try_hold > [lindex $best 1])} {
            set best [list $meets $try_hold $shift $masters]
        }
    }
    lassign $best meets best_hold shift masters
    apply_masters $chain $masters
    note [format "%s: %s from %s, hold %.1f to %.1f ps" $ram $masters $start_masters $hold $best_hold]
    foreach cell $chain master $masters start $start_masters {
        if {$master ne $start} {
            lappend swapped "$cell $start $master"
        }
    }
    if {!$meets} {
        lappend missed $ram
    }
}

slack_line "after the swaps"
sram_table "after the swaps" $rams
exchange_in_table "after the swaps"
note "[llength $swapped] cells swapped: [join $swapped {, }]"
if {[llength $missed]} {
    error "no flavour of their clock buffers brings these SRAMs to $aim ps of hold: $missed"
}

# Setup and hold paths
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

# Results, as the final stage writes them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
save_stage 6_final
write_def [file join $results 6_final.def]
write_verilog -remove_cells $physical [file join $results 6_final.v]
write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
file copy -force [file join [file dirname $::env(ECO1_START)] scan_chains.txt] [file join $results scan_chains.txt]

# The flow's own extraction, which the project checks read beside the netlist. Its figures are
# reported for comparison only, since it reads the SRAM inputs' hold a few ps higher than sign-off.
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $results 6_final.spef]
read_spef [file join $results 6_final.spef]
slack_line "on the flow's extraction"
sram_table "on the flow's extraction" $rams
