# Global placement of the top, with the band's logic held next to the macros it serves

source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top macros.tcl]
load_stage 2_3_scan_swap

# Repair settings that the database keeps from here on
source $::env(LAYOUT_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc bounds {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Register names as written in the RTL, without the escapes that the netlist adds to brackets
proc rtl_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Groups of the band
# Synthesis keeps the names of registers only, so registers join a group by name, and the logic
# that runs only between registers of one group joins it too.
set patterns [dict create]
for {set k 0} {$k < 8} {incr k} {
    dict set patterns tile_port_$k [list "u_tile_port_$k.*"]
}
dict set patterns image_north [list {g_image\[0\].*}]
dict set patterns image_south [list {g_image\[1\].*}]
# A text buffer's word registers and feed windows are kept per SRAM pair, pair 0 north and pair 1
# south. Its shared controls and feed register are left to the placer.
foreach buffer {a b} index {0 1} {
    foreach pair {0 1} side {north south} {
        dict set patterns text_${buffer}_$side [list \
            [format {g_text\[%d\].u_text_buffer.g_word\[%d\].*} $index $pair] \
            [format {g_text\[%d\].u_text_buffer.g_window_pair\[%d\].*} $index $pair]]
    }
}
dict set patterns west_end {u_request.* u_exchange_in.*}
dict set patterns east_end {u_result.* u_exchange_out.*}

array set register_group {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set register_group($inst) ""
    dict for {group group_patterns} $patterns {
        foreach pattern $group_patterns {
            if {[string match $pattern [rtl_name $inst]]} {
                set register_group($inst) $group
            }
        }
    }
}

# Groups reached from a cell through logic alone, towards its loads (out) or its drivers (in)
# Nets of more than 32 pins, such as resets and enables, are not followed, and registers of no
# group count as neither. At most two groups are kept, since two already decide.
array set reached {}
proc reach {inst direction} {
    if {[info exists ::register_group($inst)]} {
        return [lsearch -all -inline -not [list $::register_group($inst)] {}]
    }
    set key $direction,$inst
    if {[info exists ::reached($key)]} {
        return $::reached($key)
    }
    set ::reached($key) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {($direction eq "out") != [$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            if {$other eq $iterm || ([$other isOutputSignal] == [$iterm isOutputSignal])} continue
            set next [$other getInst]
            if {[[$next getMaster] isBlock]} continue
            foreach group [reach $next $direction] {
                if {$group ni $found} {
                    lappend found $group
                }
            }
            if {[llength $found] > 1} break
        }
        if {[llength $found] > 1} break
    }
    set ::reached($key) $found
    return $found
}

set members [dict create]
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[info exists register_group($inst)]} {
        set group $register_group($inst)
    } else {
        set out [reach $inst out]
        set in [reach $inst in]
        set group [expr {[llength $out] == 1 && $out eq $in ? $out : ""}]
    }
    if {$group ne ""} {
        dict lappend members $group $inst
        if {![dict exists $area $group]} {
            dict set area $group 0.0
        }
        dict set area $group [expr {[dict get $area $group] + double([$master getWidth]) * [$master getHeight]}]
    }
}
dict for {group group_patterns} $patterns {
    if {![dict exists $members $group]} {
        error "group $group holds no cell of [join $group_patterns {, }]"
    }
}

# Regions
# The placer closes a region that holds cells to all other cells, so a region is sized to its
# group at REGION_FILL where the macros leave it the choice, and the rest of the band stays free.
set fill $::env(REGION_FILL)
set row [expr {round(0.27 * $dbu)}]
proc depth {group width} {
    set needed [expr {[dict get $::area $group] / $::fill / $width}]
    return [expr {int(ceil($needed / $::row)) * $::row}]
}

lassign [bounds [tile_of 0]] - north_tiles_low - -
lassign [bounds [tile_of 4]] - - - south_tiles_high
lassign [bounds [sram_of u_img0]] - north_srams_low - north_srams_high
lassign [bounds [sram_of u_img1]] - south_srams_low - south_srams_high
lassign [bounds [sram_of u_text_a0]] west_end_high - - -
lassign [bounds [sram_of u_text_b1]] - - east_end_low -
set band_middle [expr {($north_srams_high + $south_srams_low) / 2}]

# The channel between the two SRAMs of a pair, as an x range
proc channel {west east} {
    lassign [bounds [sram_of $west]] - - west_pins -
    lassign [bounds [sram_of $east]] east_pins - - -
    return [list $west_pins $east_pins]
}

set boxes [dict create]

# Port registers of each tile, in a strip along its pins beyond the rows' halo
set halo [expr {round([lindex $::env(MACRO_HALO) 1] * $dbu)}]
for {set k 0} {$k < 8} {incr k} {
    lassign [bounds [tile_of $k]] x_low y_low x_high y_high
    set strip [expr {[depth tile_port_$k [expr {$x_high - $x_low}]] + $halo}]
    if {$k < 4} {
        dict set boxes tile_port_$k [list [list $x_low [expr {$y_low - $strip}] $x_high $y_low]]
    } else {
        dict set boxes tile_port_$k [list [list $x_low $y_high $x_high [expr {$y_high + $strip}]]]
    }
}

# Image feeders in the whole channel of their pair, along all of its pins
lassign [channel u_img0 u_img2] x_low x_high
dict set boxes image_north [list [list $x_low $north_srams_low $x_high $north_srams_high]]
lassign [channel u_img1 u_img3] x_low x_high
dict set boxes image_south [list [list $x_low $south_srams_low $x_high $south_srams_high]]

# Text buffers' pair logic in the channel of its own pair
foreach buffer {a b} {
    lassign [channel u_text_${buffer}0 u_text_${buffer}1] x_low x_high
    dict set boxes text_${buffer}_north [list [list $x_low $north_srams_low $x_high $north_srams_high]]
    dict set boxes text_${buffer}_south [list [list $x_low $south_srams_low $x_high $south_srams_high]]
}

# Links at the ends of the band, centred on its middle line, next to their pins
foreach group {west_end east_end} x_low [list [$core xMin] $east_end_low] \
    x_high [list $west_end_high [$core xMax]] {
    set half [expr {[depth $group [expr {$x_high - $x_low}]] / 2}]
    dict set boxes $group [list [list $x_low [expr {$band_middle - $half}] $x_high \
        [expr {$band_middle + $half}]]]
}

set report [open [file join $reports regions.txt] w]
dict for {group group_boxes} $boxes {
    set region [odb::dbRegion_create $block $group]
    $region setRegionType EXCLUSIVE
    foreach box $group_boxes {
        odb::dbBox_create $region {*}$box
    }
    set placement_group [odb::dbGroup_create $region $group]
    foreach inst [dict get $members $group] {
        $placement_group addInst $inst
    }
    puts $report [format "%-12s %6d cells %8.1f um2 in %s" $group [llength [dict get $members $group]] \
        [expr {[dict get $area $group] / $dbu / $dbu}] \
        [lmap box $group_boxes {lmap value $box {format %.2f [expr {double($value) / $dbu}]}}]]
}
close $report

# Placement
# Nets are weighted by the functional mode's slack. The flow's mode leaves scan_en and test_mode
# free at the functional period, where their paths to every scan flop miss by up to 176 ps, but
# neither mode of sign-off has these paths at 1 ns. Placement adds no cells: its repair runs at a
# density overflow of 0.3, and those buffers were sized for places that the cells then leave. The
# detailed placement repairs slew, load and setup on the final places.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)
set ::env(SDC_MODE) flow
read_sdc $::env(SDC_FILE)

# Timing at global placement, on estimated wires
estimate_parasitics -placement
set report [file join $reports 3_1_timing.txt]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report

save_stage 3_1_global_place
