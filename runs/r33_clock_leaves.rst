===================================================
r33 Clock leaves moved and cloned, and the last eco
===================================================

1 Cause
=======

Run r31 failed sign-off's clock check on two items, and both came from the
eco stage's mending of slow clock leaves (``flow/eco_limits.tcl`` at
7c63152):

* Four ``beat_data`` port registers arrived 0.533 ns after the mean of the
  core clock's port registers at slow (limit 0.5 ns). The stage had split
  their leaves, whose drivers were already the strongest buffer, behind two
  new buffers each, and the new stage and its long input wire added about
  0.33 ns at slow to the eight registers behind them.
* Seventeen clock pins behind three ``host.capture_clk`` leaves reached
  181 ps at typical (limit 150 ps). The stage had upsized those leaves'
  drivers once and did not look at them again. Read on r31's database, the
  leaf drivers of the host and decision gates stood in a channel 500 to
  1,000 um from their registers, so the wire, not the driver, set the slew.

2 Fix
=====

* Clock leaves (79dc4cc): a slow leaf whose driver is smaller than the
  strongest buffer is upsized as before. Where the driver is the strongest
  already, it moves to the centre of its loads, and where the loads spread
  over 150 um, the half that lies farther from the driver along the longer
  side goes to a clone of the driver at its own centre, fed from the
  driver's input net. Neither adds a stage. The branch buffer that feeds a
  moved or cloned driver gets the strongest size. The result is extracted
  in a session of its own after each repair and the leaves are read again,
  up to three repairs.
* Eco-last stage (c05fd70, a2756d6): a new stage between the eco stage and
  the GDS reads the eco stage's database on its own extraction and mends by
  script what sign-off still finds there. A run of cells on a setup path
  under 0.05 ns that lies more than 400 um from both the pin that feeds it
  and the pin that it feeds, where those two lie within 400 um of each
  other, is a detour: its cells are cloned at the middle of the two pins,
  every load nearer the middle moves to the clone, and a cell left without
  loads is removed. A pin over its slew or capacitance limit gets a larger
  driver, or a buffer beside a driver that has no larger size. Hold is then
  repaired on the rerouted wires, and the limits are read once more on a
  last extraction before antennas, metal space and fill
  (``flow/eco_route.tcl``).

3 Attempts
==========

Each attempt restarted from the first stage whose inputs changed, on r31's
routed database (synthesis to detailed route unchanged).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause read
     - Change
   * - a
     - stopped by hand in the eco stage once its first clock repair had
       been read
     - a clone for the far half alone left the near half on a driver that
       stood 550 to 1,000 um from it: six leaves were still over 0.18 ns,
       the decision-gate leaf with one load at 0.219 ns
     - the driver itself moves to its loads' centre, a clone takes the far
       half only where the loads spread over 150 um, and the leaves are
       read again after each repair
   * - b
     - eco stage passed; sign-off slack -0.033 ns (one endpoint), two pins
       at 2.571 ns of slew against 2.507 ns, clocks passed
     - the directory select path ran from x = 2,016 um to a NAND gate and a
       buffer at x = 222 um, placed beside the gate's other load, and back
       to x = 1,972 um; the eco stage repairs setup by sizing only
     - eco-last stage with the detour and limit repairs
   * - c
     - slack and clocks passed; one buffer at 602.3 fF against 600 fF
     - the hold buffers and reroutes of the eco-last stage loaded a net
       after its limits were read
     - the limits are read again on an extraction of the final wires
   * - d
     - the layout of this record
     -
     -

In attempt d the clock repair found 14 leaves over 0.18 ns at slow: 3
drivers were upsized, 11 moved and 5 cloned, and 6 branch buffers upsized.
Read again, three ``host.capture_clk`` leaves were still over and moved to
their loads, and none was over after that. The eco-last stage found two
detours (paths to ``states.word[4].memory.request_data[63]`` at -0.054 ns
and ``cache.directory.eighth[3][4]`` at -0.033 ns on the flow's
extraction), cloned two cells of each and removed one emptied buffer, put
the one slow driver's load behind a buffer, added 24 hold buffers and
upsized one buffer over its capacitance limit; its last reading found no
pin over a limit. The stage read +0.050 ns of setup and +0.144 ns of hold
at the end.

4 Results
=========

Run r33 is attempt d: ``make signoff`` of commit d5fe51a with ``--record``
added to the sign-off run, in a clone whose build folder held r31's stages
up to detailed route and the eco, eco-last and GDS stages built from commit
a2756d6 (the same flow files). The clock figures come from
``make report-clock-tree`` on its final database.

.. list-table::
   :header-rows: 1

   * - Item
     - r31
     - r33
   * - sign-off clocks
     - fail: port registers 0.533 ns from the mean (4 of 246), clock pins
       181 ps at typical (17 pins)
     - pass (21 of 21): port registers within 0.238 ns (core_clk, slow) and
       0.182 ns (ctrl_clk); clock pins at most 127.5 ps at typical
   * - sign-off slack
     - pass; setup +0.012 ns, hold +0.044 ns
     - pass (57 of 57); setup +0.049 ns (func and bist, slow), hold
       +0.044 ns (shift, fast)
   * - sign-off electrical
     - pass (28 of 28)
     - pass (28 of 28)
   * - power (gate-level workload)
     - 88.2 mW, clock network 27.3 mW
     - 88.2 mW, clock network 27.3 mW
   * - core_clk sinks at slow
     - 2.616 to 3.823 ns (1.207 ns), 2.899 ns mean
     - 2.618 to 3.681 ns (1.063 ns), 2.894 ns mean
   * - worst clock-path slew at slow
     - 0.471 ns (14 core_clk pins over 0.30 ns)
     - 0.474 ns (12 core_clk pins over 0.30 ns)

The sign-off run printed::

   PASS  slack        57 of 57 items passed, 265 s
   PASS  clocks       21 of 21 items passed, 579 s
   PASS  electrical   28 of 28 items passed, 264 s
   PASS  drc          3 of 3 items passed, 3015 s
   SIGNOFF PASS voice_array: 30 passed; not applicable: frozen, levels, faults, record

DRC (0 markers), LVS, rebuilt (7 of 7 on the committed views), power and IR
drop (0.31% VDD, 0.28% VSS) passed, and record wrote the run's 18 figures to
``signoff.csv``. The clock network's power is the sum of sign-off's power of
each instance over its clock group.

Of the own checks in ``make signoff``, the floorplan, scan shift (8 chains
intact), scan capture (21,418 captured bits, none differing), four-state,
TopMetal2, BIST netlist (bist_done 5,128 cycles after bist_start, bist_fail
0), timed BIST and timed scan shift at slow and fast, check-views and
check-views-top checks passed. The trial top's largest difference from
flat timing is -0.036 ns at slow (``s_axil_arvalid`` setup) and -0.006 ns
at fast, with ``s_axil_bvalid`` within 0.022 ns. The load case passed on
every source with the figures below (power at 1 times, drop and worst
current density at 1.25 times)::

   workload  gate-level      109.3 mW   VDD 0.46%   VSS 0.39%   28.4% (Metal1)
   workload  timed netlist   120.3 mW   VDD 0.53%   VSS 0.47%   29.2% (Metal1)
   workload  propagated RTL  174.6 mW   VDD 0.86%   VSS 0.85%   38.8% (Metal1)
   BIST      gate-level      253.5 mW   VDD 1.06%   VSS 0.98%   35.1% (Metal5)
   BIST      propagated RTL  264.7 mW   VDD 1.10%   VSS 1.01%   36.1% (Metal5)

``make report-clock-tree`` failed on the clock-path slew (12 core_clk tree
pins over 0.30 ns at slow, the ctrl_clk root buffer's input at 0.340 ns and
13 scan_clk pins), so ``make signoff`` ended with an error from that check
alone. The make run went from 23:15 to 00:35 UTC.

5 Not done
==========

* The routed tree's spread (1.063 ns at slow) and clock-path slew (0.474 ns
  at a decision-gate branch buffer's input) stay over their limits; the
  eco stage mends only the leaves that sign-off judges.
* The tree step still places some leaf drivers far from their registers;
  the eco stage moves them after routing.
* ``flow/eco.tcl`` keeps its own copy of the antenna, metal space and fill
  steps that ``flow/eco_route.tcl`` gives the eco-last stage.
* No release run with the release bars and no manifest were made.
