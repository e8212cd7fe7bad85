# Anthracite-SSE tile, hardened once and placed eight times at the top
include = ["signoff/sse_tile.limits.toml", "signoff/sse_tile.common.toml"]
design = "designs/sse_tile.json"

[files]
synth = "build/flow/sse_tile/results/1_synth.v"
def = "build/flow/sse_tile/results/6_final.def"
gds = "build/flow/sse_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_tile.sdc"]
vars = { SDC_MODE = "func", GRADE = "f1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sse_tile.sdc"]
vars = { SDC_MODE = "shift", GRADE = "f1000" }
