# Holds a placed design and its flow settings to the floorplan and scan targets: utilization,
# keep-outs, pin sides, macro orientation, scan chains, routing layers and the SLVT share.
# The flow settings come from the environment, as make exports them from flow/DESIGN.mk.

source [file join [file dirname [info script]] check_procs.tcl]

set design [setting DESIGN]
set platform [file join [setting FLOW_HOME] platforms asap7]
set lef_dir [file join $platform lef]

# Cell functions come from Liberty: whether a cell repeats or inverts its input
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]] 0]
    }
}
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
    read_lef $macro
}
read_def [setting DEF_FILE]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Limits of the level
set limits_file [file join signoff $design.limits.toml]
set fh [open $limits_file]
set limits [read $fh]
close $fh
if {![regexp {(?n)^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
    || ![regexp {(?n)^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    error "$limits_file gives no routing layers"
}

# Outline
# The core keeps the rows and sites of the frozen outline.
set rows [$block getRows]
set sites [lsort -unique [lmap row $rows {$row getSiteCount}]]
check [expr {[llength $rows] == [setting CORE_ROWS] && $sites eq [setting CORE_SITES]}] \
    "core of [llength $rows] rows x $sites sites, [setting CORE_ROWS] x [setting CORE_SITES] planned"

# Utilization
# Cells and taps over the free core. The fixed outline allowed LAYOUT_GROWTH percent for what
# placement, the tree and the repairs add to the cells, so a placed tile that strays from the
# target by more than that growth no longer fits the outline as planned.
set cell_area 0.0
set taps 0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
set target [setting CORE_UTILIZATION]
set tolerance [expr {$target * [setting LAYOUT_GROWTH] / 100.0}]
set utilization [expr {100.0 * $cell_area / (double([$core area]) - $macro_area)}]
check [expr {abs($utilization - $target) <= $tolerance}] \
    [format "utilization %.1f%% of the free core, target %s%% within %.1f points" $utilization $target $tolerance]
check [expr {$taps > 0}] "$taps taps placed"

# Vt mix
set share [expr {100.0 * $slvt / $cells}]
check [expr {$share <= 25.0}] [format "SLVT %.1f%% of %d cells, at most 25%%" $share $cells]

# Keep-outs
# Every cell lies in the core, and none within a macro's halo or on a placement blockage.
set outside {}
set in_halo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
set halo_um [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 0}]
set halo [expr {round($halo_um * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend in_halo [$inst getName]
        }
    }
}
check [expr {![llength $outside]}] "no cell outside the core [lrange $outside 0 4]"
check [expr {![llength $in_halo]}] "no cell within $halo_um um of a macro [lrange $in_halo 0 4]"

# Pin sides and layers
# Signal pins all lie on the band edge and on the pin layer; supply pins are the top straps.
set edge [setting PIN_EDGE]
set pin_layer [setting PIN_LAYER]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set on_edge [switch $edge {
                bottom {expr {[$box yMin] == [$die yMin]}}
                top {expr {[$box yMax] == [$die yMax]}}
                left {expr {[$box xMin] == [$die xMin]}}
                right {expr {[$box xMax] == [$die xMax]}}
            }]
            if {!$on_edge} {
                lappend wrong_side [$bterm getName]
            }
            if {[[$box getTechLayer] getName] ne $pin_layer} {
                lappend wrong_layer [$bterm getName]
            }
        }
    }
}
check [expr {![llength $wrong_side]}] "signal pins on the $edge edge [lrange $wrong_side 0 4]"
check [expr {![llength $wrong_layer]}] "signal pins on $pin_layer [lrange $wrong_layer 0 4]"

# Macro orientation, as ORIENTATION:PATTERN pairs
set wrong_orientation {}
foreach inst $macros {
    set allowed {}
    foreach rule [expr {[info exists ::env(MACRO_ORIENTATIONS)] ? $::env(MACRO_ORIENTATIONS) : ""}] {
        lassign [split $rule :] orientation pattern
        if {[string match $pattern [$inst getName]]} {
            lappend allowed $orientation
        }
    }
    if {[$inst getOrient] ni $allowed} {
        lappend wrong_orientation "[$inst getName] [$inst getOrient]"
    }
}
check [expr {![llength $wrong_orientation]}] \
    "[llength $macros] macros in their orientations [lrange $wrong_orientation 0 4]"

# Routing layers
# Settings and grid keep to the level's limits: no signal layer and no supply shape above them.
set max_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $top_level}] \
    "routing up to $max_layer, limit $top_layer"
set supply_top 0
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $supply_top} {
                set supply_top $level
            }
        }
    }
}
check [expr {$supply_top == $supply_level}] "grid ends on $top_supply_layer (level $supply_top)"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {![llength $high_pins]}] "no pin above $top_layer [lrange $high_pins 0 4]"

# Scan chains
# Each chain runs from its scan_in port through SI and QN to its scan_out port, every flop is on
# exactly one chain, chains of a clock differ by one flop at most, and scan_en reaches every SE
# through buffers with at most 64 loads a net.
set fh [open [setting CHAINS_FILE]]
set chains {}
foreach line [split [string trim [read $fh]] \n] {
    regexp {^(\d+) (.*)$} $line -> chain name
    dict lappend chains $chain $name
}
close $fh
set expected 0
foreach entry [setting SCAN_CHAINS] {
    incr expected [lindex [split $entry :] 1]
}
check [expr {[dict size $chains] == $expected}] "[dict size $chains] chains, $expected planned"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Function of a cell by Liberty: buffer, inverter, or other (also for a cell without a view)
proc cell_function {master} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        return other
    } elseif {[get_property $cell is_inverter]} {
        return inverter
    } elseif {[get_property $cell is_buffer]} {
        return buffer
    }
    return other
}

# Follows buffers and inverters back from a net to the net that it repeats; an odd number of
# inverters gives an empty result.
proc source_net {net} {
    set inverted 0
    while {[set driver [driver_of $net]] ne ""} {
        set function [cell_function [[$driver getInst] getMaster]]
        if {$function eq "inverter"} {
            set inverted [expr {!$inverted}]
        } elseif {$function ne "buffer"} {
            break
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
    }
    return [expr {$inverted ? "" : $net}]
}

set broken {}
set seen {}
set lengths {}
set scan_in [setting SCAN_IN]
set scan_out [setting SCAN_OUT]
dict for {chain names} $chains {
    set previous [$block findBTerm "$scan_in\[$chain\]"]
    set expect [source_net [$previous getNet]]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            lappend broken "$name is no scan flop"
            break
        }
        set si [[$inst findITerm SI] getNet]
        if {$si eq "NULL" || [source_net $si] ne $expect} {
            lappend broken "$name SI"
            break
        }
        dict incr seen $name
        set expect [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "$scan_out\[$chain\]"]
    if {[source_net [$out getNet]] ne $expect} {
        lappend broken "$scan_out\[$chain\]"
    }
    lappend lengths [llength $names]
}
check [expr {![llength $broken]}] "chains stitched port to port [lrange $broken 0 4]"
set flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $seen [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    }
}
set twice [dict size [dict filter $seen value 2*]]
check [expr {![llength $off_chain] && !$twice}] \
    "all $flops scan flops on one chain each [lrange $off_chain 0 4]"
check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chain lengths $lengths"

set enable [$block findNet [setting SCAN_ENABLE]]
set worst 0
set unreached 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_net $net] ne $enable} {
        incr unreached
        continue
    }
    set loads [llength [$net getITerms]]
    if {$loads > $worst} {
        set worst $loads
    }
}
check [expr {!$unreached && $worst <= 64}] \
    "scan enable tree: $unreached flops unreached, largest net $worst pins"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
