# Standard-cell power of one activity window at one corner

# Libraries and netlists
foreach liberty $::env(IDLE_POWER_LIBERTY) {
    read_liberty $liberty
}
foreach netlist $::env(IDLE_POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(IDLE_POWER_TOP)

# Clocks of the functional mode
set ::env(SDC_MODE) $::env(IDLE_POWER_MODE)
read_sdc $::env(IDLE_POWER_SDC)

# Activity of the window
puts "TIME loaded [clock seconds]"
read_saif -scope $::env(IDLE_POWER_SCOPE) $::env(IDLE_POWER_SAIF)
report_activity_annotation
sta::redirect_file_begin $::env(IDLE_POWER_OUT).unannotated.txt
report_activity_annotation -report_unannotated
sta::redirect_file_end

# Power by group, then the macros alone
puts "TIME annotated [clock seconds]"
report_power -format json -digits 6 > $::env(IDLE_POWER_OUT).json
set macros [get_cells -hierarchical -filter "ref_name == $::env(IDLE_POWER_MACRO)"]
puts "MACROS [llength $macros]"
report_power -instances $macros -format json -digits 6 > $::env(IDLE_POWER_OUT).macros.json
puts "TIME reported [clock seconds]"
