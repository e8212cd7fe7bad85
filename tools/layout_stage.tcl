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
    timing {placement power_grid clocked timed}]
if {[dict exists $end_checks $stage] && [llength [dict get $end_checks $stage]]} {
    check_run [dict get $end_checks $stage]
}
source [file join flow $stage.tcl]
