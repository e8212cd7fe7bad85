# Anthracite-SSE top, with the eight hardened tiles and twelve SRAMs
include = "signoff/sse_top.common.toml"

[files]
synth = "build/flow/sse_top/results/1_synth.v"
def = "build/flow/sse_top/layout/results/6_final.def"
gds = "build/flow/sse_top/layout/results/6_final.gds"
