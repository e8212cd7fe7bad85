# Anthracite-SSE tile, hardened once and placed eight times at the top
include = "signoff/sse_tile.limits.toml"
design = "designs/sse_tile.json"

[files]
synth = "build/flow/sse_tile/results/1_synth.v"
def = "build/flow/sse_tile/results/6_final.def"
gds = "build/flow/sse_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sse_tile.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets, against the top's registers next to the tile
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "img_*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "txt_*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The bench runs the tile inside the top, whose SRAMs need their model here
[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# A second bench drives the tile at its own pins and reads every output in every cycle
[[extra_bench]]
top = "sse_tile_tb"
files = ["rtl/sse_fit_pkg.sv", "model/sse_model_pkg.sv", "tb/sse_tile_tb.sv"]
plusargs = ["+test=mixed +seed=1", "+test=mixed +seed=2", "+test=resets +seed=3"]
