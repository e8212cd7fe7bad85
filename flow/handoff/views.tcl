# Timing view of the routed top at one corner, on sign-off's parasitics, in a session of its own
# With several corners loaded every view would take the slow clock-to-output. The constraints are
# a copy without the drivers of the inputs, which the model would otherwise count into every arc.

set corner $::env(CORNER)
set corners [list $corner]
source [file join flow top views.tcl]
source [file join flow common.tcl]
set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(ROUTED_DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner [file join $::env(HANDOFF_DIR) ${design}_$corner.lib]
