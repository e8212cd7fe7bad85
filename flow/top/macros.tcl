# Physical views of the macros, and the names that the floorplan gives them

set macro_lefs [list \
    [file join $::env(FLOW_HOME) platforms asap7 lef fakeram7_256x256.lef] \
    [file join $::env(TILE_VIEWS) sse_tile.lef]]

# SRAM rows from west to east, by the instance that wraps each SRAM
set north_srams {u_text_a0 u_text_a1 u_img0 u_img2 u_text_b0 u_text_b1}
set south_srams {u_text_a2 u_text_a3 u_img1 u_img3 u_text_b2 u_text_b3}

# The SRAM instance under a wrapper, and a tile by its index
proc sram_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc tile_of {index} {
    set inst [[ord::get_db_block] findInst u_tile_$index]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "no hardened tile u_tile_$index"
    }
    return $inst
}
