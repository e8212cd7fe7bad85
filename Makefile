# Anthracite-SSE: synthesis and layout of sse_tile and sse_top, and their checks
#
#   make tile-place          sse_tile from synthesis to placed timing
#   make top-synth           sse_top's own logic, with the tile as a black box
#   make ci-tile-place       the tile through placement, with the floorplan check
#   make ci-equivalence          placed tile netlist against the RTL, scan held off
#   make ci-early            sign-off's early checks on both levels
#
# A stage reruns when the hash of its inputs and settings changes, not when a date does.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
-include tb/bench.mk
.DEFAULT_GOAL := tile-place

DESIGN ?= sse_tile
-include flow/$(DESIGN).mk

BUILD := build/flow
WORK := $(BUILD)/$(DESIGN)
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
LOGS := $(WORK)/logs
STAMPS := $(WORK)/stamps
export DESIGN
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SDC_FILE := constraints/$(DESIGN).sdc
export SDC_MODE := flow

DESIGN_JSON := designs/$(DESIGN).json
DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
LAYOUT_COMMON := flow/common.tcl $(LAYOUT_HOOK) $(SDC_FILE)

# stamp SETTINGS: hash the prerequisites and settings, and touch the stamp only if that changed
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(1))' '$(TOOL_VERSIONS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F) changed"; fi
endef

settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: FORCE tile-place top-synth synth place timing picture check-floorplan equivalence early \
        ci-tile-place ci-equivalence ci-early clean-flow

# Levels
tile-place:
	$(MAKE) DESIGN=sse_tile timing picture

top-synth:
	$(MAKE) DESIGN=sse_top synth

# Synthesis
$(WORK)/files.txt: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(DESIGN_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/synth: $(DESIGN_FILES) $(WORK)/files.txt $(SDC_FILE) $(SYNTHESIS_SCRIPT) FORCE
	$(call stamp,$(call settings,SYNTH_BLACKBOXES))

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(call synthesize,$(DESIGN),$(RESULTS),$(REPORTS),$(SDC_FILE),$(WORK)/files.txt,$(SYNTH_BLACKBOXES),$(LOGS)/1_synth.log)
	@grep -E 'FLOW-040' $(LOGS)/1_synth.log

synth: $(RESULTS)/1_synth.v

# Floorplan
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PIN_LAYER PIN_EDGE PIN_SPACING_TRACKS \
                      TAP_CELL TAP_DISTANCE

$(STAMPS)/floorplan: $(RESULTS)/1_synth.v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,$(FLOORPLAN_SETTINGS)))

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(call layout_stage,floorplan,$(LOGS)/2_1_floorplan.log)

# Power grid
GRID_SETTINGS := GRID_STRAP_PITCH GRID_M5_WIDTH GRID_M6_WIDTH

$(STAMPS)/power_grid: $(RESULTS)/2_1_floorplan.odb flow/power_grid.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,$(GRID_SETTINGS)))

$(RESULTS)/2_2_power_grid.odb: $(STAMPS)/power_grid
	$(call layout_stage,power_grid,$(LOGS)/2_2_power_grid.log)

# Scan flop swap
$(STAMPS)/scan_swap: $(RESULTS)/2_2_power_grid.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,SCAN_ENABLE))

$(RESULTS)/2_3_scan_swap.odb: $(STAMPS)/scan_swap
	$(call layout_stage,scan_swap,$(LOGS)/2_3_scan_swap.log)

# Global placement
PLACE_SETTINGS := PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(STAMPS)/global_place: $(RESULTS)/2_3_scan_swap.odb flow/global_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,$(PLACE_SETTINGS)))

$(RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place
	$(call layout_stage,global_place,$(LOGS)/3_1_global_place.log)

# Scan stitching
SCAN_SETTINGS := SCAN_CHAINS SCAN_FIRST_PORT SCAN_ENABLE SCAN_IN SCAN_OUT

$(STAMPS)/scan_stitch: $(RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,$(SCAN_SETTINGS)))

$(RESULTS)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout_stage,scan_stitch,$(LOGS)/3_2_scan_stitch.log)

# Detailed placement
$(STAMPS)/detail_place: $(RESULTS)/3_2_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(RESULTS)/3_3_detail_place.odb: $(STAMPS)/detail_place
	$(call layout_stage,detail_place,$(LOGS)/3_3_detail_place.log)

$(RESULTS)/3_3_detail_place.def $(RESULTS)/3_3_detail_place.v: $(RESULTS)/3_3_detail_place.odb

place: $(RESULTS)/3_3_detail_place.odb

# Placed timing at the slow corner
$(STAMPS)/timing: $(RESULTS)/3_3_detail_place.odb flow/timing.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(REPORTS)/3_timing.txt: $(STAMPS)/timing
	$(call layout_stage,timing,$(LOGS)/3_4_timing.log)
	@head -3 $@

timing: $(REPORTS)/3_timing.txt

# Picture of the placed design
PICTURE := runs/$(DESIGN)_placed.png

$(STAMPS)/picture: $(RESULTS)/3_3_detail_place.def flow/picture.tcl FORCE
	$(call stamp)

$(PICTURE): $(STAMPS)/picture
	DEF_FILE=$(RESULTS)/3_3_detail_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

picture: $(PICTURE)

# Floorplan and scan targets held against the placed design
check-floorplan: $(RESULTS)/3_3_detail_place.def
	DEF_FILE=$(RESULTS)/3_3_detail_place.def CHAINS_FILE=$(RESULTS)/scan_chains.txt \
	  openroad -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan|Error' $(LOGS)/check_floorplan.log; exit $$status

# Equivalence of the placed netlist with the RTL
equivalence: $(RESULTS)/3_3_detail_place.odb $(RESULTS)/1_synth.v
	$(call equivalence,$(DESIGN),$(DESIGN_FILES),$(RESULTS)/3_3_detail_place.odb,$(RESULTS)/synth_stages,core_clk,$(WORK)/eqcheck)

# Sign-off's early checks on what was built last
early:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(EARLY_VIEW) --out $(BUILD)/signoff/$(DESIGN).early

# CI
ci-tile-place:
	$(MAKE) DESIGN=sse_tile timing check-floorplan

ci-equivalence: ci-tile-place
	$(MAKE) DESIGN=sse_tile equivalence

ci-early: ci-tile-place
	$(MAKE) DESIGN=sse_top synth
	$(MAKE) DESIGN=sse_tile early EARLY_VIEW=$(BUILD)/sse_tile/results/3_3_detail_place.def
	$(MAKE) DESIGN=sse_top early EARLY_VIEW=$(BUILD)/sse_top/results/1_synth.v

clean-flow:
	rm -rf $(WORK)

# The README's test command: sign-off's function checks on both levels, the tile through
# placement with the floorplan check, equivalence of the placed tile, and early sign-off
ci: ci-function ci-tile-place ci-equivalence ci-early

ci-function:
	signoff run signoff/sse_tile.toml --only lock,design,bench,mutants -j $(THREADS) --out build/ci/sse_tile.function
	signoff run signoff/sse_top.toml --only lock,design,bench,mutants -j $(THREADS) --out build/ci/sse_top.function
	$(MAKE) -f tb/bench.mk bench-model
