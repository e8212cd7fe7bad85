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
# registers that the ECO removes or adds and the gates that it sweeps from the removed registers'
# and the changed registers' old cones. The new cones' gates have no fixed names, so the netlist
# and logic are not kept, and the rerouted nets change the wires.
# The 48 status field registers keep their cells, places and clocks and change only in their
# inputs' cones, so they are not listed: a listed name that matches no change fails the check.
[frozen]
start = "build/flow/sse_top_f1100/eco1/results/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  # gates swept from the old cones, written by scripts/eco2_frozen.py from the ECO stage's list
  "_063913_", "_063914_", "_063915_", "_063916_", "_063917_", "_063918_",
  "_063919_", "_063920_", "_063921_", "_063922_", "_063923_", "_063924_",
  "_063925_", "_063926_", "_063927_", "_063928_", "_063929_", "_063930_",
  "_063931_", "_063932_", "_063933_", "_063934_", "_063935_", "_063936_",
  "_063937_", "_063938_", "_063939_", "_063940_", "_063941_", "_063942_",
  "_063943_", "_063944_", "_063945_", "_063946_", "_063947_", "_063948_",
  "_063949_", "_063950_", "_063951_", "_063952_", "_063953_", "_063954_",
  "_063955_", "_063956_", "_063957_", "_063958_", "_063959_", "_063960_",
  "_064961_", "_064962_", "_064963_", "_064964_", "_064965_", "_064966_",
  "_064967_", "_064968_", "_064969_", "_064970_", "_064971_", "_064972_",
  "_064973_", "_064974_", "_064975_", "_064976_", "_064977_", "_064978_",
  "_064979_", "_064980_", "_064981_", "_064982_", "_064983_", "_064984_",
  "_064985_", "_064986_", "_064998_", "_064999_", "_065000_", "_065001_",
  "_065002_", "_065003_", "_065004_", "_065005_", "_065006_", "_065007_",
  "_065008_", "_065009_", "_065010_", "_065014_", "_065015_", "_065016_",
  "_065017_", "_065018_", "_065019_", "_065020_", "_065021_", "_065022_",
  "_065023_", "_065024_", "_065025_", "_065026_", "_065027_", "_065031_",
  "_065032_", "_065033_", "_065034_", "_065035_", "_065036_", "_065037_",
  "_065038_", "_065039_", "_065040_", "_065041_", "_065042_", "_065043_",
  "_065049_", "_065050_", "_065051_", "_065052_", "_065053_", "_065054_",
  "_065055_", "_065056_", "_065057_", "_065058_", "_065059_", "_065060_",
  "_065061_", "_065062_", "_065063_", "_065064_", "_065065_", "_065066_",
  "_065067_", "_065068_", "_065069_", "_065070_", "_065071_", "_065072_",
  "_065073_", "_065074_", "_065075_", "_065076_", "_065077_", "_065078_",
  "_065079_", "_065080_", "_065085_", "_065086_", "_065087_", "_065088_",
  "_065089_", "_065090_", "_065091_", "_065092_", "_065093_", "_065094_",
  "_065095_", "_065096_", "_065097_", "_065098_", "_065099_", "_065100_",
  "_065101_", "_065102_", "_065103_", "_065104_", "_065105_", "_065106_",
  "_065107_", "_065108_", "_065109_", "_065110_", "_065111_", "_065112_",
  "_065113_", "_065114_", "_065115_", "_065116_", "_065118_", "_065119_",
  "_065120_", "_065121_", "_065122_", "_065123_", "_065124_", "_065125_",
  "_065126_", "_065127_", "_065128_", "_065129_", "_065130_", "_065131_",
  "_065132_", "_065133_", "_065134_", "_065135_", "_065136_", "_065137_",
  "_065138_", "_065139_", "load_slew43397", "load_slew43398", "load_slew43399", "load_slew44598",
  "load_slew44599", "load_slew44600", "load_slew44601", "load_slew44602", "load_slew44603", "load_slew44604",
  "load_slew44605", "load_slew44606", "load_slew44607", "load_slew44610", "load_slew44611", "load_slew44612",
  "load_slew44613", "load_slew44614", "load_slew44615", "load_slew44616", "load_slew44617", "load_slew44618",
  "load_slew44619", "load_slew44620", "load_slew44621", "load_slew44622", "load_slew44623", "load_slew44624",
  "load_slew44625", "load_slew44626", "load_slew44627", "load_slew44628", "load_slew44629", "load_slew44630",
  "load_slew44631", "load_slew44632", "load_slew44633", "load_slew44634", "load_slew44635", "load_slew44636",
  "load_slew44637", "load_slew44638", "load_slew44639", "load_slew44640", "load_slew44641", "load_slew44642",
  "load_slew44643", "load_slew44644", "load_slew44645", "load_slew44646", "load_slew44647", "load_slew44648",
  "load_slew44649", "load_slew44650", "load_slew44651", "load_slew44652", "load_slew44653", "load_slew44654",
  "load_slew44655", "load_slew44656", "load_slew44657", "load_slew44658", "load_slew44659", "load_slew44660",
  "load_slew44663", "load_slew44664", "load_slew44666", "load_slew44667", "load_slew44668", "load_slew44669",
  "load_slew44670", "load_slew44671", "load_slew44672", "load_slew44673", "rebuffer48669", "rebuffer48670",
  "rebuffer48671", "rebuffer48672", "rebuffer48673", "rebuffer48674", "rebuffer48675", "rebuffer48676",
  "rebuffer48677", "rebuffer48678", "rebuffer48679", "rebuffer48680", "rebuffer48700", "rebuffer48701",
  # end of the swept gates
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
reason = "the six error counts move into the status fields at the result port, so the decoder's five counters and the run control's drop counter are removed with the gates that only they and the fields' old inputs used, and five registers are added that carry the decoder's errors east"

# Goals from the ECO stage: the cells that it adds and removes, no start cell moved or resized, and
# the nets rerouted, which are the changed nets and the neighbours whose wires the router moves
[[goal]]
figure = "cells_added"
max = 214

[[goal]]
figure = "cells_removed"
max = 336

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 747
