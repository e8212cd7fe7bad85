# Functional ECO 2 of the f1100 top: error counters that restart with each status beat, on the
# routed top after its timing ECO
include = ["signoff/sse_top_f1100.limits.toml", "signoff/sse_top.common.toml"]
design = "designs/sse_top_f1100_eco2.json"

# The ECO stage writes these: the patched RTL synthesized at the grade's period, and the routed
# database with the changed cones copied in
[files]
synth = "build/flow/sse_top_f1100/eco2/synth/1_synth.v"
def = "build/flow/sse_top_f1100/eco2/results/6_final.def"
gds = "build/flow/sse_top_f1100/eco2/results/6_final.gds"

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

# Ports, pins, outline, the clock tree and the place of every start cell stay, but for the
# registers that the ECO removes or adds. The changed cones' gates have no fixed names, so the
# netlist and logic are not kept, and the rerouted nets change the wires.
# The 48 status field registers keep their cells, places and clocks and change only in their
# inputs' cones, so they are not listed: a listed name that matches no change fails the check.
# The gates swept from the removed counters' cones are named only by the ECO's first run.
[frozen]
start = "build/flow/sse_top_f1100/eco1/results/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  # counters removed
  "u_request.u_decoder.config_rejects[0]$_DFFE_PP_", "u_request.u_decoder.config_rejects[1]$_DFFE_PP_", "u_request.u_decoder.config_rejects[2]$_DFFE_PP_",
  "u_request.u_decoder.config_rejects[3]$_DFFE_PP_", "u_request.u_decoder.config_rejects[4]$_DFFE_PP_", "u_request.u_decoder.config_rejects[5]$_DFFE_PP_",
  "u_request.u_decoder.config_rejects[6]$_DFFE_PP_", "u_request.u_decoder.config_rejects[7]$_DFFE_PP_",
  "u_request.u_decoder.unknown_opcodes[0]$_DFFE_PP_", "u_request.u_decoder.unknown_opcodes[1]$_DFFE_PP_", "u_request.u_decoder.unknown_opcodes[2]$_DFFE_PP_",
  "u_request.u_decoder.unknown_opcodes[3]$_DFFE_PP_", "u_request.u_decoder.unknown_opcodes[4]$_DFFE_PP_", "u_request.u_decoder.unknown_opcodes[5]$_DFFE_PP_",
  "u_request.u_decoder.unknown_opcodes[6]$_DFFE_PP_", "u_request.u_decoder.unknown_opcodes[7]$_DFFE_PP_",
  "u_request.u_decoder.write_rejects[0]$_DFFE_PP_", "u_request.u_decoder.write_rejects[1]$_DFFE_PP_", "u_request.u_decoder.write_rejects[2]$_DFFE_PP_",
  "u_request.u_decoder.write_rejects[3]$_DFFE_PP_", "u_request.u_decoder.write_rejects[4]$_DFFE_PP_", "u_request.u_decoder.write_rejects[5]$_DFFE_PP_",
  "u_request.u_decoder.write_rejects[6]$_DFFE_PP_", "u_request.u_decoder.write_rejects[7]$_DFFE_PP_",
  "u_request.u_decoder.start_rejects[0]$_DFFE_PP_", "u_request.u_decoder.start_rejects[1]$_DFFE_PP_", "u_request.u_decoder.start_rejects[2]$_DFFE_PP_",
  "u_request.u_decoder.start_rejects[3]$_DFFE_PP_", "u_request.u_decoder.start_rejects[4]$_DFFE_PP_", "u_request.u_decoder.start_rejects[5]$_DFFE_PP_",
  "u_request.u_decoder.start_rejects[6]$_DFFE_PP_", "u_request.u_decoder.start_rejects[7]$_DFFE_PP_",
  "u_request.u_decoder.format_errors[0]$_DFFE_PP_", "u_request.u_decoder.format_errors[1]$_DFFE_PP_", "u_request.u_decoder.format_errors[2]$_DFFE_PP_",
  "u_request.u_decoder.format_errors[3]$_DFFE_PP_", "u_request.u_decoder.format_errors[4]$_DFFE_PP_", "u_request.u_decoder.format_errors[5]$_DFFE_PP_",
  "u_request.u_decoder.format_errors[6]$_DFFE_PP_", "u_request.u_decoder.format_errors[7]$_DFFE_PP_",
  "u_run_control.xin_drops[0]$_DFF_P_", "u_run_control.xin_drops[1]$_DFF_P_", "u_run_control.xin_drops[2]$_DFF_P_", "u_run_control.xin_drops[3]$_DFF_P_",
  "u_run_control.xin_drops[4]$_DFF_P_", "u_run_control.xin_drops[5]$_DFF_P_", "u_run_control.xin_drops[6]$_DFF_P_", "u_run_control.xin_drops[7]$_DFF_P_",
  # increments added, named by synthesis
  "u_request.u_decoder.config_reject_increment*", "u_request.u_decoder.unknown_opcode_increment*",
  "u_request.u_decoder.write_reject_increment*", "u_request.u_decoder.start_reject_increment*",
  "u_request.u_decoder.format_error_increment*"
]
reason = "the six error counts move into the status fields at the result port, so the decoder's five counters and the run control's drop counter are removed, and five registers are added that carry the decoder's errors east"

# Goals on cells added, removed and moved and on nets rerouted follow from the ECO's first run on
# the routed top, so none is set yet.
