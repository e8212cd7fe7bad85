# Global route on M2 to M6 with repair on its wires, stopping before detailed routing on overflow
# or on timing far off

set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
load_tree_stage 4_1_cts -placement

# Pins on M1 are reached from M2; the tree stays on M5 and M6, where its wires were estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set congestion [file join $reports 5_congestion.rpt]
global_route -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [file join $reports 5_global_route.txt]
close [open $report w]
proc report_slack {title} {
    set fh [open $::report a]
    puts $fh "$title: setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f \
        [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
    close $fh
}
report_slack "global route"

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_slack "after repair"
report_clock_skew -corner slow -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Detailed routing waits for timing within reach
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $::env(ROUTE_SETUP_FLOOR) || $hold < $::env(ROUTE_HOLD_FLOOR)} {
    error "timing after global route is too far off for detailed routing: setup $setup ps, hold $hold ps"
}

save_stage 5_1_global_route
