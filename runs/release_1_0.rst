Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` built from a clean checkout of commit f50b224 (run ``make-signoff-f50b224``). Both levels give SIGNOFF PASS, with and without the release bars, every project check passed, and the hand-off views were built and read back from the same run.

The run
-------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=3 THREADS=4`` ran in a fresh worktree of f50b224 with an empty build folder, from 00:42 to 02:22 UTC (1 h 40 min). The layout of both levels took 10 minutes, and the rest went to the two sign-off runs and the idle-power simulation, which ran side by side. The runs wrote the same figures as make-signoff-079eb49 into ``runs/signoff.csv``, so the committed file did not change. The top's layout step redrew ``runs/sse_top_routed.png``, and it too came out byte-identical to the committed picture. Commit f50b224 changed only where the repair stage's helpers live, and every figure is the same as in make-signoff-079eb49.

.. list-table:: Steps of make-signoff-f50b224
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/sse_tile.toml --record``
     - SIGNOFF PASS, 27 passed (record not compared, since the run wrote it)
   * - ``signoff run signoff/sse_top.toml --record``
     - SIGNOFF PASS, 29 passed (the same), in 81 min at 4 cores
   * - Flat timing through the hierarchy, SS and FF, func and shift
     - passed: setup +28.2 ps (SS func), hold +0.2 ps (FF), mean 610.5 ps, spread 85.3 ps, SRAM lead 40.0 ps
   * - Tile clock check
     - passed: mean 197.7 ps, skew 9.5 ps over 4,128 registers
   * - Scan shift, tile and top
     - passed: 2 and 20 chains, no wrong bit
   * - Four-state reset
     - passed: no unknown control output after either reset or both
   * - Idle power, routed parasitics
     - passed: 7.06% at SS, 5.63% at TT, 5.59% at FF of full-load cell power
   * - SLVT share
     - passed: top 5.2%, whole design 2.9%
   * - Top floorplan
     - passed: SRAM channels 11.04 and 10.80 um

The last lines of the top's run::

    PASS  mutants      2 of 2 items passed, 4313 s
    PASS  drc          3 of 3 items passed, 4887 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` then ran on the same layout: ``tile-release-f50b224`` at 3 cores (18 min) and ``top-release-f50b224`` at 4 cores beside the top's first run (79 min). With the release bars the record check compares the figures with ``runs/signoff.csv`` instead of writing them, and it passed at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Mutants caught by the level's main bench
   * - tile-release-f50b224
     - SIGNOFF PASS, 28 passed
     - 27 of 30, and 20 of 20 in control
   * - top-release-f50b224
     - SIGNOFF PASS, 30 passed
     - 27 of 30, and 19 of 20 in control

Hand-off
--------

``make handoff HANDOFF_RUN=make-signoff-f50b224`` (run ``handoff-f50b224``) built both levels' views from the routed databases and sign-off runs of make-signoff-f50b224 and read every one back. It ended HANDOFF PASS in 466 s, with 32 views, 18 read-back sessions, the manifest and the reports at SS and FF. The views, their read-back and the reports are described in *Hand-off views* and *Anthracite-SSE integration notes*.

Reports at SS and FF
--------------------

The hand-off's summaries (``build/handoff/LEVEL/reports/summary.txt``) give sign-off's worst paths by mode, corner and path group. The functional mode of the top, in ps (the ``path delay`` group holds the crossing FIFOs' bounded paths)::

    func  SS setup path delay     637.3  u_request.u_request_fifo.g_entry[4].held[58] -> u_request.u_request_fifo.read_data[58]
    func  SS setup core_clk        37.0  u_epilogue.u_sum_to_fp32.value[14] -> u_epilogue.u_scale.high_product[16]
    func  SS setup fab_clk        247.6  fres_ready -> u_result.u_result_fifo.read_data[71]
    func  SS hold  core_clk        23.8  u_epilogue.combine_step[1] -> u_epilogue.valid[22]
    func  SS hold  fab_clk         34.8  scan_in[19] -> u_request.u_request_fifo.g_entry[4].held[4]
    func  FF setup core_clk       247.8  xin_valid -> u_exchange_in.in_data[30]
    func  FF setup fab_clk        460.6  freq_valid -> u_request.u_request_fifo.g_entry[7].u_entry_gate.u_icg
    func  FF hold  core_clk         0.2  g_image[0].u_image_channel.g_stage_0[0].held[118] -> u_img2.u_ram
    func  FF hold  fab_clk         10.0  scan_in[19] -> u_request.u_request_fifo.g_entry[4].held[4]

And of the tile::

    func  SS setup core_clk        33.1  g_row[3].g_column[1].u_unit.shift[1] -> g_row[3].g_column[1].u_unit.pair_sum[25]
    func  SS hold  core_clk        28.3  g_row[1].g_column[0].u_unit.product[8] -> g_row[1].g_column[0].u_unit.shadow_sum[22]
    func  FF setup core_clk       395.8  res_sum[43] -> res_sum[43]
    func  FF hold  core_clk         8.4  g_row[1].g_column[0].u_unit.product[8] -> g_row[1].g_column[0].u_unit.shadow_sum[22]

The register names are shortened here by their synthesis suffixes. The shift mode has the same hold paths, and setup with about 9 ns to spare. Port slack by interface, clock arrival, power at both corners and the idle ratio are in *Anthracite-SSE integration notes*, and the IR drop, DRC and LVS summaries in the README's table.

Later commits
-------------

The commits from f50b224 to the release record change comments, names, the make files' structure and the documents. None changes a constraint, a sign-off configuration or the RTL's logic. To show that the layout is unchanged, both levels were rebuilt at 9eca793 from a copy of the release build (``rebuild-9eca793``). Every stage whose inputs had changed ran again, synthesis of both levels among them, and a second make call then ran nothing. The synthesized and final netlists, the DEF, the databases, the LEF, the tile's Liberty views and every SPEF were byte-identical to those of make-signoff-f50b224. The two GDS files differed only in the time stamps of their library and structure headers, and were identical with those set to zero. The project checks whose scripts changed (scan shift, SLVT share and both floorplan checks) passed at 9eca793 with the same figures. Idle power and flat timing were not run again there.

CI (``.ci/run`` on a clean checkout of 9eca793, with an empty HOME and CI=true) passed in 734 s (``ci-9eca793``).

Thin margins and estimates
--------------------------

Nothing fails, but these points are thin or rest on estimates:

* Hold at FF in the top is +0.2 ps, from an image channel register to ``u_img2.u_ram/wd_in[118]``. The SRAM clock ECO puts a delay buffer only where it brings a pin nearer its aim, and with steps of about 33 ps a pin can end up to about 17 ps early.
* The tile's minimum period as its Liberty view states it leaves 23.3 ps at SS in the top.
* In make-signoff-e47feeb the exchange-in registers' clock came 81 ps early at SS and 55 ps late at FF against the register that the port budgets count from, because their branch runs on long M5 wires. This mismatch is left as it is, and it was not measured again. The port budgets are met at both corners.
* Paths into and out of the SRAMs rest on the SRAM's typical view, derated. SRAM power is only what its Liberty states, so the top's power and IR drop near the SRAMs are estimates.
* Power comes from a simulation without cell delays, so glitch power is left out.
* DRC ran on a sample of windows, 319 of the top's 1,591 and 36 of the tile's 81. LVS traced the GDS's metal and vias to the cells' pins and extracted no device, since the kit has no LVS deck.
* Sign-off's comparison of the top's synthesized netlist with the RTL leaves 386 of its 49,272 compare points undecided, and judges them by 64 random runs of 20,000 cycles instead of a proof. They are the 384 product registers of the epilogue's six multipliers and two adder sums.
* Mutants that survive the main benches, as the sign-off runs list them: at the top an FP32 adder bit inverted in a leading-zero count, a stored text operand bit of tile 7 inverted and a window gate's test enable stuck at 0, and in control a constant bit of the tile port's reset branch. At the tile they are the root gate's enable stuck at 1, the gate-open term stuck at 1 and one text entry's write select stuck at 1.
* A capture cycle at speed (``test_mode`` at 1, ``scan_en`` at 0) has no mode and is not timed.
