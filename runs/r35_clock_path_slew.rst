=======================================================
r35 Clock tree within the clock-path slew limit, routed
=======================================================

1 Cause
=======

Run r33 passed sign-off, but ``make report-clock-tree`` failed on its final
database: at the slow corner 12 core_clk tree pins were over the 0.30 ns
clock-path limit of the constraints, the worst at 0.474 ns at the input of
the decision-gate branch buffer ``clkbuf_1_0_0_cache.decision_clk``, the
input of the ctrl_clk root buffer read 0.340 ns, and 13 scan_clk pins were
over (the same pins seen from the scan clock). Release 1.0 (r29) read
0.420 ns at worst.

The tree step repairs clock slew and balances the tree on the placement
estimate, to 0.22 ns on the nets above the leaves. After routing, the eco
stage read only the leaf nets into registers (against 0.18 ns) and left
the nets into other buffers alone, and the eco-last stage reads signal
pins against their Liberty limits. No step read the routed nets into branch
buffers, trunks, spines or roots against the clock-path limit. Read on r33's
final database with its slow extraction, the nets over 0.25 ns were:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Slowest load (distance from the driver)
     - Slew at slow (ns)
   * - ``clknet_0_cache.decision_clk``
     - ``sg13g2_buf_8``
     - ``clkbuf_1_0_0_cache.decision_clk/A`` (638 um)
     - 0.474
   * - ``clock_spine_2_north_net_38285``
     - ``sg13g2_buf_16``
     - ``clock_balance38413/A`` (825 um)
     - 0.410
   * - ``clock_hubnet_38292``
     - ``sg13g2_buf_16``
     - ``clock_trunk_1_38301/A`` (1,019 um)
     - 0.398
   * - ``clknet_3_6_0_cache.decision_clk``
     - ``sg13g2_buf_8``
     - ``clkbuf_4_12_0_cache.decision_clk/A`` (615 um)
     - 0.363
   * - ``clknet_4_15_0_cache.decision_clk``
     - ``sg13g2_buf_16``
     - ``clock_slew_38388/A`` (1,284 um)
     - 0.356
   * - ``clock_spine_2_south_net_38286``
     - ``sg13g2_buf_16``
     - ``clock_balance38423/A`` (1,110 um)
     - 0.355
   * - ``ctrl_clk_delay_net_038609``
     - ``sg13g2_buf_16``
     - ``clkbuf_0_ctrl_clk/A`` (938 um)
     - 0.340

The long wire into the ctrl_clk root buffer comes from the last delay
buffer of ctrl_clk's matching chain, which stands near the port, and not
from the port itself. Six of these nets, read in the slow SPEF, carry
0.27 to 0.48 pF over 1,030 to 1,450 ohm of routed wire, so on the nets
that an ``sg13g2_buf_16`` already drives the wire, not the driver, sets
the slew.

2 Fix
=====

The eco stage (``flow/eco_limits.tcl``, commits 019d2bd to 3a08c42) reads
every clock net above the leaves, that is every clock net with a load that
is not a register (branch buffers, trunks, spines, gates, muxes, macro clock
pins), on the extracted wires at the slow corner, together with the leaves:

* A net with a load over 0.27 ns whose driver is a smaller buffer gets
  ``sg13g2_buf_16`` as its driver.
* Where the driver is ``sg13g2_buf_16`` already, or a gate, a mux or a
  port, the loads over 0.27 ns that lie more than 100 um from the driver
  are gathered in groups of loads within 150 um of the group's slowest one,
  and each group goes behind an ``sg13g2_buf_16`` repeater. The repeater
  stands on the point of a 10 um grid, clear of the macros and their halo,
  that adds the least detour to the route from the driver to the group and
  then lies nearest its middle; where macros cover the whole box of the
  route, the box grows by 20 um at a time.
* The branches are mended before the leaves of the same reading, since the
  leaf repair moves leaf drivers, which are the branches' loads. Each
  result is routed, extracted in a session of its own and read again, up
  to four repairs, as the leaves were.

The target of 0.27 ns keeps 0.03 ns below the limit for the routes that
the eco stage's timing repair and the eco-last stage change near these
nets. Nothing else in the flow changed: the stages up to detailed route are
r31's, and the eco stage's timing repair, the eco-last stage and the finish
ran as in r33 on the new clock tree.

3 Attempts
==========

Each attempt restarted the eco stage on r31's routed database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause read
     - Change
   * - a
     - stopped in the first repair with ``invalid command name "NULL"``
     - ``insert_buffer`` adds a number to the name that it is given, so the
       repeater was not found by that name
     - the repeater's net is found from its first load
   * - b
     - stopped in the third repair: no site clear of the macros for a
       ``host.capture_clk`` branch net
     - the site search looked only along the two L-shaped routes between
       30% and 70% of the way, and a macro covered both there
     - the site is searched on a grid over the box of the route, then on
       larger boxes
   * - c
     - the layout of this record
     -
     -

In attempt c the first reading found 14 leaves over 0.18 ns and 8 nets
above the leaves over 0.27 ns: 3 buffer drivers were upsized and 11
repeaters added (two on the hub's trunk arms, three on each spine, two on a
decision-gate net and one on the ctrl_clk delay net), and the leaves were
mended as in r33 (3 drivers upsized, 11 moved, 5 cloned). The second reading
found 3 leaves and 2 branch nets (0.297 ns and 0.276 ns) and the third 1
branch net (0.287 ns, the net of a repeater that stood north of a macro
with its three loads south of it); each got a repeater. The fourth reading
found none. Before timing repair, setup read -0.454 ns on the flow
constraints (r33: -0.506 ns) and +0.010 ns of hold; after it -0.016 ns. The
eco-last stage cloned one detour (two cells, one emptied buffer removed),
buffered one slow driver, added 5 hold buffers and read +0.040 ns of setup
and no pin over a limit at the end.

4 Results
=========

Run r35 is attempt c: ``make signoff`` of commit a5dfc95 with ``--record``
added to the sign-off run, in a clone whose build folder held r31's stages
up to detailed route and the eco, eco-last and GDS stages built from commit
3a08c42 (the same flow files). The views were built from that database and
committed (d8701d4) before the sign-off run. The clock figures come from
``make report-clock-tree`` on its final database.

.. list-table::
   :header-rows: 1

   * - Item
     - r33
     - r35
   * - clock report
     - fail: 12 core_clk tree pins over 0.30 ns at slow (0.474 ns worst),
       ctrl_clk root buffer input 0.340 ns, 13 scan_clk pins
     - pass, 6 of 6 mode and corner runs: worst 0.240 ns on core_clk and
       0.254 ns on ctrl_clk and scan_clk at slow, 0.184 ns at fast
   * - core_clk sinks at slow
     - 2.618 to 3.681 ns (1.063 ns), 2.894 ns mean
     - 2.484 to 3.371 ns (0.886 ns), 2.815 ns mean
   * - core_clk sinks at fast
     - 0.607 ns spread
     - 0.487 ns spread
   * - clock buffers (core_clk, ctrl_clk)
     - 3,130 and 44
     - 3,143 and 45
   * - sign-off clocks
     - pass (21 of 21): port registers within 0.238 ns (core_clk, slow) and
       0.182 ns (ctrl_clk); clock pins at most 127.5 ps at typical
     - pass (21 of 21): port registers within 0.236 ns (core_clk, slow) and
       0.237 ns (ctrl_clk); clock pins at most 130.5 ps at typical
   * - sign-off slack
     - pass (57 of 57); setup +0.049 ns, hold +0.044 ns (shift, fast)
     - pass (57 of 57); setup +0.040 ns (func and bist, slow), hold
       +0.044 ns (shift, fast)
   * - sign-off electrical
     - pass (28 of 28)
     - pass (28 of 28)
   * - power (gate-level workload)
     - 88.2 mW, clock network 27.3 mW
     - 88.3 mW, clock network 27.5 mW
   * - IR drop (sign-off)
     - 0.31% VDD, 0.28% VSS
     - 0.31% VDD, 0.25% VSS

The clock network's power is the sum of sign-off's power of each instance
over its clock group. The sign-off run printed::

   PASS  slack        57 of 57 items passed, 348 s
   PASS  clocks       21 of 21 items passed, 613 s
   PASS  electrical   28 of 28 items passed, 346 s
   PASS  drc          3 of 3 items passed, 3016 s
   SIGNOFF PASS voice_array: 30 passed; not applicable: frozen, levels, faults, record

Lock, DRC (0 markers), LVS, routing (0 router violations), rebuilt (7 of 7
on the committed views), bench (15 of 15), coverage (100% lines, 99.7%
branches with the probed bench), mutants (30 of 30, control 20 of 20),
power and IR drop passed, and record wrote the run's 18 figures to
``signoff.csv``.

Of the own checks in ``make signoff``, the floorplan, scan shift (8 chains
intact), scan capture (21,418 captured bits, none differing), four-state
(411 edges, no unknown control output), clock report, TopMetal2, BIST
netlist (bist_done 5,128 cycles after bist_start, bist_fail 0) and load-case
checks passed, and so did timed BIST and timed scan shift at slow and fast
(bist_done 5,128 cycles after bist_start as at zero delay) and check-views
and check-views-top. The trial top's largest difference from flat timing
is -0.043 ns at slow and -0.009 ns at fast, both at ``s_axil_wdata[31]``
setup. The load case passed on every source with the figures
below (power at 1 times, drop and worst current density at 1.25 times)::

   workload  gate-level      109.5 mW   VDD 0.46%   VSS 0.40%   23.2% (Metal1)
   workload  timed netlist   120.5 mW   VDD 0.53%   VSS 0.44%   23.4% (Metal1)
   workload  propagated RTL  174.8 mW   VDD 0.86%   VSS 0.85%   38.8% (Metal1)
   BIST      gate-level      253.6 mW   VDD 1.06%   VSS 0.98%   35.1% (Metal5)
   BIST      propagated RTL  264.8 mW   VDD 1.10%   VSS 1.01%   36.1% (Metal5)

Every own check passed, so ``make signoff`` ended without an error. The
make run went from 04:11 to 05:38 UTC. ``.ci/run`` passed on commit
a5dfc95 in a clean clone with an empty HOME (14 minutes).

5 Not done
==========

* The routed tree's spread (0.886 ns at slow) stays over its 0.5 ns limit,
  and its insertion delay (2.815 ns mean) over the 2.5 ns aim: the tree is
  balanced on the placement estimate, and each repeater adds a stage that
  the balance did not count.
* The repeaters are placed by the eco stage after routing; the tree step
  does not build the long trunk arms and branch nets with them.
* The published insertion delay, the model's input hold and the trial top's
  own hold were not redone on r35's views.
* No release run with the release bars and no manifest were made.
