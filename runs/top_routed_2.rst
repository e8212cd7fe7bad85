The top's grid mended for IR drop and DRC, and make signoff from a clean checkout
=================================================================================

``make signoff`` now runs the steps that don't need each other side by side. Its first run, ``make-signoff-a5beba3``, rebuilt both levels from a clean checkout of ``a5beba3`` (the RTL of ``73b7e5e``, four threads, two steps at a time) and ran both sign-off runs and every check of the project's own in 1 hour 48 minutes. The layout and every figure came out equal to those of ``top-route-1`` and ``top-signoff-1``, so a layout repeats exactly at a fixed thread count.

.. list-table:: make-signoff-a5beba3
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Tile to GDS and views
     - final setup +23.3 ps, hold +8.4 ps
     - 1 min
   * - Top to GDS
     - the flow's final setup +6.2 ps (func), hold +5.2 ps
     - 8 min
   * - Tile sign-off
     - SIGNOFF PASS, 27 passed
     - 18 min
   * - Top sign-off
     - SIGNOFF OPEN, 27 passed; open ir (VSS 2.52%), drc (105 M6.W.2 and 16 V7.M7.EN.1), record
     - 66 min
   * - Scan shift, tile and top
     - passed, 2 and 20 chains
     - 2 and 10 min
   * - Tile clock, SLVT share, floorplan, four-state
     - passed (tile insertion 197.8 ps, skew 9.4 ps; SLVT 9.8% top, 2.2% tile, 4.7% whole)
     - under 1 min each
   * - Idle power
     - passed, 7.82% at SS and 5.30% at TT
     - 65 min
   * - Flat timing
     - failed on the clock's spread, 111.9 ps (setup +14.0 ps, hold +4.3 ps)
     - 19 min

IR drop
-------

The VSS drop of ``top-signoff-1`` was read point by point from sign-off's voltage file. Every spot above 10 mV lay in the rows at the SRAMs' edges in the central gap between the SRAM columns (x from 169.6 to 191.2 um). Those rows are short, and the M7 straps at a 10.8 um pitch gave each of them one VSS stack, at x = 178.9 um. The worst rail end lay 9.3 um from it, and the rails (M1 and M2, 18 nm wide) lost 10 mV over that length on top of the 7.9 mV at the stack::

    x (um)     170   172   174   176   178   179   180   184   188   191
    VSS (mV)  17.7  17.2  15.6  13.6  10.1   7.9   9.8  11.8   7.7   3.5

DRC
---

The SRAMs' M5 straps (0.12 um) reached the 1.6 um M8 straps by stacks whose M6 pads were 1.6 um tall (M6.W.2 allows 0.64 um) and whose M7 pads had no V7 enclosure. The M7 straps cross the SRAMs' M4 rails, so the SRAM grid can be a stack at each crossing instead, with pads on M5 and M6 no larger than the strap's width by the rail's.

Runs
----

All took the placement of ``a5beba3`` at four threads and went to GDS. ``--only ir,drc`` ran on each of the first two. The flow's setup and hold are those of its own extraction after the final stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Detailed route
     - Setup, hold (flow)
     - Result
   * - grid-1
     - SRAM rails joined to the M7 straps (M4 to M7 stacks), no SRAM straps
     - converged, no violation
     - +8.1, +0.3
     - DRC no class beyond a stock block's; IR worse, VSS 3.10% and VDD 2.33%, since the SRAMs' current now runs in the M7 straps
   * - grid-2
     - grid-1 with the M7 straps at 5.4 um
     - converged, no violation (73,498 violations in the first pass, 16,794 in the fourth)
     - -1.8, +6.8
     - DRC no class beyond a stock block's; IR VSS 1.10%, VDD 0.82%
   * - cts-1
     - grid-1, the SRAMs aimed 30 ps ahead of the estimated register mean, a feed charged 0.6 ps/um of distance
     - converged
     - +3.8, -8.5
     - spread 93.8 ps on the flow's extraction (110.3 ps for top-route-1 on the same extraction); hold -8.5 ps on one scan path into a text buffer window register
   * - final-a
     - grid-2 and cts-1, hold margin 15 ps
     - stopped: 59,214 violations in the third pass
     - \-
     - 6,579 hold buffers against about 4,650, and an overflow of 7,050 in the incremental global route
   * - final-c
     - grid-2 and cts-1, with the repair stage on the routes
     - converged
     - -36.4 before the repair stage, -20.4 after
     - the worst path (u_tile_7 to u_drain.merge_sum) runs through eight hold buffers of the tree and global-route stages; not kept
   * - final-d
     - grid-2 with the repair stage on the routes (commit ``e47feeb``)
     - converged
     - -1.8, +8.3
     - the repair stage added 337 cells and routed 652 nets again; the worst path is the ``xin_data[46]`` port into ``u_exchange_in``

The repair stage (flow/top/eco.tcl) extracts the routed top, repairs setup in the functional mode and hold with scan free, legalizes the new cells with every other cell locked, and routes only the nets whose pins or cells changed. On cts-1 it took hold from -8.5 to +5.1 ps with 204 buffers, and detailed routing ended clean in under a minute.

The tree change of cts-1 met the spread on the flow's extraction, but with grid-2 its routing lost 36 ps of setup on a path that hold buffers pad, and the repair stage won back only 16. So commit ``e47feeb`` keeps the tree of ``top-route-1`` and the spread stays open.

Sign-off of the final state
---------------------------

Run ``make-signoff-e47feeb`` rebuilt both levels from a clean checkout of ``e47feeb`` with ``make signoff SIGNOFF_JOBS=3`` at four threads, in 2 hours 8 minutes (15:07 to 17:15). The top's layout came out equal to final-d.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (make-signoff-a5beba3)
     - After (make-signoff-e47feeb)
   * - Tile sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - Top sign-off
     - SIGNOFF OPEN, 27 passed; ir, drc, record open
     - SIGNOFF OPEN, 29 passed; record open
   * - Top setup (SS), hold (FF)
     - +13.7 ps, +4.3 ps
     - +5.2 ps, +7.0 ps
   * - Static IR drop, VDD and VSS
     - 1.77%, 2.52%
     - 0.82%, 1.10%
   * - DRC
     - 105 M6.W.2, 16 V7.M7.EN.1
     - no class beyond a stock block's (319 of 1,591 windows, as the deck draws them)
   * - Top cells after layout, wire
     - 102,031, 1.32 m
     - 105,255, 1.36 m
   * - SLVT share, top and whole
     - 9.8%, 4.7%
     - 13.7%, 6.1%
   * - Power at TT
     - 189.0 mW
     - 191.3 mW
   * - Idle power, SS and TT
     - 7.82%, 5.30%
     - 8.32%, 5.49%
   * - Flat timing
     - setup +14.0 ps, hold +4.3 ps
     - setup +6.8 ps (SS func), hold +7.0 ps (FF)
   * - Clock through the hierarchy
     - mean 602.8 ps, spread 111.9 ps
     - mean 609.9 ps, spread 109.0 ps (missed), SRAMs 52.7 ps ahead
   * - Scan shift, four-state, tile clock, floorplan
     - passed
     - passed

The record check stays open, because no run had yet written the top's figures into ``runs/signoff.csv``. The spread misses for the causes given in *The routed top and its first whole sign-off run*, and cts-1 is the fix to carry on with once its setup loss is understood. The added SLVT share comes from the repair stage's setup repair.
