# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and flavour
# SDFH has QN only, like DFFHQN, so the stored value keeps its polarity. The test inputs make the
# swap a new instance under the old name, and SI stays open until the chains are stitched.

source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_power_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    error "no net $::env(SCAN_ENABLE) to drive the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master scan_swap_$swapped]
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

# Every flop must be a scan flop now, clock gates and macros aside
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDFH|ICG)} $name]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "flops without scan: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"

save_stage 2_3_scan_swap
