# Filler cells of the top as in the tile, after the setup and hold repair on the routes

source [file join flow top views.tcl]
source [file join flow common.tcl]
load_stage 5_2_eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_3_fill
