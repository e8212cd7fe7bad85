Runs
====

Each run names the commit it ran on. Slack is setup at the slow corner (SS) and hold at the corner named, in ps; TNS in ns. A dash means the stage was not reached or the figure was not produced.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - 9109b34
     - sse_tile, sse_top
     - synthesis
     - -53 tile, -187 top (estimate)
     - -3.2 tile, -106.9 top
     - \-
     - \-
     - \-
     - tile 3,390 um2 (23,881 cells); top 41,623 um2 (56,693 cells)
     - first_synthesis.rst
   * - top-place-trial
     - 1449022
     - sse_top
     - detailed placement, global route
     - -484 (ideal clocks)
     - -9.07
     - +27 (SS)
     - 0
     - \-
     - 11,516 um2 of cells, 68.3%
     - top_placement_trial.rst
   * - ci-a516327
     - a516327
     - sse_tile
     - detailed placement
     - +42.5 (ideal clocks)
     - 0
     - +9.4 (SS)
     - \-
     - \-
     - 59.6% of the free core, 25,061 cells
     - this table; the CI log
