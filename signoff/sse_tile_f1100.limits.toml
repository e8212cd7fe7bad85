# Anthracite-SSE tile, speed grade f1100: the specification's limits with the core clock at 1.1 GHz
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of the 1.0 GHz grade, kept so that either grade can be placed: 58% utilization of the routed cells, 80.4 x 88.6 um
[[goal]]
figure = "die_area_um2"
max = 7125
