# Hand-off views of both levels, read back, with the reports of the sign-off run they come from
# The levels' routed results and sign-off runs are what make signoff leaves in build/; this target
# builds none of them and stops if one is missing. HANDOFF_RUN names that run in the manifest, and
# HANDOFF_RUN_f1100 the f1100 grade's where it comes from another run.

# Speed grades
# make handoff hands off both grades, each in a make of its own with GRADE set, into build/handoff
# (1.0 GHz) and build/handoff_f1100. GRADE on the command line picks one (GRADE= for 1.0 GHz).
HANDOFF_GRADES ?= $(if $(filter command line,$(origin GRADE)),$(or $(GRADE),f1000),$(or $(GRADE),f1000 f1100))
ifneq ($(filter-out f1000 f1100,$(HANDOFF_GRADES)),)
$(error HANDOFF_GRADES may hold only f1000 and f1100, not $(HANDOFF_GRADES))
endif
HANDOFF_GRADE := $(or $(GRADE),f1000)
HANDOFF := build/handoff$(GRADE_SUFFIX)
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := sse_tile sse_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_POWER_CORNERS ?= slow fast
corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Routed results and sign-off run of each level and grade
# Each grade's top is handed off from its ECO 2 and that ECO's own sign-off configuration, as release
# 1.3 ships them. HANDOFF_RELEASE=1.2 hands off release 1.2 instead: the tops of ECO 1 with the runs
# and checks of make signoff-superseded. Each grade's names end in the grade's suffix, so an override
# reaches one grade alone.
HANDOFF_RELEASE ?= 1.3
ifeq ($(filter 1.2 1.3,$(HANDOFF_RELEASE)),)
$(error HANDOFF_RELEASE must be 1.2 or 1.3, not $(HANDOFF_RELEASE))
endif
HANDOFF_RESULTS_sse_tile ?= build/flow/sse_tile/results
HANDOFF_SIGNOFF_sse_tile ?= build/signoff/sse_tile
HANDOFF_RUN ?= make-signoff-$(shell git rev-parse --short HEAD)
HANDOFF_RESULTS_sse_tile_f1100 ?= build/flow/sse_tile_f1100/results
HANDOFF_SIGNOFF_sse_tile_f1100 ?= build/signoff/sse_tile_f1100
HANDOFF_RUN_f1100 ?= $(HANDOFF_RUN)
ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_RESULTS_sse_top ?= build/flow/sse_top/eco2/results
HANDOFF_SIGNOFF_sse_top ?= build/signoff/sse_top_eco2
HANDOFF_RESULTS_sse_top_f1100 ?= build/flow/sse_top_f1100/eco2/results
HANDOFF_SIGNOFF_sse_top_f1100 ?= build/signoff/sse_top_f1100_eco2
HANDOFF_CHECKS ?= build
HANDOFF_STATUS ?= $(SIGNOFF_STATUS)
HANDOFF_IDLE_POWER_STEP ?= idle-power
else
HANDOFF_RESULTS_sse_top ?= build/flow/sse_top/eco1/results
HANDOFF_SIGNOFF_sse_top ?= build/signoff/sse_top_eco1
HANDOFF_RESULTS_sse_top_f1100 ?= build/flow/sse_top_f1100/eco1/results
HANDOFF_SIGNOFF_sse_top_f1100 ?= build/signoff/sse_top_f1100
HANDOFF_CHECKS ?= build/superseded
HANDOFF_STATUS ?= $(SUPERSEDED_STATUS)
HANDOFF_IDLE_POWER_STEP ?= idle-power-eco1
endif

# The project checks' results that the reports gather, in the folders that each grade's checks use
HANDOFF_FLAT_TIMING ?= $(HANDOFF_CHECKS)/scripts/flat-timing
HANDOFF_IDLE_POWER ?= $(HANDOFF_CHECKS)/idle_power/6_final
HANDOFF_IDLE_POWER_LOG ?= $(HANDOFF_STATUS)/$(HANDOFF_IDLE_POWER_STEP).log
HANDOFF_FLAT_TIMING_f1100 ?= $(HANDOFF_CHECKS)/scripts/flat-timing_f1100
HANDOFF_IDLE_POWER_f1100 ?= $(HANDOFF_CHECKS)/idle_power/6_final_f1100
HANDOFF_IDLE_POWER_LOG_f1100 ?= $(HANDOFF_STATUS)/$(HANDOFF_IDLE_POWER_STEP)-f1100.log

# This grade's
handoff_results = $(HANDOFF_RESULTS_$(1)$(GRADE_SUFFIX))
handoff_signoff = $(HANDOFF_SIGNOFF_$(1)$(GRADE_SUFFIX))
HANDOFF_GRADE_RUN = $(HANDOFF_RUN$(GRADE_SUFFIX))
HANDOFF_GRADE_FLAT_TIMING = $(HANDOFF_FLAT_TIMING$(GRADE_SUFFIX))
HANDOFF_GRADE_IDLE_POWER = $(HANDOFF_IDLE_POWER$(GRADE_SUFFIX))
HANDOFF_GRADE_IDLE_POWER_LOG = $(HANDOFF_IDLE_POWER_LOG$(GRADE_SUFFIX))

# Interfaces, layers and blocks of each level
HANDOFF_INTERFACES_sse_tile := ctl_ img_ txt_ res_ scan_ test_mode
HANDOFF_INTERFACES_sse_top := xin_ xout_ freq_ fres_ scan_ test_mode core_rst_n fab_rst_n
HANDOFF_METALS_sse_tile := M1 M2 M3 M4 M5 M6
HANDOFF_METALS_sse_top := M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_BLOCKS_sse_tile :=
HANDOFF_BLOCKS_sse_top := sse_tile

# The SRAM's view (the cells' views come from kit_libs, as in the project checks)
HANDOFF_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
HANDOFF_SRAM_LIBERTY = $(HANDOFF_LIB_DIR)/fakeram7_256x256.lib
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
handoff_macro_libs_sse_tile =
handoff_macro_libs_sse_top = $(HANDOFF)/sse_tile/sse_tile_$(1).lib $(HANDOFF_SRAM_LIBERTY)

HANDOFF_SOURCES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_results,$(level))/6_final.odb \
                     $(call handoff_results,$(level))/6_final.def $(call handoff_results,$(level))/6_final.gds \
                     $(call handoff_results,$(level))/$(level).lef $(call handoff_signoff,$(level))/report.json \
                     $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff,$(level))/parasitics/$(call corner_code,$(corner)).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                       $(call handoff_signoff,$(level))/timing/$(mode)/$(call corner_code,$(corner))/effective.sdc))) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_results,sse_tile)/sse_tile_$(corner).lib)

.PHONY: handoff handoff-grade handoff-sources handoff-views handoff-units handoff-readback handoff-manifest \
        handoff-reports

# Every grade is handed off even when an earlier one fails, and any failure fails the target.
handoff:
	@failed=""; for grade in $(HANDOFF_GRADES); do \
	  echo "== hand-off of grade $$grade"; \
	  $(MAKE) --no-print-directory handoff-grade GRADE=$${grade#f1000} || failed="$$failed $$grade"; \
	done; \
	test -z "$$failed" || { echo "HANDOFF FAIL in grade$$failed"; exit 1; }; \
	echo "HANDOFF PASS for $(HANDOFF_GRADES)"

handoff-grade:
	@start=$$(date +%s); rm -rf $(HANDOFF); \
	$(MAKE) --no-print-directory handoff-sources handoff-views handoff-units handoff-readback handoff-manifest handoff-reports \
	  && echo "HANDOFF $(HANDOFF_GRADE) PASS in $$(( $$(date +%s) - start )) s" \
	  || { echo "HANDOFF $(HANDOFF_GRADE) FAIL after $$(( $$(date +%s) - start )) s"; exit 1; }

handoff-sources:
	@missing=""; for file in $(HANDOFF_SOURCES); do test -s $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "FAIL: missing or empty, which make signoff builds:$$missing"; exit 1; }

define newline


endef

# Views
# The tile's timing views are the ones the top was built on. Both levels' parasitics are sign-off's
# own extraction, and the top writes its timing views from them in one session a corner, from a copy
# of its constraints without the input drivers.

# handoff_layout LEVEL: the merged GDS, the abstract, both netlists and sign-off's parasitics
define handoff_layout
	mkdir -p $(HANDOFF)/$(1)/logs
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_results,$(1))/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	ROUTED_DB=$(call handoff_results,$(1))/6_final.odb HANDOFF_DIR=$(HANDOFF)/$(1) DESIGN=$(1) \
	  $(call layout_script,flow/handoff/netlist.tcl,$(HANDOFF)/$(1)/logs/netlist.log)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call handoff_signoff,$(1))/parasitics/$(call corner_code,$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
endef

# handoff_constraints LEVEL,MODE,CORNER: sign-off's constraints in the units of the cell views
HANDOFF_SDC_UNITS := -time ps -capacitance fF
define handoff_constraints
	@LEVEL=$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v UNITS="$(HANDOFF_SDC_UNITS)" \
	  CELL_LIBERTY="$(call kit_libs,$(call corner_code,$(3)))" MACRO_LIBERTY="$(call handoff_macro_libs_$(1),$(3))" \
	  SIGNOFF_SDC=$(call handoff_signoff,$(1))/timing/$(2)/$(call corner_code,$(3))/effective.sdc \
	  SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc CHECK_SDC=$(HANDOFF)/$(1)/logs/$(1)_$(2)_$(3)_ns.sdc \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/constraints.tcl \
	  > $(HANDOFF)/$(1)/logs/constraints_$(2)_$(3).log 2>&1 || { tail -5 $(HANDOFF)/$(1)/logs/constraints_$(2)_$(3).log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(HANDOFF)/$(1)/logs/constraints_$(2)_$(3).log
endef

# handoff_top_views CORNER
define handoff_top_views
	CORNER=$(1) DESIGN=sse_top TILE_VIEWS=$(call handoff_results,sse_tile) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  ROUTED_DB=$(call handoff_results,sse_top)/6_final.odb HANDOFF_DIR=$(HANDOFF)/sse_top \
	  SPEF=$(HANDOFF)/sse_top/sse_top_$(1).spef \
	  RESULTS_DIR=$(HANDOFF)/sse_top/logs REPORTS_DIR=$(HANDOFF)/sse_top/logs \
	  VIEW_SDC=$(HANDOFF)/sse_top/logs/sse_top_no_drivers.sdc \
	  $(call view_script,flow/handoff/views.tcl,$(HANDOFF)/sse_top/logs/views_$(1).log)
endef

handoff-views:
	$(call handoff_layout,sse_tile)
	$(call handoff_layout,sse_top)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_results,sse_tile)/sse_tile_$(corner).lib $(HANDOFF)/sse_tile/ &&) true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_constraints,$(level),$(mode),$(corner))$(newline))))
	grep -v '^set_driving_cell' constraints/sse_top.sdc > $(HANDOFF)/sse_top/logs/sse_top_no_drivers.sdc
	@test $$(( $$(wc -l < constraints/sse_top.sdc) - $$(wc -l < $(HANDOFF)/sse_top/logs/sse_top_no_drivers.sdc) )) -eq 1 \
	  || { echo "FAIL: constraints/sse_top.sdc should hold exactly one set_driving_cell line"; exit 1; }
	$(call handoff_top_views,slow)
	$(call handoff_top_views,typical)
	$(call handoff_top_views,fast)

# Every hand-off SDC states its units in exactly one line
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                      $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
handoff-units:
	@failed=0; for file in $(HANDOFF_SDC_FILES); do \
	  count=$$(grep -s -c -x -e 'set_units $(HANDOFF_SDC_UNITS)' $$file); \
	  if test "$$count" = 1; then echo "PASS  $$file states set_units $(HANDOFF_SDC_UNITS)"; \
	  else echo "FAIL  $$file holds $${count:-no} lines 'set_units $(HANDOFF_SDC_UNITS)'"; failed=1; fi; \
	done; test $$failed -eq 0

# Read back
# Every session must end on its PASS line, and may warn only of the kit's own Liberty (1212). The
# netlist with supply pins may also warn of the taps and fillers, which have no timing view (198),
# and of the SRAMs' supply pins, which their Liberty lacks (201).
# handoff_session LOG,ALLOWED,COMMAND
handoff_session = { $(3); } > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|READBACK)' $(1); \
	unexpected=$$(grep -E '^(Warning|\[WARNING)' $(1) | grep -v -E '(Warning |WARNING STA-)($(2))[]:]' | head -5); \
	test -z "$$unexpected" || echo "FAIL: unexpected warnings in $(1): $$unexpected"; \
	test $$status -eq 0 && test -z "$$unexpected" && grep -q '^READBACK PASS' $(1) || failed=1;

# Timing sessions take the cell views that sign-off timed with. Its run keeps its own copies of the
# kit's sequential views, in which the clock gates' falling clock arc has no condition. With the
# kit's views, once test_mode holds a gate's test enable at 1, the timer disables the gate's
# unconditional clock arc and keeps only the conditional falling one, so in the shift mode the
# registers behind the gates would get no rising clock edge and go untimed.
# handoff_cell_libs LEVEL,CORNER
handoff_cell_libs = $(foreach view,$(call kit_libs,$(call corner_code,$(2))),\
	$(firstword $(wildcard $(call handoff_signoff,$(1))/liberty$(view)) $(view)))

# handoff_timing LEVEL,CORNER,MODE
handoff_timing = $(call handoff_session,$(HANDOFF)/$(1)/readback/timing_$(3)_$(2).log,1212,\
	LEVEL=$(1) CORNER=$(2) MODE=$(3) REPORT_DIR=$(HANDOFF)/$(1)/readback/$(3)_$(2) \
	CELL_LIBERTY="$(call handoff_cell_libs,$(1),$(2))" \
	MACRO_LIBERTY="$(call handoff_macro_libs_$(1),$(2))" NETLIST=$(HANDOFF)/$(1)/$(1).v \
	SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef SDC=$(HANDOFF)/$(1)/$(1)_$(3)_$(2).sdc \
	INTERFACES="$(HANDOFF_INTERFACES_$(1))" \
	sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/readback_timing.tcl)

# The views give sign-off's worst slack at every mode and corner. Sign-off prints its slack in ns to
# 1e-6 (0.001 ps) and the read-back in ps to 1e-6. Both time the same netlist, parasitics, constraints
# and cell views, so they agree to that rounding, and 0.01 ps is allowed.
HANDOFF_SLACK_TOLERANCE_PS := 0.01

handoff-readback:
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(HANDOFF)/$(level)/readback; \
	  $(call handoff_session,$(HANDOFF)/$(level)/readback/views.log,1212,\
	    LEVEL=$(level) TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$(HANDOFF)/$(level)/$(level).lef \
	    LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib)" \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/readback_views.tcl) \
	  $(call handoff_session,$(HANDOFF)/$(level)/readback/gds.log,1212,\
	    klayout -zz -r scripts/handoff/readback_gds.py -rd gds_file=$(HANDOFF)/$(level)/$(level).gds \
	      -rd level=$(level) -rd lef_file=$(HANDOFF)/$(level)/$(level).lef -rd tech_file=$(HANDOFF_TECH_FILE) \
	      -rd metals="$(HANDOFF_METALS_$(level))" -rd block_cells="$(HANDOFF_BLOCKS_$(level))") \
	  $(call handoff_session,$(HANDOFF)/$(level)/readback/supply_netlist.log,1212|198|201,\
	    LEVEL=$(level) NETLIST=$(HANDOFF)/$(level)/$(level).pg.v \
	    CELL_LIBERTY="$(call kit_libs,SS)" MACRO_LIBERTY="$(call handoff_macro_libs_$(level),slow)" \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/readback_netlist.tcl) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_timing,$(level),$(corner),$(mode))))) \
	python3 scripts/handoff/slack.py --handoff $(HANDOFF) --tolerance-ps $(HANDOFF_SLACK_TOLERANCE_PS) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=$(call handoff_signoff,$(level))) --out $(HANDOFF)/slack.txt || failed=1; \
	test $$failed -eq 0 || { echo "FAIL: a hand-off view does not read back"; exit 1; }

# Manifest, with the tile's views held to the ones that the top's layout and sign-off read
handoff-manifest:
	python3 scripts/handoff/manifest.py --out $(HANDOFF)/manifest.txt --run $(HANDOFF_GRADE_RUN) \
	  --tile-views $(call handoff_results,sse_tile) $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(HANDOFF)/$(level) \
	    --results $(level)=$(call handoff_results,$(level)) --signoff $(level)=$(call handoff_signoff,$(level)))

# Reports of the sign-off run and the project checks, at both corners, and the integration notes'
# figures, with the tile view's minimum period held to the grade's period
handoff-reports:
	python3 scripts/handoff/reports.py --handoff $(HANDOFF) --run $(HANDOFF_GRADE_RUN) \
	  --grade $(HANDOFF_GRADE) --period-ns $(GRADE_PERIOD_NS) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=$(call handoff_signoff,$(level))) \
	  --flat-timing $(HANDOFF_GRADE_FLAT_TIMING) --tile-clock $(call handoff_results,sse_tile)/../logs/clock_check.log \
	  --idle-power $(HANDOFF_GRADE_IDLE_POWER) --idle-power-log $(HANDOFF_GRADE_IDLE_POWER_LOG) \
	  $(addprefix --power-corner ,$(HANDOFF_POWER_CORNERS))
