Timing ECO 1
============

ECO 1 is the top of release 1.1. It starts from the routed top of release 1.0, which ``make signoff`` still builds byte for byte, and changes the threshold flavour of three SRAM clock buffers in place. The figures below come from sign-off's timing of the layouts: release 1.0's run ``make-signoff-f50b224`` before, and the ECO's run in ``make-signoff-ce6e238`` after. The two layouts differ in those three cells alone, so ``eco-timing`` on the ECO's development run (``eco1-dev``, the same layout) gave the same figures.

Cause
-----

The top signed off with +0.2 ps of hold at FF, at ``u_img2.u_ram/wd_in[118]``. The SRAM has a typical view only and is derated by 10%, so that margin is thinner than it reads. Each SRAM clock pin is driven by a feed buffer of its own, and the routed repair adds delay buffers beside it in steps of about 33 ps at SS. ``u_img2``'s pin was early, one buffer took it past its aim, and it ended 7 ps ahead of the registers that feed it, against the 40 ps planned. 29 of its inputs kept less than 10 ps of hold at FF, and one input of ``u_text_a3`` kept 8.7 ps.

Fix
---

The ECO stage (``flow/top/eco1.tcl``) reads the routed top with sign-off's own parasitics of it, which a sign-off run of the parasitics group alone writes. For each SRAM whose worst input keeps less than 13 ps of hold at FF (the plan's 10 ps and 3 ps of margin), it tries every combination of the LVT, RVT and SLVT flavours in the SRAM's two clock buffers. These cells share one footprint and one set of pin shapes, so no cell moves and no wire changes. Of the combinations that reach 13 ps, the one that moves the pin least at SS is kept. ``u_img2`` needed both buffers in SLVT, and ``u_text_a3`` its feed buffer.

.. list-table:: Swapped cells
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - ``u_img2_u_ram_clock53396`` (feed buffer)
     - BUFx4_ASAP7_75t_R
     - BUFx4_ASAP7_75t_SL
   * - ``u_img2_u_ram_clock_eco_158808`` (delay buffer of the routed repair)
     - BUFx4_ASAP7_75t_R
     - BUFx4_ASAP7_75t_SL
   * - ``u_text_a3_u_ram_clock53391`` (feed buffer)
     - BUFx4_ASAP7_75t_R
     - BUFx4_ASAP7_75t_SL

No cell was added, removed or moved, and no net was routed again. The ECO's sign-off configuration keeps every kind of its frozen check against release 1.0's routed top (ports, netlist, clock tree, logic, placement, base layers, pins, pin order, outline, and the wires and vias on M1 to M9) but for these three cells, which it names, and its goals hold cells added, removed and moved and nets rerouted at zero.

SRAM clocks and hold
--------------------

Clock arrival and lead over the registers that feed each SRAM, and the worst hold over the SRAM's inputs, in sign-off's timing of the functional mode (``make eco-timing``, ps).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock at SS, before
     - after
     - Lead at SS, before
     - after
     - Lead at FF, before
     - after
     - Hold at FF, before
     - after
   * - ``u_img0``
     - 581.6
     - 581.6
     - 24.9
     - 24.9
     - 18.6
     - 18.6
     - 13.4
     - 13.4
   * - ``u_img1``
     - 578.1
     - 578.1
     - 36.3
     - 36.4
     - 32.6
     - 32.6
     - 18.9
     - 18.9
   * - ``u_img2``
     - 599.1
     - 559.2
     - 7.4
     - 47.2
     - 7.8
     - 21.0
     - 0.2
     - 14.3
   * - ``u_img3``
     - 579.5
     - 579.5
     - 34.9
     - 34.9
     - 30.8
     - 30.8
     - 20.1
     - 20.1
   * - ``u_text_a0``
     - 579.8
     - 579.8
     - 46.5
     - 46.5
     - 30.9
     - 30.9
     - 16.7
     - 16.7
   * - ``u_text_a1``
     - 576.5
     - 576.5
     - 49.8
     - 49.8
     - 29.3
     - 29.3
     - 29.3
     - 29.3
   * - ``u_text_a2``
     - 568.3
     - 568.3
     - 55.3
     - 55.3
     - 43.7
     - 43.7
     - 16.3
     - 16.3
   * - ``u_text_a3``
     - 592.0
     - 579.2
     - 31.6
     - 44.4
     - 29.6
     - 34.1
     - 8.7
     - 13.5
   * - ``u_text_b0``
     - 563.2
     - 563.2
     - 65.3
     - 65.3
     - 34.3
     - 34.3
     - 18.0
     - 18.0
   * - ``u_text_b1``
     - 565.4
     - 565.4
     - 63.2
     - 63.2
     - 32.6
     - 32.6
     - 17.3
     - 17.3
   * - ``u_text_b2``
     - 589.3
     - 589.3
     - 30.6
     - 30.6
     - 29.9
     - 29.9
     - 15.1
     - 15.1
   * - ``u_text_b3``
     - 587.6
     - 587.6
     - 32.4
     - 32.4
     - 29.6
     - 29.6
     - 23.7
     - 23.7

Every SRAM input now keeps at least 13.4 ps of hold at FF (``u_img0``, which the ECO left alone), against the target of 10 ps. ``u_img2``'s clock pin is now the earliest sink of the core clock at SS, at 559.2 ps, and the spread over every register and SRAM clock pin of the hierarchy grows from 85.3 to 89.2 ps, inside the 100 ps of the flat timing check. The SRAMs' mean lead over their registers grows from 40.0 to 44.4 ps. The worst hold of the top at FF is now +8.4 ps in sign-off, on paths inside the epilogue that the ECO does not touch (flat timing reads the same), and setup at SS is unchanged at +37.0 ps.

Exchange-in clock
-----------------

In make-signoff-e47feeb the exchange-in registers were clocked 81 ps before the port budgets' reference register at SS and 55 ps after it at FF, because their branch ran on long M5 wires. On the layout of release 1.0 that branch is gone. The 68 port registers of exchange in hang on ordinary leaf buffers of the tree and follow the reference at both corners, so the ECO leaves them as they are.

.. list-table:: Exchange-in port registers against the reference register (``make eco-timing``)
   :header-rows: 1

   * - Corner
     - Reference
     - Registers, before
     - after
   * - SS
     - 611.9 ps
     - -1.0 to +12.2 ps
     - -1.0 to +12.2 ps
   * - FF
     - 358.7 ps
     - +2.6 to +10.5 ps
     - +2.6 to +10.5 ps

The target was 30 ps at both corners. The timer picks as reference the register nearest the mean arrival, which is a different register in each session but always within 1 ps of the mean. The exchange-in inputs keep 38.6 ps of setup at SS on release 1.0's layout with sign-off's parasitics (handoff-da83012). That cost now comes from the hold buffers on the input paths, which the repair before routing added on estimated wires (seven on ``xin_data[57]``, while the inputs keep 35 ps or more of hold at FF), not from the clock. They are left as they are.

Port slack
----------

Worst port slack of the top in the functional mode on the hand-off views, which carry sign-off's parasitics: release 1.0's top in handoff-da83012 and the ECO's in handoff-61702bf. The ECO moves only two SRAM clock pins, and the port paths change by 0.1 ps at most.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS, before
     - after
     - Hold at FF, before
     - after
   * - Exchange in, inputs
     - 38.6 ps
     - 38.6 ps
     - 37.7 ps
     - 37.7 ps
   * - Exchange in, ``xin_ready``
     - 158.2 ps
     - 158.2 ps
     - 98.4 ps
     - 98.4 ps
   * - Exchange out, ``xout_ready``
     - 49.7 ps
     - 49.6 ps
     - 45.2 ps
     - 45.2 ps
   * - Exchange out, outputs
     - 181.5 ps
     - 181.5 ps
     - 68.6 ps
     - 68.6 ps
   * - Fabric request, inputs
     - 251.4 ps
     - 251.4 ps
     - 24.8 ps
     - 24.8 ps
   * - Fabric result, outputs
     - 399.2 ps
     - 399.2 ps
     - 72.3 ps
     - 72.3 ps
   * - Scan inputs
     - 118.0 ps
     - 117.9 ps
     - 10.0 ps
     - 10.0 ps

Judging the ECO
---------------

The ECO needs no routing, so it was judged on sign-off's parasitics of the start from the first try. The stage also reports the flow's own extraction, which reads ``u_img2``'s worst input 7 ps higher (21.3 ps) than sign-off does.

What failed on the way
----------------------

* Setting the cut layers' resistance in the router's database before its extraction changed nothing: its extraction ignores them, and read the SRAM inputs' hold 7 to 8 ps higher than sign-off. The ECO therefore starts from sign-off's own parasitics, at the cost of a 14-minute sign-off run of the parasitics group alone.
* The first frozen configuration kept the clock tree without naming the swapped cells, and failed on them. With the three cells under ``except``, all nine kinds pass.
* ``signoff run --release --record`` is refused, since a release compares its figures with the record. The ECO's figures are therefore written by the plain run of ``make signoff SIGNOFF_RECORD=1``, and its release run follows.
