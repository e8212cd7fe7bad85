# Libraries, constraints and wire values shared by every layout stage

set_thread_count 4

set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

# Timing views in every flavour that synthesis may pick, at the slow corner until the tree.
# A stage that repairs hold sets corners to {slow fast} before it sources this file.
if {![info exists corners]} {
    set corners {slow}
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # One of the kit's fast views lies there under two names; it is read once.
            set view [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]] 0]
            read_liberty {*}$options $view
        }
    }

    # Macro views of this corner, where the level has macros (a dict from corner to files)
    if {[info exists macro_liberty]} {
        foreach view [dict get $macro_liberty $corner] {
            read_liberty {*}$options $view
        }
    }
}

# Cells barred as in synthesis; scan flops are the only flops that layout may add. The kit's fast
# view of the RVT XOR2 and XNOR2 has an arc that the slow view lacks, which the timer would drop.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
    XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
}

# Stage files
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc load_stage {name} {
    read_db [file join $::results $name.odb]
    read_sdc $::env(SDC_FILE)
    source [file join $::platform setRC.tcl]
}

# Behind the tree the port budgets count from the registers' mean clock arrival, which the
# constraints find once the clock is propagated and the wires are estimated. The tree's wires
# are estimated on M5, where the tree is routed.
proc load_tree_stage {name parasitics} {
    set ::clock_tree_built 1
    load_stage $name
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc save_stage {name} {
    write_db [file join $::results $name.odb]
}
