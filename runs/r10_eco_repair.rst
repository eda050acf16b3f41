===================================
r10 Electrical repair in the ECO
===================================

1 Run
=====

The routed database of r09 taken again through the eco stage of commit
0a610d7 and the finish stage, with three changes to the stage. The run was
judged by a whole ``signoff`` run, stopped once the timing checks had
reported, and the stage of r09 was restored (commit 171beb4).

2 Changes
=========

Sign-off extracts with the technology LEF's via resistance (20 ohm from
Via1 to Via4, 4 ohm for TopVia1) and takes 1.12 and 0.88 times the nominal
capacitance for the slow and fast corners, while the eco stage of r09 read
the platform's 2 ohm vias at nominal capacitance. It saw -0.284 ns where
sign-off found -1.045 ns. The eco stage of r10 therefore extracted with the
LEF's cut resistance, wrote a slow and a fast copy of the SPEF, repaired
slew, capacitance and fanout with ``repair_design``, and let setup repair
buffer as well as size. On its own extraction setup went from -2.426 to
-0.657 ns.

3 Result
========

The sign-off figures are compared below with r09.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - setup, func, slow (ns)
     - -1.045 (74 endpoints)
     - -2.316 (192 endpoints)
   * - hold, shift, fast (ns)
     - -0.107 (27 endpoints)
     - -0.157 (34 endpoints)
   * - pins over the slew limit, slow
     - 178
     - 59
   * - pins over the capacitance limit, slow
     - 168
     - 106

The worst setup path of r10 runs from ``cache.bank[0].collar.down_q`` to
``cache.bank[2].collar.reference[14]``, a BIST collar net that the repair
had rebuffered across the column gap. Electrical repair on the routed wires
cost more setup than it saved in slew, so the stage of r09 was restored,
and the corrected extraction is listed as a weakness in the README.

4 Not checked
=============

The drc, lvs, power, ir, gatesim and record checks and the own checks were
not run on r10.
