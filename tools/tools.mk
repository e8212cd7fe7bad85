# Tool commands of the build: synthesis, layout and equivalence
# The rest of the build names only these variables and recipes.

# Synthesis and layout always run 4 threads (detailed routing ROUTE_THREADS), so that their
# results repeat. THREADS reaches only sign-off, equivalence, the pictures and the project checks.
THREADS := 4

# Sign-off's port-budget helper lies two levels above the signoff command on PATH
SIGNOFF_COMMAND := $(shell command -v signoff)
export SIGNOFF_HOME := $(realpath $(dir $(realpath $(SIGNOFF_COMMAND)))..)

# Versions, part of every stage's stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null)

SYNTHESIS_SCRIPT := tools/synth.tcl
LAYOUT_HOOK := tools/layout_stage.tcl
export LAYOUT_SETTINGS := tools/layout_settings.tcl
EQUIVALENCE_NETLIST_SCRIPT := tools/eqcheck_netlist.tcl
EQUIVALENCE_JOB := tools/eqcheck_job.yaml

# synthesize TOP,RESULTS,REPORTS,SDC,FILE_LIST,BLACKBOXES,LOG
# FLOW-040 is the synthesis summary of cells, registers, area and estimated slack. It is printed, and
# a log without it fails the step.
define synthesize
	SDC_MODE=func gatesyn $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(6) > $(7) 2>&1 \
	  || { tail -20 $(7); exit 1; }
	@grep -E 'FLOW-040' $(7)
endef

# layout_stage STAGE,LOG
# --no-guess stops at a constraint that names nothing; the stage's end checks follow the hook.
# Two messages pass in every stage of both levels. The kit's SRAM has a single Liberty view, which a
# stage with two corners reads for each (STA-1140). The functional mode's case analysis on the test
# inputs cannot reach inside the tile's timing views at the top (STA-3793), which keep the arcs of
# both modes and only add pessimism. The hook's end checks let STA-3793 pass in the top's timing
# stage alone.
LAYOUT_ALLOW := STA-1140:fakeram7_256x256,STA-3793
define layout_stage
	STAGE=$(1) laypnr --no-guess --allow $(LAYOUT_ALLOW) -exit $(LAYOUT_HOOK) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# layout_script SCRIPT,LOG: a script of our own on a saved stage
define layout_script
	laypnr --no-guess -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# view_script SCRIPT,LOG: a script that writes timing views, with one message let pass
# The timing model leaves out the bounds between core_clk and fab_clk (LPN-0006), which the top's
# constraints set from clock to clock. At the ports they reach only scan_en and test_mode, which fan
# out into both domains, and the model checks those against the capturing clock alone, which is
# tighter.
VIEW_ALLOW := LPN-0006
define view_script
	laypnr --no-guess --allow $(VIEW_ALLOW) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# equivalence_inputs TOP,FILES,NETLIST,STAGES,CLOCKS,WORK,BOXES,BOX_LIBS,MACRO_VIEWS
# The reference is the RTL without the scan outputs, the candidate the netlist without them and
# without taps and fillers, with scan_en held at 0. NETLIST is a database, or a gate-level netlist
# (.v) whose macros MACRO_VIEWS gives in LEF and Liberty. STAGES names one or more folders of
# synthesis stages, which guide the search. The modules in BOXES stay black boxes on both sides,
# compared at their pins, and BOX_LIBS holds the Liberty views of those that the RTL instantiates
# without a module of its own. With more than one clock the job turns control_rule
# off, because with it on eqcheck gave no answer on the top, so glitches and crossings go unchecked.
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with its inputs
# one level below.
define equivalence_inputs
	rm -rf $(6) && mkdir -p $(6)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_CLOCK_GATE_LIB) $(8)) $(addprefix --blackbox ,$(7)) \
	  --remove-port scan_out -o $(6)/in/reference.v $(2) > $(6)/reference.log 2>&1 || { tail -20 $(6)/reference.log; exit 1; }
	NETLIST_DB=$(3) NETLIST_OUT=$(6)/in/placed.v NETLIST_TOP=$(1) \
	  NETLIST_LEFS="$(EQUIVALENCE_LEFS) $(filter %.lef,$(9))" NETLIST_LIBS="$(EQUIVALENCE_LIBS) $(filter %.lib,$(9))" \
	  laypnr --no-guess -exit $(EQUIVALENCE_NETLIST_SCRIPT) > $(6)/netlist.log 2>&1 \
	  || { tail -20 $(6)/netlist.log; exit 1; }
	@hints=; index=0; for stages in $(4); do \
	  index=$$((index + 1)); cp -r $$stages $(6)/in/stages_$$index; hints="$$hints$${hints:+, }'in/stages_$$index'"; \
	done; \
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS) $(8)))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(5)))|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|" -e "s|@HINTS@|$$hints|" $(EQUIVALENCE_JOB) > $(6)/job.yaml
endef

# equivalence TOP,FILES,NETLIST,STAGES,CLOCKS,WORK[,BOXES,BOX_LIBS,MACRO_VIEWS]: only exit 0 passes
define equivalence
	$(call equivalence_inputs,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9))
	cd "$$(realpath $(6))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@tail -1 $(6)/run.log
endef

# equivalence_differs TOP,FILES,NETLIST,STAGES,CLOCKS,WORK,BOXES,BOX_LIBS,MACRO_VIEWS,POINTS
# The check on a bad input. It passes only where eqcheck finds a difference (exit 1, where 2 is no
# answer and higher codes a refused input or a failed start) and every difference that it reports
# lies at an output that matches the regular expression POINTS.
define equivalence_differs
	$(call equivalence_inputs,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9))
	cd "$$(realpath $(6))" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@test "$$(cat $(6)/exit_code)" = 1 \
	  || { tail -30 $(6)/run.log; echo "eqcheck ended with exit $$(cat $(6)/exit_code), not with a difference"; exit 1; }
	@python3 -c 'import json, re, sys; \
	  points = [difference["golden"] for difference in json.load(open(sys.argv[1]))["comparison"]["differences"]]; \
	  print("differences at", " ".join(points)); \
	  sys.exit(0 if points and all(re.fullmatch(sys.argv[2], point) for point in points) else 1)' \
	  $(6)/report.json '$(10)' || { echo "a difference lies outside $(10)"; exit 1; }
	@tail -1 $(6)/run.log
endef

comma := ,
space := $(empty) $(empty)
EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIVALENCE_CLOCK_GATE_LIB := $(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
EQUIVALENCE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
EQUIVALENCE_LEFS := $(EQUIVALENCE_LEF_DIR)/asap7_tech_1x_201209.lef \
                    $(foreach flavour,L R SL,$(EQUIVALENCE_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Project checks: the simulator's build of a C++ model, with Verilator's options and harnesses
SIMULATOR_VERILATE := poppy verilate

# Project checks' timing sessions, in OpenROAD's Tcl and sta commands. --no-guess ends a session that
# drops or defaults something, which a timing figure would otherwise hide.
TIMING_SHELL := laypnr --no-guess -threads $(THREADS) -no_init -no_splash -exit
