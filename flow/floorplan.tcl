# Floorplan: fixed outline, pins on the band edge, taps

source [file join [file dirname [info script]] common.tcl]

read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
read_verilog [file join $results 1_synth.v]
link_design $design
read_sdc $::env(SDC_FILE)
source [file join $platform setRC.tcl]

# Placed area after scan
# Every DFFHQN becomes the SDFH of the same drive after the floorplan, so its area counts here.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
        incr flops
    }
}
set placed_area [expr {$cell_area + $scan_growth}]
set routed_area [expr {$placed_area * (1.0 + $::env(LAYOUT_GROWTH) / 100.0)}]

# Core outline
initialize_floorplan -site asap7sc7p5t -rows $::env(CORE_ROWS) -sites $::env(CORE_SITES) \
    -core_space $::env(CORE_MARGIN)
source [file join $platform openRoad make_tracks.tcl]
align_tracks

# Expected utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core area]) / $dbu / $dbu}]
set report [open [file join $reports floorplan.txt] w]
puts $report [format "cells after synthesis      %10.1f um2" $cell_area]
puts $report [format "scan growth of %5d flops  %10.1f um2" $flops $scan_growth]
puts $report [format "placed cells after scan    %10.1f um2" $placed_area]
puts $report [format "routed cells and taps      %10.1f um2 expected" $routed_area]
puts $report [format "core %d rows x %d sites    %6.3f x %6.3f um" $::env(CORE_ROWS) $::env(CORE_SITES) \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "die                        %6.3f x %6.3f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "utilization after scan     %10.1f %%" [expr {100.0 * $placed_area / $core_area}]]
puts $report [format "utilization once routed    %10.1f %% expected, target %d%%" \
    [expr {100.0 * $routed_area / $core_area}] $::env(CORE_UTILIZATION)]
close $report

# Pins on the band edge
# Buses are kept together so that the top's port registers line up with them.
source [file join flow pins.tcl]
place_level_pins [file join $results pins.tcl] {
    set edges {bottom top left right}
    set closed {}
    foreach edge $edges {
        if {$edge ne $::env(PIN_EDGE)} {
            lappend closed -exclude $edge:*
        }
    }
    set groups {}
    foreach bus {img_data txt_data res_sum} {
        lappend groups -group_pins [get_ports $bus*]
    }
    place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) {*}$closed {*}$groups \
        -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks -corner_avoidance 2
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

save_stage 2_1_floorplan
