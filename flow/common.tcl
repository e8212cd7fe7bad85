# Libraries, constraints and wire values shared by every layout stage

set_thread_count 4

set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

# Timing views at the slow corner, in every flavour that synthesis may pick
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}

# Cells barred as in synthesis; scan flops are the only flops that layout may add
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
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

proc save_stage {name} {
    write_db [file join $::results $name.odb]
}
