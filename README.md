# Anthracite-SSE

Anthracite-SSE is the sigmoid-loss similarity engine of a contrastive training accelerator. It holds one image block of 64 rows and scores it against text blocks of 64 rows that arrive on a ring, with up to 512 FP8 E4M3 elements a row. For every pair of rows it forms the exact dot product and returns the derivative of the sigmoid loss in BF16, together with FP32 sums of the loss and of the temperature and bias gradients. Eight hardened tiles of 16 dot-product units do the products. The top holds twelve 256 x 256 SRAMs, the feeders, the configuration decoder, the FP32 epilogue and the links. The target is ASAP7 at 1.0 GHz in the slow corner.

![Placed sse_tile](runs/sse_tile_placed.png)

The design is **not signed off**. It has reached placement at both levels: the tile on its own floorplan and the top in a trial on an abstract of the placed tile. Every open item stands in `signoff/pending` or `tb/pending`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, ci-a516327 |
| Testbench | every run passes | 11 of 11 | bench, ci-a516327 |
| Line and branch coverage | 90% each | passed (3 of 3 items) | coverage, ci-a516327 |
| Mutants caught | 26 of 30, and 14 of 20 in control | passed, 3 survivors | mutants, ci-a516327 |
| Tile cells after synthesis | about 26,000 (52,000 limit) | 23,881 | synth-1, 9109b34 |
| Top's own cells after synthesis | 34,000 planned, 51,000 at most | 56,693 (missed) | synth-1, 9109b34 |
| Tile setup slack at SS, placed | no worse than -50 ps (5% of the period) | see the runs table | tile-place, ci-a516327 |
| Top setup slack at SS, placed | no worse than -50 ps core, -67 ps fabric | -484 ps on a stand-in tile (missed) | top-place-trial, 1449022 |
| Tile utilization | 58% | see the runs table | tile-place, ci-a516327 |
| Clock insertion 595 ps, skew 100 ps | through the hierarchy at SS | not yet measured | |
| Idle standard-cell power | at most 15% of full load | not yet measured | |
| SLVT share | at most 25% of cells | tile 5.3% after synthesis | synth-1, 9109b34 |
| Static IR drop | 1% tile, 2% top | not yet measured | |
| Sign-off | SIGNOFF PASS at every level | not run in full | |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit, and the records beside it give the reports' lines.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench and mutant checks on both levels, the reference model's own check, the tile from synthesis through detailed placement with the floorplan and scan check, the proof that the placed tile netlist equals the RTL, and sign-off's early checks on both levels.

Other targets: `make tile-place` (the tile to placed timing), `make DESIGN=sse_top top-place` (the top), `make -f tb/bench.mk bench` (every bench run in Verilator) and `make -f tb/bench.mk bench-text-rows` (the bench at TEXT_ROWS = 3 and 5).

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
