# Power grid: rails on M1 and M2, straps on M5 and M6, block pins on M6

source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top joins the M6 straps from M7, so they are the block's supply pins.
set pitch $::env(GRID_STRAP_PITCH)
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(GRID_M5_WIDTH) -spacing 0.072 -pitch $pitch \
    -offset [expr {$pitch / 2}]
add_pdn_stripe -grid tile -layer M6 -width $::env(GRID_M6_WIDTH) -spacing 0.096 -pitch $pitch \
    -offset [expr {$pitch / 4}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_2_power_grid
