# Anthracite-SSE

Anthracite-SSE is the sigmoid-loss similarity engine of a contrastive training accelerator. It holds one image block of 64 rows and scores it against text blocks of 64 rows that arrive on a ring, with up to 512 FP8 E4M3 elements a row. For every pair of rows it forms the exact dot product and returns the derivative of the sigmoid loss in BF16, together with FP32 sums of the loss and of the temperature and bias gradients. Eight hardened tiles of 16 dot-product units do the products. The top holds twelve 256 x 256 SRAMs, the feeders, the configuration decoder, the FP32 epilogue and the links. The target is ASAP7 at 1.0 GHz in the slow corner.

![Routed sse_top: eight tiles around the band of twelve SRAMs](runs/sse_top_routed.png)

The design is **not signed off**. `make signoff` rebuilds both levels from a clean checkout to GDS and runs a whole sign-off run of each and every own check (make-signoff-e47feeb, 2 hours). The tile passes its run, and its mutant score rests on the tile-level bench, which sign-off does not count at a release. The top passes every check of its run but the record of figures, which no run has written yet (SIGNOFF OPEN, 29 passed): timing in both modes, static IR drop, DRC and LVS among them, after its power grid was changed to mend IR drop and DRC. The clock's spread through the hierarchy, measured by the project's own flat timing, is 109.0 ps against 100 ps. Every open item stands in `signoff/pending`.

The RTL is frozen at commit 73b7e5e. From then on, an RTL change names the report, review finding or failing test that calls for it, and CI runs sign-off's coverage check.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, make-signoff-e47feeb |
| Testbench | every run passes | 12 of 12 on RTL, and on both netlists from four starts | make-signoff-e47feeb |
| Line and branch coverage | 90% each | 99.3% and 98.8% (top) | make-signoff-e47feeb |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 19 of 20; tile 27 of 30 and 20 of 20, 24 of 30 with the top's bench alone (missed at a release) | make-signoff-e47feeb |
| Tile cells after synthesis | about 26,000 (52,000 limit) | 24,048 | make-signoff-e47feeb |
| Top's own cells after synthesis | 34,000 planned, 51,000 at most | 49,884 | make-signoff-e47feeb |
| Tile setup and hold | 0 at SS and FF at sign-off | +33.1 ps setup, +8.4 ps hold | make-signoff-e47feeb |
| Top setup and hold | 0 at SS and FF at sign-off, both modes | +5.2 ps setup (SS), +7.0 ps hold (FF) | make-signoff-e47feeb |
| Top setup slack at SS, placed | no worse than -50 ps core, -67 ps fabric | +31.6 ps after the placement's repair; -116 ps without it | top-route-1 |
| Flat timing through the hierarchy | no negative slack at SS and FF, both modes | setup +6.8 ps (SS func), hold +7.0 ps (FF); no violation | make-signoff-e47feeb |
| Clock insertion through the hierarchy | mean 595 ps within 30 ps at SS | 609.9 ps | make-signoff-e47feeb |
| Clock spread over every register and SRAM pin | at most 100 ps | 109.0 ps (missed) | make-signoff-e47feeb |
| SRAM clock pins ahead of their registers | about 50 ps | 52.7 ps | make-signoff-e47feeb |
| Tile utilization and channels | 58%, channels at most 12 um | 57.8%; 11.61 um between tiles | make-signoff-e47feeb |
| Idle standard-cell power | at most 15% of full load | 8.3% at SS, 5.5% at TT, on the routed netlists without wire parasitics | make-signoff-e47feeb |
| SLVT share | at most 25% of cells | tile 2.2%, top 13.7%, whole design 6.1% | make-signoff-e47feeb |
| Static IR drop | 1% tile, 2% top | tile 0.24%; top VDD 0.82%, VSS 1.10% | make-signoff-e47feeb |
| DRC and LVS | no marker beyond a stock block's | both levels clean, LVS clean | make-signoff-e47feeb |
| Scan shift through every chain | no wrong bit | all 20 chains of the routed top, 2 of the tile | make-signoff-e47feeb |
| No unknown control output after reset | four-state simulation | passed on the frozen RTL | make-signoff-e47feeb |
| Sign-off | SIGNOFF PASS at every level | sse_tile SIGNOFF PASS; sse_top SIGNOFF OPEN (record only) | make-signoff-e47feeb |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit, and the records beside it give the reports' lines.

## Building and testing

The test command is `make ci`, which `.ci/run` calls as `make -j 3 ci`. It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the tile from synthesis through detailed placement with the floorplan and scan check, the proof that the placed tile netlist equals the RTL, and sign-off's early checks on the placed tile and on the top's synthesized netlist. The layout steps and each level's function checks run side by side.

Other targets: `make tile-place` (the tile to placed timing), `make tile-route tile-views` (the tile to GDS and its views), `make top-place` and `make top-route` (the top on the tile's views, to placement or to GDS), `make signoff` (both levels to GDS, a whole sign-off run of each and every own check, side by side where they can; a level's step passes only on SIGNOFF PASS, and `SIGNOFF_RECORD=1` writes the runs' figures into `runs/signoff.csv`), `make handoff` (each level's GDS, LEF, netlists, Liberty, SPEF and sign-off's SDC from that run, each read back, with a manifest and the reports; see [doc/integration.rst](doc/integration.rst)), the own checks `make scan-shift scan-shift-top four-state flat-timing vt-share top-floorplan-check idle-power` (listed in `scripts/checks.mk`), `make -f tb/bench.mk bench` (every bench run of both levels) and `make -f tb/bench.mk bench-text-rows` (the top's bench at TEXT_ROWS = 3 and 5).

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts. It also needs Verilator, Yosys, OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and the synthesis, layout, equivalence and simulation tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan, the interface specification, the integration notes, the fit coefficients and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | The bit-exact reference model and the fit generator |
| `tb/`, `tests/` | The testbench, its make fragment, the model's own check |
| `constraints/` | SDC for each level, with func, shift and flow modes |
| `flow/` | Layout stages and settings for the tile and the top |
| `signoff/`, `designs/` | Sign-off configuration, locked limits and design descriptions |
| `scripts/` | The project's own checks, the hand-off read-back and the layout analyses |
| `tools/` | Everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | The runs table, run records and layout pictures |
