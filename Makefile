# Synthesis and layout of sse_tile and sse_top, with their sign-off and checks

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# Speed grade: empty for the 1.0 GHz grade and f1100 for the 1.1 GHz grade, the same block with the
# core clock at 909 ps. One set of flow scripts builds both: each grade builds in folders of its own,
# named with the grade after the level, and the constraints take the core clock's period from GRADE.
# The benches run at the period that the grade's design description gives.
GRADE ?=
ifneq ($(filter-out f1100,$(GRADE)),)
$(error GRADE must be empty or f1100, not $(GRADE))
endif
export GRADE
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
                     designs/sse_top$(GRADE_SUFFIX).json)

# Layout results of both levels, which the top's stages and the checks read
TILE_RESULTS := build/flow/sse_tile$(GRADE_SUFFIX)/results
TOP_RESULTS := build/flow/sse_top$(GRADE_SUFFIX)/layout/results
ECO1_RESULTS := build/flow/sse_top$(GRADE_SUFFIX)/eco1/results
ECO2_RESULTS := build/flow/sse_top$(GRADE_SUFFIX)/eco2/results

include tools/tools.mk
include scripts/checks.mk
include flow/handoff.mk
-include tb/bench.mk
include eco/eco2.mk
.DEFAULT_GOAL := tile-place

# The kit's views that every level streams into its GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELL_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
GDS_CELL_FILES = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

DESIGN ?= sse_tile

# Pins shared by the speed grades
# Either grade must fit the same place in a chip, so the f1100 grade's floorplans take each level's
# pins from the 1.0 GHz grade's floorplan of that level, which writes them as place_pin commands
# (flow/pins.tcl). The top's 1.0 GHz floorplan stands on the 1.0 GHz tile's views, which
# BASE_PINS_NEEDS_sse_top builds first. PIN_PLACEMENT is empty in the 1.0 GHz grade, also in a make
# that an f1100 build starts.
BASE_PINS_sse_tile := build/flow/sse_tile/results/pins.tcl
BASE_PINS_sse_top := build/flow/sse_top/layout/results/pins.tcl
BASE_PINS_NEEDS_sse_top := tile-views
export PIN_PLACEMENT := $(if $(GRADE),$(BASE_PINS_$(DESIGN)))
ifneq ($(PIN_PLACEMENT),)
$(PIN_PLACEMENT): FORCE
	$(foreach target,$(BASE_PINS_NEEDS_$(DESIGN)),$(MAKE) --no-print-directory GRADE= $(target) &&) \
	  $(MAKE) --no-print-directory GRADE= DESIGN=$(DESIGN) $@
endif

# The design's sources, which a level's fragment may name in its own rules
DESIGN_JSON := designs/$(DESIGN).json
DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

-include flow/$(DESIGN).mk

BUILD := build/flow
WORK := $(BUILD)/$(DESIGN)$(GRADE_SUFFIX)
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
LOGS := $(WORK)/logs
STAMPS := $(WORK)/stamps
export DESIGN
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SDC_FILE := constraints/$(DESIGN).sdc
export SDC_MODE := flow

LAYOUT_COMMON := flow/common.tcl $(LAYOUT_HOOK) $(SDC_FILE)

# stamp SETTINGS: hash the prerequisites and settings, and touch the stamp only if that changed
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(1))' '$(TOOL_VERSIONS)'; } \
	  | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "inputs of $(@F) changed"; fi
endef

settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: FORCE tile-place tile-route tile-views tile-clock top-synth top-place top-route top-eco1 top-eco2 signoff signoff-superseded \
        project-checks synth place timing cts global_route gds \
        views clock-check picture check-floorplan equivalence early ci-tile-place ci-equivalence ci-early ci-function-sse_tile ci-function-sse_top ci-reset-sweeps clean-flow \
        ci-early-f1100 ci-bench-sse_tile_f1100 ci-bench-sse_top_f1100 ci-bench-sse_top_eco2

# Levels
tile-place:
	$(MAKE) DESIGN=sse_tile timing picture

tile-route:
	$(MAKE) DESIGN=sse_tile gds

tile-views:
	$(MAKE) DESIGN=sse_tile views

tile-clock:
	$(MAKE) DESIGN=sse_tile clock-check

top-synth:
	$(MAKE) DESIGN=sse_top synth

top-place: tile-views
	$(MAKE) DESIGN=sse_top timing picture

top-route: tile-views
	$(MAKE) DESIGN=sse_top gds picture-routed

top-eco1: top-route
	$(MAKE) DESIGN=sse_top eco1-gds

top-eco2: top-eco1
	$(MAKE) DESIGN=sse_top eco2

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

synth: $(RESULTS)/1_synth.v

# The stages below are the tile's; the top's own stand in flow/sse_top.mk.
ifeq ($(DESIGN),sse_tile)

# Floorplan
FLOORPLAN_SETTINGS := CORE_ROWS CORE_SITES CORE_MARGIN CORE_UTILIZATION LAYOUT_GROWTH PIN_LAYER PIN_EDGE PIN_SPACING_TRACKS \
                      TAP_CELL TAP_DISTANCE

$(STAMPS)/floorplan: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(PIN_PLACEMENT) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,$(FLOORPLAN_SETTINGS)))

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(call layout_stage,floorplan,$(LOGS)/2_1_floorplan.log)

$(RESULTS)/pins.tcl: $(RESULTS)/2_1_floorplan.odb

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

$(STAMPS)/scan_stitch: $(RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_chains.tcl $(LAYOUT_COMMON) FORCE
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

# Clock tree, then repair of setup at the slow corner and of hold at the fast one
CTS_SETTINGS := CTS_WIRE_LAYER CTS_BUFFER CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN

$(STAMPS)/cts: $(RESULTS)/3_3_detail_place.odb flow/cts.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,$(CTS_SETTINGS)))

$(RESULTS)/4_1_cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts,$(LOGS)/4_1_cts.log)

cts: $(RESULTS)/4_1_cts.odb

# Global route, with repair on its wires; it stops on overflow or on timing far off
GLOBAL_ROUTE_SETTINGS := $(CTS_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SETUP_FLOOR ROUTE_HOLD_FLOOR

$(STAMPS)/global_route: $(RESULTS)/4_1_cts.odb flow/global_route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,$(GLOBAL_ROUTE_SETTINGS)))

$(RESULTS)/5_1_global_route.odb: $(STAMPS)/global_route
	$(call layout_stage,global_route,$(LOGS)/5_1_global_route.log)
	@head -2 $(REPORTS)/5_global_route.txt

global_route: $(RESULTS)/5_1_global_route.odb

# Detailed route, the one step that takes more threads; run it alone
$(STAMPS)/detail_route: $(RESULTS)/5_1_global_route.odb flow/detail_route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,CTS_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS))

$(RESULTS)/5_2_detail_route.odb: $(STAMPS)/detail_route
	$(call layout_stage,detail_route,$(LOGS)/5_2_detail_route.log)

# Filler cells
$(STAMPS)/fill: $(RESULTS)/5_2_detail_route.odb flow/fill.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(call settings,FILL_CELLS))

$(RESULTS)/5_3_fill.odb: $(STAMPS)/fill
	$(call layout_stage,fill,$(LOGS)/5_3_fill.log)

# Final database, DEF, netlist and abstract, with extracted timing
$(STAMPS)/final: $(RESULTS)/5_3_fill.odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(call layout_stage,final,$(LOGS)/6_final.log)
	@head -1 $(REPORTS)/6_final.txt

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/$(DESIGN).lef: $(RESULTS)/6_final.odb

# GDS merged with KLayout
$(STAMPS)/gds: $(RESULTS)/6_final.def flow/stream_gds.py $(GDS_TECH_FILE) $(GDS_LEF_FILES) $(GDS_FILES) FORCE
	$(call stamp)

$(RESULTS)/6_final.gds: $(STAMPS)/gds
	klayout -zz -r flow/stream_gds.py -rd def_file=$(RESULTS)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(GDS_TECH_FILE) -rd lef_files="$(GDS_LEF_FILES)" -rd gds_files="$(GDS_FILES)" -rd black_boxes="" \
	  > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@tail -1 $(LOGS)/6_gds.log

gds: $(RESULTS)/6_final.gds

# Hand-off views: a timing view and parasitics for each corner, each in a session of its own
VIEW_CORNERS := slow typical fast
VIEWS := $(RESULTS)/$(DESIGN).lef $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
         $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/$(DESIGN)_$(corner).lib $(RESULTS)/$(DESIGN)_$(corner).spef)

$(STAMPS)/views: $(RESULTS)/6_final.odb flow/views.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(RESULTS)/$(DESIGN)_%.lib $(RESULTS)/$(DESIGN)_%.spef: $(STAMPS)/views
	SDC_NO_DRIVERS=1 CORNER=$* $(call layout_stage,views,$(LOGS)/6_views_$*.log)

views: $(VIEWS)

# Clock insertion delay and skew of the routed design at the slow corner. The report is one of the
# tile's views: the top's tree takes the tile's mean insertion from it.
CLOCK_REPORT := $(REPORTS)/clock_check.txt

$(STAMPS)/clock_check: $(RESULTS)/6_final.def $(RESULTS)/$(DESIGN)_slow.spef scripts/clock_insertion.tcl \
                       scripts/check_procs.tcl $(SDC_FILE) FORCE
	$(call stamp,$(call settings,CLOCK_SKEW_LIMIT))

$(CLOCK_REPORT): $(STAMPS)/clock_check
	@mkdir -p $(@D) $(LOGS)
	DEF_FILE=$(RESULTS)/6_final.def SPEF_FILE=$(RESULTS)/$(DESIGN)_slow.spef SDC_MODE=func \
	  CLOCK=core_clk SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(TIMING_SHELL) scripts/clock_insertion.tcl > $(LOGS)/clock_check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|clock|registers|insertion|skew)|Error' $(LOGS)/clock_check.log; exit 1; }
	grep -E '^(PASS|FAIL|clock|registers|insertion|skew)' $(LOGS)/clock_check.log > $@

views: $(CLOCK_REPORT)

clock-check: $(CLOCK_REPORT)
	@cat $<

# Picture of the placed design
PICTURE := runs/$(DESIGN)$(GRADE_SUFFIX)_placed.png

$(STAMPS)/picture: $(RESULTS)/3_3_detail_place.def flow/picture.tcl FORCE
	$(call stamp)

$(PICTURE): $(STAMPS)/picture
	DEF_FILE=$(RESULTS)/3_3_detail_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

picture: $(PICTURE)

# Floorplan and scan targets held against the placed design, or against CHECK_FLOORPLAN_DEF
CHECK_FLOORPLAN_DEF ?= $(RESULTS)/3_3_detail_place.def
check-floorplan: $(CHECK_FLOORPLAN_DEF)
	DEF_FILE=$(CHECK_FLOORPLAN_DEF) CHAINS_FILE=$(RESULTS)/scan_chains.txt \
	  openroad -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan|Error' $(LOGS)/check_floorplan.log; exit $$status

# Equivalence of the placed netlist with the RTL
equivalence: $(RESULTS)/3_3_detail_place.odb $(RESULTS)/1_synth.v
	$(call equivalence,$(DESIGN),$(DESIGN_FILES),$(RESULTS)/3_3_detail_place.odb,$(RESULTS)/synth_stages,core_clk,$(WORK)/equivalence)

endif

# Sign-off's early checks on what was built last
early:
	signoff run signoff/$(DESIGN)$(GRADE_SUFFIX).toml -j $(THREADS) --early $(EARLY_VIEW) \
	  --out $(BUILD)/signoff/$(DESIGN)$(GRADE_SUFFIX).early

# CI
ci-tile-place:
	$(MAKE) DESIGN=sse_tile place check-floorplan

ci-equivalence: ci-tile-place
	$(MAKE) DESIGN=sse_tile equivalence

# CI places the tile alone, so the top's early check reads its synthesized netlist. The tile has
# no timing view there, and the paths into the tiles are judged only by a whole run.
ci-early: ci-tile-place
	$(MAKE) DESIGN=sse_top synth
	$(MAKE) DESIGN=sse_tile early EARLY_VIEW=$(TILE_RESULTS)/3_3_detail_place.def
	$(MAKE) DESIGN=sse_top early EARLY_VIEW=$(BUILD)/sse_top$(GRADE_SUFFIX)/results/1_synth.v

# The same for the f1100 grade, with its tile placed
ci-early-f1100:
	$(MAKE) ci-early GRADE=f1100

clean-flow:
	rm -rf $(WORK)

# The README's test command: the tile through placement with the floorplan check, equivalence of
# the placed tile, early sign-off, sign-off's function checks on both levels, and the testbench's
# reset sweeps; for the f1100 grade, its tile placed, early sign-off and sign-off's lock, design and
# bench checks of both levels, whose benches run at the grade's core period; and the same checks of
# ECO 2's patched RTL and testbench. The short layout steps go first, so that a broken flow fails
# within minutes. The groups don't share files, so `make -j 3 ci` runs them side by side.
ci: ci-tile-place ci-equivalence ci-early ci-early-f1100 ci-function-sse_tile ci-function-sse_top \
    ci-bench-sse_tile_f1100 ci-bench-sse_top_f1100 ci-bench-sse_top_eco2 ci-reset-sweeps

# The testbench's reset sweeps and cut request packets, outside sign-off's run list
ci-reset-sweeps:
	$(MAKE) --no-print-directory bench-reset-sweeps BENCH_BUILD=build/ci/bench

# Coverage joined at the RTL freeze.
ci-function-sse_tile ci-function-sse_top: ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/$*.function

ci-bench-sse_tile_f1100 ci-bench-sse_top_f1100: ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(THREADS) --out build/ci/$*.bench

# ECO 2 on the patched copy. Both grades share its RTL, so the 1.0 GHz configuration stands for both.
ci-bench-sse_top_eco2: eco2-sources
	signoff run signoff/sse_top_eco2.toml --only lock,design,bench -j $(THREADS) --out build/ci/sse_top_eco2.bench

# Whole sign-off of release 1.3 in both grades: both levels to GDS with the top's timing ECO 1 and
# functional ECO 2, one sign-off run of each tile and of each grade's ECO 2 top, the equivalence of
# each ECO 2 netlist with the patched RTL, the patched bench on RTL and both ECO 2 netlists, its reset
# sweeps, and every project check on each grade's ECO 2 layout and sign-off run.
# Steps that don't need each other run side by side (SIGNOFF_JOBS). The top's sign-off runs read the
# tile's verdict, so they start after the tile's; flat timing and ECO timing read the tile's and the
# ECO 2 top's extraction. Of the steps that are ready, make starts them in the order of SIGNOFF_STEPS,
# so both grades' layouts and sign-off runs come first. A step records its exit status and the next
# steps still run; the target fails at the end if any step failed or did not run.
PROJECT_CHECKS := tile-clock scan-shift scan-shift-top four-state flat-timing vt-share top-floorplan-check idle-power \
                  eco-timing
# The four-state check simulates the patched RTL, in which the field registers gain a reset, and idle
# power runs the patched bench on the ECO's netlists.
PROJECT_CHECK_SETTINGS := CHECK_TOP_RESULTS=$(ECO2_RESULTS) CHECK_TOP_SIGNOFF=build/signoff/sse_top_eco2 \
                          IDLE_POWER_TOP_NETLIST=$(ECO2_RESULTS)/6_final.v CHECK_DESIGN=sse_top_eco2
SIGNOFF_JOBS ?= 2
SIGNOFF_STATUS := build/signoff/status
# What release 1.3 ships
SIGNOFF_RELEASE ?= sse_tile sse_top_eco2 sse_tile_f1100 sse_top_f1100_eco2
F1100_TOP_RESULTS := build/flow/sse_top_f1100/eco2/results
F1100_CHECK_SETTINGS := GRADE=f1100 CHECK_TOP_RESULTS=$(F1100_TOP_RESULTS) CHECK_TOP_SIGNOFF=build/signoff/sse_top_f1100_eco2 \
                        IDLE_POWER_TOP_NETLIST=$(F1100_TOP_RESULTS)/6_final.v CHECK_DESIGN=sse_top_f1100_eco2
F1100_STEPS := tile-views-f1100 top-synth-f1100 top-route-f1100 top-eco1-f1100 top-eco2-f1100 signoff-sse_tile_f1100 \
               signoff-sse_top_f1100_eco2
# Steps of each grade beside the layouts and sign-off runs. Once the ECOs are done, the two top
# sign-off runs leave two jobs to the rest for over an hour, so the longest steps go first.
GRADE_STEPS := eco2-bench-netlists idle-power eco2-equivalence $(filter-out idle-power,$(PROJECT_CHECKS)) eco2-reset-sweeps
SIGNOFF_STEPS := base-pins-sse_tile tile-views top-synth base-pins-sse_top top-route top-eco1 eco2-sources top-eco2 \
                 signoff-sse_tile signoff-sse_top_eco2 $(F1100_STEPS) \
                 $(foreach step,$(GRADE_STEPS),$(step) $(step)-f1100) grade-abstracts

# run_step NAME,COMMAND: run it, keep its log and exit status, and never stop make
run_step = @mkdir -p $(SIGNOFF_STATUS); echo "== $(1) started $$(date -u +%H:%M:%S)"; \
	{ $(2); } > $(SIGNOFF_STATUS)/$(1).log 2>&1; status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1).status; \
	echo "== $(1) ended $$(date -u +%H:%M:%S), exit $$status"; tail -5 $(SIGNOFF_STATUS)/$(1).log

# steps_passed STATUS,STEPS: fail unless every step exited with 0
define steps_passed
	@failed=""; \
	for step in $(2); do \
	  test "$$(cat $(1)/$$step.status 2>/dev/null)" = 0 || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "sign-off steps failed or did not run:$$failed"; exit 1; }; \
	echo "every sign-off step passed"
endef

# signoff_passed CONFIGURATION: its last sign-off run gave SIGNOFF PASS
signoff_passed = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
	build/signoff/$(1)/report.json

# signoff_level CONFIGURATION: a whole sign-off run, which passes only with SIGNOFF PASS (OPEN exits
# 0 too). The configurations in SIGNOFF_RELEASE run with the release bars as well, which compare the
# run's figures with its row in runs/signoff.csv. A run with SIGNOFF_RECORD=1 writes that row, to be
# committed, and sign-off takes the release bars in a run of their own, so a record run has none.
signoff_level = signoff run signoff/$(1).toml -j $(THREADS) \
	$(if $(SIGNOFF_RECORD),--record,$(if $(filter $(1),$(SIGNOFF_RELEASE)),--release)) --out build/signoff/$(1) \
	&& $(call signoff_passed,$(1))

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix step-,$(SIGNOFF_STEPS))
	$(call steps_passed,$(SIGNOFF_STATUS),$(SIGNOFF_STEPS))

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS)) signoff-eco1 signoff-eco2 reset-sweeps
# The 1.0 GHz floorplans, whose pins the f1100 grade takes, are built by steps of their own ahead of
# either grade's level, so that no two steps build one stage at once.
step-base-pins-sse_tile:
	$(call run_step,base-pins-sse_tile,$(MAKE) --no-print-directory DESIGN=sse_tile $(BASE_PINS_sse_tile))
step-tile-views: step-base-pins-sse_tile
	$(call run_step,tile-views,$(MAKE) --no-print-directory tile-views)
step-top-synth:
	$(call run_step,top-synth,$(MAKE) --no-print-directory top-synth)
step-base-pins-sse_top: step-tile-views step-top-synth
	$(call run_step,base-pins-sse_top,$(MAKE) --no-print-directory DESIGN=sse_top $(BASE_PINS_sse_top))
step-top-route: step-base-pins-sse_top
	$(call run_step,top-route,$(MAKE) --no-print-directory top-route)
step-top-eco1: step-top-route
	$(call run_step,top-eco1,$(MAKE) --no-print-directory top-eco1)
# The patched copy, which both grades' ECO stages, sign-off runs and benches read, is made by a step of
# its own for the same reason.
step-eco2-sources:
	$(call run_step,eco2-sources,$(MAKE) --no-print-directory eco2-sources)
step-top-eco2: step-top-eco1 step-eco2-sources
	$(call run_step,top-eco2,$(MAKE) --no-print-directory top-eco2)
step-signoff-sse_tile: step-tile-views
	$(call run_step,signoff-sse_tile,$(call signoff_level,sse_tile))
step-signoff-sse_top_eco2: step-top-eco2 step-signoff-sse_tile
	$(call run_step,signoff-sse_top_eco2,$(call signoff_level,sse_top_eco2))
step-eco2-equivalence: step-top-eco2
	$(call run_step,eco2-equivalence,$(MAKE) --no-print-directory DESIGN=sse_top eco2-equivalence)
step-eco2-bench-netlists: step-top-eco2
	$(call run_step,eco2-bench-netlists,$(MAKE) --no-print-directory eco2-bench-netlists)
step-eco2-reset-sweeps: step-eco2-sources
	$(call run_step,eco2-reset-sweeps,$(MAKE) --no-print-directory eco2-reset-sweeps)
step-tile-clock step-scan-shift: step-tile-views
step-four-state: step-eco2-sources
step-scan-shift-top step-vt-share step-top-floorplan-check step-idle-power: step-top-eco2
step-flat-timing step-eco-timing: step-signoff-sse_tile step-signoff-sse_top_eco2
$(addprefix step-,$(PROJECT_CHECKS)):
	$(call run_step,$(@:step-%=%),$(MAKE) --no-print-directory $(@:step-%=%) $(PROJECT_CHECK_SETTINGS))

# The f1100 grade
step-tile-views-f1100: step-base-pins-sse_tile
	$(call run_step,tile-views-f1100,$(MAKE) --no-print-directory tile-views GRADE=f1100)
step-top-synth-f1100:
	$(call run_step,top-synth-f1100,$(MAKE) --no-print-directory top-synth GRADE=f1100)
step-top-route-f1100: step-tile-views-f1100 step-top-synth-f1100 step-base-pins-sse_top
	$(call run_step,top-route-f1100,$(MAKE) --no-print-directory top-route GRADE=f1100)
step-top-eco1-f1100: step-top-route-f1100
	$(call run_step,top-eco1-f1100,$(MAKE) --no-print-directory top-eco1 GRADE=f1100)
step-top-eco2-f1100: step-top-eco1-f1100 step-eco2-sources
	$(call run_step,top-eco2-f1100,$(MAKE) --no-print-directory top-eco2 GRADE=f1100)
step-signoff-sse_tile_f1100: step-tile-views-f1100
	$(call run_step,signoff-sse_tile_f1100,$(call signoff_level,sse_tile_f1100))
step-signoff-sse_top_f1100_eco2: step-top-eco2-f1100 step-signoff-sse_tile_f1100
	$(call run_step,signoff-sse_top_f1100_eco2,$(call signoff_level,sse_top_f1100_eco2))
step-eco2-equivalence-f1100: step-top-eco2-f1100
	$(call run_step,eco2-equivalence-f1100,$(MAKE) --no-print-directory DESIGN=sse_top eco2-equivalence GRADE=f1100)
step-eco2-bench-netlists-f1100: step-top-eco2-f1100
	$(call run_step,eco2-bench-netlists-f1100,$(MAKE) --no-print-directory eco2-bench-netlists GRADE=f1100)
step-eco2-reset-sweeps-f1100: step-eco2-sources
	$(call run_step,eco2-reset-sweeps-f1100,$(MAKE) --no-print-directory eco2-reset-sweeps GRADE=f1100)
step-tile-clock-f1100 step-scan-shift-f1100: step-tile-views-f1100
step-four-state-f1100: step-eco2-sources
step-scan-shift-top-f1100 step-vt-share-f1100 step-top-floorplan-check-f1100 step-idle-power-f1100: step-top-eco2-f1100
step-flat-timing-f1100 step-eco-timing-f1100: step-signoff-sse_tile_f1100 step-signoff-sse_top_f1100_eco2
$(addsuffix -f1100,$(addprefix step-,$(PROJECT_CHECKS))):
	$(call run_step,$(@:step-%=%),$(MAKE) --no-print-directory $(@:step-%-f1100=%) $(F1100_CHECK_SETTINGS))

# Both grades' abstracts of each level hold one outline and one set of pins
step-grade-abstracts: step-top-eco2 step-top-eco2-f1100
	$(call run_step,grade-abstracts,$(MAKE) --no-print-directory grade-abstracts \
	  GRADE_ABSTRACT_TOP=$(ECO2_RESULTS)/sse_top.lef GRADE_ABSTRACT_TOP_F1100=$(F1100_TOP_RESULTS)/sse_top.lef)

# Configurations that ECO 2 supersedes
# Release 1.0's top, ECO 1 and the f1100 top's timing ECO no longer ship, and make signoff-superseded
# signs them off once at a release commit, with the project checks that ECO 1's layouts had. It runs
# after make signoff at the same commit, because the tops' runs read the tiles' verdicts, and a top's
# step fails at once without a passing one. The checks work under build/superseded, so that those of
# ECO 2, which the hand-off gathers, stay as they are. Release 1.0's top is signed off after the f1100
# top, so that no more than two of the top's sign-off runs share the machine's memory.
SUPERSEDED_STATUS := build/signoff/status-superseded
# What release 1.2 shipped keeps its release bars
SUPERSEDED_RELEASE ?= sse_top_eco1 sse_top_f1100
SUPERSEDED_CHECKS := scan-shift-top four-state flat-timing vt-share top-floorplan-check idle-power eco-timing
SUPERSEDED_CHECK_SETTINGS := CHECK_BUILD=build/superseded CHECK_TOP_RESULTS=$(ECO1_RESULTS) \
                             CHECK_TOP_SIGNOFF=build/signoff/sse_top_eco1 IDLE_POWER_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v
SUPERSEDED_F1100_RESULTS := build/flow/sse_top_f1100/eco1/results
SUPERSEDED_F1100_CHECK_SETTINGS := GRADE=f1100 CHECK_BUILD=build/superseded CHECK_TOP_RESULTS=$(SUPERSEDED_F1100_RESULTS) \
                                   CHECK_TOP_SIGNOFF=build/signoff/sse_top_f1100 \
                                   IDLE_POWER_TOP_NETLIST=$(SUPERSEDED_F1100_RESULTS)/6_final.v
SUPERSEDED_STEPS := base-pins-sse_tile tile-views top-synth base-pins-sse_top top-route top-eco1 \
                    tile-views-f1100 top-synth-f1100 top-route-f1100 top-eco1-f1100 \
                    signoff-sse_top_eco1 signoff-sse_top_f1100 signoff-sse_top \
                    $(addsuffix -eco1,$(SUPERSEDED_CHECKS)) $(addsuffix -eco1-f1100,$(SUPERSEDED_CHECKS)) grade-abstracts-eco1 \
                    reset-sweeps reset-sweeps-f1100

signoff-superseded:
	@rm -rf $(SUPERSEDED_STATUS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) SIGNOFF_STATUS=$(SUPERSEDED_STATUS) SIGNOFF_RELEASE="$(SUPERSEDED_RELEASE)" \
	  $(addprefix step-,$(SUPERSEDED_STEPS))
	$(call steps_passed,$(SUPERSEDED_STATUS),$(SUPERSEDED_STEPS))

# superseded_level CONFIGURATION,TILE: a whole sign-off run, once the tile's run says PASS
superseded_level = { $(call signoff_passed,$(2)) || { echo "no passing sign-off run of $(2): run make signoff first"; false; }; } \
	&& $(call signoff_level,$(1))

.PHONY: $(addprefix step-,$(SUPERSEDED_STEPS))
step-signoff-sse_top_eco1: step-top-eco1
	$(call run_step,signoff-sse_top_eco1,$(call superseded_level,sse_top_eco1,sse_tile))
step-signoff-sse_top_f1100: step-top-eco1-f1100
	$(call run_step,signoff-sse_top_f1100,$(call superseded_level,sse_top_f1100,sse_tile_f1100))
step-signoff-sse_top: step-top-route step-signoff-sse_top_f1100
	$(call run_step,signoff-sse_top,$(call superseded_level,sse_top,sse_tile))
step-scan-shift-top-eco1 step-vt-share-eco1 step-top-floorplan-check-eco1 step-idle-power-eco1: step-top-eco1
step-flat-timing-eco1 step-eco-timing-eco1: step-signoff-sse_top_eco1
$(addprefix step-,$(addsuffix -eco1,$(SUPERSEDED_CHECKS))):
	$(call run_step,$(@:step-%=%),$(MAKE) --no-print-directory $(@:step-%-eco1=%) $(SUPERSEDED_CHECK_SETTINGS))
step-scan-shift-top-eco1-f1100 step-vt-share-eco1-f1100 step-top-floorplan-check-eco1-f1100 step-idle-power-eco1-f1100: \
  step-top-eco1-f1100
step-flat-timing-eco1-f1100 step-eco-timing-eco1-f1100: step-signoff-sse_top_f1100
$(addprefix step-,$(addsuffix -eco1-f1100,$(SUPERSEDED_CHECKS))):
	$(call run_step,$(@:step-%=%),$(MAKE) --no-print-directory $(@:step-%-eco1-f1100=%) $(SUPERSEDED_F1100_CHECK_SETTINGS))
step-grade-abstracts-eco1: step-top-eco1 step-top-eco1-f1100
	$(call run_step,grade-abstracts-eco1,$(MAKE) --no-print-directory grade-abstracts \
	  GRADE_ABSTRACT_TOP=$(ECO1_RESULTS)/sse_top.lef GRADE_ABSTRACT_TOP_F1100=$(SUPERSEDED_F1100_RESULTS)/sse_top.lef)
# The reset sweeps of release 1.2's RTL
step-reset-sweeps:
	$(call run_step,reset-sweeps,$(MAKE) --no-print-directory reset-sweeps)
step-reset-sweeps-f1100:
	$(call run_step,reset-sweeps-f1100,$(MAKE) --no-print-directory reset-sweeps GRADE=f1100)

# The reset sweeps at the grade's core period, each grade in a build folder of its own
reset-sweeps:
	$(MAKE) --no-print-directory bench-reset-sweeps BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) BENCH_BUILD=build/bench$(GRADE_SUFFIX)

# The ECO's layout and sign-off run alone, on the tile's and the routed top's
signoff-eco1: top-eco1
	$(call signoff_level,sse_top_eco1)

# ECO 2 of the grade and its sign-off run alone, on the tile's run
signoff-eco2: top-eco2
	$(call signoff_level,sse_top$(GRADE_SUFFIX)_eco2)

project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(PROJECT_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  echo "== $$check, f1100"; \
	  $(MAKE) --no-print-directory $$check $(F1100_CHECK_SETTINGS) || failed="$$failed $$check-f1100"; \
	done; \
	test -z "$$failed" || { echo "project checks failed:$$failed"; exit 1; }
