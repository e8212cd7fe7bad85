# Settings that every sign-off configuration of the tile shares, in both speed grades. Each
# configuration includes the limits of its own name beside this file, which includes none.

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

# The top's bench runs the tile inside the top, whose SRAMs need their model here
[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Power from the tile bench's sustained load, between the first and the last step of its passes
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The top's bench tests all eight tiles where they stand
[[extra_bench]]
top = "sse_top_tb"
files = [
  "rtl/sse_fit_pkg.sv",
  "rtl/sse_async_fifo.sv",
  "rtl/sse_delay_line.sv",
  "rtl/sse_drain.sv",
  "rtl/sse_epilogue.sv",
  "rtl/sse_epilogue_accumulator.sv",
  "rtl/sse_epilogue_delay.sv",
  "rtl/sse_epilogue_queue.sv",
  "rtl/sse_exchange_in.sv",
  "rtl/sse_exchange_out.sv",
  "rtl/sse_fabric_request.sv",
  "rtl/sse_fabric_result.sv",
  "rtl/sse_fit_eval.sv",
  "rtl/sse_fp32_add.sv",
  "rtl/sse_fp32_mul.sv",
  "rtl/sse_image_channel.sv",
  "rtl/sse_pass_sequencer.sv",
  "rtl/sse_request_decoder.sv",
  "rtl/sse_reset_ctrl.sv",
  "rtl/sse_reset_sync.sv",
  "rtl/sse_run_control.sv",
  "rtl/sse_sram.sv",
  "rtl/sse_sum_to_fp32.sv",
  "rtl/sse_sync.sv",
  "rtl/sse_text_buffer.sv",
  "rtl/sse_text_spine.sv",
  "rtl/sse_tile_port.sv",
  "rtl/sse_top.sv",
  "model/sse_model_pkg.sv",
  "tb/sse_top_tb.sv"
]
plusargs = [
  "+test=workload",
  "+test=rates +seed=2",
  "+test=requests +seed=3",
  "+test=values +seed=4",
  "+test=forward +seed=5",
  "+test=test_mode +seed=13",
  "+test=reset_core +seed=6",
  "+test=reset_fabric +seed=7",
  "+test=reset_both +seed=8",
  "+test=reset_sweep +seed=9",
  "+test=random_start +first_reset=core +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
  "+test=random_start +first_reset=fabric +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
]
