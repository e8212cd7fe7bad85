# Detailed route on M2 to M6, timing-driven at the slow corner

source [file join [file dirname [info script]] common.tcl]
load_tree_stage 5_1_global_route -global_routing
set_thread_count $::env(ROUTE_THREADS)

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $reports 5_route_drc.rpt] -verbose 1

save_stage 5_2_detail_route
