===================
r29 Closing run
===================

1 Run
=====

r29 is ``make signoff`` of commit c31aec8 in a fresh clone with an empty HOME
and an empty build folder, from 15:57:19 to 20:03:06 UTC; it exited with status 0. After the views were
built, ``signoff run signoff/voice_array.toml --release --out
build/flow/signoff_release`` ran on the same build folder beside the run's
own sign-off (17:43 to 18:05 UTC).

What changed since the release run r27 (commit 11673db): the load-case check
reads the extracted parasitics into the timer (before, every wire counted
0 fF), judges the workload on the gate-level activity and on one frame of
the final netlist simulated with typical cell delays, which must match the
RTL run in every cycle, and BIST on the gate-level and the propagated RTL
activity (specification, section 10.3); ``make signoff`` also runs the BIST
and scan shift simulations of the final netlist with the slow and the fast
cell delays. No file that the flow reads changed, and with the thread
counts pinned the flow repeated r27: the final netlist is identical, and
every sign-off item and figure is the same, the RTL simulation's run time
apart. The GDS differs from r27's only in the
timestamps of its library and structure records, and the layout picture
and the ten drop maps of the load case are identical. The committed views
equal r29's (sign-off's rebuilt check, 7 of 7).

What it gained: this is the first ``make signoff`` of a commit with the
present load-case check, and every own check passed with it, so the
load-case row leaves ``signoff/pending`` and the list is empty.

2 Sign-off
==========

Both sign-off runs ended SIGNOFF PASS with the same 30 checks passed, the
goals (5 of 5) among them. At the release bars nothing may be open and the
extra bench does not count::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       21 of 21 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS voice_array: 30 passed; not applicable: lock, frozen, levels, faults

The lock is not applicable in the clone, because the lock that sign-off
compares lies beside the project's own checkout. At the release bars the
mutants check counts 29 of 30 (the survivor is the clock-gate enable of the
prefetch decision register, as in r27), and coverage is 99.7% of lines and
99.3% of branches.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r29
   * - setup, func and bist at slow
     - +0.063 ns
   * - hold, shift at fast
     - +0.007 ns
   * - hold, func and bist at fast
     - +0.107 ns
   * - worst clock-pin slew at typical
     - 114 ps
   * - power, gate-level workload
     - 84.8 mW
   * - static drop, workload at 1 x
     - 0.37% (VDD), 0.29% (VSS)
   * - DRC markers
     - 0

3 Own checks
============

Every own check of ``make signoff`` passed:

- floorplan 11 of 11 (outline, macros, taps and strap offset as specified);
- scan shift: 8 chains intact (1,340 and 1,339 cycles of latency);
- scan capture: 21,418 of 21,418 captured bits equal to the RTL;
- four-state: no unknown control output in 411 edges;
- clock report: core_clk insertion 2.310 to 3.781 ns at slow (1.470 ns
  spread), worst clock slew 0.420 ns at slow and 0.310 ns at fast;
- TopMetal2: no shape (31,407 TopMetal1 shapes);
- load case: every judged source passes (section 4);
- BIST on the final netlist: ``bist_done`` 5,128 cycles after
  ``bist_start``, ``bist_fail`` 0, ``BIST_FAIL_MAP`` 0;
- BIST with mean cell delays at slow and at fast: 5,128 cycles as at zero
  delay, ``bist_fail`` 0;
- scan shift with mean cell delays at slow and at fast: 8 chains intact at
  the zero-delay latencies (636 s and 706 s of simulation);
- views: the netlist, LEF and the three Liberty models agree with the
  specification; clock-to-output at the lightest load is 1.400 to 2.081 ns
  in the fast model, 2.050 to 3.159 ns in the typical and 3.195 to 5.094 ns
  in the slow one, each model written in a session of its own corner;
- trial top: port timing within -0.079 ns (slow) and +0.058 ns (fast) of
  flat timing (tolerance 0.1 ns).

The clock report (``make report-clock-tree``, routed extraction; insertion,
skew and slew in ns)::

   mode   corner clock      sinks  bufs gates  ins.min ins.mean ins.max   skew rcs.setup  slew
   func   fast  core_clk   10655  3834  127   1.006   1.305   1.649   0.643   1.109   0.310
   func   fast  ctrl_clk      98    55    2   1.330   1.379   1.413   0.082   0.557   0.148
   func   slow  core_clk   10655  3834  127   2.310   3.017   3.781   1.470   2.244   0.420
   func   slow  ctrl_clk      98    55    2   3.003   3.077   3.164   0.161   1.012   0.219
   shift  fast  scan_clk   10753  3889  129   1.006   1.305   1.649   0.643   1.209   0.310
   shift  slow  scan_clk   10753  3889  129   2.310   3.017   3.781   1.470   2.344   0.420

The bist rows equal the func rows. The worst setup and hold paths of each
mode and corner are listed in ``runs/worst_paths.rst`` (``make worst-paths``
on this run's sign-off reports), and the layout and global-route congestion
pictures are ``runs/layout.png`` and ``runs/congestion.png``.

4 Load case
===========

``make check-load-case-ir`` at 1.25 times each load case's power, with the
extracted wire capacitance. The figures equal those of the same check on
r27's database.

.. list-table::
   :header-rows: 1

   * - Case and activity
     - Drop VDD
     - Drop VSS
     - Worst current density
     - Verdict
   * - workload, gate-level
     - 0.93%
     - 0.85%
     - 47.4% (Metal1 rail)
     - pass
   * - BIST, gate-level
     - 1.69%
     - 1.65%
     - 48.5% (Metal5 band)
     - pass
   * - workload, timed frame
     - 1.33%
     - 0.95%
     - 47.4% (Metal1 rail)
     - pass
   * - BIST, propagated RTL
     - 1.73%
     - 1.70%
     - 51.1% (Metal5 band)
     - pass
   * - workload, propagated RTL
     - 3.34%
     - 2.07%
     - 106.2% (Metal1 rail)
     - reported, not judged

The timed frame matched the RTL run in every cycle (``REPLAY cycles 79148
mismatches 0 unknown_output_cycles 0``); its simulation took 2,766 s of the
check, which took 85 minutes at 3 threads with its benches built. The heavier load case is BIST on every source (250.7 mW gate-level,
261.7 mW propagated, at 1 x). The results page ``runs/load_case_ir.rst`` and
its drop maps are this run's.

5 Not checked
=============

The netlist simulations of the own checks are zero-delay, or take the mean
SDF delay of each cell output pin without interconnect delays and without
setup or hold checks; they are not timing results. The propagated workload
is reported and not judged; it still exceeds both limits on Metal1 rails.
The grid solve with every pin rectangle of a cell linked to its pin node is
printed and not judged, and reads 93.1% of the DC limit on a Metal1 rail
(BIST, gate-level).
