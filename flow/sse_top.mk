# Layout settings and stages of sse_top, by stage

# Synthesis
# The tiles are hardened apart, so the top is built around them.
export SYNTH_BLACKBOXES = sse_tile

# Views of the hardened tile, from the tile's own routed layout. They have no rule here: make
# top-place builds them with the tile's flow first, and a stage stops if one is missing.
export TILE_VIEWS := $(TILE_RESULTS)
TILE_VIEW_FILES := $(TILE_VIEWS)/sse_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/sse_tile_$(corner).lib)
# The tile's own clock check at SS, whose mean insertion the top's tree takes
export TILE_CLOCK_REPORT := build/flow/sse_tile$(GRADE_SUFFIX)/reports/clock_check.txt

# Floorplan
# Tiles flush with the core's edges and channels of at most TILE_CHANNEL between them. The band
# has a port strip along each tile row, two SRAM rows with the central strip between them, and
# the pairs' channels. MACRO_HALO (x y) keeps rows off the macros.
# The central strip is sized for the epilogue in its east half. At the first synthesis the
# epilogue places as 4,270 um2 of cells, which need about 7,100 um2 of rows at 60%, so a half
# strip 138.6 um wide needs 51.3 um of rows and 2 x 1.08 um of halo, about 54 um. The epilogue
# itself is left to the placer: held in the east half, global routing overflowed there.
export CORE_MARGIN = 2.16
export TILE_CHANNEL = 12
export PORT_STRIP = 10.8
export CENTRAL_STRIP = 54
export PAIR_CHANNEL = 25.92
export MACRO_HALO = 2.16 1.08
export PIN_SPACING_TRACKS = 4
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 20

# Power grid
# M7 straps feed the rails and cross the tiles' M6 straps and the SRAMs' M4 rails, and M8 and M9
# carry power only. At a pitch of 10.8 um the rail ends of the short rows between the SRAM columns
# lay 9 um from the nearest VSS stack and dropped 2.5%.
export GRID_M7_WIDTH = 0.288
export GRID_M7_PITCH = 5.4
export GRID_UPPER_WIDTH = 1.6
export GRID_UPPER_PITCH = 10.8

# Scan
# Chains 0 to 15 run through the tiles; the top's own are 16 to 18 on core_clk and 19 on fab_clk.
export SCAN_CHAINS = core_clk:3 fab_clk:1
export SCAN_FIRST_PORT = 16
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out

# Placement
# Regions hold the tile port registers and the feeders at REGION_FILL of their area.
export REGION_FILL = 0.35
export PLACE_DENSITY = 0.6
export PLACE_SEED = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock trees
# Every core_clk register of the hierarchy aims at one insertion delay, CLOCK_INSERTION_TARGET on
# the mean. A tile's TILE_REGISTERS lie behind its clock pin by the mean insertion of the tile's own
# clock check at SS (TILE_CLOCK_REPORT), so each tile pin is delayed to that much ahead of the
# top's registers. The SRAM clock pins are aimed SRAM_CLOCK_LEAD ahead of the registers, each
# behind a buffer that takes about SRAM_FEED_DELAY with its wires. That is further ahead than they
# end, because the routed repair stage can only delay them to ECO_SRAM_CLOCK_LEAD. The root and the
# tiles aim within CLOCK_INSERTION_TOLERANCE and the SRAMs within SRAM_CLOCK_TOLERANCE.
export CTS_WIRE_LAYER = M5
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 25
export SRAM_MASTER = fakeram7_256x256
export CLOCK_INSERTION_TARGET = 595
export TILE_REGISTERS = 4128
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_INSERTION_TOLERANCE = 12
export SRAM_CLOCK_LEAD = 60
export SRAM_CLOCK_TOLERANCE = 12
export SRAM_FEED_DELAY = 60

# Repair
# Hold is padded beyond zero for flat timing across the hierarchy and for the SRAMs' typical view.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 8
# Scan-in pins get a small margin of their own (flow/top/repair.tcl).
export SHIFT_HOLD_MARGIN = 2
# After routing, setup and hold are repaired again on the extracted wires up to these margins.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# The routed SRAM clock pins early by more than ECO_SRAM_CLOCK_TOLERANCE are brought as near as one
# delay buffer's step allows to ECO_SRAM_CLOCK_LEAD ahead of the registers that feed them.
export ECO_SRAM_CLOCK_LEAD = 40
export ECO_SRAM_CLOCK_TOLERANCE = 8
# At 909 ps the repair rebuffers the scan enable's tree for setup in the flow's mode, and left an
# INVx1 on 86 um of wire. Sign-off read its slew at 357 ps against the router's 326 and the limit of
# 320, so in the f1100 grade the routed repair also repairs slew, with a margin in percent.
ifeq ($(GRADE),f1100)
export ECO_SLEW_MARGIN = 15
endif
# The exchange-in inputs' hold is repaired on the routed wires alone in the f1100 grade. At 1.0 GHz
# the repair before routing left up to seven hold buffers on an input, and in the first routed f1100
# top five buffers on xin_data[30] left 2.6 ps of setup at SS and 52.7 ps of hold at FF.
ifeq ($(GRADE),f1100)
export HOLD_ROUTED_INPUTS = xin_*
endif

# Routing
# Detailed routing starts only within this reach of timing after global route, in ps.
export ROUTE_SETUP_FLOOR = -50
export ROUTE_HOLD_FLOOR = -5
export ROUTE_THREADS = 8

# Fill
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# GDS
# The tile is drawn by its own GDS; the kit's SRAMs have none and stay as their LEF draws them.
# KLayout takes LEF paths from the DEF's folder, so they are given in full.
GDS_LEF_FILES = $(GDS_CELL_LEF_FILES) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(abspath $(TILE_VIEWS)/sse_tile.lef)
GDS_FILES = $(GDS_CELL_FILES) $(abspath $(TILE_VIEWS)/6_final.gds)
GDS_BLACK_BOXES = fakeram7_256x256

# Stages of the top's layout, in their own folder beside synthesis
TOP_WORK := build/flow/sse_top$(GRADE_SUFFIX)
TOP_LAYOUT := $(TOP_WORK)/layout
TOP_REPORTS := $(TOP_LAYOUT)/reports
TOP_LOGS := $(TOP_LAYOUT)/logs
TOP_STAMPS := $(TOP_LAYOUT)/stamps
TOP_COMMON := flow/common.tcl flow/top/views.tcl flow/top/macros.tcl $(LAYOUT_HOOK) constraints/sse_top.sdc \
              $(TILE_VIEW_FILES)

# top_stage STAGE,LOG: one stage script of flow/top on the databases of TOP_RESULTS
top_stage = RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) SYNTH_NETLIST=$(TOP_WORK)/results/1_synth.v \
	$(call layout_stage,top/$(1),$(2))

.PHONY: floorplan place timing picture picture-routed cts global_route route gds

$(TOP_STAMPS)/floorplan: $(TOP_WORK)/results/1_synth.v flow/top/floorplan.tcl flow/pins.tcl $(PIN_PLACEMENT) $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,CORE_MARGIN TILE_CHANNEL PORT_STRIP CENTRAL_STRIP PAIR_CHANNEL MACRO_HALO \
	  PIN_SPACING_TRACKS TAP_CELL TAP_DISTANCE))

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_LOGS)
	$(call top_stage,floorplan,$(TOP_LOGS)/2_1_floorplan.log)

$(TOP_RESULTS)/pins.tcl: $(TOP_RESULTS)/2_1_floorplan.odb

$(TOP_STAMPS)/power_grid: $(TOP_RESULTS)/2_1_floorplan.odb flow/top/power_grid.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,GRID_M7_WIDTH GRID_M7_PITCH GRID_UPPER_WIDTH GRID_UPPER_PITCH))

$(TOP_RESULTS)/2_2_power_grid.odb: $(TOP_STAMPS)/power_grid
	$(call top_stage,power_grid,$(TOP_LOGS)/2_2_power_grid.log)

$(TOP_STAMPS)/scan_swap: $(TOP_RESULTS)/2_2_power_grid.odb flow/top/scan_swap.tcl flow/scan_swap.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,SCAN_ENABLE))

$(TOP_RESULTS)/2_3_scan_swap.odb: $(TOP_STAMPS)/scan_swap
	$(call top_stage,scan_swap,$(TOP_LOGS)/2_3_scan_swap.log)

$(TOP_STAMPS)/global_place: $(TOP_RESULTS)/2_3_scan_swap.odb flow/top/global_place.tcl $(LAYOUT_SETTINGS) $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,REGION_FILL PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	  MACRO_HALO))

$(TOP_RESULTS)/3_1_global_place.odb: $(TOP_STAMPS)/global_place
	$(call top_stage,global_place,$(TOP_LOGS)/3_1_global_place.log)

$(TOP_STAMPS)/scan_stitch: $(TOP_RESULTS)/3_1_global_place.odb flow/top/scan_stitch.tcl flow/scan_chains.tcl \
                          $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,SCAN_CHAINS SCAN_FIRST_PORT SCAN_ENABLE SCAN_IN SCAN_OUT))

$(TOP_RESULTS)/3_2_scan_stitch.odb: $(TOP_STAMPS)/scan_stitch
	$(call top_stage,scan_stitch,$(TOP_LOGS)/3_2_scan_stitch.log)

$(TOP_STAMPS)/detail_place: $(TOP_RESULTS)/3_2_scan_stitch.odb flow/top/detail_place.tcl flow/top/scan_enable.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN SCAN_ENABLE))

$(TOP_RESULTS)/3_3_detail_place.odb: $(TOP_STAMPS)/detail_place
	$(call top_stage,detail_place,$(TOP_LOGS)/3_3_detail_place.log)

$(TOP_RESULTS)/3_3_detail_place.def: $(TOP_RESULTS)/3_3_detail_place.odb

floorplan: $(TOP_RESULTS)/2_2_power_grid.odb
place: $(TOP_RESULTS)/3_3_detail_place.odb

# Placed timing at the slow corner
$(TOP_STAMPS)/timing: $(TOP_RESULTS)/3_3_detail_place.odb flow/top/timing.tcl flow/timing.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP_REPORTS)/3_timing.txt: $(TOP_STAMPS)/timing
	$(call top_stage,timing,$(TOP_LOGS)/3_4_timing.log)
	@head -3 $@

timing: $(TOP_REPORTS)/3_timing.txt

# Picture of the placed top
TOP_PICTURE := runs/sse_top$(GRADE_SUFFIX)_placed.png

$(TOP_STAMPS)/picture: $(TOP_RESULTS)/3_3_detail_place.def flow/top/picture.tcl flow/top/macros.tcl \
                       $(TILE_VIEW_FILES) FORCE
	$(call stamp)

$(TOP_PICTURE): $(TOP_STAMPS)/picture
	DEF_FILE=$(TOP_RESULTS)/3_3_detail_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit -no_init flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }

picture: $(TOP_PICTURE)

# Picture of the routed top, with its signal and clock wires
TOP_ROUTED_PICTURE := runs/sse_top$(GRADE_SUFFIX)_routed.png

$(TOP_STAMPS)/picture_routed: $(TOP_RESULTS)/6_final.def flow/top/picture.tcl flow/top/macros.tcl \
                              $(TILE_VIEW_FILES) FORCE
	$(call stamp)

$(TOP_ROUTED_PICTURE): $(TOP_STAMPS)/picture_routed
	DEF_FILE=$(TOP_RESULTS)/6_final.def IMAGE_FILE=$@ PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit -no_init flow/top/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture_routed.log; exit 1; }

picture-routed: $(TOP_ROUTED_PICTURE)

# Clock trees and repair
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_3_detail_place.odb flow/top/cts.tcl flow/top/repair.tcl $(TILE_CLOCK_REPORT) \
                  $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,CTS_WIRE_LAYER CTS_BUFFER CTS_MAX_SKEW SRAM_MASTER CLOCK_INSERTION_TARGET \
	  TILE_REGISTERS \
	  CLOCK_DELAY_BUFFER CLOCK_INSERTION_TOLERANCE SRAM_CLOCK_LEAD SRAM_CLOCK_TOLERANCE SRAM_FEED_DELAY ECO_SRAM_CLOCK_LEAD SETUP_MARGIN HOLD_MARGIN \
	  SHIFT_HOLD_MARGIN $(if $(HOLD_ROUTED_INPUTS),HOLD_ROUTED_INPUTS)))

$(TOP_RESULTS)/4_1_cts.odb: $(TOP_STAMPS)/cts
	$(call top_stage,cts,$(TOP_LOGS)/4_1_cts.log)
	@head -12 $(TOP_REPORTS)/4_cts.txt

cts: $(TOP_RESULTS)/4_1_cts.odb

# Global route with repair; it stops on overflow or on timing far off
$(TOP_STAMPS)/global_route: $(TOP_RESULTS)/4_1_cts.odb flow/top/global_route.tcl flow/top/repair.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,CTS_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN \
	  SHIFT_HOLD_MARGIN ROUTE_SETUP_FLOOR ROUTE_HOLD_FLOOR $(if $(HOLD_ROUTED_INPUTS),HOLD_ROUTED_INPUTS)))

$(TOP_RESULTS)/5_1_global_route.odb: $(TOP_STAMPS)/global_route
	$(call top_stage,global_route,$(TOP_LOGS)/5_1_global_route.log)
	@head -2 $(TOP_REPORTS)/5_global_route.txt

global_route: $(TOP_RESULTS)/5_1_global_route.odb

# Detailed route, the one step that takes more threads; run it alone
$(TOP_STAMPS)/detail_route: $(TOP_RESULTS)/5_1_global_route.odb flow/top/detail_route.tcl flow/detail_route.tcl \
                            $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS))

$(TOP_RESULTS)/5_2_detail_route.odb: $(TOP_STAMPS)/detail_route
	$(call top_stage,detail_route,$(TOP_LOGS)/5_2_detail_route.log)

# Setup and hold repair on the extracted routes
$(TOP_STAMPS)/eco: $(TOP_RESULTS)/5_2_detail_route.odb flow/top/eco.tcl flow/top/repair.tcl flow/top/scan_enable.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,ECO_SETUP_MARGIN ECO_HOLD_MARGIN SHIFT_HOLD_MARGIN SRAM_MASTER \
	  CLOCK_DELAY_BUFFER ECO_SRAM_CLOCK_LEAD ECO_SRAM_CLOCK_TOLERANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS \
	  $(if $(ECO_SLEW_MARGIN),ECO_SLEW_MARGIN)))

$(TOP_RESULTS)/5_2_eco.odb: $(TOP_STAMPS)/eco
	$(call top_stage,eco,$(TOP_LOGS)/5_2_eco.log)
	@grep -E '^(routed|after repair|[0-9]+ cells)' $(TOP_REPORTS)/5_eco.txt

# Filler cells
$(TOP_STAMPS)/fill: $(TOP_RESULTS)/5_2_eco.odb flow/top/fill.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,FILL_CELLS))

$(TOP_RESULTS)/5_3_fill.odb: $(TOP_STAMPS)/fill
	$(call top_stage,fill,$(TOP_LOGS)/5_3_fill.log)

# Final database, DEF and netlist, with extracted timing
$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_3_fill.odb flow/top/final.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final
	$(call top_stage,final,$(TOP_LOGS)/6_final.log)
	@head -2 $(TOP_REPORTS)/6_final.txt

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.odb

route: $(TOP_RESULTS)/6_final.odb

# GDS merged with KLayout
$(TOP_STAMPS)/gds: $(TOP_RESULTS)/6_final.def flow/stream_gds.py $(GDS_TECH_FILE) $(GDS_LEF_FILES) $(GDS_FILES) FORCE
	$(call stamp,$(call settings,GDS_BLACK_BOXES))

# stream_top_gds DEF,LOG: the GDS of the target from the DEF, with the tiles' and cells' layouts
define stream_top_gds
	klayout -zz -r flow/stream_gds.py -rd def_file=$(1) -rd gds_file=$@ \
	  -rd tech_file=$(GDS_TECH_FILE) -rd lef_files="$(GDS_LEF_FILES)" -rd gds_files="$(GDS_FILES)" \
	  -rd black_boxes="$(GDS_BLACK_BOXES)" > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@tail -1 $(2)
endef

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds
	$(call stream_top_gds,$(TOP_RESULTS)/6_final.def,$(TOP_LOGS)/6_gds.log)

gds: $(TOP_RESULTS)/6_final.gds

# Timing ECO 1 on the routed top
# It starts from the final database and from the parasitics that sign-off extracts of it, which a
# sign-off run of the parasitics group alone writes. The SRAM clock buffers' flavours are set there
# (flow/top/eco1.tcl), so the placement and every wire stay as they are.
ECO1_WORK := $(TOP_WORK)/eco1
ECO1_REPORTS := $(ECO1_WORK)/reports
ECO1_LOGS := $(ECO1_WORK)/logs
ECO1_STAMPS := $(ECO1_WORK)/stamps
ECO1_START_SIGNOFF := build/signoff/sse_top$(GRADE_SUFFIX)-eco1-start
# The sign-off configuration of the routed top that the ECO starts from. The f1100 grade's own
# configuration reads the ECO's layout, and the routed top's with -D layout=layout/results.
ECO1_START_CONFIG := signoff/sse_top$(GRADE_SUFFIX).toml
ECO1_START_OPTIONS := $(if $(GRADE),-D layout=layout/results)
export ECO1_SRAM_HOLD = 10
export ECO1_HOLD_MARGIN = 3
export ECO1_FLAVOURS = R L SL

.PHONY: eco1-start eco1 eco1-gds

$(ECO1_STAMPS)/start: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(ECO1_START_CONFIG) \
                      signoff/sse_top.common.toml signoff/sse_top$(GRADE_SUFFIX).limits.toml FORCE
	$(call stamp,$(ECO1_START_OPTIONS))

$(ECO1_START_SIGNOFF)/parasitics/SS.spef: $(ECO1_STAMPS)/start
	@mkdir -p $(ECO1_LOGS)
	signoff run $(ECO1_START_CONFIG) $(ECO1_START_OPTIONS) --only parasitics -j $(THREADS) --out $(ECO1_START_SIGNOFF) \
	  > $(ECO1_LOGS)/start_parasitics.log 2>&1 || { tail -20 $(ECO1_LOGS)/start_parasitics.log; exit 1; }
	@tail -1 $(ECO1_LOGS)/start_parasitics.log
	@test -s $(ECO1_START_SIGNOFF)/parasitics/FF.spef

eco1-start: $(ECO1_START_SIGNOFF)/parasitics/SS.spef

$(ECO1_STAMPS)/eco1: $(TOP_RESULTS)/6_final.odb $(ECO1_START_SIGNOFF)/parasitics/SS.spef flow/top/eco1.tcl \
                     flow/top/repair.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call settings,SRAM_MASTER ECO1_SRAM_HOLD ECO1_HOLD_MARGIN ECO1_FLAVOURS))

$(ECO1_RESULTS)/6_final.odb: $(ECO1_STAMPS)/eco1
	@mkdir -p $(ECO1_LOGS)
	ECO1_START=$(TOP_RESULTS)/6_final.odb ECO1_SPEF_SLOW=$(ECO1_START_SIGNOFF)/parasitics/SS.spef \
	  ECO1_SPEF_FAST=$(ECO1_START_SIGNOFF)/parasitics/FF.spef RESULTS_DIR=$(ECO1_RESULTS) \
	  REPORTS_DIR=$(ECO1_REPORTS) $(call layout_stage,top/eco1,$(ECO1_LOGS)/eco1.log)
	@grep -E 'cells swapped|^(start|after the swaps):' $(ECO1_REPORTS)/eco1.txt

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/sse_top.lef: $(ECO1_RESULTS)/6_final.odb

eco1: $(ECO1_RESULTS)/6_final.odb

$(ECO1_STAMPS)/gds: $(ECO1_RESULTS)/6_final.def flow/stream_gds.py $(GDS_TECH_FILE) $(GDS_LEF_FILES) $(GDS_FILES) FORCE
	$(call stamp,$(call settings,GDS_BLACK_BOXES))

$(ECO1_RESULTS)/6_final.gds: $(ECO1_STAMPS)/gds
	$(call stream_top_gds,$(ECO1_RESULTS)/6_final.def,$(ECO1_LOGS)/6_gds.log)

eco1-gds: $(ECO1_RESULTS)/6_final.gds

include flow/eco2.mk
