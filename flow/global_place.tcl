# Global placement, timing-driven, before the chains are stitched

source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_scan_swap

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_stage 3_1_global_place
