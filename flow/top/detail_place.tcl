# Detailed placement as in the tile, then the congestion of a first global route

source [file join flow top views.tcl]
source [file join flow detail_place.tcl]

# The routes are not saved: the stage's database is written above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file [file join $reports congestion.rpt]
