# Timing of the placed design at the slow corner, clocks ideal until the tree is built
# The 30 ps setup uncertainty stands for the tree's skew, and port budgets count from the clock
# edge, as at_mean_arrival gives them before the tree.

source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_detail_place
estimate_parasitics -placement

set report [file join $reports 3_timing.txt]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Nothing may be left untimed
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > [file join $reports 3_check_setup.txt]
set fh [open [file join $reports 3_check_setup.txt]]
set findings [string trim [read $fh]]
close $fh
if {$findings ne ""} {
    error "check_setup: [lindex [split $findings \n] 0]"
}
