ECO 2 bench on the netlists
===========================

The patched testbench of release 1.3 ran at each grade's core period, 1.0 ns and 0.909 ns, on the ECO's RTL and on both netlists of the ECO top, and release 1.2's testbench ran on the synthesized netlist. The runs are ``eco2-bench-netlists-526d353``, ``eco2-reset-sweeps-526d353`` and ``eco2-frozen-bench-synth-526d353``, named by commit 526d353, which added the make targets below to the patches and sources of main at 74136d5. The synthesized netlists are those of ``make DESIGN=sse_top eco2-synth`` at both grades. The routed netlists are the ECO stage's ``6_final.v`` of both grades as it was written at 04:15 UTC (sha256 928f0e64 at 1.0 GHz and 138b99e5 at f1100).

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make eco2-bench-netlists``
     - ``eco2-bench``, ``eco2-bench-synth`` and ``eco2-bench-routed`` in turn, each after a failure of another, and fails at the end if one failed
   * - ``make eco2-bench-synth``, ``eco2-bench-routed``
     - ``bench-top`` of the patched copy, the twelve runs of sign-off's list and the eight status runs, on ``build/flow/sse_top$(GRADE_SUFFIX)/eco2/synth/1_synth.v`` or ``eco2/results/6_final.v``. A missing netlist fails the target.
   * - ``make eco2-frozen-bench-synth``, ``eco2-frozen-bench-routed``
     - Release 1.2's ``bench-top`` on the synthesized or the routed netlist, in the copy that holds the RTL patch alone
   * - ``make eco2-reset-sweeps``
     - ``bench-reset-sweeps`` of the patched copy: the three parts of ``reset_sweep_result``, ``reset_sweep_write`` and ``cut_requests``

Every target takes the grade from ``GRADE`` and runs at the core period of the grade's design description. A netlist run builds the bench of the patched copy's ``tb/bench.mk`` with the netlist in place of the RTL files. The eight tiles are the grade's routed tile netlist, the SRAMs take the bench's model with the plain write, and the kit's cells are modelled without delay from their SS Liberty files, which Yosys writes out as Verilog. Liberty gives the clock gate's output no function, so the bench's own model of the gate stands in. The packages, the model and the testbench are compiled as for RTL. A target whose netlist is missing stops before the build, as with ``ECO2_TILE_NETLIST`` set to a file that does not exist:

.. code-block:: text

   no netlist build/flow/sse_tile/results/missing.v
   make: *** [eco/eco2.mk:95: eco2-bench-routed] Error 1

The kit's flops hold their state inverted, so a netlist that starts from the simulator's zeros starts with its registers at one, where the RTL starts at zero. The resets then end some cycles apart, and events of a run come some nanoseconds earlier or later than on the RTL. Every check is made at the ports, so this changes no verdict. The two ``random_start`` runs start every register at random in both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Core period
     - Target
     - Result
     - Simulation
     - Wall time
   * - ECO RTL
     - 1.0 ns
     - ``eco2-bench``
     - 20 of 20 pass
     - 6.4 s
     - 8 min 47 s, the build included
   * - ECO RTL
     - 0.909 ns
     - ``eco2-bench``
     - 20 of 20 pass
     - 4.9 s
     - 8 min 49 s, the build included
   * - Synthesized netlist
     - 1.0 ns
     - ``eco2-bench-synth``
     - 20 of 20 pass
     - 396 s
     - build 19 min, then 6 min 36 s
   * - Synthesized netlist
     - 0.909 ns
     - ``eco2-bench-synth``
     - 20 of 20 pass
     - 421 s
     - build 23 min, then 7 min 1 s
   * - Routed netlist
     - 1.0 ns
     - ``eco2-bench-routed``
     - 20 of 20 pass
     - 715 s
     - build 28 min, then 11 min 55 s
   * - Routed netlist
     - 0.909 ns
     - ``eco2-bench-routed``
     - 20 of 20 pass
     - 822 s
     - build 30 min, then 13 min 42 s
   * - ECO RTL
     - 1.0 ns
     - ``eco2-reset-sweeps``
     - 5 of 5 pass, 5,002 result cases, 295 write cases
     - 216 s
     - 12 min 41 s, with one job
   * - ECO RTL
     - 0.909 ns
     - ``eco2-reset-sweeps``
     - 5 of 5 pass, 5,002 result cases, 295 write cases
     - 212 s
     - 14 min 11 s, with one job

The builds of the netlist model take most of the time, and one C++ file of the design alone took 11 minutes. ``make eco2-bench-netlists`` took 47 minutes at 1.0 ns, where the synthesized netlist's model had been built before, and 83 minutes at 0.909 ns. They ran beside other sign-off and equivalence runs on the same machine, at a load of 11 to 18. A run on the synthesized netlist is about 60 times slower than the same run on RTL, and one on the routed netlist, with its buffers and scan chains, about 110 times. ``workload`` took 0.8 s on RTL, 53 s on the synthesized netlist and 122 s on the routed one at 1.0 ns.

The netlists meet the status sample where the RTL does. ``status_drop_window`` placed its 18 cases at 1.0 ns and 90 at 0.909 ns, and at every phase a drop at ``e_2(F)`` or ``e_3(F)`` fell in the first beat and one at ``e_4(F)`` or ``e_5(F)`` in the second, as on RTL. ``status_reset`` found 17, 16 and 17 answers out before the core, fabric and both resets and 19, 20 and 19 in flight at 1.0 ns, and 18 and 18 for each kind at 0.909 ns, the same counts as on RTL. The cells have no delay, so no run has met a sample one edge early or late.

Two short runs went beyond the targets, on the synthesized netlist of both grades, through ``eco2-bench-synth`` with ``BENCH_RUNS`` set to the run alone. ``cut_requests`` passed (6.6 s and 5.9 s). Every 59th case of ``reset_sweep_result`` (``+parts=59``) passed as well, 85 cases of which 1 cut the packet before its first beat, 79 inside it and 5 after its last, in 325 s at 1.0 ns and 377 s at 0.909 ns.

Release 1.2's testbench on the ECO's netlists
---------------------------------------------

``make eco2-frozen-bench-synth`` fails in ``requests`` and ``test_mode`` and passes the other ten runs at both periods, as on the ECO's RTL (``make eco2-frozen-bench`` at the same commit at 1.0 ns, and run ``eco2-frozen-bench-262d96b`` at 0.909 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - ECO RTL, 1.0 ns
     - Synthesized netlist, 1.0 ns
     - Synthesized netlist, 0.909 ns
   * - ``workload``, ``rates``, ``values``, ``forward``, the three reset runs, ``reset_sweep`` and both ``random_start`` runs
     - pass
     - pass
     - pass
   * - ``test=requests,seed=3``
     - fail, 16 status checks
     - fail, 16 status checks
     - fail, 16 status checks
   * - ``test=test_mode,seed=13``
     - fail, 2 status checks
     - fail, 2 status checks
     - fail, 2 status checks

Every one of the 18 failing checks on each grade's netlist differs from the beat that release 1.2 expects in the error count fields (bits 79 to 32) alone, and in each differing field the beat reads less than release 1.2's count since the reset, which is the events that an earlier beat had already reported. In ``requests`` all six counters show this and in ``test_mode`` ``config_rejects`` and ``unknown_opcodes``. At 1.0 ns the beats of ``requests`` are those of the RTL, 12 to 37 ns earlier, and those of ``test_mode`` are the same beats at the same times. The first two errors of ``requests`` on the netlist:

.. code-block:: text

   ERROR at 5090.431 ns: status 84000105000800000000000000000101, expected 84000105000800000000000300000101 (mask ffffffffffffffffffffffffffffffff)
   ERROR at 5111.759 ns: status 84010107001000000000010000000101, expected 84010107001000000000010300000101 (mask ffffffffffffffffffffffffffffffff)

In the first of them the beat reads no configure reject, since an earlier beat had reported the three rejected configures, and release 1.2 expects 3 again. The twelve runs took 321 s of simulation at 1.0 ns and 493 s at 0.909 ns, after builds of 17 and 19 minutes.

Run ``eco2-frozen-bench-routed-84c0e4a`` then ran release 1.2's testbench on the ECO stage's routed netlist of each grade (``make eco2-frozen-bench-routed``, with the make fragment of commit 84c0e4a, in the working build of commit 0d95e72 whose layouts ``make-signoff-1d5ee22`` rebuilt byte for byte). It failed in the same runs and checks at both periods: ``requests`` in 16 status checks and ``test_mode`` in 2, and passed the other ten runs. In each of the 18 checks of each grade the beat differs from release 1.2's expectation, within the bits that the check compares, in the error count fields (bits 79 to 32) alone. The build took 1,421 s at 1.0 ns and 1,393 s at 0.909 ns with the simulation, beside the other runs of the working build. The routed netlists were the ones that the runs above had used (sha256 928f0e64 and 138b99e5), which ``make-signoff-1d5ee22`` rebuilt byte for byte.

Not run
-------

* The reset sweeps on a netlist. One case of the result sweep took 3.8 s on the synthesized netlist against 0.04 s on RTL, so the whole sweep would take about 5 hours, and the write sweep (26 s on RTL) would pass the bench's limit of 600 s for a run. The release runs the sweeps on its RTL alone.
* Starts from three random states and from all ones on the netlists, which sign-off's gate-level check makes with its own runs.
* ``text_rows``, the tile's bench, coverage and mutants on the ECO's netlists.
