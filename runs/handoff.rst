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

The reports step gathered every report at SS and FF, the idle power at both corners among them. The first run of the target, ``handoff-b863fbd`` on make-signoff-e47feeb, had stopped there because the idle-power step had no fast corner yet. That run took 10 min 49 s, and the bad-input runs below were made with its code.

Decisions
---------

The top's constraints set the input drivers unconditionally, so the top's Liberty views are written from a copy without the ``set_driving_cell`` line. The make step checks that exactly one line was left out. The timing model warns that it leaves out the clock-to-clock bounds between ``core_clk`` and ``fab_clk``, and that warning is let pass for the views alone. At the ports those bounds reach only ``scan_en`` and ``test_mode``.

Sign-off writes the constraints it read for each mode and corner, in ns and fF and with no ``set_units`` line. They are handed off byte for byte. Read in a session whose units are ps, as the kit's Liberty sets them, a period of 1.000000 became 1 ps and every path failed by about 940 ps, so the read-back sets ns and fF first, as sign-off does. The files of one mode differ between corners only in the register that port delays count from.

The parasitic check leaves out drivers whose net has no load. In handoff-f50b224 the tile has 45 such pins and the top 107. In handoff-b863fbd, with 45 and 42, every one was the unused second output (CON) of an adder cell, 4 of the top's had no net at all, and none had a wire in either extraction. The release's pins were not listed again.

Timing on the hand-off views
----------------------------

The read-back times each level on its hand-off netlist, SPEF and SDC, the top with the tiles as their Liberty views. The SPEF comes from the router's extraction, and sign-off extracts again with another extractor on the same rules. The two disagree by several ps. In handoff-b863fbd that turned the top's worst setup path at the exchange-in port negative (-3.1 ps against +5.2 ps in sign-off). In the release the hand-off views read the top's hold at FF 7.3 ps better than sign-off does, at an SRAM data input:

.. list-table:: Worst slack in the functional mode, ps
   :header-rows: 1

   * - Level and check
     - Sign-off, make-signoff-f50b224
     - Hand-off views, handoff-f50b224
   * - Tile setup at SS
     - +33.1
     - +28.8
   * - Tile hold at FF
     - +8.4
     - +8.4
   * - Top setup at SS, ``core_clk`` (``u_epilogue.u_sum_to_fp32.value[14]`` to ``u_epilogue.u_scale.high_product[16]``)
     - +37.0
     - +25.4
   * - Top setup at SS, ``fab_clk``
     - +247.6
     - +235.1
   * - Top hold at FF, ``core_clk`` (to ``u_img2.u_ram/wd_in[118]``)
     - +0.2
     - +7.5
   * - Top hold at FF, ``fab_clk``
     - +10.0
     - +12.8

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

The tile has no idle measurement of its own, since the idle window is measured on the whole engine. The supply netlist is only linked, with taps, fillers and the SRAMs' supply pins unresolved, because none of them has a timing view with supply pins. The hand-off GDS and netlists are not compared with each other beyond what sign-off's LVS did on the same GDS.
