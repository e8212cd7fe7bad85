# Detailed route of the top as in the tile, with the macros' timing views

source [file join flow top views.tcl]
source [file join flow detail_route.tcl]
