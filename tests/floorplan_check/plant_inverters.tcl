# Bad inputs for the floorplan check's scan-enable trace
# Reads a placed DEF, puts PLANT_COUNT cells of PLANT_CELL in series ahead of the SE pin of the
# first scan flop, and writes the result to PLANT_DEF. With an odd count of inverters that flop's
# scan enable arrives inverted, and the check must fail; with an even count it must pass.

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PLANT_CELL)]
if {$master eq "NULL"} {
    error "no cell $::env(PLANT_CELL)"
}
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no scan flop in $::env(DEF_FILE)"
}
set se [$flop findITerm SE]
set net [$se getNet]
$se disconnect
lassign [$flop getLocation] x y
for {set index 1} {$index <= $::env(PLANT_COUNT)} {incr index} {
    set inst [odb::dbInst_create $block $master planted_inverter_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block planted_scan_enable_$index]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    set net $output
}
$se connect $net
puts "planted $::env(PLANT_COUNT) x $::env(PLANT_CELL) ahead of [$flop getName]/SE"
write_def $::env(PLANT_DEF)
