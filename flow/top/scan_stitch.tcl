# Scan chains of the top, stitched by location after global placement, then port buffers and the
# scan enable's tree. The top's scan inputs are on the west edge and its outputs on the east, so
# each chain runs from west to east through a horizontal band of its clock's flops.

source [file join flow top views.tcl]
source [file join flow common.tcl]
load_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock, as CLOCK:COUNT, numbered from the first scan port
set chain_plan {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    lappend chain_plan $clock $count
}
set port_index $::env(SCAN_FIRST_PORT)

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

# Flops from west to east in columns, up one column and down the next
proc west_to_east {flops column_width} {
    set columns {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend columns [expr {int($x / $column_width)}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set line [lsort -real -index 2 [dict get $columns $column]]
        if {!$upward} {
            set line [lreverse $line]
        }
        lappend order {*}$line
        set upward [expr {!$upward}]
    }
    return $order
}

proc port_y {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set column_width [expr {4.32 * $dbu}]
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

    # The flops fall into bands of equal count from south to north, and the chains take them in
    # the order of their scan inputs along the west edge.
    set flops [lsort -real -index 2 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$port_index + $chain}]
        lappend chains [list $index [port_y $::env(SCAN_IN)\[$index\]]]
    }
    set band 0
    foreach chain [lsort -real -index 1 $chains] {
        set index [lindex $chain 0]
        set members [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set order [lmap flop [west_to_east $members $column_width] {lindex $flop 0}]
        incr band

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
        puts $report [format "chain %2d  %-8s %5d flops  first at %7.2f %7.2f  last at %7.2f %7.2f  %s .. %s" \
            $index $clock [llength $order] [expr {double($first_x) / $dbu}] [expr {double($first_y) / $dbu}] \
            [expr {double($last_x) / $dbu}] [expr {double($last_y) / $dbu}] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        foreach inst $order {
            puts $listing "$index [$inst getName]"
        }
    }
    incr port_index $count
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
