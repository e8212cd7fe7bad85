# Anthracite-SSE

Anthracite-SSE is the sigmoid-loss similarity engine of a contrastive training accelerator. It holds one image block of 64 rows and scores it against text blocks of 64 rows that arrive on a ring, with up to 512 FP8 E4M3 elements a row. For every pair of rows it forms the exact dot product and returns the derivative of the sigmoid loss in BF16, together with FP32 sums of the loss and of the temperature and bias gradients. Eight hardened tiles of 16 dot-product units do the products. The top holds twelve 256 x 256 SRAMs, the feeders, the configuration decoder, the FP32 epilogue and the links. The target is ASAP7 at 1.0 GHz in the slow corner.

![Routed sse_top: eight tiles around the band of twelve SRAMs](runs/sse_top_routed.png)

This is release 1.0, and both levels are signed off. `make signoff` from a clean checkout of commit f50b224 (run make-signoff-f50b224, 1 hour 40 minutes) rebuilt both levels to GDS, gave SIGNOFF PASS for `sse_tile` and for `sse_top`, and passed every project check, flat timing through the hierarchy with a clock spread of 85.3 ps among them. `signoff run --release` then gave SIGNOFF PASS on both levels of that layout (tile-release-f50b224 and top-release-f50b224), and `make handoff` built and read back the hand-off views of both (handoff-f50b224). `signoff/pending` is empty. The commits after f50b224 change comments, names, documents and records only, and a rebuild of both levels at 9eca793 gave the same netlists, DEF, views and parasitics byte for byte, and GDS that differ only in their time stamps (rebuild-9eca793). The release record in [runs/release_1_0.rst](runs/release_1_0.rst) lists what is thin or estimated, the top's hold at FF of +0.2 ps first.

The RTL is frozen at commit 73b7e5e. From then on, an RTL change names the report, review finding or failing test that calls for it, and CI runs sign-off's coverage check. One change has followed: the request decoder counts a cut packet no more (commit 15b38ec, failing run `cut_requests`).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, make-signoff-f50b224 |
| Testbench | every run passes | top 12 of 12, tile 4 of 4, on RTL and both netlists | make-signoff-f50b224 |
| Line and branch coverage | 90% each | 99.3% and 98.8% (top), 100% (tile) | make-signoff-f50b224 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 19 of 20; tile 27 of 30 and 20 of 20 with its own main bench | make-signoff-f50b224 |
| Tile cells after synthesis | about 26,000 (52,000 limit) | 24,048 | make-signoff-f50b224 |
| Top's own cells after synthesis | 50,000 planned, 100,000 at most | 50,780 | make-signoff-f50b224 |
| Top cells after layout | well under 100,000 | 62,671 (105,255 at e47feeb); whole design 243,111 by sign-off's count | make-signoff-f50b224 |
| Outlines | tile at most 7,125 um2, top at most 153,600 um2 | 7,120.8 um2 and 153,517 um2 | make-signoff-f50b224 |
| Tile setup and hold | 0 at SS and FF at sign-off | +33.1 ps setup, +8.4 ps hold | make-signoff-f50b224 |
| Top setup and hold | 0 at SS and FF at sign-off, both modes | +37.0 ps setup (SS), +0.2 ps hold (FF) | make-signoff-f50b224 |
| Flat timing through the hierarchy | no negative slack at SS and FF, both modes | setup +28.2 ps (SS func), hold +0.2 ps (FF); no violation | make-signoff-f50b224 |
| Clock insertion through the hierarchy | mean 595 ps within 30 ps at SS | 610.5 ps | make-signoff-f50b224 |
| Clock spread over every register and SRAM pin | at most 100 ps | 85.3 ps | make-signoff-f50b224 |
| SRAM clock pins ahead of their registers | about 40 ps (plan) | 40.0 ps | make-signoff-f50b224 |
| Tile utilization and channels | 58%, channels at most 12 um | 58% routed (3,909 um2 of cells, the floorplan expected 57.7%); 11.04 and 10.80 um to the SRAM rows | make-signoff-f50b224 |
| Idle standard-cell power | at most 15% of full load | 7.06% at SS, 5.63% at TT, 5.59% at FF with the routed parasitics | make-signoff-f50b224 |
| SLVT share | at most 25% of cells | top 5.2%, whole design 2.9% | make-signoff-f50b224 |
| Static IR drop | 1% tile, 2% top | tile 0.32% (its own bench's power); top 1.20% | make-signoff-f50b224 |
| DRC and LVS | no marker beyond a stock block's | both levels clean, LVS clean (the deck drew 319 of the top's 1,591 windows) | make-signoff-f50b224 |
| Scan shift through every chain | no wrong bit | all 20 chains of the routed top, 2 of the tile | make-signoff-f50b224 |
| No unknown control output after reset | four-state simulation | passed | make-signoff-f50b224 |
| CI time | about 20 minutes | 734 s | ci-9eca793 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for sse_tile (27 checks passed) and sse_top (29 passed), and SIGNOFF PASS for both with `--release` (28 and 30 passed) | make-signoff-f50b224, tile-release-f50b224, top-release-f50b224 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit, and the records beside it give the reports' lines.

## Building and testing

The test command is `make ci`, which `.ci/run` calls as `make -j 3 ci`. It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the tile from synthesis through detailed placement with the floorplan and scan check, the proof that the placed tile netlist equals the RTL, and sign-off's early checks on the placed tile and on the top's synthesized netlist. The layout steps and each level's function checks run side by side.

Other targets: `make tile-place` (the tile to placed timing), `make tile-route tile-views` (the tile to GDS and its views), `make top-place` and `make top-route` (the top on the tile's views, to placement or to GDS), `make top-eco1` (timing ECO 1 on the routed top, to GDS), `make signoff-eco1` (the ECO and its sign-off run), `make signoff` (both levels and the ECO to GDS, a whole sign-off run of each and every project check on the ECO's layout, side by side where they can; a step passes only on SIGNOFF PASS, `SIGNOFF_RECORD=1` writes the runs' figures into `runs/signoff.csv`, and the configurations in `SIGNOFF_RELEASE` run with the release bars), `make handoff` (each level's GDS, LEF, netlists and Liberty, with sign-off's SPEF and SDC from that run, each read back and held to sign-off's slack, with a manifest and the reports; see [doc/integration.rst](doc/integration.rst)), the project checks `make scan-shift scan-shift-top four-state flat-timing vt-share top-floorplan-check idle-power eco-timing` (all of them with `make project-checks`), `make -f tb/bench.mk bench` (every bench run of both levels), `make -f tb/bench.mk bench-text-rows` (the top's bench at TEXT_ROWS = 3 and 5) and `make -f tb/bench.mk bench-reset-sweeps` (the reset sweeps over an image write and a result packet, and `cut_requests`, outside sign-off's run list).

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts. It also needs Verilator, Yosys, OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and the synthesis, layout, equivalence and simulation tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan, the interface specification, the integration notes, the fit coefficients and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | The bit-exact reference model and the fit generator |
| `tb/`, `tests/` | The testbench, its make fragment, the model's check |
| `constraints/` | SDC for each level, with func, shift and flow modes |
| `flow/` | Layout stages and settings for the tile and the top |
| `signoff/`, `designs/` | Sign-off configuration, locked limits and design descriptions |
| `scripts/` | The project checks, the hand-off read-back and the layout analyses |
| `tools/` | Everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | The runs table, run records and layout pictures |
