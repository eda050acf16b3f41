===================================
r09 Routed block and sign-off
===================================

1 Run
=====

Flow of commit 171beb4 (the same stages as commit dd59d8e) on the RTL of
commit 30ded86, from synthesis to GDS: TopMetal1 straps drawn at 10 um and
widened to 30 um over six-cut rail stacks, the clock tree of r08, global
route with hold repair, detailed route, and the eco stage (hold repair and
setup sizing on the extracted routed wires, then a new route of the 519
touched nets). The whole ``signoff`` run and every own check were made on
its final database and GDS, with the bench of commit c492d62 for the
netlist simulations (section 4).

2 Layout
========

The routed layout is ``layout.png`` in this folder, and the global-route
heat map of the global-route database is ``congestion.png`` (``make
congestion-image``, worst layer of each gcell from blue, empty, to red,
full; no gcell is over 100%). The stages ran as listed below, at eight
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - converged with no overflow, 30.8% of the resources (6% more than
       with full-width rail stacks); 116 hold buffers
   * - detailed route
     - no violation after 4 iterations; antenna repair left none
   * - eco
     - hold from -0.063 to +0.033 ns and setup from -1.380 to -0.284 ns
       (flow extraction, both corners); 19 hold buffers, 103 cells resized;
       the rerouted nets ended with no violation and no antenna
   * - final
     - 82,254 cells and 14 macros without fill, 10,724 scan flops, 16,498
       buffers, 2,890 delay cells, 463 antenna diodes; 57% of the core

3 Sign-off
==========

``signoff run signoff/voice_array.toml --record`` took 65 minutes, most of
it in the DRC deck, and wrote ``runs/signoff.csv``. It passed lock, design,
size, bench, coverage, mutants, goals, equiv, rtl, placement, macros, grid,
routing, antenna, parasitics, corners, power (86.8 mW on the gate-level
workload), ir, drc (density is not checked by the command), lvs, sdc,
constrained and exceptions; those still listed in the pending file were
then reported as failures and their rows removed. Its misses are listed
below (extracted parasitics, 5% OCV).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -1.045 ns in func at slow (74 endpoints, directory part select
       to bank request enable), -0.725 ns in bist; hold -0.008 ns in func
       and bist at fast, -0.107 ns in shift at fast (27 endpoints)
   * - clocks
     - port registers up to 0.804 ns from the mean arrival (limit 0.5),
       clock-pin slew 321 ps at typical on 21 pins (limit 150)
   * - electrical
     - 178 pins over the slew limit and 168 over the capacitance limit at
       slow
   * - gatesim
     - 19 of 20 netlist runs failed in the first two edges (section 4)
   * - structure
     - 20 constant outputs and 11 unread inputs not yet listed
   * - crossings
     - a crossing entry for shift mode, which is not searched

The structure and crossing items are configuration: the constant AXI
fields and ignored AXI4-Lite bits are now listed with their reason, and the
shift entry is gone. With that configuration, the bench of section 4 and
the pending list of commit b383c64, a second run of every check but drc and
lvs on the same database ended as follows::

    SIGNOFF PARTIAL voice_array (not signed off): 25 passed; open: slack, clocks, electrical; not run: frozen, drc, lvs, rebuilt, levels, faults

4 Netlist simulation
====================

Sign-off starts every register of the synthesized and final netlists at one
and at random values. The bench checked the mix and BIST outputs from the
first edge, while the power-on reset reaches the registers two edges after
``rst_n`` is first sampled low. With the checks starting after that edge
(commit c492d62), ``signoff --only gatesim`` passed all 20 runs on the
synthesized and final netlists of this run, and the RTL bench still passed.

5 Own checks
============

The own checks on the final database gave the results below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make check-scan``)
     - 8 chains intact, 2,048 or 2,049 bits each
   * - four-state reset (``make check-four-state``)
     - no unknown control output in 411 edges
   * - BIST on the netlist (``make check-bist-netlist``)
     - bist_done 5,128 cycles after start, bist_fail 0, fail map 0, every
       macro 2,560 BIST writes and reads
   * - TopMetal2 (``make check-topmetal2``)
     - no shape on TopMetal2, 10,588 on TopMetal1
   * - clock tree (``make report-clock-tree``)
     - core_clk insertion 2.831 to 4.651 ns at slow (spread 1.820 ns),
       1.392 to 2.241 ns at fast; ctrl_clk 3.541 to 3.782 ns at slow; worst
       clock slew 0.522 ns at slow; utilization 56.6%
   * - load-case drop and current density (``make check-load-case-ir``)
     - fails: workload 147.2 mW drops 1.72% (VDD) and 2.19% (VSS) at 1.25
       times, BIST 242.7 mW drops 1.45% and 1.46%; Metal1 rails at up to
       107.6% of the DC limit

The first two scripts failed on this database before their fixes: the scan
trace stopped at hold delay cells and the floorplan check counted filler
cells as utilization.

6 Not checked
=============

The clock report reads its own extraction with the platform's via
resistance (2 ohm), not the kit's 20 ohm.
