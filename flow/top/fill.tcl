# Filler cells of the top as in the tile

source [file join flow top views.tcl]
source [file join flow fill.tcl]
