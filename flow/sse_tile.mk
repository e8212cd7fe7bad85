# Layout settings of sse_tile, by stage

# Floorplan
# The core is sized for 58% utilization of the placed cells after scan, with the height a little
# over the width as in the plan. Pins sit on M5 along the south edge, which faces the band.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1.1
export CORE_MARGIN = 1.08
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
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
