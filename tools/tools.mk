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

# equivalence TOP,FILES,NETLIST_DB,STAGES,CLOCKS,WORK
# The reference is the RTL without the scan outputs, the candidate the placed netlist without
# them and without taps, with scan_en held at 0. eqcheck refuses links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
define equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	gatesyn ref --top $(1) --lib $(EQUIVALENCE_CLOCK_GATE_LIB) --remove-port scan_out \
	  -o $(6)/in/reference.v $(2) > $(6)/reference.log 2>&1 || { tail -20 $(6)/reference.log; exit 1; }
	NETLIST_DB=$(3) NETLIST_OUT=$(6)/in/placed.v \
	  laypnr --no-guess -exit $(EQUIVALENCE_NETLIST_SCRIPT) > $(6)/netlist.log 2>&1 \
	  || { tail -20 $(6)/netlist.log; exit 1; }
	cp -r $(4) $(6)/in/stages
	@sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(subst $(space),$(comma) ,$(EQUIVALENCE_LIBS))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(5))|" -e "s|@THREADS@|$(THREADS)|" \
	  $(EQUIVALENCE_JOB) > $(6)/job.yaml
	cd "$$(realpath $(6))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@tail -1 $(6)/run.log
endef

comma := ,
space := $(empty) $(empty)
EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIVALENCE_CLOCK_GATE_LIB := $(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

# Project checks: the simulator's build of a C++ model, with Verilator's options and harnesses
SIMULATOR_VERILATE := poppy verilate

# Project checks' timing sessions, in OpenROAD's Tcl and sta commands. --no-guess ends a session that
# drops or defaults something, which a timing figure would otherwise hide.
TIMING_SHELL := laypnr --no-guess -threads $(THREADS) -no_init -no_splash -exit
