Release 1.2
===========

Release 1.2 holds two speed grades of Anthracite-SSE, built from one commit by the same flow scripts: the 1.0 GHz grade of release 1.1, and the f1100 grade at a core period of 909 ps. This record lists what was run for the release, what each run gave, and what was not run.

The f1100 grade
---------------

The grade's layouts are those of commit ``613dae5``. Later commits change only records, documents and the order of the build. A clean checkout of ``613dae5`` rebuilt both f1100 levels and the top's ECO (``make top-eco1 GRADE=f1100``, run ``rebuild-f1100-613dae5``), and the synthesized and final netlists, DEF, databases, abstracts and the tile's views came out byte-identical to those of the working build that was signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``tile-f1100-36a5ab4``
     - ``signoff run signoff/sse_tile_f1100.toml --record``
     - SIGNOFF PASS, 27 passed. Setup +45.1 ps at SS, hold +8.7 ps at FF, IR drop 0.36%, 16.0 mW.
   * - ``tile-release-f1100-ccc3e1a``
     - ``signoff run signoff/sse_tile_f1100.toml --release``
     - SIGNOFF PASS, 28 passed. Record compared, 16 of 16 figures. Mutants 27 of 30 and 20 of 20, coverage 100%.
   * - ``top-f1100-record-613dae5``
     - ``signoff run signoff/sse_top_f1100.toml --record`` with the groups that give the recorded figures (bench, size, placement, routing, power, slack, constrained, exceptions, electrical, clocks)
     - Every group passed. 18 figures written to ``runs/signoff.csv``. Setup +9.7 ps at SS, hold +7.7 ps at FF.
   * - ``top-release-f1100-c6d3015``
     - ``signoff run signoff/sse_top_f1100.toml --release``, 6 threads, 63 min
     - SIGNOFF PASS, 30 passed. Record compared, 20 of 20 items. Levels: the tile's run says PASS. Mutants 27 of 30 and 19 of 20, coverage 99.3% of lines and 98.8% of branches, IR drop 1.20% (VSS), DRC and LVS clean.
   * - ``checks-f1100-613dae5``
     - The project checks with ``GRADE=f1100``: ``tile-clock``, ``scan-shift``, ``scan-shift-top``, ``four-state``, ``vt-share``, ``top-floorplan-check``, ``eco-timing``, ``flat-timing``, and ``grade-abstracts``
     - All passed. ``eco-timing`` and ``flat-timing`` ran first on the record run's parasitics and again on the release run's, with the same figures.
   * - ``idle-power-f1100-613dae5``
     - ``make idle-power GRADE=f1100`` on the routed netlists, the bench at 0.909 ns
     - 6.63% at SS, 5.04% at TT, 4.95% at FF, against 15%.
   * - ``sweeps-f1100-32df7ac``
     - ``make reset-sweeps GRADE=f1100``, at 0.909 ns on the grade's RTL, which is that of ``613dae5``
     - 295 and 5,007 cases, and ``cut_requests``, all passed.

Lines from the project checks::

    PASS  hold at every SRAM input at least 10 ps (0 below)
    PASS  68 exchange-in registers -4.4 to +3.9 ps from the reference, within 30 ps
    PASS  68 exchange-in registers 2.7 to +6.1 ps from the reference, within 30 ps
    arrival of core_clk over 46719 pins: mean 567.5 ps, min 509.7 ps, max 601.4 ps, spread 91.7 ps
    PASS  insertion delay 567.5 ps, target 595 +- 30 ps
    PASS  skew 91.7 ps, at most 100 ps
    PASS  setup core_clk  worst      8.1 ps, TNS       0.0 ps, 0 violating endpoints
    PASS  hold  core_clk  worst      7.7 ps, TNS       0.0 ps, 0 violating endpoints
    PASS  sse_top pin directions, uses and shapes of 448 common pins
    GRADE-ABSTRACTS PASS

The record of ``sse_top_f1100`` was written by a run of the groups that measure its figures, not by a whole run, to save an hour and a half, and the release run then compared every recorded figure with its own. The recorded setup slack is from sign-off's flat view of the top on the tile's Liberty view, and flat timing through the tiles read the top 1.6 ps worse (+8.1 ps).

The 1.0 GHz grade
-----------------

The 1.0 GHz grade's tile, top and ECO were rebuilt in the working build with the flow of ``613dae5``: the synthesized and final netlists, DEF, databases and abstracts of all three, and the floorplans and placement in between, were byte-identical to those of ``make-signoff-ce6e238``. At commit 9b1901e sign-off ran again on the tile and the ECO: ``tile-signoff-9b1901e`` gave SIGNOFF PASS with 28 passed and ``eco1-signoff-9b1901e`` SIGNOFF PASS with 31 passed, each with its record of release 1.1 compared in full (20 of 20 items for the ECO). Release 1.0's top was not signed off again. Its configurations now include the shared settings beside their limits, and name the grade in their modes' variables, and its constraints take the period from the grade. None of that changes what is timed, but the hand-off checks that sign-off read the committed constraints, so the 1.0 GHz grade's hand-off passes only after a sign-off run at this commit.

What was not run
----------------

* ``make signoff`` from a clean checkout, which now signs off both grades, was not run. With the machine's memory allowing two of the top's sign-off runs at a time, it would take about three and a half hours. Its parts ran as listed above, on a build that a clean checkout reproduces byte for byte.
* The 1.0 GHz grade's hand-off at this commit, and the sign-off of release 1.0's top.
* The f1100 top's ``TILE_CLOCK_INSERTION`` is 210 ps, from the first f1100 tile, while the tile of the release measures 200.3 ps. Flat timing puts the hierarchy's mean insertion at 567.5 ps, 2.5 ps inside the window of 595 +- 30 ps.
