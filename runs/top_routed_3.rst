The top's clock spread, its hold buffers and the SRAM lead
==========================================================

``make-signoff-e47feeb`` left the top with a clock spread of 109.0 ps through the hierarchy (100 ps allowed) and 12,098 hold buffers. This record follows both to their causes. The buffers that layout adds for slew, load and setup are recorded in *Buffers that layout adds to the top*, and the runs here build on its fixes.

Hold buffers at the scan inputs
-------------------------------

Of the 12,098 hold buffers in the routed top of e47feeb, 9,581 drove a scan input (SI), 1,913 a D pin and 81 an SRAM input. We timed the 4,464 scan inputs that sit behind hold buffers at FF in the shift mode and took the buffers' own delay off their slack. Without the buffers the median slack would have been +6.0 ps, with 10% below -18.7 ps and the worst at -48.5 ps. Of the links whose two registers could be matched (3,530), 3,291 joined registers behind different clock gates, and the median difference of their mean arrivals was only 0.7 ps. The loss comes from the 5% on-chip variation on each branch below the point where the two clock paths part. Between two gates' branches that point is high in the tree, so the timer's reconvergence credit covers little of it. Inside one gate's branch it covers nearly all.

Chains were stitched by location, so they stepped between neighbouring registers of different gates all the time. The top's stitching now orders each band's flops by clock gate (the gates west to east by their flops' mean x) and by location within a gate. The chain lengths, ports and bands are unchanged.

The hold repair also changed. Each repair stage first repairs every path except the scan inputs to the full margin (HOLD_MARGIN, 8 ps before routing and 5 ps after), with the SI checks set aside, and then the scan inputs alone to SHIFT_HOLD_MARGIN (2 ps). The SI check of the scan flop has no condition on the scan enable, so it is timed in the functional mode too, and a split by mode alone (run clock-1) changed nothing: the tree stage still added 4,701 hold buffers, as before.

The SRAM lead
-------------

The plan put the SRAM clock pins about 50 ps ahead of the registers that feed them (it now states about 40 ps), so that the SRAMs' 50 ps input hold needs no buffer chains. ``scripts/sram_timing.tcl`` measures, on a routed top, each SRAM's lead at SS and FF and the hold at its 266 inputs at FF, both as routed and with the FF lead taken off (the SRAM's clock then arriving with the mean of its feeding registers). In e47feeb only 81 hold buffers sat at SRAM inputs, not most of them, as the run record of the first routed top supposed.

.. list-table:: SRAM inputs at FF, 3,192 pins, the flow's extraction
   :header-rows: 1

   * - Layout
     - Lead at SS, FF (mean)
     - Hold with the lead: worst, 10% below
     - Without it: worst, pins below 0
     - Worst setup into, out of the SRAMs (SS)
   * - make-signoff-e47feeb
     - 52.8 ps, 35.5 ps
     - +18.2, +49.6 ps
     - -15.3 ps, 82
     - +118.0, +176.7 ps
   * - comb-3
     - 37.6 ps, 29.7 ps
     - +10.0, +30.8 ps
     - -17.9 ps, 224
     - +360.0, +469.9 ps

The lead serves hold at FF alone. The SRAM paths have over 100 ps of setup to spare at SS either way, and without the lead a few hundred inputs would need buffers. The lead at FF was 0.67 and 0.79 of the lead at SS in these two layouts. A lead of 35 to 40 ps at SS kept every input at FF above +10 ps with no chains.

The spread
----------

In e47feeb the SRAM clock pins were the earliest sinks (561.3 to 593.7 ps at SS), and the registers behind the text buffers' word and beat gates the latest (up to 670.3 ps). The tree stage places each SRAM's clock from the placement's wire estimate, and routed SRAM pins came 20 to 30 ps earlier than it aimed. A scripted clock ECO now sets them on the routed arrivals. The tree stage aims the SRAMs 60 ps ahead of the registers (SRAM_CLOCK_LEAD), further than they are to end, and the repair stage on the routes extracts the wires, takes the mean arrival of the 1,584 registers that feed the SRAMs, and puts delay buffers beside each SRAM pin that is more than 8 ps early of 40 ps ahead of that mean, each buffer only where it brings the pin nearer (ECO_SRAM_CLOCK_LEAD, ECO_SRAM_CLOCK_TOLERANCE). A buffer's step is about 33 ps, so the routed leads spread from 26 to 56 ps around the aim. The repair stage then repairs setup and hold on the new clocks and routes the changed nets again.

With the buffer fixes the latest registers, still behind the text buffers' gates, came to 606.7 ps on the flow's extraction in comb-2, and the spread fell from 109.0 to about 72 ps. We did not measure how much of that gain belongs to the ECO and how much to the smaller tree stage.

Hold buffers on functional paths
--------------------------------

The eight hold buffers of final-c lay on a path from ``u_tile_7`` into ``u_drain.merge_sum``. That layout was not kept, and its path was not analysed again. The same pattern shows on the paths from ``xin_data`` into ``u_exchange_in.in_data`` of e47feeb, which we did analyse. Their port budget counts from the mean clock arrival, which the constraints take at a register behind the result FIFO's entry gate. At SS the exchange-in registers' clock came 81 ps before that reference (558.8 against 639.6 ps), and at FF 55 ps after it (384.4 against 329.1 ps). Their branch runs to the west edge through long M5 wires, whose delay does not shrink at FF as the cells' delay does, while the reference's branch has four more cells. So hold at FF asks for padding that setup at SS then pays for, and the repair before routing, working from estimated wires, added more than the routes needed. This mismatch of branches between the corners is left as it is. With the buffer fixes the routed top has +15 ps of setup on the flow's extraction, and the hold buffers on D pins fell from 1,913 to 1,322.

Runs
----

Each run took the placement of its branch to GDS at four threads unless the table says otherwise. Slack is the flow's extraction after the repair stage. Spread, mean and lead come from the project's flat timing at SS on the flow's extraction (the tile with its own), which reads about 15 ps below sign-off's extraction in absolute arrival and within about 2 ps of it in spread.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup, hold
     - Spread, mean, SRAM lead
     - Result
   * - make-signoff-e47feeb
     - \-
     - 12,098 (9,581 at SI)
     - -1.8, +8.3
     - 109.0, 609.9, 52.7 (sign-off's extraction)
     - spread missed
   * - clock-1
     - hold repaired to 8 ps in the functional mode, then 2 ps in the flow's mode
     - 4,836 at the tree stage, as before
     - \-
     - \-
     - no gain; detailed routing left 36 violations after 24 rounds; stopped
   * - clock-2
     - chains by clock gate, SI checks set aside for the full margin, SRAMs aimed 60 ps ahead
     - 1,333 at the tree stage (4,836 before), 1,852 more at global route
     - \-
     - \-
     - with the router's crosstalk cures still on, detailed routing left 62 violations after 24 rounds; stopped
   * - comb-1
     - clock-2 on buffers-2 (crosstalk cures off, placement without its own buffers), with the SRAM clock ECO
     - \-
     - +22.0, +5.9
     - 70.2, 579.2, 32.0
     - an ECO buffer was added whenever a pin was early, so most SRAMs overshot their aim
   * - comb-2
     - comb-1 with each ECO buffer kept only where it brings the pin nearer its aim
     - \-
     - +22.1, +6.2
     - 72.1, 579.2, 34.7
     - flat timing passed at SS and FF in both modes (hold +6.3 ps at FF)
   * - comb-3
     - comb-2 with the scan enable's tree kept (buffers-3), the RTL before the decoder fix
     - 2,784 (319 at SI)
     - +15.0, +5.5
     - 93.6, 575.5, 37.5
     - 60,439 cells after layout against 105,255

Sign-off of the final state
---------------------------

Run ``make-signoff-079eb49`` rebuilt both levels from a clean checkout of ``079eb49`` with ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=3`` at four threads, from 21:21 to 23:04. It holds every change above, the buffer fixes, and the request decoder's fix, whose RTL synthesizes to 50,780 cells of the top's own.

.. list-table::
   :header-rows: 1

   * - Check
     - make-signoff-e47feeb
     - make-signoff-079eb49
   * - Tile sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed; with ``--release`` SIGNOFF PASS, 28 passed (tile-release-079eb49)
   * - Top sign-off
     - SIGNOFF OPEN, 29 passed, record open
     - SIGNOFF FAIL, 29 passed; record failed only because the pending row ``sse_top:record`` still stood ("nothing fails under the pending row"), and it wrote the top's 18 figures
   * - Top setup (SS), hold (FF)
     - +5.2, +7.0 ps
     - +37.0, +0.2 ps
   * - Static IR drop
     - 1.10%
     - 1.20%
   * - Top cells after layout, wire
     - 105,255, 1.36 m
     - 62,671, 1.18 m
   * - Hold buffers in the top
     - 12,098
     - 2,890
   * - SLVT share, top and whole design
     - 13.7%, 6.1%
     - 5.2%, 2.9%
   * - Power at TT (SRAMs by their Liberty, estimates)
     - 191.3 mW
     - 214.1 mW, of which each tile counts its own bench's 14.31 mW
   * - Flat timing at SS func: setup; hold at FF
     - +6.8, +7.0 ps
     - +28.2, +0.2 ps (an SRAM data input)
   * - Clock through the hierarchy at SS
     - mean 609.9, spread 109.0, SRAMs 52.7 ps ahead
     - mean 610.5, spread 85.3, SRAMs 40.0 ps ahead
   * - Idle power, SS, TT, FF
     - 8.32%, 5.49%, without wire parasitics
     - 7.35%, 5.70% in the run; 7.06%, 5.63%, 5.59% with the routed parasitics (idle-power-78f4555 on this layout)
   * - Scan shift, four-state, tile clock, floorplan, SLVT
     - passed
     - passed

The hold at FF is thin: +0.2 ps in sign-off's run and in flat timing, at ``u_img2.u_ram/wd_in[118]``, an SRAM input whose SRAM the repair stage delayed. The repair stage held 5 ps on the flow's extraction, which reads a few ps above sign-off's on these paths. The pending row was removed after the run (commit ``8e5c419``). A rerun of the top's sign-off on the same layout was started and stopped unfinished for lack of time, so no run has yet shown SIGNOFF PASS for the top.

The top's sign-off run, as it ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  crossings    6 of 6 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  placement    4 of 4 items passed, 492 s
    PASS  bench        16 of 16 items passed, 576 s
    PASS  lvs          7 of 7 items passed, 685 s
    PASS  coverage     3 of 3 items passed, 706 s
    PASS  rtl          7 of 7 items passed, 806 s
    PASS  grid         7 of 7 items passed, 934 s
    PASS  power        4 of 4 items passed, 1362 s
    PASS  gatesim      24 of 24 items passed, 1665 s
    PASS  electrical   13 of 13 items passed, 2136 s
    PASS  parasitics   3 of 3 items passed, 2137 s
    PASS  slack        36 of 36 items passed, 2140 s
    PASS  corners      11 of 11 items passed, 2140 s
    PASS  ir           2 of 2 items passed, 2233 s
    PASS  macros       11 of 11 items passed, 2240 s
    PASS  exceptions   3 of 3 items passed, 2756 s
    PASS  clocks       16 of 16 items passed, 2757 s
    PASS  constrained  19 of 19 items passed, 2757 s
    PASS  sdc          21 of 21 items passed, 2758 s
    PASS  routing      6 of 6 items passed, 3584 s
    PASS  mutants      2 of 2 items passed, 4600 s
    PASS  drc          3 of 3 items passed, 5058 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row sse_top:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sse_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The tile's release run::

    SIGNOFF PASS sse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
