# Hand-off timing view and parasitics of one corner, in a session of its own
# With several corners loaded every view would get the slow clock-to-output, which hides hold at
# the top. The constraints leave out the drivers of the inputs, which the model would otherwise
# count into every arc.

set corner $::env(CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] common.tcl]
read_db [file join $results 6_final.odb]
source [file join $platform setRC.tcl]

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $results ${design}_$corner.spef]
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner [file join $results ${design}_$corner.lib]
