# Synthesis of one level at the slow corner with gatesyn
#   gatesyn tools/synth.tcl TOP RESULTS REPORTS SDC FILE_LIST [BLACKBOX ...]

lassign $argv top results reports sdc file_list
set blackboxes [lrange $argv 5 end]
file mkdir $results $reports

set_thread_count 4

# ASAP7 at SS: LVT first, so that its flops and buffers come first, then RVT and SLVT
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        # A view found under two names is read once, the first of the sorted glob, as in layout.
        read_liberty [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]] 0]
    }
}
if {$top eq "sse_top"} {
    read_liberty [file join $lib_dir fakeram7_256x256.lib]
}

# Cells barred
# DFFHQx4 has no scan twin, and the flops must all become SDFH after the floorplan. The small
# xp and x1p cells are barred as in the platform, since they crowd the lower layers. The kit's
# fast view of the RVT XOR2 and XNOR2 has an arc more than the slow view, which the timer drops
# when both corners are loaded for hold repair.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
    XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
}

# Registers kept by name and polarity for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set fh [open $file_list]
set files [split [string trim [read $fh]] "\n"]
close $fh
set options [list -top $top]
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$files

read_sdc -read_dir $::env(SIGNOFF_HOME) $sdc

# Clock gates of the RTL stay, also those that are always open
set gates [get_cells -hierarchical *.u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages [file join $results synth_stages]

report_results > [file join $reports synth_results.txt]
report_cell_usage > [file join $reports synth_cells.txt]
report_estimate -path_count 4 > [file join $reports synth_estimate.txt]
report_checks -path_count 20 > [file join $reports synth_paths.txt]
write_netlist [file join $results 1_synth.v]
