Anthracite-SSE design plan
==========================

Anthracite-SSE is the sigmoid-loss similarity engine of one compute cluster. It keeps a resident image block of 64 rows and scores it against text blocks of 64 rows that pass by on the exchange ring. A row has D elements in FP8 E4M3, where D is a multiple of 8 from 8 to 512. For each of the 4,096 pairs of an image row and a text row the engine forms the exact dot product, converts it to FP32, applies temperature, bias and label sign, and returns the derivative of the log-sigmoid loss in BF16. It also returns FP32 sums of the loss and of the temperature and bias gradients. Every port, packet and rounding step is specified in *Anthracite-SSE interface*, and this page does not repeat them.

The engine is hardened at two levels. Eight instances of ``sse_tile`` (``u_tile_0`` to ``u_tile_7``) do the dot products. ``sse_top`` holds the twelve SRAMs, the feeders, the configuration decoder, the epilogue, the links and the clock-domain crossings. We target ASAP7 at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C), with hold also met at the fast corner. A second speed grade, f1100, closes the same block at 1.1 GHz (see `Speed grade f1100`_).

Data flow
---------

A block is scored in passes. In a pass each tile takes four image rows and ``TEXT_ROWS`` text rows and steps through their elements two a cycle, and a pass of D elements lasts D/2 cycles. The eight tiles hold different image rows (32 in all, one image group) and share the same text rows (one text group). A block is made of 2 image groups times ``ceil(64 / TEXT_ROWS)`` text groups, with the image group as the outer loop. ``TEXT_ROWS`` is a parameter of the package ``sse_pkg``, allowed from 3 to 5. It stays at 4, the value that the first synthesis found nearest the tile's cell estimate (see `Cells`_), and it is never overridden at an instance. When it does not divide 64 the last text group is short, and the units of the missing rows are masked and their sums never sent.

Tiles 0 to 3 form the north row from west to east and tiles 4 to 7 the south row. For each pass the band between the rows reads the image from two SRAMs and the text from the current text buffer and feeds every tile. The sums of a pass are drained one at a time into the epilogue, which turns each into a derivative. While one text block is scored the next one arrives on exchange in and the current one leaves on exchange out, and the ring keeps pace with the array.

.. list-table:: Streams at TEXT_ROWS = 4 and D = 512
   :header-rows: 1

   * - Stream
     - Width
     - Rate
   * - Image feed to one tile
     - 64 bits (4 rows of 2 elements)
     - Every cycle of a pass
   * - Image feed to all tiles
     - Two SRAM words of 256 bits
     - Every cycle of a pass
   * - Text broadcast to all tiles
     - ``16 x TEXT_ROWS`` bits a cycle on a ``64 x ceil(TEXT_ROWS / 4)`` bit spine
     - One SRAM word every 4 cycles
   * - Sums to the epilogue
     - 48 bits and a NaN flag
     - 128 a pass, 0.5 a cycle. The epilogue takes 1 a cycle
   * - Exchange in and exchange out
     - 64-bit beats
     - 4,097 beats a block each way, 32 bits a cycle on average
   * - Fabric results
     - 128-bit beats
     - 513 beats a block
   * - Fabric requests
     - 128-bit beats
     - Configuration, start and image writes, mostly between runs

The rates are derived under `Sizes and margins`_.

Tile
----

Units and pipeline
~~~~~~~~~~~~~~~~~~

The tile has ``4 x TEXT_ROWS`` dot-product units (16 at TEXT_ROWS = 4), arranged as four image rows by ``TEXT_ROWS`` text rows. Each cycle a unit takes 16 bits of its image row and 16 bits of its text row, which are two E4M3 pairs, and adds both products into a 48-bit fixed-point accumulator in units of 2^-18. Each product is the 8-bit product of the two 4-bit significands shifted left by ``Ea + Eb - 2``, and it fits in 36 bits plus sign. The sum of 512 such products stays below 2^45. The accumulator therefore never overflows and every sum is exact. A NaN operand sets a flag that travels with the unit's sum.

.. list-table:: Unit pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - R
     - Read address register, 32-way 16-bit select in the operand register file, operand register at the unit. Exactly one cycle.
   * - M
     - Decode, 4 x 4 significand products, exponent sums, signs and NaN
   * - A
     - Alignment shift to the 48-bit grid and negation
   * - C
     - ``acc = (first cycle of pass ? 0 : acc) + p0 + p1``. On the last cycle of a pass the sum goes to a shadow register, and the next pass starts without a bubble.

The accumulate closes on itself every cycle. If a 48-bit carry-propagate add after the product add does not fit one stage, the fallback is a carry-save accumulator, and ``TILE_SUM_LATENCY`` in the package follows the pipeline that is built. The carry-propagate add fits. The routed tile meets setup at SS by +33.1 ps with its worst path into the pair sum (``tile-signoff-9574bf0``, and the same slack in ``make-signoff-079eb49``). The sums are held 9 cycles after the last step of a pass.

Operand register file
~~~~~~~~~~~~~~~~~~~~~

Beside the units sits a standard-cell register file that double-buffers the operands and turns the feeders' row-major chunks into the column order that the units read. An entry holds one chunk of 8 elements of one row.

.. list-table:: Operand register file at TEXT_ROWS = 4
   :header-rows: 1

   * - Part
     - Size
   * - Image entries
     - 8 of 64 bits (4 rows, two halves)
   * - Text entries
     - ``2 x TEXT_ROWS`` of 64 bits (8)
   * - Image write port
     - One 64-bit chunk a cycle
   * - Text write port
     - ``ceil(TEXT_ROWS / 4)`` chunks a cycle (64 bits, 128 at TEXT_ROWS = 5)
   * - Read ports
     - ``4 + TEXT_ROWS`` of 16 bits, one per image row and per text row, each a 32-way select

Steps come in periods of four cycles. In one period the image port writes chunk c of rows 0, 1, 2 and 3, one row a cycle, into the half that is not being read. In the next period the halves swap and every unit reads elements ``8c`` and ``8c + 1`` of its rows in the first cycle, ``8c + 2`` and ``8c + 3`` in the second, and so on. The text half works the same way. The 32-way selects are placed next to the units they feed.

Drain
~~~~~

The shadow registers are drained one sum for each ``ctl_drain`` request, in unit order, leaving out masked units. The top holds the array at the end of a pass until every sum of the previous pass has been drained, to avoid overwriting a shadow register before it is read. The drain issues the requests of a pass one a cycle, the first ``TILE_SUM_LATENCY + FEED_LATENCY + 2`` cycles after the pass's last period is launched (see Feed latency), and the next pass's last period is launched at the earliest in the cycle after the last request. After a pass of N sums the next pass therefore takes at least ``N + TILE_SUM_LATENCY + FEED_LATENCY + 2`` cycles: 147 after 128 sums at TEXT_ROWS = 4, 116 after 96 at 3 and 180 after 160 at 5. A pass of D/2 cycles is stalled below D = 296 at TEXT_ROWS = 4, 232 at 3 and 360 at 5. After the last text group, 32 sums at TEXT_ROWS = 3 and 128 at 5, the bound is 52 and 148 cycles. Any pass is also stalled while the result stream is held.

After the last sum of a block the epilogue takes no sum for 39 cycles while it combines its partial sums, and the drain, whose requests wait for room in its queue of 8 sums in front of the epilogue, lets the first pass of the next block issue only 8 requests meanwhile. With stalled passes this adds 19 cycles a block at TEXT_ROWS = 4 and 18 at 3 and 5, and less where the passes have slack. At TEXT_ROWS = 4 a block takes ``32 x max(D/2, 147) + min(19, max(0, 313 - D))`` cycles: 4,723 up to D = 288, then 4,753, 4,873 and 4,993 at D = 296, 304 and 312, and ``32 x D/2`` from D = 320. At TEXT_ROWS = 3 a block takes 4,994 cycles up to D = 104 and ``44 x D/2`` from D = 232, and at 5 it takes 4,634 up to D = 296 and ``26 x D/2`` from D = 360. These block times are counted from the RTL's stages as above. The testbench measures the block time only at D = 512.

Clock and ports
~~~~~~~~~~~~~~~

The tile's clock enters through one root gate (``sse_clock_gate``). A small ungated branch ahead of it holds the gate's enable register, the input registers of ``ctl_enable``, ``ctl_reset`` and ``ctl_drain``, the drain logic and the ``res_`` port registers. The drain works while the array is gated, and the gate can be opened again after idling. The top keeps the gate open until the last pass of a run has drained. While the registered reset is high the gate is forced open, so that every gated register sees the reset.

Every tile input is registered inside the tile next to its pin and driven from a register in the top next to the tile, and every output comes from a register. Tile boundary paths are register to register. The tile has two scan chains on ``core_clk``.

Top
---

SRAMs and word layouts
~~~~~~~~~~~~~~~~~~~~~~

All twelve SRAMs are ``fakeram7_256x256`` (256 words of 256 bits, one port, read data in the next cycle) behind the wrapper ``sse_sram``. Four hold the image block and eight hold the two text buffers A and B.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Contents
     - Word
     - Address
   * - IMG0, IMG1
     - Image group 0 (rows 0 to 31). IMG0 serves tiles 0 to 3, IMG1 tiles 4 to 7.
     - Chunk c of the four rows of tile k, row r in bits ``64r+63:64r``
     - ``64 (k mod 4) + c``
   * - IMG2, IMG3
     - Image group 1 (rows 32 to 63), tiles as above
     - As above
     - As above
   * - A0 to A3
     - Text buffer A, rows 16s to 16s + 15 in SRAM s
     - Chunk c of rows ``4q`` to ``4q + 3``, row ``4q + b`` in bits ``64b+63:64b``
     - ``64 (q mod 4) + c``
   * - B0 to B3
     - Text buffer B, as A
     - As A
     - As A

Text words are numbered ``64q + c`` for row quad q, which is also their order on the exchange link, and word n lives in SRAM ``n / 256`` of its buffer. The image word index of the image write packet maps the same way onto IMG0 to IMG3.

Image feeder
~~~~~~~~~~~~

Each row of four tiles has an image channel between its two image SRAMs, IMG0 and IMG2 for the north tiles and IMG1 and IMG3 for the south tiles. During a pass of image group g each channel reads the SRAM of that group every cycle, for the four tiles of its row in turn. The word walks down a triangle of registers that sends row r of it in the r-th cycle after capture, so each tile gets its four 64-bit chunks, row 0 first, one a cycle. The SRAMs of the other group are idle. Because of this rotation tile k receives its image ``k mod 4`` cycles after tile 0, and the band delays the tile's ``txt_`` and ``ctl_`` inputs by the same number of cycles. Each tile then sees the timing of *Anthracite-SSE interface* (Tile ports), and its sums come out that much later.

Image writes reach the channels only between runs. The decoder hands each data beat of an image write packet along the band as a 128-bit beat with its word index and half. The channel of the target SRAM collects the first beat in the first stage of its triangle and writes the word with the second beat, so a word whose second beat never comes is not written.

Text feeder, text buffers and exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One text buffer is current and the other is next. The text feeder reads the current buffer, one word in each period of four cycles at TEXT_ROWS = 4, and two when a text group crosses a row quad (TEXT_ROWS of 3 or 5). It broadcasts ``16 x TEXT_ROWS`` bits a cycle on the spine, which is pipelined along the band with a register next to each tile. Exchange out reads the current buffer too, at most one word every four beats, when the block is one of the first ``blocks_to_forward`` of the run. It sends the header first, with the id that the block arrived with.

The four SRAMs of a text buffer form two facing pairs, one in each SRAM row (A0 A1 north and A2 A3 south for buffer A). Each pair registers its read data in its own channel: a feed read goes into the pair's window register and an exchange out read into the pair's word register. Only 64-bit chunks and beats leave a channel, and the select between the two pairs of a buffer works on those. The word register also collects the four exchange in beats of a word before it is written. Read requests are registered on their way to the buffer, and the feeder tells exchange out a cycle ahead which buffer its next read takes, so that an exchange out read never meets a feed read of the same buffer.

Exchange in registers each beat at the port, frames it in the next cycle and sends it, registered again, along the band to the buffer, where four beats make a word of the next buffer. Because the framing lags the port by a cycle, ``xin_ready`` is low in the cycle after beat 8D of a block, or after a header that comes in its place, and, when beat 8D carries ``_last``, until the block's arrival has been registered on its way to run control (three cycles). No beat of a later block is therefore taken before the buffer state has caught up. Exchange in is ready only while a run is active, fewer than ``blocks_to_score`` blocks have been accepted and a buffer is free. A configure packet is rejected during a run. D therefore changes only between runs, and a block is never taken before the run that scores it has its D. A block is scored once it has arrived in full. A buffer becomes next again only when the feeder and exchange out have both finished with it. When the next block is late on exchange in, or exchange out is held so that no buffer comes free, the array stops between periods and waits with its clocks gated.

Only beats run along the band: the 64-bit exchange beats, the text spine, the per-tile image chunks and the 128-bit image write beats. Every 256-bit bus runs only between an SRAM and the logic in the channel next to its pins, where words are built and split.

Feed latency
~~~~~~~~~~~~

The pass sequencer issues the steps of a period from its step register. The text of a step reaches tile 0's pins ``FEED_LATENCY`` cycles later, 8 at TEXT_ROWS = 4, through the text read register, the SRAM, the pair's window, the text select, the spine's entry and column registers and the tile port register. At TEXT_ROWS of 3 and 5 a text group can span two row quads and the path is one cycle longer. Delay lines bring the step to the image reads and to the tile controls, so that each meets its data. Counted from the launch of a pass's last period, the drain issues the pass's first request after ``TILE_SUM_LATENCY + FEED_LATENCY + 2`` cycles, its start delay of ``TILE_SUM_LATENCY + FEED_LATENCY - 1`` and three register stages. The request reaches tile 0 two cycles later, through the drain's output register and the tile port register. The pass's last step reaches tile 0 after ``FEED_LATENCY + 4`` cycles, so the request comes exactly ``TILE_SUM_LATENCY`` cycles after it, the earliest that the tile allows.

The latency was 6 cycles before the SRAM pairs' read data was registered in the channels. Passes still follow each other without a gap, so the block time at D = 512 stays at 8,192 cycles.

Fabric request and decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests arrive on ``fab_clk``. The raw beats (data, ``_first`` and ``_last``) cross to ``core_clk`` in an asynchronous FIFO (``sse_async_fifo``) of 8 entries with Gray-coded pointers through ``sse_sync``, and framing and decoding happen on the core side. The decoder handles configure, start, image write and status packets and counts every rejection. Image writes reach the SRAMs only while no run is active. The decoder stops taking beats while a status request waits for the result stream.

The decoder sits at the west end of the band and the result path at the east end, about 310 um apart. The status request and its answer therefore pass register stages each way along the band, and a request is taken as new only after it has been seen low. The counters are read one cycle before the status beat enters the result crossing.

Every link frames its packets with ``_first`` on the first beat and ``_last`` on the final beat, because FP8 data can take any value and no data beat can otherwise be told from a header. A receiver leaving reset discards beats until the next ``_first``. A ``_first`` that arrives inside a packet drops the partial packet and starts the new one. The engine marks its result packets the same way, so that the receiver of the result stream can do the same.

Epilogue
~~~~~~~~

The epilogue (``sse_epilogue``) takes one sum a cycle in the order pass, tile 0 to 7, unit. It converts the 48-bit sum to FP32, computes the logit, applies the label sign and evaluates the loss and its derivative with the piecewise-quadratic fit. It packs eight BF16 derivatives into a beat. The loss, temperature gradient and bias gradient each have four interleaved FP32 partial sums, which lets their adders be pipelined up to four cycles deep. The partial sums are combined in a fixed order at block end and sent in the summary beat. Its input ready comes from a register that counts credits against free room downstream, never directly from the result stream's ready. The epilogue has its own clock gate, closed when it holds nothing and forced open during reset.

Result crossing
~~~~~~~~~~~~~~~

Result beats cross to ``fab_clk`` in a second asynchronous FIFO of 8 entries of 130 bits. It had 16 entries at the first synthesis, but 8 still pass one beat every fabric cycle. A status beat, composed by the top from the counters, is inserted only between result packets. A full FIFO stops the epilogue, which stops the drain and then the array. No result is lost.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Serves
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - Tiles, SRAMs, feeders, epilogue, exchange links
   * - ``fab_clk``
     - 1.333 ns, asynchronous to ``core_clk``
     - 10 ns
     - Fabric request and result ports

Reset sequence
~~~~~~~~~~~~~~

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each is synchronized into both domains by ``sse_reset_sync``, so each domain sees both reset inputs from its own clock. Behind the synchronizers every register uses a synchronous active-high reset, because ASAP7 scan flops have no asynchronous reset. A reset of either domain resets the whole engine.

The reset controller (``sse_reset_ctrl``) runs one small state machine in each domain, and each machine sees the other's state through ``sse_sync``. The states are Gray coded (OPEN 00, CLOSED 01, RESET 11, DONE 10), so a sample taken during a change reads as the old or the new state. The core machine leads and the fabric machine follows one step behind.

.. list-table::
   :header-rows: 1

   * - State
     - Ports
     - Domain reset
     - Core machine goes on
     - Fabric machine goes on
   * - OPEN
     - Open
     - Released
     - To CLOSED on a reset request, or when the fabric is seen in CLOSED or RESET
     - To CLOSED on a reset request, or when the core is seen out of OPEN
   * - CLOSED
     - Closed
     - Released
     - To RESET when the fabric is seen in CLOSED or RESET
     - To RESET when the core is seen in RESET
   * - RESET
     - Closed
     - Asserted
     - To DONE after ``RESET_HOLD_CYCLES`` (16) cycles counted with the fabric seen in RESET and no request
     - To DONE after 16 cycles without a request, once the core is seen in DONE
   * - DONE
     - Closed
     - Released
     - To OPEN when the fabric is seen in DONE. To RESET on a new request or when the fabric is seen in CLOSED.
     - To OPEN when the core is seen in OPEN. To RESET when the core is seen in CLOSED or RESET.

A closed port holds ``xin_ready`` and ``xout_valid`` low in the core domain, and ``freq_ready`` and ``fres_valid`` low in the fabric domain. For example, when ``core_rst_n`` is pulled low alone in mid-traffic, the core machine closes exchange in and exchange out. The fabric machine sees the core leave OPEN and closes the fabric ports. The core then enters RESET, and the fabric follows when it sees that. The core counts 16 cycles with the fabric in reset and moves to DONE, the fabric counts its own 16 and moves to DONE once it sees the core there, and the ports open in the same order: the core when it sees the fabric in DONE, the fabric when it sees the core in OPEN. A reset of the fabric alone starts with the fabric closing, and the core takes the lead from its next step. A packet in flight is cut without its ``_last`` beat, and the receivers drop it by the framing rules above.

The rules behind the sequence are these:

* Ports close from registers of their own clock. An asynchronous close could drop ready or valid a few picoseconds before a live neighbour's clock edge and make its input metastable.
* Logic is reset only after the ports of both domains have closed. No port can then accept a transfer while the logic behind it is in reset, and both sides of every crossing FIFO are reset while nothing moves. They start empty together.
* The core counts its hold only while the fabric is in reset, so that the fabric side of each crossing FIFO has been seen empty through the pointer synchronizers before the core leaves reset.
* Ports open only after both domains have left reset, so that no beat enters a crossing whose far side is still in reset.
* A short request is held. A request is owed until the domain has been through RESET after it, and the partner's state pulls the other domain through the whole sequence even if it never saw the request itself.
* Under a request every state bit is driven to a known value, so that a four-state simulation leaves reset from an unknown state.
* While reset is asserted, the root gates of the tiles, feeders and epilogue are forced open, and they stay open until the reset has passed every registered stage on its way (for example the band registers in front of a tile). Those cycles lie inside ``RESET_HOLD_CYCLES``.

A request must last four periods of the slower clock, 5.4 ns in functional mode (four periods of 1.333 ns, rounded up), so that each synchronizer samples it cleanly. Everything after that is timed by the state machines, which is why the minimum length does not depend on the depth of the pipelines. The closing and reopening limits seen at the ports are given in *Anthracite-SSE interface* (Resets). In test mode ``sse_reset_sync`` holds the requests inactive and both machines stay in OPEN.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Clock gates
     - Reset requests
   * - func
     - 1.000 ns and 1.333 ns
     - 0
     - 0
     - Follow their enables
     - Active
   * - shift
     - 10 ns both
     - 1
     - 1
     - Transparent through their test enable
     - Held inactive

There are 20 scan chains: two in each tile, three through the top's core-clock registers and one through its fabric-clock registers. No chain mixes clock domains, so no lockup latches are needed.

Chains are stitched after global placement, each through a band of its clock's flops from its scan input to its scan output. In the top, a band's flops are taken one clock gate after another and by location within a gate. A link between two gates' branches shares only the trunk of the tree, and the on-chip variation below the trunk costs it most of its hold slack. Chains stitched by location alone took 9,581 hold buffers at the scan inputs in ``make-signoff-e47feeb``.

Floorplan
---------

The top is near square. Two rows of four tiles sit north and south of a central band, and the south row is mirrored (MX) so that every tile's pins face the band. Channels between tiles are at most 12 um. Data enters on the west edge and leaves on the east.

.. list-table:: Band, from north to south
   :header-rows: 1

   * - Row
     - Contents, from west to east
   * - North port registers
     - Registers driving and receiving the north tiles, with their ``k mod 4`` delays
   * - North SRAM row
     - A0 A1, IMG0 IMG2, B0 B1
   * - Central strip
     - The text spine, and the epilogue in the east half
   * - South SRAM row
     - A2 A3, IMG1 IMG3, B2 B3
   * - South port registers
     - As for the north tiles

The fabric request path, the decoder, the image write assembly and exchange in sit at the west end of the band, where the data enters. Exchange out and the result FIFO sit at the east end, where it leaves.

An SRAM has all its pins on one vertical edge (the west edge when unrotated, on M4). The SRAMs therefore stand in facing pairs around a channel that holds their feeder logic, the west one of a pair mirrored (MY) and the east one unrotated (R0).

The tile outline follows from 58% utilization of its routed cells, and the top outline from the tiles, the channels and the band. Both are fixed once the first tile is routed. Tile pins are on M5 on the edge that faces the band.

The placement trial of the top (``top-place-trial``, on an abstract of the placed tile, so every figure is an estimate) used a core of 347.8 x 416.9 um with the tiles at a pitch of 89.856 um, which leaves 11.6 um channels. From south to north the band held an 11.3 um port strip, the south SRAM row, a central strip of 54.2 um, the north SRAM row and a second port strip. The central strip is twice the height planned below because the epilogue alone places at 4,270 um2. A fence that held the epilogue in the east half of the strip overflowed, so the epilogue is left free and spreads over most of the strip.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Tiles route on M1 to M6. The top routes signals up to M7 and uses M8 and M9 for power. The tile grid ends in M6 straps that the top joins from M7. The top grid runs on M7 to M9. Its M7 straps, 5.4 um apart, cross the SRAMs' M4 rails and join them by short via stacks, which leave only small pads on M5 and M6 over the SRAMs. Static IR drop is limited to 3% of the supply in all, split as 1% inside a tile and 2% at the top, because the drops of the two levels add. Each SRAM is taken at 3 mW.

Clock tree and power
--------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core insertion delay at the slow corner, through the hierarchy
     - Mean arrival within 30 ps of 595 ps (565 to 625 ps)
   * - Core skew over every register and SRAM clock pin
     - At most 100 ps
   * - SRAM clock pins
     - About 40 ps ahead of the registers that drive them at SS, inside the 100 ps window

Each tile tree starts at the tile's clock pin with its root gate and the small ungated branch, which is balanced with the rest. In the routed tile the registers lie 198 ps behind the pin at SS, with a spread of 9.4 ps (``tile-signoff-9574bf0``).

The top's tree is built in four steps, and the SRAM clocks are set once more on the routes. The tree builder first builds the trees of the top's own registers, with the SRAM clock pins taken off the net, and the eight tile pins as macro sinks. Buffers beside the ``core_clk`` port then delay the whole tree until the mean arrival over the hierarchy reaches 595 ps. That mean counts the top's registers and, for each tile, its 4,128 registers at the pin's arrival plus 198 ps. A tile pin that arrives more than 12 ps before the top's registers less 198 ps gets buffers beside it. Last, each SRAM clock pin is driven by a separate buffer beside the pin, fed from the net of the ungated tree that brings the pin within 12 ps of 60 ps ahead of the top's registers. Where no net nearby does, the pin is fed from a nearer, earlier net and delayed by buffers beside it. The settings are in the top's layout settings, and the tree stage's report lists every step.

In ``make-signoff-e47feeb`` the routed SRAM clock pins came 20 to 30 ps earlier than the tree stage aimed, which made them the earliest sinks of the hierarchy. The tree stage therefore aims them further ahead than they are to end. The repair stage on the routed top then extracts the wires and delays every SRAM clock pin that leads the registers feeding its SRAM by more than 48 ps (40 ps and a tolerance of 8 ps). It adds buffers beside the pin, about 33 ps each, as long as each buffer brings the pin nearer to 40 ps.

The lead serves only the SRAMs' 50 ps input hold at FF, because the SRAM paths keep over 100 ps of setup at SS. A lead of 35 to 40 ps at SS kept every SRAM input above +10 ps of hold at FF with no delay cells. Without the lead 82 inputs would miss in ``make-signoff-e47feeb`` and 224 in ``comb-3`` (``scripts/sram_timing.tcl``).

That buffer step is coarse. In release 1.0 one delay buffer took ``u_img2``'s pin from too early to 7 ps of lead, and its inputs kept 0.2 ps of hold at FF. Release 1.1 therefore sets the SRAM clocks a last time in timing ECO 1 on the routed top, with sign-off's own parasitics. An SRAM whose worst input keeps less than 13 ps of hold at FF (the 10 ps above and 3 ps of margin) gets other threshold flavours in its two clock buffers. The LVT, RVT and SLVT cells of one size share footprint and pins, so no cell moves and no wire changes, and one swap moves the pin by 8 to 16 ps at SS (3 to 6 ps of hold at FF). Of the combinations that reach 13 ps, the one that moves the pin least is kept.

Idle standard-cell power must be at most 15% of full load, measured with the same netlist on the testbench's idle window (the engine waiting for exchange in) and on its sustained workload. The tile root gates, the gates of the feeders and the epilogue and the enables found by synthesis provide this.

Storage in the top loads on gated clocks instead of through enable multiplexers. Each entry of the two crossing FIFOs, of the drain queue and of the epilogue's result queue has its own gate, which opens only for a write into that entry. The text buffers' windows and word registers, the image channels' triangles, the spine and the operand registers of the tile ports load on gated feeder clocks. Every gate is forced open while reset is asserted. Together with the smaller result FIFO this brought the top's own logic down to 49,484 cells after synthesis at commit e42ae9e (see `Cells`_), and idle storage is no longer clocked.

SLVT cells are at most 25% of the cells at each level, and LVT is unrestricted.

Sizes and margins
-----------------

Figures marked (est.) are estimates. They rest on library data, on the typical-only SRAM view or on sizing before synthesis, and the first synthesis and the first routed databases replace them.

Stage budget
~~~~~~~~~~~~

.. list-table:: One core stage at the slow corner with LVT scan flops
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - 30
   * - Flop setup (est.)
     - 25
   * - Flop clock to output (est.)
     - 69 to 90
   * - Clock on-chip variation (est.)
     - 15 to 30
   * - Left for logic and wire
     - 825 to 861
   * - After the 5% data derate (divide by 1.05)
     - 786 to 820

We plan with about 780 ps of logic and wire a stage (est.), or 750 ps with RVT flops (est.). An 8-bit add and compare is cheap, a 48-bit carry-propagate add takes about one stage and an FP32 add two to three (est.).

An SRAM read takes 218 ps from clock to data in the typical view, and 240 ps with the 10% derate that we apply because the view is typical only (both est.). A stage that starts at an SRAM keeps about 780 - (240 - 90) = 630 ps (est.), plus about 50 ps from the early SRAM clock. A stage that ends at an SRAM input loses 25 ps to the SRAM's 50 ps setup and 50 ps to the early clock, keeping about 705 ps (est.). Both are ample for a register in the channel next to the SRAM.

The port budgets are counted from the mean clock arrival and leave, before setup or clock to output, 1,000 - 500 - 30 = 470 ps for exchange in, 1,000 - 450 - 30 = 520 ps for exchange out and 1,333 - 600 - 40 = 693 ps for the fabric ports. Every port is registered next to its pin.

Block time and rates
~~~~~~~~~~~~~~~~~~~~

A block at D = 512 takes ``2 x ceil(64 / TEXT_ROWS) x 256`` cycles, 8,192 at TEXT_ROWS = 4. The sustained workload of the testbench measures it.

.. list-table:: Sizes by TEXT_ROWS at D = 512
   :header-rows: 1

   * - TEXT_ROWS
     - 3
     - 4
     - 5
   * - Units a tile
     - 12
     - 16
     - 20
   * - Text groups, rows in the last one
     - 22, 1
     - 16, 4
     - 13, 4
   * - Passes a block
     - 44
     - 32
     - 26
   * - Block time in cycles
     - 11,264
     - 8,192
     - 6,656
   * - Products a cycle, all tiles
     - 192
     - 256
     - 320
   * - Text bits a cycle, spine width
     - 48, 64
     - 64, 64
     - 80, 128
   * - Register file entries, read ports
     - 14, 7
     - 16, 8
     - 18, 9
   * - Sums a pass
     - 96, 32 in the last group
     - 128
     - 160, 128 in the last group
   * - Shortest pass without a drain stall, in cycles, and D from which no pass stalls
     - 116 (52 after the last group), D = 232
     - 147, D = 296
     - 180 (148 after the last group), D = 360
   * - Shortest block time in cycles, and D up to which it holds
     - 4,994, D = 104
     - 4,723, D = 288
     - 4,634, D = 296
   * - D from which a block takes passes x D/2 cycles
     - 232
     - 320
     - 360
   * - Result stream use at the shortest block, 1.0 GHz and f1100
     - 14%, 15%
     - 14%, 16%
     - 15%, 16%
   * - Exchange link use, ``(8D + 1) / block time``
     - 36%
     - 50%
     - 62%

Where passes stall, the drain sets the block time (see Drain), and a block takes longer than the 4,096 cycles in which the epilogue could take its 4,096 sums.

A text block is one header and 8D data beats, 4,097 beats at D = 512, or 32 KiB. Arriving at one beat a cycle it takes 4,097 cycles, half a block time at TEXT_ROWS = 4, which leaves room for a neighbour that falls behind to catch up. A result packet is 4,096 / 8 = 512 derivative beats and a summary beat. At TEXT_ROWS = 4 a block lasts 8,192 ns, about 6,140 fabric cycles, so the result stream is used 8% of the time. Loading a whole image block takes one header and 2 x 1,024 data beats, about 2.7 us at 750 MHz.

SRAMs
~~~~~

An SRAM holds 256 x 256 bits, 8 KiB, and the twelve hold 96 KiB. The image block (64 rows of 512 bytes, 32 KiB) fills four, and each text buffer of 32 KiB fills four more. Each image SRAM of the active group is read every cycle of a pass and written only between runs. In a text buffer the feeder needs at most two reads and exchange out at most one read in every four cycles, and exchange in at most one write in the other buffer, so one port per SRAM is enough.

Each SRAM measures 33.25 x 84 um (2,793 um2), 33,516 um2 for all twelve. Each has 266 inputs besides its clock (256 data, 8 address, enable and write enable), 3,192 in all. Buffer chains for their 50 ps hold would cost about 2 to 5 cells each, 6,000 to 16,000 cells (est.), which the early SRAM clock avoids.

Areas and outlines
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result (est.)
   * - Tile cells
     - 26,000 cells
     - About 2,900 um2
   * - Tile after scan
     - 2,900 + 330
     - 3,230 um2
   * - Tile routed, with tree and repair
     - 3,230 x 1.08 to 3,230 x 1.24
     - 3,500 to 4,000 um2
   * - Tile core at 58%
     - 3,500 / 0.58 to 4,000 / 0.58
     - 6,000 to 6,900 um2, about 75 x 85 um
   * - Top width
     - 4 x 75 + 3 x 12
     - About 340 um
   * - Top height
     - 2 x 85 + 220 (band)
     - About 390 um
   * - Band height left beside two SRAM rows
     - 220 - 2 x 84
     - About 52 um for the central strip and the port registers
   * - Band width left beside six SRAMs
     - 340 - 6 x 33.25
     - About 140 um for three pair channels and the two ends
   * - Band area left beside the SRAMs
     - 340 x 220 - 33,516
     - About 41,000 um2

At the tile's average of about 0.11 um2 a cell (2,900 / 26,000), the top's own 17,000 to 30,000 cells were expected to take about 1,900 to 3,300 um2 (est.). The first synthesis gave 8,600 um2 (41,623 um2 less 33,023 um2 of SRAMs, ``synth-1``), and the placement trial 11,516 um2 of cells (``top-place-trial``). That is still well inside the 41,000 um2 left beside the SRAMs, but it doubled the central strip.

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Ceiling (sign-off limit)
     - After synthesis
   * - Tile
     - 26,000 cells, about 4,500 flip-flops (est.)
     - 52,000
     - 23,881 cells, 4,128 registers (``synth-1``)
   * - Top's own logic
     - 17,000 cells (est.), corrected to 50,000 after the first synthesis
     - 100,000
     - 56,693 cells, 14,412 registers (``synth-1``). 49,484 cells at commit e42ae9e, 50,780 in ``make-signoff-079eb49``.
   * - Whole engine
     - 8 x 26,000 + 17,000 = 225,000 placed cells (est.)
     -
     - 8 x 23,881 + 49,484 = 240,532 cells

Of the tile's flip-flops, the register file has 16 x 64 = 1,024 and the accumulators and shadow registers 16 x 2 x 48 = 1,536, which leaves about 1,900 for the unit pipelines, the sequencer and the ports (est.). Each ceiling is twice the planned size.

The first synthesis also sized the tile at the other allowed values of ``TEXT_ROWS``. It decided the parameter, which stays at 4.

.. list-table:: Tile after synthesis (``synth-1``)
   :header-rows: 1

   * - TEXT_ROWS
     - 3
     - 4
     - 5
   * - Cells
     - 18,549
     - 23,881
     - 29,641
   * - Registers
     - 3,298
     - 4,128
     - 5,027
   * - Distance from the 26,000 estimate
     - 7,451 below
     - 2,119 below
     - 3,641 above

The top's own logic is far above its estimate because the estimate left out an FP32 datapath running at one element a cycle. Every derivative needs the conversion of the sum, two multiplies and an add for the logit, two quadratics of two multiplies and two adds each, and a multiply and three accumulating adds. The epilogue synthesized alone gives 26,649 cells, about half of the top. The crossing FIFOs with the status path and the decoder held 3,868 registers in the first synthesis (16 x 130 bits of results, 8 x 130 bits of requests), the image and text channels 2,544 and the per-tile port registers 1,104. Commit e42ae9e cut the result FIFO to 8 entries and moved the top's storage from enable multiplexers to gated clocks (see `Clock tree and power`_), which brought the count down to 49,484. The planned size of the top's own logic was then corrected from 17,000 to 50,000 cells, with the ceiling at 100,000.

IR drop
~~~~~~~

At 0.63 V the 3% limit is 18.9 mV, of which 6.3 mV is inside a tile and 12.6 mV at the top. An SRAM at 3 mW draws about 4.8 mA, and the twelve about 57 mA.

Speed grade f1100
-----------------

The f1100 grade is the same block closed at 1.1 GHz in the slow corner, a core clock period of 909 ps. It is a drop-in part with the function, ports, pin positions, outlines, SRAMs, floorplan and clock structure of the 1.0 GHz grade, so a chip can place either. Only the core clock's period changes. Every other target stays as given above, and the port delays stay absolute because the link adapters' wires do not get shorter. Each SRAM is taken at 3.3 mW, the 3 mW above scaled with the clock. A block at D = 512 still takes 8,192 core cycles, which is 7.45 us in place of 8.19 us.

The grade is built with ``make GRADE=f1100`` in folders of its own and signed off as ``sse_tile_f1100`` and ``sse_top_f1100``, beside ``sse_tile``, ``sse_top`` and ``sse_top_eco1``. Level, clock, mode and port names are those of the 1.0 GHz grade. The testbench and the reference model are those of release 1.1, so the grade is reached without touching them. The grade's design descriptions give the core clock as 0.909 ns, and every bench run of both f1100 levels, on RTL and on netlists, runs at the grade's clock ratio against the 1.333 ns fabric clock. The reset sweeps run at that period too. At 1.000 ns the fabric edges fall at three phases of a core cycle, and at 0.909 ns at fifteen (15 x 1,333 ps is 3 ps short of 22 x 909 ps), which the crossing and reset tests must meet.

Stage budget at 909 ps
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: One core stage at the slow corner with LVT scan flops, f1100
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 909
   * - Setup uncertainty
     - 30
   * - Flop setup (est.)
     - 25
   * - Flop clock to output (est.)
     - 69 to 90
   * - Clock on-chip variation (est.)
     - 15 to 30
   * - Left for logic and wire
     - 734 to 770
   * - After the 5% data derate (divide by 1.05)
     - 699 to 733

We plan with about 690 ps of logic and wire a stage with LVT flops (est.), or 660 ps with RVT flops (est.). That is 90 ps less than at 1.0 GHz, because uncertainty, setup and clock to output do not shrink with the period.

Budgets from the 1.0 GHz sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path keeps its delay when the period shrinks, and the clock tree keeps its 595 ps of insertion. Its slack at 909 ps is therefore its slack at 1.0 GHz less 91 ps. The table takes every slack from sign-off's timing of release 1.1 (``make-signoff-ce6e238``, the top after ECO 1), at SS but for the SRAM hold at FF, and the windows count from the mean clock arrival as in `Stage budget`_.

.. list-table:: Budgets at 909 ps
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - Path
     - Window at 909 ps
     - Slack at 1.0 GHz
     - Slack at 909 ps
     - Needed
   * - Tile, worst setup (align shift into the pair sum)
     - One stage, about 690 ps of logic (est.)
     - +33.1 ps
     - -57.9 ps
     - 58 ps faster
   * - Top, worst setup (epilogue, FP32 conversion into the scale product)
     - One stage, about 690 ps of logic (est.)
     - +37.0 ps
     - -54.0 ps
     - 54 ps faster
   * - Exchange in, port to first register
     - 909 - 500 - 30 = 379 ps
     - +38.6 ps
     - -52.4 ps
     - 52 ps faster
   * - Exchange in, ``xin_ready``
     - 379 ps
     - +158.2 ps
     - +67.2 ps
     - Met
   * - Exchange out, register to port
     - 909 - 450 - 30 = 429 ps
     - +181.5 ps
     - +90.5 ps
     - Met
   * - Exchange out, ``xout_ready`` to its registers
     - 429 ps
     - +49.6 ps
     - -41.4 ps
     - 42 ps faster
   * - Band, exchange in to text buffer B and text buffer A to exchange out
     - One stage
     - +53.3 and +65.0 ps
     - -37.7 and -26.0 ps
     - 38 ps faster
   * - Fabric ports
     - 1,333 - 600 - 40 = 693 ps, unchanged
     - +247.6 ps at the worst (``fres_ready``)
     - Unchanged
     - Met
   * - Crossings between the clocks
     - Bounded at one core period, 909 ps
     - +637.3 ps
     - +546.3 ps
     - Met
   * - Scan ports in the functional mode
     - 909 - 400 - 30 = 479 ps
     - +117.9 ps
     - +26.9 ps
     - Met
   * - Tile sums into the top's drain
     - One stage, through the tile's view
     - +119.0 ps
     - +28.0 ps
     - Met
   * - SRAM read, SRAM output to its window register
     - 690 - (240 - 90) = 540 ps (est.), plus the SRAM clock's lead
     - +553.6 ps
     - +462.6 ps
     - Met
   * - SRAM input setup
     - 690 - 25 - 50 = 615 ps (est.)
     - +337.8 ps
     - +246.8 ps
     - Met
   * - SRAM input hold at FF
     - 50 ps of hold at the SRAM, independent of the period
     - +13.4 ps
     - +13.4 ps
     - At least 10 ps, as in release 1.1
   * - Tile view's minimum period in the top
     - At most 909 ps
     - 976.7 ps (23.3 ps left)
     - 67.7 ps over
     - 68 ps less, with margin

At 1.0 GHz 226 of the tile's endpoints kept less than 91 ps, all of them pair sums, accumulators and shadow registers of the dot units, fed from the align shift and from the sequencer's first-cycle flag. In the top 527 did: 324 in the epilogue, 134 behind ``xout_ready``, which reaches the exchange-out queue and the run control's forward count through logic, 67 of the 68 exchange-in port registers and the two band paths. These are the paths that fail at 909 ps if nothing changes, and the only ones that get SLVT.

The tile's view in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times each tile by its Liberty view. In ``make-signoff-ce6e238`` the view's minimum period at SS was 976.695 ps, which left 23.3 ps at 1.0 GHz, while sign-off timed the tile itself at +33.1 ps. The view reads 9.8 ps slower than the tile. A tile closed at 909 ps with less than 10 ps of its own slack would therefore pass its own sign-off, and ``sse_top_f1100`` would then fail on the tile's minimum period.

Timing sessions on the routed tile of ``make-signoff-ce6e238`` found the cause. The view is written from the flow's own extraction and delay calculation, and its minimum period is the period less the tile's slack there (1,000 - 23.31 = 976.69 ps). On the flow's parasitics the tile reads +23.31 ps with the clock reconvergence pessimism removed (11.6 ps), and +8.63 ps with that removal off, so the view does credit it. On sign-off's parasitics the same session reads +28.16 ps on the path that sign-off times at +33.6 ps (from ``g_row[2].g_column[1]`` ``shift[5]`` to ``pair_sum[25]``). The clock side is identical and the data arrive 5.4 ps later. The 9.8 ps thus split into about 4.9 ps of extraction (the flow's parasitics against sign-off's) and about 5 ps of delay calculation (the flow's timer against sign-off's on the same parasitics). Clock reconvergence does not explain the gap, and neither do the input drivers, because the views are written without them.

The view is what the top times, so we close the tile on the timing that the view is written from. The f1100 tile is repaired with a setup margin of 20 ps in place of 10 (the tile's layout settings), so that its view fits 909 ps with margin. Sign-off should then read the tile about 10 ps better than its view. The views are still written from the flow's extraction, and the wider margin applies to the f1100 grade alone, so the 1.0 GHz grade builds with the settings of release 1.1.

Power, IR drop and area
~~~~~~~~~~~~~~~~~~~~~~~

Full-load power rises by about 20% (est.). The clock gives 10% (1,000 / 909 = 1.10), and about 5% more cell area and the leakage of SLVT cells give the rest. On sign-off's power of release 1.1 (TT, the sustained workload's activity, ``make-signoff-ce6e238``) that takes a tile from 14.3 to about 17.2 mW and the top's own cells from 29.3 to about 35.1 mW (est.). At 3.3 mW an SRAM draws about 5.2 mA, and the twelve about 63 mA.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share of the 3% limit
     - 1.0 GHz (``make-signoff-ce6e238``)
     - Expected at 909 ps (x 1.2, est.)
   * - Tile
     - 1% (6.3 mV)
     - 0.32% (2.26 mV)
     - About 0.38% (2.4 mV)
   * - Top
     - 2% (12.6 mV)
     - 1.20% (8.38 mV)
     - About 1.44% (9.1 mV)

Idle standard-cell power was 7.06% of full load at SS at 1.0 GHz (``make-signoff-ce6e238``). The clock scales the dynamic power of the idle window and of the workload alike, so the ratio moves only with leakage, and leakage counts in full in the idle window. Leakage added at x percent of full load gives a ratio of (7.06 + x) / (100 + x), which stays at 15% or below up to x = 7.94 / 0.85 = 9.3%. SLVT therefore goes only on paths that fail at 909 ps, and idle and full-load power are measured on the grade's first synthesized netlist, before layout, and again on its layout at SS, TT and FF. SLVT also speeds the data paths and costs hold at FF. The SRAM inputs keep 246.8 ps of setup at 909 ps, so they get no SLVT and keep their hold of release 1.1.

Synthesis at a tighter period grows area, and the tile outline is fixed. The floorplan check lets the placed tile stray from 58% by 5% of it (2.9 points), so the tile has about 5% of cell area to give. The first f1100 synthesis grew it by 0.3% (see `Measured figures`_).

Closing the grade
~~~~~~~~~~~~~~~~~

The means are taken in order of cost, and each next one only where the path reports show that those before it fall short.

#. Synthesis and placement at 909 ps, with SLVT only on paths that fail at that period, up to 25% of the cells at each level.
#. Hold repair on the port paths judged on routed parasitics, so that the surplus hold buffers on the exchange-in inputs go. In release 1.1 the repair before routing added them on estimated wires. On ``xin_data[57]`` seven hold buffers take 241 ps of the 337 ps from the port to its register at SS, while the exchange-in inputs keep 37.7 ps or more of hold at FF. The port needs 52 ps of that back.
#. The tile closed until its view's minimum period fits 909 ps with margin, as above.
#. Retiming in the RTL, only for the paths that the first three leave failing. The cycle behaviour at every port of the top stays as it is, so the locked testbench still passes. The one-cycle read from address to unit input and the accumulate that closes on itself every cycle stay. A stage added inside a tile changes the tile's port timing and must be matched in the top's drain, and it is an architecture change that gets a review. Both grades must build and sign off from one commit, so an RTL change also means that the 1.0 GHz grade is laid out and signed off again.

The first three were enough, and the RTL is unchanged. Synthesis at 909 ps met the period in the tile and missed it by 8 ps with the trees in the top, with 5.1% SLVT over the design. The tile met its view's margin at the first layout. The top needed, besides the hold repair of the exchange-in inputs after routing, the 1.0 GHz grade's pins in both floorplans, a routed slew repair that may change the scan enable's tree, and the same timing ECO on sign-off's parasitics that release 1.1 made at 1.0 GHz, which sets the threshold flavour of SRAM clock buffers. Each of these is a setting of the f1100 grade alone, so the 1.0 GHz grade builds as in release 1.1. *Closing the f1100 top* gives the runs, and the figures are below.

The review of the grade's budgets also found two groups of top paths that the list of means above does not name, ``xout_ready`` into the exchange-out queue (+49.6 ps at 1.0 GHz, so -41.4 ps at 909 ps unchanged) and the two band paths from exchange in to text buffer B's gate enable and from buffer A to exchange out (-37.7 and -26.0 ps at 909 ps). Synthesis and repair at the period closed both. In sign-off's timing of the routed f1100 top, ``xout_ready`` keeps +14.5 ps and is among its five worst core paths, with the exchange-in inputs and the epilogue's fit evaluation. The band paths were not looked up.

Functional ECO 2
----------------

Release 1.3 clears the six error counters when a status beat reads them (see *Anthracite-SSE interface*, section Status). A clear sent back from the result port to the counters would arrive some cycles after the sample, while the counters keep counting, so events between the sample and the clear would be lost or counted twice. We therefore sample and restart in one register at one edge. The counts move into the status field registers at the east end, which the beat already takes, and each counter's events travel east as increments. At the edge at which the beat enters the result crossing (``status_take`` in the result port) every count field loads the increment arriving with it in place of its sum. No clear goes back to the decoder or the run control. The run counters and the configuration fields keep their rule.

The decoder keeps a one-bit register per error, loaded with the event of the cycle, in place of its five 8-bit counters. Exchange in already registers its drops (``block_drops``, 0 to 2 a cycle) at the west end, and the run control's ``xin_drops`` counter at the east end only added them up, so it goes, and ``block_drops`` feeds the field's adder across the band directly. In release 1.2's routed top ``xin_drops`` stands at the east end beside the field registers, so today's path from ``block_drops`` into its adder has the same shape, a band crossing from a register into an 8-bit saturating adder. The decoder's increments cross the band the same way, where the old counters fed the field registers with no logic in between.

.. list-table:: Registers of ECO 2
   :header-rows: 1

   * - Registers
     - Count
     - Change
   * - ``status_fields[73:26]``, the six error fields
     - 48
     - Count with saturation, restart at ``status_take``, and clear at reset (they had no reset)
   * - ``u_request.u_decoder`` ``config_rejects``, ``unknown_opcodes``, ``write_rejects``, ``start_rejects``, ``format_errors``
     - 40
     - Removed
   * - ``u_run_control.xin_drops``
     - 8
     - Removed
   * - ``u_request.u_decoder`` ``config_reject_increment``, ``unknown_opcode_increment``, ``write_reject_increment``, ``start_reject_increment``, ``format_error_increment``
     - 5
     - Added

The ECO's frozen table takes its list of exceptions from *ECO 2 registers*, which names each register and its reason. The field registers keep their names, so the ECO finds them in the routed database by name. The five added registers belong at the decoder, where the removed counters stood, and not next to their loads at the east end, because a register there would leave the decoder's logic on an unregistered path along the band. The top's core-clock scan chains (16 to 18) lose 48 flops and gain 5.

No changed register sits behind a clock gate. The RTL clocks the field registers, the decoder's counters and increments and ``xin_drops`` with ``core_clk`` directly, and synthesis adds no gates of its own (every clock gate of the top's synthesized netlist is an instance of ``sse_clock_gate``). No gate enable therefore changes, and the ECO's query for gates in front of the changed registers must come back empty.

Stage counts
~~~~~~~~~~~~

The interface's figures follow from counting the registers on each path, with e_k the k-th core edge after a fabric edge and g_k the k-th fabric edge after a core edge.

* Status request, with no wait. The request crossing's write pointer moves at the fabric edge F that takes the beat. The pointer's two synchronizer stages take it at e_1 and e_2, the crossing's output register loads the beat at e_3 and the decoder takes it at e_4, where ``status_request`` is set. The result port registers the request (``request_seen``) at e_5, and the beat is written into the result crossing at e_6. So S = e_6(F), or D + 2 for a request that the decoder takes at D.
* The answer. ``status_taken`` is set at S + 1 and clears ``status_request`` at the same edge, so the decoder, which takes nothing while ``status_request`` is set, takes its next beat at S + 2 at the earliest. ``request_done`` clears at S + 3, and the next sample is at S + 4 at the earliest.
* Decoder error. Taken at D, its increment register loads at D and the field at D + 1, so it is in the beat when D + 1 <= S - 1. Every error before the status request on the request stream has D <= S - 3, and every error after it has D >= S + 2.
* Exchange-in drop. The beat transferred at A is in the port registers from A, it is framed in the next cycle, ``block_drops`` loads at A + 1 and the field at A + 2. In release 1.2 ``xin_drops`` added one more stage.
* Departure. The result crossing's write pointer moves at S, its two synchronizer stages take it at g_1 and g_2, and the output register offers the beat from g_3, so it leaves at g_4 at the earliest.
* Full result crossing. The read pointer moves at the fabric edge X that takes a beat from a full crossing, its synchronizer stages take it at e_1 and e_2, the registered full flag falls at e_3 and the status beat is written at e_4.

Budgets
~~~~~~~

.. list-table:: Cells of the counting logic, estimated
   :header-rows: 1

   * - Logic
     - Cells
     - Of which flops
   * - Release 1.2, five decoder counters and ``xin_drops``
     - 208
     - 48
   * - Release 1.3, six count fields with restart and reset
     - 204
     - 48
   * - Release 1.3, decoder increments
     - 5
     - 5

The estimate comes from a synthesis of the counting logic alone with Yosys and ABC on the kit's LVT cells at SS, at 909 ps, outside the flow, and holds for both grades. The ECO therefore removes about 210 cells and adds about 170 with the buffering of ``status_take`` to the 48 fields, a change of about 380 cells in a top of about 62,000 after layout at either grade (see `Measured figures`_) and a net loss of about 40, all on the core clock. The 48 changed field registers remain, with new logic in front of them. The ECO must meet every limit of its grade, and the one new path shape, a band crossing into a saturating adder, has a twin in release 1.2 that meets timing at both grades. The ECO came out at 341 cells removed and 195 added at 1.0 GHz, and 336 and 214 at f1100, a net loss of 146 and 122 cells: more went than the estimate, since the routed logic of the old cones also held the routed repair's buffers, and the copies with the repair of the new logic (28 and 31 buffers) came to a little more than the estimated 170 (*ECO 2 on the routed tops*).

ECO stage
~~~~~~~~~

The ECO is made on each grade's routed top in the steps below, by ``make eco2`` (flow/top/eco2.tcl, then the top's own fill and final stages). The figures of steps 1 and 2 come from runs ``eco2-synth-944c4b4`` and ``eco2-diff-4ba837d`` (see *ECO 2 stage: synthesis of the patched top and the ECO's difference*), and those of steps 3 to 6 from run ``eco2-stage-f22b657`` (see *ECO 2 on the routed tops*), which starts from the ECO 1 databases of ``make-signoff-020df53``.

1. Synthesis of the patched RTL at the grade's period, with the release's script and constraints. Since synthesis keeps the RTL's clock gates and infers none, the patched netlist has the same 68 gates as the frozen one, each clocking the same 12,804 loads, which a check of the build compares gate by gate. The patched top has 14,865 registers, 43 fewer than the frozen one.
2. A query of the patched netlist against the routed database. Registers match by name once the kind that synthesis appends is stripped, and the scan flops keep their names. A register of both sides has changed where its fan-in cone starts at an added or removed register. The query finds exactly the 48 changed, 48 removed and 5 added registers of *ECO 2 registers* in both grades, with no clock gate in front of any, and it stops where it finds other registers. A new synthesis also restructures some unchanged logic (233 registers at 1.0 GHz and 40 at f1100, mostly multiplier outputs in the epilogue), whose cones then start at other bits of unchanged registers. Those keep their routed logic.
3. The edit of the database. The changed registers' data pins are disconnected and the 48 removed registers go. Each cone is then walked from its register's data pin. A net of the patched netlist whose structure the routed logic already has is taken from there, and any other is driven by a copy of its netlist cell. Two nets have the same structure when their drivers have the same function over inputs of the same structure, back to the same registers, ports and macro pins, with buffers and pairs of inverters seen through and the inputs of symmetric gates taken in any order, so that the routed repair's resizing, rebuffering and pin swaps do not hide a match. Where several routed nets qualify, the one driven nearest the register is taken. The reset with its test bypass and ``status_take`` are among the nets so found. At 1.0 GHz 162 cells are copied and 15 nets are taken from the routed logic (178 and 19 at f1100). The routed cells that then have no load are swept, 293 at 1.0 GHz and all 288 at f1100 of those that the query lists. The one left at 1.0 GHz is an inverter that the routed repair shared between the old counter logic and a scan link. The five added registers are scan flops, since every flop of the top is one.
4. The scan chains. Each added register takes the place, clock, scan enable and chain links of one removed counter bit of its own error (``config_reject_increment`` takes ``config_rejects[0]``, and so on), and every other removed flop is taken out of its chain by joining what it drove to the net on its scan input. A link can run through inverters that the routed repair shared with the counters' logic, so the stage checks that a removed flop drives nothing but scan inputs and scan outputs, through buffers and inverters, once that logic is swept. The core-clock chains 16 to 18 lose 43 flops in all, and the chain listing is written again.
5. Placement. Every unchanged cell is kept. The new cells are placed at the mean place of their loads, and of their drivers where they have no placed load, then legalized by detailed placement with every unchanged cell locked. The field cones go at the east end, where the 48 fields stand (x from 234 to 308 um at 1.0 GHz), and the increments stand where the counter bits that they replace stood, at the west end. The five increments then cross the band on one net each, in place of the 40 counter bits that fed the fields before, and ``u_exchange_in.block_drops`` crosses it as in release 1.2.
6. Repair and routing. A repair of the new logic alone buffers and sizes it on placement estimates, with every unchanged cell and every net whose pins are unchanged kept from it. It added 28 buffers at 1.0 GHz. Only the nets whose pins changed lose their wires and are routed again (329 at 1.0 GHz and 342 at f1100, new nets included). On the flow's extraction of the routed wires the ECO's endpoints, the data pins of the changed and added registers, keep 264.2 ps of setup at 1.0 GHz and 96.6 ps at f1100, and the whole top's worst setup and hold move by less than 2 ps against its start (25.3 to 25.8 ps and 8.3 ps at 1.0 GHz, 17.3 to 15.4 ps and 6.7 ps at f1100, where the worst path starts at the input ``xout_ready`` as in release 1.2's sign-off), so the second repair round, which the stage runs on the routed wires where the margins are missed, was not needed. Then come fill, the final database and the GDS. The stage repeats: a second run gave the same DEF, netlist, abstract and chain listing in both grades.
7. The equivalence check proves the ECO netlist equal to the patched RTL. It also covers the restructured registers of step 2, which the query does not compare by function.

Measured figures
----------------

The flow runs are listed with their commits in the table of runs, and the testbench runs are named by the commit they ran on. Figures of the top's placement trial rest on an abstract of the placed tile and on the SRAM's typical-only view, so they are estimates. The routed timing and power of the top take the SRAMs from their typical-only view with a 10% derate, so they are estimates wherever an SRAM is involved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block time at D = 512
     - 8,192 cycles
     - ``workload`` run of the testbench, at commits 9e8b53f and e42ae9e, and in ``make-signoff-079eb49``
   * - Tile after synthesis
     - 23,881 cells, 3,390 um2
     - ``synth-1``
   * - Top's own logic after synthesis
     - 56,693 cells, 41,623 um2 with the SRAMs
     - ``synth-1``
   * - Tile placed at SS, ideal clocks
     - Setup +42.5 ps, hold +9.4 ps, 59.6% of the free core, 25,061 cells
     - ``ci-a516327``
   * - Top placed at SS, ideal clocks (est.)
     - Setup -484 ps on ``core_clk`` and +39 ps on ``fab_clk``, hold +27 ps, no global-route overflow, 68.3% utilization
     - ``top-place-trial``
   * - Tile routed, sign-off's extraction
     - Setup +33.1 ps at SS, hold +8.4 ps at FF, 57.8% utilization
     - ``tile-signoff-9574bf0``, with the same setup and hold in ``make-signoff-079eb49``
   * - Top routed, sign-off's extraction
     - Setup +37.0 ps at SS, hold +0.2 ps at FF, 62,671 cells after layout
     - ``make-signoff-079eb49``
   * - Clock through the hierarchy at SS
     - Mean arrival 610.5 ps, spread 85.3 ps, SRAM clock pins 40.0 ps ahead
     - ``make-signoff-079eb49``
   * - Top after timing ECO 1, sign-off's extraction
     - Setup +37.0 ps at SS, hold +8.4 ps at FF, every SRAM input 13.4 ps or more at FF
     - ``make-signoff-ce6e238``
   * - Clock through the hierarchy at SS after ECO 1
     - Mean arrival 610.5 ps, spread 89.2 ps, SRAM clock pins 44.4 ps ahead
     - ``make-signoff-ce6e238``
   * - Static IR drop
     - Tile 0.32%, top 1.20%
     - ``make-signoff-079eb49``
   * - Idle standard-cell power against full load
     - 7.06% at SS, 5.63% at TT, 5.59% at FF
     - ``idle-power-78f4555``, on the layout of ``make-signoff-079eb49``
   * - SLVT share
     - Top 5.2%, whole design 2.9%
     - ``make-signoff-079eb49``
   * - Tile after synthesis, f1100
     - 24,131 cells, 4,128 registers, 3,423.0 um2, SLVT 5.0%. The estimate meets 909 ps by 1 ps. At 1.0 GHz synthesis gave 24,048 cells, 3,414.1 um2 and SLVT 3.3%, and met 1,000 ps by 4 ps (``make-signoff-ce6e238``).
     - ``synth-f1100-32df7ac``, the first f1100 synthesis at commit 32df7ac
   * - Top's own logic after synthesis, f1100
     - 50,792 cells (50,812 with the SRAMs and tiles), 14,908 registers, 41,098.1 um2 with the SRAMs, SLVT 5.6%. The estimate misses 909 ps by 107 ps with ideal clocks and by 8 ps with the clock trees, in the epilogue (the fit evaluation's sigmoid multiply and the loss add) and at the tile scan-out ports. At 1.0 GHz synthesis gave 50,780 cells, 41,110.6 um2 and SLVT 7.4%, and missed 1,000 ps by 40 ps (``make-signoff-ce6e238``).
     - ``synth-f1100-32df7ac``
   * - Top's testbench at a 0.909 ns core period
     - 16 of 16 items passed, 8,192 cycles a block
     - Sign-off's design and bench groups of ``sse_top_f1100`` in ``synth-f1100-32df7ac``
   * - Tile routed, f1100, sign-off's extraction
     - Setup +45.1 ps at SS, hold +8.7 ps at FF, 58.1% utilization. The view's minimum period at SS is 872.9 ps, 36.1 ps inside 909 ps.
     - ``tile-f1100-36a5ab4``, ``tile-release-f1100-ccc3e1a``
   * - Top routed with its ECO, f1100, sign-off's extraction
     - Setup +17.7 ps at SS (``xout_ready``), hold +6.9 ps at FF, 61,834 cells after layout, every SRAM input 13.1 ps or more at FF. The grade's first build, whose tree took a stale figure for the tile's insertion, gave +9.7 ps and +7.7 ps (``top-f1100-record-613dae5``).
     - ``make-signoff-020df53``
   * - Clock through the hierarchy at SS, f1100
     - Mean arrival 600.3 ps, spread 84.8 ps, SRAM clock pins 45.7 ps ahead of the registers that feed them (567.5 ps and 91.7 ps in the first build, ``checks-f1100-613dae5``)
     - ``make-signoff-020df53``
   * - Idle standard-cell power against full load, f1100
     - 6.93% at SS, 5.07% at TT, 4.96% at FF on the routed netlists, with the bench at 0.909 ns, which the testbench runs at 910 ps (6.63%, 5.04% and 4.95% in the first build)
     - ``make-signoff-020df53``
   * - Power in sign-off's workload window, f1100
     - Tile 16.0 mW (14.3 mW at 1.0 GHz, +12%); top 236.4 mW with the SRAMs at 3.3 mW (214.1 mW, +10%). In the first build the top was 235.8 mW, of which its own cells 30.3 mW (29.2 mW at 1.0 GHz).
     - ``make-signoff-020df53``, ``top-f1100-record-613dae5``
   * - SLVT share, f1100
     - Tile 4.3%, top 15.5%, whole design 6.9% (top 8.6% and whole design 5.3% in the first build)
     - ``make-signoff-020df53``
   * - ECO 2 on the routed top, both grades
     - 195 cells added, 341 removed, 784 nets rerouted at 1.0 GHz; 214, 336 and 747 at f1100; no other cell moved or resized; 62,525 and 61,712 cells after layout
     - ``record-eco2-0d95e72``, ``make-signoff-1d5ee22``
   * - Top after ECO 2, sign-off's extraction
     - Setup +36.8 ps at SS, hold +8.4 ps at FF (1.0 GHz); setup +16.7 ps, hold +6.8 ps (f1100); every SRAM input 13.5 and 12.8 ps or more at FF
     - ``make-signoff-1d5ee22``, ``checks-0d95e72``
   * - Clock through the hierarchy at SS after ECO 2
     - Mean arrival 609.6 ps, spread 89.4 ps (1.0 GHz); 600.1 ps, 84.8 ps (f1100)
     - ``checks-0d95e72``
   * - Idle standard-cell power against full load after ECO 2
     - 7.03%, 5.59% and 5.55% at SS, TT and FF (1.0 GHz); 6.89%, 5.03% and 4.91% (f1100)
     - ``checks-0d95e72``

The count of 49,484 cells at commit e42ae9e comes from a synthesis of that commit that is not in the table of runs.
