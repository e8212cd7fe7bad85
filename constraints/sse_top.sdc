# sse_top constraints, in ps and fF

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

# fab_clk
set fab_period [expr {$sdc_mode eq "shift" ? 10000 : 1333}]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Variation
# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Exchange links, core_clk
set core_outside [at_mean_arrival core_clk]
set exchange_in [get_ports {xin_valid xin_first xin_last xin_data*}]
set_input_delay {*}$core_outside -max 500 $exchange_in
set_input_delay {*}$core_outside -min 0 $exchange_in
set_output_delay {*}$core_outside -max 500 [get_ports xin_ready]
set_output_delay {*}$core_outside -min 0 [get_ports xin_ready]
set exchange_out [get_ports {xout_valid xout_first xout_last xout_data*}]
set_output_delay {*}$core_outside -max 450 $exchange_out
set_output_delay {*}$core_outside -min 0 $exchange_out
set_input_delay {*}$core_outside -max 450 [get_ports xout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports xout_ready]

# Fabric streams, fab_clk
set fab_outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {freq_valid freq_first freq_last freq_data* fres_ready}]
set fabric_outputs [get_ports {freq_ready fres_valid fres_first fres_last fres_data*}]
set_input_delay {*}$fab_outside -max 600 $fabric_inputs
set_input_delay {*}$fab_outside -min 0 $fabric_inputs
set_output_delay {*}$fab_outside -max 600 $fabric_outputs
set_output_delay {*}$fab_outside -min 0 $fabric_outputs

# Scan and test ports
# Chains 0 to 18 shift on core_clk and chain 19 on fab_clk.
set scan_in_fab [get_ports {scan_in[19]}]
set scan_out_fab [get_ports {scan_out[19]}]
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend scan_in_core [get_ports "scan_in\[$chain\]"]
    lappend scan_out_core [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 [concat $scan_in_core [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_outside -min 0 [concat $scan_in_core [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_outside -max 400 $scan_out_core
set_output_delay {*}$core_outside -min 0 $scan_out_core
set_input_delay {*}$fab_outside -max 400 $scan_in_fab
set_input_delay {*}$fab_outside -min 0 $scan_in_fab
set_output_delay {*}$fab_outside -max 400 $scan_out_fab
set_output_delay {*}$fab_outside -min 0 $scan_out_fab

# Asynchronous resets
# The timer counts an endpoint as constrained only behind a clocked start, so each reset input is
# launched from its own domain's clock at the edge. The bound below replaces that clock's check.
set resets [get_ports {core_rst_n fab_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
# core_rst_n and fab_rst_n are asynchronous inputs into the first stages of the reset
# synchronizers of both domains, and reach nothing else, so they get a bound of one core period.
set_max_delay -ignore_clock_latency $core_func_period -from $resets
# The same paths, which have no hold relation to either clock
set_false_path -hold -from $resets

# Crossings between core_clk and fab_clk
# Each path from core_clk to fab_clk ends at a synchronizer's first stage or at a FIFO word that a
# synchronized Gray pointer qualifies. One core period keeps a word ahead of its pointer.
set_max_delay -ignore_clock_latency $core_func_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The same paths, which have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# From fab_clk to core_clk, bounded as above
set_max_delay -ignore_clock_latency $core_func_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The same paths, which have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
