# Candidate netlist for eqcheck: the design without taps, fillers and the scan outputs, which the
# reference leaves out too

# A database, or a gate-level netlist with the LEF and Liberty views of its cells and macros
set netlist $::env(NETLIST_DB)
if {[file extension $netlist] eq ".v"} {
    foreach lef $::env(NETLIST_LEFS) {
        read_lef $lef
    }
    foreach view $::env(NETLIST_LIBS) {
        read_liberty $view
    }
    read_verilog $netlist
    link_design $::env(NETLIST_TOP)
} else {
    read_db $netlist
}
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
