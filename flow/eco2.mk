# Functional ECO 2 on the routed top of each grade

ECO2_WORK := $(TOP_WORK)/eco2
ECO2_SYNTH := $(ECO2_WORK)/synth
ECO2_REPORTS := $(ECO2_WORK)/reports
ECO2_LOGS := $(ECO2_WORK)/logs
ECO2_STAMPS := $(ECO2_WORK)/stamps

# Synthesis of the patched RTL
# The top's sources in the patched copy, with the release's constraints and synthesis script, so
# that the RTL's clock gates come out as in the frozen netlist.
ECO2_SYNTH_FILES := $(addprefix $(ECO2)/src/,$(DESIGN_FILES))

$(ECO2_SYNTH_FILES): $(ECO2)/src/.patched ;

$(ECO2_WORK)/files.txt: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_SYNTH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO2_STAMPS)/synth: $(ECO2_SYNTH_FILES) $(ECO2_WORK)/files.txt constraints/sse_top.sdc $(SYNTHESIS_SCRIPT) FORCE
	$(call stamp,$(call settings,SYNTH_BLACKBOXES GRADE))

$(ECO2_SYNTH)/1_synth.v: $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_LOGS)
	$(call synthesize,sse_top,$(ECO2_SYNTH),$(ECO2_REPORTS),constraints/sse_top.sdc,$(ECO2_WORK)/files.txt,$(SYNTH_BLACKBOXES),$(ECO2_LOGS)/1_synth.log)

# Clock gates of the patched netlist against the frozen one: each gate by name with the registers
# it clocks. Any difference fails.
$(ECO2_REPORTS)/clock_gates.txt: $(ECO2_SYNTH)/1_synth.v $(TOP_WORK)/results/1_synth.v scripts/clock_gate_groups.py
	python3 scripts/clock_gate_groups.py $(TOP_WORK)/results/1_synth.v $(ECO2_SYNTH)/1_synth.v > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# The ECO's difference: registers of the patched netlist against the routed database, the changed
# registers' fan-in cones in the patched netlist, and the clock gates in front of them in the
# database. ECO2_DIFF_NETLIST and ECO2_DIFF_REPORT let the same query run on another netlist.
ECO2_START := $(ECO1_RESULTS)/6_final.odb
ECO2_REGISTERS := eco/eco2/registers.rst
ECO2_DIFF_NETLIST ?= $(ECO2_SYNTH)/1_synth.v
ECO2_DIFF_REPORT ?= $(ECO2_REPORTS)/eco2_diff.txt

$(ECO2_STAMPS)/diff: $(ECO2_DIFF_NETLIST) $(ECO2_START) $(ECO2_REGISTERS) flow/top/eco2_diff.tcl FORCE
	$(call stamp,$(ECO2_DIFF_NETLIST) $(ECO2_DIFF_REPORT))

$(ECO2_DIFF_REPORT): $(ECO2_STAMPS)/diff
	@mkdir -p $(ECO2_LOGS) $(@D)
	ECO2_NETLIST=$(ECO2_DIFF_NETLIST) ECO2_START=$(ECO2_START) ECO2_REGISTERS=$(ECO2_REGISTERS) ECO2_REPORT=$@ \
	  $(call layout_script,flow/top/eco2_diff.tcl,$(ECO2_LOGS)/$(basename $(@F)).log)
	@grep -E '^(registers|cones|gated|sweep|registers.rst)' $@

# The query on two bad netlists, on which it must fail: the frozen one, in which nothing changes, so
# that all 101 registers of the list are missed, and the patched one with status_fields[30]
# renamed, which the query must find missing and added, with the 16 registers that it feeds
ECO2_BAD := $(ECO2_WORK)/bad

# eco2_bad NAME,NETLIST,PLACES: the query on NETLIST must stop in exactly PLACES disagreements
define eco2_bad
	if ( ECO2_NETLIST=$(2) ECO2_START=$(ECO2_START) ECO2_REGISTERS=$(ECO2_REGISTERS) ECO2_REPORT=$(ECO2_BAD)/$(1).txt \
	  $(call layout_script,flow/top/eco2_diff.tcl,$(ECO2_BAD)/$(1).log) ) > /dev/null; then \
	  echo "the query passed on the $(1) netlist"; exit 1; fi
	@grep -q "disagrees with registers.rst in $(3) places" $(ECO2_BAD)/$(1).log \
	  || { echo "the query on the $(1) netlist did not stop in $(3) places"; tail -5 $(ECO2_BAD)/$(1).log; exit 1; }
	@echo "the query fails on the $(1) netlist in $(3) places, as it must"
endef

.PHONY: eco2-diff-bad
eco2-diff-bad: $(ECO2_SYNTH)/1_synth.v $(TOP_WORK)/results/1_synth.v $(ECO2_START) $(ECO2_REGISTERS) flow/top/eco2_diff.tcl
	@mkdir -p $(ECO2_BAD)
	$(call eco2_bad,frozen,$(TOP_WORK)/results/1_synth.v,101)
	sed 's/^\(  [A-Za-z0-9_]* \\status_field\)s\[30\]\$$/\1_copy[30]$$/' $(ECO2_SYNTH)/1_synth.v > $(ECO2_BAD)/renamed.v
	@test "$$(grep -c 'status_field_copy\[30\]' $(ECO2_BAD)/renamed.v)" = 1
	$(call eco2_bad,renamed,$(ECO2_BAD)/renamed.v,19)

.PHONY: eco2-synth eco2-clock-gates eco2-diff

eco2-synth: $(ECO2_SYNTH)/1_synth.v
eco2-clock-gates: $(ECO2_REPORTS)/clock_gates.txt
eco2-diff: $(ECO2_DIFF_REPORT)

# The ECO stage on the routed database of ECO 1
# flow/top/eco2.tcl edits, places, routes and repairs the new logic; the top's fill and final
# stages then run on its folder as they do on the top's own.
export ECO2_SETUP_MARGIN = 10

# eco2_stage STAGE,LOG: a stage of flow/top on the ECO's databases
eco2_stage = RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS) $(call layout_stage,top/$(1),$(2))

$(ECO2_STAMPS)/edit: $(ECO2_SYNTH)/1_synth.v $(ECO2_START) $(ECO1_RESULTS)/scan_chains.txt $(ECO2_REGISTERS) \
                     flow/top/eco2_diff.tcl flow/top/eco2.tcl flow/top/repair.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,ECO2_SETUP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN SHIFT_HOLD_MARGIN \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS SCAN_OUT))

$(ECO2_RESULTS)/5_2_eco.odb: $(ECO2_STAMPS)/edit
	@mkdir -p $(ECO2_LOGS)
	ECO2_NETLIST=$(ECO2_SYNTH)/1_synth.v ECO2_START=$(ECO2_START) ECO2_REGISTERS=$(ECO2_REGISTERS) \
	  ECO2_REPORT=$(ECO2_REPORTS)/eco2_diff.txt $(call eco2_stage,eco2,$(ECO2_LOGS)/5_2_eco2.log)
	@grep -E '^(query|cones|sweep|edit|routed|second round|after the second round):' $(ECO2_REPORTS)/eco2.txt

$(ECO2_RESULTS)/scan_chains.txt: $(ECO2_RESULTS)/5_2_eco.odb

$(ECO2_STAMPS)/fill: $(ECO2_RESULTS)/5_2_eco.odb flow/top/fill.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,FILL_CELLS))

$(ECO2_RESULTS)/5_3_fill.odb: $(ECO2_STAMPS)/fill
	$(call eco2_stage,fill,$(ECO2_LOGS)/5_3_fill.log)

$(ECO2_STAMPS)/final: $(ECO2_RESULTS)/5_3_fill.odb flow/top/final.tcl flow/final.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(ECO2_RESULTS)/6_final.odb: $(ECO2_STAMPS)/final
	$(call eco2_stage,final,$(ECO2_LOGS)/6_final.log)
	@head -2 $(ECO2_REPORTS)/6_final.txt

$(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.spef $(ECO2_RESULTS)/sse_top.lef: $(ECO2_RESULTS)/6_final.odb

$(ECO2_STAMPS)/gds: $(ECO2_RESULTS)/6_final.def flow/stream_gds.py $(GDS_TECH_FILE) $(GDS_LEF_FILES) $(GDS_FILES) FORCE
	$(call stamp,$(call settings,GDS_BLACK_BOXES))

$(ECO2_RESULTS)/6_final.gds: $(ECO2_STAMPS)/gds
	$(call stream_top_gds,$(ECO2_RESULTS)/6_final.def,$(ECO2_LOGS)/6_gds.log)

.PHONY: eco2-edit eco2
eco2-edit: $(ECO2_RESULTS)/5_2_eco.odb
eco2: $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/scan_chains.txt

# Picture of the routed ECO top, with its signal and clock wires
ECO2_PICTURE := runs/sse_top$(GRADE_SUFFIX)_eco2_routed.png

$(ECO2_STAMPS)/picture: $(ECO2_RESULTS)/6_final.def flow/top/picture.tcl flow/top/macros.tcl $(TILE_VIEW_FILES) FORCE
	$(call stamp)

$(ECO2_PICTURE): $(ECO2_STAMPS)/picture
	DEF_FILE=$(ECO2_RESULTS)/6_final.def IMAGE_FILE=$@ PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit -no_init flow/top/picture.tcl > $(ECO2_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/picture.log; exit 1; }

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)

include flow/eco2_equivalence.mk
