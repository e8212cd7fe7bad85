Hand-off views of make-signoff-e47feeb
======================================

``make handoff`` takes the routed databases, GDS and sign-off runs that ``make signoff`` leaves and builds the hand-off of both levels into ``build/handoff/``. Its run ``handoff-b863fbd`` (commit b863fbd, two threads) used the layout and sign-off runs of ``make-signoff-e47feeb``. It took 10 min 49 s. The views and their read-back took all but a few seconds of that, and the top's six timing sessions alone took about 6 minutes.

Each level gets its merged GDS, LEF, two netlists, Liberty and SPEF at slow, typical and fast, and sign-off's constraints for func and shift at each corner, 32 files in all, 1.1 GB with the logs and reports. Every view read back: 18 sessions passed (views, GDS and supply netlist of each level, and one timing session for each level, corner and mode). The manifest step found the hand-off GDS to be the one each sign-off run read, ``constraints/LEVEL.sdc`` unchanged since that run, and the tile's LEF, GDS and three Liberty views equal by hash to those that the top's layout reads and its sign-off run read::

    PASS  sse_top: the hand-off GDS is the one sign-off read
    PASS  sse_tile/sse_tile_slow.lib: the same file as the top's layout reads and its sign-off read (build/flow/sse_tile/results/sse_tile_slow.lib)
    MANIFEST PASS

The target failed at its last step, because the idle-power step has no fast corner yet::

    FAIL  missing build/idle_power/6_final/idle.fast.json
    REPORTS FAIL

Every other report was gathered. ``HANDOFF_POWER_CORNERS="slow typical"`` gives the complete hand-off until the fast corner is measured.

Decisions
---------

The top's constraints set the input drivers unconditionally, so the top's Liberty views are written from a copy without the ``set_driving_cell`` line. The make step checks that exactly one line was left out. The timing model warns that it leaves out the clock-to-clock bounds between ``core_clk`` and ``fab_clk``, and that warning is let pass for the views alone. At the ports those bounds reach only ``scan_en`` and ``test_mode``.

Sign-off writes the constraints it read for each mode and corner, in ns and fF and with no ``set_units`` line. They are handed off byte for byte. Read in a session whose units are ps, as the kit's Liberty sets them, a period of 1.000000 became 1 ps and every path failed by about 940 ps, so the read-back sets ns and fF first, as sign-off does. The files of one mode differ between corners only in the register that port delays count from.

The parasitic check leaves out drivers whose net has no load. The tile has 45 such pins and the top 42, all of them the unused second output (CON) of an adder cell, and 4 of the top's have no net at all. They have no wire in either extraction.

Timing on the hand-off views
----------------------------

The read-back times each level on its hand-off netlist, SPEF and SDC, the top with the tiles as their Liberty views. The SPEF comes from the router's extraction, and sign-off extracts again with another extractor on the same rules. The two disagree by up to 8 ps, enough to turn the top's worst setup path negative:

.. list-table:: Worst slack in the functional mode, ps
   :header-rows: 1

   * - Level and check
     - Sign-off, make-signoff-e47feeb
     - Hand-off views, handoff-b863fbd
   * - Tile setup at SS
     - +33.1
     - +28.8
   * - Tile hold at FF
     - +8.4
     - +8.4
   * - Top setup at SS, ``core_clk`` (``xin_data[46]`` to ``u_exchange_in.in_data[46]``)
     - +5.2
     - -3.1
   * - Top setup at SS, ``fab_clk``
     - +149.0
     - +135.7
   * - Top hold at FF, ``core_clk``
     - +7.0
     - +8.3
   * - Top hold at FF, ``fab_clk``
     - +11.9
     - +12.1

The port slack of every interface is in ``reports/ports/`` and in the integration notes.

Bad inputs
----------

Each read-back check was run once on a broken copy of the tile's views (``HANDOFF=build/handoff-bad HANDOFF_LEVELS=sse_tile``), and the manifest on a broken copy of both levels. Each failed:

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

The warning filter also caught the first version of the read-back, which looked up the net of four unconnected pins and warned of an object named NULL.

Not checked
-----------

Idle and load power at FF are missing, as above. The tile has no idle measurement of its own, since the idle window is measured on the whole engine. The supply netlist is only linked, with taps, fillers and the SRAMs' supply pins unresolved, because none of them has a timing view with supply pins. The hand-off GDS and netlists are not compared with each other beyond what sign-off's LVS did on the same GDS.
