=========================================
Bench runs on two left-out reset values
=========================================

Two one-line faults of the RTL leave out a reset value:

- ``tests/cases/bist_compare_not_reset.patch``: ``rtl/bist_collar.v`` keeps
  ``compare_q`` through the reset.
- ``tests/cases/refill_beat_not_reset.patch``: ``rtl/prefetch_cache.v``
  keeps ``beat_second`` through the reset.

Each was built into the bench with ``tests/bench/run_bench.sh`` at 4 lanes
(Verilator, ``+verilator+seed+1``) on the bench of commit a6faea1 and on the
bench of commit cadf838. The RTL is the same in both.

The bench's Verilator build (``--x-initial unique``, run without
``+verilator+rand+reset+2``) starts every register at 0 at any seed, so a
left-out reset value shows there only where a reset falls in mid-operation.
From other start values, as on silicon, both faults also show after the
power-up reset: ``beat_second`` changes only on a bank write, so a start
value of 1 puts every refill's beats into the other beat's banks from the
first refill on, and a ``compare_q`` of 1 makes its collar compare at the
first edge after the reset and set its fail bit.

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

The faulty builds fail with the same messages with seeds 2, 3 and 5. The
RTL as committed passes ``test=bist`` and ``test=reset_alone`` of cadf838
with seeds 1, 2, 3 and 5. In the passing ``test=reset_alone`` the refill cut is
the one of 0x0061fc60, with ``rst_n`` falling at edge 58,604.

Runs from random start values
-----------------------------

The bench of commit 699e249 (tb/ as in cadf838) was built with
``tests/bench/run_bench.sh`` at 4 lanes, on the RTL as committed and with
each fault applied, and each binary was run by hand with
``+verilator+rand+reset+2`` and ``+verilator+seed+N`` for N = 1, 2, 3 and 5:

- The RTL as committed passes ``test=bist`` and ``test=reset_alone`` with
  all four seeds.
- ``refill_beat_not_reset``, ``test=reset_alone``: with seed 2 the run
  fails in the first sweeps after the power-up reset, "mix: beat before
  edge 9136 of frame 7065 is 0x00000f000014 last 0, expected 0xffffe5ffffc3
  last 0". With seeds 1, 3 and 5 it fails at edge 72,784 as with every
  register at 0.
- ``bist_compare_not_reset``, ``test=bist``: every seed fails with
  BIST_FAIL_MAP 0x00003fff after the first cut, as with every register at
  0. ``test=bist`` reads BIST_FAIL_MAP first after that cut, whose reset
  clears the fail bits, so a fail bit set at the first edge after the
  power-up reset is not seen by this run.
- A probe, not committed: a copy of the bench with a host read of
  BIST_FAIL_MAP added to ``test=bist`` after the power-up checks, built with
  ``bist_compare_not_reset``, read 0x00000000 with seeds 1, 2, 3 and 5 and
  0x00003fff with seed 7 (``bist_fail`` 0 in each), and 0x00000000 with
  seed 2 without ``+verilator+rand+reset+2``.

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
