# Detailed placement with a first repair of slew and setup on the placed wires, then the
# congestion of a first global route and the timing on its wires

source [file join flow top views.tcl]
source [file join flow common.tcl]
load_stage 3_2_scan_stitch

detailed_placement
optimize_mirroring

# Repair
# Setup is repaired in the functional mode, where scan is held off, with clocks still ideal.
estimate_parasitics -placement
repair_design
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set ::env(SDC_MODE) flow
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement -verbose

# Scan enable tree
# Later repairs of setup time the functional mode, where scan_en is constant, and there they
# shrink its tree until one net broke the 320 ps slew limit on the routes (334 ps). Its buffers,
# inverters and nets are kept as they stand here.
source [file join flow top scan_enable.tcl]
lassign [scan_enable_tree] nets cells
foreach net $nets {
    $net setDoNotTouch 1
}
foreach inst $cells {
    $inst setDoNotTouch 1
}
set kept [llength $cells]
puts "scan enable tree: $kept cells kept"

save_stage 3_3_detail_place
write_def [file join $results 3_3_detail_place.def]
write_verilog [file join $results 3_3_detail_place.v]

# The routes are not saved: the stage's database is written above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file [file join $reports congestion.rpt]
estimate_parasitics -global_routing

set report [file join $reports 3_global_route_timing.txt]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
