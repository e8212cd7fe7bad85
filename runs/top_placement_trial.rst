Top placement trial on an abstract of the placed tile
=====================================================

Run ``top-place-trial`` took the top's own netlist (57,612 cells, the RTL as it stood before commit ``b9d9e54``) through floorplan, power grid, scan swap, global placement, scan stitching and detailed placement with the stage scripts of commit ``1449022``. The tiles were an abstract of the placed, clock-less tile with the tile's placed timing as its Liberty, built outside the repository for this trial only. Every figure here rests on that abstract and on the SRAM's typical-only view, so all are estimates.

Floorplan
---------

The core is 347.8 x 416.9 um (die 352.1 x 421.2 um). Tiles sit at a pitch of 89.856 um, leaving 11.6 um channels. From south to north the band holds an 11.3 um port strip, the south SRAM row (84 um), a central strip of 54.2 um, the north SRAM row and a second port strip. The central strip is twice the plan's height because the epilogue alone places at 4,270 um2. A fence that held the epilogue in the east half of the strip overflowed (240% demand at the worst spot), so the epilogue was left free and spreads over most of the strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization after placement (cells, taps and macros over the core)
     - 68.3%
   * - Global route overflow after detailed placement
     - 0, after 6 extra rounds; worst spot 119% at (327, 159) um
   * - Setup WNS and TNS at SS, core_clk, ideal clocks
     - -484 ps, -9.07 ns
   * - Setup WNS at SS, fab_clk
     - +39 ps
   * - Worst hold
     - +27 ps

.. list-table:: Worst setup paths
   :header-rows: 1

   * - Path
     - Slack
   * - Decoder's status request (west end) to the result FIFO storage (east end), about 310 um
     - -484 ps
   * - Tile port register at the end of chain 16 to ``scan_out[16]``
     - -223 ps
   * - ``scan_in[18]`` to the port register of tile 6
     - -147 ps
   * - Text buffer read select, from four SRAMs in both rows into one word register
     - -52 to -684 ps, by placement
   * - Epilogue, inside an FP32 adder
     - -46 ps

Diagnosis and fix
-----------------

Two RTL structures cause the large misses. The status request crossed the band in one cycle, and each text buffer selected the 256-bit read data of four SRAMs, two in each SRAM row, into one register, so 256-bit buses ran across the central strip. The fix puts register stages on the status handshake and registers each SRAM pair's read data in its own channel before the select. The image write data, which also ran along the band as a 256-bit word, is handed over as 128-bit beats and assembled next to its SRAM pair. The scan ports' misses come from stitching, which starts and ends each chain near the tile's south edge while the top's scan ports are on the west and east edges. The top's chains must be ordered from their ports, which commit 9574bf0 does.

Timing repair, the clock tree and any routing beyond the global route were not run.
