# Filler cells in every gap of the rows; the taps stay from the floorplan

source [file join [file dirname [info script]] common.tcl]
load_stage 5_2_detail_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_3_fill
