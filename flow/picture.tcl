# Picture of a placed design, from its DEF

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
read_def $::env(DEF_FILE)

# Cells and the upper straps; the rails on M1 and M2 would hide the cells.
set options {}
foreach layer {M1 M2 V1 V2 M3 V3 M4 V4 V5} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 480 {*}$options $::env(IMAGE_FILE)
