# Clock tree from core_clk through the root gate, then repair of setup at the slow corner and of
# hold at the fast one, with scan in place

set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_detail_place

# Tree
# The tree is routed on M5 and M6, so its wires are estimated on M5 rather than with the platform's
# far more resistive clock value. The builder balances the branch behind the root gate against
# the ungated registers at the clock pin, and the layout tool's hook may add options of its own.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
if {![info exists tree_options]} {
    set tree_options {}
}
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) {*}$tree_options
detailed_placement
global_connect

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [file join $reports 4_cts.txt]
report_clock_latency -corner slow -digits 1 > $report
report_clock_skew -corner slow -digits 1 >> $report
report_clock_skew -hold -corner fast -digits 1 >> $report

# Repair
# Hold is padded beyond zero because flat timing across the hierarchy reads it a few ps worse
# than the block does alone.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_clock_latency -corner slow -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 4_1_cts
