# Setup and hold repair of the routed top on its extracted wires
# Repair before routing works from estimated wires. After routing, a few paths can miss setup
# where hold buffers pad them, and the routed clock nets can take a few scan paths below the hold
# margin. The changed cells are legalized with every other cell locked, and only the nets whose
# pins or cells changed are routed again.

set corners {slow fast}
source [file join flow top views.tcl]
source [file join flow common.tcl]
set ::clock_tree_built 1
load_stage 5_2_detail_route
set block [ord::get_db_block]

set report [file join $reports 5_eco.txt]
close [open $report w]

proc note {text} {
    set fh [open $::report a]
    puts $fh $text
    close $fh
}

proc use_mode {mode} {
    set ::env(SDC_MODE) $mode
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc extracted_slack {title} {
    extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
    set spef [file join $::results 5_2_eco.spef]
    write_spef $spef
    read_spef $spef
    use_mode func
    set setup [sta::worst_slack -max]
    use_mode flow
    set hold [sta::worst_slack -min]
    note "$title: setup [format %.1f $setup] ps (func), hold [format %.1f $hold] ps (flow)"
    return [list $setup $hold]
}

# Each net's pins with their cells, to find the nets that the repair changed
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

lassign [extracted_slack "routed"] setup hold
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
    use_mode func
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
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
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
        use_mode func
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    }
    use_mode flow
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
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
}
use_mode func
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
use_mode flow
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

save_stage 5_2_eco
