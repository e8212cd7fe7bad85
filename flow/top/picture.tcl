# Picture of the placed or routed top, from its DEF

source [file join flow top macros.tcl]
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Placed: macros and the placement density. At this width single cells fall below what the viewer
# draws, and the grid, which covers the whole die, would hide them. Routed: the signal and clock
# wires on M2 to M7 without the grid.
set options {}
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
    foreach layer {M1 M8 M9 V1 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
    foreach kind {Power Ground} {
        lappend options -display_option [list Nets/$kind false]
    }
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list {Heat Maps/Placement Density} true]
}
save_image -width 640 {*}$options $::env(IMAGE_FILE)
