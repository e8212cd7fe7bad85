# Scan chains of the top, stitched by location after global placement, then port buffers and the
# scan enable's tree. The top's scan inputs are on the west edge and its outputs on the east, so
# each chain runs from west to east through a horizontal band of its clock's flops, one clock gate's
# flops after another.

source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow scan_chains.tcl]
load_stage 3_1_global_place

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

# Flops of one clock gate stand together in a chain, the gates west to east by their flops' mean x.
# A link between two gates' branches shares only the trunk of the tree, whose on-chip variation
# then takes most of the link's hold slack; inside one gate's branch the common path covers it.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

proc by_clock_gate {flops column_width} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_group [lindex $flop 0]] $flop
    }
    set keyed {}
    dict for {group members} $groups {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        lappend keyed [list $group [expr {$sum / [llength $members]}]]
    }
    set order {}
    foreach entry [lsort -real -index 1 $keyed] {
        lappend order {*}[west_to_east [dict get $groups [lindex $entry 0]] $column_width]
    }
    return $order
}

proc port_y {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set column_width [expr {4.32 * $dbu}]
set port_index $::env(SCAN_FIRST_PORT)
open_chain_files
foreach {clock count} [chain_plan] {
    # The flops fall into bands of equal count from south to north, and the chains take them in
    # the order of their scan inputs along the west edge.
    set flops [lsort -real -index 2 [clock_flops $clock]]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$port_index + $chain}]
        lappend chains [list $index [port_y $::env(SCAN_IN)\[$index\]]]
    }
    set band 0
    foreach chain [lsort -real -index 1 $chains] {
        set members [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        stitch_chain [lindex $chain 0] $clock [lmap flop [by_clock_gate $members $column_width] {lindex $flop 0}]
        incr band
    }
    incr port_index $count
}
finish_chains

save_stage 3_2_scan_stitch
