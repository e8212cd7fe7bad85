# Timing views of the macros by corner, which flow/common.tcl reads after the cells
# The tile's views come from its own routed layout. The SRAM has a typical view only, which
# stands for every corner with the wider derate that the constraints give it.

set sram_liberty [file join $::env(FLOW_HOME) platforms asap7 lib NLDM fakeram7_256x256.lib]
set macro_liberty [dict create]
foreach corner {slow typical fast} {
    set tile_liberty [file join $::env(TILE_VIEWS) sse_tile_$corner.lib]
    foreach view [list $tile_liberty $sram_liberty] {
        if {![file exists $view]} {
            error "macro view $view is missing"
        }
    }
    dict set macro_liberty $corner [list $tile_liberty $sram_liberty]
}
