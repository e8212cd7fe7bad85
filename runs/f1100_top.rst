Closing the f1100 top
=====================

The f1100 top is the 1.0 GHz top laid out again at a core period of 909 ps on the f1100 tile, with the same floorplan, SRAMs and clock structure. It took three routed runs. Each was judged on sign-off's own timing of the routed layout, and the last one on a run of sign-off's release bars. All three ran the same RTL and the same synthesized netlist (first synthesis in *First synthesis of the f1100 grade*).

Run 1: the flow unchanged
-------------------------

``top-f1100-32df7ac`` ran the 1.0 GHz flow at 909 ps (``make top-route GRADE=f1100``). Global routing left setup at -90.0 ps and the repair on its wires at -45.4 ps, with the worst path from ``u_tile_4/core_clk`` to ``scan_out[9]`` in the flow's mode. The routed repair closed it to +0.4 ps on the router's extraction. A sign-off run of the slack and electrical groups (``top-f1100-slack-32df7ac``) gave::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 6 pins over; worst rebuffer48496/A 0.3567 ns (at most 0.32)

and ``make eco-timing`` on that run failed at FF with 30 SRAM inputs below 10 ps of hold (``u_img0`` at 3.9 ps, ``u_text_a0`` 5.2, ``u_img1`` 7.2, ``u_img2`` 7.6, ``u_text_b0`` 9.1). Three faults were read from the reports:

* The slew fault is a weak driver in the scan enable's tree. An ``INVx1`` that the repair placed at detailed placement drives five inverters 86 um away. The flow keeps that tree from later repairs since release 1.0 (they would shrink it in the functional mode, where ``scan_en`` is constant), so no later stage could mend it. The router's extraction read 325.6 ps there and sign-off's 356.7 ps, and a timing session on sign-off's parasitics read 356.4 ps, so the extraction makes the difference and not the timer.
* The worst setup path, at +2.6 ps, ran from ``xin_data[30]`` through five hold buffers that the repair before routing had added. On sign-off's parasitics every exchange-in input kept 40.1 to 55.4 ps of hold at FF, so most of those buffers were surplus.
* Checking the layout against the 1.0 GHz grade's (``make grade-abstracts``) found that the pins had moved: 192 of the tile's 197 and 409 of the top's 448 stood elsewhere on their edge. Each floorplan placed its pins from its own netlist, so the grade was not a drop-in part.

Run 2: slew repair and the SRAM clocks
--------------------------------------

Commit ``7cc5c2f`` let the routed repair repair slew with a 15% margin (``ECO_SLEW_MARGIN``, set in the f1100 grade alone) and ran the top's timing ECO (*Timing ECO 1*) on the f1100 top, from sign-off's parasitics of its routed layout. The ECO set the threshold flavour of 11 SRAM clock buffers and brought every SRAM input to 13.4 ps or more. The slew fault stayed, to the picosecond (``top-f1100-slack2-7cc5c2f``). In a session on that database the repair named the driver (``RSZ-9430``) and changed nothing, because the tree's cells are marked don't-touch. With the tree released, the same repair resized the driver and split its load, and the slew fell to 163 ps on estimated wires. The run also showed the 1.0 GHz grade's ECO results overwritten, since the ECO's result folder did not follow the grade (mended in ``e66c192`` and rebuilt byte-identical).

Run 3: the fixes together
-------------------------

Commit ``36a5ab4`` (with ``613dae5``, which only orders the build) changed four things, each for the f1100 grade alone, so that the 1.0 GHz grade's databases stay as they were:

* Both floorplans take their pins from the 1.0 GHz grade's floorplan, which writes them as ``place_pin`` commands. ``make grade-abstracts`` now passes on both levels.
* The exchange-in inputs are left out of hold repair until the wires are routed (``HOLD_ROUTED_INPUTS``), and global routing judges hold without them.
* The routed repair releases the scan enable's tree before it repairs slew.
* The top's tree takes the f1100 tile's insertion from the tile's clock check (210 ps in place of 198).

.. list-table:: The f1100 top through the flow and sign-off
   :header-rows: 1

   * - Step
     - Run 1 (32df7ac)
     - Run 3 (36a5ab4)
   * - Global route, setup (func) and hold (flow)
     - -90.0 ps, -3.8 ps
     - -28.5 ps, -40.4 ps (exchange-in, repaired later)
   * - After the repair on the global routes
     - -45.4 ps, +6.9 ps
     - -5.7 ps, -40.3 ps
   * - Routed, router's extraction
     - +0.4 ps, +7.2 ps
     - +6.2 ps, -36.8 ps, then +6.2 ps and +5.7 ps after the routed repair (373 hold buffers)
   * - ECO on sign-off's parasitics, setup at SS and hold at FF
     - (run 2) -10.8 ps and +7.1 ps in the router's timer
     - +8.5 ps and +7.0 ps, 9 SRAM clock buffers of another flavour
   * - Sign-off, setup at SS and hold at FF
     - +2.6 ps, +3.9 ps
     - +9.7 ps, +7.7 ps
   * - Slew at the scan enable's driver (limit 320 ps)
     - 356.7 ps
     - within the limit (electrical 13 of 13)
   * - Worst SRAM input hold at FF
     - 3.9 ps
     - 13.1 ps
   * - Tile view's minimum period at SS, margin at 909 ps
     - 38.4 ps (the first f1100 tile)
     - 36.1 ps
   * - Pins against the 1.0 GHz grade
     - 409 of 448 moved
     - all equal

The exchange-in inputs on sign-off's parasitics, by a timing session on the ECO's database (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, worst and median
     - Hold, worst and median
   * - 1.0 GHz, ECO 1 of release 1.1 (period 1,000 ps)
     - +38.5 ps, +69.5 ps
     - +34.7 ps, +55.3 ps
   * - f1100 run 1 (909 ps)
     - +2.6 ps (sign-off)
     - +40.1 ps at the least
   * - f1100 run 3 (909 ps)
     - +7.9 ps, +78.5 ps
     - +6.0 ps, +16.4 ps

At the shorter period the median input gained 9 ps of setup over the 1.0 GHz grade, and the hold left over fell from about 55 ps to about 16 ps. The worst input, ``xin_valid`` into ``u_exchange_in.in_data[39]``, is the worst path of the whole top at +9.7 ps in sign-off. Counted from each pin to its first gate, the f1100 top has 195 hold buffers on the 67 inputs against 154 in release 1.1 (at most five on an input in both; buffers behind the first gate are not counted). The count went up, but the buffers now follow the routed hold, and the hold left over went down, as the table shows.

The tile view's gap and the clock
---------------------------------

The f1100 tile of run 3 has the 1.0 GHz pins and was signed off again (``tile-f1100-36a5ab4``: setup +45.1 ps, hold +8.7 ps). Its view's minimum period is 872.9 ps, and the top's sign-off found 36.1 ps of margin at ``u_tile_0/core_clk``. The tile's own slack on the flow's extraction was +36.1 ps, and sign-off's +45.1 ps: a gap of 9.0 ps, as at 1.0 GHz (*The f1100 tile and the gap between its view and its timing*).

With the 1.0 GHz pins the tile's insertion came to 200.3 ps, not the 209.7 ps of the first f1100 tile, from which ``TILE_CLOCK_INSERTION`` was taken. The tile pins are clocked later than the tree aims at in both cases (about 380 ps against 354 ps, with no delay buffer), so the setting changed nothing at the tiles, and the whole hierarchy's arrival is judged by flat timing (see *Release 1.2*). The setting was not brought back to 200 ps, since that would have meant another layout of the top.

What was not run
----------------

The runs named ``top-f1100-slack-*`` ran sign-off's slack and electrical groups only. Run 2's layout was never signed off in full.
