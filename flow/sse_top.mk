# Layout settings of sse_top, by stage

# Synthesis
# The tiles are hardened apart, so the top is built around them.
export SYNTH_BLACKBOXES = sse_tile
