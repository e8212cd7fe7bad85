# Functional ECO 2 of the top: error counters that restart with each status beat, on the
# routed top of ECO 1
include = ["signoff/sse_top.limits.toml", "signoff/sse_top.common.toml"]
design = "designs/sse_top_eco2.json"

# The ECO stage writes these: the patched RTL synthesized at the grade's period, and the routed
# database with the changed cones copied in
[files]
synth = "build/flow/sse_top/eco2/synth/1_synth.v"
def = "build/flow/sse_top/eco2/results/6_final.def"
gds = "build/flow/sse_top/eco2/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sse_top.sdc"]
vars = { SDC_MODE = "func", GRADE = "f1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sse_top.sdc"]
vars = { SDC_MODE = "shift", GRADE = "f1000" }

# The hardened tile of the same grade
[[macro]]
name = "sse_tile"
lef = "build/flow/sse_tile/results/sse_tile.lef"
gds = "build/flow/sse_tile/results/6_final.gds"
lib = { slow = "build/flow/sse_tile/results/sse_tile_slow.lib", typical = "build/flow/sse_tile/results/sse_tile_typical.lib", fast = "build/flow/sse_tile/results/sse_tile_fast.lib" }

# Ports, pins, outline, the clock tree and the place of every start cell stay, but for the
# registers that the ECO removes or adds and the gates that it sweeps from the removed registers'
# and the changed registers' old cones. The new cones' gates have no fixed names, so the netlist
# and logic are not kept, and the rerouted nets change the wires.
# The 48 status field registers keep their cells, places and clocks and change only in their
# inputs' cones, so they are not listed: a listed name that matches no change fails the check.
[frozen]
start = "build/flow/sse_top/eco1/results/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  # gates swept from the old cones, written by scripts/eco2_frozen.py from the ECO stage's list
  "_063222_", "_063223_", "_063224_", "_063225_", "_063226_", "_063227_",
  "_063228_", "_063230_", "_063231_", "_063232_", "_063233_", "_063234_",
  "_063235_", "_063236_", "_063237_", "_063238_", "_063239_", "_063241_",
  "_063242_", "_063243_", "_063244_", "_063245_", "_063246_", "_063247_",
  "_063248_", "_063249_", "_063250_", "_063251_", "_063252_", "_063253_",
  "_063254_", "_063255_", "_063256_", "_063257_", "_063258_", "_063259_",
  "_063260_", "_063261_", "_063262_", "_063263_", "_063264_", "_063265_",
  "_063266_", "_063267_", "_063268_", "_063269_", "_063728_", "_063729_",
  "_063730_", "_063731_", "_063732_", "_063733_", "_063740_", "_063741_",
  "_063742_", "_063743_", "_063744_", "_063745_", "_063746_", "_063747_",
  "_063748_", "_063749_", "_063750_", "_063751_", "_063752_", "_063753_",
  "_063754_", "_063755_", "_063756_", "_063757_", "_063758_", "_063759_",
  "_063760_", "_063761_", "_063762_", "_063763_", "_063764_", "_063765_",
  "_063766_", "_063777_", "_063778_", "_063779_", "_063780_", "_063781_",
  "_063782_", "_063783_", "_063784_", "_063785_", "_063786_", "_063787_",
  "_063788_", "_063789_", "_063790_", "_063791_", "_063792_", "_063793_",
  "_063794_", "_063795_", "_063796_", "_063801_", "_063802_", "_063803_",
  "_063804_", "_063805_", "_063806_", "_063807_", "_063808_", "_063809_",
  "_063810_", "_063811_", "_063812_", "_063813_", "_063814_", "_063815_",
  "_063816_", "_063817_", "_063818_", "_063819_", "_063820_", "_063821_",
  "_063822_", "_063823_", "_063824_", "_063825_", "_063826_", "_063827_",
  "_063829_", "_063830_", "_063834_", "_063835_", "_063836_", "_063837_",
  "_063838_", "_063839_", "_063840_", "_063841_", "_063842_", "_063843_",
  "_063844_", "_063846_", "_063847_", "_063848_", "_063849_", "_063850_",
  "_063851_", "_063852_", "_063853_", "_063854_", "_063860_", "_063861_",
  "_063862_", "_063863_", "_063864_", "_063865_", "_063866_", "_063867_",
  "_063868_", "_063869_", "_063870_", "_063871_", "_063872_", "_063873_",
  "_063874_", "_063875_", "_063876_", "_063877_", "_063878_", "_063879_",
  "_063880_", "_063881_", "_063882_", "_063883_", "_063884_", "_063885_",
  "_063886_", "_063887_", "_063888_", "_063889_", "_063890_", "_063891_",
  "_063892_", "_063893_", "_063894_", "_063895_", "_063896_", "_063897_",
  "_063898_", "_063899_", "_063900_", "_063901_", "_063902_", "_063903_",
  "_063904_", "hold55331", "hold57387", "hold57918", "load_slew46056", "load_slew46057",
  "load_slew46060", "load_slew46061", "load_slew46062", "load_slew46063", "load_slew46064", "load_slew46065",
  "load_slew46072", "load_slew46073", "load_slew46074", "load_slew46075", "load_slew46076", "load_slew46077",
  "load_slew46080", "load_slew46081", "load_slew46082", "load_slew46083", "load_slew46085", "load_slew46086",
  "load_slew46088", "load_slew46089", "load_slew46090", "load_slew46091", "load_slew46092", "load_slew46093",
  "load_slew46094", "load_slew46095", "load_slew46096", "load_slew46097", "load_slew46098", "load_slew46099",
  "load_slew46100", "load_slew46101", "load_slew46102", "load_slew46103", "load_slew46104", "load_slew46105",
  "load_slew46106", "load_slew46107", "load_slew46108", "load_slew46109", "load_slew46110", "load_slew46111",
  "load_slew46112", "load_slew46113", "load_slew46114", "load_slew46115", "load_slew46116", "load_slew46117",
  "load_slew46118", "load_slew46119", "load_slew46120", "load_slew46121", "load_slew46122", "load_slew46123",
  "load_slew46124", "load_slew46125", "rebuffer50320", "rebuffer50321", "rebuffer50322", "rebuffer50323",
  "rebuffer50324", "rebuffer50325", "rebuffer50326", "rebuffer50327", "rebuffer50328", "rebuffer50329",
  "rebuffer50330", "rebuffer50331", "rebuffer50332", "rebuffer50334", "rebuffer50335", "rebuffer50336",
  "rebuffer50337", "rebuffer50347", "rebuffer50349", "rebuffer52807", "rebuffer52808", "rebuffer52809",
  "rebuffer52810", "rebuffer52811", "rebuffer52812", "rebuffer52830", "rebuffer52831", "rebuffer52832",
  "rebuffer52833", "remap52689", "remap53342", "remap53346", "remap53347", "remap53357",
  "remap54427", "remap54428", "remap54468", "remap54469", "remap54512",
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
max = 195

[[goal]]
figure = "cells_removed"
max = 341

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 784
