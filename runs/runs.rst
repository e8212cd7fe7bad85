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
   * - top-bench-before, tile-bench-before
     - a5beba3 (the testbench)
     - sse_top, sse_tile
     - ``--only bench,coverage,mutants``
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants top 27 of 30, 19 of 20; tile 27 of 30, 20 of 20 (24 of 30, 19 of 20 with the top's bench alone)
     - doc/verification.rst
   * - top-bench-after, tile-bench-after
     - 9d7280f (the testbench)
     - sse_top, sse_tile
     - ``--only bench,coverage,mutants``
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants top 27 of 30, 19 of 20; tile 27 of 30, 20 of 20 (24 of 30, 20 of 20 with the top's bench alone); top coverage 99.3% and 98.8%
     - doc/verification.rst
   * - make-signoff-a5beba3
     - a5beba3
     - sse_tile, sse_top
     - ``make signoff`` from a clean checkout: both levels to GDS, both sign-off runs, every own check; 1 h 48 min
     - +13.7 (top), +33.1 (tile); top SIGNOFF OPEN (ir, drc, record), tile SIGNOFF PASS
     - 0
     - +4.3 (FF)
     - 0
     - 121 markers in 2 rules (top)
     - flat timing failed on the spread, 111.9 ps; every other own check passed
     - top_routed_2.rst
   * - grid-1
     - a5beba3 with the SRAM rails joined to the M7 straps
     - sse_top
     - GDS, ``--only ir,drc``
     - +8.1 (the flow's extraction)
     - 0
     - +0.3 (FF)
     - 0
     - no class beyond a stock block's
     - IR VSS 3.10%, VDD 2.33%; not kept
     - top_routed_2.rst
   * - grid-2
     - grid-1 with the M7 straps at 5.4 um
     - sse_top
     - GDS, ``--only ir,drc``
     - -1.8 (the flow's extraction)
     - -0.002
     - +6.8 (FF)
     - 0
     - no class beyond a stock block's
     - IR VSS 1.10%, VDD 0.82%
     - top_routed_2.rst
   * - cts-1
     - grid-1 with the SRAMs aimed 30 ps ahead and near feeds
     - sse_top
     - GDS, flat timing at SS on the flow's extraction
     - +3.8 (the flow's extraction); +0.1 flat
     - 0
     - -8.5 flat (SS)
     - 0
     - \-
     - spread 93.8 ps; not kept
     - top_routed_2.rst
   * - final-a
     - grid-2 and cts-1, hold margin 15 ps
     - sse_top
     - stopped in detailed routing: 59,214 violations in the third pass
     - +8.1 after global route
     - 0
     - \-
     - 7,050 in the incremental pass
     - \-
     - not kept
     - top_routed_2.rst
   * - final-c
     - grid-2 and cts-1 with the repair stage on the routes
     - sse_top
     - GDS
     - -20.4 (the flow's extraction; -36.4 before the repair stage)
     - \-
     - +7.0 (FF)
     - 0
     - 0 router markers
     - not kept
     - top_routed_2.rst
   * - final-d
     - e47feeb
     - sse_top
     - GDS
     - -1.8 (the flow's extraction)
     - -0.002
     - +8.3 (FF)
     - 0
     - 0 router markers
     - the layout that make-signoff-e47feeb rebuilds
     - top_routed_2.rst
   * - make-signoff-e47feeb
     - e47feeb
     - sse_tile, sse_top
     - ``make signoff`` from a clean checkout; 2 h 8 min
     - +5.2 (top), +33.1 (tile); top SIGNOFF OPEN (record), tile SIGNOFF PASS
     - 0
     - +7.0 (FF)
     - 0
     - no class beyond a stock block's
     - flat timing failed on the spread, 109.0 ps; every other own check passed; IR 1.10% VSS
     - top_routed_2.rst
   * - buffers-2
     - 54bbda0
     - sse_top
     - GDS
     - -12.8 (the flow's extraction)
     - -0.108
     - +8.0 (FF)
     - 0
     - 0 router markers
     - 68,248 cells after layout (105,255 before)
     - top_buffers.rst
   * - buffers-3
     - 081a6cb
     - sse_top
     - GDS; sign-off's slack and electrical checks
     - +16.4 (flow), +24.5 (sign-off)
     - 0
     - +6.3 (FF, sign-off)
     - 0
     - 0 router markers
     - 64,696 cells after layout
     - top_buffers.rst
   * - clock-1
     - uncommitted, on ba2a28e
     - sse_top
     - detailed route, stopped
     - \-
     - \-
     - \-
     - \-
     - 36 router markers after 24 rounds
     - hold split by mode: 4,836 hold buffers at the tree stage, as before
     - top_routed_3.rst
   * - clock-2
     - uncommitted, on ba2a28e
     - sse_top
     - detailed route, stopped
     - +15.4 at global route
     - 0
     - +4.6 at global route (flow's mode)
     - 2,201 in the incremental pass, rerouted
     - 62 router markers after 24 rounds
     - chains by clock gate: 1,333 hold buffers at the tree stage
     - top_routed_3.rst
   * - comb-1
     - uncommitted, on b1f54a6
     - sse_top
     - GDS
     - +22.0 (flow)
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers
     - spread 70.2 ps, SRAM lead 32.0 ps (flow's extraction)
     - top_routed_3.rst
   * - comb-2
     - f52dec7
     - sse_top
     - GDS; flat timing on the flow's extraction
     - +22.1 (flow), +19.3 flat
     - 0
     - +6.3 (FF, flat)
     - 0
     - 0 router markers
     - spread 72.1 ps, mean 579.2 ps, SRAM lead 34.7 ps (flow's extraction)
     - top_routed_3.rst
   * - comb-3
     - 7267ac2
     - sse_top
     - GDS
     - +15.0 (flow)
     - 0
     - +5.5 (FF)
     - 0
     - 0 router markers
     - 60,439 cells after layout, 2,784 hold buffers (319 at scan inputs)
     - top_routed_3.rst
   * - make-signoff-079eb49
     - 079eb49
     - sse_tile, sse_top
     - ``make signoff`` from a clean checkout; 1 h 43 min
     - +37.0 (top), +33.1 (tile); tile SIGNOFF PASS; top SIGNOFF FAIL on the stale pending row of its record alone, 29 passed
     - 0
     - +0.2 (top, FF), +8.4 (tile)
     - 0
     - no class beyond a stock block's
     - top 62,671 cells after layout; flat timing passed, spread 85.3 ps; every own check passed; IR 1.20%
     - top_routed_3.rst
   * - tile-release-079eb49
     - 079eb49
     - sse_tile
     - ``signoff run --release`` on the layout of make-signoff-079eb49
     - +33.1
     - 0
     - +8.4 (FF)
     - 0
     - no class beyond a stock block's
     - SIGNOFF PASS, 28 passed
     - this table
   * - idle-power-78f4555
     - 78f4555
     - sse_top
     - ``make idle-power`` on the routed netlists of make-signoff-079eb49, with their parasitics
     - \-
     - \-
     - \-
     - \-
     - \-
     - idle 7.06% SS, 5.63% TT, 5.59% FF of full-load cell power
     - this table
   * - ci-78f4555
     - 78f4555
     - sse_tile, sse_top
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 754 s (24 to 34 min before)
     - this table
   * - make-signoff-f50b224
     - f50b224
     - sse_tile, sse_top
     - ``make signoff`` from a clean checkout; 1 h 40 min
     - +37.0 (top), +33.1 (tile); SIGNOFF PASS at both levels, 27 and 29 passed
     - 0
     - +0.2 (top, FF), +8.4 (tile)
     - 0
     - no class beyond a stock block's
     - top 62,671 cells after layout; flat timing passed, spread 85.3 ps; every project check passed; idle 7.06% SS, 5.63% TT, 5.59% FF; IR 1.20%
     - release_1_0.rst
   * - tile-release-f50b224
     - f50b224
     - sse_tile
     - ``signoff run --release`` on the layout of make-signoff-f50b224
     - +33.1
     - 0
     - +8.4 (FF)
     - 0
     - no class beyond a stock block's
     - SIGNOFF PASS, 28 passed
     - release_1_0.rst
   * - top-release-f50b224
     - f50b224
     - sse_top
     - ``signoff run --release`` on the layout of make-signoff-f50b224
     - +37.0
     - 0
     - +0.2 (FF)
     - 0
     - no class beyond a stock block's
     - SIGNOFF PASS, 30 passed
     - release_1_0.rst
   * - handoff-f50b224
     - f50b224
     - sse_tile, sse_top
     - ``make handoff`` on make-signoff-f50b224
     - +28.8 (tile), +25.4 (top) on the hand-off views
     - \-
     - +8.4 (tile), +7.5 (top, FF) on the hand-off views
     - \-
     - \-
     - HANDOFF PASS in 466 s: 32 views, 18 read-back sessions, manifest and reports
     - handoff.rst
   * - rebuild-9eca793
     - 9eca793
     - sse_tile, sse_top
     - synthesis to GDS from a copy of make-signoff-f50b224's build
     - \-
     - \-
     - \-
     - \-
     - \-
     - netlists, DEF, views and SPEF byte-identical to make-signoff-f50b224; GDS identical but for time stamps
     - release_1_0.rst
   * - ci-9eca793
     - 9eca793
     - sse_tile, sse_top
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 734 s
     - this table
   * - ci-e60d796
     - e60d796
     - sse_tile, sse_top
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 744 s
     - this table
   * - handoff-da83012
     - da83012
     - sse_tile, sse_top
     - ``make handoff`` on make-signoff-f50b224, sign-off's SPEF and SDC in ps
     - +33.1 (tile), +37.0 (top) on the hand-off views
     - \-
     - +8.4 (tile), +0.2 (top, FF) on the hand-off views
     - \-
     - \-
     - HANDOFF PASS in 778 s: worst slack equal to sign-off's within 0.0005 ps in both modes at SS, TT and FF
     - handoff.rst
   * - ci-ff38ca4
     - ff38ca4
     - sse_tile, sse_top
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true, with the reset sweeps, beside make-signoff-ce6e238
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,380 s, on a machine loaded by the sign-off runs
     - this table
   * - eco1-dev
     - 69fa803
     - sse_top_eco1
     - ``signoff run signoff/sse_top_eco1.toml`` on ECO 1 of release 1.0's routed top; stopped after 22 checks had passed, to leave memory to make-signoff-ce6e238
     - +37.0
     - 0
     - +8.4 (FF); every SRAM input 13.4 ps or more (``eco-timing``)
     - \-
     - \-
     - frozen 27 of 27 items; ECO layout byte-identical to make-signoff-ce6e238's
     - eco1.rst
   * - make-signoff-ce6e238
     - ce6e238
     - sse_tile, sse_top, sse_top_eco1
     - ``make signoff SIGNOFF_RECORD=1`` from a clean checkout; 2 h 1 min
     - +33.1 (tile), +37.0 (top and ECO); SIGNOFF PASS for all three, 27, 29 and 30 passed
     - 0
     - +8.4 (tile), +0.2 (top, FF), +8.4 (ECO, FF)
     - 0
     - no class beyond a stock block's
     - release 1.0's top rebuilt byte-identical; ECO: 3 cells resized, none added, removed or moved, no net rerouted; every project check passed on the ECO's layout, spread 89.2 ps
     - release_1_1.rst, eco1.rst
   * - tile-release-ce6e238
     - ce6e238
     - sse_tile
     - ``signoff run --release`` on the layout of make-signoff-ce6e238
     - +33.1
     - 0
     - +8.4
     - 0
     - none
     - SIGNOFF PASS, 28 passed; record compared
     - release_1_1.rst
   * - handoff-61702bf
     - 61702bf
     - sse_tile, sse_top_eco1
     - ``make handoff HANDOFF_RUN=make-signoff-ce6e238`` on that run's build
     - +33.1 (tile), +37.0 (ECO) on the hand-off views
     - \-
     - +8.4 (tile), +8.4 (ECO, FF) on the hand-off views
     - \-
     - \-
     - HANDOFF PASS in 793 s, 32 views, 18 read-back sessions; worst slack equal to sign-off's within 0.0005 ps
     - handoff.rst, release_1_1.rst
   * - eco1-release-ce6e238
     - ce6e238
     - sse_top_eco1
     - ``signoff run --release`` on the ECO's layout of make-signoff-ce6e238, 8 cores, 69 min
     - +37.0
     - 0
     - +8.4 (FF)
     - 0
     - none
     - SIGNOFF PASS, 31 passed; record compared, 20 of 20 figures
     - release_1_1.rst
   * - ci-4399b11
     - 4399b11
     - sse_tile, sse_top
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true, with the reset sweeps
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,037 s
     - this table
   * - handoff-23fe3c9
     - 23fe3c9
     - sse_tile, sse_top_eco1, for the 1.0 GHz grade and as a stand-in for f1100
     - ``make handoff`` of both grades on the build of make-signoff-ce6e238, the f1100 grade given the 1.0 GHz results by its overrides
     - +33.1 (tile), +37.0 (ECO) on the hand-off views
     - \-
     - +8.4 (tile), +8.4 (ECO, FF) on the hand-off views
     - \-
     - \-
     - HANDOFF FAIL in both grades at the manifest: ``constraints/*.sdc`` changed since that sign-off run (32df7ac); 18 read-back sessions and SLACK PASS in each, 850 s and 731 s. Reports alone: PASS at 1.0 GHz, FAIL for f1100 on the tile view's minimum period (976.695 ps against 909)
     - handoff.rst
   * - synth-f1100-32df7ac
     - 32df7ac
     - sse_tile, sse_top (f1100)
     - synthesis at 909 ps, power on the synthesized netlists, benches at 0.909 ns
     - +1 tile, -8 top with the trees (estimate)
     - \-
     - \-
     - \-
     - \-
     - tile 3,423.0 um2 (24,131 cells), top 41,098.1 um2 (50,792 cells); idle 4.67% at SS; top bench 16 of 16, tile 7 of 7
     - f1100_first_synthesis.rst
   * - sweeps-f1100-32df7ac
     - 32df7ac
     - sse_top (f1100)
     - ``make reset-sweeps GRADE=f1100``, 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - all five runs passed: 295 and 5,007 cases, ``cut_requests``
     - f1100_first_synthesis.rst
   * - tile-f1100-32df7ac
     - 32df7ac
     - sse_tile_f1100
     - GDS and views; sign-off without a record row
     - +46.8 (sign-off), +38.4 (flow)
     - 0
     - +8.2 (FF)
     - 0
     - none
     - SIGNOFF FAIL on the record check alone (no row yet), 27 passed; view's minimum period 870.6 ps. Its pins were not the 1.0 GHz grade's
     - f1100_tile.rst
   * - tile-f1100-94df7c1
     - 94df7c1
     - sse_tile_f1100
     - sign-off with ``--record`` on the layout of 32df7ac
     - +46.8
     - 0
     - +8.2 (FF)
     - 0
     - none
     - SIGNOFF PASS, 27 passed; superseded, since its pins were not the 1.0 GHz grade's
     - f1100_tile.rst
   * - top-f1100-32df7ac
     - 32df7ac
     - sse_top_f1100
     - GDS; sign-off's slack and electrical groups (top-f1100-slack-32df7ac)
     - +2.6 (``xin_data[30]``)
     - 0
     - +3.9 (FF, SRAM input)
     - 0
     - \-
     - slack 36 of 36, electrical FAIL (6 pins of the scan enable's tree at 356.7 ps, limit 320); ``eco-timing`` FAIL, 30 SRAM inputs below 10 ps; pins moved
     - f1100_top.rst
   * - top-f1100-7cc5c2f
     - 7cc5c2f
     - sse_top_f1100
     - routed repair with slew margin, ECO on sign-off's parasitics; slack and electrical groups (top-f1100-slack2-7cc5c2f)
     - +3.9
     - 0
     - +7.1 (FF)
     - 0
     - \-
     - electrical FAIL, same 6 pins (the tree is don't-touch); SRAM inputs 13.4 ps or more after 11 flavour swaps
     - f1100_top.rst
   * - tile-f1100-36a5ab4
     - 36a5ab4
     - sse_tile_f1100
     - GDS and views on the 1.0 GHz pins; sign-off with ``--record``
     - +45.1 (sign-off), +36.1 (flow)
     - 0
     - +8.7 (FF)
     - 0
     - none
     - SIGNOFF PASS, 27 passed; view's minimum period 872.9 ps; IR drop 0.36%
     - f1100_tile.rst
   * - tile-release-f1100-ccc3e1a
     - ccc3e1a
     - sse_tile_f1100
     - ``signoff run --release``
     - +45.1
     - 0
     - +8.7 (FF)
     - 0
     - none
     - SIGNOFF PASS, 28 passed; record compared, 16 of 16; mutants 27 of 30 and 20 of 20
     - release_1_2.rst
   * - top-f1100-record-613dae5
     - 613dae5
     - sse_top_f1100
     - GDS, ECO on sign-off's parasitics (9 swaps); sign-off's bench, size, placement, routing, power, slack, constrained, exceptions, electrical and clocks groups with ``--record``
     - +9.7 (``xin_valid``)
     - 0
     - +7.7 (FF)
     - 0
     - \-
     - every group run passed; 18 figures recorded; tile view 36.1 ps of margin; 61,904 cells
     - f1100_top.rst
   * - checks-f1100-613dae5
     - 613dae5
     - sse_top_f1100, sse_tile_f1100
     - project checks on the f1100 layout: flat timing, eco-timing, scan shift, four-state, VT share, floorplans, tile clock, grade-abstracts
     - +8.1 flat (SS func)
     - 0
     - +7.7 flat (FF)
     - \-
     - \-
     - all passed; insertion 567.5 ps, spread 91.7 ps; SRAM hold 13.1 ps; SLVT 5.3%
     - release_1_2.rst
   * - idle-power-f1100-613dae5
     - 613dae5
     - sse_top_f1100
     - ``make idle-power GRADE=f1100`` on the routed netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6.63% at SS, 5.04% at TT, 4.95% at FF
     - release_1_2.rst
   * - rebuild-f1100-613dae5
     - 613dae5
     - sse_tile_f1100, sse_top_f1100
     - ``make top-eco1 GRADE=f1100`` on a clean checkout
     - \-
     - \-
     - \-
     - \-
     - \-
     - synthesized and final netlists, DEF, databases and abstracts of both levels and the ECO byte-identical to the working build's
     - release_1_2.rst
   * - top-release-f1100-c6d3015
     - c6d3015
     - sse_top_f1100
     - ``signoff run --release`` on the layout of 613dae5, 6 threads, 63 min
     - +9.7
     - 0
     - +7.7 (FF)
     - 0
     - none
     - SIGNOFF PASS, 30 passed; record compared, 20 of 20; mutants 27 of 30 and 19 of 20; IR 1.20%
     - release_1_2.rst
   * - handoff-f1100-4968cde
     - 4968cde
     - sse_tile_f1100, sse_top_f1100
     - ``make handoff GRADE=f1100`` on tile-f1100-36a5ab4 and top-release-f1100-c6d3015
     - +45.1 (tile), +9.7 (top) on the hand-off views
     - \-
     - +8.7 (tile), +7.7 (top, FF) on the hand-off views
     - \-
     - \-
     - HANDOFF PASS in 597 s, 32 views; worst slack within 0.0006 ps of sign-off; tile view 36.1 ps inside 909 ps
     - handoff.rst
   * - ci-b951d67
     - b951d67
     - sse_tile, sse_top, f1100 configurations
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true, with the f1100 steps
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,223 s, beside layout runs
     - this table
   * - ci-0ce6fa6
     - 0ce6fa6
     - sse_tile, sse_top, f1100 configurations
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true
     - \-
     - \-
     - \-
     - \-
     - \-
     - FAIL in 1,121 s: the floorplan check of the f1100 tile took a CKINVDCx16 in the scan enable tree for its end (32 flops unreached); mended in 332d1cd
     - this table
   * - ci-332d1cd
     - 332d1cd
     - sse_tile, sse_top, f1100 configurations
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true, with the f1100 tile placed, early checks of both f1100 levels and their bench checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,061 s, beside the hand-off
     - this table
   * - tile-signoff-9b1901e
     - 9b1901e
     - sse_tile
     - ``signoff run signoff/sse_tile.toml`` on the 1.0 GHz tile rebuilt byte-identical
     - +33.1
     - 0
     - +8.4 (FF)
     - 0
     - none
     - SIGNOFF PASS, 28 passed; record compared
     - release_1_2.rst
   * - eco1-signoff-9b1901e
     - 9b1901e
     - sse_top_eco1
     - ``signoff run signoff/sse_top_eco1.toml`` on the ECO rebuilt byte-identical, 8 threads
     - +37.0
     - 0
     - +8.4 (FF)
     - 0
     - none
     - SIGNOFF PASS, 31 passed; record compared, 20 of 20
     - release_1_2.rst
   * - verify-a6287a8
     - a6287a8
     - sse_tile, sse_top, both grades
     - the flow's code corrections alone, rebuilt in the working build of release 1.2 (``make tile-views top-eco1``, both grades)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 193 of 197 result files byte-identical; the 4 others are the tops' GDS, whose objects ``strmcmp`` found equal
     - release_1_2.rst
   * - make-signoff-020df53
     - 020df53
     - sse_tile, sse_top, sse_top_eco1
     - ``make signoff`` from a clean checkout, both grades, ``SIGNOFF_JOBS=4 THREADS=5``, 3 h 27 min; release bars on sse_tile and sse_top_eco1
     - +33.1 tile, +37.0 ECO top, +37.0 release 1.0's top
     - 0
     - +8.4 tile, +8.4 ECO top, +0.2 release 1.0's top (FF)
     - 0
     - none
     - SIGNOFF PASS: sse_tile 28, sse_top_eco1 31, sse_top 30; records compared; every project check passed; byte-identical to release 1.2's build
     - release_1_2.rst
   * - make-signoff-020df53
     - 020df53
     - sse_tile_f1100, sse_top_f1100
     - the same run, the f1100 grade, release bars on both
     - +45.1 tile, +17.7 top
     - 0
     - +8.7 tile, +6.9 top (FF)
     - 0
     - none
     - SIGNOFF PASS: sse_tile_f1100 28, sse_top_f1100 30; records compared; insertion 600.3 ps, spread 84.8 ps; SLVT of the top 15.5%
     - release_1_2.rst
   * - handoff-020df53
     - 020df53
     - both levels, both grades
     - ``make handoff`` on make-signoff-020df53
     - +33.1 and +37.0 (1.0 GHz), +45.1 and +17.7 (f1100) on the hand-off views
     - \-
     - +8.4 and +8.4 (1.0 GHz), +8.7 and +6.9 (f1100) at FF on the hand-off views
     - \-
     - \-
     - HANDOFF PASS in 1,670 s for both grades, 36 read-back sessions; within 0.0006 ps of sign-off
     - release_1_2.rst
   * - ci-020df53
     - 020df53
     - sse_tile, sse_top, f1100 configurations
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,240 s, beside the sign-off runs of make-signoff-020df53
     - this table
   * - eco2-frozen-bench-262d96b
     - 262d96b
     - sse_top, ECO 2 RTL
     - ``make eco2-frozen-bench``: release 1.2's testbench on ECO 2's RTL, at 1.0 and 0.909 ns, and its reset sweeps
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10 of 12 runs pass; ``requests`` and ``test_mode`` fail in status checks that read an error counter a second time; the 5 sweep runs pass
     - eco2_rtl.rst
   * - eco2-bench-262d96b
     - 262d96b, f531b22
     - sse_top, ECO 2 RTL
     - ``make eco2-bench``: the patched model and testbench on ECO 2's RTL, at 1.0 and 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20 of 20 runs pass at both periods; on release 1.2's RTL (``ECO2_UNWRITTEN=rtl``) the 8 status runs and ``requests`` and ``test_mode`` fail
     - eco2_rtl.rst
   * - eco2-coverage-262d96b
     - 262d96b, f531b22
     - sse_top, ECO 2 RTL
     - sign-off's coverage check on the patched copy, with the 8 status runs as an extra bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 99.4% of lines, 98.9% of branches
     - eco2_rtl.rst
   * - eco2-synth-944c4b4
     - 944c4b4
     - sse_top, both grades, ECO 2 RTL
     - ``make DESIGN=sse_top eco2-synth eco2-clock-gates``: synthesis of the patched top at 1.0 and 0.909 ns
     - -94 (1.0 GHz), -107 (f1100), estimates with ideal clocks
     - \-
     - \-
     - \-
     - \-
     - 49,891 cells (1.0 GHz), 50,540 (f1100), 14,865 registers each; the 68 clock gates clock the same loads as in the frozen netlists
     - eco2_stage_diff.rst
   * - eco2-diff-4ba837d
     - 4ba837d
     - sse_top, both grades, ECO 2 netlist against the routed top
     - ``make DESIGN=sse_top eco2-diff``: the ECO's registers and cones by query
     - \-
     - \-
     - \-
     - \-
     - \-
     - 48 changed, 48 removed, 5 added, as the list of ECO 2 registers gives; cones of 186 cells (1.0 GHz) and 202 (f1100); 294 and 290 routed cells to sweep; no clock gate; fails on the frozen netlists and on a renamed field register
     - eco2_stage_diff.rst
   * - eco2-diff-bad-22e773c
     - 22e773c
     - sse_top, both grades, bad netlists against the routed top
     - ``make DESIGN=sse_top eco2-diff-bad``: the query on the frozen netlist and on a renamed field register
     - \-
     - \-
     - \-
     - \-
     - \-
     - the query stops in 101 and 19 places at both grades, as it must
     - eco2_stage_diff.rst
   * - eco2-design-f1100-4c9c604
     - 4c9c604
     - sse_top_f1100_eco2
     - sign-off's lock and design checks on the patched copy
     - \-
     - \-
     - \-
     - \-
     - \-
     - lock and design pass; bench not run
     - eco2_config.rst
   * - eco2-function-4c9c604
     - 4c9c604
     - sse_top_eco2
     - sign-off's lock, design, bench, coverage and mutant checks on the patched copy, with 6 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - all five pass: 12 of 12 runs; 98.97% of lines, 98.41% of branches; mutants 26 of 30 and 19 of 20; 26 min 34 s
     - eco2_config.rst
   * - eco2-frozen-probe-4c9c604
     - 4c9c604
     - sse_top_eco2
     - sign-off's frozen check of the 1.0 GHz table against ECO 1's DEF with three registers moved by one site
     - \-
     - \-
     - \-
     - \-
     - \-
     - fails as expected on the unlisted register; listed names match as written, and a listed name with no change fails
     - eco2_config.rst
   * - ci-eco2-ea31261
     - ea31261
     - sse_top_eco2
     - ``make ci-bench-sse_top_eco2`` alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - lock, design and bench pass, 12 of 12 runs; 527 s
     - eco2_config.rst
   * - ci-eco2-fail-ea31261
     - ea31261
     - sse_top_eco2
     - the same target on a scratch checkout without the RTL patch (``ECO2_UNWRITTEN=rtl``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench fails, 10 of 12 runs (``requests``, ``test_mode`` and the 8 status runs); 568 s
     - eco2_config.rst
   * - eco2-bench-f1100-bc201be
     - bc201be
     - sse_top_f1100_eco2
     - sign-off's lock, design and bench checks on the patched copy at 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - all three pass, 12 of 12 runs; 90 window cases in ``status_drop_window``
     - eco2_config.rst
   * - ci-bb62ecd
     - bb62ecd
     - sse_tile, sse_top, f1100 configurations, sse_top_eco2
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true, with the bench check of ECO 2's patched RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,186 s
     - this table
   * - eco2-equivalence-fbf0cab
     - fbf0cab
     - sse_top, both grades, release and ECO 2 netlists against the RTL
     - ``make DESIGN=sse_top eco2-equivalence-frozen eco2-equivalence-synth``: the release's routed top against the release's RTL and the patched synthesis against the patched RTL, tiles and SRAMs as black boxes
     - \-
     - \-
     - \-
     - \-
     - \-
     - all four equivalent, 47 s and 17 s at 1.0 GHz, 63 s and 20 s at f1100; the ECO's own database is not there yet
     - eco2_equivalence.rst
   * - eco2-equivalence-bad-fbf0cab
     - fbf0cab
     - sse_top, both grades, release routed top against the patched RTL
     - ``make DESIGN=sse_top eco2-equivalence-bad``
     - \-
     - \-
     - \-
     - \-
     - \-
     - not equivalent at ``fres_data[40]`` in both grades, as it must be; 112 s and 106 s
     - eco2_equivalence.rst
   * - eco2-bench-netlists-526d353
     - 526d353
     - sse_top, both grades, ECO 2 RTL and netlists
     - ``make eco2-bench-netlists``: the patched testbench on the ECO's RTL and on the ECO top's synthesized and routed netlists, at 1.0 and 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20 of 20 runs pass on each design at both periods; 396 s and 715 s of simulation on the synthesized and routed netlists at 1.0 ns
     - eco2_netlist_bench.rst
   * - eco2-reset-sweeps-526d353
     - 526d353
     - sse_top, both grades, ECO 2 RTL
     - ``make eco2-reset-sweeps``: the reset sweeps and ``cut_requests`` on the patched copy, at 1.0 and 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5 of 5 runs pass at both periods, 5,002 result cases and 295 write cases
     - eco2_netlist_bench.rst
   * - eco2-frozen-bench-synth-526d353
     - 526d353
     - sse_top, both grades, ECO 2 synthesized netlist
     - ``make eco2-frozen-bench-synth``: release 1.2's testbench on the ECO top's synthesized netlist, at 1.0 and 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10 of 12 runs pass; ``requests`` and ``test_mode`` fail in 16 and 2 status checks that read an error counter a second time, as on the ECO's RTL
     - eco2_netlist_bench.rst
   * - eco2-stage-f22b657
     - f22b657
     - sse_top, both grades, ECO 2
     - ``make DESIGN=sse_top eco2`` and the same with ``GRADE=f1100``: ECO 2 on the routed top of ECO 1, to GDS, in a second build from copies of make-signoff-020df53's ECO 1 databases
     - +25.8 (1.0 GHz), +15.4 (f1100), flow's extraction
     - 0
     - +8.3, +6.7 (flow's extraction)
     - \-
     - 0 route violations
     - 195 cells added, 341 removed, 329 nets new or changed (1.0 GHz); 214, 336 and 342 (f1100); the same DEF, netlist, abstract and chain listing as the first build
     - eco2_stage.rst
   * - make-signoff-0d95e72
     - 0d95e72
     - both grades
     - ``make signoff SIGNOFF_JOBS=4 THREADS=4 SIGNOFF_RECORD=1`` in a fresh worktree: every layout to ECO 2 and the checks that need no sign-off run
     - \-
     - \-
     - \-
     - \-
     - \-
     - every sign-off run stopped with SIGNOFF ERROR, since ``--record`` and ``--release`` were passed together; the layouts and checks were kept as a working build
     - release_1_3.rst
   * - record-eco2-0d95e72
     - 0d95e72
     - sse_tile, sse_tile_f1100, sse_top_eco2, sse_top_f1100_eco2
     - whole sign-off runs in the working build of make-signoff-0d95e72, the ECO 2 tops with ``--record``
     - +33.1 and +45.1 tiles, +36.8 and +16.7 ECO tops
     - 0
     - +8.4 and +8.7 tiles, +8.4 and +6.8 ECO tops (FF)
     - 0
     - none
     - SIGNOFF PASS: tiles 28, ECO tops 30 each, 118 and 120 min; 19 figures of each ECO top written to ``runs/signoff.csv``
     - release_1_3.rst
   * - checks-0d95e72
     - 0d95e72
     - sse_top_eco2, sse_top_f1100_eco2
     - every project check on both ECO 2 layouts in the same working build, flat and ECO timing on the record runs
     - +28.2 (1.0 GHz), +15.8 (f1100), flat
     - 0
     - +8.4, +7.0 flat (FF)
     - \-
     - \-
     - all passed; insertion 609.6 and 600.1 ps, spread 89.4 and 84.8 ps; idle 7.03% and 6.89% at SS
     - release_1_3.rst
   * - handoff-0d95e72
     - 0d95e72
     - both levels, both grades
     - ``make handoff HANDOFF_RUN=record-eco2-0d95e72`` on the working build
     - +33.1 and +36.8 (1.0 GHz), +45.1 and +16.7 (f1100) on the hand-off views
     - \-
     - +8.4 and +8.4 (1.0 GHz), +8.7 and +6.8 (f1100) at FF on the hand-off views
     - \-
     - \-
     - HANDOFF PASS in 1,060 s for both grades; within 0.0005 ps of sign-off
     - release_1_3.rst
   * - eco2-frozen-bench-routed-84c0e4a
     - 84c0e4a
     - sse_top, both grades, ECO 2 routed netlist
     - ``make eco2-frozen-bench-routed``: release 1.2's testbench on the ECO top's routed netlist, at 1.0 and 0.909 ns, in the working build
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10 of 12 runs pass at both periods; ``requests`` and ``test_mode`` fail in 16 and 2 status checks that differ in the error count fields alone, as on the synthesized netlist
     - eco2_netlist_bench.rst
   * - ci-1d5ee22
     - 1d5ee22
     - every configuration, ECO 2 included
     - ``.ci/run`` on a clean checkout, empty HOME, CI=true, beside the other runs of this table's last rows
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,406 s
     - release_1_3.rst
   * - rebuild-020df53
     - 020df53
     - sse_tile, sse_top and ECO 1, both grades
     - ``make tile-views top-eco1`` and the same with ``GRADE=f1100`` at release 1.2's commit in a worktree of that commit with an empty build folder, to compare every result file with release 1.3's builds
     - \-
     - \-
     - \-
     - \-
     - \-
     - 191 of 197 result files of the tiles, tops and ECO 1 byte-identical to release 1.3's builds; the other 6, all GDS, equal by ``strmcmp``
     - release_1_3.rst
   * - make-signoff-1d5ee22
     - 1d5ee22
     - sse_tile, sse_top_eco2
     - ``make signoff SIGNOFF_JOBS=3 THREADS=4`` from a clean checkout, both grades; release bars on the four configurations that release 1.3 ships
     - +33.1 tile, +36.8 ECO 2 top
     - 0
     - +8.4 tile, +8.4 ECO 2 top (FF)
     - 0
     - none
     - SIGNOFF PASS with the release bars: sse_tile 28, sse_top_eco2 31 (record 21 of 21); every result file as in the working build (GDS by ``strmcmp``); project checks still running at the release's commit, the f1100 idle-power step stopped from outside make
     - release_1_3.rst
   * - make-signoff-1d5ee22
     - 1d5ee22
     - sse_tile_f1100, sse_top_f1100_eco2
     - the same run, the f1100 grade
     - +45.1 tile, +16.7 ECO 2 top
     - 0
     - +8.7 tile, +6.8 ECO 2 top (FF)
     - 0
     - none
     - SIGNOFF PASS with the release bars: sse_tile_f1100 28, sse_top_f1100_eco2 31 (record 21 of 21); four-state, reset sweeps, equivalence, scan shift, SLVT and floorplan checks passed
     - release_1_3.rst
