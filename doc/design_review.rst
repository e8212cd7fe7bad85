Anthracite-SSE design review
============================

The architecture was reviewed against the requirements before any design work, and the design plan was reviewed again once it was written. Every finding comes with a concrete failing case, and every fix is now in *Anthracite-SSE design plan* and *Anthracite-SSE interface*. Testbench runs and flow runs marked planned do not exist yet.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - At TEXT_ROWS = 5 a tile needs 80 bits of text a cycle but the text path carried 64. A pass took 320 cycles and a block 8,320, slower than with four rows. At TEXT_ROWS = 3 the last text group holds a single row.
     - High
     - The text path carries ``16 x TEXT_ROWS`` bits a cycle on a ``64 x ceil(TEXT_ROWS / 4)`` bit bus, and the feeder reads two words when a text group crosses a row quad. A block is ``2 x ceil(64 / TEXT_ROWS)`` passes, and units of missing rows are masked and never drained.
     - tr3_tr5 with the block time printed at 3 and 5 rows, and workload at 4 rows (planned)
   * - A2
     - At TEXT_ROWS = 5 and D = 256 a pass of 128 cycles makes 160 sums. When the next pass loaded the shadow registers 32 sums were still waiting, so some were lost and others read twice. A held result stream did the same at any D.
     - High
     - The sequencer holds the array at the end of a pass until every sum of the previous pass has been drained.
     - d8_backpressure (D = 8 and D = 256, result stream held at random), and the D = 256 case of tr3_tr5 (planned)
   * - A3
     - At D = 100 a text block of 800 data beats does not fill whole 8-element chunks (832 would be needed), and a pass of 50 cycles breaks the four-cycle buffer swap. An odd D gives half cycles.
     - High
     - D is a multiple of 8 from 8 to 512. The decoder rejects any other value and counts it in ``config_rejects``.
     - errors, with D = 100 rejected and a block then scored at the previous D (planned)
   * - A4
     - Each side was reset from a synchronized copy of the other's reset. A core reset left ``freq_ready`` high for two or three fabric cycles, so beats were taken and lost, and ``fres_valid`` fell without a handshake. Releasing ``fab_rst_n`` alone could open ``freq_ready`` while the core was still in reset.
     - High
     - Either reset resets the whole engine. Ports close before any logic behind them is reset and open only after both domains have left reset, by the reset state machine of each domain (see P3). The interface gives the minimum reset length and how a packet is cut.
     - resets: each reset alone and both together, in mid-traffic, across each cycle of a crossing transfer, from a random start state, with every port accessed in the first cycle after release (planned)
   * - A5
     - With only valid, ready and data, a receiver reset in mid-block took a data beat for the next header, and every later block stayed misaligned. An unknown opcode did the same to the request stream.
     - High
     - Every link frames packets with ``_last``, and since P1 also with ``_first``. A receiver leaving reset or meeting an unknown opcode discards beats up to the next packet boundary.
     - link_resets (reset in mid-block on exchange in and in mid-packet on fabric requests), errors (unknown opcode, then a full packet) (planned)
   * - A6
     - Each image SRAM serves four tiles in turn, so tile k receives its image ``k mod 4`` cycles after tile 0, while the text reached all tiles at once. Two four-cycle buffer halves tolerate a gap of one cycle, so tiles 2, 3, 6 and 7 read text from the wrong half.
     - High
     - The band delays the ``txt_`` and ``ctl_`` inputs of tile k by ``k mod 4`` cycles, and the interface states each tile's timing.
     - workload, with random data and every sum of all eight tiles checked against the model (planned)
   * - A7
     - The enable register and the drain sat behind the tile's own root gate. After idling the array never restarted, and the last pass of a run was never drained.
     - High
     - The enable register, the drain logic and the ``res_`` port registers sit on an ungated branch ahead of the gate, which stays open until the last pass has drained. The branch is balanced with the rest of the tree.
     - idle_gate (idle window between blocks and at run end, all sums and summary beats checked) (planned), clock tree script on the routed top for insertion and skew (planned)
   * - A8
     - Exchange in at the west end wrote 256-bit words into text buffer B at the east end, exchange out at the east end read buffer A at the west end, and image writes crossed to the middle. That made three 256-bit buses along an already congested band.
     - Medium
     - Only beats run along the band. Words are built and split in the channel of each SRAM pair.
     - First placement of the top, with its global-route congestion map (planned)
   * - A9
     - At SS an LVT scan flop costs 69 to 90 ps from clock to output and about 25 ps of setup, and the clock varies by 15 to 30 ps. A stage holds about 780 ps of logic, not the 850 ps first planned.
     - Medium
     - The plan budgets about 780 ps a stage with LVT flops and 750 ps with RVT flops.
     - First placement, with the worst register file read and accumulator paths at the slow corner (planned)
   * - A10
     - Scan flops add about 330 um2 to a tile and the tree and repair 8 to 24%, so the first tile core of 5,700 um2 would end at 61 to 70% utilization.
     - Low
     - The tile outline comes from the routed area at 58%, and the top outline is fixed once the first tile is routed.
     - Utilization script on the first routed tile (planned)
   * - A11
     - The top's feeders, port registers, crossing FIFOs and FP32 epilogue may reach 20,000 to 30,000 cells against the 17,000 estimate. Each of the 3,192 SRAM inputs needs 50 ps of hold that the fast flops do not give, and buffer chains could add 6,000 to 16,000 cells. The cell limit had been read as a bound on synthesis.
     - Medium
     - The top's planned size follows its first synthesis. The limit is the planned size and stays at twice the estimate, so it is not changed. SRAM clock pins are balanced about 50 ps ahead of the registers that drive them, inside the skew window.
     - First synthesis of the top for its cell count, clock tree script, hold at FF in the first routed top (planned)

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A receiver leaving reset discarded beats up to and including the next ``_last``. It therefore also threw away the first good packet after the reset, and a ring run waiting for that block hung.
     - High
     - The first beat of every packet on every link carries ``_first``. A receiver leaving reset discards only the beats before the next ``_first``.
     - link_resets (first packet after each reset accepted on every link), resets (planned)
   * - P2
     - A packet cut by its sender's reset has no ``_last``. The receiver joined it to the next packet and scored the result.
     - High
     - A receiver that sees ``_first`` inside a packet drops the partial packet and starts the new one. The result stream is framed the same way for its receiver.
     - link_resets (resets in mid-packet on each link, the cut packet dropped and the next one accepted) (planned)
   * - P3
     - The ports were closed asynchronously. With ``core_rst_n`` falling 10 ps before a ``fab_clk`` edge, ``freq_ready`` and ``fres_valid`` dropped at once, and the live fabric neighbour could go metastable.
     - High
     - Each reset request is synchronized into each port's clock, and ready and valid drop from registers of that clock. The logic behind is reset only after every port has closed, and a short request is held by the state machine.
     - resets, with the assertion swept over consecutive cycles of a crossing transfer and every port checked to change only on its own clock edge (planned)
   * - P4
     - Exchange in could accept a block meant for the next run before that run's D was configured, and the block was then framed against the old D.
     - High
     - ``xin_ready`` is low unless a run is active and fewer than ``blocks_to_score`` blocks have been accepted. A configure packet is rejected during a run, so D changes only between runs.
     - errors (a block offered before a run and after the last block is not taken, configure during a run rejected) (planned)
   * - P5
     - A synchronous reset did not reach the tile registers behind a closed root gate, which kept their random state after reset.
     - High
     - The root gates of the tiles, feeders and epilogue are forced open while reset is asserted and stay open until the reset has passed every registered stage. These cycles lie inside ``RESET_HOLD_CYCLES``, for which the reset state machine holds each domain in reset.
     - resets from a random start state, and the four-state simulation of the reset (planned)
