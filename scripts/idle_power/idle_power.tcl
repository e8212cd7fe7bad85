# Standard-cell power of one activity window at one corner

source [file join [file dirname [info script]] .. check_procs.tcl]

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

# Routed parasitics, the top's own first
# A net that crosses into a block keeps the block's part only when the block is read last.
if {$::env(IDLE_POWER_SPEF) ne ""} {
    read_spef $::env(IDLE_POWER_SPEF)
}
if {$::env(IDLE_POWER_BLOCK_SPEF) ne ""} {
    set blocks [get_cells -hierarchical -filter "ref_name == $::env(IDLE_POWER_BLOCK)"]
    puts "BLOCKS [llength $blocks]"
    foreach block $blocks {
        read_spef -path [get_full_name $block] $::env(IDLE_POWER_BLOCK_SPEF)
    }
}

# Drivers without parasitics, counted where their net has a load; full adders leave outputs open
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set fh [open $::env(IDLE_POWER_OUT).unannotated_nets.txt w]
puts $fh $annotation
close $fh
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
}
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        if {[loaded $pin]} {
            incr bare
        }
    } elseif {[llength [get_ports -quiet $name]]} {
        incr bare
    } else {
        error "cannot find the driver $name of report_parasitic_annotation"
    }
}
puts "WITHOUT PARASITICS $bare"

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
