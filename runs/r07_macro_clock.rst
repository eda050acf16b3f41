=====================================
r07 Macro clock pins and first route
=====================================

1 Run
=====

Flow of commit 84e2a85 on the RTL of commit 30ded86, with the 10 um
TopMetal1 straps of r04, from synthesis through global route. Detailed
routing was run on its global-route database as a trial, outside the make
flow, with the router options of commit 48ab93c.

2 Macro clock pins
==================

After the tree each macro's clock pins moved up their branch until they
arrived no later than the earliest register taking their read data. Of the
28 pins, 19 moved. A few lines of the clock-tree log::

    macro clock cache.bank\[4\].memory.macro/A_CLK   3.624 ns, earliest read register 3.145 ns
    macro clock cache.bank\[5\].memory.macro/A_CLK   3.508 ns, earliest read register 3.095 ns
    macro clock pins moved up their branch: 19

Setup after the tree and its repair, with the flow constraints, improved
from -0.453 ns (r06) to -0.221 ns, and TNS from -13.0 to -1.5 ns.

3 Global route
==============

Global route converged with no overflow (33.95% of the resources) in six
minutes. On global-route estimates setup then read -2.017 ns and hold
-0.906 ns at the fast corner. The worst setup path starts at a beat register
clocked at 6.94 ns, against 3.15 ns at its capture register::

    2.506   clkbuf_leaf_2_clk/X
    3.797   refill.beat_gate.latch/GCLK   (sg13g2_slgcp_1, 0.293 pF, 1.846 ns slew)
    6.940   beat_data[48]$_DFF_P_/CLK

The refill beat gate stood beside its enable logic and drove about a
millimetre of wire to the root of its subtree. Every clock gate is moved
among its registers before the tree in r08.

4 Detailed route trial
======================

The router reached no violation after 18 iterations in about 25 minutes at
eight threads, with a peak of about 5 GB. The antenna check then found 36
nets, which fell to 2 after the first round of diodes and rerouting.

5 Not checked
=============

No GDS, sign-off timing or layout check was made on this run, since r08
replaced its clock tree.
