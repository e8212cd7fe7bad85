# Final database, DEF, netlist and abstract, with extracted timing at both corners

set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
load_stage 5_3_fill

global_connect
save_stage 6_final
write_def [file join $results 6_final.def]

# The netlist for simulation and the top leaves out cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $results 6_final.v]

# Abstract: every routing layer is blocked over the die but for the pins, so the top routes over
# the tile only on M7 and above.
write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]

# Extracted timing
set ::clock_tree_built 1
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $results 6_final.spef]
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [file join $reports 6_final.txt]
set fh [open $report w]
puts $fh "setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f \
    [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
close $fh
report_clock_latency -corner slow -digits 1 >> $report
report_clock_skew -corner slow -digits 1 >> $report
report_clock_skew -hold -corner fast -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
