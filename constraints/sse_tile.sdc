# sse_tile constraints, in ps and fF

# Modes: func and shift for sign-off, flow for placement and repair
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} elseif {[info exists ::SDC_MODE]} {
    set sdc_mode $::SDC_MODE
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift flow}} {
    error "SDC_MODE must be func, shift or flow, not $sdc_mode"
}

# Speed grade: the core clock's functional period in ps. GRADE names it: f1000 (or nothing) for
# 1.0 GHz and f1100 for 1.1 GHz, the same block at the faster clock. Every other figure below is
# the same in both grades.
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} elseif {[info exists ::GRADE]} {
    set grade $::GRADE
} else {
    set grade ""
}
set grade_periods {"" 1000 f1000 1000 f1100 909}
if {![dict exists $grade_periods $grade]} {
    error "GRADE must be f1000 or f1100, not $grade"
}
set core_func_period [dict get $grade_periods $grade]

# Helper for budgets from the mean clock arrival, found two levels above the signoff command
if {[info commands at_mean_arrival] eq ""} {
    if {[info exists ::env(SIGNOFF_HOME)]} {
        set signoff_home $::env(SIGNOFF_HOME)
    } else {
        set signoff_home [file normalize [file join [auto_execok signoff] .. ..]]
    }
    source [file join $signoff_home sdc.tcl]
}

# core_clk
set core_period [expr {$sdc_mode eq "shift" ? 10000 : $core_func_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# The flow leaves them free so that shift paths get hold repair.
if {$sdc_mode eq "func"} {
    # Functional use holds scan off and the clock gates and resets in their normal roles.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift opens the clock gates, holds the synchronized resets off and selects the scan inputs.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Timing views of the tile are written without the drivers, which the model would count into
# every arc, since the top times its own drivers.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Tile ports
# Every input comes from a register of the top placed next to the tile, and every output goes to
# one. The top needs about 130 ps of its 970 on such a path (clock to QN of a scan flop, a buffer
# and 20 um of wire), so it gets 400 ps on each side and the tile keeps 570 ps from pin to register.
set outside [at_mean_arrival core_clk]
set tile_inputs [get_ports {ctl_* img_data* txt_data* scan_in*}]
set tile_outputs [get_ports {res_* scan_out*}]
set_input_delay {*}$outside -max 400 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 400 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Test control ports, static in each sign-off mode
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
