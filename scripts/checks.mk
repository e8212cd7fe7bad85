# The project's own checks beside sign-off
#   make scan-shift     a pattern through every scan chain of the tile's routed, else placed, netlist
#   make four-state     the top's RTL reset from X in four states, each reset alone and both together

include tools/four_state.mk

.PHONY: scan-shift four-state

# Scan shift
# Another level takes its netlists, chain lists, clocks and macro models, for example the top with
# SCAN_SHIFT_NETLISTS="TOP.v TILE.v", SCAN_SHIFT_CHAINS="sse_top=... sse_tile=...",
# SCAN_SHIFT_CLOCKS="core_clk fab_clk" and SCAN_SHIFT_MODELS set to the SRAM's model.
SCAN_SHIFT_TOP ?= sse_tile
SCAN_SHIFT_RESULTS ?= build/flow/sse_tile/results
SCAN_SHIFT_NETLISTS ?= $(firstword $(wildcard $(SCAN_SHIFT_RESULTS)/6_final.v) $(SCAN_SHIFT_RESULTS)/3_3_detail_place.v)
SCAN_SHIFT_CHAINS ?= sse_tile=$(SCAN_SHIFT_RESULTS)/scan_chains.txt
SCAN_SHIFT_CLOCKS ?= core_clk
SCAN_SHIFT_MODELS ?=
SCAN_SHIFT_WORK ?= build/scan_shift/$(SCAN_SHIFT_TOP)
SCAN_SHIFT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SHIFT_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
                     $(wildcard $(SCAN_SHIFT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

scan-shift:
	@test -n "$(SCAN_SHIFT_LIBS)" || { echo "FAIL: no Liberty files in $(SCAN_SHIFT_LIB_DIR)"; exit 1; }
	@python3 scripts/scan_shift/scan_shift.py --top $(SCAN_SHIFT_TOP) --work $(SCAN_SHIFT_WORK) \
	  --threads $(THREADS) $(addprefix --netlist ,$(SCAN_SHIFT_NETLISTS)) $(addprefix --chains ,$(SCAN_SHIFT_CHAINS)) \
	  $(addprefix --clock ,$(SCAN_SHIFT_CLOCKS)) $(addprefix --model ,$(SCAN_SHIFT_MODELS)) \
	  $(addprefix --liberty ,$(SCAN_SHIFT_LIBS))

# Four-state reset
# The clock gate's model is the bench's, and the SRAM's the kit's, read where it lies.
FOUR_STATE_WORK ?= build/four_state
FOUR_STATE_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    designs/sse_top.json)
FOUR_STATE_FILES := $(FOUR_STATE_RTL) $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v \
                    tb/models/ICGx2_ASAP7_75t_R.v scripts/four_state/four_state_tb.sv

four-state:
	@mkdir -p $(FOUR_STATE_WORK)
	@for file in $(FOUR_STATE_FILES); do test -f $$file || { echo "FAIL: no file $$file"; exit 1; }; done
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_WORK)/files.f
	@start=$$(date +%s.%N); \
	  { $(call four_state_sim,$(FOUR_STATE_WORK)/files.f,four_state_tb,$(FOUR_STATE_WORK)/four_state.log); }; \
	  status=$$?; \
	  grep -E 'unknown outputs| is |error|FOUR-STATE' $(FOUR_STATE_WORK)/four_state.log | head -40; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f s\n", end - start }'; \
	  test $$status -eq 0 && grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_WORK)/four_state.log
