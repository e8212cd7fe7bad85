# Clock trees of the top, with every core_clk register of the hierarchy at one insertion delay,
# then repair of setup at the slow corner and of hold at the fast one

set corners {slow fast}
source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top repair.tcl]
load_stage 3_3_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [file join $reports 4_cts.txt]
close [open $report w]

# SRAM clock pins
# The builder would put the SRAMs on the tiles' tree, far ahead of their registers, so their
# clock pins leave the net and join the register tree once it stands.
set sram_clocks {}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend sram_clocks $iterm
    }
}
if {[llength $sram_clocks] != 12} {
    error "expected 12 SRAM clock pins on core_clk, found [llength $sram_clocks]"
}
foreach iterm $sram_clocks {
    $iterm disconnect
}

# Trees
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
if {![info exists tree_options]} {
    set tree_options {}
}
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) {*}$tree_options

# Arrivals in the flow mode, with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tile's registers lie behind its clock pin by the mean insertion of the tile's own clock check
proc tile_clock_insertion {report} {
    set fh [open $report]
    set text [read $fh]
    close $fh
    if {![regexp {(?n)^insertion delay\s+mean ([0-9.]+) ps} $text -> mean]} {
        error "$report gives no mean insertion delay"
    }
    return $mean
}
set tile_insertion [tile_clock_insertion $::env(TILE_CLOCK_REPORT)]
note [format "tile registers %.1f ps behind the tile's clock pin, from its clock check" $tile_insertion]

proc top_register_arrivals {} {
    set times {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "sse_tile"} {
            lappend times [arrival $pin]
        }
    }
    return $times
}

# Mean arrival over the hierarchy: the top's registers, and each tile's registers behind its pin
proc hierarchy_mean {} {
    set times [top_register_arrivals]
    set total [tcl::mathop::+ {*}$times]
    set count [llength $times]
    for {set index 0} {$index < 8} {incr index} {
        set tile_mean [expr {[arrival [get_pins u_tile_$index/core_clk]] + $::tile_insertion}]
        set total [expr {$total + $::env(TILE_REGISTERS) * $tile_mean}]
        incr count $::env(TILE_REGISTERS)
    }
    return [list [expr {$total / $count}] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

lassign [hierarchy_mean] overall register_mean earliest latest
note [format "after the tree: %.1f ps over the hierarchy, top registers %.1f ps mean, %.1f to %.1f ps" \
    $overall $register_mean $earliest $latest]

# Delay at the root
# The tree alone arrives early, so buffers beside the clock port delay every branch alike. The
# first buffer measures the step, which then gives the count nearest to CLOCK_INSERTION_TARGET.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu + 3.0}]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]

proc delay_root {step} {
    set loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $loads \
        -location [list [expr {$::port_x + 1.0 * $step}] $::port_y] -buffer_name root_clock_delay_$step \
        -net_name root_clock_$step
    estimate_parasitics -placement
}

set shortfall [expr {$::env(CLOCK_INSERTION_TARGET) - $overall}]
set step 0
if {$shortfall > $::env(CLOCK_INSERTION_TOLERANCE)} {
    delay_root [incr step]
    set before $overall
    lassign [hierarchy_mean] overall register_mean earliest latest
    set count [expr {max(1, round($shortfall / ($overall - $before)))}]
    if {$count > 16} {
        error "the root would need $count delay buffers"
    }
    while {$step < $count} {
        delay_root [incr step]
    }
    lassign [hierarchy_mean] overall register_mean earliest latest
}
note [format "after %d root delay buffers: %.1f ps over the hierarchy, top registers %.1f ps mean, %.1f to %.1f ps" \
    $step $overall $register_mean $earliest $latest]

# Buffers beside a clock pin, one at a time, until it is no more than the tolerance early or the
# limit is reached; each stands one step further along. Returns how many were added.
proc delay_pin {pin target tolerance limit location step_offset buffer_prefix net_prefix} {
    set count 0
    while {[arrival $pin] < $target - $tolerance && $count < $limit} {
        incr count
        lassign $location x y
        lassign $step_offset dx dy
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pin \
            -location [list [expr {$x + $count * $dx}] [expr {$y + $count * $dy}]] \
            -buffer_name ${buffer_prefix}_$count -net_name ${net_prefix}_$count
        estimate_parasitics -placement
    }
    return $count
}

# Delay ahead of each tile
# A tile pin that arrives early is delayed in steps of one buffer beside it, so that its
# registers meet the top's.
for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_tile_$index/core_clk]
    set target [expr {$register_mean - $tile_insertion}]
    set iterm [[$block findInst u_tile_$index] findITerm core_clk]
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set band_side [expr {$y > [[$block getDieArea] dy] / 2.0 / $dbu ? -1 : 1}]
    set step [delay_pin $pin $target $::env(CLOCK_INSERTION_TOLERANCE) 12 \
        [list $x [expr {$y + $band_side * 1.5}]] {0 0} tile_clock_delay_$index tile_clock_$index]
    set now [arrival $pin]
    if {$now < $target - $::env(CLOCK_INSERTION_TOLERANCE)} {
        error "u_tile_$index/core_clk stays at $now ps against $target ps"
    }
    note [format "u_tile_%d/core_clk at %.1f ps for %.1f ps, %d delay buffers" $index $now $target $step]
}

# SRAM clocks
# Each SRAM pin is driven by a buffer of its own beside it, fed from a net of the free tree (never
# one behind a clock gate) that brings the pin SRAM_CLOCK_LEAD ahead of the top's registers.
set tree_drivers {}
foreach net [$block getNets] {
    if {![string match clknet_*_core_clk [$net getName]] || [set output [$net getFirstOutput]] eq "NULL"} {
        continue
    }
    set box [[$output getInst] getBBox]
    set pin [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
    lappend tree_drivers [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [arrival $pin]]
}

proc feed_distance {driver x y} {
    return [expr {abs([lindex $driver 1] - $x) + abs([lindex $driver 2] - $y)}]
}

# The SRAM's pin joins a tree net behind a buffer of its own, whose input then moves between nets.
# Returns the buffer, new on the first call for a pin.
proc connect_sram_clock {iterm buffer x y net} {
    set inst [$iterm getInst]
    if {$buffer eq ""} {
        $iterm connect $net
        set name [string map {. _} [$inst getName]]_clock
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [get_pins [$inst getName]/clk] \
            -location [list [expr {double($x) / $::dbu + 2.0}] [expr {double($y) / $::dbu}]] \
            -buffer_name $name -net_name $name
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
    } else {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
    }
    estimate_parasitics -placement
    return $buffer
}

# The buffer's delay with its wires is first guessed, then taken from each try. A net is scored
# by how far it would miss, plus a little for its distance, and the best try stands.
set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
foreach iterm $sram_clocks {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [get_pins [$inst getName]/clk]
    set feed_delay $::env(SRAM_FEED_DELAY)
    set buffer {}
    set tried {}
    set best_try {}
    for {set try 1} {$try <= 8} {incr try} {
        set choice {}
        foreach driver $tree_drivers {
            if {[lindex $driver 0] in $tried} continue
            set cost [expr {abs([lindex $driver 3] + $feed_delay - $sram_target) \
                + 0.2 * [feed_distance $driver $x $y] / $dbu}]
            if {$choice eq "" || $cost < [lindex $choice 1]} {
                set choice [list $driver $cost]
            }
        }
        if {$choice eq ""} break
        set driver [lindex $choice 0]
        lappend tried [lindex $driver 0]
        set buffer [connect_sram_clock $iterm $buffer $x $y [lindex $driver 0]]
        set now [arrival $pin]
        if {$best_try eq "" || abs($now - $sram_target) < abs([lindex $best_try 1] - $sram_target)} {
            set best_try [list $driver $now]
        }
        if {abs($now - $sram_target) <= $::env(SRAM_CLOCK_TOLERANCE) / 2.0} break
        set feed_delay [expr {$now - [lindex $driver 3]}]
    }
    lassign $best_try driver now
    set buffer [connect_sram_clock $iterm $buffer $x $y [lindex $driver 0]]
    set tolerance $::env(SRAM_CLOCK_TOLERANCE)

    # A pin still late moves to the nearest net that is early enough, and an early pin is then
    # delayed by buffers beside it, as the tiles are.
    if {$now > $sram_target + $tolerance} {
        set feed_delay [expr {$now - [lindex $driver 3]}]
        set earlier {}
        foreach candidate $tree_drivers {
            if {[lindex $candidate 3] + $feed_delay > $sram_target - $tolerance} continue
            if {$earlier eq "" || [feed_distance $candidate $x $y] < [feed_distance $earlier $x $y]} {
                set earlier $candidate
            }
        }
        if {$earlier ne ""} {
            set driver $earlier
            set buffer [connect_sram_clock $iterm $buffer $x $y [lindex $driver 0]]
            set now [arrival $pin]
        }
    }
    set name [string map {. _} [$inst getName]]
    set step [delay_pin $pin $sram_target $tolerance 8 \
        [list [expr {double($x) / $dbu + 2.0}] [expr {double($y) / $dbu}]] {1 0} ${name}_clock_delay ${name}_clock_delayed]
    set now [arrival $pin]
    note [format "%s/clk at %.1f ps for %.1f ps, fed %.1f um away after %d tries, %d delay buffers" \
        [$inst getName] $now $sram_target [expr {[feed_distance $driver $x $y] / double($dbu)}] [llength $tried] $step]
    if {$now > $register_mean - $::env(ECO_SRAM_CLOCK_LEAD)} {
        error "[$inst getName]/clk stays at $now ps, later than the routed repair's aim"
    }
}

detailed_placement
global_connect
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1 >> $report
report_clock_skew -corner slow -digits 1 >> $report
report_clock_skew -hold -corner fast -digits 1 >> $report

# Repair
# Setup is repaired in the functional mode, where scan is held off, since shift runs at 10 ns.
# The hold margin leaves room for routing and for flat timing across the hierarchy.
repair_design
use_mode func
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN) $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Slack in the flow mode
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report

# Slack and paths in the functional mode
use_mode func
note "functional mode, scan held off"
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Back to the flow mode
use_mode flow

save_stage 4_1_cts
