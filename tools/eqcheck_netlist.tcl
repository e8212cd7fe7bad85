# Candidate netlist for eqcheck: the placed design without taps and without the scan outputs,
# which the reference leaves out too

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} {
            lappend taps [$master getName]
        }
    }
}
write_verilog -remove_cells $taps $::env(NETLIST_OUT)
