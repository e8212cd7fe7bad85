# Global route of the top on M2 to M7 with repair on its wires, stopping before detailed routing on
# overflow or on timing far off

set corners {slow fast}
source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top repair.tcl]
load_tree_stage 4_1_cts -placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set congestion [file join $reports 5_congestion.rpt]
global_route -congestion_report_file $congestion -verbose

set report [file join $reports 5_global_route.txt]
close [open $report w]

proc report_slack {title} {
    use_mode func
    set setup [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    use_mode flow
    set fh [open $::report a]
    puts $fh "$title: setup [format %.1f $setup] ps, tns [format %.1f $tns] ps (func),\
        hold [format %.1f [sta::worst_slack -min]] ps (flow)"
    close $fh
}

estimate_parasitics -global_routing
report_slack "global route"

# Repair on the routes
global_route -start_incremental
repair_design
use_mode func
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN) $::env(SHIFT_HOLD_MARGIN)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_slack "after repair"
report_clock_skew -corner slow -digits 1 >> $report
use_mode func
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
set setup [sta::worst_slack -max]
use_mode flow
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Detailed routing waits for timing within reach
set hold [unrouted_worst_hold]
if {$setup < $::env(ROUTE_SETUP_FLOOR) || $hold < $::env(ROUTE_HOLD_FLOOR)} {
    error "timing after global route is too far off for detailed routing: setup $setup ps, hold $hold ps"
}

save_stage 5_1_global_route
