# Detailed placement, and the views that sign-off and the picture read

source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_scan_stitch

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_detail_place
write_def [file join $results 3_3_detail_place.def]
write_verilog [file join $results 3_3_detail_place.v]
