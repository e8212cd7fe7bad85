First synthesis and the choice of TEXT_ROWS
===========================================

Run ``synth-1`` synthesized both levels from commit ``9109b34`` with ``make DESIGN=sse_tile synth`` and ``make DESIGN=sse_top synth`` at the slow corner, LVT, RVT and SLVT allowed, registers kept by name. The top was synthesized with the tile as a black box, so its count is the top's own logic and the twelve SRAMs. The counts at TEXT_ROWS = 3 and 5 came from the same script on copies of the package with the parameter edited, one commit earlier (``267b4a9``), whose tile RTL is the same.

.. list-table::
   :header-rows: 1

   * - Level
     - TEXT_ROWS
     - Cells
     - Registers
     - Cell area (um2)
   * - sse_tile
     - 3
     - 18,549
     - 3,298
     - 2,649.8
   * - sse_tile
     - 4
     - 23,881
     - 4,128
     - 3,390.0
   * - sse_tile
     - 5
     - 29,641
     - 5,027
     - 4,213.0
   * - sse_top (own logic)
     - 4
     - 56,693
     - 14,412
     - 41,622.6 (33,023 of it SRAMs)

TEXT_ROWS stays at 4, the count nearest the tile's estimate of 26,000 cells (2,119 below it, against 3,641 above at 5). At 4 a block of D = 512 takes 8,192 cycles, the specification's goal.

The top's own logic is 3.3 times the plan's estimate of 17,000 cells and above the 51,000 that sign-off's size check then allowed (1.5 times the planned 34,000, later corrected to 50,000). The registers that keep their names show where most of it goes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - Epilogue (six FP32 multipliers, eight FP32 adders, the fit tables and the values carried alongside)
     - 5,392
   * - Result crossing FIFO (16 x 130 bits) and status path
     - 2,253
   * - Request crossing FIFO (8 x 130 bits) and decoder
     - 1,615
   * - Image channels (two)
     - 1,342
   * - Text buffer channels (two)
     - 1,202
   * - Per-tile port registers (eight)
     - 1,104
   * - Drain queue and merge
     - 602
   * - Exchange out, spine, sequencer, exchange in, run control, reset controller
     - 907

Synthesis flattens the combinational cells, so their split is not in the report. A synthesis of the epilogue alone gave 26,649 cells, about half of the top. The plan's estimate did not count an FP32 datapath of this width: every derivative needs the conversion, two multiplies and an add for the logit, two quadratics of two multiplies and two adds each, and one multiply and three accumulating adds, all at one element a cycle.

Timing was not judged here, because synthesis estimates wires by fan-out only. Scan and the clock tree were not judged either.
