First routed tile and its first whole sign-off
==============================================

The tile went from the placed database through the clock tree, global and detailed routing, fill and the GDS merge with ``make tile-route``, and its hand-off views came from ``make tile-views``. Both corners were loaded for repair, so setup was repaired at SS and hold at FF in one session, with scan flops stitched, 5% OCV and the clock uncertainties in force. Every stage runs in under a minute, and the whole flow from synthesis to GDS takes about three.

Two faults of the set-up showed first. The kit's fast view of the RVT XOR2 and XNOR2 cells has one timing arc more than the slow view, and with both corners loaded the timer dropped it (on ``XNOR2x2_ASAP7_75t_R``, A to Y, among others). These cells are now barred in synthesis and layout, which cost 167 cells and 24 um2 of area. The first whole sign-off run then could not build the bench, because the tile's configuration had no entry for the top's SRAM model (``%Error-MODMISSING ... 'fakeram7_256x256'``). With that entry the bench, gate-level simulation, power and IR checks ran and passed.

The first layout was sized for 58% of the placed cells after scan, and the tree, the repairs and the taps brought it to 60.6%. The floorplan now sizes the core for 58% of the expected routed area, the placed area after scan plus ``LAYOUT_GROWTH`` (5%, measured here as 3,715 to 3,899 um2). The die grew from 78.5 x 86.4 um to 80.4 x 88.6 um, and the routed tile came to 58%.

.. list-table:: Timing by stage (ps; setup at SS, hold the worst of SS and FF)
   :header-rows: 1

   * - Layout
     - Stage
     - Setup WNS
     - TNS
     - Hold
     - GR overflow
     - Router DRC
     - Cell area (um2)
     - Utilization
   * - 1 (core 76.4 x 84.2 um)
     - Placed, ideal clock, SS only
     - +51.1
     - 0
     - +5.9
     -
     -
     - 3,822
     - 59.9%
   * - 1
     - Tree and repair
     - +34.0
     - 0
     - +8.0
     -
     -
     - 3,860
     - 60.5%
   * - 1
     - Global route, after repair
     - +20.6
     - 0
     - +8.5
     - 0
     -
     - 3,867
     - 60.6%
   * - 1
     - Sign-off (extracted)
     - +32.9
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 3,866.8
     - 60.6%
   * - 2 (core 78.2 x 86.4 um)
     - Placed, ideal clock, SS only
     - +28.4
     - 0
     - +6.2
     -
     -
     - 3,827
     - 57.1%
   * - 2
     - Tree and repair
     - +35.0
     - 0
     - +8.1
     -
     -
     - 3,866
     - 57.7%
   * - 2
     - Global route, after repair
     - +21.4
     - 0
     - +8.9
     - 0
     -
     - 3,876
     - 57.8%
   * - 2
     - Sign-off (extracted)
     - +33.1
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 3,875.8
     - 57.8%

Global routing on M2 to M6 used 17% of the tracks, with no overflow after its own rounds (13 tracks short on 10 gcell edges in the first routes of layout 2). The router ended with no violation in both layouts. The worst setup path runs from the alignment shift to the dot product's pair sum, and the worst hold path is a scan input, in both layouts:

.. code-block:: text

   setup/func/SS  0.033126 ns (at least 0), g_row[3].g_column[1].u_unit.shift[1]$_DFFE_PP_/QN to g_row[3].g_column[1].u_unit.pair_sum[25]$_DFFE_PP_/D
   hold/func/FF   0.008355 ns (at least 0), g_row[1].g_column[0].u_unit.product[8]$_DFFE_PP_/QN to g_row[1].g_column[0].u_unit.shadow_sum[22]$_DFFE_PP_/SI

Clock tree
----------

The tree starts at ``core_clk`` and runs through the root gate, with 119 BUFx12 cells on M5 and M6. The builder balanced the ungated branch (the gate's enable and reset registers, the drain, the ``res_`` and input port registers) against the 4,000 registers behind the gate. ``make tile-clock`` measures the arrival of the rising edge at every register at SS from the final DEF and SPEF, midway between early and late, with the constraints' BUFx4 at the clock pin:

.. code-block:: text

   insertion delay  mean 197.8 ps, earliest 194.9 ps (g_row[3].g_column[1].u_unit.accumulator[36]$_DFFE_PP_/CLK), latest 204.3 ps (pending[5]$_DFFE_PP_/CLK)
   skew             9.4 ps over 4128 registers
   PASS  skew 9.4 ps within 50.0 ps

Sign-off's own figures agree (``clock_latency_ns`` 0.1966, ``clock_skew_ns`` 0.0122). The tile's Liberty views leave out the clock pin's driver, and at SS they give a clock tree path of 168 to 185 ps for an ideal edge at the pin. The top must therefore bring about 400 ps of its own insertion to reach the 595 ps through the hierarchy. On a bad input (the placed DEF without its tree) the same script failed, with a skew of 5,099.7 ps and 9,206 nets without parasitics.

Whole sign-off run
------------------

The whole run on layout 2 (``signoff run signoff/sse_tile.toml --record``) took 34 minutes at four cores. Every layout, timing and logic check passed, with the bench's 14 runs, gate-level simulation from four starts, 100% line and branch coverage, 10.8 mW at TT on the workload and 0.24% static drop on each rail against the tile's 1%:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 462 s
   PASS  clocks       10 of 10 items passed, 788 s
   PASS  routing      6 of 6 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1802 s
   PASS  ir           2 of 2 items passed, 1587 s
   FAIL  mutants      1 of 2 items passed, 2017 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL sse_tile (not signed off): 25 passed; failed: mutants; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

What failed or went unchecked
-----------------------------

Only ``mutants`` failed. The bench caught 24 of 30 mutants over all modules (80%, at least 85% needed), and enough in control logic. On layout 1, with the bench as it stood then, it had caught 22 (73.3%). The survivors sit where the top's bench does not look: the NaN flag of a unit and of the drain after reset, the root gate's enable and ``gate_open`` held at 1 (which costs only power), a text entry's write select, a pass end taken from one unit fewer, and a bit of ``res_sum`` outside a drain beat. The item stood in ``signoff/pending`` until bench runs that drive NaN operands and reset the tile in mid-pass closed it (``tile-signoff-9574bf0`` below). No bench checks that an idle tile stops its clock.

The KLayout deck ran on 36 of the die's 81 windows, and its 12,727 markers lie in rules that stock blocks break too. The kit has no antenna rules and no LVS deck, so lvs traced metal to the cells' pins only. Hold was checked in the tile alone here, with 8 ps of hold margin kept for flat timing with the top, which came later (``flat-top-signoff-1``).

Whole run at commit 9574bf0
---------------------------

Run ``tile-signoff-9574bf0`` rebuilt the tile from a clean checkout of commit ``9574bf0`` with ``make tile-route tile-views`` and ``make tile-clock``, then ran ``signoff run signoff/sse_tile.toml`` with the tile-level bench in place::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: synth_cells=24048 cell_area_um2=3875.8 power_mw=10.817 setup_slack_ns=0.033126 hold_slack_ns=0.008355
    SIGNOFF PASS sse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The clock check gave a mean insertion of 198 ps and a spread of 9.4 ps at SS. The mutant score counts the tile-level bench, an extra bench that sign-off leaves out at a release, where the top's bench alone catches 24 of 30.
