# Scan flop swap of the top, as in the tile; the macros keep their masters

source [file join flow top views.tcl]
source [file join flow scan_swap.tcl]
