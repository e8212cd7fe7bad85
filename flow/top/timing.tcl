# Placed timing of the top at the slow corner, as in the tile, with the macros' timing views

source [file join flow top views.tcl]
source [file join flow timing.tcl]

# The functional mode as sign-off times it, scan held off, with the worst paths of each clock
# and of the crossings' bounds
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
set report [file join $reports 3_timing_func.txt]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
