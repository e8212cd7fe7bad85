Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` built from a clean checkout of commit ce6e238 (run ``make-signoff-ce6e238``): the tile and release 1.0's top as before, and timing ECO 1 on that top, which is the release's top (*Timing ECO 1*). Both levels and the ECO give SIGNOFF PASS, the tile and the ECO also with the release bars, every project check passed on the ECO's layout, and the hand-off views were built and read back from the same run.

Changes against release 1.0:

* The top's worst SRAM input keeps 13.4 ps of hold at FF in sign-off's timing, where it kept 0.2 ps. Three SRAM clock buffers changed flavour in place, and nothing else in the layout changed.
* The hand-off carries sign-off's own parasitics, and its SDC files are in ps and fF with a ``set_units`` line (*Hand-off views*).
* The testbench sweeps every reset kind over every cycle of an image write and of a result packet in the clock crossings, and runs ``cut_requests`` (*Anthracite-SSE verification plan*, Reset sweeps). The RTL is that of release 1.0.

The run
-------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=3 THREADS=4`` ran in a fresh worktree of ce6e238 with an empty build folder, from 06:47 to 08:48 UTC (2 h 1 min). The tile and release 1.0's top were laid out in 13 minutes, and the ECO took 16 more, 14 of them in the sign-off run of the parasitics group that it starts from. The sign-off runs of the top and of the ECO then ran side by side, for 90 minutes each. Release 1.0's top came out byte-identical to that of ``make-signoff-f50b224``: the synthesized and final netlists, the DEF, the database and the abstract. Its sign-off figures are the same but for a power 0.001 mW lower, and the redrawn routed picture is unchanged. The runs wrote the ECO's figures into ``runs/signoff.csv`` under ``sse_top_eco1``.

.. list-table:: Steps of make-signoff-ce6e238
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/sse_tile.toml --record``
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/sse_top.toml --record`` (release 1.0's top)
     - SIGNOFF PASS, 29 passed: setup +37.0 ps at SS, hold +0.2 ps at FF
   * - ``signoff run signoff/sse_top_eco1.toml --record``
     - SIGNOFF PASS, 30 passed: setup +37.0 ps at SS, hold +8.4 ps at FF; frozen 27 of 27 items, 3 cells resized, none added, removed or moved, no net rerouted; goals 7 of 7
   * - ECO timing (``eco-timing``)
     - passed: every SRAM input 13.4 ps or more at FF, exchange-in registers -1.0 to +12.2 ps from the reference at SS and +2.6 to +10.5 ps at FF
   * - Reset sweeps (``bench-reset-sweeps``)
     - passed: 295 write cases, 5,002 result cases, ``cut_requests``
   * - Flat timing through the hierarchy, SS and FF, func and shift
     - passed: setup +28.2 ps (SS func), hold +8.4 ps (FF), mean 610.5 ps, spread 89.2 ps, SRAM lead 44.4 ps
   * - Tile clock check
     - passed
   * - Scan shift, tile and top
     - passed: 2 and 20 chains, no wrong bit
   * - Four-state reset
     - passed
   * - Idle power, routed parasitics
     - passed: 7.06% at SS, 5.63% at TT, 5.59% at FF of full-load cell power
   * - SLVT share
     - passed: top 5.2%, whole design 2.9%
   * - Top floorplan
     - passed: SRAM channels 11.04 and 10.80 um

Release bars
------------

``signoff run --release`` then ran on the same layout: ``tile-release-ce6e238`` at 3 cores beside the top's sign-off runs (SIGNOFF PASS, 28 passed) and ``eco1-release-ce6e238`` at 8 cores once the ECO's first run had written its figures (SIGNOFF PASS, 31 passed, in 69 min). A release run compares its figures with ``runs/signoff.csv``, and both records passed, the ECO's 20 figures among them. By the main bench alone the tile caught 27 of 30 mutants and 20 of 20 in control, and the ECO's top 27 of 30 and 19 of 20.

The last lines of the ECO's release run::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sse_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff HANDOFF_RUN=make-signoff-ce6e238`` ran at commit 61702bf on the build of make-signoff-ce6e238 (``handoff-61702bf``) and passed in 793 s. It handed off the tile and the ECO's top, 32 views, and all 18 read-back sessions passed. The hand-off SPEF is sign-off's extraction of each level, the SDC files are in ps and fF with their units stated, and the worst setup and hold of both levels in both modes at SS, TT and FF equal sign-off's within 0.0005 ps (*Hand-off views*). The port slack on these views is in *Anthracite-SSE integration notes* (Port budgets).

Thin margins and estimates
--------------------------

* The top's worst hold at FF is +8.4 ps, on paths inside the epilogue, and its SRAM inputs keep 13.4 ps or more. The SRAMs have a typical view only, with twice the cells' derate.
* The exchange-in inputs keep 38.6 ps of setup at SS, after seven hold buffers on some input paths that the repair before routing added on estimated wires.
* The tile's Liberty minimum period leaves 23.3 ps at SS in the top.
* Glitch power is left out, DRC runs on sampled windows of the top, LVS traces metal only, and 386 compare points of sign-off's RTL comparison rest on random runs, as in release 1.0.
* The shift mode of the hand-off is timed with the clock-gate views that sign-off uses. The kit's own views leave the registers behind the clock gates untimed in that mode (*Anthracite-SSE integration notes*, Views and corners).
* Inside a result packet each core cycle is cut by one reset kind only, and both ends of the packet by every kind.
