# Scan stitching shared by the tile and the top; each level orders its own chains

# Chains by clock, as CLOCK:COUNT pairs in SCAN_CHAINS
proc chain_plan {} {
    set plan {}
    foreach entry $::env(SCAN_CHAINS) {
        lassign [split $entry :] clock count
        lappend plan $clock $count
    }
    return $plan
}

# Scan flops of one clock, each as {inst x y}, with x at the centre of the cell
proc clock_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y]
    }
    return $flops
}

# A synchronizer's first stage samples a register of another clock or an input without a delay.
# A chain may pass through one but must not end on it.
proc is_first_stage {inst clock} {
    set pin [get_pins [$inst getName]/D]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            if {![llength [get_property $start clocks]] && ![sta::is_clock_src $start]} {
                return 1
            }
        } elseif {[get_property $start is_register_clock]} {
            if {$clock ni [get_property [get_property $start clocks] name]} {
                return 1
            }
        }
    }
    return 0
}

# Report and chain list
proc open_chain_files {} {
    set ::chain_report [open [file join $::reports scan_chains.txt] w]
    set ::chain_listing [open [file join $::results scan_chains.txt] w]
}

# stitch_chain INDEX CLOCK ORDER: connects the flops of ORDER from scan_in[INDEX] to
# scan_out[INDEX], with a synchronizer's first stage moved off the end
proc stitch_chain {index clock order} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Keep a synchronizer's first stage off the end
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_first_stage [lindex $order $last] $clock]} {
        incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
        [list [lindex $order $last]]]

    # Scan in to the first SI, each QN to the next SI
    set in_port [$block findBTerm $::env(SCAN_IN)\[$index\]]
    set out_port [$block findBTerm $::env(SCAN_OUT)\[$index\]]
    set previous [$in_port getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The last QN takes over the tie-off that synthesis left on scan out
    set out_net [$out_port getNet]
    set driver [$out_net getFirstOutput]
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
        $driver disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
            scan_out_buffer_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
    } else {
        [[$driver getInst] findITerm A] connect $previous
    }

    lassign [[lindex $order 0] getLocation] first_x first_y
    lassign [[lindex $order end] getLocation] last_x last_y
    puts $::chain_report [format "chain %2d  %-8s %5d flops  first at %7.2f %7.2f  last at %7.2f %7.2f  %s .. %s" \
        $index $clock [llength $order] [expr {double($first_x) / $dbu}] [expr {double($first_y) / $dbu}] \
        [expr {double($last_x) / $dbu}] [expr {double($last_y) / $dbu}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    foreach inst $order {
        puts $::chain_listing "$index [$inst getName]"
    }
}

# Closes the chain files and tidies the netlist after the last chain
proc finish_chains {} {
    close $::chain_report
    close $::chain_listing

    # Ties left without loads
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
        }
    }

    # Port buffers, then the trees that the scan enable and other wide nets need
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design
    global_connect
}
