First synthesis of the f1100 grade
==================================

Run ``synth-f1100-32df7ac`` synthesized both levels of the f1100 grade from commit ``32df7ac`` with ``make tile-place GRADE=f1100`` and ``make top-synth GRADE=f1100``, at the slow corner with LVT, RVT and SLVT allowed and registers kept by name, exactly as the 1.0 GHz grade. The only difference is the core clock's period, which the constraints take from ``GRADE`` (909 ps). The top was synthesized with the tile as a black box, so its count is the top's own logic and the twelve SRAMs. The 1.0 GHz figures are those of ``make-signoff-ce6e238``.

Cells and timing
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Period
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated slack
     - SLVT share
   * - sse_tile
     - 1,000 ps
     - 24,048
     - 4,128
     - 3,414.1
     - +4 ps
     - 3.3%
   * - sse_tile
     - 909 ps
     - 24,131
     - 4,128
     - 3,423.0
     - +1 ps
     - 5.0%
   * - sse_top (own logic)
     - 1,000 ps
     - 50,780
     - 14,908
     - 41,110.6
     - -40 ps
     - 7.4%
   * - sse_top (own logic)
     - 909 ps
     - 50,792
     - 14,908
     - 41,098.1
     - -107 ps with ideal clocks, -8 ps with the trees
     - 5.6%

At 909 ps synthesis spent almost no area: 0.3% more in the tile and none in the top. SLVT went up in the tile and down in the top, and stayed far below the 25% cap at both levels (5.1% over the whole design). The estimate's worst paths by class were:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Worst path
     - Slack (estimate)
   * - sse_tile
     - dot unit, sign into the pair sum
     - ``g_row[2].g_column[2].u_unit.sign[0]`` to ``pair_sum[9]``
     - +0.7 ps
   * - sse_tile
     - sequencer into the shadow sums
     - ``u_sequencer.sum_first`` to ``g_row[0].g_column[1].u_unit.shadow_sum[47]``
     - +0.8 ps
   * - sse_tile
     - result ports
     - ``res_sum[28]`` register to its port
     - +51.3 ps
   * - sse_top
     - tile scan outputs to the top's scan ports
     - ``u_tile_1/scan_out[0]`` to ``scan_out[2]``
     - -2.4 ps
   * - sse_top
     - epilogue, fit evaluation
     - ``u_epilogue.u_fit_eval.u_sigmoid_add_b.y[0]`` to ``u_sigmoid_mul_u.low_product[27]``
     - -1.5 ps
   * - sse_top
     - epilogue, loss add
     - ``u_epilogue.combine_step[2]`` to ``u_loss.u_add.aligned_1[3]``
     - +1.7 ps
   * - sse_top
     - exchange out, ``xout_ready`` into the queue
     - ``xout_ready`` to ``u_exchange_out.queue_first[3]``
     - +73.1 ps

Power on the synthesized netlists
---------------------------------

The idle-power check ran the top's ``workload`` at a core period of 0.909 ns on the synthesized netlists of both levels (``make idle-power GRADE=f1100 IDLE_POWER_TILE_NETLIST=build/flow/sse_tile_f1100/results/1_synth.v``), before any layout. The netlists carry no wires, so the figures hold cell pins only and are lower than on the routed layout. Standard-cell power in mW, the SRAMs left out:

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle
     - Full load
     - Idle against full load
   * - SS
     - 4.810
     - 102.899
     - 4.67%
   * - TT
     - 3.804
     - 127.355
     - 2.99%
   * - FF
     - 4.666
     - 166.436
     - 2.80%

The SLVT cells that synthesis chose leave the idle ratio far below the limit of 15%, so nothing in synthesis was changed for power. Every cell pin was annotated from the simulation (1,047,591 pins).

Benches at the grade's clock ratio
----------------------------------

On RTL, the grade's configurations ran their benches at 0.909 ns against the 1.333 ns fabric clock: ``sse_top_f1100`` passed 16 of 16 items of sign-off's bench group with a block time of 8,192 cycles, and ``sse_tile_f1100`` 7 of 7. ``make reset-sweeps GRADE=f1100`` passed every run: 295 cases over a cut image write, 5,007 over a cut result packet in three parts, and ``cut_requests``.

Found on the way
----------------

The idle-power check first stopped on the synthesized tile with no model for ``DFFHQNx2_ASAP7_75t_R``. Its list of cells read instance names as escaped or plain words, and synthesis leaves names with ``$`` unescaped. The check now reads those too (commit ``94df7c1``), and the run above used it.
