==========================================
r11 to r13 Fitted wire parasitics
==========================================

1 Cause
=======

Sign-off of r09 found 178 pins over the slew limit and 168 over the
capacitance limit, and most of its setup misses ran through weak gates
driving long wires (a NAND3 driving 283 fF with 3.8 ns of slew on the
directory-to-bank path). The flow had seen none of this before routing.
Its estimates took the platform's wire values, which differ from what the
kit's extraction gives on this block. The routed DEF and the nominal
extraction of r09 were compared net by net, and a least-squares fit over
24,124 nets longer than 50 um gave the values below (median error 9% in
capacitance, 0.1% in resistance).

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Fitted C (fF/um)
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.138
     - 2.535
     - 0.435
   * - Metal3
     - 0.183
     - 0.158
     - 1.543
     - 0.441
   * - Metal4
     - 0.166
     - 0.173
     - 0.631
     - 0.437
   * - Metal5
     - 0.086
     - 0.198
     - 0.684
     - 0.440

Metal5 carries 2,330 of the 6,210 mm of signal wire, at more than twice the
capacitance that global routing assumed. Sign-off also reads the
extraction at 1.12 times its capacitance at the slow corner and 0.88 times
at the fast one. The flow's own extraction was found to give the same
resistances as sign-off's, so the two differ only in that scale.

2 Changes
=========

``flow/fit_rc.py`` writes ``flow/rc.tcl`` from a routed DEF and its nominal
SPEF, with the corner scales and 20 ohm a cut, and every stage reads it
(commit 733f1fe). Global route now repairs slew and capacitance with 10%
margins and setup with 0.05 ns before hold. The eco stage reads the
extraction scaled per corner and repairs hold to the flow margin of
0.12 ns, which covers the larger hold uncertainty of scan shift. The tree
moves port registers later than 0.3 ns after their mean clock arrival up
their branch.

3 Runs
======

r11 ran commit 733f1fe from synthesis. After the tree the flow read
+0.008 ns of setup where r09 read -0.176 ns. Global route with the fitted
values read -3.706 ns before repair (r09 read -1.828 ns with the
platform's). The repair reached +0.052 ns, but once the nets of the new and
moved cells were routed it read -0.457 ns, so r11 was stopped in detailed
routing.

r12 ran commit 1333225, which repeats the repair at global route on the new
routes up to three times, from the tree on (synthesis to placement of r11
have the same inputs and were taken over).

.. code-block:: text

   repair round 1 on the new routes: setup -0.457 ns, hold -0.052 ns
   repair round 2 on the new routes: setup -0.158 ns, hold 0.071 ns
   repair round 3 on the new routes: setup 0.050 ns, hold 0.121 ns

The eco stage read -0.268 ns and +0.026 ns on the scaled extraction and
added 117 hold buffers. Sign-off was run on slack, clocks and electrical.

r13 took the routed database of r12 through an eco stage that also ran
``repair_design`` and let setup repair insert buffers. It was judged the
same way and not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r12
     - r13
   * - setup, func, slow (ns)
     - -1.045 (74 endpoints)
     - -0.241 (2 endpoints)
     - -0.777 (23 endpoints)
   * - hold, worst mode, fast (ns)
     - -0.107 (shift, 27 endpoints)
     - -0.017 (shift, 1 endpoint)
     - +0.005
   * - pins over the slew limit, slow
     - 178
     - 27
     - 24
   * - pins over the capacitance limit, slow
     - 168
     - 16
     - 18
   * - port registers from the mean clock arrival (ns)
     - 0.804 (8 of 245)
     - 0.645 (153 of 245)
     - 0.640 (153 of 245)
   * - clock-pin slew at typical (ps)
     - 321 (21 pins)
     - 502 (65 pins)
     - 499 (65 pins)

The worst setup path of r12 is a macro read: bank 0's ``read_data[11]``
register stands 1.6 mm from its ``A_DOUT[11]`` pin, and after the macro's
6.8 ns access at the slow corner the 656 fF wire leaves 0.24 ns too little.
The timing-driven placer draws that register toward its loads. Moving every
macro read register beside its pin after global placement was tried on the
placed database of r12 and read -4.04 ns at placement, on the scan-enable
and scan-data wires of the moved registers, which were stitched before the
move. It was not kept. The registers need to be held there before the
chains are stitched.

The clocks got worse. The port-register step hung seven ``mix_data`` and
eleven ``m_axi_araddr`` registers on the output nets of their clock gates,
whose weak drivers gave 0.82 and 0.63 ns of clock slew at the slow corner,
and the 129 ``beat_data`` registers behind the beat clock gate now arrive
0.6 ns before the mean instead of 0.8 ns after it. Commit 3530101 keeps
the step off nets that a clock gate drives. The spread of the gated
branches is open.

4 Not checked
=============

r11 was not routed. r12 and r13 were judged by slack, clocks and
electrical only; drc, lvs, power, ir, the netlist simulations and the own
checks were not run on them.
