# Floorplan of the top: two rows of tiles around the band of SRAMs, pins on the west and east edges

source [file join flow top views.tcl]
source [file join flow common.tcl]
source [file join flow top macros.tcl]

read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source [file join $platform setRC.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {um} {
    return [expr {round($um * $::dbu)}]
}

proc to_um {value} {
    return [expr {double($value) / $::dbu}]
}

# Smallest value from start on, in steps of step from base, that also puts offset on a track
# of the given pitch and origin
proc align_up {start base step offset origin pitch} {
    set value [expr {$base + (($start - $base + $step - 1) / $step) * $step}]
    for {set k 0} {$k < $pitch} {incr k} {
        if {($value + $offset - $origin) % $pitch == 0} {
            return $value
        }
        incr value $step
    }
    error "no position from [to_um $start] um puts offset [to_um $offset] um on the track grid"
}

# Centre of the first signal pin of a master on a layer, along x or y
proc pin_offset {master layer axis} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    if {$axis eq "x"} {
                        return [expr {([$box xMin] + [$box xMax]) / 2}]
                    }
                    return [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    error "[$master getName] has no signal pin on $layer"
}

# Sizes of the macros, by query
set tile_master [[tile_of 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_master [[sram_of u_img0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
foreach site_lib [$db getLibs] {
    if {[set site [$site_lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Tracks that the macro pins must meet: the tiles' M5 pins, the SRAMs' M4 pins
# Both grids start 12 nm from the die's corner; the macros' own pins sit on their own copies of them.
set tile_pin_x [pin_offset $tile_master M5 x]
set sram_pin_y [pin_offset $sram_master M4 y]
set m5_pitch [to_dbu 0.048]
set m5_origin [to_dbu 0.012]
set m4_pitch [to_dbu 0.048]
set m4_origin [to_dbu 0.012]

# Width
# Four tiles with three channels of at most TILE_CHANNEL, flush with the core's west and east edges.
# The tile pitch is a whole number of sites that keeps the tile pins on M5 tracks, so with a
# tile of 78.246 um and 12 um channels it comes to 89.856 um (208 x 0.432 um), the channel to
# 11.610 um and the core to 3 x 89.856 + 78.246 = 347.814 um.
set margin [to_dbu $::env(CORE_MARGIN)]
set core_llx $margin
set core_lly $margin
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set tile_step [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]
set tile_pitch [expr {(($tile_width + [to_dbu $::env(TILE_CHANNEL)]) / $tile_step) * $tile_step}]
set tile_channel [expr {$tile_pitch - $tile_width}]
set core_width [expr {3 * $tile_pitch + $tile_width}]
if {$core_width % $site_width} {
    error "tile width [to_um $tile_width] um is not a whole number of sites"
}
set tile_x0 [align_up $core_llx $core_llx $site_width $tile_pin_x $m5_origin $m5_pitch]
if {$tile_x0 != $core_llx} {
    error "CORE_MARGIN leaves the west tiles off the M5 tracks"
}

# Height, from south to north
# South tiles (MX) flush with the core's south edge, the south port strip of PORT_STRIP, the
# south SRAM row, the central strip of CENTRAL_STRIP, the north SRAM row, a north port strip of
# the same height and the north tiles flush with the north edge. SRAM rows start on a row that
# also puts their M4 pins on track (every 2.16 um), so each strip is rounded up to that.
set south_tile_y $core_lly
set south_sram_y [align_up [expr {$south_tile_y + $tile_height + [to_dbu $::env(PORT_STRIP)]}] \
    $core_lly $row_height $sram_pin_y $m4_origin $m4_pitch]
set north_sram_y [align_up [expr {$south_sram_y + $sram_height + [to_dbu $::env(CENTRAL_STRIP)]}] \
    $core_lly $row_height $sram_pin_y $m4_origin $m4_pitch]
set port_strip [expr {$south_sram_y - $south_tile_y - $tile_height}]
set north_tile_y [expr {$core_lly + (($north_sram_y + $sram_height + $port_strip - $core_lly + \
    $row_height - 1) / $row_height) * $row_height}]
set core_height [expr {$north_tile_y + $tile_height - $core_lly}]
set central_strip [expr {$north_sram_y - $south_sram_y - $sram_height}]

set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $::env(CORE_MARGIN)
source [file join $platform openRoad make_tracks.tcl]

# Tiles
# The north row is unrotated and the south row mirrored (MX), so that every tile's pins, on its
# own south edge, face the band. Tiles 0 to 3 run from west to east in the north row, 4 to 7 in
# the south row.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_llx + $column * $tile_pitch}]
    place_macro -macro_name u_tile_$column -location [list [to_um $x] [to_um $north_tile_y]] \
        -orientation R0 -exact
    place_macro -macro_name u_tile_[expr {$column + 4}] \
        -location [list [to_um $x] [to_um $south_tile_y]] -orientation MX -exact
}

# SRAMs
# Pairs face each other over a channel of PAIR_CHANNEL that holds their feeder logic: the west
# SRAM of a pair mirrored (MY), so that its pins on M4 face east, the east one unrotated. The
# image pair stands in the middle of the core under the gap between tiles 1 and 2, and the text
# pairs abut it back to back. What is left of the width goes to the west and east ends, about
# (347.8 - 6 x 33.25 - 3 x 25.9) / 2 = 35 um each at the planned sizes.
set pair_channel [expr {[to_dbu $::env(PAIR_CHANNEL)] / $site_width * $site_width}]
set middle [expr {$core_llx + $core_width / 2}]
set image_east [expr {$core_llx + (($middle + $pair_channel / 2 - $core_llx) / $site_width) * $site_width}]
set image_west [expr {$image_east - $pair_channel - $sram_width}]
set sram_x [list \
    [expr {$image_west - 2 * $sram_width - $pair_channel}] \
    [expr {$image_west - $sram_width}] \
    $image_west \
    $image_east \
    [expr {$image_east + $sram_width}] \
    [expr {$image_east + 2 * $sram_width + $pair_channel}]]
set west_end [expr {[lindex $sram_x 0] - $core_llx}]
set east_end [expr {$core_llx + $core_width - [lindex $sram_x end] - $sram_width}]
foreach end [list $west_end $east_end] {
    if {$end < [to_dbu 14]} {
        error "an end of the band is [to_um $end] um wide, too narrow for tapped rows"
    }
}
set sram_orientation {MY R0 MY R0 MY R0}
foreach wrappers [list $north_srams $south_srams] y [list $north_sram_y $south_sram_y] {
    foreach wrapper $wrappers x $sram_x orientation $sram_orientation {
        place_macro -macro_name [[sram_of $wrapper] getName] \
            -location [list [to_um $x] [to_um $y]] -orientation $orientation -exact
    }
}

# Every signal pin of the macros on a track of the top: the tiles' on M5, the SRAMs' on M4
proc check_on_track {inst layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin - step
    } else {
        lassign [$grid getGridPatternY 0] origin - step
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {$axis eq "x"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {($centre - $origin) % $step} {
            error "[$inst getName]/[[$iterm getMTerm] getName] lies off the $layer tracks"
        }
    }
}
for {set k 0} {$k < 8} {incr k} {
    check_on_track [tile_of $k] M5 x
}
foreach wrapper [concat $north_srams $south_srams] {
    check_on_track [sram_of $wrapper] M4 y
}

# Every macro stays where the floorplan put it
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins
# Data enters on the west edge and leaves on the east, both within the band's height. The clocks,
# resets and test inputs come in with the data.
set band_low [to_um [expr {$south_tile_y + $tile_height}]]
set band_high [to_um $north_tile_y]
source [file join flow pins.tcl]
place_level_pins [file join $results pins.tcl] {
    set west_ports [get_ports {xin_* freq_* core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode scan_in*}]
    set east_ports [get_ports {xout_* fres_* scan_out*}]
    set_io_pin_constraint -pin_names $west_ports -region left:$band_low-$band_high
    set_io_pin_constraint -pin_names $east_ports -region right:$band_low-$band_high
    place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:* \
        -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks
}

# Rows and taps
# Rows keep HALO clear of every macro. Pieces narrower than 14 um, such as those in the channels
# between tiles, are dropped, and every other piece gets a tap at each end and every TAP_DISTANCE.
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Report
set report [open [file join $reports floorplan.txt] w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
    [to_um [$die dx]] [to_um [$die dy]] [to_um [$core dx]] [to_um [$core dy]] $rows $sites]
puts $report [format "tile %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
    [to_um $tile_width] [to_um $tile_height] [to_um $tile_pitch] [to_um $tile_channel]]
puts $report [format "port strips %.3f um, central strip %.3f um, pair channels %.3f um" \
    [to_um $port_strip] [to_um $central_strip] [to_um $pair_channel]]
puts $report [format "west end %.3f um, east end %.3f um" [to_um $west_end] [to_um $east_end]]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lassign [$inst getLocation] x y
        puts $report [format "%-20s %-18s %-3s at %8.3f %8.3f" [$inst getName] [$master getName] \
            [$inst getOrient] [to_um $x] [to_um $y]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $report [format "cells and taps %.1f um2, macros %.1f um2, utilization %.1f %%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

save_stage 2_1_floorplan
