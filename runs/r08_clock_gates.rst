====================================
r08 Clock gates and clock slew
====================================

1 Run
=====

Flow of commit b4468b0 on the RTL of commit 30ded86 and the placed database
of r07 (same flow up to placement), through the clock tree and global
route, with the 10 um TopMetal1 straps. The global-route stage stopped, and
the run was then left for r09.

2 Clock gates
=============

Every clock gate was moved to the middle of its registers before the tree,
and beside the one buffer that it drives after it. The refill beat gate,
which drove 0.293 pF at 1.846 ns of slew in r07, then drove 0.077 pF at
0.491 ns, and the beat registers were clocked at 3.93 ns instead of 6.94 ns
at the slow corner (placement parasitics in r08, global-route parasitics in
r07).

Sign-off holds the clock-pin slew to 150 ps at the typical corner. A timing
session with the typical libraries on the clock-tree database counted the
register clock pins over it as listed below (placement parasitics).

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 150 ps
     - Worst slew
   * - gates moved before the tree only
     - 38
     - 0.296 ns at ``mix.pair[2]``
   * - gates beside their buffer, leaf nets over 0.2 ns split or upsized
     - 30, no gate output
     - 0.269 ns at ``mix.pair[2]``

Of the leaf nets, 9 drivers were upsized and 22 buffers added, and no gate
output is over the limit any longer. The voice post's stage gate subtree
still reaches the mix pair registers over a long leaf net, and most of the
other 29 pins are on the host port's capture and copy trees, at 150 to
182 ps.

Setup after the tree with the flow constraints was -0.176 ns (TNS -1.33)
and hold +0.093 ns.

3 Global route
==============

Global route converged with no overflow. On global-route estimates setup
then read -1.317 ns and hold -1.444 ns, and hold repair inserted 1,724
buffers. The incremental route after them stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental route now allows the overflow for the detailed router to
clear (commit of r09).

4 Not checked
=============

This run was not routed in detail. The clock pins were counted with a
script outside the flow, and sign-off's own clock check was not run.
