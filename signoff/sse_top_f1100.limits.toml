# Anthracite-SSE top, speed grade f1100: the specification's limits with the core clock at 1.1 GHz
kind = "block"
kit = "asap7"
cells = 100000                 # twice the top's own 50,000 cells, the estimate as corrected at the first synthesis

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 3.3  # 3 mW at 1.0 GHz, scaled with the clock

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.040]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# exchange links, across the die to their adapters
[[timing.port]]
name = "xin_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xout_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# fabric streams
[[timing.port]]
name = "freq_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fres_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput at D = 512, between block starts in the sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 8192

# outline of the 1.0 GHz grade, kept so that either grade can be placed: four tiles with 11.6 um channels over the band, 360.8 x 425.5 um
[[goal]]
figure = "die_area_um2"
max = 153600
