# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and flavour, as in the tile
# SDFH has only QN, like DFFHQN, so each register keeps its polarity. SI stays open until the
# chains are stitched after global placement.

source [file join flow top views.tcl]
source [file join flow common.tcl]
load_stage 2_2_power_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    error "no net $::env(SCAN_ENABLE) for the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] \
        scan_swap_$swapped]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
global_connect

# Only scan flops, clock gates and the macros may hold state now
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "flops without scan: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"

save_stage 2_3_scan_swap
