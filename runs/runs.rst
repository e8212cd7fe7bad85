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
   * - ci-9574bf0
     - 9574bf0
     - sse_tile, sse_top
     - tile detailed placement; top detailed placement on the tile's routed views
     - tile +28.4 (ideal clocks)
     - tile 0
     - tile +6.2 (SS)
     - top global route: 1 track short on 1 gcell edge in its last round
     - \-
     - tile 58% of the expected routed area; top die 360.8 x 425.5 um, 65,595 cells
     - this table; the CI log
   * - top-place-2
     - 9574bf0
     - sse_top
     - detailed placement and placed timing, real tile views
     - -266 core (ideal clocks)
     - -19.8
     - +21 (SS)
     - see ci-9574bf0
     - \-
     - die 360.8 x 425.5 um
     - top_placement_1.rst (run 2 there)
   * - tile-signoff-9574bf0
     - 9574bf0
     - sse_tile
     - GDS, views and a whole sign-off run
     - +33.1; SIGNOFF PASS, 27 checks passed
     - 0
     - +8.4 (FF)
     - 0
     - 0 router markers
     - 57.8%
     - sse_tile_routed.rst
   * - mut-4454c50
     - 4454c50
     - sse_top
     - sign-off's coverage and mutant checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - lines 98.8%, branches 98.3%, mutants 28 of 30
     - doc/verification.rst
   * - tile-signoff-4d0bfa7
     - 4d0bfa7
     - sse_tile
     - a whole sign-off run on the tile's GDS, with the top's RTL of 73b7e5e in its bench
     - +33.1; SIGNOFF PASS, 27 checks passed
     - 0
     - +8.4 (FF)
     - 0
     - 0 router markers
     - 57.8%
     - this table
   * - top-route-1
     - 4d0bfa7
     - sse_top
     - GDS, with the own checks
     - +6.2 (the flow's extraction); +16.1 flat
     - 0
     - +5.2 (FF); +21.8 flat (SS)
     - 0
     - 0 router markers
     - 70% of the core, 102,031 cells
     - top_routed_1.rst
   * - top-signoff-1
     - 4d0bfa7
     - sse_top
     - a whole sign-off run on top-route-1
     - +13.7; SIGNOFF FAIL (crossings, ir, drc, record)
     - 0
     - +4.3 (FF)
     - 0
     - 121 markers in 2 rules
     - 86,233 um2 of core
     - top_routed_1.rst
   * - top-route-2
     - 6042203, with the SRAMs 40 ps ahead
     - sse_top
     - GDS, flat timing at SS
     - +30.2 (the flow's extraction); +32.3 flat
     - 0
     - +2.6 (FF); +14.8 flat (SS)
     - 0
     - 0 router markers
     - not kept
     - top_routed_1.rst
   * - idle-power-1
     - scripts of 1f39cbc; netlist synthesized from RTL between e1a8af8 and 73b7e5e
     - sse_top with eight tile netlists
     - ``make idle-power``: the bench's workload run on gate-level netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - idle 4.88 mW against 97.47 mW at SS (5.0%), 4.20 against 121.71 mW at TT (3.5%), SRAMs left out
     - this table
   * - top-route-3
     - 688e581 without the tree stage's fallback
     - sse_top
     - stopped in the tree stage: one SRAM clock 16 ps late
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top_routed_1.rst
   * - top-route-4
     - 688e581
     - sse_top
     - stopped in detailed routing: 850 violations after ten iterations
     - +13.4 after global route
     - 0
     - +6.4 (FF)
     - 0
     - \-
     - not kept
     - top_routed_1.rst
   * - top-route-5
     - 81384b6 with M6 straps over the SRAMs only
     - sse_top
     - stopped in detailed routing: 7,962 violations after five iterations
     - \-
     - \-
     - \-
     - \-
     - \-
     - not kept
     - top_routed_1.rst
   * - flat-top-signoff-1
     - 4aac828 (the scripts), on top-signoff-1's netlists and parasitics
     - sse_top with eight tile netlists
     - ``make flat-timing``: SS and FF, func and shift, one session each
     - +14.0 (SS func)
     - 0
     - +4.3 (FF)
     - \-
     - \-
     - insertion mean 602.8 ps, spread 111.9 ps (missed)
     - top_routed_1.rst
   * - idle-power-2
     - 4aac828 (the scripts), on top-route-1's routed netlists
     - sse_top with eight tile netlists
     - ``make idle-power``: the bench's workload run on the routed netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - idle 8.76 mW against 112.09 mW at SS (7.8%), 7.30 against 137.77 mW at TT (5.3%), SRAMs left out
     - top_routed_1.rst
