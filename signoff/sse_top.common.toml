# Settings that every sign-off configuration of the top shares, in both speed grades. Each
# configuration includes the limits of its own name beside this file, which includes none.

# The top holds eight tiles and twelve SRAMs, 300,000 cells flat, and its tools take longer.
patience = 3

# Ports that the specification's limits leave out
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fab_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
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

# The link budgets in scan shift, where the specification sets none
[[timing.port]]
name = "xin_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xout_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "freq_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fres_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Resets
# In shift the chains only shift, and no crossing is searched there, so the entry is for func alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each brought into both domains by sse_reset_sync"

# Reset sequence states
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_state*", "u_reset_ctrl.fab_state*"]
reason = "Gray-coded sequence states, each seen by the other domain through sse_sync"

# Request and result FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_request.u_request_fifo.write_gray*", "u_request.u_request_fifo.read_gray*", "u_result.u_result_fifo.write_gray*", "u_result.u_result_fifo.read_gray*"]
reason = "Gray pointers of the crossing FIFOs, each through sse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_request.u_request_fifo.g_entry[*].held*", "u_result.u_result_fifo.g_entry[*].held*"]
reason = "FIFO entries, read only behind the synchronized write pointer"
