Top placement on the routed tile's views
========================================

Run ``top-place-1`` took the top of commit ``e42ae9e`` (49,484 cells of its own, 14,658 of them registers, 68 clock gates) through floorplan, power grid, scan swap, global placement, scan stitching and detailed placement with the stages of ``make top-place``, on the views that the tile's own flow had built. The tiles are the routed tile's own LEF and Liberty views at each corner. The SRAMs have a typical view only, with the 10% derate of the constraints, so every figure that passes through an SRAM is an estimate. Timing is at SS with ideal clocks, the 30 ps (core) and 40 ps (fabric) setup uncertainty, 5% OCV on cells and nets, and the scan flops in place. The top's flow had no clock tree yet. The whole placement ran in about two minutes, so CI then ran the top's early sign-off check on the placed DEF. CI now checks the top early on its synthesized netlist.

The die is 360.8 x 425.5 um. The routed tile (80.4 x 88.6 um) sits at a pitch of 92.016 um with 11.6 um channels, and cells, taps and macros fill 67% of the core.

Timing
------

Slack is in ps, functional mode (``scan_en`` and ``test_mode`` at 0), as sign-off times it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - core_clk WNS
     - core_clk TNS (ns)
     - fab_clk WNS
     - Hold (SS)
   * - Trial (abstract of the placed tile, older RTL)
     - detailed placement
     - -484
     - -9.07
     - +39
     - +27
   * - 1 (one region per text buffer)
     - detailed placement
     - -246
     - -13.4
     - -154
     - +21
   * - 2 (``top-place-2``, text regions per SRAM pair)
     - global placement
     - -201
     - -3.6
     - +241
     -
   * - 2
     - detailed placement
     - -266
     - -19.8
     - +149
     - +21
   * - 2
     - global route wires
     - -175
     - -15.7
     - +131
     -

The targets for this step were -50 ps on core_clk and -67 ps on fab_clk. The fabric clock meets them, the core clock does not. Between global placement and detailed placement the core loses 65 ps and 16 ns of TNS in the scan-stitching stage, where the slew repair strings small RVT buffers (60 to 90 ps each) along the long wires of the band. Timing repair, which the top's flow does not run before the tree, is expected to resize these. In the flow's own mode, where ``scan_en`` is left free and shift paths are timed at 1 GHz, the worst path is ``scan_en`` to the tiles' ``scan_en`` pins (-494 ps). That path only shifts at 10 ns.

Fix in the floorplan
--------------------

In run 1 each text buffer had one region made of its north and south pair channels, and the placer split the logic of one SRAM pair between them. The word register of the south pair ended up in the north channel, behind its read select in the south, and paths ran 150 um up and down the band in one cycle:

::

   g_text[1].u_text_buffer.capture_sram[0]  (270, 254) -> ... AO32 (263, 101) -> ...
       g_text[1].u_text_buffer.g_word[1].g_beat[3].held[22]  (262, 291)      -121.0
   u_pass_sequencer.u_image_delay.stage[3][19]  (217, 213) -> ...
       g_text[0].u_text_buffer.text_out[40]  (93, 143)                         -229.9

Run 2 gives each pair's word registers and feed windows (``g_word[p]``, ``g_window_pair[p]``) a region in its own channel and leaves the shared controls and the feed register to the placer. These paths improved to -23 ps and -79 ps.

Paths that need the RTL
-----------------------

1. Exchange-out beats, 224 endpoints, worst -266 ps. The path starts at ``u_run_control.full[1]`` or ``forward_needed[0]`` (about 310, 221 um), runs through the forward-beat select of text buffer A in its channel (x = 80 to 97 um) and of buffer B (265, 325 um), and ends at ``u_exchange_out.queue_data[0..3][*]`` (320 to 345, 230 to 237 um). It has 22 to 26 cells, half of them buffers, on about 500 um of wire. Each buffer's 64-bit ``forward_beat`` crosses the band in the same cycle as the queue's header-or-beat push, and synthesis moved that select to the data's source. A beat register at the exchange-out end, loaded on ``beat_take``, with the queue's room check counting the beat in flight, would fix it.
2. Configuration into run control, 9 endpoints, worst -166 ps. ``u_request.u_decoder.cfg_dim[3]`` at the west end (38, 205 um) to ``u_run_control.xin_drops[0..7]`` (248 to 289, 211 to 217 um), 27 to 28 cells over 220 to 258 um. The length check of exchange in against D and the drop counter run in one cycle. ``cfg_dim`` is static during a run, so a registered copy of the derived length at run control would fix it. Also ``cfg_blocks_to_score[0]`` to ``u_run_control.run_active`` (-149 ps, 22 cells over 5 um) is pure logic depth. A registered last-block flag, computed a cycle ahead, would fix it.
3. Text feed select, 10 endpoints, worst -79 ps. ``u_pass_sequencer.u_image_delay.stage[3][18..19]`` (213, 217 um) to ``g_text[b].u_text_buffer.text_out[*]``, 13 to 15 cells. The lane index (step x lanes + offset) is added and decoded in the cycle that selects the chunk and pair across the windows in both channels. If the index came from the delay line's previous stage and the decoded selects were registered in ``sse_text_buffer``, it would fix this.
4. Epilogue stages, worst -60 ps, all within 40 um. These are ``u_value_23.stage[19]`` to ``u_gradient.high_product`` (22 cells), ``u_fit_eval.u_u_7.stage[5]`` to the ``low_product`` registers of ``u_sigmoid_mul_u`` and ``u_loss_mul_u`` (-44 and -36 ps, 24 to 27 cells), and the normalization of ``u_temperature_gradient.u_add`` (-27 ps, 29 cells). They lie within reach of timing repair. If repair falls short, the multiplier's product stage needs a split.

In run 1, ``freq_ready`` missed by 154 ps. ``u_reset_ctrl.fab_open_q`` (west) feeds ``freq_ready`` at the west edge and ``fres_valid`` at the east edge through one shared inverter, which was placed at the east end. Run 2 put it elsewhere and met by 149 ps. A copy of the register for each port side would make this hold in every placement.

Congestion
----------

The global route after detailed placement ends with no overflow after five extra rounds (the first routes overflowed 12,074 tracks on 5,037 edges). The tightest spot is 121% of what detailed routing can fill, at (92.3, 238.3) um, where text buffer A's channel opens onto the central strip. 0.7% of the die is above 100%. Usage by layer is M2 8%, M3 16%, M4 18%, M5 11%, M6 12% and M7 7%, with 1.28 m of wire.

Not run
-------

Timing repair, the clock tree, hold at FF, detailed routing and the whole sign-off were not run. The early sign-off check on the placed DEF passes (lock, placement taps, exceptions, constrained, sdc).
