===================================
r14 Sign-off of r09 in one piece
===================================

1 Run
=====

``make signoff`` on commit a6fe2de, in a fresh clone with an empty HOME
and an empty build folder, from synthesis through every stage, the whole
``signoff`` run and the own checks. It took 2 h 26 min of wall time at six
and eight threads and at most 9.5 GB. The final netlist is identical to
that of r09, so the figures of r09 stand as those of a clean build.

2 Result
========

Sign-off ended as below (extracted parasitics, all three modes).

.. code-block:: text

   SIGNOFF OPEN voice_array (not signed off): 26 passed; open: slack,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

drc passed, the last check to finish (54 minutes into the sign-off run), as did lvs, gatesim (20 of 20),
mutants, equiv, rtl, power and ir. The open checks carry the figures of
r09 (setup -1.045 ns, hold -0.107 ns in shift, port registers 0.804 ns from
the mean, 178 slew and 168 capacitance pins). The own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - 9 of 9 pass, 54.0% placed, 1.60:1, 8 chains of 1,340 or 1,341 flops
   * - scan shift
     - 8 chains intact
   * - four-state reset
     - no unknown control output in 411 edges
   * - clock tree
     - core_clk 2.831 to 4.651 ns at slow (nominal SPEF)
   * - TopMetal2
     - no shape
   * - BIST on the netlist
     - pass, bist_fail 0
   * - load cases
     - fail, as in r09 (the check of this commit: RTL register activity,
       147.2 mW workload, 2.19% VSS drop, Metal1 at 107.6%)

``make signoff`` therefore exits with an error, on the load-case check.
