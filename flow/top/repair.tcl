# Constraint modes and hold repair, shared by the top's repair stages

proc use_mode {mode} {
    set ::env(SDC_MODE) $mode
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Hold repair in the flow's mode, with scan free
# A scan flop's SI hold is checked in every mode, and thousands of short chain links sit a few ps
# below any margin, so each ps of margin there costs buffers. The SI checks are set aside while the
# other paths are repaired to the full margin, and then repaired alone to the small one.
proc repair_hold {margin shift_margin} {
    use_mode flow
    set scan_flops [get_lib_cells -of_objects [get_cells -filter "ref_name =~ SDFH*"]]
    set_disable_timing -from CLK -to SI $scan_flops
    repair_timing -hold -hold_margin $margin
    unset_disable_timing -from CLK -to SI $scan_flops
    repair_timing -hold -hold_margin $shift_margin
}
