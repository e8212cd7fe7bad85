# Layout settings of sse_tile, by stage

# Synthesis
# The tile has no black boxes. Set here, so that the top's setting does not reach the tile where
# make builds the 1.0 GHz tile's views from the f1100 top's build.
export SYNTH_BLACKBOXES =

# Floorplan
# The outline is fixed since RTL freeze: a core of 320 rows by 1449 sites (78.246 x 86.400 um)
# inside a margin of 1.08 um, a die of 80.406 x 88.560 um (7,121 um2). It was sized for 58%
# utilization of the routed cells and taps, taken as the placed cells after scan plus
# LAYOUT_GROWTH percent, which the tree, the repairs and the taps added in the first routed run
# (3715 to 3899 um2). The floorplan reports that expected utilization, and the floorplan check
# fails when the placed tile strays from CORE_UTILIZATION by more than that growth (5% of 58%,
# 2.9 points).
# Pins sit on M5 along the south edge, which faces the band.
export CORE_ROWS = 320
export CORE_SITES = 1449
export CORE_MARGIN = 1.08
export CORE_UTILIZATION = 58
export LAYOUT_GROWTH = 5
export PIN_LAYER = M5
export PIN_EDGE = bottom
export PIN_SPACING_TRACKS = 4
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 20

# Power grid
# Rails on M1 and M2, straps on M5, and M6 straps that the top reaches from M7
export GRID_STRAP_PITCH = 5.4
export GRID_M5_WIDTH = 0.12
export GRID_M6_WIDTH = 0.288

# Scan
# Chains by clock as CLOCK:COUNT, numbered on the scan ports from SCAN_FIRST_PORT
export SCAN_CHAINS = core_clk:2
export SCAN_FIRST_PORT = 0
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out

# Placement
export PLACE_DENSITY = 0.66
export PLACE_SEED = 1

# Routing layers
# Signals route on M2 to M6 and reach the cells' pins on M1; M7 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree and repair
# Tree wires are estimated on M5, where the tree runs. The hold margin leaves room for flat timing
# across the hierarchy, which reads hold a few ps worse than the block alone, and for routing.
export CTS_WIRE_LAYER = M5
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export SETUP_MARGIN = 10
export HOLD_MARGIN = 8
# In the f1100 grade the top times the tile by its view at 909 ps. The view reads the tile on the
# flow's own extraction and delay calculation, which at 1.0 GHz left 9.8 ps less than sign-off's
# timing of the tile, so the tile is repaired with a wider setup margin.
ifeq ($(GRADE),f1100)
export SETUP_MARGIN = 20
endif

# Routing
# Detailed routing starts only within this reach of timing after global route, in ps.
export ROUTE_SETUP_FLOOR = -50
export ROUTE_HOLD_FLOOR = -5
export ROUTE_THREADS = 8

# Fill
# Fillers only; the kit's decaps are left out.
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# GDS
GDS_LEF_FILES = $(GDS_CELL_LEF_FILES)
GDS_FILES = $(GDS_CELL_FILES)

# Clock check
# The tile's share of the 100 ps core skew through the hierarchy, in ps
export CLOCK_SKEW_LIMIT = 50
