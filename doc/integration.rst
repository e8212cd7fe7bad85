Anthracite-SSE integration notes
================================

Anthracite-SSE reaches the chip as one hard block, ``sse_top``. It holds eight placed copies of the hardened tile ``sse_tile`` and twelve ``fakeram7_256x256`` SRAMs, so the chip places, powers, clocks and times ``sse_top`` alone. The tile's views are handed off as well, because they are needed to read the top's GDS and netlist in full and to time through the hierarchy. What the engine does at its ports is specified in *Anthracite-SSE interface*, and how it is built in *Anthracite-SSE design plan*. This page gives what the chip needs around the block.

Measured figures come from the run ``make-signoff-020df53`` (commit 020df53), which rebuilt release 1.2 from a clean checkout and signed it off, and from the hand-off built from it (``handoff-020df53``), unless a table names another run. The 1.0 GHz grade's top is timing ECO 1 on release 1.0's routed top, which changed the threshold flavour of three SRAM clock buffers and nothing else, and its databases are byte-identical to those of release 1.1. The tile and the ECO give SIGNOFF PASS in that run with the release bars. What is thin or estimated is listed under `Open items`_. Release 1.2 adds a second speed grade with the same outline and pins, described under `Speed grade f1100`_. The sections before it give the 1.0 GHz grade. Release 1.3 changes the error counters of the status beat by functional ECO 2 on each grade's top, and its figures are given under `Release 1.3`_; the sections before it keep release 1.2's, which the ECO leaves within a few picoseconds.

Outline and pins
----------------

.. list-table:: Outlines
   :header-rows: 1

   * - Block
     - Width x height
     - Notes
   * - ``sse_top``
     - 360.774 x 425.520 um
     - Two rows of four tiles north and south of a central band of SRAMs and logic
   * - ``sse_tile``
     - 80.406 x 88.560 um
     - Inside ``sse_top`` only. The south row is mirrored (MX), so every tile's pins face the band.

The top has its signal pins on M4, on the west and east edges, near the band. Data enters on the west edge and leaves on the east edge, so the block is best placed with the exchange ring's upstream neighbour and the fabric's request side to the west. Coordinates are the pins' origins in the routed DEF of make-signoff-f50b224, from the lower left corner of the unrotated block.

.. list-table:: Pin map of sse_top (M4)
   :header-rows: 1

   * - Edge
     - Pins
     - y from the south edge
   * - West
     - ``xin_data[63:0]``, ``xin_valid``, ``xin_first``, ``xin_last``, ``xin_ready``
     - 183.1 to 226.5 um
   * - West
     - ``freq_data[127:0]``, ``freq_valid``, ``freq_first``, ``freq_last``, ``freq_ready``
     - 194.1 to 230.7 um
   * - West
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, ``test_mode``, ``scan_en``
     - 191.8 to 212.5 um
   * - West
     - ``scan_in[19:0]``
     - 90.8 to 334.6 um
   * - East
     - ``xout_data[63:0]``, ``xout_valid``, ``xout_first``, ``xout_last``, ``xout_ready``
     - 190.8 to 240.9 um
   * - East
     - ``fres_data[127:0]``, ``fres_valid``, ``fres_first``, ``fres_last``, ``fres_ready``
     - 182.2 to 208.5 um
   * - East
     - ``scan_out[19:0]``
     - 90.8 to 334.6 um

The tile has all of its 195 signal pins on M5 along one edge, the south edge of the unrotated tile, from x = 2.0 to 77.7 um.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - ``sse_tile``
     - ``sse_top``
     - Left to the chip
   * - M1 to M6
     - Signals and the tile grid, which ends in M6 straps
     - Signals, and the grid's via pads over the SRAMs
     - Nothing over the block
   * - M7
     - Not used
     - Signals and M7 power straps, 5.4 um apart
     - Nothing over the block
   * - M8, M9
     - Not used
     - Power only, straps 1.6 um wide at a 10.88 um pitch
     - The chip's power connection to the M9 straps

The abstract (LEF) of each level blocks every layer that the level uses over its whole outline, so the chip router never routes across the block. The chip's signals must reach the pins from outside the outline.

Power
-----

The top's supply pins are its M9 straps: 33 for VDD and 33 for VSS, running north to south over the whole height (y from 2.15 to 423.37 um), VSS and VDD alternating 5.44 um apart. The chip's grid must join every one of them. Sign-off takes each M9 strap as an ideal supply, so whatever the chip's grid drops before the straps comes on top of the figures below. Inside the block, the M9 straps feed M8 and M7, the M7 straps feed the rails and reach the tiles' M6 straps and the SRAMs' M4 rails.

Static IR drop is limited to 3% of the 0.63 V supply, 18.9 mV, because the drops of the two levels add. The tile takes 1% (6.3 mV) and the top 2% (12.6 mV), with each SRAM taken at 3 mW.

.. list-table:: Static IR drop in make-signoff-020df53 (the ECO's top)
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
   * - ``sse_tile``
     - 1%, 6.3 mV
     - 0.32%, 2.23 mV
     - 0.32%, 2.26 mV
   * - ``sse_top``
     - 2%, 12.6 mV
     - 0.79%, 5.55 mV
     - 1.20%, 8.38 mV

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
     - Serves
   * - ``core_clk``
     - ``core_clk``
     - 1.000 ns
     - 10 ns
     - Tiles, SRAMs, feeders, epilogue, exchange links
   * - ``fab_clk``
     - ``fab_clk``
     - 1.333 ns
     - 10 ns
     - Fabric request and result ports

The two clocks are asynchronous to each other, and every path between them is a synchronizer or an asynchronous FIFO bounded at one core period inside the block. The chip needs no timing relation between them.

The core clock's insertion delay is matched to the tensor cores: the mean arrival over every core register and SRAM clock pin of the hierarchy must lie within 30 ps of 595 ps after the ``core_clk`` pin at the slow corner, with a spread of at most 100 ps. The chip should therefore balance the ``core_clk`` pin as a sink that is about 595 ps deep at SS. The Liberty views carry the clock's delays to the registers, so a chip tree built on them sees the same depth.

.. list-table:: Clock arrival in make-signoff-020df53 (the ECO's top)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk``, mean over every register and SRAM clock pin of the hierarchy (flat timing)
     - 610.5 ps, spread 89.2 ps (559.3 to 648.5 ps)
     - not measured
   * - ``core_clk``, mean over the top's own registers (sign-off)
     - 612.1 ps, skew 57.8 ps
     - 358.8 ps
   * - ``core_clk`` at the SRAM clock pins (flat timing)
     - mean 575.6 ps, 44.4 ps ahead of the 1,584 registers that drive them
     - not measured
   * - ``core_clk`` in a tile, from its pin to its registers (sign-off of the tile)
     - 196.6 ps, skew 12.2 ps
     - 112.1 ps
   * - ``fab_clk``, mean over its registers (sign-off)
     - 342.9 ps
     - 201.7 ps

Port budgets
------------

Every port is registered next to its pin. A budget is the time that the outside takes, and it counts from the mean clock arrival at the block's registers, not from the clock pin. For example, at SS the top's core registers clock about 612 ps after an edge at ``core_clk``, and ``xin_data`` must then be stable at its pin within 500 ps of that arrival. Minimum delays are 0 on every port, so the outside may change a signal right at the mean arrival. In the hand-off SDC each port delay is given with ``-reference_pin`` on a register at the mean arrival of that corner.

.. list-table:: Budgets of sse_top
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, input
     - Outside, output
   * - Exchange in
     - ``xin_*``
     - ``core_clk``
     - 500 ps
     - 500 ps (``xin_ready``)
   * - Exchange out
     - ``xout_*``
     - ``core_clk``
     - 450 ps (``xout_ready``)
     - 450 ps
   * - Fabric request
     - ``freq_*``
     - ``fab_clk``
     - 600 ps
     - 600 ps (``freq_ready``)
   * - Fabric result
     - ``fres_*``
     - ``fab_clk``
     - 600 ps (``fres_ready``)
     - 600 ps
   * - Scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``core_clk``, chain 19 on ``fab_clk``
     - 400 ps
     - 400 ps
   * - Resets
     - ``core_rst_n``, ``fab_rst_n``
     - asynchronous
     - bounded at 1 ns to the first synchronizer stage
     -

Inputs are driven in the constraints by a BUFx4 of the kit's RVT library and outputs load 10 fF. The tile's ports have budgets of 400 ps on each side, against the top's registers next to the tile.

.. list-table:: Worst port slack of sse_top in the functional mode, on the hand-off views of the ECO's top (handoff-020df53)
   :header-rows: 1

   * - Interface
     - Setup at SS
     - Hold at FF
   * - Exchange in, inputs
     - 38.6 ps
     - 37.7 ps
   * - Exchange in, ``xin_ready``
     - 158.2 ps
     - 98.4 ps
   * - Exchange out, ``xout_ready``
     - 49.6 ps
     - 45.2 ps
   * - Exchange out, outputs
     - 181.5 ps
     - 68.6 ps
   * - Fabric request, inputs
     - 251.4 ps
     - 24.8 ps
   * - Fabric request, ``freq_ready``
     - 320.3 ps
     - 62.4 ps
   * - Fabric result, ``fres_ready``
     - 247.6 ps
     - 25.8 ps
   * - Fabric result, outputs
     - 399.2 ps
     - 72.3 ps
   * - Scan inputs
     - 117.9 ps
     - 10.0 ps
   * - Scan outputs
     - 118.3 ps
     - 75.7 ps

The hand-off SPEF is sign-off's own extraction, so the hand-off views give sign-off's worst setup and hold slack in both modes at SS, TT and FF, at both levels. ``make handoff`` checks this to 0.01 ps. The router's extraction, which the hand-off carried up to release 1.0, read the top's hold at FF 7.3 ps better than sign-off at an SRAM data input.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low, and either one resets the whole engine. They may be asserted and released in any order, alone or together.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Minimum low time of each reset
     - Four periods of the slower running clock, 5.4 ns in the functional mode
   * - Clocks during reset
     - Both must run
   * - Ports closed after a reset falls
     - Within 6 cycles of each port's own clock
   * - ``freq_ready`` after the later release
     - High within 40 fabric cycles
   * - ``xin_ready`` after reset
     - Low until a run starts

The reset inputs have no timing relation to either clock. In test mode (``test_mode`` at 1) the synchronized resets are held inactive, so a reset input does nothing while scan shifts.

Test
----

In the functional mode ``scan_en`` and ``test_mode`` are held at 0. In the shift mode both are 1, both clocks run at 100 MHz, every clock gate is transparent through its test enable and the resets are held off. No chain mixes the two clocks, so no lockup latches are needed between them.

.. list-table:: Scan chains of the layout in make-signoff-020df53, the same in both grades and in release 1.0
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Flip-flops in each
   * - 0 to 15 (``2k`` and ``2k+1``)
     - Tile ``u_tile_k``
     - ``core_clk``
     - 2,064
   * - 16, 17, 18
     - The top's own registers
     - ``core_clk``
     - 4,561
   * - 19
     - The top's own registers
     - ``fab_clk``
     - 1,225

The longest chain takes 4,561 shift cycles, 45.6 us at 100 MHz. Only the functional and shift modes are constrained and signed off. A capture cycle at speed, with ``test_mode`` at 1 and ``scan_en`` at 0, has no mode of its own and is not timed.

Views and corners
-----------------

``make handoff`` builds the views of both levels from their routed databases into ``build/handoff/LEVEL/``, reads every one back and writes a manifest with the commit, the run and a hash of each file. It needs the routed results and sign-off runs that ``make signoff`` leaves, and stops if one is missing. Each level's results folder and sign-off run are make variables (``HANDOFF_RESULTS_LEVEL`` and ``HANDOFF_SIGNOFF_LEVEL``). The top's default to its ECO, ``build/flow/sse_top/eco1/results`` and ``build/signoff/sse_top_eco1``, and release 1.0's top is ``build/flow/sse_top/layout/results`` with ``build/signoff/sse_top``. The tile's GDS, LEF and timing views are the same files that the top was built and signed off on, and the manifest step checks their hashes against the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corners and modes
   * - ``LEVEL.gds``
     - Layout, the top merged with the tile's GDS. The SRAMs have no GDS and stand as their LEF.
     - 
   * - ``LEVEL.lef``
     - Abstract with pins and blockages
     -
   * - ``LEVEL.v``
     - Netlist of the final layout without supply pins, taps or fillers, for simulation and timing
     -
   * - ``LEVEL.pg.v``
     - Netlist with supply pins and every instance, for layout comparison
     -
   * - ``LEVEL_CORNER.lib``
     - Timing model written with one corner loaded, on sign-off's parasitics, from the constraints without input drivers, with the arcs of both modes
     - slow, typical, fast
   * - ``LEVEL_CORNER.spef``
     - Parasitics of the routed wires, sign-off's own extraction
     - slow, typical, fast
   * - ``LEVEL_MODE_CORNER.sdc``
     - The constraints that sign-off read, in ps and fF, with a ``set_units`` line
     - func and shift at each corner

The corners are SS at 0.63 V and 100 C, TT, and FF. The kit has one set of RC rules, so the three SPEF files of a level hold the same wire values. The SDC files of one mode differ between corners only in the register that the port delays count from, the one nearest the mean arrival at that corner. They are in ps and fF, the units of the kit's Liberty, and begin with ``set_units -time ps -capacitance fF``, so a timer reads them at its default units. Sign-off itself writes its constraints in ns. The hand-off copies hold the same values, and ``make handoff`` checks that written back in ns they give sign-off's files exactly.

Note that the shift mode must be timed with sequential views whose clock gates pass the rising clock while ``SE`` is held at 1. In the kit's own views the falling ``CLK`` to ``GCLK`` arc of each clock gate carries the condition ``(ENA) + (!ENA * SE)``. With ``test_mode`` at 1, OpenSTA then disables the gate's unconditional clock arc, no rising edge passes any clock gate, and in the tile only 113 of 8,309 hold endpoints are timed. Sign-off times with copies of the kit's sequential views in which that condition is removed, and the hand-off read-back uses the same copies. The functional mode is not affected.

The following figures are estimates:

* Paths into and out of the SRAMs, because the kit gives the SRAM a typical view only. The constraints derate it by 10% instead of 5%.
* SRAM power, which is only what the SRAM's Liberty gives, and therefore the IR drop near the SRAMs, for which each SRAM is taken at 3 mW.
* Power from the testbench's workload, which has no cell delays and so no glitch power. The idle ratio leaves the SRAMs out.
* The top's timing model, which leaves out the bounds between ``core_clk`` and ``fab_clk``. It checks ``scan_en`` and ``test_mode``, which reach both domains, against the capturing clock alone, which is tighter.

Sign-off's DRC deck ran on a sample of windows, 319 of the top's 1,591 and 36 of the tile's 81, and found no marker beyond the classes that a stock block has. The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device. The SRAMs have no GDS and stand in both checks as their LEF pins.

Reports
-------

``make handoff`` also gathers, for each level, sign-off's timing reports of both modes at SS and FF, its IR drop logs and DRC markers, the clock reports and the idle-power figures into ``build/handoff/LEVEL/reports/``, with a short ``summary.txt``. The readback adds, for each corner and mode, the worst setup and hold by clock and the port slack by interface, timed on the hand-off views themselves (``build/handoff/LEVEL/readback/``).

.. list-table:: Power of sse_top in make-signoff-020df53 (the ECO's top; standard cells with the routed parasitics, SRAMs left out)
   :header-rows: 1

   * - Corner
     - Workload
     - Idle window
     - Idle ratio (at most 15%)
   * - SS
     - 124.899 mW
     - 8.819 mW
     - 7.06%
   * - TT
     - 154.668 mW
     - 8.713 mW
     - 5.63%
   * - FF
     - 200.868 mW
     - 11.228 mW
     - 5.59%

The twelve SRAMs add about 34.6 mW over the workload and 33.8 mW in the idle window, from their typical view at every corner. Sign-off's own power figure, at TT over the whole workload with the SRAMs and wire parasitics, is 214.1 mW for the top and 14.31 mW for a tile, the tile's from its own testbench's workload.

Speed grade f1100
-----------------

The f1100 grade is the same block with ``core_clk`` at 909 ps at SS (1.1 GHz). It has the 1.0 GHz grade's outline and every pin at the same place on the same layer, checked on both levels' abstracts (``make grade-abstracts``), so a chip can place either grade in the same spot. Every budget above stays as it is, in picoseconds, and only the core clock's period changes. Its views come from ``make handoff GRADE=f1100`` into ``build/handoff_f1100``, held to sign-off's slack in both modes at SS, TT and FF (``handoff-020df53``, within 0.0006 ps), from the sign-off runs of ``make-signoff-020df53``. The figures below are that hand-off's.

.. list-table:: Worst port slack of sse_top_f1100 in the functional mode
   :header-rows: 1

   * - Interface
     - Setup at SS
     - Hold at FF
   * - Exchange in, inputs
     - 31.1 ps
     - 8.1 ps
   * - Exchange in, ``xin_ready``
     - 172.0 ps
     - 68.4 ps
   * - Exchange out, ``xout_ready``
     - 17.7 ps
     - 37.8 ps
   * - Exchange out, outputs
     - 169.7 ps
     - 80.2 ps
   * - Fabric request, inputs
     - 204.9 ps
     - 23.2 ps
   * - Fabric request, ``freq_ready``
     - 402.2 ps
     - 84.0 ps
   * - Fabric result, ``fres_ready``
     - 262.8 ps
     - 38.2 ps
   * - Fabric result, outputs
     - 389.7 ps
     - 77.3 ps
   * - Scan inputs
     - 80.5 ps
     - 6.9 ps
   * - Scan outputs
     - 67.8 ps
     - 75.2 ps

The exchange-in inputs and ``xout_ready`` leave the least setup, since their budgets leave 379 ps and 429 ps at 909 ps. The hold repair of the exchange-in inputs runs on the routed wires in this grade, which leaves them 8.1 ps of hold at FF where the 1.0 GHz grade keeps 37.7 ps, and the scan inputs keep 6.9 ps.

.. list-table:: Clock arrival of sse_top_f1100 at SS
   :header-rows: 1

   * - Point
     - Arrival
   * - Mean over every register and SRAM clock pin of the hierarchy (flat timing)
     - 600.3 ps, spread 84.8 ps (546.7 to 631.5 ps)
   * - SRAM clock pins
     - 559.4 ps, 45.7 ps ahead of the registers that feed them
   * - The top's own registers (sign-off)
     - 602.3 ps, skew 52.7 ps (349.7 ps at FF)
   * - A tile's registers behind its clock pin (sign-off)
     - 199.0 ps, skew 13.1 ps (113.3 ps at FF)
   * - ``fab_clk`` registers (sign-off)
     - 310.2 ps (195.3 ps at FF)

The port budgets count from the mean arrival at the block's registers, as in the 1.0 GHz grade, so at SS the outside sees the top's core registers about 10 ps earlier than in the 1.0 GHz grade. In the grade's first build the top's tree took a stale figure for the tile's insertion, and its registers clocked at 568.6 ps, 44 ps earlier than at 1.0 GHz.

.. list-table:: Power of sse_top_f1100 (standard cells with the routed parasitics, the bench at 0.909 ns, SRAMs left out)
   :header-rows: 1

   * - Corner
     - Workload
     - Idle window
     - Idle ratio (at most 15%)
   * - SS
     - 140.464 mW
     - 9.739 mW
     - 6.93%
   * - TT
     - 171.149 mW
     - 8.683 mW
     - 5.07%
   * - FF
     - 222.005 mW
     - 11.007 mW
     - 4.96%

The SRAMs add about 37.9 mW over the workload and 37.1 mW in the idle window. Sign-off's own power at TT over the whole workload, SRAMs at 3.3 mW each, is 236.4 mW for the top (214.1 mW at 1.0 GHz) and 16.0 mW for a tile (14.3 mW). The static IR drop is 1.19% in the top and 0.36% in the tile.

The top times each tile by the tile's Liberty view. The view's minimum period on ``core_clk`` is 872.9 ps at SS, 625.9 ps at TT and 498.0 ps at FF, so at 909 ps it leaves 36.1 ps at SS. A chip that times through the hierarchy flat on sign-off's parasitics sees the tile about 9 ps better than the view, because the view is written from the flow's own extraction and delay calculation.

Release 1.3
-----------

Release 1.3 changes what the status beat reports, and nothing else that a chip or its software can see outside the status beat. From release 1.3 on, each of the six error fields (``config_rejects``, ``unknown_opcodes``, ``write_rejects``, ``xin_drops``, ``start_rejects`` and ``format_errors``) carries the events since the previous status beat, or since the reset for the first beat after one, saturating at 255, and the count restarts with the beat. Software that polls the status beat therefore adds up the fields of successive beats to follow a running total, and a field at 255 means 255 or more since the previous beat. An event close to the beat's sample edge lands in one of two consecutive beats, never in both and never in neither below saturation, as *Anthracite-SSE interface* (Status sample) gives. The run counters, the configuration fields, every port, pin, outline, timing budget and cycle behaviour, and the tile stay as in release 1.2.

The change is functional ECO 2 on each grade's released top, so the tops of release 1.3 are ECO 1's layouts with the counting logic replaced and every other cell in its place. Their configurations are ``sse_top_eco2`` and ``sse_top_f1100_eco2``. ``make handoff`` takes the tops from ``build/flow/sse_top/eco2/results`` and ``build/flow/sse_top_f1100/eco2/results`` with the sign-off runs of those configurations, and ``make handoff HANDOFF_RELEASE=1.2`` hands off release 1.2 from the ECO 1 layouts.

Both grades' views of release 1.3 come from ``make handoff`` on the ECO 2 layouts and their sign-off runs (run ``handoff-0d95e72``, on the sign-off runs of ``record-eco2-0d95e72``), and every view read back within 0.0005 ps of sign-off's slack at SS, TT and FF in both modes. The layouts are those that ``make-signoff-1d5ee22`` rebuilt from a clean checkout and signed off with the release bars. The tile's views are release 1.2's.

.. list-table:: Worst port slack of the ECO 2 tops in the functional mode, on the hand-off views (ps)
   :header-rows: 1

   * - Interface
     - 1.0 GHz, setup at SS
     - 1.0 GHz, hold at FF
     - f1100, setup at SS
     - f1100, hold at FF
   * - Exchange in, inputs
     - 41.2
     - 36.9
     - 30.8
     - 8.5
   * - Exchange in, ``xin_ready``
     - 155.7
     - 99.4
     - 172.5
     - 67.8
   * - Exchange out, ``xout_ready``
     - 51.4
     - 44.9
     - 16.7
     - 38.7
   * - Exchange out, outputs
     - 178.5
     - 69.0
     - 170.6
     - 79.4
   * - Fabric request, inputs
     - 251.0
     - 25.0
     - 207.8
     - 22.8
   * - Fabric request, ``freq_ready``
     - 326.6
     - 62.2
     - 399.2
     - 84.1
   * - Fabric result, ``fres_ready``
     - 246.9
     - 26.2
     - 264.1
     - 39.5
   * - Fabric result, outputs
     - 400.0
     - 72.0
     - 388.7
     - 76.1
   * - Scan inputs
     - 120.8
     - 10.3
     - 80.1
     - 6.8
   * - Scan outputs
     - 115.4
     - 76.1
     - 68.1
     - 74.4

The ECO changed no port's logic, and the f1100 grade's port slacks stay within 3 ps of release 1.2's in the table above. They move at all because the port budgets count from the register nearest the mean clock arrival, and that mean moves a little as the ECO removes registers. The exchange-in inputs keep 8.5 ps of hold at FF in the f1100 grade (8.1 ps in release 1.2) and the scan inputs 6.8 ps (6.9 ps).

.. list-table:: Clock arrival and power of the ECO 2 tops (sign-off and the idle-power check)
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - f1100
   * - Mean arrival over every register and SRAM clock pin of the hierarchy (flat timing, SS)
     - 609.6 ps, spread 89.4 ps
     - 600.1 ps, spread 84.8 ps
   * - The top's own registers (sign-off, SS and FF)
     - 610.2 ps and 357.6 ps, skew 59.1 ps at SS
     - 601.8 ps and 349.5 ps, skew 52.7 ps at SS
   * - ``fab_clk`` registers (sign-off, SS and FF)
     - 342.2 ps and 201.4 ps
     - 310.2 ps and 195.3 ps
   * - Standard cells over the workload, SS, TT and FF
     - 124.837, 154.583 and 200.760 mW
     - 140.488, 171.172 and 222.038 mW
   * - Standard cells in the idle window, SS, TT and FF
     - 8.774, 8.647 and 11.144 mW
     - 9.685, 8.609 and 10.912 mW
   * - Idle ratio (at most 15%), SS, TT and FF
     - 7.03%, 5.59% and 5.55%
     - 6.89%, 5.03% and 4.91%
   * - Sign-off's power at TT over the workload, SRAMs included
     - 214.1 mW
     - 236.3 mW
   * - Static IR drop of the top
     - 1.20% (VSS)
     - 1.20% (VSS)

The ECO removes 43 registers and the logic of five counters from the top, and its power falls by under 0.1 mW in sign-off's figure at both grades.

Open items
----------

Both levels of both grades are signed off in release 1.3. These points are thin or rest on estimates, and are recorded with the releases (*Release 1.1*, *Release 1.2*, *Release 1.3*):

* Hold at FF in the top is +8.4 ps in sign-off (in release 1.3 on the scan link from an increment register that ECO 2 added to the next flop of its chain, at 8.4 ps as well). The SRAM inputs keep 13.5 ps or more in release 1.3 (13.4 ps since ECO 1, +0.2 ps in release 1.0), on an SRAM view that is typical only.
* The exchange-in registers are clocked within 12.2 ps of the register that the port budgets count from, at SS and FF (``make eco-timing``). Their inputs keep 38.6 ps of setup at SS, after hold buffers that the repair before routing added on estimated wires.
* The tile's timing model has no mode of its own, and the top's leaves out the clock-to-clock bounds, as above.
* The core clock's arrival through the hierarchy is measured at SS only.
* In the f1100 grade the exchange-in inputs keep 8.5 ps of hold at FF and the scan inputs 6.8 ps, and the top's hold at FF is +6.8 ps in release 1.3 (8.1, 6.9 and 6.9 ps in release 1.2). ``xout_ready`` keeps 16.7 ps of setup at SS (17.7 ps).
* An event within the status sample's window lands in one of two consecutive beats, never in both and never in neither below saturation, but which of the two depends on the phase between the clocks (*Anthracite-SSE interface*, Status sample).
