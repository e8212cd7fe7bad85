# Scan chains of the tile, stitched by location after the first global placement, then port
# buffers and the scan enable's tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
load_stage 3_1_global_place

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

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set band [expr {2.16 * $dbu}]
set port_index [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
open_chain_files
foreach {clock count} [chain_plan] {
    set flops [lsort -real -index 1 [clock_flops $clock]]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half [expr {[llength $column] / 2}]
        set up [serpentine [lrange $column 0 [expr {$half - 1}]] $band]
        set down [lreverse [serpentine [lrange $column $half end] $band]]
        stitch_chain $port_index $clock [lmap flop [concat $up $down] {lindex $flop 0}]
        incr port_index
    }
}
finish_chains

save_stage 3_2_scan_stitch
