# Hand-off copy of sign-off's constraints at one mode and corner, in the units of the cell views
# Sign-off writes its constraints in ns, but a timer reads SDC values in its own command units,
# which follow the first Liberty it reads (ps and fF in the kit), and the SDC set_units command only
# checks them against the Liberty. So the copy is rewritten in those units and states them.

foreach view [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set_cmd_units -time ns -capacitance fF
read_sdc $::env(SIGNOFF_SDC)

# Written back in ns, the constraints must give sign-off's file byte for byte, so that nothing was
# dropped or changed on the way in.
write_sdc -no_timestamp -digits 6 $::env(CHECK_SDC)
set file [open $::env(SIGNOFF_SDC)]
set signoff_text [read $file]
close $file
set file [open $::env(CHECK_SDC)]
set check_text [read $file]
close $file
if {$check_text ne $signoff_text} {
    puts "FAIL  $::env(SIGNOFF_SDC) does not come back unchanged from the timer (see $::env(CHECK_SDC))"
    exit 1
}

# Sign-off prints 6 digits in ns, so 3 in ps lose nothing.
set units $::env(UNITS)
set_cmd_units {*}$units
write_sdc -no_timestamp -digits 3 $::env(SDC)
set file [open $::env(SDC)]
set text [read $file]
close $file
set lines [split $text \n]
set first [lsearch -regexp $lines {^current_design }]
if {$first < 0} {
    puts "FAIL  $::env(SDC) has no current_design line"
    exit 1
}
set file [open $::env(SDC) w]
puts -nonewline $file [join [linsert $lines $first "set_units $units"] \n]
close $file
puts "PASS  $::env(SDC) written from $::env(SIGNOFF_SDC) with set_units $units"
