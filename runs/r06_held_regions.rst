=======================================
r06 Held regions and global route
=======================================

1 Run
=====

Flow of commit 69559e4 on the RTL of commit 30ded86: the placement regions of
r05 with the decoder and refill cells held fixed through the timing-driven
pass, the 140 um column gap, one scan lockup latch, and a trial grid of
TopMetal1 straps 4 um wide every 40 um a rail. The run was taken through the
clock tree and global route, and stopped during the hold repair of the
global-route stage in favour of r07.

2 Placement and clock tree
==========================

The units stand where the plan puts them, as listed below (x and y ranges of
the registers, 10th to 90th percentile, um).

.. list-table::
   :header-rows: 1

   * - Unit
     - x
     - y
   * - request queue
     - 77 to 212
     - 472 to 1,100
   * - decoder
     - 2,460 to 2,704
     - 994 to 1,244
   * - ring directory
     - 1,985 to 2,846
     - 1,346 to 1,811
   * - mix accumulators
     - 2,318 to 2,906
     - 265 to 457

Placed timing with ideal clocks was -2.23 ns (TNS -54.1), on paths from the
directory's part select to the banks' request registers, whose long wires the
placement repair had buffered with ``sg13g2_nand3_1`` left at 2.15 ns of
slew. After the tree and its repair the func mode at the slow corner read as
follows (placement parasitics)::

    setup WNS ns                 -0.453
    setup TNS ns                -12.990
    hold WNS ns                   0.034

The worst path is a bank read, clocked 0.68 ns after its capture register::

    3.753   cache.bank[4].memory.macro/A_CLK
    6.835   A_DOUT[5]
    3.072   clock at cache.bank[4].collar.read_data[5]$_DFF_P_/CLK
   -0.453   slack

3 Global route
==============

The nets with pins in both the middle and the north channel fell from 566
(r04) to 330. A global route of five iterations on the clock-tree database
overflowed by 3,360 (Metal4 2,809), against 16,552 in r05, all of it over
the north pair row. The full global route converged after 15 extra
iterations with no overflow::

    Metal2   322203   138614   43.02%   0 / 0 / 0
    Metal3   657436   314275   47.80%   0 / 0 / 0
    Metal4   796214   184307   23.15%   0 / 0 / 0
    Metal5  1056497   341998   32.37%   0 / 0 / 0

On global-route estimates setup read -0.966 ns and hold -2.234 ns (both
corners in one session). Setup repair took about half an hour and ended at
-0.384 ns. Hold repair had reached -0.158 ns when the run was stopped.

4 Grid trial
============

The load-case drop and current-density check on the clock-tree database
compared the trial grid with the 10 um straps every 100 um of r04, at 1.25
times each load case's power (typical corner) as listed below.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - Worst current density
   * - 10 um every 100 um (r04)
     - 2.31% (workload VDD)
     - 144% of the limit, Metal1 rail
   * - 4 um every 40 um (r06)
     - 3.11% (BIST VDD)
     - 163% Metal1 rail, 162% TopMetal1 strap at a tap

The narrow straps carry each tap's current in a third of the width and add
drop near the taps, and the Metal1 rails were not relieved. The 10 um straps
return in r07. Both grids miss the drop and current-density limits.

5 Not checked
=============

Detailed routing was not run on this database. The netlist written from it
named the lockup latch's output net as the latch itself, which Verilator
rejects; the scan simulation therefore did not run on it.
