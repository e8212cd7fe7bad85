# SRAM inputs' hold at FF with and without the clock lead, and the SRAM paths' setup at SS
# Reads a routed top (DB_FILE, SPEF_FILE) with the flow's views. Without the lead, each SRAM's clock
# would arrive with the mean of the registers that feed it, so its pins lose that lead at FF.

set corners {slow fast}
source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top repair.tcl]
set ::clock_tree_built 1
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
use_mode func

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc negative_count {values} {
    set count 0
    foreach value $values {
        if {$value < 0} {
            incr count
        }
    }
    return $count
}

puts [format "%-18s %8s %8s %8s %8s %9s %9s %7s" SRAM "clk SS" "lead SS" "clk FF" "lead FF" "hold min" "no lead" "pins<0"]
set all_with {}
set all_without {}
foreach ram [lmap cell [get_cells -filter "ref_name == fakeram7_256x256"] {get_full_name $cell}] {
    set inputs [get_pins $ram/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not [lmap pin $inputs {get_full_name $pin}] $ram/clk]
    set feeders [feeder_clock_pins [get_pins $inputs]]
    set clock_ss [arrival [get_pins $ram/clk] slow]
    set clock_ff [arrival [get_pins $ram/clk] fast]
    set lead_ss [expr {[mean [lmap pin $feeders {arrival $pin slow}]] - $clock_ss}]
    set lead_ff [expr {[mean [lmap pin $feeders {arrival $pin fast}]] - $clock_ff}]
    set with {}
    foreach pin $inputs {
        set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast] 0]
        if {$path ne ""} {
            lappend with [get_property $path slack]
        }
    }
    set without [lmap slack $with {expr {$slack - $lead_ff}}]
    lappend all_with {*}$with
    lappend all_without {*}$without
    puts [format "%-18s %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %7d" $ram $clock_ss $lead_ss $clock_ff $lead_ff \
        [tcl::mathfunc::min {*}$with] [tcl::mathfunc::min {*}$without] [negative_count $without]]
}
puts [format "hold at FF over %d SRAM input pins: with the lead min %.1f ps, 10%% below %.1f ps; without it min %.1f ps, 10%% below %.1f ps, %d pins below 0" \
    [llength $all_with] [tcl::mathfunc::min {*}$all_with] [percentile $all_with 0.1] \
    [tcl::mathfunc::min {*}$all_without] [percentile $all_without 0.1] [negative_count $all_without]]

set rams [get_cells -filter "ref_name == fakeram7_256x256"]
foreach {title direction} {"from the SRAMs" -from "into the SRAMs" -to} {
    set path [lindex [find_timing_paths $direction $rams -path_delay max -corner slow] 0]
    puts [format "worst setup %s at SS: %.1f ps" $title [get_property $path slack]]
}
