# Placed timing of the top at the slow corner, as in the tile, with the macros' timing views

source [file join flow top views.tcl]
source [file join flow timing.tcl]
