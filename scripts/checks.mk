# Project checks beside sign-off

include tools/four_state.mk

# The top's layout and sign-off run that the checks read: release 1.0's unless given
CHECK_TOP_RESULTS ?= $(TOP_RESULTS)
CHECK_TOP_SIGNOFF ?= build/signoff/sse_top$(GRADE_SUFFIX)

# The top's design description, whose RTL the four-state check simulates and whose packages and
# testbench the idle power check runs, for example sse_top_eco2 for ECO 2's patched copy
CHECK_DESIGN ?= sse_top
check_design_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(1)))' \
                       designs/$(CHECK_DESIGN).json)

# The checks' work folders lie under CHECK_BUILD, so that the checks of another layout keep theirs apart.
CHECK_BUILD ?= build

# The kit's cell Liberty files of one corner (SS, TT or FF), in every flavour
# The fast RVT view of SIMPLE lies there under two names, and the older one is taken, as in flat timing.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
             $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))

.PHONY: scan-shift scan-shift-top four-state idle-power

# Scan shift
# Another level takes its netlists, chain lists, clocks and macro models, for example the top with
# SCAN_SHIFT_NETLISTS="TOP.v TILE.v", SCAN_SHIFT_CHAINS="sse_top=... sse_tile=...",
# SCAN_SHIFT_CLOCKS="core_clk fab_clk" and SCAN_SHIFT_MODELS set to the SRAM's model.
SCAN_SHIFT_TOP ?= sse_tile
SCAN_SHIFT_RESULTS ?= $(TILE_RESULTS)
SCAN_SHIFT_NETLISTS ?= $(firstword $(wildcard $(SCAN_SHIFT_RESULTS)/6_final.v) $(SCAN_SHIFT_RESULTS)/3_3_detail_place.v)
SCAN_SHIFT_CHAINS ?= sse_tile=$(SCAN_SHIFT_RESULTS)/scan_chains.txt
SCAN_SHIFT_CLOCKS ?= core_clk
SCAN_SHIFT_MODELS ?=
SCAN_SHIFT_WORK ?= $(CHECK_BUILD)/scan_shift/$(SCAN_SHIFT_TOP)$(GRADE_SUFFIX)
SCAN_SHIFT_LIB_DIR := $(KIT_LIB_DIR)
SCAN_SHIFT_LIBS := $(call kit_libs,SS)

scan-shift:
	@test -n "$(SCAN_SHIFT_LIBS)" || { echo "FAIL: no Liberty files in $(SCAN_SHIFT_LIB_DIR)"; exit 1; }
	@python3 scripts/scan_shift/scan_shift.py --top $(SCAN_SHIFT_TOP) --work $(SCAN_SHIFT_WORK) \
	  --verilate "$(SIMULATOR_VERILATE)" --threads $(THREADS) $(addprefix --netlist ,$(SCAN_SHIFT_NETLISTS)) $(addprefix --chains ,$(SCAN_SHIFT_CHAINS)) \
	  $(addprefix --clock ,$(SCAN_SHIFT_CLOCKS)) $(addprefix --model ,$(SCAN_SHIFT_MODELS)) \
	  $(addprefix --liberty ,$(SCAN_SHIFT_LIBS))

# The top's chains through its own registers and the eight tiles, on the routed netlists
scan-shift-top:
	$(MAKE) scan-shift SCAN_SHIFT_TOP=sse_top SCAN_SHIFT_WORK=$(CHECK_BUILD)/scan_shift/sse_top$(GRADE_SUFFIX) \
	  SCAN_SHIFT_NETLISTS="$(CHECK_TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v" \
	  SCAN_SHIFT_CHAINS="sse_top=$(CHECK_TOP_RESULTS)/scan_chains.txt \
	    sse_tile=$(TILE_RESULTS)/scan_chains.txt" \
	  SCAN_SHIFT_CLOCKS="core_clk fab_clk" \
	  SCAN_SHIFT_MODELS=$(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v

# Four-state reset
# The clock gate's model is the bench's, and the SRAM's the kit's, read where it lies.
FOUR_STATE_WORK ?= $(CHECK_BUILD)/four_state$(GRADE_SUFFIX)
FOUR_STATE_RTL ?= $(call check_design_files,design["files"])
FOUR_STATE_FILES := $(FOUR_STATE_RTL) $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v \
                    tb/models/ICGx2_ASAP7_75t_R.v scripts/four_state/four_state_tb.sv

four-state:
	@mkdir -p $(FOUR_STATE_WORK)
	@for file in $(FOUR_STATE_FILES); do test -f $$file || { echo "FAIL: no file $$file"; exit 1; }; done
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_WORK)/files.f
	@start=$$(date +%s.%N); \
	  { $(call four_state_sim,$(FOUR_STATE_WORK)/files.f,four_state_tb,$(FOUR_STATE_WORK)/four_state.log,+period_ns=$(GRADE_PERIOD_NS)); }; \
	  status=$$?; \
	  grep -E 'core period|unknown outputs| is |error|FOUR-STATE' $(FOUR_STATE_WORK)/four_state.log | head -40; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f s\n", end - start }'; \
	  test $$status -eq 0 && grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_WORK)/four_state.log

# Idle power
# The top's netlist with every tile as the tile's netlist, the bench's workload run, and the power of
# the activity of its idle and load windows. For the routed top, set
# IDLE_POWER_TOP_NETLIST=$(CHECK_TOP_RESULTS)/6_final.v.
IDLE_POWER_TOP_NETLIST ?= build/flow/sse_top$(GRADE_SUFFIX)/results/1_synth.v
IDLE_POWER_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
IDLE_POWER_CORNERS ?= slow typical fast

# Routed parasitics when the top's netlist is the routed one: the top's own, and the tile's at each of
# its instances. The tile's alone would leave its port nets cut off from their loads in the top. The
# kit has a single RC set, so the top's one SPEF serves every corner.
IDLE_POWER_TOP_SPEF ?= $(if $(filter %/6_final.v,$(IDLE_POWER_TOP_NETLIST)),$(IDLE_POWER_TOP_NETLIST:.v=.spef))
IDLE_POWER_TILE_SPEF_slow ?= $(TILE_RESULTS)/sse_tile_slow.spef
IDLE_POWER_TILE_SPEF_typical ?= $(TILE_RESULTS)/sse_tile_typical.spef
IDLE_POWER_TILE_SPEF_fast ?= $(TILE_RESULTS)/sse_tile_fast.spef
IDLE_POWER_PERIOD_NS ?= $(GRADE_PERIOD_NS)
IDLE_POWER_LIMIT_PCT ?= 15
IDLE_POWER_MIN_ANNOTATED_PCT ?= 99
IDLE_POWER_IDLE_RUN ?= +test=workload
IDLE_POWER_LOAD_RUN ?= +test=workload
IDLE_POWER_IDLE_FIGURES ?= idle_start_ns,idle_end_ns
IDLE_POWER_LOAD_FIGURES ?= load_start_ns,load_end_ns
IDLE_POWER_WORK ?= $(CHECK_BUILD)/idle_power/$(basename $(notdir $(IDLE_POWER_TOP_NETLIST)))$(GRADE_SUFFIX)
IDLE_POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
IDLE_POWER_BENCH ?= $(call check_design_files,[name for name in design["files"] if name.endswith("_pkg.sv")] + design["bench"]["files"])
idle_power_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
idle_power_libs = $(call kit_libs,$(call idle_power_code,$(1)))

idle-power:
	@$(foreach corner,$(IDLE_POWER_CORNERS),test -n "$(call idle_power_libs,$(corner))" \
	  || { echo "FAIL: no Liberty files for the $(corner) corner"; exit 1; };)
	@python3 scripts/idle_power/idle_power.py --top sse_top --work $(IDLE_POWER_WORK) --threads $(THREADS) \
	  --verilate "$(SIMULATOR_VERILATE)" --timing-shell "$(TIMING_SHELL)" \
	  --netlist $(IDLE_POWER_TOP_NETLIST) --netlist $(IDLE_POWER_TILE_NETLIST) \
	  --model tb/models/ICGx2_ASAP7_75t_R.v --sram-model $(IDLE_POWER_PLATFORM)/verilog/fakeram7_256x256.v \
	  $(addprefix --bench ,$(IDLE_POWER_BENCH)) --bench-top sse_top_tb --scope sse_top_tb/dut \
	  $(addprefix --cell-liberty ,$(call idle_power_libs,typical)) \
	  $(foreach corner,$(IDLE_POWER_CORNERS),$(addprefix --liberty $(corner)=,$(call idle_power_libs,$(corner)))) \
	  --macro-liberty $(IDLE_POWER_PLATFORM)/lib/NLDM/fakeram7_256x256.lib --macro fakeram7_256x256 \
	  $(if $(IDLE_POWER_TOP_SPEF),$(foreach corner,$(IDLE_POWER_CORNERS),--spef $(corner)=$(IDLE_POWER_TOP_SPEF) \
	    --block-spef $(corner)=$(IDLE_POWER_TILE_SPEF_$(corner)))) --block-module sse_tile \
	  --sdc constraints/sse_top.sdc --mode func \
	  --idle-run "$(IDLE_POWER_IDLE_RUN)" --load-run "$(IDLE_POWER_LOAD_RUN)" \
	  --idle-figures $(IDLE_POWER_IDLE_FIGURES) --load-figures $(IDLE_POWER_LOAD_FIGURES) \
	  --period-ns $(IDLE_POWER_PERIOD_NS) --limit-pct $(IDLE_POWER_LIMIT_PCT) --min-annotated-pct $(IDLE_POWER_MIN_ANNOTATED_PCT)

.PHONY: flat-timing vt-share top-floorplan-check

# Flat timing
# One session for each corner and mode, on the levels' sign-off layouts and parasitics: each tile
# read as its netlist with its SPEF at every instance, the SRAM by its typical view. FLAT_DESIGN=sse_tile
# times the tile alone. NO_TOP_SPEF=1 leaves the top's own nets without parasitics, as before it is
# routed, and never passes. The clock's arrival at every register and SRAM is reported at SS func.
FLAT_DESIGN ?= sse_top
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_TILE_SIGNOFF ?= build/signoff/sse_tile$(GRADE_SUFFIX)
FLAT_TOP_SIGNOFF ?= $(CHECK_TOP_SIGNOFF)
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF_slow ?= $(FLAT_TILE_SIGNOFF)/parasitics/SS.spef
FLAT_TILE_SPEF_fast ?= $(FLAT_TILE_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef
FLAT_SRAM_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
FLAT_SDC ?= constraints/$(FLAT_DESIGN).sdc
FLAT_CLOCK ?= $(if $(filter sse_tile,$(FLAT_DESIGN)),none,core_clk)
FLAT_WORK ?= $(CHECK_BUILD)/scripts/flat-timing$(GRADE_SUFFIX)
NO_TOP_SPEF ?= 0

ifeq ($(FLAT_DESIGN),sse_tile)
flat_session = NETLISTS="$(FLAT_TILE_NETLIST)" SPEF_FILE=$(FLAT_TILE_SPEF_$(1)) NO_TOP_SPEF=0 BLOCK_SPEFS=none \
               MACRO_LIBERTY=none
else
flat_session = NETLISTS="$(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)" SPEF_FILE=$(FLAT_TOP_SPEF_$(1)) \
               NO_TOP_SPEF=$(NO_TOP_SPEF) BLOCK_SPEFS=sse_tile=$(FLAT_TILE_SPEF_$(1)) MACRO_LIBERTY=$(FLAT_SRAM_LIBERTY)
endif

# flat_run CORNER,MODE: one session, its summary, and status=1 unless it passed
flat_run = env $(call flat_session,$(1)) DESIGN=$(FLAT_DESIGN) CORNER=$(1) SDC_MODE=$(2) \
	  SDC_FILE=$(FLAT_SDC) CLOCK_ARRIVAL=$(if $(filter slow-func,$(1)-$(2)),$(FLAT_CLOCK),none) \
	  REPORT_DIR=$(FLAT_WORK)/$(FLAT_DESIGN)-$(1)-$(2) \
	  $(TIMING_SHELL) scripts/flat_timing.tcl \
	  > $(FLAT_WORK)/$(FLAT_DESIGN)-$(1)-$(2).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE|arrival|macro clock|FLAT-TIMING)|^-- .*done' $(FLAT_WORK)/$(FLAT_DESIGN)-$(1)-$(2).log; \
	grep -q '^FLAT-TIMING ' $(FLAT_WORK)/$(FLAT_DESIGN)-$(1)-$(2).log || tail -3 $(FLAT_WORK)/$(FLAT_DESIGN)-$(1)-$(2).log;

flat-timing:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_run,$(corner),$(mode)))) \
	exit $$status

# Vt share
# Standard cells by threshold flavour in each level's final netlist (or DEF), and in the whole design
VT_TILE ?= $(TILE_RESULTS)/6_final.v
VT_TOP ?= $(firstword $(wildcard $(CHECK_TOP_RESULTS)/6_final.v) $(CHECK_TOP_RESULTS)/3_3_detail_place.v)
VT_LIMIT ?= 25

vt-share:
	python3 scripts/vt_share.py --level sse_tile=$(VT_TILE) --level sse_top=$(VT_TOP) \
	  --macro fakeram7_256x256 --limit $(VT_LIMIT)

# Floorplan of the top
# Tiles and SRAMs of the top's final (else placed) DEF against the plan, with the tile's own DEF and LEF
TOP_FLOORPLAN_DEF ?= $(firstword $(wildcard $(CHECK_TOP_RESULTS)/6_final.def) $(CHECK_TOP_RESULTS)/3_3_detail_place.def)
TOP_FLOORPLAN_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
TOP_FLOORPLAN_TILE_LEF ?= $(TILE_RESULTS)/sse_tile.lef
TOP_FLOORPLAN_LOG ?= $(CHECK_BUILD)/scripts/top_floorplan$(GRADE_SUFFIX).log

top-floorplan-check:
	@mkdir -p $(dir $(TOP_FLOORPLAN_LOG))
	@TOP_DEF=$(TOP_FLOORPLAN_DEF) TILE_DEF=$(TOP_FLOORPLAN_TILE_DEF) TILE_LEF=$(TOP_FLOORPLAN_TILE_LEF) \
	  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/top_floorplan.tcl > $(TOP_FLOORPLAN_LOG) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|TOP-FLOORPLAN)|Error' $(TOP_FLOORPLAN_LOG); \
	  test $$status -eq 0 && grep -qx 'TOP-FLOORPLAN PASS' $(TOP_FLOORPLAN_LOG)

# ECO timing
# The targets that timing ECO 1 met and every later top keeps, on the top's sign-off run at SS and FF
# in the functional mode: hold at every SRAM input at FF, and the exchange-in port registers' clock
# against the register that the port budgets count from.
ECO_TIMING_SIGNOFF ?= $(CHECK_TOP_SIGNOFF)
ECO_TIMING_CORNERS ?= slow fast
ECO_TIMING_WORK ?= $(CHECK_BUILD)/scripts/eco-timing$(GRADE_SUFFIX)
ECO_SRAM_HOLD_TARGET ?= 10
ECO_EXCHANGE_IN_TOLERANCE ?= 30
eco_timing_code = $(if $(filter slow,$(1)),SS,FF)

.PHONY: eco-timing
eco-timing:
	@mkdir -p $(ECO_TIMING_WORK)
	@status=0; $(foreach corner,$(ECO_TIMING_CORNERS),\
	  CORNER=$(corner) SIGNOFF_RUN=$(ECO_TIMING_SIGNOFF) SDC_FILE=constraints/sse_top.sdc \
	  CELL_LIBERTY="$(call kit_libs,$(call eco_timing_code,$(corner)))" \
	  MACRO_LIBERTY="$(TILE_RESULTS)/sse_tile_$(corner).lib $(KIT_LIB_DIR)/fakeram7_256x256.lib" \
	  SRAM_HOLD_TARGET=$(ECO_SRAM_HOLD_TARGET) EXCHANGE_IN_TOLERANCE=$(ECO_EXCHANGE_IN_TOLERANCE) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/eco_timing.tcl \
	    > $(ECO_TIMING_WORK)/$(corner).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ECO-TIMING|SRAM|u_|reference)' $(ECO_TIMING_WORK)/$(corner).log; \
	  grep -q '^ECO-TIMING PASS' $(ECO_TIMING_WORK)/$(corner).log || status=1;) \
	exit $$status

# Abstracts of the two speed grades
# The f1100 grade is a drop-in part, so each level's LEF must give the 1.0 GHz grade's outline and
# pins. Obstructions may differ. The top's is that of its last ECO built, unless given.
GRADE_ABSTRACT_TILE ?= build/flow/sse_tile/results/sse_tile.lef
GRADE_ABSTRACT_TILE_F1100 ?= build/flow/sse_tile_f1100/results/sse_tile.lef
GRADE_ABSTRACT_TOP ?= $(firstword $(wildcard $(foreach stage,eco2 eco1,build/flow/sse_top/$(stage)/results/sse_top.lef)) \
                        build/flow/sse_top/layout/results/sse_top.lef)
GRADE_ABSTRACT_TOP_F1100 ?= $(firstword $(wildcard $(foreach stage,eco2 eco1,build/flow/sse_top_f1100/$(stage)/results/sse_top.lef)) \
                              build/flow/sse_top_f1100/layout/results/sse_top.lef)

.PHONY: grade-abstracts
grade-abstracts:
	@python3 scripts/grade_abstracts.py --level sse_tile $(GRADE_ABSTRACT_TILE) $(GRADE_ABSTRACT_TILE_F1100) \
	  --level sse_top $(GRADE_ABSTRACT_TOP) $(GRADE_ABSTRACT_TOP_F1100)
