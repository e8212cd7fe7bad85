# Functional ECO 2 on the routed top of a grade: the patched netlist's changed cones copied into
# the routed database, the dead logic swept, the scan chains mended, and only the touched nets
# routed again

set corners {slow fast}
source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top repair.tcl]
set ::clock_tree_built 1

set report [file join $reports eco2.txt]
close [open $report w]

# The query names the changed, removed and added registers and the cells to sweep, and stops where
# they disagree with the register list.
source [file join flow top eco2_diff.tcl]
read_sdc $::env(SDC_FILE)
source [file join $platform setRC.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
note "query: [llength $changed] changed, [llength $only_old] removed, [llength $only_new] added registers,\
    [llength $union] cells in the new cones, [llength $swept] routed cells to sweep"

remove_fillers
set start_pins [net_pins]
set unchanged [dict create]
foreach inst [$block getInsts] {
    dict set unchanged [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# The flow keeps the scan enable's tree from repairs, which also bars its loads from changing.
# Those marks are lifted for the edit and set again ahead of the repair.
set flow_kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend flow_kept_nets [$net getName]
        $net setDoNotTouch 0
    }
}

# Structural keys
# Logic that the patched netlist shares with the routed database is taken from the database and
# not copied. A net's key is its driver's function over the keys of its inputs, with buffers and
# pairs of inverters seen through and the inputs of symmetric gates sorted, so that resized, swapped
# and rebuffered cells still match. Start points are keyed by the register's, port's or macro pin's name.
set key_ids [dict create]

proc key_id {text} {
    if {![dict exists $::key_ids $text]} {
        dict set ::key_ids $text [dict size $::key_ids]
    }
    return [dict get $::key_ids $text]
}

proc master_function {master} {
    if {[info exists ::function_of($master)]} {
        return $::function_of($master)
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
        set function buffer
    } elseif {![regexp {^(.+?)x(\d|p)} $master -> function]} {
        set function $master
    }
    set ::function_of($master) $function
    return $function
}

# Inputs of a cell grouped by the pins that may swap: all inputs of AND, OR, XOR and their
# inversions, otherwise the pins of one letter (A1 and A2 of an OAI21)
proc input_groups {function pins} {
    set groups [dict create]
    foreach {pin net} $pins {
        if {[regexp {^(N?AND|N?OR|XN?OR|MAJI?)\d*$} $function]} {
            set group all
        } else {
            regsub {\d+$} $pin {} group
        }
        dict lappend groups $group $net
    }
    return $groups
}

# key SIDE NET: the structural key of a net, computed without recursion
proc key {side net} {
    upvar #0 ${side}_key memo ${side}_driver driver ${side}_kind kind ${side}_master master \
        ${side}_pins pins
    set stack [list $net]
    while {[llength $stack]} {
        set current [lindex $stack end]
        if {[info exists memo($current)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set start [start_point $side $current]
        if {$start eq "undriven"} {
            set memo($current) [key_id "undriven $side $current"]
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {$start ne ""} {
            lassign $driver($current) instance pin
            if {[lindex $start 0] eq "register"} {
                set start "$start $pin"
            }
            set memo($current) [key_id $start]
            set stack [lrange $stack 0 end-1]
            continue
        }
        set instance [lindex $driver($current) 0]
        set inputs {}
        foreach {pin input} $pins($instance) {
            if {[regsub {\[\d+\]$} $pin {}] ni $::master_outputs($master($instance))} {
                lappend inputs $pin $input
            }
        }
        set pending {}
        foreach {pin input} $inputs {
            if {![info exists memo($input)]} {
                lappend pending $input
            }
        }
        if {[llength $pending]} {
            if {[info exists visiting($current)]} {
                set memo($current) [key_id "loop $side $current"]
                set stack [lrange $stack 0 end-1]
                continue
            }
            set visiting($current) 1
            lappend stack {*}$pending
            continue
        }
        set function [master_function $master($instance)]
        set keyed {}
        foreach {pin input} $inputs {
            lappend keyed $pin $memo($input)
        }
        if {$function eq "buffer"} {
            set memo($current) [lindex $keyed 1]
        } elseif {$function eq "INV" && [info exists ::inverse([lindex $keyed 1])]} {
            set memo($current) $::inverse([lindex $keyed 1])
        } else {
            set text $function
            if {[llength $::master_outputs($master($instance))] > 1} {
                append text /[lindex $driver($current) 1]
            }
            set groups [input_groups $function $keyed]
            foreach group [lsort [dict keys $groups]] {
                append text " $group:[join [lsort -integer [dict get $groups $group]] ,]"
            }
            set memo($current) [key_id $text]
            if {$function eq "INV"} {
                set ::inverse($memo($current)) [lindex $keyed 1]
            }
        }
        set stack [lrange $stack 0 end-1]
    }
    return $memo($net)
}

# Routed nets by key. Nets behind buffers share their driver's key; each is kept with its
# driver's place, so that a cone takes the nearest. Nets driven by the cells to sweep are kept too,
# since a new load keeps them alive.
set routed_by_key [dict create]
foreach net [array names routed_driver] {
    if {[lindex $routed_driver($net) 0] eq "port"} continue
    set instance [lindex $routed_driver($net) 0]
    if {$routed_kind($instance) ne "logic"} continue
    set inst $routed_inst($instance)
    lassign [$inst getLocation] x y
    dict lappend routed_by_key [key routed $net] [list $net $x $y]
}
note "keys: [dict size $key_ids] structural keys, [dict size $routed_by_key] of them on routed logic"

# Registers of both sides and the pins of the routed ones
proc routed_register_inst {name} {
    return $::routed_inst($::routed_register($name))
}

proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

# Changed registers lose their data inputs
set data_pins_skipped {CLK SE SI}
foreach name $changed {
    set inst [routed_register_inst $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $data_pins_skipped && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
}

# Removed registers and the scan chains
# An added register takes the place, clock, scan enable and chain links of the removed register of
# its module whose name starts as its own does (config_reject_increment takes config_rejects[0]).
# Every other removed register leaves its chain: what its output drove after the sweep moves to
# the net on its scan input.
set replaced [dict create]
foreach name $only_new {
    set stem [regsub {_increment$} $name {}]
    set candidates [lsort -dictionary [lmap old $only_old {
        expr {[string match "${stem}s\\\[*\\\]" $old] ? $old : [continue]}}]]
    if {![llength $candidates]} {
        error "no removed register makes room for $name"
    }
    dict set replaced [lindex $candidates 0] $name
}

# The chain listing holds a chain index and a cell name, as the database writes it, on each line.
set fh [open [file join [file dirname $::env(ECO2_START)] scan_chains.txt]]
set chains {}
foreach line [split [string trimright [read $fh]] "\n"] {
    if {![regexp {^(\d+) (\S+)$} $line -> index cell]} {
        error "scan chain listing line not understood: $line"
    }
    lappend chains [list $index $cell]
}
close $fh

# The nets from a scan input back through buffers and inverters to the cell that drives the link,
# by name, since the sweep can remove the nearer ones
proc scan_path {net} {
    set path [list [$net getName]]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[master_function [[$inst getMaster] getName]] ni {buffer INV}} break
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} break
        set net $input
        lappend path [$net getName]
    }
    return $path
}

# The nearest net of a scan path that is left, past the removed registers
proc scan_source {path} {
    foreach name $path {
        if {[info exists ::removed_loads($name)]} {
            return [scan_source $::removed_loads($name)]
        }
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "no net is left on the scan path [join $path { < }]"
}

set added_inst [dict create]
set moved_chain_loads 0
foreach name $only_old {
    set inst [routed_register_inst $name]
    set old_name [$inst getName]
    set scan_path [scan_path [iterm_net $inst SI]]
    set output [iterm_net $inst QN]
    if {[dict exists $replaced $name]} {
        set new_name [dict get $replaced $name]
        set netlist_instance $netlist_register($new_name)
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set master [$inst getMaster]
        set nets [dict create]
        foreach pin {CLK SE SI QN} {
            dict set nets $pin [iterm_net $inst $pin]
        }
        odb::dbInst_destroy $inst
        set added [odb::dbInst_create $block $master $netlist_instance]
        $added setOrient $orient
        $added setLocation $x $y
        $added setPlacementStatus PLACED
        dict for {pin net} $nets {
            [$added findITerm $pin] connect $net
        }
        dict set added_inst $new_name $added
        set chains [lmap link $chains {
            expr {[lindex $link 1] eq $old_name ? [list [lindex $link 0] [$added getName]] : $link}}]
        continue
    }
    odb::dbInst_destroy $inst
    set chains [lmap link $chains {expr {[lindex $link 1] eq $old_name ? [continue] : $link}}]
    if {$output eq "NULL"} continue
    set removed_loads([$output getName]) $scan_path
}
foreach name $only_new {
    if {![dict exists $added_inst $name]} {
        error "added register $name has no place"
    }
}

# Cones
# The cone of each changed and added register is walked from its data pins. A net whose key is on
# the routed logic is taken from there, the nearest to the register; any other is driven by a copy
# of its netlist cell, which is walked in turn. Start points map to the routed nets of the same
# register pin, port or macro pin.
set new_cells {}
set new_nets [dict create]
set reused_nets 0
set copied [dict create]

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc start_net {start} {
    lassign $start kind name pin
    switch $kind {
        register {
            if {[dict exists $::added_inst $name]} {
                set inst [dict get $::added_inst $name]
            } else {
                set inst [routed_register_inst $name]
            }
            set iterm [$inst findITerm $pin]
        }
        macro {
            lassign [split $name /] instance pin
            set iterm [$::routed_inst($instance) findITerm $pin]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "cone start at port $name, which the routed top lacks"
            }
            return [$bterm getNet]
        }
        default {
            error "cone start $start has no routed net"
        }
    }
    if {$iterm eq "NULL"} {
        error "cone start $start has no routed pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net eco2_net_[dict size $::new_nets]]
        dict set ::new_nets [$net getName] $net
        $iterm connect $net
    }
    return $net
}

# map_net NET X Y: the routed net for a netlist net, for a load near (X, Y)
proc map_net {net x y} {
    if {[info exists ::mapped($net)]} {
        return $::mapped($net)
    }
    set start [start_point netlist $net]
    if {$start ne ""} {
        lassign $::netlist_driver($net) instance pin
        if {[lindex $start 0] eq "register"} {
            lappend start $pin
        }
        set ::mapped($net) [start_net $start]
        return $::mapped($net)
    }
    set id [key netlist $net]
    if {[dict exists $::routed_by_key $id]} {
        set best ""
        foreach candidate [dict get $::routed_by_key $id] {
            lassign $candidate name cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $name $distance]
            }
        }
        incr ::reused_nets
        set ::mapped($net) $::routed_net([lindex $best 0])
        return $::mapped($net)
    }

    # A copy of the netlist cell, connected input by input
    set instance [lindex $::netlist_driver($net) 0]
    set master [$::db findMaster $::netlist_master($instance)]
    if {$master eq "NULL"} {
        error "no master $::netlist_master($instance) for $instance"
    }
    set inst [odb::dbInst_create $::block $master eco2_cell_[llength $::new_cells]]
    lappend ::new_cells $inst
    dict set ::copied $instance [$inst getName]
    foreach {pin pin_net} $::netlist_pins($instance) {
        if {[regsub {\[\d+\]$} $pin {}] in $::master_outputs($::netlist_master($instance))} {
            if {![info exists ::mapped($pin_net)]} {
                set routed [new_net eco2_net_[dict size $::new_nets]]
                dict set ::new_nets [$routed getName] $routed
                set ::mapped($pin_net) $routed
            }
            [$inst findITerm $pin] connect $::mapped($pin_net)
        }
    }
    foreach {pin pin_net} $::netlist_pins($instance) {
        if {[regsub {\[\d+\]$} $pin {}] ni $::master_outputs($::netlist_master($instance))} {
            [$inst findITerm $pin] connect [map_net $pin_net $x $y]
        }
    }
    return $::mapped($net)
}

# The walk is deep only through the copies, which are few, so it recurses.
interp recursionlimit {} 5000
foreach name [concat $changed $only_new] {
    if {[dict exists $added_inst $name]} {
        set inst [dict get $added_inst $name]
    } else {
        set inst [routed_register_inst $name]
    }
    lassign [$inst getLocation] x y
    foreach {pin net} $netlist_pins($netlist_register($name)) {
        if {$pin in {CLK QN Q} || $pin in $scan_pins} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$name has no pin $pin in the routed database"
        }
        $iterm connect [map_net $net $x $y]
    }
}
note "cones: [llength $new_cells] cells copied, $reused_nets nets taken from the routed logic"

# Sweep
# A cell of the old cones goes once none of its outputs has a load, and the removed registers'
# chain loads move to their scan inputs after it, so that only chain links are moved.
set swept_count 0
set progress 1
while {$progress} {
    set progress 0
    foreach name $swept {
        if {![info exists routed_inst($name)] || [info exists gone($name)]} continue
        set inst $routed_inst($name)
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set loaded 1
            }
        }
        if {$loaded} continue
        set outputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        set gone($name) 1
        incr swept_count
        set progress 1
    }
}

# A chain link can run through inverters that the repair shared with the old counters' logic.
# Once that logic is swept, what a removed register drives must reach nothing but scan inputs and
# scan outputs, through buffers and inverters alone.
proc chain_only {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach bterm [$net getBTerms] {
            if {![string match $::env(SCAN_OUT)* [$bterm getName]]} {
                return "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} continue
            if {[master_function [[$inst getMaster] getName]] ni {buffer INV}} {
                return "[$inst getName]/$pin"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return ""
}

foreach name [lsort [array names removed_loads]] {
    set output [$block findNet $name]
    set scan_in [scan_source $removed_loads($name)]
    set stray [chain_only $output]
    if {$stray ne ""} {
        error "$stray is left on removed register output [$output getName]"
    }
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $scan_in
        incr moved_chain_loads
    }
    foreach bterm [$output getBTerms] {
        $bterm connect $scan_in
        incr moved_chain_loads
    }
    odb::dbNet_destroy $output
}
set left [lmap name $swept {expr {[info exists gone($name)] ? [continue] : $name}}]
note "sweep: $swept_count cells removed of [llength $swept] found by the query, $moved_chain_loads chain\
    loads moved to the removed registers' scan inputs"
foreach name $left {
    note "  still loaded, kept: $name [[$routed_inst($name) getMaster] getName]"
}

# Placement
# A new cell goes to the mean place of its loads, once they have places, and a cell whose loads
# never get one to the mean place of its drivers. The cones are then legalized with every other
# cell locked.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_new {inst} {
    return [expr {![dict exists $::unchanged [$inst getName]]}]
}

set new_cells [concat $new_cells [dict values $added_inst]]
set waiting [lmap inst $new_cells {expr {[$inst getPlacementStatus] eq "PLACED" ? [continue] : $inst}}]
foreach side {loads drivers} {
    set progress 1
    while {$progress && [llength $waiting]} {
        set progress 0
        set still {}
        foreach inst $waiting {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[$iterm isOutputSignal] != ($side eq "loads")} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [$other isOutputSignal] != ($side eq "drivers")} continue
                    if {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
                        lappend points [center $other_inst]
                    }
                }
            }
            if {![llength $points]} {
                lappend still $inst
                continue
            }
            set x [expr {round([mean [lmap point $points {lindex $point 0}]]) - [[$inst getMaster] getWidth] / 2}]
            set y [expr {round([mean [lmap point $points {lindex $point 1}]]) - [[$inst getMaster] getHeight] / 2}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set progress 1
        }
        set waiting $still
    }
}
if {[llength $waiting]} {
    error "[llength $waiting] new cells found no place, such as [[lindex $waiting 0] getName]"
}

# Repairs of the new logic alone
# Every unchanged cell and every net whose pins stay as they were is kept from a repair, so that
# it buffers and sizes only the cones and the nets that gained or lost loads. The marks are taken
# off after it, and the marks that the flow set before stay.
foreach name $flow_kept_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name, kept by the flow, was removed"
    }
    $net setDoNotTouch 1
}

proc keep_unchanged {} {
    set kept {}
    foreach inst [$::block getInsts] {
        if {![is_new $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    set pins [net_pins]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set name [$net getName]
        if {[dict exists $::start_pins $name] && [dict get $::start_pins $name] eq [dict get $pins $name]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    return $kept
}

proc release {kept} {
    foreach object $kept {
        $object setDoNotTouch 0
    }
}

# Legalization with the unchanged cells locked
proc legalize {} {
    dict for {name status} $::unchanged {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $::unchanged {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# Routing of the nets whose pins changed since PINS, in the incremental session that is open
proc reroute {pins} {
    set changed 0
    dict for {name now} [net_pins] {
        if {[dict exists $pins $name] && [dict get $pins $name] eq $now} continue
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    global_connect
    global_route -end_incremental
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc [file join $::reports 5_eco2_drc.rpt] -verbose 1
    set_thread_count 4
    return $changed
}

set kept [keep_unchanged]
note "repair: [llength $kept] cells and nets kept"
estimate_parasitics -placement
use_mode func
repair_design
repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN)
release $kept
legalize

# The removed cells by name, for the frozen table's exceptions
set removed_names {}
dict for {name status} $unchanged {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_names [bare $name]
    }
}
set removed_cells [llength $removed_names]
set fh [open [file join $reports eco2_removed.txt] w]
puts $fh [join [lsort $removed_names] "\n"]
close $fh
set added_cells [llength [lmap inst [$block getInsts] {expr {[is_new $inst] ? $inst : [continue]}}]]
set changed_nets [reroute $start_pins]
note "edit: $added_cells cells added, $removed_cells removed, $changed_nets nets new or changed"

# Timing on the extracted routes
# The changed and added registers' data pins are the ECO's own endpoints.
set endpoints {}
foreach name [concat $changed $only_new] {
    set inst [expr {[dict exists $added_inst $name] ? [dict get $added_inst $name] : [routed_register_inst $name]}]
    lappend endpoints [get_pins [$inst getName]/D]
}

proc pins_worst {pins property} {
    set worst ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set slack [get_property $pin ${property}_$edge]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no $property at the ECO's endpoints"
    }
    return $worst
}

proc routed_timing {title} {
    extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
    set spef [file join $::results 5_2_eco2.spef]
    write_spef $spef
    read_spef $spef
    use_mode func
    set figures [list [sta::worst_slack -max] [sta::worst_slack -min] \
        [pins_worst $::endpoints slack_max] [pins_worst $::endpoints slack_min]]
    use_mode flow
    lappend figures [sta::worst_slack -min]
    note [format "%s: setup %.1f ps, hold %.1f ps (func), ECO endpoints setup %.1f ps, hold %.1f ps, hold %.1f ps (flow)" \
        $title {*}$figures]
    return $figures
}

lassign [routed_timing "routed"] setup hold eco_setup eco_hold shift_hold

# A second round where the routed wires leave the ECO's logic short of the margins
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $shift_hold < $::env(SHIFT_HOLD_MARGIN)} {
    use_mode func
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
    set routed_pins [net_pins]
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    set kept [keep_unchanged]
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    }
    repair_hold $::env(ECO_HOLD_MARGIN) $::env(SHIFT_HOLD_MARGIN)
    release $kept
    legalize
    set changed_nets [reroute $routed_pins]
    note "second round: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed_nets nets changed"
    routed_timing "after the second round"
}

use_mode func
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -corner slow -to $endpoints -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -corner fast -to $endpoints -group_path_count 3 -digits 1 >> $report
use_mode flow
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

# Chains and the routed database, which the top's fill stage takes
set fh [open [file join $results scan_chains.txt] w]
foreach link $chains {
    puts $fh [join $link " "]
}
close $fh
save_stage 5_2_eco
