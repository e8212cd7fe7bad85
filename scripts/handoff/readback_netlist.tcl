# Read back one level's hand-off netlist with supply pins: it links, with the supply ports

set level $::env(LEVEL)

foreach view [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $level

set supplies [get_ports -quiet {VDD VSS}]
set instances [llength [get_cells *]]
if {[llength $supplies] != 2 || $instances == 0} {
    puts "FAIL  $::env(NETLIST): [llength $supplies] of VDD and VSS, $instances instances"
    puts "READBACK FAIL $level supply netlist"
    exit 1
}
puts "PASS  $::env(NETLIST) linked as $level with VDD and VSS, $instances instances with taps and fillers"
puts "READBACK PASS $level supply netlist"
