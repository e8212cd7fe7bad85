ECO 2 on RTL, release 1.2's testbench
=====================================

The runs below are named by the commits they ran on, 262d96b (the RTL patch) and f531b22 (the model and testbench patches), which were made on a branch from 020df53. On main the same patches are commits ce5b89f and f301994.

Run ``eco2-frozen-bench-262d96b`` put the testbench of release 1.2, unpatched, on the RTL of ECO 2 (``make eco2-frozen-bench``, with ``GRADE=f1100`` for the second period), at a core period of 1.0 ns and of 0.909 ns. The model and testbench patches were not written yet, so the copy held the RTL patch alone. The testbench keeps every error counter as a count since the reset, so we expected it to fail wherever it reads an error counter that an earlier status beat had already reported, and nowhere else.

.. list-table::
   :header-rows: 1

   * - Run of the testbench
     - 1.0 ns
     - 0.909 ns
   * - ``test=workload`` (8,192 cycles a block), ``rates``, ``values``, ``forward``, ``reset_core``, ``reset_fabric``, ``reset_both``, ``reset_sweep`` and both ``random_start`` runs
     - pass
     - pass
   * - ``test=requests,seed=3``
     - fail, 16 status checks
     - fail, 16 status checks
   * - ``test=test_mode,seed=13``
     - fail, 2 status checks
     - fail, 2 status checks

Every failing check differs from the expected beat in error count fields alone, and only where an earlier beat had reported events of that counter. The beat then reads the events since that beat. For example the second status check of ``requests`` expects ``config_rejects`` at 3, the three rejected configures that the first check had read, and reads 0. After 256 rejected configures and 256 unknown opcodes the check reads 255 for each, as both rules give, and the next check reads 0 for each where release 1.2 expected 255. In ``test_mode`` the first check reads one configure reject and one unknown opcode, and the two later checks read 0 for both. The fields that the testbench masks in some checks (the run's progress counters) were not compared.

The reset sweeps (``ECO2_BENCH_TARGET=bench-reset-sweeps``) passed in all five runs at both periods: the three parts of ``reset_sweep_result`` (1,667 to 1,669 cases each), ``reset_sweep_write`` (295 cases) and ``cut_requests``. Their status checks read no error counter twice. The tile's testbench was not run, since the tile does not change.

The patched testbench
---------------------

With the model and testbench patches of commit f531b22 beside the RTL patch (run ``eco2-bench-262d96b``, ``make eco2-bench``), all twenty runs passed at 1.0 ns and at 0.909 ns: the twelve of sign-off's list and the eight status runs (``status_counters``, ``status_back_to_back``, ``status_idle_read``, ``status_error_before``, ``status_drop_window`` with 18 window cases at 1.0 ns and 90 at 0.909 ns, ``status_drop_saturate``, ``status_behind_packet`` and ``status_reset``).

Sign-off's coverage check on the same copy (run ``eco2-coverage-262d96b``, ``--only coverage``, with the eight status runs as an extra bench of a configuration in the build folder) passed with 99.4% of lines (1,356 of 1,364) and 98.9% of branches (559 of 565), and the same figures from sign-off's twelve runs alone. No point that it left uncovered lies in a module that the ECO changes. The misses are in the drain's timer, the FP32 adder's underflow and overflow arms, the FP32 multiplier's rounding to the smallest normal, the reset control's open state and one arm of the text buffer's read target. Mutants and the reset sweeps with the patched testbench were not run.
