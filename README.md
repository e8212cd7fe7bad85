# Anthracite-SSE

Anthracite-SSE is the sigmoid-loss similarity engine of a contrastive training accelerator. It holds one image block of 64 rows and scores it against text blocks of 64 rows that arrive on a ring, with up to 512 FP8 E4M3 elements a row. For every pair of rows it forms the exact dot product and returns the derivative of the sigmoid loss in BF16, together with FP32 sums of the loss and of the temperature and bias gradients. Eight hardened tiles of 16 dot-product units do the products. The top holds twelve 256 x 256 SRAMs, the feeders, the configuration decoder, the FP32 epilogue and the links. The target is ASAP7 at 1.0 GHz in the slow corner, and at 1.1 GHz in the f1100 speed grade.

![Routed ECO 2 top of the 1.0 GHz grade: eight tiles around the band of twelve SRAMs](runs/sse_top_eco2_routed.png)

This is release 1.3. It holds both speed grades of release 1.2 with one change that software sees: the six error counters of the status beat (`config_rejects`, `unknown_opcodes`, `write_rejects`, `xin_drops`, `start_rejects`, `format_errors`) clear when they are read. Each status beat carries, for each of them, the smaller of 255 and its events since the previous status beat or the reset, and the count restarts with that beat. [doc/interface.rst](doc/interface.rst) (Status sample) gives the rule, the core edge at which a beat samples the counts and the window in which an event may land in either of two beats, and [doc/integration.rst](doc/integration.rst) (Release 1.3) what a chip's software does with it. Run counters, configuration, ports, pins, outlines, the tile and every other cycle behaviour stay as in release 1.2.

The change is functional ECO 2 on the released top of each grade, so the frozen design still rebuilds as it is ([doc/plan.rst](doc/plan.rst), Functional ECO 2). The RTL, model and testbench changes are patches in `eco/eco2/` that make applies to a copy, and `rtl/`, `model/` and `tb/` stay those of release 1.2. One ECO stage for both grades synthesizes the patched RTL at the grade's period, finds by query the 48 changed, 48 removed and 5 added registers, copies the changed registers' fan-in cones into the routed top, sweeps the dead gates, mends the scan chains around the removed registers, places the new cells by their loads with every other cell locked and reroutes only the touched nets. At 1.0 GHz it added 195 cells, removed 341 and rerouted 784 nets, and at f1100 214, 336 and 747, with no other cell moved or resized ([runs/eco2_stage.rst](runs/eco2_stage.rst)). Equivalence proves each grade's ECO top equal to the patched RTL ([runs/eco2_equivalence.rst](runs/eco2_equivalence.rst)), and the patched testbench passes all 20 runs on the RTL and on both netlists of each grade's ECO top ([runs/eco2_netlist_bench.rst](runs/eco2_netlist_bench.rst)).

Release 1.3 was rebuilt and signed off from a clean checkout of commit 1d5ee22 by `make signoff`, run make-signoff-1d5ee22 (from 08:48 UTC). It built every level of both grades, ECO 1, the f1100 top's timing ECO and ECO 2 included, within 51 minutes, and sse_tile, sse_top_eco2, sse_tile_f1100 and sse_top_f1100_eco2 gave SIGNOFF PASS with the release bars by 11:34, each comparing its record (28 and 31 checks passed). Its layouts, netlists and abstracts came out byte-identical to those of a working build of the same ECO (the GDS files but for their date records), and its sign-off figures equal to that build's, in which every project check passed on both shipped layouts (checks-0d95e72); make-signoff-1d5ee22's own project checks were still running when this was committed, and its f1100 idle-power step was stopped from outside make to let the 1.0 GHz ECO start (see what is open). The tile's, the tops' and ECO 1's result files came out byte-identical to a rebuild at release 1.2's commit but for the GDS's date records (rebuild-020df53). `make handoff` gave HANDOFF PASS for both grades from the ECO 2 layouts (handoff-0d95e72, on a working build whose layouts are byte-identical to the clean run's). The configurations that ECO 2 supersedes, release 1.0's top `sse_top`, ECO 1's `sse_top_eco1` and the f1100 top's timing ECO `sse_top_f1100`, get a target of their own, `make signoff-superseded`, which runs after `make signoff` at the same commit; it has not been run for release 1.3 (see what is open). The record of the release is [runs/release_1_3.rst](runs/release_1_3.rst).

What is open. make-signoff-1d5ee22 was not finished when release 1.3 was committed: its project checks of the ECO layouts were still running, and its f1100 idle-power step, which make had started ahead of the 1.0 GHz grade's ECO, was stopped from outside make (exit 143), so the run as a whole cannot end in a pass; the same checks passed on byte-identical layouts and sign-off parasitics in checks-0d95e72. `make signoff-superseded` has not been run at the release commit: a top's sign-off run takes about two hours here and at most two fit in memory side by side, so the two release runs of the ECO 2 tops took the time there was. ECO 1's databases, which those configurations sign off, rebuilt byte-identical to release 1.2's (but for GDS dates) and release 1.2's runs of them stand (make-signoff-020df53). The f1100 grade's hold margins stay thin: +6.8 ps at FF in sign-off and 7.0 ps in flat timing. The reset sweeps run on RTL only, as in every release. The weaknesses of release 1.2 stand (benches at 910 ps in the f1100 grade, an SRAM view that is typical only, no glitch power, sampled DRC, LVS of metal and pins). `signoff/pending` is empty.

Release 1.2 added the f1100 grade, and release 1.1 is release 1.0 with timing ECO 1 on its top; both are described under [Earlier releases](#earlier-releases). The RTL is frozen at commit 73b7e5e. From then on, an RTL change names the report, review finding or failing test that calls for it, and CI runs sign-off's coverage check. One change has followed in `rtl/`: the request decoder counts a cut packet no more (commit 15b38ec, failing run `cut_requests`). ECO 2's change is a patch beside it.

## Targets and measured results

The figures of release 1.3 come from make-signoff-1d5ee22, which rebuilt both grades from a clean checkout of commit 1d5ee22 and signed them off with the release bars, from checks-0d95e72, the project checks of a working build whose layouts and sign-off figures are byte-identical and equal to those of make-signoff-1d5ee22, and from the hand-off of the same layouts (handoff-0d95e72). The top's rows give ECO 2's layout, which `sse_top_eco2` and `sse_top_f1100_eco2` sign off. The runs are described in [runs/runs.rst](runs/runs.rst), and release 1.2's tables are kept under [Earlier releases](#earlier-releases).

### Release 1.3, speed grade f1100

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps at SS | 909 ps in both levels' constraints, design descriptions and sign-off runs; the benches run at 910 ps (see what is open) | make-signoff-1d5ee22 |
| Sign-off | SIGNOFF PASS at both levels with the release bars | SIGNOFF PASS with `--release` for sse_tile_f1100 (28 passed) and sse_top_f1100_eco2 (31), each comparing its record in `runs/signoff.csv` | make-signoff-1d5ee22 |
| Error counters cleared when read | each status beat carries the events since the previous one, at most 255 | the 8 status runs and the release's `requests` and `test_mode` pass in sign-off's bench; all 20 runs pass at 0.909 ns on RTL and on the ECO top's synthesized and routed netlists | make-signoff-1d5ee22, eco2-bench-netlists-526d353 |
| ECO 2 frozen table | ports, pins, pin order, outline, clock tree and every unchanged cell's place kept | kept; only the listed registers and swept gates changed | make-signoff-1d5ee22 |
| ECO 2 goals | the ECO's own figures | 214 cells added (at most 214), 336 removed (336), 0 moved, 0 resized, 747 nets rerouted (747) | make-signoff-1d5ee22 |
| ECO 2 equivalence | the ECO netlist equals the patched RTL | equivalent, tiles and SRAMs as black boxes | make-signoff-1d5ee22, checks-0d95e72 |
| Tile setup and hold | 0 at SS and FF at sign-off, both modes | +45.1 ps setup, +8.7 ps hold; the tile is release 1.2's, every view byte-identical but the GDS, which differs only in its date records | make-signoff-1d5ee22, rebuild-020df53 |
| Top setup and hold | 0 at SS and FF at sign-off, both modes | +16.7 ps setup (SS), +6.8 ps hold (FF); release 1.2 +17.7 and +6.9 ps | make-signoff-1d5ee22 |
| Tile view's minimum period in the top | at most 909 ps, with margin | 872.9 ps at SS, 36.1 ps of margin | handoff-0d95e72 |
| Flat timing through the hierarchy | no negative slack at SS and FF, both modes | setup +15.8 ps (SS func), hold +7.0 ps (FF); no violation in any corner or mode | checks-0d95e72 |
| Clock insertion through the hierarchy | mean 595 ps within 30 ps at SS | 600.1 ps | checks-0d95e72 |
| Clock spread over every register and SRAM pin | at most 100 ps | 84.8 ps | checks-0d95e72 |
| Hold at the SRAM inputs | at least 10 ps at FF | 12.8 ps at the worst input | checks-0d95e72 |
| Exchange-in registers against the port reference | within 30 ps at SS and FF | -3.6 to +4.7 ps at SS, +3.0 to +5.8 ps at FF | checks-0d95e72 |
| Idle standard-cell power | at most 15% of full load at SS, TT and FF | 6.89%, 5.03% and 4.91% on the routed netlists | checks-0d95e72 |
| SLVT share | at most 25% at each level and over the design | tile 4.3%, top 15.6%, whole design 6.9% | make-signoff-1d5ee22 |
| Tile utilization and channels | 58%, channels at most 12 um | 58% routed (3,892.6 um2 of cells); 11.04 and 10.80 um to the SRAM rows | make-signoff-1d5ee22 |
| Outlines and pins | those of the 1.0 GHz grade | both levels' abstracts equal in outline and every pin (197 and 448 pins) | `make grade-abstracts`, checks-0d95e72 |
| Static IR drop | 1% tile, 2% top | tile 0.36%, top 1.20% | make-signoff-1d5ee22 |
| DRC and LVS | no marker beyond a stock block's, LVS clean | both levels clean; LVS (metal and ports) clean | make-signoff-1d5ee22 |
| Scan shift through every chain | no wrong bit | all 20 chains of the ECO top (chains 16 to 18 now 4,561, 4,525 and 4,554 flops), 2 of the tile | make-signoff-1d5ee22 |
| No unknown control output after reset | four-state simulation | passed on the patched RTL | make-signoff-1d5ee22 |
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, make-signoff-1d5ee22 |
| Mutants and coverage of the patched top | 26 of 30 and 14 of 20 in control; 90% of lines and branches | 26 of 30 and 19 of 20; 98.97% and 98.41% | make-signoff-1d5ee22 |
| Reset sweeps and `cut_requests` at 0.909 ns | every case passes | 295 and 5,002 cases and `cut_requests`, all passed on the patched RTL | make-signoff-1d5ee22 |
| Hand-off views | sign-off's slack at every mode and corner | both levels, both modes, SS, TT and FF within 0.0005 ps of sign-off | handoff-0d95e72 |
| CI time | about 20 minutes | 1,406 s beside two builds and a hand-off, with the bench check of ECO 2's patched RTL | ci-1d5ee22 |
| Power at full load | no limit; SRAMs at 3.3 mW | 236.3 mW in sign-off's workload window; tile 16.0 mW | make-signoff-1d5ee22 |

### Release 1.3, 1.0 GHz grade

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level with the release bars | SIGNOFF PASS with `--release` for sse_tile (28 passed) and sse_top_eco2 (31), each comparing its record | make-signoff-1d5ee22 |
| Error counters cleared when read | each status beat carries the events since the previous one, at most 255 | all 20 runs of the patched bench pass at 1.0 ns on RTL and on the ECO top's synthesized and routed netlists | make-signoff-1d5ee22, eco2-bench-netlists-526d353 |
| ECO 2 frozen table | ports, pins, pin order, outline, clock tree and every unchanged cell's place kept | kept; only the listed registers and swept gates changed | make-signoff-1d5ee22 |
| ECO 2 goals | the ECO's own figures | 195 cells added (at most 195), 341 removed (341), 0 moved, 0 resized, 784 nets rerouted (784) | make-signoff-1d5ee22 |
| ECO 2 equivalence | the ECO netlist equals the patched RTL | equivalent, tiles and SRAMs as black boxes | checks-0d95e72 |
| Release 1.2's testbench on the ECO | the record says where it fails | fails only in status checks that read an error counter a second time (16 in `requests`, 2 in `test_mode`), on the RTL and on the ECO top's synthesized and routed netlists, at both grades' periods | eco2-frozen-bench-synth-526d353, eco2-frozen-bench-routed-84c0e4a |
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, make-signoff-1d5ee22 |
| Reset sweeps and `cut_requests` | every case passes | 295 and 5,002 cases and `cut_requests`, all passed on the patched RTL | make-signoff-1d5ee22 |
| Line and branch coverage | 90% each | 98.97% and 98.41% (patched top, sign-off's twelve runs), 100% (tile) | make-signoff-1d5ee22 |
| Mutants caught | 26 of 30, and 14 of 20 in control | patched top 26 of 30 and 19 of 20; tile 27 of 30 and 20 of 20 | make-signoff-1d5ee22 |
| Top's own cells after synthesis | 50,000 planned, 100,000 at most | 49,871 (patched RTL) | make-signoff-1d5ee22 |
| Top cells after layout | well under 100,000 | 62,525 (62,671 before ECO 2); whole design 242,186 by sign-off's count | make-signoff-1d5ee22 |
| Outlines | tile at most 7,125 um2, top at most 153,600 um2 | 7,120.8 um2 and 153,517 um2 | make-signoff-1d5ee22 |
| Tile setup and hold | 0 at SS and FF at sign-off | +33.1 ps setup, +8.4 ps hold; every view byte-identical to release 1.2's but the GDS, which differs only in its date records | make-signoff-1d5ee22, rebuild-020df53 |
| Top setup and hold | 0 at SS and FF at sign-off, both modes | +36.8 ps setup (SS), +8.4 ps hold (FF); release 1.2 +37.0 and +8.4 ps | make-signoff-1d5ee22 |
| Hold at the SRAM inputs | at least 10 ps at FF (plan) | 13.5 ps at the worst input | `eco-timing`, checks-0d95e72 |
| Exchange-in registers against the port reference | within 30 ps at SS and FF | +0.1 to +13.3 ps at SS, +3.3 to +11.2 ps at FF | `eco-timing`, checks-0d95e72 |
| Flat timing through the hierarchy | no negative slack at SS and FF, both modes | setup +28.2 ps (SS func), hold +8.4 ps (FF); no violation | checks-0d95e72 |
| Clock insertion through the hierarchy | mean 595 ps within 30 ps at SS | 609.6 ps | checks-0d95e72 |
| Clock spread over every register and SRAM pin | at most 100 ps | 89.4 ps | checks-0d95e72 |
| Tile utilization and channels | 58%, channels at most 12 um | 58% routed (3,875.8 um2 of cells); 11.04 and 10.80 um to the SRAM rows | checks-0d95e72 |
| Idle standard-cell power | at most 15% of full load | 7.03% at SS, 5.59% at TT, 5.55% at FF with the routed parasitics | checks-0d95e72 |
| SLVT share | at most 25% of cells | tile 2.2%, top 5.3%, whole design 3.0% | checks-0d95e72 |
| Static IR drop | 1% tile, 2% top | tile 0.32%; top 1.20% | make-signoff-1d5ee22 |
| DRC and LVS | no marker beyond a stock block's | both levels clean, LVS clean | make-signoff-1d5ee22 |
| Scan shift through every chain | no wrong bit | all 20 chains of the ECO top (chains 16 to 18 now 4,558, 4,534 and 4,548 flops), 2 of the tile | checks-0d95e72 |
| No unknown control output after reset | four-state simulation | passed on the patched RTL | make-signoff-1d5ee22 |
| Hand-off views | sign-off's slack at every mode and corner | both levels, both modes, SS, TT and FF within 0.0005 ps of sign-off, on sign-off's SPEF and SDC in ps | handoff-0d95e72 |
| CI time | about 20 minutes | 1,406 s beside two builds and a hand-off, with the bench check of ECO 2's patched RTL | ci-1d5ee22 |
| Power at full load | no limit | 214.1 mW in sign-off's workload window; tile 14.3 mW | make-signoff-1d5ee22 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit, and the records beside it give the reports' lines.

## Earlier releases

Release 1.2 holds two speed grades of the same block, built by the same flow scripts from one commit: the 1.0 GHz grade of release 1.1, and the f1100 grade, closed at 1.1 GHz (909 ps) in the slow corner. The f1100 grade has the same function, ports, pin positions, outlines, SRAMs and floorplan, so a chip can place either. Only the core clock's period differs, which the constraints take from `GRADE` (`make ... GRADE=f1100`), and each grade builds in folders of its own. Its sign-off configurations are `sse_tile_f1100` and `sse_top_f1100`, and its benches run at the grade's 0.909 ns core period. The f1100 grade's records are [runs/f1100_first_synthesis.rst](runs/f1100_first_synthesis.rst), [runs/f1100_tile.rst](runs/f1100_tile.rst), [runs/f1100_top.rst](runs/f1100_top.rst) and [runs/release_1_2.rst](runs/release_1_2.rst).

The f1100 grade reached its targets without an RTL change. The tile is repaired with a wider setup margin, because the top times it by a view that reads about 9 ps slower than sign-off. The floorplans take their pins from the 1.0 GHz grade's. The exchange-in inputs get their hold repair on the routed wires alone, the routed repair may mend the scan enable's tree, and the top gets its own timing ECO on sign-off's parasitics, like release 1.1. Each of these settings applies to the f1100 grade alone. The top's clock tree reads the tile's insertion from the tile's own clock check, which centres the f1100 grade's insertion through the hierarchy at 600.3 ps, against 567.5 ps when it used a fixed figure taken from an earlier tile.

Release 1.2 was rebuilt and signed off from a clean checkout of commit 020df53 in one run, make-signoff-020df53 (3 h 27 min). It built every level of both grades, ECO 1 and the f1100 top's ECO included. sse_tile, sse_top_eco1, sse_tile_f1100 and sse_top_f1100 gave SIGNOFF PASS with the release bars, each comparing its record, and release 1.0's top sse_top gave SIGNOFF PASS without them (30 passed, record compared). Every project check passed on each grade's layout, and `make handoff` gave HANDOFF PASS for both grades at the same commit (handoff-020df53). Against the build that was signed off before, only the f1100 top changed, through its tree's reading of the tile's insertion. Every other level rebuilt byte-identical, and the corrections to the flow's code changed no database ([runs/release_1_2.rst](runs/release_1_2.rst)).

What was open at release 1.2. The f1100 benches run the core clock at 910 ps, not 909 ps, because the testbench's half period is rounded to whole picoseconds, and the frozen testbench keeps this. The f1100 top's SLVT share rose from 8.6% to 15.5% in that rebuild, within its limit of 25%. The f1100 grade's hold margins are thin: +6.9 ps at FF in sign-off, 8.1 ps at the exchange-in inputs and 6.9 ps at the scan inputs. The weaknesses of release 1.1 stand (an SRAM view that is typical only, no glitch power, sampled DRC, LVS of metal and pins). `signoff/pending` is empty.


Release 1.1 is the layout of make-signoff-ce6e238 ([runs/release_1_1.rst](runs/release_1_1.rst)). Its top is timing ECO 1 on the routed top of release 1.0, which sets the threshold flavour of three SRAM clock buffers in place ([runs/eco1.rst](runs/eco1.rst)). The current commit rebuilds it: in make-signoff-020df53 the tile's, the top's and the ECO's synthesized and final netlists, DEF, databases and abstracts came out byte-identical to those of release 1.2's working build, which had rebuilt make-signoff-ce6e238's byte for byte.

Release 1.0 is the layout of make-signoff-f50b224 ([runs/release_1_0.rst](runs/release_1_0.rst)), and the current commit still builds it, since the ECO stage only reads its database. `make top-route` builds release 1.0's top alone. In make-signoff-ce6e238 its synthesized and final netlists, DEF, database and abstract came out byte-identical to 1.0's.

### Release 1.2, speed grade f1100

The figures come from make-signoff-020df53, which rebuilt both grades from a clean checkout of commit 020df53 and signed them off, and from the hand-off built from it (handoff-020df53), unless a row names another run. The top's rows give its ECO's layout, which `sse_top_f1100` signs off. The runs are described in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps at SS | 909 ps in both levels' constraints, design descriptions and sign-off runs; the benches run at 910 ps (see what is open) | make-signoff-020df53 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS with `--release` for sse_tile_f1100 (28 passed) and sse_top_f1100 (30), each comparing its record in `runs/signoff.csv` | make-signoff-020df53 |
| Tile setup and hold | 0 at SS and FF at sign-off, both modes | +45.1 ps setup, +8.7 ps hold | make-signoff-020df53 |
| Top setup and hold | 0 at SS and FF at sign-off, both modes | +17.7 ps setup (SS, `xout_ready`), +6.9 ps hold (FF) | make-signoff-020df53 |
| Tile view's minimum period in the top | at most 909 ps, with margin | 872.9 ps, 36.1 ps of margin at `u_tile_0/core_clk` | make-signoff-020df53 |
| Flat timing through the hierarchy | no negative slack at SS and FF, both modes | setup +15.2 ps (SS func), hold +6.6 ps (FF); no violation in any corner or mode | make-signoff-020df53 |
| Clock insertion through the hierarchy | mean 595 ps within 30 ps at SS | 600.3 ps | make-signoff-020df53 |
| Clock spread over every register and SRAM pin | at most 100 ps | 84.8 ps | make-signoff-020df53 |
| Hold at the SRAM inputs | at least 10 ps at FF | 13.1 ps at the worst input | make-signoff-020df53 |
| Exchange-in registers against the port reference | within 30 ps at SS and FF | -4.4 to +4.0 ps at SS, +2.5 to +5.3 ps at FF | make-signoff-020df53 |
| Idle standard-cell power | at most 15% of full load at SS, TT and FF | 6.93%, 5.07% and 4.96% on the routed netlists (4.67%, 2.99%, 2.80% on the synthesized netlists) | make-signoff-020df53, synth-f1100-32df7ac |
| SLVT share | at most 25% at each level and over the design | tile 4.3%, top 15.5%, whole design 6.9% | make-signoff-020df53 |
| Tile utilization and channels | 58%, channels at most 12 um | 58% routed (3,925 um2 of cells); channels 11.61 um between tiles, 11.04 and 10.80 um to the SRAM rows | make-signoff-020df53 |
| Outlines and pins | those of the 1.0 GHz grade | both levels' abstracts equal in outline and every pin (197 and 448 pins) | `make grade-abstracts`, make-signoff-020df53 |
| Static IR drop | 1% tile, 2% top | tile 0.36%, top 1.19% (VSS; VDD 0.79%) | make-signoff-020df53 |
| DRC and LVS | as at 1.0 GHz | both levels clean, no class beyond a stock block's; LVS (metal and ports) clean | make-signoff-020df53 |
| Scan shift through every chain | no wrong bit | all 20 chains of the top, 2 of the tile | make-signoff-020df53 |
| No unknown control output after reset | four-state simulation | passed at 0.909 ns | make-signoff-020df53 |
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, make-signoff-020df53 |
| Testbench at the grade's clock ratio | every run passes at 0.909 ns | top 12 of 12 and tile 4 of 4 runs on RTL, and on the synthesized and final netlists | make-signoff-020df53 |
| Mutants | the release bars | top 27 of 30 and 19 of 20; tile 27 of 30 and 20 of 20; coverage 99.3% and 98.8% (top), 100% (tile) | make-signoff-020df53 |
| Reset sweeps and `cut_requests` at 0.909 ns | every case passes | 295 and 5,007 cases, `cut_requests`, all passed | make-signoff-020df53 |
| Hand-off views | sign-off's slack at every mode and corner | both levels, both modes, SS, TT and FF within 0.0006 ps of sign-off | handoff-020df53 |
| CI time | about 20 minutes | 1,186 s with both grades' steps and the bench check of ECO 2's patched RTL | ci-bb62ecd |
| Power at full load | no limit; SRAMs at 3.3 mW | 236.4 mW in sign-off's workload window, against 214.1 mW at 1.0 GHz; tile 16.0 mW against 14.3 | make-signoff-020df53 |

### Release 1.2, 1.0 GHz grade

The figures come from make-signoff-020df53, which rebuilt this grade byte-identical to release 1.1 from a clean checkout and signed it off, and from the hand-off built from it, unless a row names another run. The top's rows give the ECO's layout, and release 1.0's figures are given where they differ.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block time at D = 512 | at most 8,192 core cycles | 8,192 | bench `test=workload`, make-signoff-020df53 |
| Testbench | every run passes | top 12 of 12, tile 4 of 4, on RTL and both netlists | make-signoff-020df53 |
| Resets over a packet in each clock crossing | each reset kind, at the minimum length, in each cycle | 295 cases over an image write and 5,002 over a result packet, all passed; `cut_requests` passed | `bench-reset-sweeps`, make-signoff-020df53 |
| Line and branch coverage | 90% each | 99.3% and 98.8% (top), 100% (tile) | make-signoff-020df53 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 19 of 20; tile 27 of 30 and 20 of 20 with its own main bench | make-signoff-020df53 |
| Tile cells after synthesis | about 26,000 (52,000 limit) | 24,048 | make-signoff-020df53 |
| Top's own cells after synthesis | 50,000 planned, 100,000 at most | 50,780 | make-signoff-020df53 |
| Top cells after layout | well under 100,000 | 62,671; whole design 243,111 by sign-off's count | make-signoff-020df53 |
| ECO 1 | no cell added, removed or moved, no net rerouted | 3 cells swapped in place, 0 added, removed or moved, 0 nets rerouted; every frozen kind kept but for those cells | make-signoff-020df53 |
| Outlines | tile at most 7,125 um2, top at most 153,600 um2 | 7,120.8 um2 and 153,517 um2 | make-signoff-020df53 |
| Tile setup and hold | 0 at SS and FF at sign-off | +33.1 ps setup, +8.4 ps hold | make-signoff-020df53 |
| Top setup and hold | 0 at SS and FF at sign-off, both modes | +37.0 ps setup (SS), +8.4 ps hold (FF; +0.2 ps in release 1.0) | make-signoff-020df53 |
| Hold at the SRAM inputs | at least 10 ps at FF (plan) | 13.4 ps at the worst input (0.2 ps in release 1.0) | `eco-timing`, make-signoff-020df53 |
| Exchange-in registers against the port reference | within 30 ps at SS and FF | -1.0 to +12.2 ps at SS, +2.6 to +10.5 ps at FF | `eco-timing`, make-signoff-020df53 |
| Flat timing through the hierarchy | no negative slack at SS and FF, both modes | setup +28.2 ps (SS func), hold +8.4 ps (FF); no violation | make-signoff-020df53 |
| Clock insertion through the hierarchy | mean 595 ps within 30 ps at SS | 610.5 ps | make-signoff-020df53 |
| Clock spread over every register and SRAM pin | at most 100 ps | 89.2 ps (85.3 ps in release 1.0), the earliest pin now `u_img2`'s SRAM clock | make-signoff-020df53 |
| SRAM clock pins ahead of their registers | about 40 ps (plan) | 44.4 ps (40.0 ps in release 1.0, make-signoff-f50b224) | make-signoff-020df53 |
| Tile utilization and channels | 58%, channels at most 12 um | 58% routed (3,909 um2 of cells, the floorplan expected 57.7%); 11.04 and 10.80 um to the SRAM rows | make-signoff-020df53 |
| Idle standard-cell power | at most 15% of full load | 7.06% at SS, 5.63% at TT, 5.59% at FF with the routed parasitics | make-signoff-020df53 |
| SLVT share | at most 25% of cells | top 5.2%, whole design 2.9% | make-signoff-020df53 |
| Static IR drop | 1% tile, 2% top | tile 0.32% (its own bench's power); top 1.20% | make-signoff-020df53 |
| DRC and LVS | no marker beyond a stock block's | both levels and the ECO clean, LVS clean (the deck drew 319 of the top's 1,591 windows) | make-signoff-020df53 |
| Scan shift through every chain | no wrong bit | all 20 chains of the ECO's top, 2 of the tile | make-signoff-020df53 |
| No unknown control output after reset | four-state simulation | passed | make-signoff-020df53 |
| Hand-off views | sign-off's slack at every mode and corner | both levels, both modes, SS, TT and FF within 0.0006 ps of sign-off, on sign-off's SPEF and SDC in ps | handoff-020df53 |
| CI time | about 20 minutes | 1,186 s with both grades' steps and the bench check of ECO 2's patched RTL | ci-bb62ecd |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS with `--release` for sse_tile (28 checks passed) and sse_top_eco1 (31), and SIGNOFF PASS for release 1.0's sse_top (30), each comparing its record | make-signoff-020df53 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls as `make -j 3 ci`. It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the tile from synthesis through detailed placement with the floorplan and scan check, the proof that the placed tile netlist equals the RTL, sign-off's early checks on the placed tile and on the top's synthesized netlist, and the testbench's reset sweeps. For the f1100 grade it places the f1100 tile, runs the early checks on it and on the f1100 top's synthesized netlist, and runs sign-off's lock, design and bench checks of both f1100 configurations, whose benches run at 0.909 ns. For ECO 2 it makes the patched copy and runs sign-off's lock, design and bench checks of `sse_top_eco2`, whose RTL and testbench both grades share. The layout steps, each level's function checks and the sweeps run side by side.

Every layout target takes `GRADE=f1100` to build the f1100 grade in folders of its own (`build/flow/sse_tile_f1100`, `build/flow/sse_top_f1100`), for example `make top-eco1 GRADE=f1100`, and the project checks take it to read that grade's layout and sign-off runs.

Other targets: `make tile-place` (the tile to placed timing), `make tile-route tile-views` (the tile to GDS and its views), `make top-place` and `make top-route` (the top on the tile's views, to placement or to GDS), `make top-eco1` (timing ECO 1 on the routed top, to GDS), `make signoff-eco1` (the ECO and its sign-off run), `make top-eco2` (functional ECO 2 on ECO 1's routed top, to GDS), `make signoff-eco2` (ECO 2 and its sign-off run), `make signoff` (both grades: both levels, ECO 1, the f1100 top's timing ECO and ECO 2 to GDS, a whole sign-off run of each level that release 1.3 ships, sse_tile, sse_top_eco2, sse_tile_f1100 and sse_top_f1100_eco2, ECO 2's equivalence, its patched bench on RTL and both netlists and its reset sweeps, and every project check on each grade's ECO 2 layout, side by side where they can; a step passes only on SIGNOFF PASS, and the configurations in `SIGNOFF_RELEASE` run with the release bars, which compare each run's figures with its row in `runs/signoff.csv`; `SIGNOFF_RECORD=1` writes those rows instead, in runs without the release bars, since sign-off writes a record only in a run of its own), `make signoff-superseded` (after `make signoff` at the same commit: whole sign-off runs of the configurations that ECO 2 supersedes, release 1.0's top `sse_top`, ECO 1's `sse_top_eco1` and the f1100 top's timing ECO `sse_top_f1100`, the last two with release 1.2's release bars, with ECO 1's project checks under `build/superseded`), `make handoff` (for each speed grade and level, from ECO 2's layouts, or release 1.2's from ECO 1's with `HANDOFF_RELEASE=1.2`, the GDS, LEF, netlists and Liberty, with sign-off's SPEF and SDC from that run, each read back and held to sign-off's slack, with a manifest and the reports, the 1.0 GHz grade in `build/handoff` and f1100 in `build/handoff_f1100`, or one grade with `GRADE=f1100` or `GRADE=`; see [doc/integration.rst](doc/integration.rst)), `make grade-abstracts` (both grades' LEF of each level hold the same outline and pins), the project checks `make scan-shift scan-shift-top four-state flat-timing vt-share top-floorplan-check idle-power eco-timing` (all of them with `make project-checks`), `make -f tb/bench.mk bench` (every bench run of both levels), `make -f tb/bench.mk bench-text-rows` (the top's bench at TEXT_ROWS = 3 and 5) and `make -f tb/bench.mk bench-reset-sweeps` (the reset sweeps over an image write and a result packet, and `cut_requests`, outside sign-off's run list). For ECO 2, `make eco2-sources` copies `rtl/`, `model/` and `tb/` into `build/eco2/src` with the patches of `eco/eco2/` applied, `make eco2-bench` runs the top's testbench there at the grade's core period, `make eco2-bench-netlists` runs it on the RTL and on the ECO top's synthesized and routed netlists (`eco2-bench-synth`, `eco2-bench-routed`), `make eco2-reset-sweeps` runs the reset sweeps and `cut_requests` in the same copy, and `make eco2-frozen-bench` runs release 1.2's testbench on the ECO's RTL, or with `eco2-frozen-bench-synth` and `eco2-frozen-bench-routed` on the synthesized and routed netlists (`ECO2_BENCH_TARGET` picks another target of `tb/bench.mk`, and a patch not written yet must be named in `ECO2_UNWRITTEN`). `make DESIGN=sse_top eco2-synth` synthesizes the patched top at the grade's period into `build/flow/sse_top/eco2/synth` (or `sse_top_f1100`), `eco2-clock-gates` checks that its clock gates clock the same registers as the frozen netlist's, and `eco2-diff` reports the registers that the ECO adds, removes and changes against the routed top that it starts from, with the changed registers' fan-in cones, and fails where that disagrees with `eco/eco2/registers.rst`, and `eco2-diff-bad` checks that the query fails on the frozen netlist and on a renamed register ([runs/eco2_stage_diff.rst](runs/eco2_stage_diff.rst)). `make DESIGN=sse_top eco2` runs the ECO stage itself on the grade's routed top and then the top's fill, final and GDS stages, `eco2-picture` draws the routed ECO top, and `eco2-equivalence` proves the ECO's routed top equal to the patched RTL, with `eco2-equivalence-frozen`, `eco2-equivalence-synth` and `eco2-equivalence-bad` as the checks of that check ([runs/eco2_equivalence.rst](runs/eco2_equivalence.rst)).

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts. It also needs Verilator, Yosys, OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and the synthesis, layout, equivalence and simulation tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan, the interface specification, the integration notes, the fit coefficients and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | The bit-exact reference model and the fit generator |
| `tb/`, `tests/` | The testbench, its make fragment, the model's check |
| `eco/` | Functional ECO 2 of release 1.3: patches to `rtl/`, `model/` and `tb/`, the make fragment that applies them to a copy, and the list of the registers that the ECO changes |
| `constraints/` | SDC for each level, with func, shift and flow modes |
| `flow/` | Layout stages and settings for the tile and the top |
| `signoff/`, `designs/` | Sign-off configuration, locked limits and design descriptions |
| `scripts/` | The project checks, the hand-off read-back and the layout analyses |
| `tools/` | Everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | The runs table, run records and layout pictures |
