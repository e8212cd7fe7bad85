# Anthracite-SSE top, speed grade f1100: the same top with the core clock at 909 ps, on the tiles
# of the same grade, after the timing ECO that release 1.1 made on the 1.0 GHz top
include = ["signoff/sse_top_f1100.limits.toml", "signoff/sse_top.common.toml"]
design = "designs/sse_top_f1100.json"

# The layout is the top after its timing ECO, or with -D layout=layout/results the routed top that
# the ECO starts from
[vars]
layout = "eco1/results"

[files]
synth = "build/flow/sse_top_f1100/results/1_synth.v"
def = "build/flow/sse_top_f1100/$layout/6_final.def"
gds = "build/flow/sse_top_f1100/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_top.sdc"]
vars = { SDC_MODE = "func", GRADE = "f1100" }

[[mode]]
name = "shift"
sdc = ["constraints/sse_top.sdc"]
vars = { SDC_MODE = "shift", GRADE = "f1100" }

# The hardened tile of the same grade
[[macro]]
name = "sse_tile"
lef = "build/flow/sse_tile_f1100/results/sse_tile.lef"
gds = "build/flow/sse_tile_f1100/results/6_final.gds"
lib = { slow = "build/flow/sse_tile_f1100/results/sse_tile_slow.lib", typical = "build/flow/sse_tile_f1100/results/sse_tile_typical.lib", fast = "build/flow/sse_tile_f1100/results/sse_tile_fast.lib" }
report = "build/signoff/sse_tile_f1100/report.json"
