# Anthracite-SSE

Anthracite-SSE is the sigmoid-loss similarity engine of a contrastive training accelerator. It holds one image block of 64 rows and scores it against text blocks of 64 rows that arrive on a ring, with up to 512 FP8 E4M3 elements a row. For every pair of rows it forms the exact dot product and returns the derivative of the sigmoid loss in BF16, together with FP32 sums of the loss and of the temperature and bias gradients. Eight hardened tiles of 16 dot-product units do the products. The top holds twelve 256 x 256 SRAMs, the feeders, the configuration decoder, the FP32 epilogue and the links. The target is ASAP7 at 1.0 GHz in the slow corner.

![Routed sse_top: eight tiles around the band of twelve SRAMs](runs/sse_top_routed.png)

This is release 1.1. Its top is timing ECO 1 on the routed top of release 1.0, which sets the threshold flavour of three SRAM clock buffers in place, so that every SRAM input keeps at least 13.4 ps of hold at FF where 1.0 kept 0.2 ps. No cell moved and no wire changed. `make signoff` from a clean checkout of commit ce6e238 (run make-signoff-ce6e238) rebuilt both levels and release 1.0's top byte for byte, ran the ECO on it, gave SIGNOFF PASS for `sse_tile`, `sse_top` and the ECO's configuration `sse_top_eco1`, and passed every project check on the ECO's layout. `signoff run --release` then gave SIGNOFF PASS for `sse_tile` and `sse_top_eco1` (tile-release-ce6e238 and eco1-release-ce6e238), and `make handoff` built and read back the views of the tile and the ECO (handoff-61702bf). The hand-off now carries sign-off's own parasitics and SDC files that state their units, and the testbench sweeps the reset kinds over every cycle of a packet in each clock crossing (inside a result packet one kind a cycle, in turn). `signoff/pending` is empty. The ECO's record is [runs/eco1.rst](runs/eco1.rst), and the release's is [runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.0 is the layout of make-signoff-f50b224 ([runs/release_1_0.rst](runs/release_1_0.rst)), and the current commit still builds it, since the ECO stage only reads its database. `make top-route` builds release 1.0's top alone. In make-signoff-ce6e238 its synthesized and final netlists, DEF, database and abstract came out byte-identical to 1.0's.

The RTL is frozen at commit 73b7e5e. From then on, an RTL change names the report, review finding or failing test that calls for it, and CI runs sign-off's coverage check. One change has followed: the request decoder counts a cut packet no more (commit 15b38ec, failing run `cut_requests`).

## Targets and measured results

The figures are those of release 1.1, from make-signoff-ce6e238 unless another run is named. The top's rows give the ECO's layout, and release 1.0's figures are given where they differ.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, make-signoff-ce6e238 |
| Testbench | every run passes | top 12 of 12, tile 4 of 4, on RTL and both netlists | make-signoff-ce6e238 |
| Resets over a packet in each clock crossing | each reset kind, at the minimum length, in each cycle | 295 cases over an image write and 5,002 over a result packet, all passed; `cut_requests` passed | `bench-reset-sweeps`, make-signoff-ce6e238 |
| Line and branch coverage | 90% each | 99.3% and 98.8% (top), 100% (tile) | make-signoff-ce6e238 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 19 of 20; tile 27 of 30 and 20 of 20 with its own main bench | make-signoff-ce6e238, tile-release-ce6e238, eco1-release-ce6e238 |
| Tile cells after synthesis | about 26,000 (52,000 limit) | 24,048 | make-signoff-ce6e238 |
| Top's own cells after synthesis | 50,000 planned, 100,000 at most | 50,780 | make-signoff-ce6e238 |
| Top cells after layout | well under 100,000 | 62,671; whole design 243,111 by sign-off's count | make-signoff-ce6e238 |
| ECO 1 | no cell added, removed or moved, no net rerouted | 3 cells swapped in place, 0 added, removed or moved, 0 nets rerouted; every frozen kind kept but for those cells | make-signoff-ce6e238 |
| Outlines | tile at most 7,125 um2, top at most 153,600 um2 | 7,120.8 um2 and 153,517 um2 | make-signoff-ce6e238 |
| Tile setup and hold | 0 at SS and FF at sign-off | +33.1 ps setup, +8.4 ps hold | make-signoff-ce6e238 |
| Top setup and hold | 0 at SS and FF at sign-off, both modes | +37.0 ps setup (SS), +8.4 ps hold (FF; +0.2 ps in release 1.0) | make-signoff-ce6e238 |
| Hold at the SRAM inputs | at least 10 ps at FF (plan) | 13.4 ps at the worst input (0.2 ps in release 1.0) | `eco-timing`, make-signoff-ce6e238 |
| Exchange-in registers against the port reference | within 30 ps at SS and FF | -1.0 to +12.2 ps at SS, +2.6 to +10.5 ps at FF | `eco-timing`, make-signoff-ce6e238 |
| Flat timing through the hierarchy | no negative slack at SS and FF, both modes | setup +28.2 ps (SS func), hold +8.4 ps (FF); no violation | make-signoff-ce6e238 |
| Clock insertion through the hierarchy | mean 595 ps within 30 ps at SS | 610.5 ps | make-signoff-ce6e238 |
| Clock spread over every register and SRAM pin | at most 100 ps | 89.2 ps (85.3 ps in release 1.0), the earliest pin now `u_img2`'s SRAM clock | make-signoff-ce6e238 |
| SRAM clock pins ahead of their registers | about 40 ps (plan) | 44.4 ps (40.0 ps in release 1.0) | make-signoff-ce6e238 |
| Tile utilization and channels | 58%, channels at most 12 um | 58% routed (3,909 um2 of cells, the floorplan expected 57.7%); 11.04 and 10.80 um to the SRAM rows | make-signoff-ce6e238 |
| Idle standard-cell power | at most 15% of full load | 7.06% at SS, 5.63% at TT, 5.59% at FF with the routed parasitics | make-signoff-ce6e238 |
| SLVT share | at most 25% of cells | top 5.2%, whole design 2.9% | make-signoff-ce6e238 |
| Static IR drop | 1% tile, 2% top | tile 0.32% (its own bench's power); top 1.20% | make-signoff-ce6e238 |
| DRC and LVS | no marker beyond a stock block's | both levels and the ECO clean, LVS clean (the deck drew 319 of the top's 1,591 windows) | make-signoff-ce6e238 |
| Scan shift through every chain | no wrong bit | all 20 chains of the ECO's top, 2 of the tile | make-signoff-ce6e238 |
| No unknown control output after reset | four-state simulation | passed | make-signoff-ce6e238 |
| Hand-off views | sign-off's slack at every mode and corner | both levels, both modes, SS, TT and FF within 0.0005 ps of sign-off, on sign-off's SPEF and SDC in ps | handoff-61702bf |
| CI time | about 20 minutes | 1,037 s with the reset sweeps | ci-4399b11 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for sse_tile (27 checks passed), sse_top (29) and sse_top_eco1 (30), and SIGNOFF PASS with `--release` for sse_tile (28) and sse_top_eco1 (31) | make-signoff-ce6e238, tile-release-ce6e238, eco1-release-ce6e238 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit, and the records beside it give the reports' lines.

## Building and testing

The test command is `make ci`, which `.ci/run` calls as `make -j 3 ci`. It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the tile from synthesis through detailed placement with the floorplan and scan check, the proof that the placed tile netlist equals the RTL, sign-off's early checks on the placed tile and on the top's synthesized netlist, and the testbench's reset sweeps. The layout steps, each level's function checks and the sweeps run side by side.

Other targets: `make tile-place` (the tile to placed timing), `make tile-route tile-views` (the tile to GDS and its views), `make top-place` and `make top-route` (the top on the tile's views, to placement or to GDS), `make top-eco1` (timing ECO 1 on the routed top, to GDS), `make signoff-eco1` (the ECO and its sign-off run), `make signoff` (both levels and the ECO to GDS, a whole sign-off run of each and every project check on the ECO's layout, side by side where they can; a step passes only on SIGNOFF PASS, `SIGNOFF_RECORD=1` writes the runs' figures into `runs/signoff.csv`, and the configurations in `SIGNOFF_RELEASE` run with the release bars), `make handoff` (for each speed grade and level, the GDS, LEF, netlists and Liberty, with sign-off's SPEF and SDC from that run, each read back and held to sign-off's slack, with a manifest and the reports, the 1.0 GHz grade in `build/handoff` and f1100 in `build/handoff_f1100`, or one grade with `GRADE=f1100` or `GRADE=`; see [doc/integration.rst](doc/integration.rst)), `make grade-abstracts` (both grades' LEF of each level hold the same outline and pins), the project checks `make scan-shift scan-shift-top four-state flat-timing vt-share top-floorplan-check idle-power eco-timing` (all of them with `make project-checks`), `make -f tb/bench.mk bench` (every bench run of both levels), `make -f tb/bench.mk bench-text-rows` (the top's bench at TEXT_ROWS = 3 and 5) and `make -f tb/bench.mk bench-reset-sweeps` (the reset sweeps over an image write and a result packet, and `cut_requests`, outside sign-off's run list).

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
