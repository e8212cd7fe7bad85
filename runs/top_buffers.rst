Buffers that layout adds to the top
===================================

Layout took the top of ``make-signoff-e47feeb`` from 49,904 synthesized cells to 104,900 at global route, and 54,960 of the added cells were buffers and inverters. We grouped them with ``scripts/buffer_groups.tcl``, which runs in the router on a saved stage. It takes every buffer and inverter that the synthesized netlist does not have, names the step that added it from its name's prefix and the first stage whose database holds it, and walks back through the added cells to the net's own driver. For that net it reports the driver's cell and module, the loads beyond the buffers, the box of driver and loads, the load in fF (pins plus the estimated wire), and the limit that the bare net would break: fanout, capacitance against the driver's Liberty limit, a load inside or a box across a hardened block, else slew. Each cell also counts under the kind of pin that it serves. It is run stage by stage, so that each run finds the lists of the stages before::

    STAGE=5_1_global_route LIST_DIR=DIR REPORT=DIR/5_1_global_route.rpt \
      SYNTH_NETLIST=build/flow/sse_top/results/1_synth.v (with the stage's settings of make)

It stops with an error when the netlist holds no cell (tried with an empty file) or no capacitance is read from Liberty. It is an analysis, not a check.

Groups on the e47feeb layout
----------------------------

.. list-table:: Buffers and inverters at global route
   :header-rows: 1

   * - Group (stage, prefix)
     - Cells
     - What the analysis shows
   * - Slew and load repair at global route (``load_slew``, ``max_length``, ``wire``)
     - 29,246
     - the router's crosstalk cures on 20,988 nets "into or over blocks". 21,936 of the cells sit on nets of one to four loads, 5,194 serve SRAM data inputs, and 4,229 sit on nets under 10 um
   * - Repair inside timing-driven global placement (``rebuffer`` at 3_1)
     - 9,539
     - 14,658 added, at overflow 0.3 and 0.18; 1,095 on ``scan_en`` and 44 on ``test_mode``
   * - Hold (``hold``, tree stage and global route)
     - 11,761
     - 8,992 in front of scan inputs (SI), 2,060 in front of D pins, 99 at SRAM data inputs
   * - Setup (``rebuffer``, ``remap`` from detailed placement on)
     - 1,928
     - 392 on ``scan_en``, rebuilt in the functional mode where it is constant
   * - Clock tree
     - 1,843
     - 324 on ``core_clk``'s root, 189 behind the epilogue's clock gate (4,618 registers)
   * - Port buffers
     - 418
     - one on each port, as sign-off asks
   * - Slew and load repair at placement
     - 225
     - \-

The 29,363 slew and load buffers that *The routed top and its first whole sign-off run* counted as the placement's were added at global route. The placement's own repair added only 593 cells. The repair at global route reported::

    [INFO RSZ-9914] 10532 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0037] Found 3282 long wires.
    [INFO RSZ-9972] Found 20988 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 31042 buffers in 28321 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. ...

Causes and fixes
----------------

**Crosstalk cures at global route.** The router's repair also shortens nets among hardened blocks, and sharpens their edges to about 71 ps, against crosstalk. No limit asks for this. Liberty's slew limit is 320 ps, the constraints set none, and sign-off times no crosstalk. The band lies between the tiles and the SRAMs, so 20,988 of its nets qualified. We turned the cures off in the router's settings that the placed database keeps (``tools/layout_settings.tcl``, sourced by global placement). On the e47feeb tree stage the same global route then added 1 buffer instead of 29,246, and left no slew, capacitance or fanout violation.

**Repair inside global placement.** Timing-driven global placement buffered and sized at an overflow of 0.3 and 0.18, when the cells were still far from their final places, and it timed the flow's mode. That mode leaves ``scan_en`` and ``test_mode`` free at the functional period, so their paths to every scan flop missed by up to 176 ps (``u_tile_3/scan_en``), although neither mode of sign-off has them at 1 ns. Global placement now weights nets by the functional mode's slack and adds no cells (``-keep_resize_below_overflow 0``). The scan stitching's and the detailed placement's repairs buffer the final places, in the flow's mode for slew and load and in the functional mode for setup.

**Hold at scan inputs.** Scan chains were stitched by location, so a chain stepped between registers of different clock gates wherever these lie side by side. The analysis sorts every link of a chain by the clock of its two registers:

.. list-table:: Scan links at global route: links, links with hold buffers, hold buffers
   :header-rows: 1

   * - Registers
     - e47feeb
     - buffers-2
   * - on one clock leaf
     - 6,682, 3, 3
     - 6,877, 3, 3
   * - behind one clock gate, on two leaves
     - 2,963, 225, 382
     - 2,965, 201, 263
   * - behind two gates, or one gated and one not
     - 5,256, 4,113, 8,911
     - 4,937, 3,476, 6,642

Ordering each band's flops by clock gate before location would remove most of these buffers. We left the stitching as it was for these runs, and *The top's clock spread, its hold buffers and the SRAM lead* records the change.

**The scan enable's tree after placement.** The setup repairs of the tree stage and of global route time the functional mode, where ``scan_en`` is constant, so they shrank its tree of inverters freely. With the crosstalk cures gone nothing sharpened it again, and sign-off found one of its nets at 334 ps against the 320 ps limit on buffers-2. The detailed placement now keeps the 1,136 buffers, inverters and nets of that tree as its own repair built them (set_dont_touch on the database).

**Synthesis and the flow's constraints.** Neither is a cause. The ports hold one buffer each, and the slew and load repair before global route now adds 2,325 cells for 14,913 ``scan_en`` loads and the rest of the design under Liberty's limits. No fanout limit was added.

Runs
----

``buffers-3`` ran buffers-2 with the scan enable's tree kept, and ``buffers-2`` ran the branch at ``54bbda0`` (the RTL of e47feeb), both with ``make DESIGN=sse_top route`` at four threads, from global placement on the floorplan of e47feeb. The other runs stopped at global route and are listed to show what each fix gives alone. They ran in a scratch folder outside the branch, and buffers-0 and buffers-1a turned the cures off on the saved database of the tree stage. ``buffers-1`` needed ``SRAM_CLOCK_TOLERANCE = 13`` for the tree stage (see below).

.. list-table:: At global route, after its repair (func setup at SS, hold in the flow's mode)
   :header-rows: 1

   * - Run
     - Placement
     - Crosstalk cures
     - Buffers and inverters
     - Setup
     - Hold
   * - make-signoff-e47feeb
     - e47feeb
     - on
     - 54,960
     - +8.1
     - +7.6
   * - buffers-0
     - e47feeb
     - off at global route
     - 25,411
     - +9.1
     - +8.2
   * - buffers-1
     - functional mode, no buffers
     - on
     - 53,636
     - +20.0
     - +8.2
   * - buffers-1a
     - functional mode, no buffers
     - off at global route
     - 18,752
     - +29.7
     - +8.7
   * - buffers-2
     - functional mode, no buffers
     - off from global placement on
     - 17,247
     - +13.0
     - +8.2
   * - buffers-3
     - as buffers-2, the scan enable's tree kept
     - off from global placement on
     - 13,641
     - +19.9
     - +7.3

With the cures on, the placement fix saves only 1,324 buffers at global route, because the cures add back what placement left out. With them off it saves 6,659 and wins 20 ps of setup.

.. list-table:: buffers-2 and buffers-3 against make-signoff-e47feeb, stage by stage
   :header-rows: 1

   * - Stage
     - e47feeb
     - buffers-2
     - buffers-3
   * - Detailed placement: cells, added buffers and inverters
     - 66,090, 16,152
     - 56,086, 6,219
     - as buffers-2
   * - Detailed placement: setup core, fabric (func, SS, ideal clocks); hold
     - +31.6, +266.8; +22.7
     - +73.2, +322.6; +21.4
     - as buffers-2
   * - Tree stage: cells; setup (func); hold (FF)
     - 69,223; +3.0; +8.1
     - 62,247; +1.2; +8.0
     - 61,931; +16.3; +8.0
   * - Global route before its repair: setup; hold
     - -6.0; -44.7
     - +6.1; -29.3
     - +22.2; -22.6
   * - Global route after its repair: cells; setup; hold
     - 104,900; +8.1; +7.6
     - 67,105; +13.0; +8.2
     - 63,508; +19.9; +7.3
   * - Global route: hold, setup, clock, slew and load buffers
     - 11,761, 1,928 and 9,539 in placement, 1,843, 29,471
     - 9,051, 3,794, 1,624, 2,334
     - 5,774, 3,217, 1,624, 2,582
   * - Detailed route: violations, wire
     - 0, 1.36 m
     - 0, 1.17 m
     - 0, 1.17 m
   * - Repair stage on the routes: cells added; setup; hold (flow's extraction)
     - 337; -1.8; +8.3
     - 1,143; -12.8; +8.0
     - 1,188; +16.4; +6.8
   * - Cells after layout
     - 105,255
     - 68,248
     - 64,696
   * - Sign-off, slack and electrical only: setup (SS), hold (FF); slew
     - +5.2, +7.0; passed
     - -7.6, +7.5; 6 pins of one ``scan_en`` net at 334 ps
     - +24.5, +6.3; passed

In buffers-3 the top stays 35,304 cells under the specification's ceiling of 100,000. Across the whole design (eight tiles) that is about 279,000 placed cells instead of 320,000. Its scan links between two clock gates carry 4,311 hold buffers (6,642 in buffers-2), and the input ports' nets 401.

What failed or is still open
----------------------------

In buffers-2 the repair stage on the routes ended at -12.8 ps of setup on the flow's extraction (TNS -108 ps), against -1.8 ps for e47feeb and +16.4 ps for buffers-3. Before that stage the routed setup was -18.2 ps, where e47feeb had -1.8 ps. In both layouts the worst paths run from ``xin_data`` into ``u_exchange_in.in_data`` through seven or eight hold buffers, and in buffers-2 the worst of them misses by 11 ps more::

    628.6  628.6   clock network delay (propagated)
    500.0 1128.6 v input external delay
     41.6 1176.3 v input42906/Y (BUFx2_ASAP7_75t_R)
     45.3 1221.6 v hold52690/Y (BUFx4_ASAP7_75t_R)
    ...
     29.9 1520.3 v hold61345/Y (BUFx2_ASAP7_75t_R)
    557.3 1557.3   clock network delay (propagated)
          -12.8   slack (VIOLATED)

At the slow corner the register's clock comes 71 ps ahead of the port's reference (557.3 against 628.6 ps), and at the fast corner it came 58 ps behind it in the tree stage (393.9 against 336.1 ps), so setup and hold each lose about 60 ps on these paths. The tree stage added four hold buffers on ``xin_data[36]`` and global route four more. On the routed layout that path has +81.9 ps of hold at FF, so the last four are surplus there, and the register's worst hold path (from ``xin_valid``) has +64.9 ps. In buffers-2, 948 hold buffers hang on nets of input ports (865 in e47feeb). The cause lies in the clock of the exchange-in registers against the port's reference at each corner, and in the hold repair of the stages after placement, which we left unchanged.

On buffers-1's placement the tree stage stopped on ``u_text_a2``'s clock. Its best feed was 12.4 ps late, so the stage moved the pin to the nearest net that was early enough, which brought it to 221 ps against 539 ps, and eight delay buffers of 32 ps could not make that up. The stage picks the nearest early net rather than the latest one. buffers-2's placement passed the tree stage unchanged.

The hold buffers at the SRAM data inputs rose from 99 to 597, and those at scan inputs fell from 8,992 to 6,847. Neither was followed further.

Sign-off ran only its slack and electrical checks, and not on the GDS. Flat timing, IR drop and the scan shift simulation were not run.
