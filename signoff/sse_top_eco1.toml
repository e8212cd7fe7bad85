# Timing ECO 1 of the top: the routed top of release 1.0 with new threshold flavours in the clock
# buffers of the SRAMs whose inputs had too little hold
include = ["signoff/sse_top.limits.toml", "signoff/sse_top.common.toml"]
design = "designs/sse_top.json"

[files]
synth = "build/flow/sse_top/results/1_synth.v"
def = "build/flow/sse_top/eco1/results/6_final.def"
gds = "build/flow/sse_top/eco1/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_top.sdc"]
vars = { SDC_MODE = "func", GRADE = "f1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sse_top.sdc"]
vars = { SDC_MODE = "shift", GRADE = "f1000" }

# The hardened tile of the same grade
[[macro]]
name = "sse_tile"
lef = "build/flow/sse_tile/results/sse_tile.lef"
gds = "build/flow/sse_tile/results/6_final.gds"
lib = { slow = "build/flow/sse_tile/results/sse_tile_slow.lib", typical = "build/flow/sse_tile/results/sse_tile_typical.lib", fast = "build/flow/sse_tile/results/sse_tile_fast.lib" }

# Every kind is kept but for the three clock buffers whose threshold flavour the ECO sets. They keep
# their size, footprint, pins and places, so every wire stays as it was.
[frozen]
start = "build/flow/sse_top/layout/results/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = ["u_img2_u_ram_clock53396", "u_img2_u_ram_clock_eco_158808", "u_text_a3_u_ram_clock53391"]
reason = "the ECO swaps these SRAM clock buffers to the super-low threshold flavour of the same size in place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 8
