# Constraint modes, clock arrivals and hold repair, shared by the top's clock and repair stages

# A line of the stage's report, also printed to its log
proc note {text} {
    puts $text
    set fh [open $::report a]
    puts $fh $text
    close $fh
}

# The constraints in the flow mode (test controls free) or the functional mode (scan held off),
# with the clocks propagated. Every report after a switch is in that mode.
proc use_mode {mode} {
    set ::env(SDC_MODE) $mode
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Inputs named in HOLD_ROUTED_INPUTS are left out until the wires are routed (::routed_wires), since
# their hold depends on the routed clock and wires, and buffers added earlier stay on their setup paths.
proc held_back_inputs {} {
    if {[info exists ::env(HOLD_ROUTED_INPUTS)] && ![info exists ::routed_wires]} {
        return [get_ports $::env(HOLD_ROUTED_INPUTS)]
    }
    return {}
}

# Runs a script in the caller's scope with the timing arcs of the held-back inputs disabled, and
# returns its result
proc without_held_back_inputs {script} {
    set held_back [held_back_inputs]
    if {[llength $held_back]} {
        set_disable_timing $held_back
    }
    set result [uplevel 1 $script]
    if {[llength $held_back]} {
        unset_disable_timing $held_back
    }
    return $result
}

# Worst hold in the current mode, without the inputs that wait for the routed wires
proc unrouted_worst_hold {} {
    return [without_held_back_inputs {sta::worst_slack -min}]
}

# Hold repair in the flow's mode, with scan free
# A scan flop's SI hold is checked in every mode, and thousands of short chain links sit a few ps
# below any margin, so each ps of margin there costs buffers. The SI checks are set aside while the
# other paths are repaired to the full margin, and then repaired alone to the small one.
proc repair_hold {margin shift_margin} {
    use_mode flow
    without_held_back_inputs {
        set scan_flops [get_lib_cells -of_objects [get_cells -filter "ref_name =~ SDFH*"]]
        set_disable_timing -from CLK -to SI $scan_flops
        repair_timing -hold -hold_margin $margin
        unset_disable_timing -from CLK -to SI $scan_flops
        repair_timing -hold -hold_margin $shift_margin
    }
}

# Mean arrival of the rising core_clk edge at a pin, midway between early and late, at one corner
# The figure is read from the timer's report, whose line for the edge reads
# "(core_clk ^) r 612.40:618.75 f ---:---" (early:late). A change of that format stops the stage
# with an error at the pin.
proc arrival {pin {scene slow}} {
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers that start the paths into the given pins
proc feeder_clock_pins {pins} {
    set starts [get_cells -of_objects [get_fanin -to $pins -startpoints_only -flat]]
    set clock_pins {}
    foreach inst [lsort -unique [lmap cell $starts {get_full_name $cell}]] {
        set clock_pin [get_pins -quiet $inst/CLK]
        if {[llength $clock_pin] == 1} {
            lappend clock_pins $clock_pin
        }
    }
    return $clock_pins
}

# Each net's pins with their cells and masters, to find the nets that a repair or an ECO changed
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
