# Anthracite-SSE

Anthracite-SSE is the sigmoid-loss similarity engine of a contrastive training accelerator. It holds one image block of 64 rows and scores it against text blocks of 64 rows that arrive on a ring, with up to 512 FP8 E4M3 elements a row. For every pair of rows it forms the exact dot product and returns the derivative of the sigmoid loss in BF16, together with FP32 sums of the loss and of the temperature and bias gradients. Eight hardened tiles of 16 dot-product units do the products. The top holds twelve 256 x 256 SRAMs, the feeders, the configuration decoder, the FP32 epilogue and the links. The target is ASAP7 at 1.0 GHz in the slow corner.

![Placed sse_tile](runs/sse_tile_placed.png)

The design is **not signed off**. The tile goes from RTL to GDS and its hand-off views, and a whole sign-off run of the tile gave SIGNOFF PASS (run tile-signoff-9574bf0). Its mutant score rests on the tile-level bench, which sign-off does not count at a release. The top is placed on the tile's routed views but misses timing after placement, and has no clock tree, routing or GDS yet. Every open item stands in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, ci-9574bf0 |
| Testbench | every run passes | 11 of 11 (top), 3 of 3 (tile bench) | ci-9574bf0 |
| Line and branch coverage | 90% each | 98.8% and 98.3% (top) | mut-4454c50 |
| Mutants caught | 26 of 30, and 14 of 20 in control | passed at both levels (tile 27 of 30 and 20 of 20) | ci-9574bf0 |
| Tile cells after synthesis | about 26,000 (52,000 limit) | 23,881 | synth-1 |
| Top's own cells after synthesis | 34,000 planned, 51,000 at most | 56,693, then 49,484 after commit e42ae9e | synth-1; commit e42ae9e |
| Tile setup and hold | 0 at SS and FF at sign-off | +33.1 ps setup, +8.4 ps hold | tile-signoff-9574bf0 |
| Tile setup slack at SS, placed | no worse than -50 ps | +28.4 ps | ci-9574bf0 |
| Top setup slack at SS, placed | no worse than -50 ps core, -67 ps fabric | -266 ps core (missed) | top-place-2 |
| Tile utilization | 58% | 57.8% routed | tile-signoff-9574bf0 |
| Clock insertion 595 ps, skew 100 ps | through the hierarchy at SS | tile alone 198 ps, 9.4 ps spread; top not built | tile-signoff-9574bf0 |
| Idle standard-cell power | at most 15% of full load | not measured | |
| SLVT share | at most 25% of cells | tile under 3% routed | tile-signoff-9574bf0 |
| Static IR drop | 1% tile, 2% top | tile 0.24% | tile-signoff-9574bf0 |
| Scan shift through every chain | no wrong bit | tile: 2 chains of 2,064, passed | `make scan-shift`, df56bec |
| No unknown control output after reset | four-state simulation | passed | `make four-state`, df56bec |
| Sign-off | SIGNOFF PASS at every level | sse_tile SIGNOFF PASS; sse_top not run | tile-signoff-9574bf0 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit, and the records beside it give the reports' lines.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench and mutant checks on both levels, the reference model's own check, the tile from synthesis through detailed placement with the floorplan and scan check, the proof that the placed tile netlist equals the RTL, and sign-off's early checks on both levels.

Other targets: `make tile-place` (the tile to placed timing), `make tile-route tile-views` (the tile to GDS and its views), `make top-place` (the top on the tile's views), `make scan-shift` and `make four-state` (the project's own scan and reset checks), `make -f tb/bench.mk bench` (every bench run in Verilator) and `make -f tb/bench.mk bench-text-rows` (the bench at TEXT_ROWS = 3 and 5).

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts. It also needs Verilator, Yosys, OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and the synthesis, layout, equivalence and simulation tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan, the interface specification, the fit coefficients and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | The bit-exact reference model and the fit generator |
| `tb/`, `tests/` | The testbench, its make fragment, the model's own check |
| `constraints/` | SDC for each level, with func, shift and flow modes |
| `flow/` | Layout stages and settings for the tile and the top |
| `signoff/`, `designs/` | Sign-off configuration, locked limits and design descriptions |
| `scripts/` | The project's own checks |
| `tools/` | Everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | The runs table, run records and layout pictures |
