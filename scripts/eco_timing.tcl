# Hold at the SRAM inputs and the exchange-in clock, on a sign-off run of the top at one corner
# The top is read as sign-off times it: its final netlist and parasitics, the tiles and SRAMs by
# their timing views, and the functional mode's constraints with the clocks propagated.

source [file join [file dirname [info script]] check_procs.tcl]

set corner [setting CORNER]
set signoff [setting SIGNOFF_RUN]
set sram_master [setting SRAM_MASTER fakeram7_256x256]
set hold_target [setting SRAM_HOLD_TARGET]
set exchange_tolerance [setting EXCHANGE_IN_TOLERANCE]
set code [dict get {slow SS fast FF} $corner]

if {[catch {

foreach view [concat [setting CELL_LIBERTY] [setting MACRO_LIBERTY]] {
    read_liberty [readable $view]
}
read_verilog [readable [file join $signoff layout final.v]]
link_design sse_top
read_spef [readable [file join $signoff parasitics $code.spef]]
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc [readable [setting SDC_FILE]]
set_propagated_clock [all_clocks]

# Mean of the clock's early and late rising arrival at a pin
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAMs: clock arrival, lead over the registers that feed them, worst input hold
set rams [lsort [lmap cell [get_cells -filter "ref_name == $sram_master"] {get_full_name $cell}]]
check [expr {[llength $rams] == 12}] "[llength $rams] SRAMs of $sram_master"
puts [format "%-18s %9s %9s %9s %9s" SRAM "clock" "feeders" "lead" "hold"]
set short {}
foreach ram $rams {
    set inputs [get_pins -of_objects [get_cells $ram] -filter "direction == input && name != clk"]
    set starts [get_cells -of_objects [get_fanin -to $inputs -startpoints_only -flat]]
    set feeders {}
    foreach name [lsort -unique [lmap cell $starts {get_full_name $cell}]] {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin] == 1} {
            lappend feeders [arrival $pin]
        }
    }
    set worst ""
    set count 0
    foreach pin $inputs {
        set slacks [lsearch -all -inline -not [list [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]] ""]
        if {![llength $slacks]} continue
        incr count
        set slack [tcl::mathfunc::min {*}$slacks]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < $hold_target} {
            lappend short [get_full_name $pin]
        }
    }
    if {$count != [llength $inputs] || ![llength $feeders]} {
        error "$ram: $count of [llength $inputs] inputs timed for hold, [llength $feeders] feeding registers"
    }
    set clock [arrival [get_pins $ram/clk]]
    puts [format "%-18s %9.1f %9.1f %9.1f %9.1f" $ram $clock [mean $feeders] [expr {[mean $feeders] - $clock}] $worst]
}
if {$corner eq "fast"} {
    check [expr {![llength $short]}] \
        "hold at every SRAM input at least $hold_target ps ([llength $short] below) [lrange $short 0 4]"
}

# Exchange-in port registers against the register that the port budgets count from
set reference [lindex [at_mean_arrival core_clk] end]
if {[llength $reference] != 1 || [get_property $reference direction] ne "input"} {
    error "the constraints give no reference register for core_clk"
}
set origin [arrival $reference]
set ends [get_fanout -from [get_ports {xin_valid xin_first xin_last xin_data*}] -endpoints_only -flat]
set registers [lsort -unique [lmap pin $ends {get_full_name [get_cells -of_objects $pin]}]]
set offsets [lmap name $registers {expr {[arrival [get_pins $name/CLK]] - $origin}}]
set furthest [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
puts [format "reference %s at %.1f ps" [get_full_name $reference] $origin]
check [expr {[llength $registers] == 68 && $furthest <= $exchange_tolerance}] \
    [format "%d exchange-in registers %.1f to %+.1f ps from the reference, within %s ps" [llength $registers] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $exchange_tolerance]

} message]} {
    puts "FAIL  $message"
    incr failures
}

if {$failures} {
    puts "ECO-TIMING FAIL $corner ($failures failed)"
    exit 1
}
puts "ECO-TIMING PASS $corner"
