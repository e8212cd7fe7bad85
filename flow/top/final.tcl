# Final database, DEF, netlist and abstract of the top as in the tile, then the functional mode's
# timing on the extracted wires

source [file join flow top views.tcl]
source [file join flow final.tcl]

# Shift, at ten times the period, is left to sign-off.
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set fh [open $report a]
puts $fh "func: setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f \
    [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
close $fh
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
set ::env(SDC_MODE) flow
read_sdc $::env(SDC_FILE)
