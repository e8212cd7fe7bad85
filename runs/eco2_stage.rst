ECO 2 on the routed tops
========================

ECO 2 makes the six error counters restart with each status beat (see *Anthracite-SSE interface*, section Status sample). It is made on each grade's routed top by ``make DESIGN=sse_top eco2`` and ``make DESIGN=sse_top GRADE=f1100 eco2``, which start from the ECO 1 database of the grade (at f1100 that is the f1100 top's timing ECO) and from the patched RTL synthesized at the grade's period. The runs below started from copies of the databases of ``make-signoff-020df53`` and were given ``-o`` with the path of each start database, so that make did not rebuild the layout stages behind it. The layouts that were signed off were made in a working build just before commit dc2971e, which only moved the stage's listing of net pins into the repair procedures that the routed repair shares. Run ``eco2-stage-f22b657`` rebuilt them in a second build at the commit that holds the configurations, and gave the same DEF, netlist, abstract and chain listing in both grades, apart from the date lines. Each grade's stage took about 3.5 minutes, of which detailed routing took under a minute.

The patch
---------

The RTL patch is ``eco/eco2/rtl.patch``, and the registers that it changes, removes and adds are listed in *ECO 2 registers*: the 48 bits of the six error fields change, the decoder's five 8-bit counters and the run control's ``xin_drops`` go, and five one-bit increment registers are added at the decoder. How the stage edits the database is given in *Anthracite-SSE design plan*, section Functional ECO 2.

What the stage touched
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - f1100
   * - Registers changed, removed and added (query)
     - 48, 48 and 5
     - 48, 48 and 5
   * - Cells of the new cones in the patched netlist
     - 186
     - 202
   * - Cells copied, nets taken from the routed logic
     - 162 and 15
     - 178 and 19
   * - Routed cells swept, of those that the query lists
     - 293 of 294
     - 288 of 288
   * - Chain loads moved to a removed flop's scan input
     - 29
     - 25
   * - Cells added and removed (stage and sign-off)
     - 195 and 341
     - 214 and 336
   * - Start cells moved or resized (sign-off)
     - 0 and 0
     - 0 and 0
   * - Nets new or changed (stage), nets rerouted (sign-off)
     - 329 and 784
     - 342 and 747
   * - Core-clock chains 16, 17 and 18 (flops)
     - 4,558, 4,534 and 4,548 (4,561 each before)
     - 4,561, 4,525 and 4,554 (4,561 each before)

The cells added are the copies, the five increments and the buffers of the repair of the new logic (28 at 1.0 GHz and 31 at f1100, after the copies that it removed). The cells removed are the 48 counter bits and the swept gates. The gate that stays at 1.0 GHz is the inverter ``_063727_``, which the release's repair shared between the old counter logic and a scan link, so it is still loaded by that link. Sign-off counts as rerouted about twice the nets whose pins changed, because the router moves neighbouring wires as well. The nets taken from the routed logic include the reset with its test bypass and ``status_take``, which are found by their structure, so that the ECO adds no second copy of either.

The core-clock chains lose 43 flops in all. Each increment takes the chain place, clock and scan enable of one removed counter bit of its own error (``config_reject_increment`` takes ``config_rejects[0]``), and the other removed flops leave their chains. The chain listing is written again, and the project's scan shift check traced and shifted all 20 chains of each grade's ECO top (see below).

Timing in the stage
-------------------

The stage reports the flow's own extraction of the routed wires. The ECO's endpoints are the data pins of the changed and added registers.

.. code-block:: text

   1.0 GHz  routed: setup 25.8 ps, hold 8.3 ps (func), ECO endpoints setup 264.2 ps, hold 30.2 ps, hold 8.3 ps (flow)
   f1100    routed: setup 15.4 ps, hold 6.7 ps (func), ECO endpoints setup 96.6 ps, hold 54.3 ps, hold 6.7 ps (flow)

At f1100 the ECO's worst endpoint is the band crossing from ``config_reject_increment`` into ``status_fields[33]``. ECO 1's final stage read 25.3 ps and 8.3 ps at 1.0 GHz and 17.3 ps and 6.7 ps at f1100 on the same extraction, and in both grades the worst path of the whole top lies outside the ECO (in the epilogue at 1.0 GHz, from the input ``xout_ready`` at f1100). Every figure passed the stage's margins (5 ps of setup, 5 ps of hold and 2 ps at the scan inputs), so its second repair round on the routed wires did not run.

Sign-off of the ECO layouts
---------------------------

The ECO layouts were signed off twice. First, in a working build at commit 0d95e72 (run ``record-eco2-0d95e72``), a whole run of each configuration with ``--record`` wrote its record into ``runs/signoff.csv``, since sign-off compares a release run's figures with a record that a run of its own has written. Each gave SIGNOFF PASS, 30 checks passed, in 118 and 121 minutes side by side. Then ``make signoff`` rebuilt both grades from a clean checkout of commit 1d5ee22, which holds those records, and signed off each ECO top with the release bars (run ``make-signoff-1d5ee22``, see *Release 1.3*). Lines of the record runs (1.0 GHz first, then f1100)::

    PASS  frozen       7 of 7 items passed, 333 s
            note: clock_tree: frozen.except allows 53 changes
            note: placement: frozen.except allows 341 changes
    PASS  frozen       7 of 7 items passed, 371 s
    PASS  equiv        6 of 6 items passed, 1352 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cells_added=195 cells_removed=341 cells_resized=0 cells_moved=0 nets_rerouted=784 ...
    figures: ... cells_added=214 cells_removed=336 cells_resized=0 cells_moved=0 nets_rerouted=747 ...
    SIGNOFF PASS sse_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sse_top_f1100_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen table kept ports, pins, pin order, outline, the clock tree and the place of every start cell in both grades: the only changes that it found are those that ``except`` lists, the 48 removed counter bits, the 5 added increments and the swept gates (53 clock-tree and 341 placement changes allowed at 1.0 GHz). The goals on cells added and removed and nets rerouted were met exactly, since they were set from the stage's own first runs, and no start cell was moved or resized.

Before and after
----------------

The start is each grade's ECO 1 database as release 1.2 signed it off (``make-signoff-020df53``); the ECO 2 figures are sign-off's in ``record-eco2-0d95e72``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, ECO 1
     - 1.0 GHz, ECO 2
     - f1100, ECO 1
     - f1100, ECO 2
   * - Setup at SS (func)
     - +37.0 ps
     - +36.8 ps
     - +17.7 ps (``xout_ready``)
     - +16.7 ps
   * - Hold at FF
     - +8.4 ps
     - +8.4 ps
     - +6.9 ps
     - +6.8 ps
   * - Placed cells of the top
     - 62,671
     - 62,525
     - 61,834
     - 61,712
   * - Cell area of the top
     - 10,522.1 um2
     - 10,500.1 um2
     - 10,485.8 um2
     - 10,464.5 um2
   * - Registers of the top (synthesis)
     - 14,908
     - 14,865
     - 14,908
     - 14,865
   * - Timed endpoints
     - 68,776
     - 68,604
     - 68,776
     - 68,604
   * - Wire length
     - 1,182,630 um
     - 1,176,124 um
     - 
     - 1,145,256 um
   * - Power at TT over the workload
     - 214.14 mW
     - 214.06 mW
     - 236.35 mW
     - 236.33 mW
   * - Static IR drop
     - 1.20%
     - 1.20%
     - 1.19%
     - 1.20%
   * - Core-clock chains 16 to 18
     - 4,561 flops each
     - 4,558, 4,534, 4,548
     - 4,561 each
     - 4,561, 4,525, 4,554

The f1100 start's wire length is not in release 1.2's records, whose f1100 row predates the rebuild.

The wire length falls by 6.5 mm, 0.6%. Most of that is the band crossings that go: the 40 counter bits at the decoder (x from 31 to 37 um) fed the fields at the east end (x from 234 to 308 um), and the five increments now cross on one net each. The top keeps 43 fewer registers and 172 fewer timed endpoints, and its power and drop are unchanged within 0.1 mW and 0.01 points.

Checks of the ECO layouts
-------------------------

Every project check passed on each grade's ECO 2 layout in the working build (run ``checks-0d95e72``), whose layouts ``make-signoff-1d5ee22`` rebuilt byte for byte, and sign-off's own checks passed in that run's release runs; both are listed in *Release 1.3*, with the checks that ``make-signoff-1d5ee22`` itself had finished. ECO 2's equivalence check proved each grade's routed ECO top equal to the patched RTL (*ECO 2 equivalence*), and the patched testbench passed all 20 runs on both of its netlists (*ECO 2 bench on the netlists*).

What failed or was not run
--------------------------

* The stage's second repair round, on the routed wires, did not run in either grade, since the first met every margin. It has therefore not been seen to work on a database.
* The stage keeps one inverter of the old counter logic at 1.0 GHz (``_063727_``), which a scan link still uses. It is listed neither as swept nor as removed, and the frozen table holds it in place.
* The chain listing is written again by the stage, and the scan shift check traced and shifted every chain. No ATPG was run on the changed logic, as for every release.
* The reset sweeps ran on the patched RTL only, where the release runs them too, not on the ECO's netlists.
