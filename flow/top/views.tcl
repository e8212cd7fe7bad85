# Timing views of the macros, read ahead of the cell libraries of flow/common.tcl

# The first library read sets the units of the constraints. The tile's view is in ps and fF like
# the constraints, and the SRAM's in ns and pF, so the tile comes first.
set macro_views [list \
    $::env(TILE_LIBERTY) \
    [file join $::env(FLOW_HOME) platforms asap7 lib NLDM fakeram7_256x256.lib]]
foreach view $macro_views {
    if {![file exists $view]} {
        error "macro view $view is missing"
    }
    read_liberty $view
}
