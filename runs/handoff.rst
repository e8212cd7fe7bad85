Hand-off views
==============

``make handoff`` takes the routed databases, GDS and sign-off runs that ``make signoff`` leaves and builds the hand-off of both levels into ``build/handoff/``. For release 1.0, run ``handoff-f50b224`` (``make handoff HANDOFF_RUN=make-signoff-f50b224``, two threads) used the layout and sign-off runs of ``make-signoff-f50b224`` in the same worktree. It passed in 466 s::

    wrote build/handoff/manifest.txt, 32 views
    MANIFEST PASS
    wrote build/handoff/sse_top/reports/summary.txt
    REPORTS PASS
    HANDOFF PASS in 466 s

Each level gets its merged GDS, LEF, two netlists, Liberty and SPEF at slow, typical and fast, and sign-off's constraints for func and shift at each corner, 32 files in all, 960 MB with the logs and reports. Every view read back: 18 sessions passed (views, GDS and supply netlist of each level, and one timing session for each level, corner and mode). The manifest step found the hand-off GDS to be the one each sign-off run read, ``constraints/LEVEL.sdc`` unchanged since that run, and the tile's LEF, GDS and three Liberty views equal by hash to those that the top's layout reads and its sign-off run read::

    PASS  sse_top: the hand-off GDS is the one sign-off read
    PASS  sse_tile/sse_tile_slow.lib: the same file as the top's layout reads and its sign-off read (build/flow/sse_tile/results/sse_tile_slow.lib)

The reports step gathered every report at SS and FF, the idle power at both corners among them. The first run of the target, ``handoff-b863fbd`` on make-signoff-e47feeb, had stopped there because the idle-power step had no fast corner yet. That run took 10 min 49 s, and the first bad-input runs below were made with its code.

For release 1.1, run ``handoff-61702bf`` (``make handoff HANDOFF_RUN=make-signoff-ce6e238``, two threads, at commit 61702bf in a worktree whose build folder was that of make-signoff-ce6e238) handed off the tile and the top of ECO 1 with their defaults. It passed in 793 s with 32 views and 18 read-back sessions. Its manifest names the ECO's sign-off run ``sse_top_eco1`` for the top, and the worst setup and hold of every level, mode and corner equal sign-off's within 0.0005 ps, the top's hold at FF now +8.438 ps::

    sse_top   func   FF              247.799     247.799     +0.0001           8.438       8.438     +0.0004
    SLACK PASS
    MANIFEST PASS
    REPORTS PASS
    HANDOFF PASS in 793 s

After the release the hand-off was changed to carry sign-off's own parasitics and constraints that state their units, as described below. Run ``handoff-da83012`` built it again from the same layout and sign-off runs, with the top's results and sign-off run given by name, since their defaults are now the top's ECO::

    make handoff HANDOFF_RUN=make-signoff-f50b224 HANDOFF_RESULTS_sse_top=build/flow/sse_top/layout/results \
        HANDOFF_SIGNOFF_sse_top=build/signoff/sse_top

It passed with the same 32 views and 18 read-back sessions, and wrote nothing into the release build, where every file kept its size and time stamp::

    SLACK PASS
    PASS  sse_top/sse_top_fast.spef: the same file as sign-off's extraction (build/signoff/sse_top/parasitics/FF.spef)
    MANIFEST PASS
    REPORTS PASS
    HANDOFF PASS in 778 s

It took 778 s against 466 s. Writing the views took 80 s more, because the twelve sessions that write the constraints (103 s) replace the top's three extractions. The timing sessions took about 3.5 minutes more, since they read sign-off's larger SPEF files (43 and 178 MB against 26 and 163 MB) and in the shift mode now time every register behind a clock gate.

Decisions
---------

The top's constraints set the input drivers unconditionally, so the top's Liberty views are written from a copy without the ``set_driving_cell`` line. The make step checks that exactly one line was left out. The timing model warns that it leaves out the clock-to-clock bounds between ``core_clk`` and ``fab_clk``, and that warning is let pass for the views alone. At the ports those bounds reach only ``scan_en`` and ``test_mode``.

Sign-off writes the constraints it read for each mode and corner in ns and fF, with no ``set_units`` line. Read in a session whose units are ps, as the kit's Liberty sets them, a period of 1.000000 becomes 1 ps and every path fails by about 940 ps, so up to handoff-f50b224 the read-back set ns and fF by hand before reading them. A ``set_units -time ns`` line would not have helped, because a timer reads SDC values in its command units and OpenSTA's ``set_units`` only compares the line with the Liberty's units (it warns ``time scale 1e-09 does not match library scale 1e-12``). So the hand-off files are now written in ps and fF, the units of the kit's Liberty and of ``constraints/*.sdc``, and say so in their first command, ``set_units -time ps -capacitance fF``. No line needs resistance, voltage, current or power. The timer reads sign-off's file in ns and writes it in ps with three decimals, which is sign-off's own resolution of 1e-6 ns. Written back in ns, the same constraints must give sign-off's file byte for byte, and all twelve did. The read-back no longer sets command units, and it fails on a file without the line, as does ``make handoff-units``. The files of one mode differ between corners only in the register that port delays count from.

The parasitic check leaves out drivers whose net has no load. In handoff-f50b224 the tile has 45 such pins and the top 107. In handoff-b863fbd, with 45 and 42, every one was the unused second output (CON) of an adder cell, 4 of the top's had no net at all, and none had a wire in either extraction. The release's pins were not listed again.

Timing on the hand-off views
----------------------------

The read-back times each level on its hand-off netlist, SPEF and SDC, the top with the tiles as their Liberty views. Up to handoff-f50b224 the SPEF came from the router's extraction, while sign-off extracts again from the same rules with its own settings, its via resistances among them. The two disagreed by several ps. In handoff-b863fbd that turned the top's worst setup path at the exchange-in port negative (-3.1 ps against +5.2 ps in sign-off), and in the release the hand-off views read the top's hold at FF 7.3 ps better than sign-off does, at an SRAM data input. A chip timed with that SPEF would have seen margin that sign-off does not give.

The hand-off SPEF of each level and corner is now sign-off's own file (``build/signoff/LEVEL/parasitics/CORNER.spef``), and the manifest holds each copy to it by hash. The top's Liberty views are written from the same files, one corner a session, instead of from an extraction of their own. The tile's Liberty views stay the ones that the top was built and signed off on.

.. list-table:: Worst slack in the functional mode, ps
   :header-rows: 1

   * - Level and check
     - Sign-off, make-signoff-f50b224
     - Router's SPEF, handoff-f50b224
     - Sign-off's SPEF, handoff-da83012
   * - Tile setup at SS
     - +33.1
     - +28.8
     - +33.1
   * - Tile hold at FF
     - +8.4
     - +8.4
     - +8.4
   * - Top setup at SS, ``core_clk`` (``u_epilogue.u_sum_to_fp32.value[14]`` to ``u_epilogue.u_scale.high_product[16]``)
     - +37.0
     - +25.4
     - +37.0
   * - Top setup at SS, ``fab_clk``
     - +247.6
     - +235.1
     - +247.6
   * - Top hold at FF, ``core_clk`` (to ``u_img2.u_ram/wd_in[118]``)
     - +0.2
     - +7.5
     - +0.2
   * - Top hold at FF, ``fab_clk``
     - +10.0
     - +12.8
     - +10.0

The read-back now compares its worst setup and hold over all paths with sign-off's figures in ``report.json`` (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``) for every level, mode and corner, and fails on a difference above 0.01 ps. Sign-off prints ns to six decimals, which is 0.001 ps, and the read-back prints ps to six. Both then time the same netlist, parasitics, constraints and cell views, so they can differ only by sign-off's rounding of 0.0005 ps, and 0.01 ps leaves room for that without hiding a real change. In handoff-da83012 no difference exceeded 0.0005 ps (``build/handoff/slack.txt``)::

    level     mode   corner   setup sign-off    hand-off  difference   hold sign-off    hand-off  difference
    sse_tile  func   SS               33.126      33.126     -0.0003          28.341      28.341     -0.0003
    sse_tile  func   TT              314.454     314.454     -0.0005          16.938      16.938     -0.0003
    sse_tile  func   FF              395.780     395.780     +0.0004           8.355       8.355     -0.0003
    sse_tile  shift  SS             9033.125    9033.125     +0.0000          28.341      28.341     -0.0003
    sse_tile  shift  TT             9314.454    9314.454     +0.0001          16.938      16.938     -0.0003
    sse_tile  shift  FF             9395.780    9395.780     +0.0003           8.355       8.355     -0.0003
    sse_top   func   SS               37.028      37.028     -0.0001          23.813      23.813     -0.0003
    sse_top   func   TT              174.805     174.805     +0.0001          13.713      13.713     +0.0005
    sse_top   func   FF              247.799     247.799     +0.0001           0.230       0.230     -0.0004
    sse_top   shift  SS              637.260     637.260     +0.0002          23.813      23.813     -0.0003
    sse_top   shift  TT              763.155     763.155     -0.0002          13.713      13.713     +0.0005
    sse_top   shift  FF              830.486     830.486     -0.0000           0.230       0.230     -0.0004
    SLACK PASS

The top's worst setup in the shift mode is a bounded crossing of the request FIFO (``u_request.u_request_fifo.g_entry[4].held[58]`` to ``read_data[58]``), which keeps its 1 ns bound in both modes.

The first run of the comparison, before the read-back took sign-off's cell views, still differed in every shift row, by +71 to +181 ps in setup and +1.4 to +30.9 ps in hold, while every functional row agreed. The cause was the cell views. Sign-off times with its own copies of the kit's sequential views (``build/signoff/LEVEL/liberty/``), which differ from the kit's only in ten lines: the ``when : "(ENA) + (!ENA * SE)"`` condition on the falling ``CLK`` to ``GCLK`` arc of each clock gate is removed. With the kit's views and ``test_mode`` at 1, which holds every gate's ``SE`` at 1, the timer disables the gate's unconditional ``CLK`` to ``GCLK`` arc and keeps only that conditional falling arc, so no rising clock edge passes a clock gate. In the shift mode the tile's read-back then timed hold at 113 endpoints, against 8,309 with sign-off's views, and its worst paths were the few registers on the ungated branch. The functional mode is not affected, because there ``SE`` is 0 and ``ENA`` is not constant, so neither condition holds. The read-back's timing sessions now take sign-off's copy of each view where its run has one, and the kit's view otherwise, and the shift rows agree as above. The release's read-back in handoff-f50b224 timed the shift mode in the same reduced way. A chip that times the hand-off in the shift mode with the kit's own sequential views will see the same loss, and the integration notes say so.

The port slack of every interface is in ``reports/ports/`` and in the integration notes.

Bad inputs
----------

Each read-back check was run once on a broken copy of the tile's views (``HANDOFF=build/handoff-bad HANDOFF_LEVELS=sse_tile``), and the manifest on a broken copy of both levels. The checks added after the release were run the same way on broken copies of the new views, and the constraints step by running its session on a broken copy of sign-off's file. Each failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - SPEF
     - Slow SPEF cut to half its size
     - ``Error: 1670 ... sse_tile_slow.spef line 572311, syntax error``, no PASS line
   * - SPEF
     - Fast SPEF without three whole net sections
     - ``FAIL  parasitics of ... sse_tile_fast.spef: 3 loaded nets without, 0 in part``
   * - Liberty
     - Typical Liberty cut to half
     - ``[ERROR STA-0164] ... sse_tile_typical.lib line 6299, syntax error``
   * - LEF
     - Pin ``res_nan`` removed
     - ``FAIL  ... sse_tile_slow.lib: pins differ from the abstract's, missing , extra res_nan``
   * - GDS
     - Cut to half
     - ``FAIL  ... sse_tile.gds can't be read: Unexpected end-of-file``
   * - Supply netlist
     - Cut to half
     - ``Error: 171 ... sse_tile.pg.v line 181471, syntax error``
   * - SDC
     - A false path to a pin that does not exist
     - ``FAIL: unexpected warnings ... Warning 363: sse_tile_func_fast.sdc line 605, pin 'no_such_register/D' not found.``
   * - Manifest
     - An empty top SPEF, and one line added to the tile's slow Liberty
     - ``FAIL  ... sse_top_fast.spef is missing or empty`` and ``FAIL  sse_tile/sse_tile_slow.lib: the same file as the top's layout reads ...``
   * - SDC units, ``make handoff-units`` and read-back
     - The ``set_units`` line removed from the functional slow SDC
     - ``FAIL  ... sse_tile_func_slow.sdc holds 0 lines 'set_units -time ps -capacitance fF'`` and ``FAIL  ... sse_tile_func_slow.sdc holds 0 set_units lines, and needs one with time and capacitance``
   * - SDC units, ``make handoff-units`` and read-back
     - The shift typical SDC stating ``-time ns``
     - ``FAIL  ... sse_tile_shift_typical.sdc holds 0 lines ...`` and ``FAIL: unexpected warnings ... Warning 345: sse_tile_shift_typical.sdc line 4, time scale 1e-09 does not match library scale 1e-12.``
   * - Slack against sign-off
     - The functional fast SDC replaced by sign-off's file in ns with a ``set_units -time ps`` line added
     - ``FAIL  sse_tile func FF setup: hand-off -510.841 ps against sign-off 395.780 ps``, and hold 16.347 against 8.355 ps
   * - Slack against sign-off, and the manifest
     - The slow SPEF replaced by the router's
     - ``FAIL  sse_tile func SS setup: hand-off 28.761 ps against sign-off 33.126 ps``, in both modes and for hold too (28.262 against 28.341 ps), and ``FAIL  sse_tile/sse_tile_slow.spef: the same file as sign-off's extraction (build/signoff/sse_tile/parasitics/SS.spef)``
   * - Constraints in ps
     - Sign-off's functional slow SDC with one uncertainty given to seven decimals (0.0300004)
     - ``FAIL  ... effective.sdc does not come back unchanged from the timer``

The warning filter also caught the first version of the read-back, which looked up the net of four unconnected pins and warned of an object named NULL.

Two speed grades
----------------

``make handoff`` now hands off both speed grades, each in a make of its own with GRADE set. The 1.0 GHz grade goes into ``build/handoff`` from the same sources as before. The f1100 grade goes into ``build/handoff_f1100`` from ``build/flow/sse_tile_f1100/results``, the results of the f1100 top's own ECO (``build/flow/sse_top_f1100/eco1/results``, the layout that sse_top_f1100 signs off) and the sign-off runs ``build/signoff/sse_tile_f1100`` and ``build/signoff/sse_top_f1100``. Every grade runs even when an earlier one fails, and the target fails if any grade does. ``GRADE=f1100`` or ``GRADE=`` on the command line hands off that grade alone. The f1100 grade's overrides carry its suffix (``HANDOFF_RESULTS_sse_top_f1100``, ``HANDOFF_SIGNOFF_sse_tile_f1100``, ``HANDOFF_RUN_f1100``), so an override given for one grade never reaches the other.

The reports step also writes ``integration.txt`` for each grade with the figures that the integration notes give: the top's worst port slack by interface (setup at SS, hold at FF), the clock arrival, the standard-cell power and idle ratio at SS and FF, and sign-off's power. It fails where sign-off's ``core_clk`` period (``period_core_clk_ns`` in each level's report) is not the grade's, or where the minimum period on ``core_clk`` in the tile's view exceeds the grade's period at any corner.

The build that the hand-off ran on holds no f1100 layouts or sign-off runs, since the f1100 top was still being closed, so the f1100 grade has not been handed off. Run ``handoff-23fe3c9`` tested its code path on the release 1.1 build, with the 1.0 GHz results and sign-off runs given to the f1100 grade through its overrides::

    make handoff HANDOFF_THREADS=2 HANDOFF_RUN=make-signoff-ce6e238 HANDOFF_RUN_f1100=stand-in-ce6e238 \
        HANDOFF_RESULTS_sse_tile_f1100=build/flow/sse_tile/results HANDOFF_SIGNOFF_sse_tile_f1100=build/signoff/sse_tile \
        HANDOFF_RESULTS_sse_top_f1100=build/flow/sse_top/eco1/results HANDOFF_SIGNOFF_sse_top_f1100=build/signoff/sse_top_eco1

Both grades built their 32 views and passed the 18 read-back sessions and the slack comparison. Both failed at the manifest, on the same two lines::

    FAIL  sse_tile: sign-off read constraints/sse_tile.sdc as committed
    FAIL  sse_top: sign-off read constraints/sse_top.sdc as committed
    MANIFEST FAIL, 2 faults
    HANDOFF FAIL in grade f1000 f1100

The cause is commit 32df7ac, which made ``constraints/sse_tile.sdc`` and ``constraints/sse_top.sdc`` take the core clock's period from GRADE. They are no longer the files that make-signoff-ce6e238 read, although the 1.0 GHz grade still gets 1000 ps from them. Every other line of the manifest passed, and apart from its commit line the 1.0 GHz manifest equals the release 1.1 hand-off's, with the same hash for each of the 32 views. The 1.0 GHz grade can therefore be handed off again only from a sign-off run made with the current constraints. The 1.0 GHz grade failed after 850 s and the f1100 grade after 731 s, and nothing in the release build was written.

The reports step, which the failed manifest kept from running, was then run alone on each grade (``make handoff-reports``, for f1100 with the same overrides and the release's idle-power log). The 1.0 GHz grade passed, its summaries equal to the release's byte for byte, and its ``integration.txt`` gives the figures of the integration notes (for example 38.6 ps of setup at SS on the exchange-in inputs, and idle ratios of 7.06% at SS and 5.59% at FF). The f1100 grade failed, as it must on views that were closed at 1000 ps::

    Minimum period of the tile's view on core_clk (ps)
      slow       976.695, margin -67.7 against 909  FAIL
    FAIL  sign-off's core_clk period, sse_tile 1000.000 against 909
    FAIL  sign-off's core_clk period, sse_top 1000.000 against 909
    REPORTS FAIL

.. list-table:: Minimum period on core_clk in the tile's view at SS
   :header-rows: 1

   * - Grade and run
     - Period
     - Minimum period
     - Margin
   * - 1.0 GHz, make-signoff-ce6e238
     - 1000 ps
     - 976.695 ps
     - +23.3 ps
   * - f1100, handoff-23fe3c9 on the 1.0 GHz views
     - 909 ps
     - 976.695 ps
     - -67.7 ps

The top's Liberty views of the two grades came out with the same hash, although the f1100 session read the constraints at 909 ps. The timing model does not depend on the clock period, so a view does not show the grade it was written for, and only the checks above do.

``make grade-abstracts`` holds each level's f1100 LEF to the 1.0 GHz grade's (the tile's from ``build/flow/sse_tile/results``, the top's from its ECO's results): macro class, size, origin and foreign point, pin names, directions, uses and every pin shape by layer. Obstructions may differ. It passed on two copies of the release LEFs, also with half of the tile's obstruction rectangles removed from one copy. Until the f1100 build exists it fails on the two missing files.

It also ran on copies of the f1100 abstracts that a build in progress had written: the tile of the sse_tile_f1100 run that gave SIGNOFF PASS (its LEF written with the DEF that sign-off read) and the routed f1100 top before its ECO. Both failed. The outlines and pin names agree, but 192 of the tile's 197 pins and 409 of the top's 448 lie elsewhere on the same edge::

    FAIL  sse_tile pin directions, uses and shapes of 197 common pins: 192 differ, first ["core_clk shapes
          [('M5', 'RECT', (32.544, 0.0, 32.568, 0.084))] against [('M5', 'RECT', (65.568, 0.0, 65.592, 0.084))]", ...
    FAIL  sse_top pin directions, uses and shapes of 448 common pins: 409 differ, first ["core_clk shapes
          [('M4', 'RECT', (0.0, 206.544, 0.084, 206.568))] against [('M4', 'RECT', (0.0, 323.28, 0.084, 323.304))]", ...

Each grade's floorplan places its pins again from its own netlist (``place_pins``), so the f1100 grade is not yet the drop-in part that the plan asks for. Holding the pins to the 1.0 GHz grade's positions belongs to the floorplan of both levels, not to the hand-off.

Each new check was seen to fail on a bad input. The LEF copies were edited in the build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Abstracts
     - The f1100 LEF paths before the f1100 build
     - ``FAIL  sse_tile: [Errno 2] No such file or directory: 'build/flow/sse_tile_f1100/results/sse_tile.lef'``, and the same for the top
   * - Abstracts
     - ``core_clk`` of the tile moved 0.144 um along the edge
     - ``FAIL  sse_tile pin directions, uses and shapes of 197 common pins: 1 differ``, with the two rectangles
   * - Abstracts
     - Pin ``ctl_drain`` removed
     - ``FAIL  sse_tile pins: 197 and 196, missing ['ctl_drain']``
   * - Abstracts
     - The top's height 425.736 um instead of 425.52 um
     - ``FAIL  sse_top size: (360.774, 425.52) and (360.774, 425.736)``
   * - Abstracts
     - ``xin_ready`` given as an input
     - ``xin_ready direction OUTPUT against INPUT``
   * - Abstracts
     - The top's LEF cut to half, and a ``VIA`` statement in a tile pin
     - ``FAIL  sse_top: ... PIN fres_data[73] is not closed`` and ``unexpected VIA in a port``
   * - Minimum period
     - The tile's slow Liberty with 1000.5 ps, at the 1.0 GHz grade
     - ``FAIL  minimum period of the tile's view, slow 1000.500, margin -0.5 against 1000``
   * - Minimum period
     - The typical Liberty without its ``minimum_period`` line, and the fast one cut at 300,000 bytes
     - ``... sse_tile_typical.lib has no minimum_period on core_clk`` and ``... a timing group at byte 299896 is not closed``
   * - Port slack
     - The fast port file cut after four interfaces, and a line holding only ``xin_ in``
     - ``unreadable line 'xin_ in'``, and ``port slack at one corner only`` for the nine interfaces left out
   * - Periods
     - The f1100 grade on the 1.0 GHz views
     - As above

Not checked
-----------

The tile has no idle measurement of its own, since the idle window is measured on the whole engine. The supply netlist is only linked, with taps, fillers and the SRAMs' supply pins unresolved, because none of them has a timing view with supply pins. The hand-off GDS and netlists are not compared with each other beyond what sign-off's LVS did on the same GDS.

The comparison with sign-off covers the worst setup and hold path of each level, mode and corner, not every path or port. The top's Liberty views, now written from sign-off's parasitics, differ in about 20,000 of their 31,000 lines from those of handoff-f50b224, and nothing timed through them was compared with sign-off. The defaults for the top's ECO (``build/flow/sse_top/eco1/results`` and ``build/signoff/sse_top_eco1``) have not been run, because neither exists yet. Without them ``make handoff`` stops at its first step with the list of missing files.

The f1100 grade's hand-off has not been run on its own layouts and sign-off runs. In handoff-23fe3c9 the f1100 grade took its flat timing and idle power from links to the release's, and its reports were run with the release's idle-power log (``HANDOFF_IDLE_POWER_LOG_f1100``), since its default ``build/signoff/status/idle-power-f1100.log`` is written only by a ``make signoff`` of both grades.

The f1100 hand-off
------------------

``handoff-f1100-4968cde`` handed off the f1100 grade from its own sign-off runs, ``tile-f1100-36a5ab4`` and ``top-release-f1100-c6d3015`` (``make handoff GRADE=f1100 HANDOFF_RUN_f1100=top-release-f1100-c6d3015``, with the idle-power log of ``idle-power-f1100-613dae5``). It passed in 597 s: 32 views, every read-back session, the manifest and the reports. The hand-off views gave sign-off's worst setup and hold at both levels, in both modes and at SS, TT and FF, within 0.0006 ps. The manifest names commit 4968cde with local changes, which were documents only. The reports' checks of the grade passed::

    core_clk period, sign-off against the grade (ps)
      sse_tile    909.000 against 909  PASS
      sse_top     909.000 against 909  PASS
    Minimum period of the tile's view on core_clk (ps)
      slow       872.936, margin +36.1 against 909  PASS

The 1.0 GHz grade was not handed off again at this commit, since its sign-off runs were not repeated (*Release 1.2*).
