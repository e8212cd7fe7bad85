# Scan chains of the top, stitched by location as in the tile, after global placement

source [file join flow top views.tcl]
source [file join flow scan_stitch.tcl]
