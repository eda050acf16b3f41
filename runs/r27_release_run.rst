=====================
r27 Release run 1.0
=====================

1 Run
=====

r27 is ``make signoff`` of commit 11673db in a fresh clone with an empty HOME
and an empty build folder, from 10:22:16 to 13:08:31 UTC. The commit differs
from r26's (3824726) in the committed views of r26, the [[rebuilt]] entries
that compare them at sign-off, and documents. With the thread counts pinned,
the flow repeated r26 exactly: the final netlist, the routed and the
eco-stage parasitics (past their date line) and the layout picture are
identical, and so are every sign-off figure and every own check. The GDS
differs only in its header.

After the views were built, ``signoff run signoff/voice_array.toml --release
--out build/flow/signoff_release`` ran on the same build folder beside the
run's own sign-off.

2 Sign-off
==========

Both sign-off runs ended SIGNOFF PASS with the same 30 checks passed, the
goals (5 of 5) among them. At the release bars nothing may be open and the
extra bench does not count::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       21 of 21 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed, 3765 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS voice_array: 30 passed; not applicable: lock, frozen, levels, faults

The lock is not applicable in the clone, because the lock that sign-off
compares lies beside the project's own checkout. The mutants check counts 29
of 30 at the release (the survivor is the clock-gate enable of the prefetch
decision register) and 20 of 20 control mutants.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r27
   * - setup, func and bist at slow
     - +0.063 ns
   * - hold, shift at fast
     - +0.007 ns
   * - hold, func and bist at fast
     - +0.107 ns
   * - worst clock-pin slew at typical
     - 114 ps
   * - clock arrival spread, all sinks (clock_skew_ns)
     - 1.40 ns
   * - power, gate-level workload
     - 84.8 mW
   * - static drop, workload
     - 0.37% (VDD), 0.29% (VSS)
   * - DRC markers
     - 0

3 Own checks
============

The own checks of ``make signoff`` gave the following: the floorplan check 11
of 11, scan shift 8 chains intact, scan capture 21,418 of 21,418 bits equal,
four-state no unknown control output in 411 edges, the clock report (core_clk
insertion 2.310 to 3.781 ns at slow, worst clock slew 0.420 ns at slow and
0.310 ns at fast), no TopMetal2 shape, BIST on the final netlist with
``bist_done`` 5,128 cycles after ``bist_start`` and ``bist_fail`` 0, the views
check, and the trial top within -0.079 ns (slow) and +0.058 ns (fast) of flat
timing. The load-case check failed on the RTL register activity (workload
3.04% on VDD, Metal1 rails at 99.1% and 92.4%) and passed on the gate-level
activity (workload 0.79%, BIST 1.50%, 44.2%), so ``make signoff`` ended with
exit status 2 after SIGNOFF PASS.

4 Load case after the run
=========================

After the run the load-case scripts were found to extract the database
without reading the result into the timer, so every wire counted 0 fF in the
power of both activity sources (run record r26 workload activity). The
corrected check (commit 1580898) was run on r27's final database. Its
figures are listed below beside those of the run.

.. list-table::
   :header-rows: 1

   * - Case and activity
     - r27's check
     - Corrected check
   * - workload, gate-level, drop VDD and worst density
     - 0.79%, 26.6%
     - 0.93%, 47.4%
   * - BIST, gate-level
     - 1.50%, 44.2%
     - 1.69%, 48.5%
   * - workload, RTL
     - 3.04%, 99.1%
     - 3.34%, 106.2% (VSS 2.07%, 101.1%)
   * - BIST, RTL
     - 1.53%, 45.6%
     - 1.73%, 51.1%

Both checks pass the gate-level activity and fail the workload on the RTL
register activity. The check was then changed to judge the workload on one
frame of the final netlist simulated with typical cell delays (commit
f6e955d). On r27's database that frame matched the RTL run in every cycle
(``REPLAY cycles 79148 mismatches 0 unknown_output_cycles 0``) and read 1.33%
on VDD, 0.95% on VSS and 47.4% of the DC limit, and every judged source
passed. The results page ``runs/load_case_ir.rst`` is that check's.

5 Not checked
=============

The netlist simulations of the own checks are zero-delay. The load-case check
of the run took no wire capacitance into its power, which was found after
the run (section 4).
