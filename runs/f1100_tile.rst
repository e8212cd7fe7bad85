The f1100 tile and the gap between its view and its timing
==========================================================

The top times each tile by the tile's Liberty view, so the tile of the f1100 grade must leave margin in that view at 909 ps and not only in its own sign-off. This record covers the cause of the gap between the two at 1.0 GHz, the one setting that the f1100 tile changes, and the routed f1100 tile.

The gap at 1.0 GHz
------------------

In ``make-signoff-ce6e238`` sign-off timed the tile at +33.1 ps of setup at SS, but the view's minimum period was 976.695 ps, so the top's sign-off found only 23.3 ps of margin at ``u_tile_0/core_clk``. A timing session on the routed tile of that run, with the same constraints that write the view, gave these worst setup slacks at SS:

.. list-table::
   :header-rows: 1

   * - Parasitics and timer
     - Worst setup
   * - The flow's own extraction and the router's timer, clock reconvergence pessimism removed
     - +23.31 ps
   * - The same, with that removal off
     - +8.63 ps
   * - Sign-off's extraction and the router's timer (path ``g_row[2].g_column[1]`` ``shift[5]`` to ``pair_sum[25]``)
     - +28.16 ps
   * - Sign-off's extraction and sign-off's timer, same path
     - +33.6 ps

The view is exactly the tile's slack on the flow's own extraction with the pessimism removed (1,000 - 23.31 = 976.69 ps), so the pessimism removal is credited and is not the cause. The input drivers are not either, since the view is written without them and the slack read the same with them. The 9.8 ps split into about 4.9 ps of extraction (the flow's parasitics against sign-off's, on one netlist) and about 5 ps of delay calculation (on sign-off's parasitics the data arrived 5.4 ps later with the router's timer than with sign-off's, and the clock side was identical). The session script was a scratch file and is not kept.

The views are still written from the flow's extraction, because a change there would change the 1.0 GHz grade's views and so its top. The f1100 tile is repaired with a setup margin of 20 ps in place of 10 (``SETUP_MARGIN`` in the tile's settings, for ``GRADE=f1100`` alone), so that the view keeps margin at 909 ps.

The routed f1100 tile
---------------------

The tile was first synthesized, placed and routed from commit ``32df7ac`` (``make tile-views GRADE=f1100``) and signed off with ``signoff run signoff/sse_tile_f1100.toml --record`` at commit ``94df7c1``, whose tile inputs are those of ``32df7ac`` (run ``tile-f1100-94df7c1``, SIGNOFF PASS with 27 checks passed). An earlier run of the same layout (``tile-f1100-32df7ac``) failed only its record check, since ``runs/signoff.csv`` had no row for ``sse_tile_f1100`` yet. That tile's pins were not those of the 1.0 GHz grade (*Closing the f1100 top*), so from commit ``36a5ab4`` the floorplan takes them from the 1.0 GHz floorplan, and the tile was laid out and signed off again (``tile-f1100-36a5ab4``, SIGNOFF PASS with 27 checks passed, and ``tile-release-f1100-ccc3e1a``, SIGNOFF PASS with the release bars, 28 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz (make-signoff-ce6e238)
     - f1100, own pins (tile-f1100-94df7c1)
     - f1100, 1.0 GHz pins (tile-f1100-36a5ab4)
   * - Period
     - 1,000 ps
     - 909 ps
     - 909 ps
   * - Setup at SS, sign-off
     - +33.1 ps
     - +46.8 ps
     - +45.1 ps
   * - Setup at SS, the flow's final report
     - +23.3 ps
     - +38.4 ps
     - +36.1 ps
   * - View's minimum period at SS
     - 976.695 ps (23.3 ps left)
     - 870.565 ps (38.4 ps left at 909 ps)
     - 872.936 ps (36.1 ps left at 909 ps)
   * - Hold at FF, sign-off
     - +8.4 ps
     - +8.2 ps
     - +8.7 ps
   * - Placed cells
     - 25,664
     - 25,837
     - 25,923
   * - Cell area and utilization
     - 3,875.8 um2, 57.8%
     - 3,893.5 um2, 58.1%
     - 3,892.6 um2, 58.1%
   * - Clock insertion at SS (sign-off), skew
     - 196.6 ps, 12.2 ps
     - 209.8 ps, 10.6 ps
     - 199.0 ps, 13.1 ps
   * - Power in the tile bench's load window
     - 14.31 mW
     - 16.02 mW
     - 16.02 mW (+12.0%)
   * - Static IR drop
     - 0.32%
     - 0.38%
     - 0.36% (limit 1%)

With the wider margin the view's gap to sign-off was 8.4 and 9.0 ps, close to the 9.8 ps at 1.0 GHz, and the view leaves 36.1 ps at 909 ps. The top's tree takes the tile's insertion from the tile's clock check. ``TILE_CLOCK_INSERTION`` of the f1100 grade was set to 210 ps from the first f1100 tile (``make tile-clock GRADE=f1100``: mean 209.7 ps). The tile on the 1.0 GHz pins measures 200.3 ps, and the setting was not brought back (*Closing the f1100 top*).
