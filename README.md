# Anthracite-SSE

Anthracite-SSE is the sigmoid-loss similarity engine of a contrastive training accelerator. It holds one image block of 64 rows and scores it against text blocks of 64 rows that arrive on a ring, with up to 512 FP8 E4M3 elements a row. For every pair of rows it forms the exact dot product and returns the derivative of the sigmoid loss in BF16, together with FP32 sums of the loss and of the temperature and bias gradients. Eight hardened tiles of 16 dot-product units do the products. The top holds twelve 256 x 256 SRAMs, the feeders, the configuration decoder, the FP32 epilogue and the links. The target is ASAP7 at 1.0 GHz in the slow corner.

![Routed sse_top: eight tiles around the band of twelve SRAMs](runs/sse_top_routed.png)

The design is **not signed off**. Both levels go from RTL to GDS. The tile passes a whole sign-off run (tile-signoff-4d0bfa7), and its mutant score rests on the tile-level bench, which sign-off does not count at a release. The top's first whole sign-off run (top-signoff-1) passed 26 checks, timing in both modes among them, and failed four: crossings (mended in the configuration and passed alone since), static IR drop on VSS, 121 DRC markers in the SRAMs' power vias, and the record of figures. A first fix of the grid for IR and DRC kept detailed routing from converging and was taken out again (top-route-4), so both stay open. The clock's spread through the hierarchy is 112 ps against 100 ps. Every open item stands in `signoff/pending`.

The RTL is frozen at commit 73b7e5e. From then on, an RTL change names the report, review finding or failing test that calls for it, and CI runs sign-off's coverage check.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, top-signoff-1 |
| Testbench | every run passes | 11 of 11 on RTL, and on both netlists from four starts | top-signoff-1 |
| Line and branch coverage | 90% each | 99.0% and 98.4% (top) | top-signoff-1 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 19 of 20; tile 27 of 30 and 20 of 20 | top-signoff-1, tile-signoff-4d0bfa7 |
| Tile cells after synthesis | about 26,000 (52,000 limit) | 24,048 | tile-signoff-4d0bfa7 |
| Top's own cells after synthesis | 34,000 planned, 51,000 at most | 49,884 | top-signoff-1 |
| Tile setup and hold | 0 at SS and FF at sign-off | +33.1 ps setup, +8.4 ps hold | tile-signoff-4d0bfa7 |
| Top setup and hold | 0 at SS and FF at sign-off, both modes | +13.7 ps setup (SS), +4.3 ps hold (FF); shift +629 ps setup | top-signoff-1 |
| Top setup slack at SS, placed | no worse than -50 ps core, -67 ps fabric | +31.6 ps after the placement's repair; -116 ps without it | top-route-1 |
| Flat timing through the hierarchy | no negative slack at SS and FF, both modes | setup +14.0 ps (SS func), hold +4.3 ps (FF); no violation | flat-top-signoff-1 |
| Clock insertion through the hierarchy | mean 595 ps within 30 ps at SS | 602.8 ps | flat-top-signoff-1 |
| Clock spread over every register and SRAM pin | at most 100 ps | 111.9 ps (missed) | flat-top-signoff-1 |
| SRAM clock pins ahead of their registers | about 50 ps | 54.6 ps | top-route-1 |
| Tile utilization and channels | 58%, channels at most 12 um | 57.8%; 11.61 um between tiles | top-route-1 |
| Idle standard-cell power | at most 15% of full load | 7.8% at SS, 5.3% at TT, on the routed netlists without wire parasitics | idle-power-2 |
| SLVT share | at most 25% of cells | tile 2.2%, top 9.8%, whole design 4.7% | top-route-1 |
| Static IR drop | 1% tile, 2% top | tile 0.24%; top VDD 1.77%, VSS 2.52% (missed) | tile-signoff-4d0bfa7, top-signoff-1 |
| DRC and LVS | no marker beyond a stock block's | tile clean; top LVS clean, 121 DRC markers (missed) | tile-signoff-4d0bfa7, top-signoff-1 |
| Scan shift through every chain | no wrong bit | all 20 chains of the routed top, 2 of the tile | top-route-1 |
| No unknown control output after reset | four-state simulation | passed on the frozen RTL | `make four-state` at 7abd08a |
| Sign-off | SIGNOFF PASS at every level | sse_tile SIGNOFF PASS; sse_top SIGNOFF FAIL | tile-signoff-4d0bfa7, top-signoff-1 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit, and the records beside it give the reports' lines.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the reference model's own check, the tile from synthesis through detailed placement with the floorplan and scan check, the proof that the placed tile netlist equals the RTL, and sign-off's early checks on both levels.

Other targets: `make tile-place` (the tile to placed timing), `make tile-route tile-views` (the tile to GDS and its views), `make top-place` and `make top-route` (the top on the tile's views, to placement or to GDS), `make signoff` (both levels to GDS, a whole sign-off run of each, then every own check), the own checks `make scan-shift scan-shift-top four-state flat-timing vt-share top-floorplan-check idle-power` (listed in `scripts/checks.mk`), `make -f tb/bench.mk bench` (every bench run in Verilator) and `make -f tb/bench.mk bench-text-rows` (the bench at TEXT_ROWS = 3 and 5).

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
