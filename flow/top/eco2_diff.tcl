# ECO 2's difference between the patched netlist and the routed database of a grade

set netlist_file $::env(ECO2_NETLIST)
set report_file $::env(ECO2_REPORT)

read_db $::env(ECO2_START)
set block [ord::get_db_block]

# Scan pins of the flops and the gates' test enable stay out of every cone, so that the routed
# database and a netlist before scan insertion compare alike.
set scan_pins {SE SI}

# Names without the escapes of the database and the netlist. Synthesis appends the register's
# kind to each bit ($_DFF_P_, $_DFFE_PP_ and so on), which changes with its reset and enable, so a
# register is known by the name before it.
proc bare {name} {
    return [string map {\\ {}} [string trimleft [string trim $name] \\]]
}

proc register_name {instance} {
    regsub {\$_[A-Z0-9_]+_$} [bare $instance] {} name
    return $name
}

# Masters: kind and signal pins
# A kind is one of logic, register, gate (a clock gate), macro or constant.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set clocks {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            if {$type ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs [$mterm getName]
            } elseif {$type eq "CLOCK"} {
                lappend clocks [$mterm getName]
            }
        }
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            set kind constant
        } elseif {[$master isSequential]} {
            set kind [expr {"GCLK" in $outputs ? "gate" : "register"}]
        } else {
            set kind logic
        }
        set master_kind($name) $kind
        set master_clocks($name) $clocks
        set master_tie($name) [expr {[$master getType] eq "CORE_TIEHIGH" ? 1 : 0}]
        set master_outputs($name) [lsort -unique [lmap pin $outputs {regsub {\[\d+\]$} $pin {}}]]
    }
}

# One side's connectivity, in arrays named by side (routed or netlist): kind(instance),
# master(instance), inputs(instance) with the nets that a cone follows (every signal input but the
# clock and scan pins), clock(instance), outputs(instance), driver(net), which is {instance PIN} or
# {port NAME}, and loads(net), a list of {instance PIN} or {port NAME}.
proc add_pin {side instance master pin net} {
    upvar #0 ${side}_inputs inputs ${side}_clock clock ${side}_driver driver ${side}_outputs outputs \
        ${side}_loads loads ${side}_pins pins
    lappend pins($instance) $pin $net
    if {[regsub {\[\d+\]$} $pin {}] in $::master_outputs($master)} {
        set driver($net) [list $instance $pin]
        lappend outputs($instance) $net
        return
    }
    lappend loads($net) [list $instance $pin]
    if {$pin in $::master_clocks($master)} {
        set clock($instance) $net
    } elseif {$pin ni $::scan_pins} {
        lappend inputs($instance) $net
    }
}

# Routed database
set routed_instances {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists master_kind($master)]} continue
    set name [bare [$inst getName]]
    set has_signal 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set has_signal 1
        set routed_net([bare [$net getName]]) $net
        add_pin routed $name $master [bare [[$iterm getMTerm] getName]] [bare [$net getName]]
    }
    if {!$has_signal} continue
    set routed_kind($name) $master_kind($master)
    set routed_inst($name) $inst
    set routed_master($name) $master
    lappend routed_instances $name
}
foreach bterm [$block getBTerms] {
    set net [bare [[$bterm getNet] getName]]
    set routed_net($net) [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set routed_driver($net) [list port [bare [$bterm getName]]]
    } else {
        lappend routed_loads($net) [list port [bare [$bterm getName]]]
    }
}

# Netlist, flat, as synthesis writes it: port declarations and one instance to a statement, with
# buses connected by concatenation
set fh [open $netlist_file]
set text [read $fh]
close $fh
set netlist_instances {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> range high low port]} {
        if {$range eq ""} {
            set netlist_driver($port) [list port $port]
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                set netlist_driver($port\[$bit\]) [list port $port\[$bit\]]
            }
        }
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master instance body]} continue
    if {![info exists master_kind($master)]} continue
    set name [bare $instance]
    set netlist_kind($name) $master_kind($master)
    set netlist_master($name) $master
    lappend netlist_instances $name
    foreach {-> pin connection} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set connection [string trim $connection]
        if {[string index $connection 0] eq "\{"} {
            set bits [split [string trim $connection "{} "] ,]
            set width [llength $bits]
            foreach net $bits {
                incr width -1
                add_pin netlist $name $master "$pin\[$width\]" [bare $net]
            }
        } elseif {$connection ne ""} {
            add_pin netlist $name $master $pin [bare $connection]
        }
    }
}

# Start points: the name that a net's driver gives a cone's boundary, or "" for logic
proc start_point {side net} {
    upvar #0 ${side}_driver driver ${side}_kind kind ${side}_master master
    if {![info exists driver($net)]} {
        return "undriven"
    }
    lassign $driver($net) instance pin
    if {$instance eq "port"} {
        return "port $pin"
    }
    switch $kind($instance) {
        logic {return ""}
        register {return "register [register_name $instance]"}
        constant {return "constant $::master_tie($master($instance))"}
        default {return "$kind($instance) $instance/$pin"}
    }
}

# Start points of a net's fan-in cone, kept for every net reached. The walk is iterative, since a
# cone can be deeper than Tcl's recursion allows.
proc support {side net} {
    upvar #0 ${side}_support memo ${side}_driver driver ${side}_inputs inputs
    set stack [list $net]
    while {[llength $stack]} {
        set current [lindex $stack end]
        if {[info exists memo($current)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set start [start_point $side $current]
        if {$start ne ""} {
            set memo($current) [list $start]
            set stack [lrange $stack 0 end-1]
            continue
        }
        set instance [lindex $driver($current) 0]
        set pending {}
        if {![info exists visiting($current)]} {
            set visiting($current) 1
            foreach input [expr {[info exists inputs($instance)] ? $inputs($instance) : {}}] {
                if {![info exists memo($input)] && ![info exists visiting($input)]} {
                    lappend pending $input
                }
            }
        }
        if {[llength $pending]} {
            lappend stack {*}$pending
            continue
        }
        set starts {}
        foreach input [expr {[info exists inputs($instance)] ? $inputs($instance) : {}}] {
            if {[info exists memo($input)]} {
                lappend starts {*}$memo($input)
            }
        }
        set memo($current) [lsort -unique $starts]
        set stack [lrange $stack 0 end-1]
    }
    return $memo($net)
}

proc register_support {side instance} {
    upvar #0 ${side}_inputs inputs
    set starts {}
    foreach net [expr {[info exists inputs($instance)] ? $inputs($instance) : {}}] {
        lappend starts {*}[support $side $net]
    }
    return [lsort -unique $starts]
}

# Logic cells of a fan-in cone, back to registers, ports, constants, macros and clock gates
proc cone_cells {side nets} {
    upvar #0 ${side}_driver driver ${side}_inputs inputs
    set cells {}
    set queue $nets
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[start_point $side $net] ne ""} continue
        set instance [lindex $driver($net) 0]
        if {[info exists seen($instance)]} continue
        set seen($instance) 1
        lappend cells $instance
        lappend queue {*}$inputs($instance)
    }
    return $cells
}

# The clock gate in front of a register, through the buffers and inverters of the clock tree
proc clock_gate {side instance} {
    upvar #0 ${side}_driver driver ${side}_clock clock ${side}_kind kind ${side}_inputs inputs
    if {![info exists clock($instance)]} {
        return ""
    }
    set net $clock($instance)
    while {[info exists driver($net)]} {
        lassign $driver($net) cell pin
        if {$cell eq "port"} {
            return ""
        }
        switch $kind($cell) {
            gate {return $cell}
            logic {
                if {[llength $inputs($cell)] != 1} {
                    return ""
                }
                set net [lindex $inputs($cell) 0]
            }
            default {return ""}
        }
    }
    return ""
}

# Registers by name on each side
proc collect_registers {side} {
    upvar #0 ${side}_kind kind ${side}_instances instances ${side}_register register
    foreach instance $instances {
        if {$kind($instance) eq "register"} {
            set register([register_name $instance]) $instance
        }
    }
}
collect_registers routed
collect_registers netlist
set new_names [lsort [array names netlist_register]]
set old_names [lsort [array names routed_register]]
set only_new {}
set only_old {}
set common {}
foreach name $new_names {
    if {[info exists routed_register($name)]} {
        lappend common $name
    } else {
        lappend only_new $name
    }
}
foreach name $old_names {
    if {![info exists netlist_register($name)]} {
        lappend only_old $name
    }
}

# A register of both sides has changed where its cone's start points differ and the difference
# names a register of one side only. The patched netlist is a new synthesis, which restructures
# some unchanged logic so that its cones start at other registers of both sides. Those are listed
# as restructured and left to the equivalence check, as is a change of function on the same start
# points.
set ends [dict create]
foreach name [concat $only_new $only_old] {
    dict set ends "register $name" 1
}
set changed {}
set restructured {}
foreach name $common {
    set before [register_support routed $routed_register($name)]
    set after [register_support netlist $netlist_register($name)]
    if {$before eq $after} continue
    set support_change($name) [list $before $after]
    set own 0
    foreach start [concat $before $after] {
        if {[dict exists $ends $start]} {
            set own 1
            break
        }
    }
    if {$own} {
        lappend changed $name
    } else {
        lappend restructured $name
    }
}

# Cones of the changed and added registers in the netlist, with any clock gate's enable cone
set touched [concat $changed $only_new]
set union {}
foreach name $touched {
    set instance $netlist_register($name)
    set nets $netlist_inputs($instance)
    set gate [clock_gate netlist $instance]
    if {$gate ne ""} {
        lappend nets {*}$netlist_inputs($gate)
    }
    set cells [cone_cells netlist $nets]
    set cone($name) $cells
    lappend union {*}$cells
    set starts [register_support netlist $instance]
    set counts [dict create register 0 port 0 constant 0 macro 0 gate 0 undriven 0]
    foreach start $starts {
        dict incr counts [lindex $start 0]
    }
    set cone_starts($name) $counts
    set netlist_gate($name) $gate
}
set union [lsort -unique $union]

# Clock gates in front of the changed and removed registers in the routed database
set gated {}
foreach name [concat $changed $only_old] {
    set gate [clock_gate routed $routed_register($name)]
    set routed_gate($name) $gate
    if {$gate ne ""} {
        lappend gated $name
    }
}

# Cells of the routed database that the ECO leaves without a load, to be swept: in the old cones of
# the changed and removed registers, every cell whose loads are all removed registers, data pins of
# changed registers or other such cells
proc dead_cells {changed removed} {
    upvar #0 routed_register register routed_inputs inputs routed_outputs outputs routed_loads loads \
        routed_master master
    set changed_instances [dict create]
    foreach name $changed {
        dict set changed_instances $register($name) 1
    }
    set gone [dict create]
    foreach name $removed {
        dict set gone $register($name) 1
    }
    set nets {}
    foreach name [concat $changed $removed] {
        lappend nets {*}$inputs($register($name))
    }
    set candidates [cone_cells routed $nets]
    set dead [dict create]
    set progress 1
    while {$progress} {
        set progress 0
        foreach cell $candidates {
            if {[dict exists $dead $cell]} continue
            set unloaded 1
            foreach net [expr {[info exists outputs($cell)] ? $outputs($cell) : {}}] {
                foreach load [expr {[info exists loads($net)] ? $loads($net) : {}}] {
                    lassign $load instance pin
                    if {[dict exists $gone $instance] || [dict exists $dead $instance]} continue
                    if {[dict exists $changed_instances $instance]
                        && $pin ni [concat $::master_clocks($master($instance)) $::scan_pins]} continue
                    set unloaded 0
                    break
                }
                if {!$unloaded} break
            }
            if {$unloaded} {
                dict set dead $cell 1
                set progress 1
            }
        }
    }
    return [list [llength $candidates] [dict keys $dead]]
}
lassign [dead_cells $changed $only_old] old_cone_size swept
set swept_nets {}
foreach cell $swept {
    lappend swept_nets {*}[expr {[info exists routed_outputs($cell)] ? $routed_outputs($cell) : {}}]
}
foreach name $only_old {
    lappend swept_nets {*}[expr {[info exists routed_outputs($routed_register($name))] ? $routed_outputs($routed_register($name)) : {}}]
}
set swept_nets [lsort -unique $swept_nets]

# Where the changed and removed registers stand, and the routed nets on their pins other than the
# clock, which the ECO rewires at least
proc placement_line {title names} {
    if {![llength $names]} {
        return "$title: none"
    }
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    set nets {}
    foreach name $names {
        set inst $::routed_inst($::routed_register($name))
        lassign [$inst getLocation] x y
        lappend xs [expr {double($x) / $scale}]
        lappend ys [expr {double($y) / $scale}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
                && [[$iterm getMTerm] getName] ni [concat $::scan_pins [list CLK]]} {
                lappend nets [$net getName]
            }
        }
    }
    return [format "%s: %d registers within x %.1f to %.1f um, y %.1f to %.1f um, %d routed nets on their pins" \
        $title [llength $names] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [llength [lsort -unique $nets]]]
}
set placement {}
foreach group $changed {
    dict lappend placement [regsub {\[\d+\]$} $group {}] $group
}
foreach group $only_old {
    dict lappend placement [regsub {\[\d+\]$} $group {}] $group
}

# The list of ECO 2 registers: each table's first column, with bit ranges expanded
proc listed_registers {file} {
    set fh [open $file]
    set lines [split [read $fh] "\n"]
    close $fh
    set listed [dict create]
    set table ""
    foreach line $lines {
        if {[regexp {^\.\. list-table:: (\w+)} $line -> table]} continue
        if {$table eq "" || ![regexp {^   \* - ``([^`]+)``} $line -> register]} continue
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $register -> stem high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict lappend listed $table "$stem\[$bit\]"
            }
        } else {
            dict lappend listed $table $register
        }
    }
    return $listed
}

proc compare_sets {title found listed} {
    set missing [lmap name $listed {expr {$name in $found ? [continue] : $name}}]
    set extra [lmap name $found {expr {$name in $listed ? [continue] : $name}}]
    set lines {}
    foreach name $missing {
        lappend lines "registers.rst: $title lists $name, the query does not find it"
    }
    foreach name $extra {
        lappend lines "registers.rst: $title lacks $name, which the query finds"
    }
    return $lines
}

set listed [listed_registers $::env(ECO2_REGISTERS)]
set disagreements {}
foreach {title found} [list Changed $changed Removed $only_old Added $only_new] {
    set expected [expr {[dict exists $listed $title] ? [dict get $listed $title] : {}}]
    if {![llength $expected]} {
        lappend disagreements "registers.rst: no register listed under $title"
    }
    lappend disagreements {*}[compare_sets $title $found $expected]
}
foreach name $gated {
    lappend disagreements "registers.rst: $name stands behind clock gate $routed_gate($name), none is listed"
}

# Report
set fh [open $report_file w]
puts $fh "ECO 2 difference of $netlist_file against $::env(ECO2_START)"
puts $fh ""
puts $fh [format "registers: %d in the netlist, %d in the routed database, %d in both, %d only in the netlist, %d only in the routed database, %d changed, %d restructured" \
    [llength $new_names] [llength $old_names] [llength $common] [llength $only_new] [llength $only_old] [llength $changed] \
    [llength $restructured]]
puts $fh [format "cones: %d changed or added registers, %d cells in their union, %d to %d cells each" \
    [llength $touched] [llength $union] \
    [expr {[llength $touched] ? [tcl::mathfunc::min {*}[lmap name $touched {llength $cone($name)}]] : 0}] \
    [expr {[llength $touched] ? [tcl::mathfunc::max {*}[lmap name $touched {llength $cone($name)}]] : 0}]]
puts $fh [format "gated: %d changed or removed registers behind a clock gate in the routed database, %d changed or added behind one in the netlist" \
    [llength $gated] [llength [lmap name $touched {expr {$netlist_gate($name) eq "" ? [continue] : $name}}]]]
puts $fh [format "sweep: %d cells in the routed cones of the changed and removed registers, %d of them left without a load, %d nets driven by those and by the removed registers" \
    $old_cone_size [llength $swept] [llength $swept_nets]]
if {[llength $disagreements]} {
    puts $fh "registers.rst: [llength $disagreements] disagreements"
} else {
    puts $fh "registers.rst: agrees (Changed [llength $changed], Removed [llength $only_old], Added [llength $only_new], no clock gate)"
}

puts $fh "\nPlacement in the routed database"
foreach {group names} $placement {
    puts $fh "  [placement_line $group $names]"
}
puts $fh "  [placement_line {changed and removed} [concat $changed $only_old]]"

puts $fh "\nOnly in the netlist (added)"
foreach name $only_new {
    puts $fh "  $name"
}
puts $fh "\nOnly in the routed database (removed)"
foreach name $only_old {
    puts $fh "  $name  [expr {$routed_gate($name) eq "" ? "" : "behind $routed_gate($name)"}]"
}

puts $fh "\nFan-in cones in the netlist, with the clock gate in the routed database"
puts $fh [format "%-48s %6s %9s %5s %8s %6s  %s" Register Cells Registers Ports Constants Macros "Routed gate"]
foreach name $touched {
    set counts $cone_starts($name)
    puts $fh [format "%-48s %6d %9d %5d %8d %6d  %s" $name [llength $cone($name)] [dict get $counts register] \
        [dict get $counts port] [dict get $counts constant] [dict get $counts macro] \
        [expr {[info exists routed_gate($name)] && $routed_gate($name) ne "" ? $routed_gate($name) : "-"}]]
}
puts $fh [format "%-48s %6d" "union" [llength $union]]

puts $fh "\nStart points that differ, routed database against netlist"
foreach name [concat $changed $restructured] {
    lassign $support_change($name) before after
    set kind [expr {$name in $changed ? "changed" : "restructured"}]
    puts $fh "  $name ($kind)"
    puts $fh "    only routed:  [join [lmap start $before {expr {$start in $after ? [continue] : $start}}] {, }]"
    puts $fh "    only netlist: [join [lmap start $after {expr {$start in $before ? [continue] : $start}}] {, }]"
}

puts $fh "\nCells to sweep in the routed database by master"
set swept_masters [dict create]
foreach instance $swept {
    dict incr swept_masters $routed_master($instance)
}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $swept_masters] {
    puts $fh [format "  %-28s %5d" $master $count]
}

puts $fh "\nCells of the union by master"
foreach instance $union {
    dict incr masters $netlist_master($instance)
}
if {[llength $union]} {
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
        puts $fh [format "  %-28s %5d" $master $count]
    }
}

if {[llength $disagreements]} {
    puts $fh "\nDisagreements with registers.rst"
    foreach line $disagreements {
        puts $fh "  $line"
    }
}
close $fh

if {[llength $disagreements]} {
    foreach line [lrange $disagreements 0 9] {
        puts $line
    }
    error "the ECO's difference disagrees with registers.rst in [llength $disagreements] places, see $report_file"
}
