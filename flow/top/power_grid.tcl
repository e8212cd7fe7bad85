# Power grid of the top: rails fed from M7, M8 and M9 above all, the tiles joined from M7 and the
# SRAMs through M5 straps

source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top macros.tcl]
load_stage 2_1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M6 stay free for the band's signals: the rails on M1 and M2 are fed by via stacks from
# the M7 straps. M8 and M9 carry power only, and the M9 straps are the design's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set pitch $::env(GRID_M7_PITCH)
add_pdn_stripe -grid top -layer M7 -width $::env(GRID_M7_WIDTH) -pitch $pitch \
    -offset [expr {$pitch / 4}] -snap_to_grid
set pitch $::env(GRID_UPPER_PITCH)
add_pdn_stripe -grid top -layer M8 -width $::env(GRID_UPPER_WIDTH) -pitch $pitch \
    -offset [expr {$pitch / 4}] -snap_to_grid
add_pdn_stripe -grid top -layer M9 -width $::env(GRID_UPPER_WIDTH) -pitch $pitch \
    -offset [expr {$pitch / 4}] -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# Default via arrays between M8 and M9 break the cut spacing of the kit's rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile's grid ends in M6 straps, its supply pins, which the M7 straps cross. Default arrays
# of V6 cuts stand closer than the rules allow.
define_pdn_grid -name tiles -macro -cells sse_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their supply pins are M4 rails across the whole macro, which the M7 straps cross. A stack at each
# crossing leaves only short pads on M5 and M6 over the SRAMs. Straps of their own reached M8 by
# stacks whose M6 pads broke the maximum width and whose M7 pads lacked V7 enclosure.
define_pdn_grid -name srams -macro -cells fakeram7_256x256 -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_2_power_grid
