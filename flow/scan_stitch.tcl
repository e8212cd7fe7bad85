# Scan chains stitched by location after the first global placement, then port buffers and the
# scan enable's tree

source [file join [file dirname [info script]] common.tcl]
load_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock, as CLOCK:COUNT, numbered from the first scan port
set chain_plan {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    lappend chain_plan $clock $count
}
set port_index [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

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

# Flops in serpentine order: columns of equal count per chain, up the west half of a column and
# down its east half, so that each chain starts and ends near the pins on the south edge.
proc serpentine {flops band} {
    set rows {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend rows [expr {int($y / $band)}] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -real -index 1 [dict get $rows $row]]
        if {!$forward} {
            set line [lreverse $line]
        }
        lappend order {*}$line
        set forward [expr {!$forward}]
    }
    return $order
}

set band [expr {2.16 * $dbu}]
set report [open [file join $reports scan_chains.txt] w]
set listing [open [file join $results scan_chains.txt] w]
foreach {clock count} $chain_plan {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y]
    }
    set flops [lsort -real -index 1 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half [expr {[llength $column] / 2}]
        set up [serpentine [lrange $column 0 [expr {$half - 1}]] $band]
        set down [lreverse [serpentine [lrange $column $half end] $band]]
        set order [lmap flop [concat $up $down] {lindex $flop 0}]

        # Keep a synchronizer's first stage off the end
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [is_first_stage [lindex $order $last] $clock]} {
            incr last -1
        }
        set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
            [list [lindex $order $last]]]

        # Scan in to the first SI, each QN to the next SI
        set in_port [$block findBTerm $::env(SCAN_IN)\[$port_index\]]
        set out_port [$block findBTerm $::env(SCAN_OUT)\[$port_index\]]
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
                scan_out_buffer_$port_index]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $out_net
        } else {
            [[$driver getInst] findITerm A] connect $previous
        }
        puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $port_index $clock \
            [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        foreach inst $order {
            puts $listing "$port_index [$inst getName]"
        }
        incr port_index
    }
}
close $report
close $listing

# Ties left without loads
foreach inst [$block getInsts] {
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

save_stage 3_2_scan_stitch
