# Equivalence of ECO 2's netlists with the patched RTL

# The tiles and SRAMs are hardened macros at the top, so both sides keep them as black boxes, named
# by the design description and compared at their pins. The SRAM has no module in the RTL, and its
# Liberty view gives its pins. A gate-level netlist is read with the macros' LEF and Liberty views.
ECO2_EQUIVALENCE := $(ECO2_WORK)/equivalence
ECO2_EQUIVALENCE_CLOCKS := core_clk fab_clk
DESIGN_MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
                   $(DESIGN_JSON))
SRAM_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
MACRO_VIEWS := $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef $(SRAM_LIBERTY) \
               $(TILE_VIEWS)/sse_tile.lef $(TILE_VIEWS)/sse_tile_slow.lib

# The ECO's netlist is the frozen one with the patched synthesis' cones copied in, so the search
# takes both syntheses' stages as hints. With the patched stages alone it found no answer on the
# release's routed top.
ECO2_EQUIVALENCE_HINTS := $(ECO2_SYNTH)/synth_stages $(TOP_WORK)/results/synth_stages
ECO2_HINT_NETLISTS := $(ECO2_SYNTH)/1_synth.v $(TOP_WORK)/results/1_synth.v

# eco2_equivalence CHECK,RTL,NETLIST[,POINTS]: NETLIST against RTL in a folder of CHECK's own, which
# with POINTS must fail at those outputs
eco2_equivalence = $(call equivalence$(if $(4),_differs),sse_top,$(2),$(3),\
	$(ECO2_EQUIVALENCE_HINTS),$(ECO2_EQUIVALENCE_CLOCKS),$(ECO2_EQUIVALENCE)/$(1),\
	$(DESIGN_MACROS),$(SRAM_LIBERTY),$(MACRO_VIEWS),$(4))

.PHONY: eco2-equivalence eco2-equivalence-frozen eco2-equivalence-synth eco2-equivalence-bad

# The ECO's routed top
eco2-equivalence: $(ECO2_RESULTS)/6_final.odb $(ECO2)/src/.patched $(ECO2_HINT_NETLISTS)
	$(call eco2_equivalence,routed,$(ECO2_SYNTH_FILES),$<)

# The release's routed top against the release's RTL, and the patched synthesis against the patched
# RTL, which prove the check before the ECO's layout exists
eco2-equivalence-frozen: $(ECO2_START) $(ECO2_HINT_NETLISTS)
	$(call eco2_equivalence,frozen,$(DESIGN_FILES),$<)

eco2-equivalence-synth: $(ECO2_SYNTH)/1_synth.v $(ECO2)/src/.patched $(ECO2_HINT_NETLISTS) $(MACRO_VIEWS)
	$(call eco2_equivalence,synth,$(ECO2_SYNTH_FILES),$<)

# A bad input: the release's routed top against the patched RTL, which differ in the six error
# counters, bits 79 to 32 of a status beat on fres_data
ECO2_COUNTER_BITS := fres_data\[(3[2-9]|[4-7][0-9])\]

eco2-equivalence-bad: $(ECO2_START) $(ECO2)/src/.patched $(ECO2_HINT_NETLISTS)
	$(call eco2_equivalence,bad,$(ECO2_SYNTH_FILES),$<,$(ECO2_COUNTER_BITS))
