=========================================
Bench runs on two left-out reset values
=========================================

Two one-line faults of the RTL leave out a reset value whose register is
loaded again at the first edge after the reset, so they show at the ports
only where a reset falls in mid-operation:

- ``tests/cases/bist_compare_not_reset.patch``: ``rtl/bist_collar.v`` keeps
  ``compare_q`` through the reset.
- ``tests/cases/refill_beat_not_reset.patch``: ``rtl/prefetch_cache.v``
  keeps ``beat_second`` through the reset.

Each was built into the bench with ``tests/bench/run_bench.sh`` at 4 lanes
(Verilator, ``+verilator+seed+1``) on the bench of commit a6faea1 and on the
bench of commit cadf838. The RTL is the same in both.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Bench of a6faea1
     - Bench of cadf838
   * - ``bist_compare_not_reset``
     - ``test=bist``
     - BENCH PASS (survives)
     - BENCH FAIL: "bist: BIST_FAIL_MAP reads 0x00003fff after a core reset
       2000 edges into March C-, expected 0"
   * - ``refill_beat_not_reset``
     - ``test=reset_alone``
     - BENCH PASS (survives)
     - BENCH FAIL: "mix: beat before edge 72784 of frame 70713 is
       0xffffe7ffffb7 last 0, expected 0x00007d00007b last 0"

The faulty builds fail with the same messages with seeds 2, 3 and 5 (the
Verilator seed sets the starting values of registers without a reset, such
as the faulty ones). The RTL as committed passes ``test=bist`` and ``test=reset_alone`` of cadf838 with
seeds 1, 2, 3 and 5. In the passing ``test=reset_alone`` the refill cut is
the one of 0x0061fc60, with ``rst_n`` falling at edge 58,604.

``make test-bench-faults BENCH_FAULTS="bist_compare_not_reset
refill_beat_not_reset"``, which ``make ci`` runs, printed ``PASS
bist_compare_not_reset was caught`` and ``PASS refill_beat_not_reset was
caught``. ``make test-bench-faults`` with ``CHECK_THREADS=6`` on cadf838, every case,
printed ``PASS ... was caught`` for all 11 rows and ended with status 0.
``tests/bench/test_check_bench.sh DIR no_such_case`` fails with
``FAIL no case named no_such_case``.

``signoff run signoff/voice_array.toml --only
lock,design,bench,coverage,mutants -j 6`` on cadf838 passed all five
checks: bench 15 of 15 items; coverage 100% of lines (658 of 658) and
99.7% of branches (295 of 296) with the probed bench, 99.7% and 99.3% by
the design's bench alone; mutants 30 of 30 and 20 of 20 control mutants
caught with the probed bench, 96.7% and 100% by the design's bench alone;
and 512 voices a frame in ``test=workload``. The layout checks were not run again,
since the RTL and the flow are unchanged.
