# Hand-off netlists of a routed level, with and without supply pins

read_db $::env(ROUTED_DB)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)

# The plain netlist leaves out taps and fillers, as the flow's final netlist does, so that it
# simulates and times. The one with supply pins keeps every instance for layout comparison.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $out $design.v]
write_verilog -include_pwr_gnd [file join $out $design.pg.v]
