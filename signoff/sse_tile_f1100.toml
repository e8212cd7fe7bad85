# Anthracite-SSE tile, speed grade f1100: the same tile with the core clock at 909 ps
include = ["signoff/sse_tile_f1100.limits.toml", "signoff/sse_tile.common.toml"]
design = "designs/sse_tile_f1100.json"

[files]
synth = "build/flow/sse_tile_f1100/results/1_synth.v"
def = "build/flow/sse_tile_f1100/results/6_final.def"
gds = "build/flow/sse_tile_f1100/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_tile.sdc"]
vars = { SDC_MODE = "func", GRADE = "f1100" }

[[mode]]
name = "shift"
sdc = ["constraints/sse_tile.sdc"]
vars = { SDC_MODE = "shift", GRADE = "f1100" }
