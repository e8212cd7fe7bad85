# Anthracite-SSE top, with the eight hardened tiles and twelve SRAMs
include = ["signoff/sse_top.limits.toml", "signoff/sse_top.common.toml"]
design = "designs/sse_top.json"

[files]
synth = "build/flow/sse_top/results/1_synth.v"
def = "build/flow/sse_top/layout/results/6_final.def"
gds = "build/flow/sse_top/layout/results/6_final.gds"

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
