======================================
r15 Fitted parasitics in one piece
======================================

1 Run
=====

``make signoff`` on commit 3530101, in a fresh clone with an empty HOME and
an empty build folder: the flow of r12 with the port-register step kept off
clock-gate outputs, the whole ``signoff`` run, the hand-off views and the own
checks. It took 2 h 44 min of wall time at six and eight threads. The layout
picture ``layout.png`` and the global-route heat map ``congestion.png`` in
this folder are of this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - flow setup +0.008 ns, hold +0.099 ns; 26 port-register clock pins moved
   * - global route
     - no overflow, 30.8% of the resources; two repair rounds:
       -0.126/-0.092 ns, then +0.052/+0.117 ns (setup/hold)
   * - eco
     - -0.117 ns setup and +0.020 ns hold on the scaled extraction; 127 hold
       buffers and 5 resized cells gave +0.020/+0.120 ns; 780 nets routed again
   * - final
     - 81,726 cells and 14 macros, 56.4% of the core

2 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL voice_array (not signed off): 24 passed; failed: drc, slack,
   record; open: clocks, electrical

Slack failed only on the row of ``signoff/pending`` that the commit still
carried: every slack item passed (setup +0.002 ns in func, a read of bank 4's
macro; hold +0.014 ns in shift at fast). Record failed on the setup figure of
r09 in ``signoff.csv``. With the row removed, ``signoff run --only slack``
on the same database passes, and ``--record`` renewed the slack figures.

drc failed on one item of the kit's deck:

.. code-block:: text

   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
   at (657.60, 319.32) in voice_array

The route of net ``_067806_`` holds a 5 nm Metal2 jog there, a notch within
the net, which the detailed router did not report. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - clocks
     - port registers up to 0.662 ns from the mean (96 of 245; the 129
       beat_data registers arrive early), clock-pin slew 283 ps at typical on
       49 pins
   * - electrical
     - 16 pins over the slew limit and 25 over the capacitance limit at slow

Every other check passed, among them lvs, routing, antenna, equiv, rtl,
gatesim (20 of 20), mutants, power (86.4 mW) and ir.

3 Own checks
============

All passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - 9 of 9
   * - scan shift
     - 8 chains intact
   * - four-state reset
     - no unknown control output in 411 edges
   * - clock tree
     - core_clk 2.533 to 4.371 ns at slow (corner SPEF), clock slew up to
       0.726 ns at slow
   * - TopMetal2
     - no shape
   * - load cases (gate-level activity, one rail link a cell)
     - workload 93.2 mW: 1.18% VDD, 0.82% VSS, Metal1 46.4%; BIST 233.6 mW:
       1.99% VDD, 1.60% VSS, Metal1 51.8%
   * - BIST on the netlist
     - pass, bist_fail 0
   * - views
     - pass; clock-to-output 1.490 to 2.279 ns fast, 3.362 to 5.794 ns slow

4 Not checked
=============

Density is not checked by the sign-off command. The views have not been
read by a top-level flow.

5 Run r16
=========

The eco stage of the commit after 9f0eaf8 adds net ``_067806_`` to the
nets it routes again. Run r16 took the routed database of r15 through that
stage and the finish stage (781 nets routed again), and ``signoff run
--only drc,lvs,slack,routing,antenna`` passed all five: drc 3 of 3, lvs 10
of 10, setup +0.002 ns and hold +0.014 ns as in r15. Clocks, electrical and
the own checks were not run on r16, and the whole ``make signoff`` of that
commit has not run in one piece.
