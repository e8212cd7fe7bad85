# One layout stage in laypnr, which must end on the checks named for it
# Under --no-guess a constraint that names nothing stops the stage, and check_run names what the
# end of the run must show: placement legal, every supply pin on the grid, every register clocked
# and every endpoint timed. Supplies are whole only once cells stand on rows, and endpoints only
# once the scan inputs are stitched.

set stage $::env(STAGE)
set end_checks [dict create \
    floorplan {} \
    power_grid {power_grid} \
    scan_swap {power_grid} \
    global_place {clocked} \
    scan_stitch {clocked timed} \
    detail_place {placement power_grid clocked timed} \
    timing {placement power_grid clocked timed} \
    cts {placement power_grid clocked timed} \
    global_route {placement power_grid clocked timed} \
    detail_route {placement power_grid clocked timed routed} \
    eco {placement power_grid clocked timed routed} \
    eco1 {placement power_grid clocked timed routed route_violations} \
    eco2 {placement power_grid clocked timed routed route_violations} \
    fill {placement power_grid routed} \
    final {placement power_grid clocked timed routed route_violations} \
    views {}]
# Two messages pass. With the slow and fast corners loaded, the end checks time the first corner
# alone (STA-1556), which is enough since both share one set of constraints. The router checks no
# density rule of the technology LEF (DRT-9890); the sign-off deck checks density.
# The top's stages run as top/NAME and end on the checks of NAME. The top's timing stage also
# reports the functional mode, whose case analysis on the test inputs cannot reach inside the
# tile's timing views (STA-3793); these keep the arcs of both modes, which only adds pessimism.
# The launch lets STA-3793 pass in every stage of both levels (LAYOUT_ALLOW), and the end checks
# let it pass in that stage alone.
set stage_name [file tail $stage]
set allowed {STA-1556 DRT-9890}
if {$stage eq "top/timing"} {
    lappend allowed STA-3793
}
if {[dict exists $end_checks $stage_name] && [llength [dict get $end_checks $stage_name]]} {
    check_run -allow $allowed [dict get $end_checks $stage_name]
}

# The tree builder spends skew on timing unless a limit bounds it.
set tree_options {}
if {[info exists ::env(CTS_MAX_SKEW)]} {
    lappend tree_options -max_skew $::env(CTS_MAX_SKEW)
}

source [file join flow $stage.tcl]
