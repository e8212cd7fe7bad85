Anthracite-SSE interface
========================

Anthracite-SSE holds one resident image block of 64 rows and scores it against text blocks of 64 rows that arrive on the exchange link. Each row has D elements in FP8 E4M3, where D is a multiple of 8 from 8 to 512. For every pair of an image row and a text row the engine forms the exact dot product, turns it into a sigmoid-loss derivative in BF16 and adds the loss, the temperature gradient and the bias gradient into FP32 sums. This page gives everything that can be seen at the ports of ``sse_top`` and of ``sse_tile``, and the arithmetic to the bit.

Conventions
-----------

Every link is a valid/ready stream. A beat is transferred on a rising clock edge at which both valid and ready are high. A sender that asserts valid keeps the beat and valid stable until it is taken, except when a reset cuts the packet. The engine never makes valid depend on ready. As a receiver it accepts a valid that drops before it is taken.

A packet is one or more beats. Its first beat has ``_first`` set and its final beat ``_last`` set, and a one-beat packet has both. Receivers frame packets as follows:

* A beat with ``_first`` starts a packet. A packet that was still open is dropped as incomplete.
* A beat without ``_first`` while no packet is open is discarded.
* A beat with ``_last`` ends the open packet.

Packets dropped by these rules are not counted in any status field, except that a text block dropped on exchange in counts once in ``xin_drops``. Discarded beats count nowhere.

A receiver leaving reset has no open packet, so the first complete packet after a reset is accepted, and the tail of a packet cut by the other side's reset is discarded.

Bits are numbered from 0 at the least significant end. Byte ``e`` of a 64-bit chunk is bits ``8e+7:8e``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz; tiles, SRAMs, feeders, epilogue and exchange links
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 750 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``xin_valid``, ``xin_first``, ``xin_last``
     - in
     - 1
     - core
     - Exchange in, from the ring neighbour
   * - ``xin_data``
     - in
     - 64
     - core
     - Exchange in data
   * - ``xin_ready``
     - out
     - 1
     - core
     - Exchange in ready
   * - ``xout_valid``, ``xout_first``, ``xout_last``
     - out
     - 1
     - core
     - Exchange out, to the ring neighbour
   * - ``xout_data``
     - out
     - 64
     - core
     - Exchange out data
   * - ``xout_ready``
     - in
     - 1
     - core
     - Exchange out ready
   * - ``freq_valid``, ``freq_first``, ``freq_last``
     - in
     - 1
     - fabric
     - Fabric requests
   * - ``freq_data``
     - in
     - 128
     - fabric
     - Fabric request data
   * - ``freq_ready``
     - out
     - 1
     - fabric
     - Fabric request ready
   * - ``fres_valid``, ``fres_first``, ``fres_last``
     - out
     - 1
     - fabric
     - Fabric results
   * - ``fres_data``
     - out
     - 128
     - fabric
     - Fabric result data
   * - ``fres_ready``
     - in
     - 1
     - fabric
     - Fabric result ready
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: clock gates transparent, synchronized resets held inactive
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - Scan chains; chain ``2k`` and ``2k+1`` run through tile ``k``, chains 16 to 18 through the top's core-clock registers and chain 19 through its fabric-clock registers

In functional use ``scan_en`` and ``test_mode`` are held at 0. With ``scan_en`` at 0 and no beat on any link, ``test_mode`` may be raised and lowered again, and the engine keeps its state.

Fabric requests
---------------

A request packet starts with a header beat whose bits ``127:120`` hold the opcode. Header bits other than the opcode, the configuration fields and an image write's w are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Beats
     - Action
   * - ``0x01``
     - configure
     - 1
     - Load the configuration below
   * - ``0x02``
     - start
     - 1
     - Start a run with the loaded configuration
   * - ``0x03``
     - image write
     - 1 + 2n
     - Write n words of the image block
   * - ``0x04``
     - status
     - 1
     - Return one status beat on the result stream
   * - other
     - unknown
     - any
     - Discarded up to and including its ``_last`` beat

A configure, start or status packet must be a single beat, with ``_first`` and ``_last`` both set. One that has more beats is discarded as malformed and counted as a format error. Outside a reset, ``freq_ready`` falls only when the request crossing fills behind a status request that holds the decoder.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - After reset
     - Meaning
   * - ``31:0``
     - ``temperature``
     - ``0x3f800000`` (1.0)
     - FP32 scale t of each sum
   * - ``63:32``
     - ``bias``
     - ``0x00000000``
     - FP32 offset b
   * - ``73:64``
     - ``dim``
     - 512
     - Elements per row, D
   * - ``87:80``
     - ``own_block``
     - 0
     - Id of the text block that pairs with the resident image block
   * - ``95:88``
     - ``blocks_to_score``
     - 0
     - Text blocks to score in the next run
   * - ``103:96``
     - ``blocks_to_forward``
     - 0
     - Of those, how many are sent on exchange out

A configure packet is rejected as a whole, leaving every field unchanged, when ``dim`` is not a multiple of 8 or lies outside 8 to 512, or when a run is active. Each rejection counts in ``config_rejects``. D can therefore change only between runs.

Start and run
~~~~~~~~~~~~~

A start packet begins a run when no run is active and ``blocks_to_score`` is not zero. A start during a run, or with ``blocks_to_score`` at zero, does nothing and counts in ``start_rejects``. The run latches the configuration. During the run the engine accepts text blocks on exchange in, scores each one once it has arrived in full, sends a result packet for each on the result stream and forwards the first ``blocks_to_forward`` of them on exchange out, unchanged. When ``blocks_to_forward`` exceeds ``blocks_to_score``, every block of the run is forwarded. The run ends, and ``run_active`` falls, at the core edge after the result packet of the last block has been passed to the result crossing and the last forwarded block has been sent.

Image write
~~~~~~~~~~~

The header's bits ``9:0`` give the first word index w. Each pair of data beats that follows forms one 256-bit word, the first beat bits ``127:0`` and the second bits ``255:128``, and is written at word w, w+1 and so on, modulo 1024. Image word w lives in image SRAM ``w / 256`` at address ``w mod 256``. A word whose second beat does not arrive, because the packet ends or is cut, is not written. Words already written stay written. An image write packet that arrives while a run is active is discarded as a whole and counts once in ``write_rejects``. A header with ``_last`` set writes nothing.

Image row i (0 to 63) of the block belongs to image group ``g = i / 32``, tile ``k = (i mod 32) / 4`` and row ``r = i mod 4`` within the tile. Its chunk c (elements ``8c`` to ``8c+7``) is held in bits ``64r+63:64r`` of word ``w = 256 (2g + k / 4) + 64 (k mod 4) + c``, with element ``8c+e`` in byte e.

Status
~~~~~~

A status packet is answered by one result beat with ``fres_first`` and ``fres_last`` both set. It is sent after any result packet that is already in progress, never inside one. Bits that the table does not name are zero. The run counters and the configuration fields are read one cycle before the status beat enters the result crossing, and `Status sample`_ gives the port edge that each run counter follows. A status beat that waits goes ahead of the next result packet. While it waits the decoder takes no further request, so a result stream held for long also stops the request stream. ``blocks_scored``, ``blocks_received``, ``blocks_forwarded`` and ``nan_seen`` clear when a run starts, and every counter saturates at 255.

The six error counters (``config_rejects``, ``unknown_opcodes``, ``write_rejects``, ``start_rejects``, ``format_errors`` and ``xin_drops``) clear when they are read from release 1.3 on. Each status beat carries, for each error counter, the smaller of 255 and the number of its events since the previous status beat, or since the reset for the first beat after one. The count restarts with that beat, so no event is counted in two beats and, below saturation, none is left out. For example, 300 unknown opcodes between two status beats give 255 in the second beat, and a third beat with no unknown opcode since the second gives 0. `Status sample`_ gives the cycle that divides the events between two beats. In releases 1.0 to 1.2 the error counters clear only at reset, like the run counters they are read one cycle before the status beat enters the result crossing, and every beat reports the count since the reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``7:0``
     - ``blocks_scored``, result packets passed to the crossing in this run
   * - ``15:8``
     - ``blocks_received``, text blocks accepted in this run
   * - ``23:16``
     - ``blocks_forwarded``, text blocks sent on exchange out in this run
   * - ``24``
     - ``run_active``
   * - ``25``
     - ``nan_seen``, a NaN sum since the run started
   * - ``39:32``
     - ``config_rejects``
   * - ``47:40``
     - ``unknown_opcodes``
   * - ``55:48``
     - ``write_rejects``
   * - ``63:56``
     - ``xin_drops``, text blocks dropped for a wrong length
   * - ``71:64``
     - ``start_rejects``
   * - ``79:72``
     - ``format_errors``
   * - ``89:80``
     - ``dim`` as configured
   * - ``103:96``
     - ``own_block``
   * - ``111:104``
     - ``blocks_to_score``
   * - ``119:112``
     - ``blocks_to_forward``
   * - ``127:120``
     - ``0x84``

Status sample
~~~~~~~~~~~~~

The rows of the run counters, ``run_active`` and ``nan_seen`` hold in every release, and what this part says of the error counts holds from release 1.3. Edges are rising edges of ``core_clk`` unless they are called fabric edges. For a fabric edge F, ``e_k(F)`` is the k-th core edge after F, and for a core edge S, ``g_k(S)`` is the k-th fabric edge after S. A core edge at the same instant as F does not count as after it. A status beat is written into the result crossing at one core edge, its sample edge S.

Each error count is kept in the register that the status beat takes its field from, and the beat carries the counts as they stand just before S. At S every count restarts from the increment that reaches it at that edge, so that increment is the first count of the next beat. An event is therefore in the beat with sample S when its increment reaches the count after the previous sample and before S, and in a later beat when it reaches the count at S or after.

The run counters, ``run_active`` and ``nan_seen`` are copied into the status field registers at every edge, so the beat with sample S carries the values that they have after edge S - 2. A count or flag that changes at edge E is in the beat when E <= S - 2.

.. list-table:: Events and the beat that counts them
   :header-rows: 1

   * - Event
     - Edge of the event at the ports
     - The count changes at
     - In the beat with sample S when
   * - Configure, start or image write rejected, unknown opcode, malformed packet
     - D, the core edge at which the decoder takes the request beat that counts (the only beat of a one-beat packet, the ``_last`` beat of a longer one)
     - D + 1
     - D <= S - 2
   * - Exchange-in drop
     - A, the core edge at which the ``xin_`` beat that shows the wrong length is transferred (an early ``_last``, a ``_first`` that cuts the open block, or beat 8D without ``_last``)
     - A + 2
     - A <= S - 3
   * - Text block accepted (``blocks_received``)
     - A, the core edge at which beat 8D with ``_last`` is transferred on ``xin_``
     - A + 2
     - A <= S - 4
   * - Forwarded block sent (``blocks_forwarded``)
     - X, the core edge at which its ``_last`` beat is transferred on ``xout_``
     - X
     - X <= S - 2
   * - Result packet passed to the crossing (``blocks_scored``)
     - P, the edge at which its summary beat enters the crossing
     - P
     - P <= S - 2
   * - Run end (``run_active`` 0)
     - The later of P of the last block and X of the last forwarded block
     - One edge after it
     - That edge <= S - 3
   * - NaN sum (``nan_seen``)
     - Set after its block is accepted and before that block's P
     - Before P
     - At the latest when P <= S - 2

A header beat with ``_last`` that cuts an open block drops two blocks at once, and both count at A. The decoder takes a request beat that was transferred on ``freq_`` at fabric edge F at ``e_4(F)`` or later. It takes the beats in the order of the request stream, at most one a core cycle, and when it takes a status request at edge D it takes no beat at the edges D + 1 to S + 1 of that request. A decoder error is therefore in the beat of the first status request that follows it on ``freq_``, whatever the phase of the clocks.

The sample edge S of a status request that the decoder takes at edge D follows from the table below. S is the first edge that meets every condition that applies.

.. list-table:: Sample edge of a status beat
   :header-rows: 1

   * - Case
     - Sample edge S
   * - No wait: the request crossing holds no earlier beat, no other status request waits, no result packet is in progress at the crossing's input and the crossing has room
     - ``e_6(F)``, where F is the fabric edge at which the status request was transferred
   * - Behind earlier request beats or another status request
     - D + 2
   * - Behind a result packet in progress
     - P + 2 or later, where P is the edge at which the packet's summary beat entered the crossing. The status beat follows the summary beat on ``fres_``
   * - Result crossing full, with the result stream held
     - ``e_4(X)`` or later, where X is the fabric edge of the ``fres_`` transfer that makes room. A full crossing holds nine beats (eight entries and its output register)

A status beat leaves the crossing behind every beat written before it. With no beat ahead of it, it is offered on ``fres_`` just after ``g_3(S)`` and transferred at ``g_4(S)`` if ``fres_ready`` is high. Seen from the result port, a status beat that is offered just after fabric edge Y therefore has its sample more than 2 fabric periods before Y, and more than 2 and at most 3 fabric periods before Y when no beat was ahead of it. With no wait, the sample of a status request transferred at fabric edge F lies more than 5 and at most 6 core periods after F, and its beat is transferred on ``fres_`` 7 or 8 fabric periods after F, in both speed grades.

These edges are exact in RTL simulation. A pointer synchronizer of a crossing can take a change one core edge earlier or later than stated: in silicon when the pointer changes close to a core edge, and in a netlist simulation when a fabric edge and a core edge fall at the same instant. S can therefore lie one edge before or after the table's S. The decoder's order is not affected, but an exchange-in drop transferred at A = S - 3 or A = S - 2 (S as the table gives it) may be counted in either of the two beats around the sample, and the two beats together count it exactly once. Every other drop is in the beat that the table gives. With no wait this window holds the drops transferred at ``e_3(F)`` and ``e_4(F)``, which lie more than 2 and at most 4 core periods after F: 2.0 to 4.0 ns at 1.0 GHz and 1.82 to 3.64 ns at 909 ps. A run counter or flag whose edge lies at its bound or one edge after it (S as the table gives it) shows in that beat or first in the next.

Where a core edge falls after a fabric edge depends on the phase of the two clocks, so a testbench places drops in the window at every phase. At 1.0 GHz three fabric periods are 1 ps short of four core periods, and the first core edge after a fabric edge lies at one of three positions a third of a core period apart, which drift by 1 ps every 4 ns. At 909 ps fifteen fabric periods are 3 ps short of 22 core periods, and there are fifteen positions about 61 ps apart.

A reset clears the counts. A status request that a reset cuts, or a status beat that it removes from the result crossing, is not answered, and the events that it would have carried are not reported.

Exchange links
--------------

A text block on a link is one header beat followed by 8D data beats. The header's bits ``7:0`` hold the block id, and its other bits are sent as zero and ignored. Data beats carry one 64-bit chunk each, in the order row quad q (0 to 15), then chunk c (0 to D/8 - 1), then row ``4q + b`` for b from 0 to 3. So beat ``1 + 4 (q D/8 + c) + b`` carries chunk c of text row ``4q + b``. ``_last`` is set on beat 8D.

Exchange in is ready only while a run is active, fewer than ``blocks_to_score`` blocks have been accepted and a text buffer is free. A block whose ``_last`` comes early, that is cut by a new ``_first``, or whose beat 8D lacks ``_last``, is dropped and counts in ``xin_drops``. Its beats up to ``_last`` are discarded and it does not count as received. A block dropped at beat 8D is closed there. Later beats without ``_first`` are discarded, the next ``_first`` starts a new block, and the dropped block counts once. Exchange out sends a forwarded block header first, with the id it arrived with.

Fabric results
--------------

Each scored block gives one result packet of 513 beats: 512 derivative beats and a summary beat. ``fres_first`` is set on the first derivative beat and ``fres_last`` on the summary beat. Result packets leave in the order in which their blocks were accepted.

A derivative beat holds eight BF16 derivatives, element j in bits ``16j+15:16j``. The 4096 derivatives of a block are sent in the epilogue order given below, eight to a beat.

.. list-table:: Summary beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``31:0``
     - ``loss``, FP32 sum of the losses
   * - ``63:32``
     - ``temperature_gradient``, FP32 sum of d x s
   * - ``95:64``
     - ``bias_gradient``, FP32 sum of d
   * - ``103:96``
     - text block id
   * - ``104``
     - a NaN sum occurred in this block
   * - ``119:105``
     - zero
   * - ``127:120``
     - ``0x81``

Scoring order
-------------

A block is scored in passes. A pass covers image group g (32 image rows) and text group j, which holds text rows ``TEXT_ROWS j`` to ``TEXT_ROWS j + TEXT_ROWS - 1`` that are below 64. With ``TEXT_ROWS = 4`` there are 16 text groups. Passes run with g outer and j inner, so pass ``p = g G + j`` for G text groups. In a pass tile k holds image rows ``32g + 4k`` to ``32g + 4k + 3``, and its unit ``u = r TEXT_ROWS + c`` forms the dot product of image row ``32g + 4k + r`` and text row ``TEXT_ROWS j + c``.

The epilogue takes the sums in the order pass, tile 0 to 7, unit, leaving out units whose text row is beyond 63. Element n of that order (0 to 4095) is derivative n of the result packet.

Arithmetic
----------

FP8 E4M3
~~~~~~~~

An element with sign s, exponent field e and mantissa m has significand ``S = 8 + m`` and exponent ``E = e`` when e is not zero, and ``S = m`` and ``E = 1`` when it is. Its value is ``(-1)^s S 2^(E-10)``. The codes ``0x7f`` and ``0xff`` are NaN, and there is no infinity. The product of two elements is ``Sa Sb 2^(Ea+Eb-2)`` units of ``2^-18``, exact in 36 bits plus sign.

Dot product
~~~~~~~~~~~

Each sum is the exact sum of the D products of its two rows, kept as a 48-bit two's complement number of units of ``2^-18``. It cannot overflow. A sum whose rows contain a NaN anywhere is NaN.

FP32 rules
~~~~~~~~~~

Every FP32 operation below is an IEEE 754 binary32 addition or multiplication rounded to nearest even, with these exceptions. A subnormal operand is taken as zero of the same sign. A result is first rounded as IEEE 754 rounds it, with gradual underflow, and a rounded result that is subnormal is replaced by zero of the same sign. So a product just below ``2^-126`` that rounds up to ``2^-126`` keeps that value. Any NaN result is the canonical ``0x7fc00000``. Overflow gives infinity. No fused multiply-add is used.

Epilogue
~~~~~~~~

For each sum in the epilogue order:

1. ``s`` is the sum in FP32, rounded to nearest even. A zero sum gives ``+0``, and a NaN sum gives ``0x7fc00000``.
2. ``logit = (t x s) + b`` with the run's temperature t and bias b.
3. The label z is +1 when the text block's id equals ``own_block`` and the image row and text row have the same index, and -1 otherwise. ``u = z logit`` is exact (a sign change, with NaN kept canonical).
4. The loss ``L`` and the sigmoid ``G`` are taken from the fit below at u, and the derivative is ``d = -z G``, again an exact sign change.
5. The derivative is sent as BF16, rounded to nearest even from d (NaN as ``0x7fc0``).
6. Element n adds into partial sum ``n mod 4`` of each of three accumulators, which start at ``+0`` for every block: ``loss += L``, ``temperature_gradient += d x s`` and ``bias_gradient += d``. After element 4095 each result is ``(P0 + P1) + (P2 + P3)``.

Loss fit
~~~~~~~~

The fit approximates ``L(u) = log(1 + exp(-u))`` and ``G(u) = 1 / (1 + exp(u))``. For ``-16 <= u < 16`` the segment is ``k = floor(u) + 16`` (0 to 31), and

``L = ((aL[k] x u) + bL[k]) x u + cL[k]`` and ``G = ((aG[k] x u) + bG[k]) x u + cG[k]``,

evaluated in that order with FP32 operations. Below -16 (``-inf`` included), ``L = -u`` and ``G = 1.0``. At 16 and above (``+inf`` included), ``L = +0`` and ``G = +0``. A NaN u gives NaN for both. The coefficients are listed in *Fit coefficients*, which is generated together with the package that the RTL uses.

Resets
------

Both resets are asynchronous and active low. A reset of either domain alone resets the whole engine, and both together do the same.

Each reset must be held low for at least four periods of the slower running clock (5.4 ns in functional mode). Both clocks must run during a reset. Each domain closes its ports from its own clock: within 6 cycles of that domain's clock after either reset input falls, ``freq_ready``, ``fres_valid``, ``xin_ready`` and ``xout_valid`` are low, and they stay low until the engine has left reset. A packet in flight is cut without its ``_last`` beat. The logic behind the ports is reset only after the ports of both domains have closed, and the ports open again only after the logic behind them on both sides has left reset. No port ever changes in response to a reset except on an edge of its own clock.

A reset clears the configuration to its values after reset, ends any run, marks both text buffers free, empties the crossing FIFOs and the result stream, and clears every counter. No SRAM is cleared, so the image block written before a reset is still there after it.

After the later of the two releases, ``freq_ready`` rises within 40 fabric cycles. Exchange in stays not ready until a run starts.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Image write during a run
     - Discarded whole, ``write_rejects`` counts
   * - Configure during a run
     - Rejected, configuration unchanged, ``config_rejects`` counts
   * - Start during a run
     - Ignored, ``start_rejects`` counts
   * - Unknown opcode
     - Discarded up to its ``_last`` beat, ``unknown_opcodes`` counts
   * - D out of range or not a multiple of 8
     - Configure rejected, ``config_rejects`` counts
   * - Text block offered before a run or after the last block
     - Not accepted, ``xin_ready`` low
   * - Exchange in late
     - The array waits with its clocks gated and resumes when the block has arrived
   * - Exchange out held
     - The buffer stays in use, and the array waits for a free buffer
   * - Result stream held
     - The result FIFO fills, then the epilogue, drain and array stop. No result is lost
   * - Status during a result packet
     - Sent after that packet

Tile ports
----------

``sse_tile`` has ``4 x TEXT_ROWS`` dot-product units. Every input is registered inside the tile next to its pin, and every output comes from a register. The top drives every tile input from a register placed next to the tile. ``TW`` is ``64 x ceil(TEXT_ROWS / 4)``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``ctl_reset``
     - in
     - 1
     - Synchronous reset, active high, held for at least 8 cycles. While it is high the root clock gate is open
   * - ``ctl_enable``
     - in
     - 1
     - Opens the tile's root clock gate
   * - ``ctl_step``
     - in
     - 1
     - A chunk cycle: ``img_data`` and ``txt_data`` carry data
   * - ``ctl_first``
     - in
     - 1
     - With the first step of a period, this period starts a pass
   * - ``ctl_last``
     - in
     - 1
     - With the first step of a period, this period ends a pass
   * - ``ctl_rows``
     - in
     - TEXT_ROWS
     - With the first step of a pass, the text rows present in it
   * - ``img_data``
     - in
     - 64
     - Image chunk of row p in step p of a period
   * - ``txt_data``
     - in
     - TW
     - Text chunks: lane l (bits ``64l+63:64l``) in step p of a period holds the chunk of text row ``p ceil(TEXT_ROWS / 4) + l``, where that row is below TEXT_ROWS
   * - ``ctl_drain``
     - in
     - 1
     - Requests the next sum of the last finished pass
   * - ``res_valid``
     - out
     - 1
     - ``res_sum`` and ``res_nan`` carry a newly drained sum
   * - ``res_sum``
     - out
     - 48
     - Sum in units of ``2^-18``
   * - ``res_nan``
     - out
     - 1
     - The sum is NaN
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains

Steps come in periods of four consecutive cycles, and a pass of D elements is D/8 periods. The top may pause between periods but never inside one. The tile reads ``img_data`` and ``txt_data`` only with a step, and ``ctl_first``, ``ctl_last`` and ``ctl_rows`` only in the cycles named above, so their values at other times do not matter. ``ctl_enable`` must be high from ``TILE_WAKE_CYCLES`` (2) cycles before the first step until ``TILE_SUM_LATENCY`` cycles after the last.

Let e be the cycle in which the last step of a pass is at the tile pins. The pass's sums are held from cycle ``e + TILE_SUM_LATENCY`` (9) until the same point of the next pass. A drain request at cycle x gives ``res_valid`` with the sum at cycle ``x + TILE_DRAIN_LATENCY`` (2). Sums come out in unit order, leaving out units whose text row was not present, one for each request. A request after the last present unit gives nothing. Let e' be the same cycle of the next pass. The top must issue the last drain request of a pass no later than cycle ``e' + TILE_SUM_LATENCY - TILE_DRAIN_LATENCY``, and no request earlier than cycle ``e + TILE_SUM_LATENCY``.

While ``res_valid`` is low, ``res_sum`` and ``res_nan`` keep the values of the last drained sum. The value of ``res_sum`` is not specified when ``res_nan`` is set. A ``ctl_reset`` that reaches the pins in cycle r clears ``res_valid``, ``res_sum`` and ``res_nan`` from cycle ``r + TILE_DRAIN_LATENCY`` until the first sum drained after the reset. It also ends the pass in progress and discards the held sums, so a drain request gives nothing until the first pass after the reset has ended.

The image rotation gives tile k its image ``k mod 4`` cycles after tile 0, so the top delays tile k's ``txt_data`` and its pass controls (``ctl_enable``, ``ctl_step``, ``ctl_first``, ``ctl_last`` and ``ctl_rows``) by the same amount. Each tile therefore sees the timing above, shifted by ``k mod 4`` cycles. ``ctl_reset`` and ``ctl_drain`` reach every tile in the same cycle, so the sums of all tiles return in order on one merge, and tile k's first drain request of a pass comes at least 4k cycles after tile 0's.
