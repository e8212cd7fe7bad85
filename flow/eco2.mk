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
include flow/eco2_equivalence.mk
