# Detailed placement as in the tile, then the congestion of a first global route and the timing
# on its wires

source [file join flow top views.tcl]
source [file join flow detail_place.tcl]

# The routes are not saved: the stage's database is written above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file [file join $reports congestion.rpt]
estimate_parasitics -global_routing

set report [file join $reports 3_global_route_timing.txt]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
