The routed top and its first whole sign-off run
===============================================

Run ``top-route-1`` took the top of commit ``4d0bfa7`` (the RTL of ``73b7e5e``) from synthesis to GDS with ``make DESIGN=sse_top route gds`` on the tile's routed views, in a clean worktree. Run ``top-signoff-1`` then ran ``signoff run signoff/sse_top.toml`` on that layout, with ``patience = 3`` added to the configuration, after ``tile-signoff-4d0bfa7`` had passed the tile on the same RTL and GDS. The project's own checks ran on the same layout.

Layout
------

``runs/sse_top_routed.png`` is this layout's final DEF as ``make DESIGN=sse_top picture-routed`` draws it (flow/top/picture.tcl, with the grid left out).

.. list-table::
   :header-rows: 1

   * - Stage
     - Core setup (func)
     - Hold
     - Notes
   * - Synthesis
     - -132 (estimate)
     - \-
     - 49,904 cells, 14,905 registers
   * - Detailed placement, after its repair
     - +31.6
     - +22.7 (SS, ideal)
     - -116 ps before repair, with ideal clocks (the RTL's own run)
   * - Tree and repair
     - +30.1
     - +8.0 (FF)
     - mean 611.8 ps over the hierarchy (estimate), 2 root delay buffers
   * - Global route, after repair
     - +12.6
     - +8.1 (FF)
     - no overflow, 1.32 m of wire
   * - Detailed route
     - \-
     - \-
     - no violation, 5 minutes on 8 threads
   * - Final, the flow's extraction
     - +6.2
     - +5.2 (FF)
     - 70% of the core

After the placement's repair the worst core endpoint is ``u_epilogue.u_fit_eval.u_sigmoid_mul_u.high_product[35]`` (+31.6 ps), a multiplier stage of the epilogue that the RTL's record named, and the worst fabric endpoint is the ``fres_first`` port (+266.8 ps). Before the repair, with ideal clocks, the worst was ``u_epilogue.sum_0`` to ``u_sum_to_fp32.magnitude_1`` at -116 ps, a 48-bit negate that synthesis built as a ripple chain, and the RTL of e1a8af8 had missed by 266 ps (``top-place-2``, in *Top placement on the routed tile's views*).

Layout added 52,000 cells to the 49,904 of synthesis, 102,031 in all: 29,363 slew and load buffers of the placement's repair, 10,386 buffers of timing repair, 9,984 hold buffers and 1,245 clock buffers. The hold buffers sit mostly at the SRAM inputs, which need 50 ps of hold, and on the scan paths. The slew buffers were not examined one by one here. *Buffers that layout adds to the top* follows them up.

Sign-off
--------

``top-signoff-1`` took 1 hour 55 minutes on six cores, with DRC the longest check (110 minutes)::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed          (lines 99.0%, branches 98.4%)
    FAIL  crossings    4 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed          (189.0 mW, of it 156.9 mW in the SRAMs)
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.5249 % (at most 2), 17.7 mV at load_slew49514 (169.803, 324.54)
    PASS  slack        36 of 36 items passed        (setup +13.7 ps SS, hold +4.3 ps FF)
    PASS  mutants      2 of 2 items passed          (90% of 30, 95% of 20 in control)
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 105 of 'Max. vertical width of M6 : 640nm' at (102.25, 178.92) ...
            fail rule/V7.M7.EN.1: 16 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL sse_top (not signed off): 26 passed; failed: crossings, ir, drc, record

Every other check passed: lock, design, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals (8,192 cycles a block). The shift mode has +629 ps setup at SS and the same hold as func.

The four misses and their causes:

* **crossings**: the qualified entry still named the FIFOs' old ``storage`` registers, which the gated entries of commit e42ae9e renamed to ``g_entry[*].held``, so 2,080 FIFO words were unlisted. The shift-mode entry for the resets matched nothing, since sign-off searches no crossing in shift. Commit ``6042203`` and the configuration after it mend both, and ``signoff run --only crossings`` on the same layout then passed (6 of 6).
* **ir**: the rails are fed every 10.8 um for each net from the M7 straps. The worst drops lie in the rows of the channels between the SRAM rows and the tiles (y = 324.5 um and 100.7 um), where the placement's repair put clusters of buffers. VDD dropped 1.77%. Straps at 5.4 um, as in the tile, would halve the rails' runs.
* **drc**: the SRAMs' M5 straps reached the 1.6 um M8 straps by via stacks, whose M6 pads were 1.6 um tall (M6 allows 0.64 um) and whose M7 pads did not enclose V7 on two sides. A query of the grid's database counted 1,116 such M6 wires and 2,232 via pads. M6 straps of 0.288 um across the M5 straps, crossed in turn by the core's M7 straps, leave none.
* **record**: ``runs/signoff.csv`` holds no figures of the top yet. The next whole run that passes the rest records them.

Run ``top-route-4`` (commit 688e581) tried both fixes together on the same floorplan. The grid passed its own checks, and the tree and global routing were as before (+13.4 ps setup and +6.4 ps hold after repair, no overflow). Detailed routing, however, did not converge: it still had 850 violations on every layer from M2 to M7 after ten iterations, where top-route-1 had none after five, and it was stopped. Run ``top-route-5`` kept the M7 straps at 10.8 um and added only the M6 straps over the SRAMs: detailed routing had 7,962 violations after five iterations, against 30 for top-route-1 at that point, and was stopped too. The M6 straps over the SRAMs take tracks that the band's horizontal wires need, which global routing does not see at this margin. Both changes were taken out again, so the flow builds top-route-1's grid, and the IR and DRC misses stay open. A narrower fix is the next step: straps added only over the channels beside the SRAM rows for IR, and smaller via arrays or wider M5 straps at the SRAMs' stacks for DRC, each judged at detailed routing. A first look at the stacks showed that limiting the M5 to M8 connection to two rows of cuts (``-max_rows 2``) leaves no M6 shape over 0.64 um, but pdngen still draws the M7 pads at the cuts' own width and span (32 x 110 nm for two cuts at 78 nm), so V7's enclosure would still be short. That was not taken further.

Run ``top-route-3`` stopped in the tree stage, when on one placement no tree net brought ``u_text_b1``'s clock within 12 ps of its aim (16 ps late after eight tries). The tree stage now feeds such a pin from a nearer, earlier net and delays it beside the SRAM.

The project's checks on this layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, ``make scan-shift-top``
     - passed: 16 chains of 2,064 through the tiles, 3 of 4,560 and one of 1,225 (fab_clk) in the top; 31 minutes
   * - Flat timing, sign-off's extraction of both levels (``make flat-timing``, run ``flat-top-signoff-1``)
     - SS func: setup +14.0 ps core, +168.5 ps fabric, hold +21.4 ps and +42.0 ps. SS shift: setup +629.0 ps, hold as func. FF func: setup +211.2 ps, hold +4.3 ps core, +8.9 ps fabric. FF shift: setup +822.5 ps, hold as func. No endpoint violates.
   * - Insertion delay through the hierarchy at SS
     - mean 602.8 ps (target 565 to 625), passed; 587.1 ps on the flow's own extraction of the top
   * - Spread over every register and SRAM clock pin
     - 111.9 ps (540.3 to 652.2 ps) against 100 ps, failed; 110.3 ps on the flow's extraction
   * - SRAM clock pins ahead of the registers that drive them
     - 54.6 ps on the flow's extraction, passed
   * - Idle power, ``make idle-power`` on the routed netlists (run ``idle-power-2``)
     - Standard-cell power of 8.76 mW idle against 112.09 mW under load at SS (7.8%), and 7.30 against 137.77 mW at TT (5.3%). Every pin is annotated from the bench's activity, with the SRAMs left out, no wire parasitics, no glitch power and one random seed. The run took 99 minutes.
   * - SLVT share
     - tile 2.2%, top 9.8%, whole design 4.7%, passed
   * - Tile utilization and channels
     - 57.8%; channels 11.61 um between tiles, 11.04 and 10.80 um to the SRAM rows, passed

The spread misses because both ends lie outside the estimate that the tree stage works from. On sign-off's extraction the top's registers lie between 581.4 and 652.2 ps, the tiles' between 593.2 and 613.9 ps and the SRAM pins between 540.3 and 583.3 ps. The SRAM pins fed from nets 60 to 90 um away came about 20 ps earlier than estimated (u_img0), and the registers behind the text buffers' word and beat gates came 30 ps later (``g_text[1]``, word 1, beat 1). Run ``top-route-2`` aimed the SRAMs 40 ps ahead, within 5 ps, on the same placement. Its SRAMs moved to 538 to 566 ps, but its routing put the latest gated registers at 653 ps, and the spread came to 115.1 ps, so the change was not kept. Each flat session took about ten minutes.
