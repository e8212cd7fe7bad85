# Buffers and inverters that layout added to the top, by the step that added them and by the net they serve

source [file join flow top views.tcl]
source [file join flow common.tcl]

set stage $::env(STAGE)
set list_dir $::env(LIST_DIR)
set report_file $::env(REPORT)
file mkdir $list_dir
load_stage $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of the synthesized netlist
# A Verilog escaped name ends at its space, and the database keeps it with its brackets escaped.
set synthesized [dict create]
set fh [open $::env(SYNTH_NETLIST)]
while {[gets $fh line] >= 0} {
    if {[regexp {^\s+[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\($} $line -> name]} {
        dict set synthesized $name 1
    }
}
close $fh
if {[dict size $synthesized] == 0} {
    error "no cell found in $::env(SYNTH_NETLIST)"
}
puts "synthesized cells: [dict size $synthesized]"

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Input pin and output limit capacitances of the slow corner's cells, from Liberty, in fF
set pin_capacitance [dict create]
set max_capacitance [dict create]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set view [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]] 0]
        set fh [open $view rb]
        if {[string match *.gz $view]} {
            zlib push gunzip $fh
        }
        set cell ""
        set pin ""
        while {[gets $fh line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
                set pin ""
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                dict set pin_capacitance $cell/$pin $value
            } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                dict set max_capacitance $cell $value
            }
        }
        close $fh
    }
}
if {[dict size $max_capacitance] == 0 || [dict size $pin_capacitance] == 0} {
    error "no capacitance read from the Liberty files in $lib_dir"
}

# Step and reason of an added cell, by the prefix that each step gives its cells' names
proc reason {name} {
    foreach {pattern label} {
        input*        port
        output*       port
        load_slew*    design
        max_length*   length
        rebuffer*     setup
        remap*        setup
        hold*         hold
        clkbuf*       clock
        clkload*      clock
        *clock_delay* clock
        *_ram_clock*  clock
    } {
        if {[string match $pattern $name]} {
            return $label
        }
    }
    return "other [regsub {_?[0-9]+_?$} $name {}]"
}

set buffer_masters [dict create]
proc is_buffer {master} {
    set name [$master getName]
    if {![dict exists $::buffer_masters $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set value 0
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set value 1
        }
        dict set ::buffer_masters $name $value
    }
    return [dict get $::buffer_masters $name]
}

# Cells added by layout
set added [dict create]
set added_other [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set name [plain_name $inst]
    if {[dict exists $synthesized $name]} continue
    if {[is_buffer $master]} {
        dict set added $inst [reason $name]
    } else {
        dict incr added_other [reason $name]
    }
}
puts "added buffers and inverters: [dict size $added]"

# The stage that first held each cell, from the lists of the stages before
# The stages must be run in order, so that each finds the lists of those before it.
set first_stage [dict create]
foreach list_file [lsort [glob -nocomplain [file join $list_dir *.txt]]] {
    set earlier [file rootname [file tail $list_file]]
    if {[string compare $earlier $stage] >= 0} continue
    set fh [open $list_file]
    while {[gets $fh name] >= 0} {
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $earlier
        }
    }
    close $fh
}
set fh [open [file join $list_dir $stage.txt] w]
dict for {inst label} $added {
    puts $fh [plain_name $inst]
}
close $fh

# Walk from each added cell back to the net's own driver, and from there out to the loads
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

set root_of [dict create]
proc root {inst} {
    if {[dict exists $::root_of $inst]} {
        return [dict get $::root_of $inst]
    }
    set net [[lindex [signal_iterms $inst in] 0] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [dict exists $::added [$driver getInst]]} {
        set found [root [$driver getInst]]
    } else {
        set found [list $net $driver]
    }
    dict set ::root_of $inst $found
    return $found
}

set leaves_of [dict create]
proc leaves {net} {
    if {[dict exists $::leaves_of $net]} {
        return [dict get $::leaves_of $net]
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::added $inst]} {
            foreach output [signal_iterms $inst out] {
                if {[$output getNet] ne "NULL"} {
                    lappend found {*}[leaves [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    dict set ::leaves_of $net $found
    return $found
}

# Kind of a load pin: a block's pin, a register's pin, logic or an output port
proc load_kind {load} {
    if {[$load getTypeName] ne "dbITerm"} {
        return "output port"
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock]} {
        return "[$master getName]/[regsub {\[.*} [[$load getMTerm] getName] {}]"
    } elseif {[$master isSequential]} {
        return "register [[$load getMTerm] getName]"
    }
    return logic
}

proc location {term} {
    if {[$term getTypeName] eq "dbITerm"} {
        lassign [$term getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        set box [[$term getInst] getBBox]
    } else {
        set box [$term getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Wire capacitance per micron of the estimates, in fF
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e9}]

# Timing-driven global placement repairs too, and its buffers take the timing repair's prefix.
dict for {inst label} $added {
    set name [plain_name $inst]
    if {$label eq "setup" && ([dict exists $first_stage $name] ? [dict get $first_stage $name] : $stage) eq "3_1_global_place"} {
        dict set added $inst placement
    }
}

# Each buffered net once, with its own driver and its loads beyond the added cells
set fanout_limit [sta::max_fanout_check_limit]
set nets [dict create]
dict for {inst label} $added {
    lassign [root $inst] net driver
    if {![dict exists $nets $net]} {
        dict set nets $net [dict create driver $driver counts {}]
    }
    set counts [dict get $nets $net counts]
    dict incr counts $label
    dict set nets $net counts $counts
}

proc term_master {term} {
    if {[$term getTypeName] eq "dbITerm"} {
        return [[[$term getInst] getMaster] getName]
    }
    return port
}

proc crosses_block {x_low y_low x_high y_high} {
    foreach box $::blocks {
        lassign $box block_x_low block_y_low block_x_high block_y_high
        if {$x_low < $block_x_high && $x_high > $block_x_low && $y_low < $block_y_high && $y_high > $block_y_low} {
            return 1
        }
    }
    return 0
}

proc bucket {value edges} {
    set low 0
    foreach edge $edges {
        if {$value <= $edge} {
            return [format "%s to %s" $low $edge]
        }
        set low $edge
    }
    return "over $low"
}

# The limit that the net breaks without its buffers: fanout, capacitance of pins and estimated
# wire against the driver's limit, a load inside or a box across a hardened block, else slew
set groups [dict create]
proc count {table key number} {
    set rows [expr {[dict exists $::groups $table] ? [dict get $::groups $table] : {}}]
    dict incr rows $key $number
    dict set ::groups $table $rows
}
set net_rows {}
dict for {net info} $nets {
    set driver [dict get $info driver]
    if {$net eq "NULL" || $driver eq "NULL"} {
        set loads {}
        set points {}
    } else {
        set loads [leaves $net]
        set points [list [location $driver]]
    }
    set pins 0.0
    set into_block 0
    foreach load $loads {
        lappend points [location $load]
        if {[$load getTypeName] eq "dbITerm"} {
            set master [[$load getInst] getMaster]
            if {[$master isBlock]} {
                set into_block 1
            }
            set key [$master getName]/[[$load getMTerm] getName]
            if {[dict exists $pin_capacitance $key]} {
                set pins [expr {$pins + [dict get $pin_capacitance $key]}]
            }
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set length 0.0
    set crosses 0
    if {[llength $points] > 1} {
        set x_low [tcl::mathfunc::min {*}$xs]
        set x_high [tcl::mathfunc::max {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set y_high [tcl::mathfunc::max {*}$ys]
        set length [expr {double($x_high - $x_low + $y_high - $y_low) / $dbu}]
        set crosses [crosses_block $x_low $y_low $x_high $y_high]
    }
    set fanout [llength $loads]
    set load [expr {$pins + $length * $wire_capacitance}]
    set driver_master [expr {$driver eq "NULL" ? "none" : [term_master $driver]}]
    set limit_capacitance [expr {[dict exists $max_capacitance $driver_master] ? [dict get $max_capacitance $driver_master] : 1e30}]
    if {$fanout > $fanout_limit} {
        set limit fanout
    } elseif {$load > $limit_capacitance} {
        set limit capacitance
    } elseif {$into_block || $crosses} {
        set limit block
    } else {
        set limit slew
    }

    # Module of the driver: the first level of a register's name, else its cell kind
    if {$driver eq "NULL"} {
        set module none
    } elseif {[$driver getTypeName] eq "dbBTerm"} {
        set module "input port"
    } else {
        set name [plain_name [$driver getInst]]
        set module [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(unnamed logic)"}]
        if {[[[$driver getInst] getMaster] isBlock]} {
            set module "block [lindex [split $name .] 0]"
        }
    }

    set total 0
    dict for {label number} [dict get $info counts] {
        incr total $number
        switch $label {
            design - length - placement { set cause "$label, $limit" }
            default { set cause $label }
        }
        count reason $cause $number
        count "driver cell ($label)" $driver_master $number
        count "driver module ($label)" $module $number
        count "fanout ($label)" [bucket $fanout {1 4 16 64 256}] $number
        count "length in um ($label)" [bucket [expr {round($length)}] {10 25 50 100 200 400}] $number
    }
    lappend net_rows [list $total [expr {$net eq "NULL" ? "none" : [$net getName]}] $driver_master $module $fanout \
        [format %.1f $length] [format %.1f $load] $limit [dict get $info counts]]
}

# The pins that each added cell serves, where all are of one kind
dict for {inst label} $added {
    set kinds {}
    foreach output [signal_iterms $inst out] {
        if {[$output getNet] ne "NULL"} {
            foreach load [leaves [$output getNet]] {
                set kind [load_kind $load]
                if {$kind ni $kinds} {
                    lappend kinds $kind
                }
            }
        }
    }
    count "load pin ($label)" [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}] 1
}

# Scan links and their hold buffers, by how the two registers share the clock: one leaf, one clock
# gate across leaves, or different gates or branches
proc clock_driver {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return NULL
    }
    return [driver_of [$pin getNet]]
}

proc clock_gate {inst} {
    set driver [clock_driver $inst]
    while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set input [lindex [signal_iterms $cell in] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return NULL
        }
        set driver [driver_of [$input getNet]]
    }
    return root
}

set links [dict create]
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set hold_count 0
    set driver [driver_of [$scan_in getNet]]
    while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [dict exists $added [$driver getInst]]} {
        if {[dict get $added [$driver getInst]] eq "hold"} {
            incr hold_count
        }
        set driver [driver_of [[lindex [signal_iterms [$driver getInst] in] 0] getNet]]
    }
    if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm" || ![[[$driver getInst] getMaster] isSequential]} {
        set relation "from a port or logic"
    } elseif {[clock_driver [$driver getInst]] eq [clock_driver $inst]} {
        set relation "one leaf"
    } elseif {[clock_gate [$driver getInst]] eq [clock_gate $inst]} {
        set relation "one gate, two leaves"
    } else {
        set relation "two gates or branches"
    }
    if {![dict exists $links $relation]} {
        dict set links $relation {links 0 buffered 0 buffers 0}
    }
    set counts [dict get $links $relation]
    dict incr counts links
    dict incr counts buffered [expr {$hold_count > 0}]
    dict incr counts buffers $hold_count
    dict set links $relation $counts
}

# Report
set fh [open $report_file w]
puts $fh "Standard cells at $stage, without taps and fill: $cells"
puts $fh "Buffers and inverters added by layout: [dict size $added] on [dict size $nets] nets"
puts $fh "Other added cells: [expr {[dict size $added_other] ? $added_other : {none}}]"
puts $fh ""

set by_stage [dict create]
dict for {inst label} $added {
    set name [plain_name $inst]
    set origin [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $stage}]
    dict incr by_stage "$origin $label"
}
puts $fh "By the stage that added them and their reason"
foreach key [lsort [dict keys $by_stage]] {
    puts $fh [format "  %-34s %7d" $key [dict get $by_stage $key]]
}
puts $fh ""

dict for {table rows} $groups {
    puts $fh "By $table"
    set shown 0
    foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $rows] {
        if {[incr shown] > 12} {
            puts $fh [format "  %-34s %7s" "(more)" ""]
            break
        }
        puts $fh [format "  %-34s %7d" $key $number]
    }
    puts $fh ""
}

puts $fh "Scan links by the clock of their two registers: links, links with hold buffers, hold buffers"
dict for {relation counts} $links {
    puts $fh [format "  %-34s %7d %7d %7d" $relation [dict get $counts links] [dict get $counts buffered] \
        [dict get $counts buffers]]
}
puts $fh ""

puts $fh "Nets with the most added cells"
puts $fh [format "  %-36s %6s  %-24s %-20s %6s %8s %8s  %-12s %s" net cells driver module fanout um fF limit counts]
foreach row [lrange [lsort -index 0 -integer -decreasing $net_rows] 0 24] {
    lassign $row total name driver_master module fanout length load limit counts
    puts $fh [format "  %-36s %6d  %-24s %-20s %6d %8s %8s  %-12s %s" [string range $name 0 35] $total \
        $driver_master [string range $module 0 19] $fanout $length $load $limit $counts]
}
close $fh
puts "wrote $report_file"
