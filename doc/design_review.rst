Anthracite-SSE design review
============================

The architecture was reviewed against the requirements before any design work, and the design plan was reviewed again once it was written. Later runs found further faults, which are listed here in the same way. The plan's section on the speed grade f1100 had a review of its own. Every finding comes with a concrete failing case. Every fix is in *Anthracite-SSE design plan* and *Anthracite-SSE interface*.

The last column names the testbench run (the ``+test`` name of ``tb/bench.mk``), the flow run from the table of runs, or the check that covers the case. Runs are described in *Anthracite-SSE verification plan*. A case is marked covered only where that run drives it in full and checks the outcome.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - At TEXT_ROWS = 5 a tile needs 80 bits of text a cycle but the text path carried 64. A pass took 320 cycles and a block 8,320, slower than with four rows. At TEXT_ROWS = 3 the last text group holds a single row.
     - High
     - The text path carries ``16 x TEXT_ROWS`` bits a cycle on a ``64 x ceil(TEXT_ROWS / 4)`` bit bus, and the feeder reads two words when a text group crosses a row quad. A block is ``2 x ceil(64 / TEXT_ROWS)`` passes, and units of missing rows are masked and never drained.
     - Covered. ``text_rows`` at TEXT_ROWS = 3 and 5 (``bench-text-rows``) scores two blocks at D = 512 with every result beat checked against the model and prints the block time (11,264 and 6,656 cycles at commit e42ae9e). ``workload`` does the same at 4 rows (8,192). The runs at 3 and 5 are the project's own and are not part of sign-off's bench.
   * - A2
     - At TEXT_ROWS = 5 and D = 256 a pass of 128 cycles makes 160 sums. When the next pass loaded the shadow registers 32 sums were still waiting, so some were lost and others read twice. A held result stream did the same at any D.
     - High
     - The sequencer holds the array at the end of a pass until every sum of the previous pass has been drained.
     - Covered. ``rates`` scores blocks at D = 8 and D = 256 with ``fres_ready`` low for random stretches of up to 300 fabric cycles. ``text_rows`` at TEXT_ROWS = 5 scores a block at D = 256 with stretches of up to 200. Every result beat is checked against the model.
   * - A3
     - At D = 100 a text block of 800 data beats does not fill whole 8-element chunks (832 would be needed), and a pass of 50 cycles breaks the four-cycle buffer swap. An odd D gives half cycles.
     - High
     - D is a multiple of 8 from 8 to 512. The decoder rejects any other value and counts it in ``config_rejects``.
     - Covered. ``requests`` sends D = 100, 0 and 520, checks the status beat (three rejections, configuration unchanged), then scores a block at the D = 8 configured before.
   * - A4
     - Each side was reset from a synchronized copy of the other's reset. A core reset left ``freq_ready`` high for two or three fabric cycles, so beats were taken and lost, and ``fres_valid`` fell without a handshake. Releasing ``fab_rst_n`` alone could open ``freq_ready`` while the core was still in reset.
     - High
     - Either reset resets the whole engine. Ports close before any logic behind them is reset and open only after both domains have left reset, by the reset state machine of each domain (see P3). The interface gives the minimum reset length and how a packet is cut.
     - Covered. ``reset_core``, ``reset_fabric`` and ``reset_both`` assert each reset alone and both together at the minimum length with a packet open on all four links. ``reset_sweep`` moves the assertion across a status request and its answer. Both ``random_start`` runs start every register at random and apply one reset alone. In every run the ports must be closed within 6 edges of their own clock, stay closed until the release, and ``freq_ready`` must rise within 40 fabric cycles. A status request waiting at the port is taken in the first open cycle and must show every value after reset.
   * - A5
     - With only valid, ready and data, a receiver reset in mid-block took a data beat for the next header, and every later block stayed misaligned. An unknown opcode did the same to the request stream.
     - High
     - Every link frames packets with ``_last``, and since P1 also with ``_first``. A receiver leaving reset or meeting an unknown opcode discards beats up to the next packet boundary.
     - Covered. ``reset_core``, ``reset_fabric`` and ``reset_both`` reset the engine inside a block on exchange in and inside an image write on fabric requests, with the tails still offered. The next block is scored and the status answered, both checked. ``requests`` sends an unknown opcode whose later beats carry configure and start opcodes, then a configure that the status must show.
   * - A6
     - Each image SRAM serves four tiles in turn, so tile k receives its image ``k mod 4`` cycles after tile 0, while the text reached all tiles at once. Two four-cycle buffer halves tolerate a gap of one cycle, so tiles 2, 3, 6 and 7 read text from the wrong half.
     - High
     - The band delays the ``txt_`` and ``ctl_`` inputs of tile k by ``k mod 4`` cycles, and the interface states each tile's timing.
     - Covered. ``workload`` scores five blocks of random data at D = 512, and every derivative and summary beat, which depend on the sums of all eight tiles, is compared bit for bit with the model. Every other run checks the same way at other D.
   * - A7
     - The enable register and the drain sat behind the tile's own root gate. After idling the array never restarted, and the last pass of a run was never drained.
     - High
     - The enable register, the drain logic and the ``res_`` port registers sit on an ungated branch ahead of the gate, which stays open until the last pass has drained. The branch is balanced with the rest of the tree.
     - Restart and final drain covered: ``values`` idles 1,500 cycles between blocks and after a run end, ``workload`` has a 2,000-cycle idle window before its last block, and every result beat after each idle is checked. That the gate really closes is not observed by any bench (the mutant of the root gate's enable stuck at 1 survives), but the idle power of 7.06% of full load at SS shows it (``idle-power-78f4555``). Flat timing of the routed top balances the ungated branch with the rest, with a mean arrival of 610.5 ps and a spread of 85.3 ps (``make-signoff-079eb49``).
   * - A8
     - Exchange in at the west end wrote 256-bit words into text buffer B at the east end, exchange out at the east end read buffer A at the west end, and image writes crossed to the middle. That made three 256-bit buses along an already congested band.
     - Medium
     - Only beats run along the band. Words are built and split in the channel of each SRAM pair.
     - The placement trial (``top-place-trial``) found two 256-bit paths still across the band (R1). They were removed in commit e42ae9e. The congestion of the top with that RTL is recorded in *Top placement on the routed tile's views* (Congestion), and the routed top of ``make-signoff-079eb49`` has no global-route overflow.
   * - A9
     - At SS an LVT scan flop costs 69 to 90 ps from clock to output and about 25 ps of setup, and the clock varies by 15 to 30 ps. A stage holds about 780 ps of logic, not the 850 ps first planned.
     - Medium
     - The plan budgets about 780 ps a stage with LVT flops and 750 ps with RVT flops.
     - Tile covered at placement: +42.5 ps at SS with ideal clocks (``ci-a516327``). Synthesis puts its latest path into the accumulator's pair sum. The top missed by 484 ps in ``top-place-trial`` (R1) and by 266 ps in ``top-place-2`` (R4). The routed top meets setup at SS by +37.0 ps (``make-signoff-079eb49``).
   * - A10
     - Scan flops add about 330 um2 to a tile and the tree and repair 8 to 24%, so the first tile core of 5,700 um2 would end at 61 to 70% utilization.
     - Low
     - The tile outline comes from the routed area at 58%, and the top outline is fixed once the first tile is routed.
     - Placed tile at 59.6% of the free core (``ci-a516327``), routed tile at 57.8% (``tile-signoff-9574bf0``).
   * - A11
     - The top's feeders, port registers, crossing FIFOs and FP32 epilogue may reach 20,000 to 30,000 cells against the 17,000 estimate. Each of the 3,192 SRAM inputs needs 50 ps of hold that the fast flops do not give, and buffer chains could add 6,000 to 16,000 cells. The cell limit had been read as a bound on synthesis.
     - Medium
     - The top's planned size follows its first synthesis. The limit is the planned size and stays at twice the estimate, so it is not changed. SRAM clock pins are balanced about 50 ps ahead of the registers that drive them, inside the skew window.
     - Size: ``synth-1`` measured 56,693 cells, far above the range feared here (R3). Hold at FF on the SRAM inputs is measured by ``scripts/sram_timing.tcl`` (R8), and it is met in ``make-signoff-079eb49`` by +0.2 ps, at an SRAM data input. The clock through the hierarchy is covered under R6.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A receiver leaving reset discarded beats up to and including the next ``_last``. It therefore also threw away the first good packet after the reset, and a ring run waiting for that block hung.
     - High
     - The first beat of every packet on every link carries ``_first``. A receiver leaving reset discards only the beats before the next ``_first``.
     - Covered. After every reset in ``reset_core``, ``reset_fabric``, ``reset_both``, ``reset_sweep`` and ``random_start`` the first request packet (a status request) is answered and checked. In the first three the complete block behind the cut one is scored, and the first result and exchange out packets after the reset are checked in full.
   * - P2
     - A packet cut by its sender's reset has no ``_last``. The receiver joined it to the next packet and scored the result.
     - High
     - A receiver that sees ``_first`` inside a packet drops the partial packet and starts the new one. The result stream is framed the same way for its receiver.
     - Exchange in covered: ``requests`` sends a block cut by a new ``_first``, which must be dropped and counted in ``xin_drops`` while the next block is scored. Result stream covered: after each reset the next result packet must start with ``fres_first``. Fabric requests covered: ``requests`` cuts an image write, an image write header, an unknown opcode, a configure header and a status header by the next packet's ``_first`` (R5).
   * - P3
     - The ports were closed asynchronously. With ``core_rst_n`` falling 10 ps before a ``fab_clk`` edge, ``freq_ready`` and ``fres_valid`` dropped at once, and the live fabric neighbour could go metastable.
     - High
     - Each reset request is synchronized into each port's clock, and ready and valid drop from registers of that clock. The logic behind is reset only after every port has closed, and a short request is held by the state machine.
     - Covered. ``reset_sweep`` moves each of the three reset kinds over 28 offsets a third of the slower clock period apart, across a status request and its answer, and fails unless some answers were out and some still in flight (33 and 51 at commit e42ae9e). It then asserts a second reset while the engine leaves the first, and overlapping resets released in either order. ``reset_sweep_write`` and ``reset_sweep_result`` move five reset kinds at the minimum length over an image write in the request crossing and a result packet in the result crossing, every offset a third of a fabric cycle apart over the write and every core cycle of the result packet (``bench-reset-sweeps``, outside sign-off). Every run fails when a port changes between edges of its own clock.
   * - P4
     - Exchange in could accept a block meant for the next run before that run's D was configured, and the block was then framed against the old D.
     - High
     - ``xin_ready`` is low unless a run is active and fewer than ``blocks_to_score`` blocks have been accepted. A configure packet is rejected during a run, so D changes only between runs.
     - Covered. ``requests`` offers a block before the run and after a rejected start and fails if it is taken, and sends configure, image write and start during a run, each rejected and counted. ``forward`` offers a block beyond the run's count. Every run fails on ``xin_ready`` high outside a run.
   * - P5
     - A synchronous reset did not reach the tile registers behind a closed root gate, which kept their random state after reset.
     - High
     - The root gates of the tiles, feeders and epilogue are forced open while reset is asserted and stay open until the reset has passed every registered stage. These cycles lie inside ``RESET_HOLD_CYCLES``, for which the reset state machine holds each domain in reset.
     - ``random_start`` covers it in two-state simulation: every register starts at random, one reset alone at the minimum length follows, and the runs after it are checked bit for bit. The four-state simulation (``make four-state``) leaves no control output unknown after reset, in ``make-signoff-079eb49``.

Findings from runs
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``top-place-trial``: the status request crossed about 310 um of band from the decoder at the west end to the result FIFO at the east end in one cycle (-484 ps at SS). Each text buffer selected the 256-bit read data of four SRAMs, two in each SRAM row, into one register across the central strip (-52 to -684 ps by placement). The image write word also ran along the band at 256 bits.
     - High
     - Commit e42ae9e. The status request and its answer pass register stages each way along the band. Each SRAM pair's read data is registered in its own channel, and only 64-bit chunks and beats leave it. Image writes travel as 128-bit beats and are assembled in the image channel. The exchange paths to the far buffer are registered. The feed latency grew from 6 to 8 cycles and the block time stayed at 8,192.
     - Function covered: the eleven runs of ``tb/bench.mk`` pass at e42ae9e, ``workload`` with 8,192 cycles a block. Placed timing of the top with this RTL gave -266 ps in ``top-place-2``, which led to R4.
   * - R2
     - ``top-place-trial``: the chains were stitched from near the tiles' south edges while the top's scan ports sit on the west and east edges, so ``scan_out[16]`` missed by 223 ps and ``scan_in[18]`` by 147 ps at SS.
     - Medium
     - Commit 9574bf0. The top's scan inputs are on the west edge and its outputs on the east, and each chain runs from west to east through a band of its clock's flops, the bands taken in the order of the scan inputs.
     - Shift mode met at SS by +629.0 ps in ``flat-top-signoff-1``, and both modes met in ``make-signoff-079eb49``.
   * - R3
     - ``synth-1``: the top's own logic came to 56,693 cells, 3.3 times the 17,000 estimate and above the 51,000 that sign-off's size check allows (1.5 times the planned 34,000). The epilogue alone was 26,649 cells, and the 16-entry result FIFO with the status path held 2,253 registers.
     - High
     - Commit e42ae9e. The result crossing FIFO went from 16 to 8 entries, and the storage entries of the crossing FIFOs, the drain and epilogue queues, the text buffer windows and words and the image channels load on gated clocks of their own instead of through enable multiplexers. The top's own logic came to 49,484 cells after synthesis. The planned 34,000 was kept then, and later corrected to 50,000 with a ceiling of 100,000 (commit 8ac99e1).
     - Synthesis of e42ae9e (49,484 cells). Sign-off's size check of the top passed in ``top-signoff-1`` and in ``make-signoff-079eb49`` (50,780 cells). Gating the storage is checked only in function by every bench run.
   * - R4
     - ``top-place-2``: with the band's registers in place, paths still crossed the band in one cycle at SS with ideal clocks (-266 ps, 19.8 ns of TNS). Each text buffer's 64-bit forward beat ran to the exchange-out queue at the east end behind a select, the exchange-in length check against D and the run's end took configuration from the decoder at the west end, the text feed decoded its lane index in the cycle that selects the chunk, and one open register drove ``freq_ready`` at the west edge and ``fres_valid`` at the east edge.
     - High
     - Commit 73b7e5e. Exchange out registers each beat at its own end and counts it in flight, and the buffers' beats are ORed. Run control, exchange in and out and the pass sequencer keep registered copies of the values derived from the configuration, and the run's end comes from flags set as each counter reaches its target. The feed's lane selects are decoded a cycle ahead and registered per lane, the read-data selects of the image channels and text buffers have one-hot registers per chunk, and each port side has its own open register. ``xin_ready`` now stays low one cycle longer after each block, which the specification leaves free.
     - The eleven bench runs pass with 8,192 cycles a block, and TEXT_ROWS 3 and 5 run unchanged. Placed without repair: -116 ps and 1.8 ns of TNS, the rest in the epilogue. Run ``top-route-1``: +31.6 ps after the placement's repair, +6.2 ps setup in the functional mode after routing.
   * - R5
     - ``cut_requests``: a request packet cut by the next packet's ``_first`` was still counted in ``unknown_opcodes``, ``format_errors`` or ``write_rejects``, because the decoder counted at the header, although the framing rule drops such a packet uncounted. Four status beats of the run were wrong.
     - Medium
     - Commit 15b38ec. The decoder holds these counts of a packet of several beats until its ``_last`` beat, and a new ``_first`` or a reset drops them. One-beat packets count as before. Synthesized alone, the decoder grew from 871 to 882 cells. The top's own logic came to 50,800 cells against 49,904 for the RTL before, in the same flow, and synthesis spent the difference outside the decoder, its estimate of the clock's miss falling from 132 to 40 ps.
     - ``cut_requests`` and ``requests``, which now judges every counter after its cuts. All twelve top runs and the four tile runs pass, and the top's coverage and mutant scores are unchanged (``top-fn``).
   * - R6
     - ``make-signoff-e47feeb``: the clock's spread over every register and SRAM clock pin through the hierarchy was 109.0 ps at SS against 100 ps. The SRAM pins were the earliest sinks (561.3 to 593.7 ps), routed 20 to 30 ps earlier than the tree stage aimed.
     - High
     - The tree stage aims the SRAMs 60 ps ahead of the registers, and the repair stage on the routes delays each SRAM pin on its extracted arrival towards 40 ps ahead of the registers that feed it (``flow/top/eco.tcl``).
     - Flat timing at SS in ``make-signoff-079eb49``: spread 85.3 ps, mean 610.5 ps, SRAMs 40.0 ps ahead; setup and hold met at SS and FF in both modes. Record: *The top's clock spread, its hold buffers and the SRAM lead*.
   * - R7
     - ``make-signoff-e47feeb``: 9,581 of the top's 12,098 hold buffers sat at scan inputs, nearly all on chain links between registers of different clock gates, whose clock paths part high in the tree, so the on-chip variation below that point was not recovered.
     - Medium
     - The top's chains order each band's flops by clock gate, then by location. Hold repair takes the scan inputs to 2 ps after every other path has its full margin.
     - The routed top of ``make-signoff-079eb49``: 2,890 (12,098 before) hold buffers; sign-off's hold in both modes.
   * - R8
     - The plan's SRAM lead of about 50 ps rested on the SRAMs' input hold. It was not measured, and the first routed record put most hold buffers at the SRAM inputs, where e47feeb had 81.
     - Low
     - ``scripts/sram_timing.tcl`` measures each SRAM's lead at SS and FF and the hold at its inputs at FF with and without the lead. The lead serves hold alone, and 35 to 40 ps at SS kept every input above +10 ps at FF.
     - ``scripts/sram_timing.tcl`` on e47feeb and comb-3, in the record of R6.
   * - R9
     - ``make-signoff-e47feeb``: layout took the top from 49,904 to 105,255 cells. 29,246 buffers came from the router's crosstalk cures at global route, which no limit asks for, and 9,539 from repair inside timing-driven global placement in the flow's mode, where ``scan_en`` and ``test_mode`` are free at 1 ns.
     - High
     - The crosstalk cures are off (``tools/layout_settings.tcl``). Global placement weights nets by the functional mode's slack and adds no cells. The scan enable's tree is kept as built.
     - Record *Buffers that layout adds to the top* (buffers-0 to buffers-3); cells after layout in ``make-signoff-079eb49``: 62,671 (105,255 before).
   * - R10
     - A release run counts only a level's main bench. The tile's main bench was the top's testbench, which caught 24 of the tile's 30 mutants (26 needed).
     - Medium
     - The tile's own testbench is its main bench, with a sustained workload run for its power, and the top's testbench an extra one.
     - The tile's function checks: 27 of 30 and 20 of 20 with its main bench alone (``tile-fn-main1``), and in ``make-signoff-079eb49``.
   * - R11
     - CI took 24 to 34 minutes against an aim of 20. It routed the tile and placed the top, which the requirements don't ask of it.
     - Low
     - CI takes the tile through placement, checks the top early on its synthesized netlist, and runs the layout steps and each level's function checks side by side.
     - CI in 754 s (``ci-78f4555``).
   * - R12
     - The project's checks ran their simulations in Verilator, and flat timing and the tile's clock check in OpenSTA and OpenROAD, not in the team's simulator and router.
     - Low
     - Scan shift runs in the team's simulator, and flat timing and the tile's clock check in the router's timing engine (``tools/``). Idle power builds its workload in the team's simulator, adds the fast corner and reads the routed parasitics.
     - The project's checks in ``make-signoff-079eb49``, and *Tools* (Moving the project's checks).
   * - R13
     - The top's scan stitching repeated the tile's chain-plan parsing and stitching.
     - Low
     - One sourced file (``flow/scan_chains.tcl``) serves both levels.
     - The tile's and the top's chain lists came out byte-identical before and after the change, on the saved placements of e47feeb.
   * - R14
     - ``make-signoff-e47feeb`` and ``make-signoff-079eb49``: the top's sign-off ended on its record of figures alone, first because no run had written them and then because the pending row for the record was still listed.
     - Medium
     - ``make signoff SIGNOFF_RECORD=1`` writes every level's figures into ``runs/signoff.csv``, which is committed, and the pending list is empty.
     - ``make-signoff-f50b224``: SIGNOFF PASS at both levels. ``top-release-f50b224`` compared the record with the committed figures and passed. Record: *Release 1.0*.
   * - R15
     - Reading the code before the release: the header of exchange in said that ready is lowered for two cycles after a beat that could end a block, and the plan said one. The RTL holds it low for one cycle, and for three when the beat does end a block.
     - Low
     - The header and the plan now describe what the RTL does (commits 9eca793 and d95cb8d). The RTL's logic is unchanged.
     - ``rebuild-9eca793``: both levels' netlists byte-identical to those of ``make-signoff-f50b224``.
   * - R16
     - ``make-signoff-f50b224``: the top signed off with +0.2 ps of hold at FF at ``u_img2.u_ram/wd_in[118]``, on an SRAM view that is typical only. One 33 ps delay buffer of the routed repair had left ``u_img2``'s clock 7 ps ahead of its registers, and 29 of its inputs kept less than 10 ps, as did one input of ``u_text_a3`` (8.7 ps). In make-signoff-e47feeb the exchange-in registers had also been clocked 81 ps early at SS and 55 ps late at FF against the port reference.
     - Medium
     - Timing ECO 1 on the routed top of release 1.0, on sign-off's parasitics: the clock buffers of ``u_img2`` (both) and ``u_text_a3`` (one) take the SLVT flavour of the same size, with no cell moved and no wire changed. Measured again on the 1.0 layout, the exchange-in registers were within 12.2 ps of the reference at SS and FF, so their branch is left as it is.
     - ``make eco-timing`` on the ECO's run in ``make-signoff-ce6e238``: every SRAM input 13.4 ps or more at FF, the exchange-in registers within 12.2 ps at SS and FF. On release 1.0's run the same check fails. Record: *Timing ECO 1*.
   * - R17
     - ``handoff-f50b224``: the hand-off SPEF was the router's extraction, which read the top's hold at FF 7.3 ps better than sign-off at the worst SRAM input. The hand-off SDC files were sign-off's, in ns with no ``set_units`` line, against cell views in ps. In the shift mode, the kit's own views left the registers behind clock gates untimed, which the read-back did not notice.
     - Medium
     - The hand-off carries sign-off's SPEF of each level and corner, the top's timing views are written from it, and the SDC files are written in ps and fF with a ``set_units`` line. The read-back holds the worst setup and hold of every mode and corner to sign-off's within 0.01 ps, with the clock gates' views that sign-off times with.
     - ``handoff-da83012`` on release 1.0 and the hand-off of release 1.1: every level, mode and corner within 0.0005 ps of sign-off. Each new check was seen to fail on a bad input (*Hand-off views*).
   * - R18
     - A reset cut a multi-beat image write in the request crossing and a result packet in the result crossing at one random point per run only, and ``cut_requests`` ran from no target.
     - Medium
     - ``reset_sweep_write`` and ``reset_sweep_result`` sweep five reset kinds at the minimum length over an image write (295 cases) and a result packet (5,002 cases), checking the cut packet, the ports in reset and the first access after it. ``bench-reset-sweeps`` runs them with ``cut_requests``, in ``make signoff`` and in CI.
     - ``bench-reset-sweeps`` in ``make-signoff-ce6e238`` and in CI. No failure of the RTL was found. The checks were each seen to fail on a planted fault (*Anthracite-SSE verification plan*, Reset sweeps).

Speed grade f1100
-----------------

The plan's section on the speed grade f1100 was reviewed against the requirements once more, by a review given only the requirements and the plan, which worked through the budgets at 909 ps. It found the four faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 1.0 GHz sign-off timed the tile at +33.1 ps, but the minimum period of its Liberty view at SS was 976.695 ps, which left 23.3 ps in the top. The view read 9.8 ps slower than the tile. A tile closed at 909 ps with less than 10 ps of its own slack passes its own sign-off, and ``sse_top_f1100`` then fails on the tile's minimum period.
     - High
     - The view is the tile's timing on the flow's own extraction and delay calculation (+23.31 ps on the routed tile of ``make-signoff-ce6e238``). Of the 9.8 ps about 4.9 ps come from extraction and about 5 ps from delay calculation. Clock reconvergence and the input drivers do not explain them. The f1100 tile is repaired with a setup margin of 20 ps in place of 10 and closed until its view's minimum period fits 909 ps with margin. The views are still written from the flow's extraction, and the 1.0 GHz grade keeps its settings.
     - ``top-release-f1100-c6d3015``: the top's sign-off found 36.1 ps of margin at ``u_tile_0/core_clk``, the view's minimum period at SS being 872.9 ps against the tile's own +45.1 ps (``tile-f1100-36a5ab4``), a gap of 9.0 ps. Record: *The f1100 tile and the gap between its view and its timing*.
   * - G2
     - The plan took full-load power 10% higher with the clock, but about 5% more cell area and the leakage of SLVT cells give about 20%. The plan gave no static drops, and on an assumed tile drop of 0.88% a rise of 20% gives 1.06%, above the tile's share of 1%.
     - Low (medium on the assumed drop, but the measured drops are far lower)
     - The plan takes about 20% and states the drops of release 1.1 (0.32% in the tile, 1.20% in the top) and the expected 0.38% and 1.44%, inside the shares of 1% and 2%.
     - Covered. Sign-off's IR-drop check: tile 0.36% (``tile-f1100-36a5ab4``), top 1.20% (``top-release-f1100-c6d3015``). Power rose 12% in the tile and 10% in the top, the SRAMs included, so the 20% was pessimistic.
   * - G3
     - The clock raises the dynamic power of the idle window and of the workload alike, so the leakage that SLVT adds goes straight into the idle ratio. With an idle ratio of 13% and leakage at 5% of full load, moving 25% of the cells to SLVT gives 15.5%, above the limit of 15%.
     - Medium
     - SLVT goes only on paths that fail at 909 ps. The plan states the idle ratio of release 1.1 (7.06% at SS) and its headroom (added leakage of up to 9.3% of full load), and idle and full-load power are measured on the grade's first synthesized netlist, before layout.
     - Covered. On the synthesized netlists 4.67% at SS, 2.99% at TT and 2.80% at FF (``synth-f1100-32df7ac``, *First synthesis of the f1100 grade*), and on the routed layout 6.63%, 5.04% and 4.95% (``idle-power-f1100-613dae5``), and 6.93%, 5.07% and 4.96% on the rebuilt top (``make-signoff-020df53``). SLVT is 4.3% of the tile's cells, and 15.5% of the rebuilt top's and 6.9% of the design's (8.6% and 5.3% in the first build).
   * - G4
     - The plan ran the testbench at 0.909 ns only for the power windows. Against the 1.333 ns fabric clock a 1.000 ns core clock puts the fabric edges at three phases of a core cycle and 0.909 ns at fifteen, so the crossing and reset tests of the f1100 netlists would meet 3 of the 15 alignments.
     - Medium
     - The grade's design descriptions give the core clock as 0.909 ns, so every bench run of ``sse_tile_f1100`` and ``sse_top_f1100``, on RTL and on netlists, runs at the grade's clock ratio. The reset sweeps run at that period too.
     - Covered. Sign-off's bench and gate-level checks of ``sse_tile_f1100`` and ``sse_top_f1100`` at 0.909 ns on RTL and on both netlists (``tile-release-f1100-ccc3e1a``, ``top-release-f1100-c6d3015``), and ``make reset-sweeps GRADE=f1100`` (``sweeps-f1100-32df7ac``: 295 and 5,007 cases and ``cut_requests``, all passed). Partly, as found later: the testbench forms the core clock from half periods that the simulator rounds to whole picoseconds, so these runs, and those of ``make-signoff-020df53``, ran at 910 ps (the idle window's 2,000 core cycles last 1,820 ns). The phases against the fabric clock are therefore those of 910 ps, not of 909 ps. The frozen testbench keeps this.
   * - G5
     - ``top-f1100-32df7ac``: each floorplan placed its pins from its own netlist, so the first f1100 layouts had 192 of the tile's 197 pins and 409 of the top's 448 elsewhere on their edges, and the grade was no drop-in part. ``make grade-abstracts`` found it.
     - High
     - The 1.0 GHz grade's floorplans write their pins as ``place_pin`` commands, and the f1100 floorplans read them (commit 36a5ab4).
     - ``make grade-abstracts`` on the layouts of ``top-f1100-record-613dae5``: both levels equal in outline and every pin. On the first f1100 layouts it fails.
   * - G6
     - ``top-f1100-32df7ac``: at 909 ps the top's routed repair left an ``INVx1`` of the scan enable's tree on 86 um of wire, 356.7 ps of slew against 320. The tree is kept from later repairs since placement, so no repair could mend it (``top-f1100-7cc5c2f``). The same run left 30 SRAM inputs below 10 ps of hold at FF, and five surplus hold buffers on ``xin_data[30]`` left it 2.6 ps of setup.
     - Medium
     - In the f1100 grade the routed repair releases the tree before it repairs slew, the exchange-in inputs get their hold repair on the routed wires alone, and the top gets the timing ECO of release 1.1 on sign-off's parasitics, which set the flavour of 9 SRAM clock buffers.
     - ``top-release-f1100-c6d3015``: electrical 13 of 13, setup +9.7 ps; ``make eco-timing`` on it: every SRAM input 13.1 ps or more at FF. Record: *Closing the f1100 top*.

Functional ECO 2
----------------

The plan for release 1.3, whose error counters clear when a status beat reads them, was reviewed before any design work. The first plan sent a clear back from the status beat to the counters where they stood. The five findings below changed it to counting at the status field registers (*Anthracite-SSE design plan*, Functional ECO 2). The runs named are those of the ECO's patched testbench (*Anthracite-SSE verification plan*, Release 1.3). They have run on the ECO's RTL at 1.0 ns and 0.909 ns (runs ``eco2-bench-262d96b``, all 20 runs passed), and on the synthesized and routed netlists of the ECO top at both periods, without cell delays (run ``eco2-bench-netlists-526d353``, all 20 runs passed on each).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The decoder's counters were to clear when the beat's ``status_taken`` came back. The beat takes the field registers, which lag the decoder by some stages, while the status request reaches the result port after others. With equal counts, a reject on the request beat just before the status request is in no beat, and a second status request taken as the first clear arrives reports the old count again.
     - High
     - The counts live in the status field registers, fed by one-bit increments on their way east, and the register that the beat takes loads the increment that arrives with it. No clear goes back to the decoder (``eco/eco2/rtl.patch``).
     - On RTL: ``status_error_before`` (each of the five decoder errors on the request beat just before the status request, at every fabric phase) and ``status_back_to_back``. The same runs on both ECO netlists.
   * - E2
     - ``xin_drops`` counts in the run control and can gain two in a cycle. A clear that arrives there some cycles after the sample meets a count that holds the sampled value plus later drops, and the run control has neither, so the drops are lost or doubled, and a subtracting clear also loses drops at saturation.
     - High
     - The count of drops moves to its status field register, fed by the two-bit drop increment, with no clear sent back to the run control.
     - On RTL: ``status_drop_window`` (a drop in every cycle of the window at each of the 3 phases at 1.0 ns and 15 at 0.909 ns, and a double drop) and ``status_drop_saturate`` (the count at 250 to 255 when drops fall in the window). The same runs on both ECO netlists. Without cell delays they place the sample where the RTL does, so no run has met a sample that a synchronizer moved by one edge.
   * - E3
     - A counter behind a clock gate whose enable is its event gets no edge in a read without an event, so it keeps its value and reports it again, and a saturated counter stays at 255.
     - High
     - Any clock gate in front of a changed register is found and its enable is part of the ECO. In this design none of the changed registers sits behind a clock gate (``eco/eco2/registers.rst``). The ECO's synthesis is to keep the frozen netlist's clock-gate grouping.
     - On RTL: ``status_idle_read`` (a read, then a second read with no new event, also after saturation) and ``status_counters``. The same runs on both ECO netlists, where a gate could appear.
   * - E4
     - The status request crosses from the fabric clock, so the sample's core cycle moves by one with the clocks' phase, and a testbench written from the specification cannot say in which beat a drop near the sample lands.
     - Medium
     - *Anthracite-SSE interface* (Status sample) gives the sample edge against the ports and the window of two edges within which a drop may land in either of two beats. The bench checks that those two beats count it exactly once.
     - On RTL and both ECO netlists: ``status_drop_window``, ``status_behind_packet`` (a beat behind a 513-beat result packet and under a held result stream, with drops during the wait) and ``status_reset`` (each reset alone and both, during a status wait and with the beat inside the crossing).
   * - E5
     - "Every event counted, none lost" cannot hold when 300 events fall between two reads.
     - Low
     - Each beat carries the smaller of 255 and the events since the previous beat or the reset, and the model implements exactly that.
     - On RTL and both ECO netlists: ``status_drop_saturate`` (300 drops between two reads) and ``status_idle_read`` (300 events of every counter).
