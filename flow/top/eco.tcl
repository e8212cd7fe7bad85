# Clock, setup and hold repair of the routed top on its extracted wires
# Repair before routing works from estimated wires. After routing, the SRAM clock pins arrive 20 to
# 30 ps earlier than the tree stage's estimate, a few paths can miss setup where hold buffers pad them,
# and the routed clock nets can take a few scan paths below zero hold. The changed cells are
# legalized with every other cell locked, and only the nets whose pins or cells changed are routed
# again.

set corners {slow fast}
source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top repair.tcl]
set routed_wires 1
set ::clock_tree_built 1
load_stage 5_2_detail_route
set block [ord::get_db_block]

set report [file join $reports 5_eco.txt]
close [open $report w]

proc extracted_slack {title} {
    extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
    set spef [file join $::results 5_2_eco.spef]
    write_spef $spef
    read_spef $spef
    use_mode func
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    use_mode flow
    set shift_hold [sta::worst_slack -min]
    note "$title: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps (func), hold [format %.1f $shift_hold] ps (flow)"
    return [list $setup $hold $shift_hold]
}

# Registers that feed the SRAMs, and their mean clock arrival in the functional mode
proc feeder_mean {rams} {
    set feeders [feeder_clock_pins [get_pins -of_objects $rams -filter "direction == input"]]
    if {[llength $feeders] == 0} {
        error "no registers found ahead of the SRAMs"
    }
    return [list [mean [lmap pin $feeders {arrival $pin}]] [llength $feeders]]
}

lassign [extracted_slack "routed"] setup hold shift_hold

# SRAM clocks on the routed arrivals
# An SRAM pin that is early by more than the tolerance gets delay buffers beside it, each one step
# further along, as long as each brings the pin nearer its aim. A late pin can't be mended here.
use_mode func
set rams [get_cells -filter "ref_name == $::env(SRAM_MASTER)"]
lassign [feeder_mean $rams] feeders_mean feeders
set sram_target [expr {$feeders_mean - $::env(ECO_SRAM_CLOCK_LEAD)}]
set tolerance $::env(ECO_SRAM_CLOCK_TOLERANCE)
note [format "%d registers feed the SRAMs at %.1f ps mean; SRAM clock pins aimed at %.1f ps" \
    $feeders $feeders_mean $sram_target]
set sram_early {}
foreach ram [lmap cell $rams {get_full_name $cell}] {
    set now [arrival [get_pins $ram/clk]]
    if {$now > $sram_target + $tolerance} {
        note [format "%s/clk at %.1f ps is late and stays" $ram $now]
    } elseif {$now < $sram_target - $tolerance} {
        lappend sram_early $ram
    }
}

if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $shift_hold < $::env(SHIFT_HOLD_MARGIN)
    || [llength $sram_early]} {

    # Setup and hold in the functional mode
    use_mode func
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

    # Hold in the flow mode
    use_mode flow
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

    # Repair with the placed cells locked
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
            $inst setPlacementStatus LOCKED
        }
    }
    set before [net_pins]
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental

    # SRAM clock delay in the functional mode
    use_mode func
    foreach ram $sram_early {
        set pin [get_pins $ram/clk]
        set box [[[$block findInst $ram] findITerm clk] getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron] + 2.0}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
        set name [string map {. _} $ram]_clock_eco
        set before_delay [arrival $pin]
        set now $before_delay
        set count 0
        while {$now < $sram_target && $count < 4} {
            incr count
            set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pin \
                -location [list [expr {$x + $count}] $y] -buffer_name ${name}_$count -net_name ${name}_$count]
            set next [arrival $pin]
            if {abs($next - $sram_target) >= abs($now - $sram_target)} {
                remove_buffers $buffer
                incr count -1
                break
            }
            set now $next
        }
        note [format "%s/clk from %.1f to %.1f ps with %d delay buffers" $ram $before_delay [arrival $pin] $count]
    }
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    }
    repair_hold $::env(ECO_HOLD_MARGIN) $::env(SHIFT_HOLD_MARGIN)

    # Slew on the routed wires, where the grade sets a margin for it
    # The scan enable's tree is kept from the repairs since placement (flow/top/detail_place.tcl), and
    # the routed wires can leave its drivers too weak, so it is released for this repair alone. The
    # setup repair above has already run, so it can't shrink the tree.
    if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
        source [file join flow top scan_enable.tcl]
        lassign [scan_enable_tree] nets cells
        foreach object [concat $nets $cells] {
            $object setDoNotTouch 0
        }
        use_mode flow
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    }
    detailed_placement

    # Cells that the repair removed leave stale handles, which are skipped.
    foreach inst $placed {
        if {![catch {$inst getName}]} {
            $inst setPlacementStatus PLACED
        }
    }

    # The changed nets lose their wires and are routed again
    set after [net_pins]
    set changed 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    global_connect
    global_route -end_incremental
    note "[expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets routed again"

    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc [file join $reports 5_eco_drc.rpt] -verbose 1
    set_thread_count 4
    extracted_slack "after repair"

    # SRAM clocks in the functional mode
    use_mode func
    foreach ram [lmap cell $rams {get_full_name $cell}] {
        note [format "%s/clk at %.1f ps after repair" $ram [arrival [get_pins $ram/clk]]]
    }
}

# Setup in the functional mode
use_mode func
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report

# Hold in the flow mode
use_mode flow
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

save_stage 5_2_eco
