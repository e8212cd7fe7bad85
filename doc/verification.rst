Anthracite-SSE verification plan
================================

We verify the engine against a bit-exact reference model. The model computes every result beat, exchange out beat and status field from *Anthracite-SSE interface*, and is itself checked against IEEE single precision. A self-checking testbench of ``sse_top`` drives both clocks, both resets and all four links, and compares everything the engine sends with the model. A second testbench drives ``sse_tile`` at its own pins and checks every output in every cycle. Sign-off runs each level's own testbench on RTL and netlists and measures coverage and mutants from it. At the tile level the top's testbench counts as well, except at a release. The project's own scripts cover the rest.

Reference model
---------------

The model (``sse_model_pkg``) is a SystemVerilog package that uses integer arithmetic only. It forms each E4M3 product and the exact 48-bit sums, converts them to FP32, evaluates the logit, the label, the fit and the BF16 derivative, and accumulates the three FP32 sums in the specified order. It also builds the text packets of the exchange links and the image words of the image write packet. The testbench and the model check import the same package.

The model's own check (``make -f tb/bench.mk bench-model``) runs the model's operations on vectors and compares them with numpy float32, to which it applies the specification's exceptions (subnormal operands and results to zero, canonical NaN). Products and sums are compared with exact integers.

.. list-table:: Model check
   :header-rows: 1

   * - Operation
     - Vectors
     - Operands
   * - FP32 add, FP32 multiply
     - 133,222 each
     - Edge values, random values, near exponents for cancellation, exponents near both ends of the range, rounding ties
   * - 48-bit sum to FP32
     - 20,015
     - Both ends of the range, rounding cases, random sums of every size, NaN flags
   * - FP32 to BF16
     - 24,038
     - Edge values, random values, ties and values just below them, the largest finite values
   * - Loss and sigmoid fit
     - 20,144
     - Random u from -20 to 20, every segment edge and its neighbours, infinities and NaN
   * - E4M3 product
     - 65,536
     - Every pair of codes
   * - Result packet
     - 513 beats
     - One block at D = 64 whose id is ``own_block``, with NaN elements and rows of extreme values

The check must fail on a bad model, so the same target also plants a round-half-up error in a copy of the model and passes only when the check reports mismatches (3,836 at commit e42ae9e).

Top-level testbench
-------------------

``tb/sse_top_tb.sv`` runs ``core_clk`` at the period that sign-off passes (1.0 ns) and ``fab_clk`` at 1.333 ns with a 0.37 ns offset, so the two clocks drift through every phase. Random data comes from a seeded generator, so a run repeats exactly. The checks below are active in every run once the first reset has ended.

.. list-table:: Checks in every run
   :header-rows: 1

   * - Check
     - Rule
   * - Result stream
     - Every derivative and summary beat, with ``fres_first`` and ``fres_last``, equals the model's
   * - Status
     - Every status beat equals the testbench's view of the counters and configuration. Only the progress fields are masked where they depend on timing.
   * - Exchange out
     - Every beat equals the forwarded text packet, and only the first ``blocks_to_forward`` blocks are sent
   * - Handshake
     - ``xout_`` and ``fres_`` beats stay valid and unchanged until taken. No status beat falls inside a result packet.
   * - Clock edges
     - Every output changes only on an edge of its own clock
   * - Reset closing
     - ``xin_ready``, ``xout_valid``, ``freq_ready`` and ``fres_valid`` are low within 6 edges of their own clock after the first reset input falls, and stay low until both inputs are released. A second input that falls while the first is low does not restart the count. This holds outside test mode only.
   * - Reset opening
     - ``freq_ready`` rises within 40 fabric cycles of the later release. A status request waiting at the port is then answered with every value after reset. The first result beat after a reset carries ``fres_first``.
   * - Exchange in
     - No beat is taken and ``xin_ready`` stays low outside a run or after its last block
   * - Progress
     - Every expected packet arrives within its time limit, and a watchdog ends the run at 400 us

The runs are listed in ``tb/bench.mk``, and sign-off runs the same list, which is full at twelve. At commits a0d98c6 and ad26054 all twelve pass, in about 5 s together (``make -f tb/bench.mk bench``, which also runs the four tile runs in under 1 s). Sign-off allows no thirteenth run, so the status at a packet end and the cut request packets were added to ``requests``.

.. list-table:: Runs at TEXT_ROWS = 4
   :header-rows: 1

   * - Run
     - Drives
     - Checks beyond every run's
   * - ``workload``
     - Five blocks at D = 512 with random data, the block id of the third equal to ``own_block``, all forwarded. A 2,000-cycle idle window waits for the last block.
     - Block time from the spacing of block headers on exchange in (``FIGURE block_cycles``, 8,192), the load and idle windows for power (``FIGURE load_*`` and ``idle_*``), ``xin_ready`` high at the end of the idle window
   * - ``rates``
     - D = 8 and D = 256, result stream held in random stretches of up to 300 fabric cycles. At D = 256 exchange in also idles 70% of cycles, exchange out stalls 30%, and ``blocks_to_forward`` exceeds ``blocks_to_score``.
     - Every block forwarded when the count is clipped
   * - ``requests``
     - D of 100, 0 and 520. An unknown opcode with later beats that look like requests. Two-beat configure, start and status. 256 rejected configures and unknown opcodes. An image write header alone, a word without its second beat, a write that wraps at word 1024. A block offered before a run and after a rejected start. Configure, image write and start during a run. A status request in mid-packet. Blocks with an early ``_last``, cut by ``_first`` and without ``_last``. Then a status request while the result stream is held inside a run's first packet with the next packet ready behind it. Last, request packets cut by the ``_first`` of the next packet: an image write inside its third word, an image write header, an unknown opcode, a configure header and a status header, and an image write during a run.
     - Every counter, including saturation at 255, unwritten words staying unwritten, nothing taken on exchange in, three ``xin_drops``. A status beat requested during a result packet comes right after that packet's last beat, ahead of the next packet, and its ``blocks_scored`` counts that packet. A cut image write leaves its two complete words written and the third unwritten, a cut configure changes nothing, the packet that cuts acts, two cut status headers give no beat, and no cut packet is counted.
   * - ``values``
     - Extreme elements, NaN codes in text and image rows, temperature of infinity and of the smallest subnormal, a NaN bias, a small temperature that walks the fit's segments. Idles of 1,500 cycles between blocks and after a run end. Then six blocks at D = 16 that bring a NaN code into every unit of every tile through each element of the pair, four from the text and two from the image, in both codes, with the other operand free of NaN.
     - ``nan_seen`` in the status, the summary's NaN bit, every beat after each idle, a NaN derivative for every sum that one NaN element reaches
   * - ``forward``
     - Three blocks of which one is forwarded, both output streams held from the start, a fourth block beyond the run's count
     - ``xout_valid`` and ``fres_valid`` rise without ready, no third block taken while exchange out holds its buffer, the fourth block never taken
   * - ``test_mode``
     - A run waiting for its second block, then ``test_mode`` high with ``scan_en`` low while the core reset, the fabric reset and both are pulled low for twice the minimum length. ``test_mode`` falls before the second block is sent.
     - ``xin_ready`` and ``freq_ready`` high in every cycle of test mode, the status unchanged afterwards, the run finished with both blocks
   * - ``reset_core``, ``reset_fabric``, ``reset_both``
     - That reset at the minimum length (5.4 ns) while exchange in is inside a block, exchange out inside a forward, the result stream inside a packet and the request stream inside an image write, at a random point inside a cycle. Then a second reset inside an image write.
     - Tails dropped, the complete block behind the cut one scored with the image written before the reset, the rewritten image used after the second reset
   * - ``reset_sweep``
     - Each reset kind at 28 offsets a third of the slower period apart across a status request and its answer. A second reset, of the same or the other domain, while the engine leaves the first. Overlapping resets released in either order.
     - Some answers out and some in flight when the reset falls (33 and 51 at commit e42ae9e), the status after every reset
   * - ``random_start`` (two runs)
     - Every register at a random value and one reset alone from time zero, the core reset in one run and the fabric reset in the other. Then a block, the other reset alone, both, and a block.
     - Every result and status after each reset

The run ``cut_requests`` sends the cut packets of ``requests`` after a power-up and judges every counter. *Anthracite-SSE interface* (Conventions) says that a packet dropped by the framing is counted in no status field, and only exchange in counts its drops. The request decoder used to count ``unknown_opcodes``, ``format_errors`` and ``write_rejects`` at a packet's header, so a packet cut by the next ``_first`` was counted anyway, and the run failed on the RTL of 73b7e5e:

.. code-block:: text

   ERROR at 306.294 ns: status 8401013a002000000000010000000000, expected 8401013a002000000000000000000000 (mask ffffffffffffffffffffffffffffffff)
   ERROR at 322.290 ns: status 8401013a002002000000010000000000, expected 8401013a002000000000000000000000 (mask ffffffffffffffffffffffffffffffff)

Commit 15b38ec mends the miss. The decoder holds these three counts of a packet of several beats until its ``_last`` beat, and a new ``_first`` or a reset drops them. One-beat packets count in the same cycle as before. ``cut_requests`` passes, and ``requests`` now judges every counter after its cuts as well. On the decoder before the fix ``requests`` fails with three status errors (``format_errors`` 5 against 3, ``write_rejects`` 2 against 1). The run list is full, so ``cut_requests`` is not in it. It runs with the reset sweeps below.

Reset sweeps
~~~~~~~~~~~~

Two tests move the resets over every cycle of the two packets that cross between the clocks: an image write through the request crossing and a result packet through the result crossing. Each uses five reset kinds, with every input low for exactly the minimum length of 5.4 ns: the core reset alone, the fabric reset alone, both together, and both overlapping, where the core or the fabric reset falls first and is also released first. In the overlapping kinds the second input falls 1.1 to 4.4 ns after the first. Sign-off's run list is full, so these runs and ``cut_requests`` run from ``make -f tb/bench.mk bench-reset-sweeps``. It builds the testbench once and runs four at a time, the result sweep split into three runs (``+part``). Sign-off does not run them.

The write sweep offers an image write of four words (nine beats) four fabric cycles into each case. With the port open, the header is taken 7.3 ns into the case and the last beat 10.7 ns later. The last word reaches its SRAM 16.0 to 16.7 ns after the header, which is 8 fabric cycles for the beats and then about 6 core cycles through the crossing's synchronizers and output register, the decoder and the image channel. The reset moves in steps of 0.481 ns (a third of the fabric period plus 37 ps) from the start of the case to 28 ns, 59 offsets for each kind. So it falls first on an idle engine with the packet still to come, and last after the final word is written. In every other case the sender takes the rest of the cut packet back at the close, and otherwise it goes on offering it after the reset. A block at D = 32 is then scored, which reads chunks 0 to 3 of every image row, and the case rotates over the tiles and the four image SRAMs.

*Anthracite-SSE interface* leaves open whether a word whose two beats were taken before the ports closed is written, because the reset empties the crossing. The bench therefore allows any prefix of those words and nothing beyond it, and finds how many were written by matching the result packet against each allowed image. A packet not yet begun when the ports close waits at the closed port, is taken as soon as ``freq_ready`` rises and must be written whole, unless its sender took it back.

The result sweep scores one block at D = 8 in each case and cuts its result packet at an offset from the block's last beat on exchange in. A first block goes through uncut and times the packet. Its first beat is taken at ``fres_`` 66.3 ns after that beat and its last 4,758.5 ns after it. A beat enters the crossing 4.3 to 5.3 ns before it is taken at ``fres_``, so the sweep starts 8 core cycles before the first beat and ends about 2 ns after the last, 4,702 core cycles in all. Every kind is swept at 30 offsets 0.481 ns apart at each end of the packet, 300 cases. Every core cycle in between is cut by one kind, the kinds taking turns and the cut moving a third of a core cycle further into its cycle each time, 4,702 cases. All five kinds at every cycle would be 23,510 cases and take about 20 minutes of simulation. Inside the packet a beat crosses about every 9 core cycles, so one kind per cycle still brings every kind to every phase of a beat's crossing.

The two latency figures above come from a copy of the testbench that watched the SRAM pins and the result FIFO's input, on the RTL of release 1.0. The testbench itself may not reach inside the design, so the sweeps see only the ports.

.. list-table:: Reset sweeps
   :header-rows: 1

   * - Run
     - Drives
     - Checks beyond every run's
   * - ``reset_sweep_write``
     - 295 cases, each of the five kinds at 59 offsets over an image write, each followed by a block at D = 32
     - The words written form an allowed prefix, found by matching the scored block. The whole packet is written when it had not begun at the close. Each kind ends with every word written at its last three offsets, and among the packets begun before the close some leave each count of 0 to 4 words written.
   * - ``reset_sweep_result`` (three runs, ``+part`` 0 to 2)
     - 5,002 cases, each a block at D = 8 whose result packet is cut, and one whole block at the end of each run
     - Every beat taken before the close equals the model's, and no beat of the cut packet follows the reset. Each run must cut the packet before its first beat, inside it and after its last beat.
   * - ``cut_requests``
     - The cut packets of ``requests`` after a power-up
     - Every counter, as above

Every case also runs the checks of every run, which include the ports closing and opening, the status after each reset and ``fres_first`` on the first result beat after it. At commit 8788eaf all five runs passed and no case failed. Of the write sweep's 270 packets begun before the close, 55, 18, 31, 31 and 135 left 0 to 4 words written. The result sweep cut its packet before the first beat in 33 cases, inside it in 4,872 and after the last beat in 97. ``make -f tb/bench.mk bench-reset-sweeps THREADS=4`` took 3 min 46 s at commit dde077c and 4 min 16 s at 8788eaf on a shared machine. The build took about 2.5 minutes of that, and the longest run, a third of the result sweep, took 80 to 110 s.

Each check of the sweeps, and the two checks that every run gained with them, was seen to fail on a copy of the design or the testbench with a fault. None of the faults was committed.

.. list-table:: Faults seen by the sweep checks
   :header-rows: 1

   * - Check
     - Fault in a copy
     - Failure
   * - Words written (write sweep)
     - The request decoder keeps its framing state through reset, so the tail of a cut image write is written after the reset
     - From the core reset 3.85 ns into the case on: ``2 beats taken before the close, result matches no image with 0 to 0 of words 128 to 131 written``
   * - Whole packet after the reset (write sweep)
     - The expectation for a packet not begun at the close set to no word written
     - ``0 beats taken before the close, result matches no image with 0 to 0 of words 0 to 3 written``, 13 cases
   * - Every word written at the end (write sweep)
     - The sweep cut short at 12 ns
     - ``not every word written at the end of the sweep`` for each kind, and ``no packet begun before the close left 4 words written``
   * - Before, inside and after the packet (result sweep)
     - The sweep started after the packet's last beat
     - ``the result sweep did not reach before, inside and after the packet``
   * - ``fres_first`` after a reset (every run)
     - The crossing FIFO's output valid not cleared by reset
     - ``first result beat after a reset without fres_first``, 17 times in a fortieth of the result sweep
   * - Closing counted from the first fall (every run)
     - The fabric domain closes its ports on its own reset input only
     - The write sweep's core-first kind gives ``fabric ports open during reset`` three times, where the same run with the count restarted at the second fall passes

The project's own run at other sizes, ``make -f tb/bench.mk bench-text-rows``, builds the testbench on copies of the package with TEXT_ROWS at 3 and 5. Sign-off does not run it.

.. list-table:: Run at TEXT_ROWS = 3 and 5
   :header-rows: 1

   * - Run
     - Drives
     - Checks beyond every run's
   * - ``text_rows``
     - Two blocks at D = 512, then one at D = 256 with the result stream held in stretches of up to 200 fabric cycles, forwarded
     - Block time from the spacing of result packets (11,264 at 3 and 6,656 at 5, at commit e42ae9e)

Tile testbench
--------------

``tb/sse_tile_tb.sv`` drives ``sse_tile`` at its pins from a plan built before the run, and checks the outputs in every cycle at the falling edge. It is the tile's main testbench in sign-off, so the tile's bench, gate-level runs, power, coverage and mutants at a release all come from it. The top's testbench is the tile's extra testbench, so it still tests all eight tiles where they stand and counts for coverage and mutants outside a release.

.. list-table:: Tile runs
   :header-rows: 1

   * - Run
     - Drives
   * - ``workload``
     - 64 passes at D = 512 with every text row present and a step in every cycle, the tile's share of two blocks as the top feeds it. Sixteen passes take one image group's rows with new text rows each pass, and the next sixteen take the other group's. Operands have exponents 2 to 7, as in the top's workload. Each pass's 16 sums are drained in one burst during the next pass, with no extra request.
   * - ``mixed`` (seeds 1 and 2)
     - 1,200 passes each, with the random passes, pauses, enables, drains and resets described below
   * - ``resets`` (seed 3)
     - 500 passes, a quarter of them cut by ``ctl_reset``, and more resets between passes

``workload`` prints the window from its first step to the end of its last pass (``FIGURE load_start_ns`` and ``load_end_ns``), and sign-off takes the tile's power over that window. On the routed tile this gave 14.31 mW at TT (``tile-gates-power``, and the same in ``make-signoff-079eb49``). Tile 0 over the whole ``workload`` run of the top, idle window included, had given 10.82 mW (``tile-signoff-9574bf0``). At the new figure the tile's static drop is 0.32% on VSS and 0.32% on VDD, against its share of 1% (``tile-power-ir``, and ``make-signoff-079eb49``). In the same sign-off run the gate-level check passed all four runs on the synthesized and the final netlist, from three random starts and from all ones.

The random runs drive D from 8 to 512, random row masks in ``ctl_rows`` (all present, none or any subset), full-scale, small, sparse and extreme operands, and a NaN placed in each image row and text column in turn, in each element of the pair and in both codes. Pauses of 1 to 40 cycles fall between periods. ``ctl_enable`` is high where the interface requires it, and elsewhere open, closed or toggling. Drain requests come in a burst or spread over the pass's window, with extra requests before, after and between windows. ``ctl_reset`` of 8 to 14 cycles falls between passes, while sums are in flight and inside passes. Every input that the interface says is not read at that time carries random values.

In every cycle ``res_valid`` must be high exactly when a sum is owed, two cycles after its request. ``res_sum`` must equal the model's 48-bit sum unless the sum is NaN, and ``res_nan`` its flag. While ``res_valid`` is low both must hold the last drained sum, and zero after a reset.

Coverage and mutants
--------------------

Sign-off measures coverage and mutants from the testbenches' runs. Lines and branches must each reach 90%. Of 30 mutants drawn over all modules at least 85% must be caught, and of 20 more in control logic at least 70%. A mutant that provably changes no output is replaced, and one that changes only a RAM's idle pins, unused reads or scan mode is set aside and redrawn.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - sse_top
     - ``top-signoff-1`` (the RTL of 73b7e5e)
     - 99.0%
     - 98.4%
     - 90% (27 of 30)
     - 95% (19 of 20)
   * - sse_top
     - ``top-bench-after`` (testbench of 9d7280f, bench, coverage and mutants only)
     - 99.3%
     - 98.8%
     - 90% (27 of 30)
     - 95% (19 of 20)
   * - sse_top
     - ``top-fn`` (testbench of 5c27917, with the status at a packet end and the cut request packets)
     - 99.3%
     - 98.8%
     - 90% (27 of 30)
     - 95% (19 of 20)
   * - sse_top
     - ``top-fn`` (the decoder of 15b38ec and the testbench of ad26054, which judges every counter after the cuts)
     - 99.3%
     - 98.8%
     - 90% (27 of 30)
     - 95% (19 of 20)
   * - sse_tile
     - ``tile-fn-before`` (the top's testbench as the main bench and the tile testbench as an extra one, at 8ac99e1)
     - 100%
     - 100%
     - 90% (27 of 30); 80% (24 of 30) with the main bench alone, which binds at a release
     - 100% (20 of 20), also with the main bench alone
   * - sse_tile
     - ``tile-fn-main1`` (the tile testbench as the main bench and the top's as an extra one, as in 6430b6e)
     - 100%
     - 100%
     - 90% (27 of 30), also with the main bench alone
     - 100% (20 of 20), also with the main bench alone

In ``top-fn`` the top keeps the four survivors of ``top-bench-after`` below, and its coverage moves by less than 0.1%. With the decoder of 15b38ec it keeps the same four, every line and branch of the decoder is reached, and the one decoder mutant of the draw (the busy test of an image write header inverted) is caught. The tile is unchanged there, and its own run gave the same figures as ``tile-fn-main1``. The same checks on the testbench of a5beba3 (``top-bench-before`` and ``tile-bench-before``) gave the same mutant scores except the tile's control score with the top's bench alone, 95% (19 of 20). The NaN positions of ``values`` catch the mutant that it missed. The ``test_mode`` run reaches the reset controller's two test-mode branches, which lifts the top's coverage from 99.0% to 99.3% of lines and from 98.4% to 98.8% of branches.

The branches that no top run reaches are the FP32 adder's overflow and subnormal results, the multiplier's product that rounds up to the smallest normal, a move of the reset controller from a state that only a random start can give, the saturation of ``xin_drops``, one drain timer branch, and the text feed's second word, which only TEXT_ROWS of 3 and 5 use.

.. list-table:: Mutants that survive
   :header-rows: 1

   * - Level
     - Mutant
     - Why it survives
   * - sse_top
     - Leading-zero condition of the FP32 adder in the loss accumulator (``u_epilogue.u_loss.u_add``)
     - The loss accumulator adds only non-negative values (on a grid of 2^-16 the fit never falls below 1.1e-7, and L is -u below -16 and +0 from 16 on), so its sum never cancels and the inverted condition is never reached from the ports
   * - sse_top
     - ``u_tile_7`` operand register file, one bit of text entry 1 inverted at the register's output
     - The inverted output also feeds the register's hold path, so the stored bit flips in every cycle that the entry is not written, and a read sees the right value when it comes an even number of cycles after the write. The tile reads slot s of text row r exactly s - r + 4 cycles after writing it at any legal input, so this bit (slot 3 of row 1) is always read right. On a copy of the RTL the same inversion in slots 0 and 2 of the entry failed the ``rates`` run, and in slots 1 and 3 it passed.
   * - sse_top
     - Test enable of a text buffer's beat gate stuck at 0 (``g_text[0]``, word 0, beat 1), in ``top-signoff-1`` and ``top-bench-after``
     - The RTL has no scan chains (``scan_out`` is tied to 0), so a transparent gate can show at the ports only through functional traffic, and the specification gives no functional result while ``test_mode`` is high. On the unchanged RTL a status request sent in test mode got no answer and a block carried in test mode was forwarded wrong, because every gated register then loads in every cycle. The ``test_mode`` run therefore checks only the held resets, which do not involve this gate. The scan shift simulation of the netlist shifts through the gated registers and would fail on it, but sign-off counts only the benches.
   * - sse_top
     - Reset value of a tile port register's ``tile_step`` inverted
     - Masked by the tile's own reset. The wrong value reaches ``ctl_step`` only while ``ctl_reset`` is high, and both change in the same cycle, so the tile's sequencer is still in reset when it sees it.
   * - sse_tile
     - Root gate's enable and ``gate_open`` stuck at 1 (two mutants)
     - The interface keeps ``ctl_enable`` high from 2 cycles before a pass's first step until 9 cycles after its last, and outside that window no gated register loads. A gate that never closes therefore changes power only, never an output at a legal input. The idle power ratio shows the gating.
   * - sse_tile
     - One text entry's write-half select stuck at 1 (entry 3)
     - The extra write of text row 3 comes in the last step of the period that fills the other half. It lands on the edge that ends the last read of the entry, and the entry is written again before its next read, so no read sees it at any legal input.

At a release only the main bench counts. While the top's testbench was the tile's main bench it caught 24 of the tile's 30 mutants over all modules, against the 26 needed. Besides the three above it missed three more. ``res_nan``'s reset value inverted and ``res_sum[35]`` stuck at 1 outside a drain beat change ``res_`` only while ``res_valid`` is low, and the top's drain never reads it then. One unit's ``sum_load`` stuck at 0 in the OR that forms the pass end needs a text row left out of a pass, which the top never does at TEXT_ROWS = 4. The tile testbench checks ``res_`` in every cycle and sends random row masks, and with it as the main bench the tile meets both release bars by itself (``tile-fn-main1``). The draw is the same in both runs.

``signoff run --release`` cannot be combined with ``--only`` (the run stops with ``SIGNOFF ERROR: a release runs every check: drop --only``), and a whole release run needs the routed layouts. The release figures above are the ones that the ``--only`` run prints for the main bench alone, in notes such as ``note: all: 90.0% by the design's own bench alone, which is what binds at a release``. The whole release run of the tile on the layout of ``make-signoff-079eb49`` gave SIGNOFF PASS with 28 checks passed (``tile-release-079eb49``). On the release layout of ``make-signoff-f50b224`` both levels gave SIGNOFF PASS with the release bars, the tile with 28 checks passed (``tile-release-f50b224``) and the top with 30 (``top-release-f50b224``).

The NaN detect of one unit (image row 0, text column 2) stuck at 0 survived the top's testbench alone until ``values`` placed a NaN in every unit.

Speed grade f1100
-----------------

The f1100 grade runs ``core_clk`` at 0.909 ns. Its design descriptions give that period, so sign-off runs both testbenches of ``sse_tile_f1100`` and ``sse_top_f1100``, on RTL and on both netlists, at 0.909 ns against the same 1.333 ns fabric clock. At 1.0 ns the fabric edges cluster at three phases of a core cycle (1.333 is close to 4/3), and at 0.909 ns at fifteen (1.333 / 0.909 is close to 22/15), so the crossings and the reset tests of the grade meet its own alignments. ``make reset-sweeps GRADE=f1100`` runs the reset sweeps and ``cut_requests`` at 0.909 ns, and ``make four-state GRADE=f1100`` the four-state check. The testbench and the model are the same as for the 1.0 GHz grade, and no run or check was changed for the grade. The sweep's offsets are fixed in nanoseconds, so they fall at other phases of the core cycle than at 1.0 ns, and the result sweep cut its packet in 5,007 cases (1,669 in each part) against 5,002.

On the RTL of commit ``32df7ac`` every run passed at 0.909 ns: sign-off's bench group of ``sse_top_f1100`` (16 of 16 items, 8,192 cycles a block at D = 512) and of ``sse_tile_f1100`` (7 of 7), all five runs of the sweeps (295 cases over the image write and 5,007 over the result packet) with ``cut_requests``, and the four-state check. The RTL of both grades is the same, so coverage and mutants are those of the 1.0 GHz grade and are measured again by each grade's sign-off run.

Release 1.3: error counters cleared by a read
---------------------------------------------

Functional ECO 2 makes the six error counters clear when a status beat reads them. The release's model and testbench stay as they are, and the ECO's model and testbench changes are patches that make applies to a copy (``make eco2-bench``). ``make eco2-bench ECO2_UNWRITTEN=rtl`` runs the same bench on the release 1.2 RTL.

The model gains a class for the error counters. Each status beat carries, for every counter, the smaller of 255 and the events since the previous beat or the reset, and the count restarts with the beat. A reset clears every count. The decoder's five counters follow the request stream exactly, so the bench takes them from the model when it queues a status request, and the beat must match them bit for bit.

``xin_drops`` needs the time of each drop against the beat's sample edge S. The bench frames exchange in as the engine does and stamps every drop with the core edge A of the ``xin_`` beat that shows the wrong length, with two drops for a header beat with ``_last`` that cuts an open block. When a status beat arrives, the bench bounds S from the ports with the rules of *Anthracite-SSE interface* (Status sample):

* S is no earlier than ``e_6(F)`` of the fabric edge F that took the request, and no earlier than ``e_4`` of the ``fres_`` transfer nine beats ahead of it, since the result crossing holds nine beats.
* S is ``e_6(F)`` itself for a request that the bench placed with no wait ahead of it. Such a beat must also be transferred 7 or 8 fabric periods after F.
* Otherwise S is the last core edge more than 2 fabric periods before the fabric edge after which the beat is offered on ``fres_``.

A drop counts in the beat when A <= S - 3, and a crossing synchronizer may move S by one edge either way. Drops below the earliest such bound must be in the beat, and drops in the two edges of doubt at each end may fall in either of two beats. Because S is a single edge, the beat takes the earliest of those drops and the next beat the rest. The model keeps the numbers that one beat may have left to the next, so the two beats together must count every drop exactly once. A beat that saturates at 255 leaves that split open within what the drops allow.

Two changes reach every run of the patched bench. The core clock now runs at a whole number of picoseconds with its high phase rounded up. Before, a run at 0.909 ns ran at 910 ps, because each half period was rounded to the picosecond, so the fifteen positions of the fabric edge drifted by 25 ps every 20 ns instead of 3 ps. Second, each beat's error fields are judged by the new rule, so ``requests`` and ``test_mode`` expect a second read to show only the events since the first.

.. list-table:: Runs of the ECO 2 bench
   :header-rows: 1

   * - Run
     - Drives and checks
     - Review finding that it covers
   * - ``status_counters``
     - Each of the six counters read while it is not zero, first all six at once, each with a count of its own, then each alone, and every read followed by a second one that must show 0
     - A second read that reports the old count again
   * - ``status_back_to_back``
     - Two status requests in consecutive request beats after errors of every kind, six times at shifting phases, then an error, a read, two errors and two reads, all in consecutive beats
     - A second status request that arrives with the first clear reports the old count again
   * - ``status_idle_read``
     - A read, then another after 3,000 idle cycles, then 300 events of every counter read as 255 and read twice more after idles, which must show 0
     - A counter behind a clock gate that opens only on its own event never sees its clear
   * - ``status_error_before``
     - Each of the five decoder errors on the request beat just before a status request, at every position of the fabric edge in the core cycle, followed by a second read
     - A decoder error on the beat just before a status request is in no beat
   * - ``status_drop_window``
     - A drop at each core edge from ``e_2(F)`` to ``e_5(F)`` around a status request with no wait, and a double drop at ``e_3(F)`` and ``e_4(F)``, at every position of the fabric edge (3 at 1.0 ns, 15 at 0.909 ns), each read twice. The run prints which beat took each drop.
     - Exchange-in drops cannot be cleared exactly once at the run control, and the bench cannot place a drop against the sample from the ports
   * - ``status_drop_saturate``
     - ``xin_drops`` standing at each count from 250 to 255 when a double and a single drop fall in the window, at every position of the fabric edge, with a double drop after the window and five more before the second read, then 300 drops between two reads
     - A clear that subtracts the sampled count loses drops at saturation, and 255 bounds a beat
   * - ``status_behind_packet``
     - A status beat behind a 513-beat result packet as it streams, one under a held result stream with no packet, and one behind a packet held 100 beats in until the array stops, with drops during each wait and decoder errors queued behind each request
     - The sample moves with the wait, and drops during it must still be counted once
   * - ``status_reset``
     - The core reset, the fabric reset and both, once while a status beat waits behind a held result packet, and at 36 offsets a third of the slower period apart from the request's transfer, so that the reset falls before the sample, while the beat is in the result crossing and after it left. Every read after a reset must show only the events since it.
     - A reset during a status wait or with the beat inside the crossing

``bench-top`` runs these eight after the twelve runs of sign-off's list, and ``bench-eco2`` runs them alone. Sign-off takes at most twelve runs of a bench, so the design descriptions of the ECO's configurations (``sse_top_eco2`` and ``sse_top_f1100_eco2``) hold the eight status runs with ``workload``, ``requests``, ``values`` and ``test_mode``. The eight release runs left out check behaviour that the ECO does not change, and ``make eco2-bench`` still runs them on the patched copy.

Results
~~~~~~~

The runs below are ``make eco2-bench`` at the patches of commit f531b22, on the RTL patch of commit 262d96b (ECO RTL) and with that patch left out (release 1.2 RTL).

.. list-table::
   :header-rows: 1

   * - RTL
     - Core period
     - Sign-off's twelve runs
     - ECO 2 runs
   * - ECO
     - 1.0 ns
     - 12 pass
     - 8 pass
   * - ECO
     - 0.909 ns
     - 12 pass
     - 8 pass
   * - Release 1.2
     - 1.0 ns
     - 10 pass, ``requests`` and ``test_mode`` fail
     - 8 fail
   * - Release 1.2
     - 0.909 ns
     - 10 pass, ``requests`` and ``test_mode`` fail
     - 8 fail

On the ECO RTL ``status_drop_window`` placed 18 cases at 1.0 ns and 90 at 0.909 ns. At every phase a drop at ``e_2(F)`` or ``e_3(F)`` fell in the first beat and one at ``e_4(F)`` or ``e_5(F)`` in the second, with the double drops alike, as the interface's table places S in RTL simulation. ``status_reset`` found 17, 16 and 17 answers out before the core, fabric and both resets fell and 19, 20 and 19 in flight at 1.0 ns, and 18 and 18 for each kind at 0.909 ns.

On the release 1.2 RTL every failure is a second read that still carries the events of the first. The first error of each failing run at 1.0 ns:

.. code-block:: text

   requests
     status 84000105000800000000000300000101, expected 84000105000800000000000000000101 (mask ffffffffffffffff00ffffffffffffff)
   test_mode
     status 840202a1000800000000010101010101, expected 840202a1000800000000000001010101 (mask ffffffffffffffff00ffffffffffffff)
   status_counters
     status 84000000020002010000050300000000, expected 84000000020000000000000000000000 (mask ffffffffffffffff00ffffffffffffff)
   status_back_to_back
     status xin_drops 1, expected 0 to 0 (0 drops in core cycles 248 to 252, which may fall either side)
   status_idle_read
     status 84000000020000000000040000000000, expected 84000000020000000000000000000000 (mask ffffffffffffffff00ffffffffffffff)
   status_error_before
     status 840001c0000800000000000101000000, expected 840001c0000800000000000001000000 (mask ffffffffffffffff00ffffffffffffff)
   status_drop_window
     status xin_drops 1, expected 0 to 0 (0 drops in core cycles 245 to 246, which may fall either side)
   status_drop_saturate
     status xin_drops 255, expected 10 to 10 (0 drops in core cycles 564 to 566, which may fall either side)
   status_behind_packet
     status xin_drops 7, expected 0 to 0 (0 drops in core cycles 5029 to 5030, which may fall either side)
   status_reset
     status 84000000020000000000010000000000, expected 84000000020000000000000000000000 (mask ffffffffffffffff00ffffffffffffff)

``make eco2-bench-netlists`` runs the patched bench at the grade's core period on the ECO's RTL and on both netlists of the ECO top (``eco2-bench``, ``eco2-bench-synth`` and ``eco2-bench-routed``), and ``make eco2-reset-sweeps`` runs the reset sweeps and ``cut_requests`` on the patched copy's RTL, which is where the release runs them too. A netlist run takes the top's netlist in place of the RTL, the grade's routed tile at every tile and the kit's cells without delay. In runs ``eco2-bench-netlists-526d353`` and ``eco2-reset-sweeps-526d353`` all twenty runs passed on the RTL, the synthesized netlist and the routed netlist at both periods, and all five sweep runs passed at both. ``status_drop_window`` and ``status_reset`` gave the same splits and counts on the netlists as on RTL. Release 1.2's testbench on the synthesized netlist (``make eco2-frozen-bench-synth``, run ``eco2-frozen-bench-synth-526d353``) fails at both periods in the same 16 status checks of ``requests`` and 2 of ``test_mode`` as on the ECO's RTL, and each of them differs in error count fields alone (*ECO 2 bench on the netlists*).

Not run on the ECO: the reset sweeps on a netlist, where a whole result sweep would take about 5 hours, release 1.2's testbench on the routed netlist, ``text_rows`` and the tile's bench. RTL simulation and the netlists without delay give the table's S exactly, so no run has met a sample one edge early or late, and the split of a window between two beats has been checked only at the table's S. No run sends a ``_first`` after a block dropped at its beat 8D and before a beat with ``_last`` has followed it.

Checks beyond the testbenches
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Gate-level simulation of the top
     - Passed in ``top-signoff-1`` and ``make-signoff-079eb49``, with the bench on the synthesized and the final netlist, from three random starts and from all ones.
   * - Scan shift simulation through every chain
     - Passed on the routed top (``make scan-shift-top``, all 20 chains, in ``top-route-1`` and ``make-signoff-079eb49``) and on the routed tile (both chains, ``make-signoff-079eb49``). The check fails on a broken chain.
   * - Four-state simulation in which no control output is unknown after reset
     - Passed (``make four-state``) in ``make-signoff-a5beba3``, ``make-signoff-e47feeb`` and ``make-signoff-079eb49``. The check fails when the reset controller's states are left unknown.
   * - Formal proofs
     - None. No property of the reset controller, the crossing FIFOs or the framing is proved. Equivalence of the placed tile netlist with the RTL is proved in CI (``ci-78f4555``), which is not a proof of function.
   * - Idle power ratio
     - Measured by ``make idle-power`` on the routed netlists of the top and the tiles with their parasitics: 7.06% of full load at SS, 5.63% at TT and 5.59% at FF (``idle-power-78f4555`` on the layout of ``make-signoff-079eb49``), against 15%. The power counts no glitches, the activity comes from one random seed, and the SRAMs (33.8 mW idle on their typical view) are left out as the limit asks. The SS and FF figures rest partly on the SRAMs' typical-only view and are estimates.
   * - Sign-off's bench, coverage and mutants at TEXT_ROWS of 3 and 5
     - Not run. Only the short ``text_rows`` run covers those sizes.
   * - Hold at every SRAM input and the exchange-in clock
     - ``make eco-timing`` reads a sign-off run of the top at SS and FF in the functional mode. It fails when any SRAM input keeps less than 10 ps of hold at FF, or when an exchange-in port register is clocked more than 30 ps from the register that the port budgets count from. On release 1.0's run it fails at FF with 29 inputs of ``u_img2`` below 10 ps (worst +0.2 ps). On ECO 1's run in ``make-signoff-ce6e238`` it passes, with every SRAM input at 13.4 ps or more and the exchange-in registers within 12.2 ps of the reference.

Known weaknesses
----------------

These come from reading the testbench against the specification and from the mutant runs.

* The top's testbench sees each sum only through its BF16 derivative and the three FP32 sums of the summary, so an error in low bits of a 48-bit sum can round away. The tile testbench compares the sums themselves.
* The RTL, the model and the model check all read the same generated fit coefficients. A wrong coefficient would pass every check here, and only the generator's own error figures in *Fit coefficients* bound it.
* The model and the testbench share one reading of the specification for order, labels, framing and counters. The model check covers arithmetic only.
* Exchange in and exchange out blocks, which stay on the core clock, are cut by a reset at one random point per run. Inside a result packet each core cycle is cut by one reset kind only, and both ends of the packet by every kind.
* A word whose two beats were taken before the ports closed may be lost, and the write sweep accepts that, because the interface gives no time from ``freq_`` to the SRAM. It only requires every word to be written when the reset falls late enough, at the last three offsets of each kind. The window is fixed at 28 ns, so a slower write path fails that check rather than passing unseen.
* Every run uses the nominal clock periods of its grade (1.0 ns or 0.909 ns for the core clock). No run has a fabric clock faster than the core clock.
* The RTL's FP32 overflow and subnormal-result paths are never driven. The model check covers them in the model only.
* The counters ``blocks_scored``, ``blocks_received``, ``blocks_forwarded`` and ``xin_drops`` never reach saturation.
* Test mode is checked only for its held resets. The RTL has no scan chains and the specification gives no functional result while ``test_mode`` is high, so the clock gates' test enables are checked only by the scan shift simulation of the netlist.
* The top's testbench alone catches 24 of the tile's 30 mutants over all modules, and no top run can catch the rest at TEXT_ROWS = 4. The tile's release score rests on the tile testbench, whose model of the pass timing is its own reading of the tile ports in *Anthracite-SSE interface*.
* In ``requests`` the cut unknown opcode comes after ``unknown_opcodes`` has saturated at 255, so only ``cut_requests``, which runs from ``bench-reset-sweeps`` and not in sign-off, sees that count for a cut packet.
* The tile's ``workload`` has no idle window, so the tile's idle power is seen only through the top's ``workload`` (``make idle-power``).
