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

Rebuilt and signed off from a clean checkout
--------------------------------------------

Release 1.2 was then rebuilt and signed off as one run, ``make-signoff-020df53``: ``make signoff SIGNOFF_JOBS=4 THREADS=5 SIGNOFF_RELEASE="sse_tile sse_top_eco1 sse_tile_f1100 sse_top_f1100"`` in a fresh worktree of commit 020df53 with an empty build folder, from 22:03 to 01:30 UTC (3 h 27 min; every one of its 36 steps passed). It built every level of both grades to GDS, ECO 1 and the f1100 top's timing ECO included, ran a whole sign-off of each of the five configurations, the four that the release ships with the release bars, and ran every project check on each grade's layout. Three corrections went in ahead of it.

Corrections
~~~~~~~~~~~

*Repeated code.* The test "PIN_PLACEMENT given, so source it, else place and write_pins" of both floorplans is one proc (``place_level_pins`` in ``flow/pins.tcl``), the disable and unset pair around the held-back exchange-in inputs in ``flow/top/repair.tcl`` is one proc (``without_held_back_inputs``), and the Makefile holds the one rule that builds the 1.0 GHz floorplan whose pins an f1100 level takes, in place of the copies in the Makefile and ``flow/sse_top.mk``. Reading that rule again found two faults that a clean run would have met. From the f1100 top's build, the 1.0 GHz tile's make inherited the top's ``SYNTH_BLACKBOXES`` and would have synthesized the tile again with the tile as a black box (the tile now sets it empty). And ``make signoff`` started the 1.0 GHz and the f1100 tile side by side, so that two makes could build the 1.0 GHz tile's synthesis and floorplan at once. The 1.0 GHz floorplans now have steps of their own (``base-pins-sse_tile``, ``base-pins-sse_top``) ahead of either grade's level, and a stamp's temporary file carries its make's process number, so that two makes that check one stage at once cannot clobber each other's file.

None of this changes a database. In the working build, which held release 1.2, commit a6287a8 (these corrections alone) reran every stage whose script had changed (run ``verify-a6287a8``). The floorplans of all four level and grade pairs came out identical, so placement did not rerun, and the top's clock, routing-repair and ECO stages reran in both grades because ``flow/top/repair.tcl`` is one of their inputs. Of 197 result files of the four pairs (synthesized and final netlists, DEF, databases, abstracts, the tile's views and SPEF, every stage's database), 193 were byte-identical to release 1.2's. The four others are the tops' GDS files, which record the time they were written. ``strmcmp`` found no difference in any object between the rebuilt tops' GDS and those of the clean run, nor between the tiles' GDS of release 1.2 and of the clean run, and it did report the tile of one grade against the other (exit 1).

*The floorplan check.* ``scripts/check_floorplan.tcl`` now reads the SS Liberty views and asks ``is_inverter`` and ``is_buffer`` for each cell on the scan enable's path, in place of the name pattern ``INV``, ``CKINVDC``, ``BUF``, ``HB``. ``tests/floorplan_check/plant_inverters.tcl`` plants inverters ahead of one scan flop's ``SE`` in a copy of a placed DEF, and ``make check-floorplan CHECK_FLOORPLAN_DEF=...`` checks that copy. On the f1100 tile's placed DEF of release 1.2::

    real DEF                      PASS  scan enable tree: 0 flops unreached, largest net 33 pins
    one CKINVDCx5p33 planted      FAIL  scan enable tree: 1 flops unreached, largest net 33 pins
    two CKINVDCx5p33 in series    PASS  scan enable tree: 0 flops unreached, largest net 33 pins

This is also the first time that the check's handling of ``CKINVDC`` was seen to fail on a bad input.

*The f1100 top's tile insertion.* The tile's clock check (``scripts/clock_insertion.tcl`` at SS on the routed tile) now writes ``reports/clock_check.txt`` as one of the tile's views, and the top's clock stage reads the tile's mean insertion from it, so ``TILE_CLOCK_INSERTION`` (198 ps, and 210 ps in the f1100 grade) is gone. The tiles measure 197.7 ps (1.0 GHz) and 200.3 ps (f1100). At 197.7 ps the 1.0 GHz top takes the same single root delay buffer as before and its databases came out identical. The f1100 top's root now takes four delay buffers of about 32 ps in place of three. At the tree stage::

    release 1.2 (210 ps)   after 3 root delay buffers: 583.2 ps over the hierarchy, top registers 563.9 ps mean
    020df53 (200.3 ps)     after 4 root delay buffers: 608.9 ps over the hierarchy, top registers 596.4 ps mean

The stage's worst setup in the flow mode went from +3.5 to +7.2 ps and its hold before the routed repair from -36.0 to -38.5 ps, and the port budgets follow the mean arrival, so the change was kept. Flat timing of the routed f1100 top now gives a mean insertion of 600.3 ps (567.5 ps in release 1.2), 5.3 ps from the centre of its window, and a spread of 84.8 ps (91.7 ps). The estimate at the tree stage lies about 8 ps above the routed figure in both releases of the grade.

The run
~~~~~~~

Both tiles were laid out with their views in under two minutes, both tops to GDS by 22:25 and both ECOs by 22:43. The sign-off runs of the two ECO tops then ran side by side for 83 and 85 minutes, and release 1.0's top ran after the f1100 top for 81 minutes, as the step order has it, so that no more than two of the top's sign-off runs shared the machine's memory.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Main figures
   * - ``sse_tile`` (``--release``)
     - SIGNOFF PASS, 28 passed, record 16 of 16
     - setup +33.1 ps, hold +8.4 ps, 14.31 mW, IR drop 0.32%, mutants 27 of 30 and 20 of 20, coverage 100%
   * - ``sse_top_eco1`` (``--release``)
     - SIGNOFF PASS, 31 passed, record 20 of 20
     - setup +37.0 ps, hold +8.4 ps, 214.14 mW, IR drop 1.20%, mutants 27 of 30 and 19 of 20, coverage 99.3% and 98.8%
   * - ``sse_top``
     - SIGNOFF PASS, 30 passed, record 20 of 20
     - setup +37.0 ps, hold +0.2 ps (release 1.0's SRAM input, which ECO 1 mends), 214.14 mW, mutants 27 of 30 and 19 of 20
   * - ``sse_tile_f1100`` (``--release``)
     - SIGNOFF PASS, 28 passed, record 16 of 16
     - setup +45.1 ps, hold +8.7 ps, 16.02 mW, IR drop 0.36%, mutants 27 of 30 and 20 of 20, coverage 100%
   * - ``sse_top_f1100`` (``--release``)
     - SIGNOFF PASS, 30 passed, record 20 of 20, levels PASS
     - setup +17.7 ps (``xout_ready``), hold +6.9 ps, 236.35 mW, IR drop 1.19%, tile view's minimum period 36.1 ps inside 909 ps, mutants 27 of 30 and 19 of 20, coverage 99.3% and 98.8%

Every project check passed in both grades:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz
     - f1100
   * - ``tile-clock``
     - 197.7 ps mean, skew 9.5 ps
     - 200.3 ps mean, skew 11.0 ps
   * - ``flat-timing``, SS and FF, func and shift
     - setup +28.2 ps, hold +8.4 ps; insertion 610.5 ps, spread 89.2 ps
     - setup +15.2 ps, hold +6.6 ps; insertion 600.3 ps, spread 84.8 ps
   * - ``eco-timing``
     - SRAM inputs at least 10 ps of hold; exchange-in registers -1.0 to +12.2 ps (SS), +2.6 to +10.5 ps (FF)
     - SRAM inputs at least 10 ps of hold; exchange-in registers -4.4 to +4.0 ps (SS), +2.5 to +5.3 ps (FF)
   * - ``idle-power`` (routed netlists)
     - 7.06%, 5.63%, 5.59% at SS, TT, FF
     - 6.93%, 5.07%, 4.96%
   * - ``vt-share``
     - SLVT tile 2.2%, top 5.2%, whole design 2.9%
     - SLVT tile 4.3%, top 15.5%, whole design 6.9%
   * - ``scan-shift``, ``scan-shift-top``
     - 2 tile chains, 20 top chains
     - 2 tile chains, 20 top chains
   * - ``four-state``, ``top-floorplan-check``
     - passed
     - passed, at 0.909 ns
   * - ``reset-sweeps``
     - 295 and 5,002 cases, ``cut_requests``
     - 295 and 5,007 cases, ``cut_requests``
   * - ``grade-abstracts``
     - both levels' LEF of the two grades hold one outline and all 197 and 448 pins
     -

What moved
~~~~~~~~~~

Against the build that release 1.2 signed off, only the f1100 top moved, and only through the tile insertion that its tree now reads. The result files of the other three level and grade pairs were byte-identical to the working build's (134 of 134 netlists, DEF, databases, abstracts, views and SPEF, GDS aside), and so were the f1100 top's synthesized netlist, its floorplan and placement and its abstract. Its 14 files from the tree on differ. The sign-off figures of the other configurations equal release 1.2's.

.. list-table::
   :header-rows: 1

   * - f1100 top
     - Release 1.2
     - make-signoff-020df53
   * - Root delay buffers at the tree
     - 3
     - 4
   * - Insertion through the hierarchy (flat, SS)
     - 567.5 ps
     - 600.3 ps
   * - Spread
     - 91.7 ps
     - 84.8 ps
   * - Sign-off setup at SS
     - +9.7 ps (``xin_valid``)
     - +17.7 ps (``xout_ready``)
   * - Sign-off hold at FF
     - +7.7 ps
     - +6.9 ps
   * - Flat timing setup and hold
     - +8.1 ps, +7.7 ps
     - +15.2 ps, +6.6 ps
   * - Cell area, power
     - 10,405.8 um2, 235.76 mW
     - 10,485.8 um2, 236.35 mW
   * - SLVT of the top's own cells
     - 8.6%
     - 15.5%
   * - Idle power at SS
     - 6.63%
     - 6.93%

The timing repair after global routing brought most of the SLVT. In release 1.2 it set 223 cells to SLVT, and now 4,491 (5,114 SLVT cells after the tree, 9,605 after the repair), while its worst setup in the flow mode went from -21.5 ps only to -10.2 ps (-28.5 to -5.7 ps before). The routed repair then reached +15.7 ps (+6.2 ps before). The share stays well under its limit of 25%, and the extra leakage costs 0.3 points of idle power at SS, but it shows how much the repair's outcome swings with a small change at its start.

Hand-off
~~~~~~~~

``make handoff`` then ran on that build at the same commit (``handoff-020df53``, 00:16 to 00:44 UTC, 1,670 s) and gave HANDOFF PASS for both grades, 36 read-back sessions in all. Each grade's manifest names ``make-signoff-020df53`` and the sign-off runs of ``sse_tile`` and ``sse_top_eco1``, or of ``sse_tile_f1100`` and ``sse_top_f1100``, each with its verdict PASS. The worst setup and hold of both levels in both modes at SS, TT and FF on the hand-off views equal sign-off's within 0.0006 ps, for example::

    sse_top   func   SS               37.028      37.028     -0.0001          23.813      23.813     -0.0003   (1.0 GHz)
    sse_top   func   FF              247.799     247.799     +0.0001           8.438       8.438     +0.0004   (1.0 GHz)
    sse_top   func   SS               17.736      17.736     -0.0001          21.350      21.350     -0.0001   (f1100)
    sse_top   func   FF              192.899     192.899     +0.0000           6.901       6.901     +0.0002   (f1100)

The manifests say "with local changes", since the build had drawn the f1100 top's routed picture (``runs/sse_top_f1100_routed.png``) afresh from the new layout. That picture is committed after the run, and no other file of the checkout changed. *Anthracite-SSE integration notes* takes its figures for both grades from this hand-off. In the f1100 grade the exchange-in inputs now keep 31.1 ps of setup at SS (9.7 ps before) and 8.1 ps of hold at FF (9.8 ps), ``xout_ready`` 17.7 ps of setup, and the scan inputs 6.9 ps of hold at FF (12.1 ps). The 1.0 GHz grade's figures are those of release 1.1's hand-off (``handoff-61702bf``).

What was not run, and what is weak
----------------------------------

* ``ci-020df53``, ``.ci/run`` on a clean checkout of 020df53 with an empty HOME and CI=true, passed in 1,240 s, beside the sign-off runs of the clean run. CI is unchanged but for the floorplan check's Liberty views, which add about 10 s.
* The benches of the f1100 grade do not run at 909 ps. The testbench makes the core clock from half periods of 0.4545 ns, which the simulator rounds to whole picoseconds, so every run "at 0.909 ns" of this release ran at 910 ps: sign-off's bench, gate-level and idle-power runs and the reset sweeps. The idle-power run shows it, with 2,000 core cycles in 1,820 ns. The frozen testbench of release 1.2 keeps this. The phases between the two clocks differ a little from those at 909 ps, and the power figures are about 0.1% low. Timing sign-off is static and uses 909 ps.
* The f1100 top's SLVT share rose from 8.6% to 15.5%, from the timing repair after global routing (see above). It passes its limit of 25%.
* The thin margins of the f1100 grade remain: hold at FF of +6.9 ps in sign-off and +6.6 ps in flat timing, 8.1 ps at the exchange-in inputs and 6.9 ps at the scan inputs.
* The weaknesses of release 1.1 stand: an SRAM view that is typical only, no glitch power, DRC on sampled windows of the top, LVS of metal and pins only, and 386 compare points of sign-off's RTL comparison that rest on random cycles.
