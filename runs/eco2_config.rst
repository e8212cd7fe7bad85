ECO 2 sign-off configurations and CI checks of the patched RTL
==============================================================

ECO 2 gets a sign-off configuration for each grade, ``sse_top_eco2`` at 1.0 ns and ``sse_top_f1100_eco2`` at 0.909 ns. Each names a design description of its own (``designs/sse_top_eco2.json``, ``designs/sse_top_f1100_eco2.json``) that takes the RTL, model and testbench from the patched copy in ``build/eco2/src``, includes its grade's locked limits and the top's shared settings, and times the grade's tile as a macro. Their netlists and layouts are those that the ECO stage will write in ``build/flow/sse_top/eco2`` and ``build/flow/sse_top_f1100/eco2``. That stage did not exist yet at that commit, so only the checks that need the sources alone were run (the stage is recorded in *ECO 2 on the routed tops*). ``signoff validate`` accepts both files.

The run list
------------

Sign-off takes at most twelve runs of a bench, and the patched bench has twenty. We kept the eight status runs, which are the ECO's own tests, and four of the release's runs: ``workload`` (the block time and the activity for power), ``requests`` and ``test_mode`` (the two runs whose status checks the patch changes), and ``values`` (the epilogue's rounding and special values). The other eight release runs (``rates``, ``forward``, the three reset runs, ``reset_sweep`` and both ``random_start`` runs) check behaviour that the ECO leaves as it is. They still run on the patched copy in ``make eco2-bench``, and on the release RTL in CI's function checks of ``sse_top``. In run ``ci-eco2-ea31261`` the eight status runs took 1.8 s of simulation together and all twelve 4.8 s, well inside sign-off's 40 s.

.. list-table:: Bench runs of the ECO 2 configurations
   :header-rows: 1

   * - Runs
     - Seeds
   * - ``workload``, ``requests``, ``values``, ``test_mode``
     - none, 3, 4, 13
   * - ``status_counters``, ``status_back_to_back``, ``status_idle_read``, ``status_error_before``, ``status_drop_window``, ``status_drop_saturate``, ``status_behind_packet``, ``status_reset``
     - 21 to 28

The frozen table
----------------

The table starts from ECO 1's routed top of each grade and keeps ports, pins, pin order, outline, the clock tree and the place of every start cell. The netlist and logic are not kept, since the copied cones' gates get new names, and neither are the wires of the base layers. ``except`` names the 40 decoder and 8 run control counter bits that the ECO removes and the five increment registers that it adds. The names are those of the routed DEF of ECO 1 in both grades, for example ``u_request.u_decoder.config_rejects[0]$_DFFE_PP_`` and ``u_run_control.xin_drops[0]$_DFF_P_``.

Run ``eco2-frozen-probe-4c9c604`` checked how the frozen check reads those names. It ran ``--only frozen`` with the 1.0 GHz table against a copy of ECO 1's DEF in which three registers were moved by one site: ``status_fields[0]``, which was not listed, and ``status_fields[26]`` and ``u_run_control.xin_drops[0]``, which were. ::

    FAIL  frozen       5 of 7 items passed, 240 s
            fail placement: 1 changes: status_fields[0]$_DFF_P_ (was 303.642 210.6 R0, is 303.696 210.6 R0)
            fail listed: 99 frozen.except names that match no change: status_fields[27]$_DFF_P_, ...
            note: placement: frozen.except allows 2 changes

The names match as written, with plain brackets. The check also fails every listed name that matches no change. The 48 status field registers keep their cells, places and clocks, and only the cones at their inputs change, so the table lists them no longer (commit 459751a). The gates that the ECO sweeps from the removed counters' cones can be named only after the ECO's first run, and the goals on cells added, removed and moved and on nets rerouted wait for the same run.

CI
--

``make ci-bench-sse_top_eco2`` makes the patched copy and runs sign-off's lock, design and bench checks of ``sse_top_eco2``, and ``make ci`` now includes it. ``.ci/run`` installs ``patch``, which the copy needs.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
     - Time alone
   * - ``ci-eco2-ea31261``
     - the patched copy
     - ``SIGNOFF PARTIAL``, lock, design and bench pass, 12 of 12 runs
     - 527 s (bench 525 s)
   * - ``ci-eco2-fail-ea31261``
     - a scratch checkout without ``eco/eco2/rtl.patch``, made with ``ECO2_UNWRITTEN=rtl``, so release 1.2's RTL under the patched bench
     - ``SIGNOFF FAIL``, bench 6 of 16 items, make exits 1
     - 568 s

In the failing run ``requests``, ``test_mode`` and the eight status runs fail, and ``workload`` and ``values`` pass, as on release 1.2's RTL before. For example::

    fail run/test=status_counters,seed=21: BENCH FAIL, after: ERROR at 171.661 ns: status 84000000020002010000050300000000, expected 84000000020000000000000000000000 (mask ffffffffffffffff00ffffffffffffff)
    fail run/test=status_drop_saturate,seed=26: BENCH FAIL, after: ERROR at 571.561 ns: status xin_drops 255, expected 10 to 10 (0 drops in core cycles 564 to 566, which may fall either side)

Nearly all of the target's time is the C++ build of the simulator model (about 8 minutes of 9), which this copy of the RTL cannot share with the other benches. The 1,240 s of CI (run ci-020df53) were not measured again with the new target.

Mutants and coverage
--------------------

Run ``eco2-function-4c9c604`` was ``signoff run signoff/sse_top_eco2.toml --only lock,design,bench,coverage,mutants -j 6`` on the patched copy, once. It took 26 min 34 s and gave ``SIGNOFF PARTIAL`` with all five checks passing. ::

    PASS  bench        16 of 16 items passed, 629 s
    PASS  coverage     3 of 3 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 1592 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - eco2-function-4c9c604
   * - Lines covered
     - 90%
     - 98.97% (1,350 of 1,364)
   * - Branches covered
     - 90%
     - 98.41% (556 of 565)
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30 (1 more proved equivalent, 1 set aside)
   * - Mutants caught, control
     - 14 of 20
     - 19 of 20 (2 more proved equivalent)

The twelve runs reach a little less than the twenty did in run ``eco2-coverage-262d96b`` (99.4% and 98.9%). The points left uncovered are in the drain's timer, the FP32 adder's and multiplier's underflow, overflow and rounding arms, the reset control's open state and one arm of the text buffer's read target, none in a module that the ECO changes.

The draw over all modules meets its bar with nothing to spare. The survivors are listed below. None lies in the ECO's logic. The seven mutants drawn in the decoder, the run control, the result port, exchange in and the request port were all caught, and the one in the top's own logic was proved equivalent, so no test was changed.

.. list-table:: Survivors
   :header-rows: 1

   * - Draw
     - Mutant
   * - all
     - ``sse_fp32_add.sv:113``, ``u_epilogue.u_loss.u_add.sum[6]`` inverted as the condition of ``leading_zeros = 5'(26 - i)``
   * - all
     - ``sse_operand_rf.sv:63``, ``u_tile_7.u_operand_rf.text_entry[121]`` inverted, bit 9 of 16
   * - all
     - ``sse_clock_gate.sv:9``, a text buffer window gate's ``test_enable`` stuck at 0
   * - all
     - ``sse_exchange_out.sv:80``, ``u_exchange_out.queue_last[0]`` inverted in the queue's push
   * - control
     - ``sse_tile_port.sv:35``, bit 0 of a constant inverted under ``reset``, in ``u_tile_port_0.tile_step``

Not run
-------

The f1100 configuration
-----------------------

Run ``eco2-bench-f1100-bc201be`` gave ``sse_top_f1100_eco2`` sign-off's lock, design and bench checks (7 min 49 s, ``SIGNOFF PARTIAL``). All twelve runs passed, and sign-off saw the core clock at the grade's period. ::

    PASS  bench        16 of 16 items passed, 467 s
            clock/core_clk: period_ns is 0.909; the runs applied 0.909 ns

``status_drop_window`` placed 90 window cases there, against 18 at 1.0 ns. Its coverage and mutants were not run, since both grades share the RTL and the bench.

Not run
-------

Every check that needs the ECO's netlists or layout (gate-level simulation, equivalence, frozen on a real ECO, timing, layout, DRC and LVS), and ``make ci`` as a whole.
