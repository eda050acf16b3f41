# Speyer-TG voice array

The voice array is the PCM sample-playback engine of the Speyer-TG digital-piano
tone generator. It plays 512 mono voices (or 256 stereo pairs) at 48 kHz: each
channel slot reads its state, decodes block-floating samples from a 64-byte ring,
interpolates them with a 16-tap polyphase sinc, filters, shapes and pans the
result and adds it into 32 mix accumulators, which leave once a frame as 16
stereo beats. A prefetch cache refills every ring over an AXI4 read master, and
the host loads state and coefficients over AXI4-Lite. The block is one flat
hard macro in IHP SG13G2 at 117.5 MHz, with 14 `RM_IHPSG13_1P_512x64_c2_bm_bist`
macros, full scan and memory BIST.

![Voice array as routed, run r35: cache macros in two pair rows, state and coefficient macros in the south row, the refill logic in the west strip and the decoder, directory and mix accumulators in the east column](runs/layout.png)

`make signoff` rebuilds the block from a clean checkout to a routed GDS and
runs the whole `signoff` run and every own check. The present layout is run
r35: `make signoff` of commit a5dfc95 with `--record` added to the `signoff`
run (`runs/r35_clock_path_slew.rst`). Its stages from synthesis to detailed
route have the inputs of r31 (the flow of commit 7c63152, RTL a965416) and
were taken from r31's build by their input stamps; the eco stage, which
holds the routed clock leaves to 0.18 ns and the tree's other nets to 0.27
ns at slow, the eco-last stage, the GDS and the views were built for r35
from commit 3a08c42, whose flow files a5dfc95 keeps. The layout carries the
RTL mends of the AXI valid outputs in reset and of the 6-lane windows over
three blocks, and the flow of the release 1.1 work: the designed clock tree,
the reinforced grid, the corrected current model, hold budgets of -0.15 ns
and the eco stage's hold repair after its last reroute. Its sign-off is
**SIGNOFF PASS**: 30 checks pass (slack, clocks, electrical, drc, lvs and
rebuilt among them), and frozen, levels, faults and record are not
applicable (record wrote `runs/signoff.csv`). Setup is +0.040 ns and hold
+0.044 ns, the port registers lie within 0.237 ns of their mean, the clock
pins reach 130.5 ps at typical and every clock tree pin stays within the
0.30 ns clock-path limit (0.254 ns at slow). Every own check passes: the
floorplan, scan shift, scan capture, four-state, clock report, TopMetal2,
load-case, BIST netlist, timed BIST and scan shift (slow and fast),
check-views and trial-top (check-views-top) checks, so `make signoff` ends
without an error. No ECO script or metal patch stands for the clock repair:
it is a step of the eco stage, which r35 ran anew on r31's route. The
commits after a5dfc95 change only documents, the texts of the pending rows
and the sign-off record from r35.

Release 1.0 is commit 11673db, built by run r27, and the closing run r29
(`make signoff` of commit c31aec8) repeated it with **SIGNOFF PASS** and
`--release` **SIGNOFF PASS** (`runs/r29_closing_run.rst`). The release notes
are `doc/release_notes.rst`. Release 1.1 is not built.

## Release 1.0

| Item | Value |
|---|---|
| Commit | 11673db |
| Run | r27, `make signoff` from 10:22 to 13:08 UTC, then `signoff --release` (`runs/r27_release_run.rst`) |
| Sign-off | SIGNOFF PASS, 30 checks passed |
| Release bars (`--release`) | SIGNOFF PASS, 30 checks passed |
| Own checks | all pass except the load case on the RTL register activity |
| Deliverables | `views/` at commit 11673db (LEF, Liberty, SDC; the folder now holds r35's); GDS, netlist and SPEF by SHA-256 in `doc/release_manifest.rst` |
| Open | load-case drop and current density on the RTL register activity; the core clock's 0.5 ns spread aim |

Closed in the release: the specification and review table, the Murphi
models, the RTL (frozen), the testbench, probed bench and reference model,
constraints for func, bist and shift, the flow from synthesis to GDS with the
frozen floorplan, macro strips, scan chains with a lockup latch, clock trees,
routing and a two-step eco stage, the hand-off views with a trial top, and
the own checks on the final database (floorplan, scan shift, scan capture,
four-state reset, BIST, TopMetal2, clock tree, views).

The commits between the release and the closing run r29 changed no part of
the released database. The load-case check and its timed replay came to read
the extracted wire capacitance into the timer (they counted none before), and
the check judged the workload on one frame of the final netlist simulated
with typical cell delays, which must match the RTL run in every cycle, in
place of the propagated RTL activity; release 1.1 judges the propagated
workload again (specification, section 10.3). The release notes and integration
notes carry the release run's figures, and a trial of stacks at the rail ends
beside macro halos (r28) is recorded but not adopted. The
scan shift and BIST simulations also run on r27's final netlist with the slow
and the fast cell delays, and both pass at each corner. The closing run r29,
`make signoff` of commit c31aec8 with all of these checks, repeated r27's
database and passed every one of them.

## Clock tree and eco stage of r35

The designed tree of the release 1.1 work, routed, against its own targets.
Clock figures are from `make report-clock-tree` on r35's final database with
its extracted parasitics.

| Item | Target | r35 |
|---|---|---|
| Clock-path slew | 0.30 ns at every tree pin, every mode and corner (constraints, clock report) | pass, 6 of 6 mode and corner runs: worst 0.240 ns on core_clk (a decision-gate branch buffer's input) and 0.254 ns on ctrl_clk and scan_clk at slow; 0.184 ns at fast |
| core_clk sink spread | at most 0.5 ns, routed | 0.886 ns at slow (2.484 to 3.371 ns), 0.487 ns at fast |
| Insertion delay at slow | aim 2.5 ns | core_clk 2.815 ns mean, 3.371 ns latest; ctrl_clk 2.968 ns mean |
| Clock cells | leaves of at most 8 sinks | 3,143 buffers, 12 inverters and 127 gates on core_clk; 45 buffers and 2 gates on ctrl_clk |
| Sign-off clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | pass: 0.236 ns (core_clk, slow), 0.237 ns (ctrl_clk); 130.5 ps at typical |
| Eco stage's clock leaves | every leaf into registers at most 0.18 ns at slow, extracted | 14 over at first: 3 drivers upsized, 11 moved to their loads and 5 cloned; 3 moved again on the second reading, none over on the third |
| Eco stage's clock branches | every other tree net at most 0.27 ns at slow, extracted | 8 over at first: 3 buffer drivers upsized to `sg13g2_buf_16`, 11 repeaters on the trunk, spine, decision-gate and ctrl_clk nets; 2, then 1, over on the next readings (3 more repeaters), none on the fourth |
| Eco-last stage | no setup path under 0.05 ns, no pin over its limit, on the flow's extraction | 1 detour cloned, 1 slow driver buffered, 5 hold buffers; +0.040 ns setup and no pin over a limit at the end |

## Targets and results

The figures of this table are run r35's, the present layout, unless a row
names another run. Timing is `signoff`'s, with extracted parasitics at the
slow (1.08 V, 125 C), typical and fast corners and 5% OCV. Run r35 is
`make signoff` of commit a5dfc95 with `--record` added, on r31's stages up
to detailed route and r35's eco, eco-last and GDS (`runs/r35_clock_path_slew.rst`).
Run r29 is release 1.0's closing run, `make signoff` of commit c31aec8 in a
fresh clone (`runs/r29_closing_run.rst`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Voices a frame | 512 | 512 | bench `test=workload`, sign-off of r35 |
| Slot latency, state read to mix accumulate | at most 28 cycles | 24 | same run |
| Strobe to last mix beat | at most 2,100 cycles | 2,088 | same run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 15 of 15 bench items; by the design's bench alone 99.7% lines, 99.3% branches and 96.7% of the mutants; with the probed bench 100% lines, 99.7% branches and every mutant | r35 (probed bench); design's bench alone from r29's `--release` run; the bench of cadf838 gives the same figures (`signoff run --only lock,design,bench,coverage,mutants`, `runs/bench_reset_values.rst`) |
| Netlist simulation | the bench on the synthesized and final netlists | 22 of 22 runs pass | r35 |
| Equivalence, RTL match | proved | equiv and rtl pass | r35 |
| Core clock, setup at slow with 5% OCV | 8.51 ns, WNS >= 0 | +0.040 ns (func and bist) | r35 |
| Hold at slow and fast | >= 0 | +0.044 ns (shift, fast) | r35 |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | pass (21 of 21): core_clk port registers within 0.236 ns of the mean at slow, ctrl_clk within 0.237 ns; clock-pin slew 130.5 ps at typical | r35 |
| Clock-path slew | 0.30 ns at every clock tree pin, every mode and corner | pass (6 of 6 mode and corner runs): worst 0.254 ns at slow (ctrl_clk and scan_clk), 0.240 ns on core_clk, 0.184 ns at fast | `make report-clock-tree` on r35 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (28 of 28 items) | r35 |
| Port budgets and constraints | 4.7, 3.4 and 8.5 ns | sdc, constrained and exceptions pass | r35 |
| Crossings, structure | listed schemes; no unlisted latch, constant or unread port | pass | r35 |
| Utilization | 52% at start | 53.0% placed, 55.4% routed | r35 |
| Outline | 1.6:1 | core 3,157.44 x 1,976.94 um (frozen) | r35, floorplan check |
| Size | planned 32,000 instances; bar 64,000 | 53,372 cells after synthesis without buffers and ties (size passes) | r35 |
| Global-route overflow | 0 | 0 (32.57% of the resources) | r31's global route, which r35 keeps |
| Routing, antennas | clean | pass (routing 6 of 6, antenna; 0 router violations) | r35 |
| DRC, LVS | clean | lvs and drc pass (0 markers); the command does not check density | r35 |
| Power and static IR drop, workload | 1.6% at 1 x | 88.3 mW from the gate-level workload (clock network 27.5 mW), every filter at maximum resonance; ir passes (0.31% VDD, 0.25% VSS) | r35 (r29: 84.8 mW) |
| Static IR drop and electromigration, both load cases | 2% at 1.25 x; 70% of the DC limit | pass on every source: workload gate-level 0.46%, timed netlist 0.53%, propagated RTL 0.86% (38.8%, Metal1); BIST gate-level 1.06%, propagated RTL 1.10% (36.1%, Metal5), all VDD | `make check-load-case-ir` on r35 (`runs/load_case_ir.rst` is r29's page, which the release notes give) |
| Scan, four-state on the final netlist | chains intact; no unknown control output | 8 chains intact; no unknown control output in 411 edges (zero-delay) | own checks on r35 |
| Scan capture on the final netlist | every captured bit equal to the RTL clocked once from the same state | pass: 21,418 captured bits, 0 differ (zero-delay, 2 patterns) | `make check-scan-capture` on r35 |
| BIST on the final netlist | bist_fail 0 | bist_done 5,128 cycles after bist_start, bist_fail 0 and BIST_FAIL_MAP 0 on 14 macros (zero-delay) | `make check-bist-netlist` on r35 |
| Scan shift and BIST with cell delays | as at zero delay, no unknown output | slow and fast: scan chains intact, `bist_done` 5,128 cycles after `bist_start` as at zero delay | `make check-scan-timed` and `make check-bist-netlist-timed` on r35 |
| Views read back in a trial top | port timing within 0.10 ns of flat timing | pass: largest difference -0.043 ns (slow) and -0.009 ns (fast), both at `s_axil_wdata[31]` setup; `s_axil_bvalid` within 0.028 ns; check-views passes | `make check-views-top` on r35 |
| Hand-off views | LEF with taps, Liberty per corner, netlist, SPEF, SDC | built from r35 and committed in `views/`; sign-off's rebuilt check passes on them (7 of 7) | r35 |
| TopMetal2 | nothing drawn | no shape | `make check-topmetal2` on r35 |

## RTL freeze

The RTL is frozen at commit a965416. It changed after the first freeze
(30ded86) for two faults that cases run against the requirements found: the
AXI valid outputs during a reset and the 6-lane windows that span three blocks
(run record r31). The mended RTL was laid out by a new run from synthesis
(r31, then r35 from its detailed route), not by an ECO of release 1.0's
database, so no ECO script or metal patch stands for the mends. The outline,
macros and taps did not change. The die is
3,177.60 x 1,999.62 um and the
core 3,157.44 x 1,976.94 um from (10.08, 11.34), at 51.9% utilization after
floorplan and 1.60:1. The ten supply taps are TopMetal1 block pins, 10 um wide
and 10 um deep at the die edge, centred at the x positions below (um from the
die's west edge). Voice array specification, section 9.5, gives them in full,
with the macro boxes and the TopMetal1 strap offset. The flow builds from these
figures (`flow/settings.tcl`, "Outline, fixed at RTL freeze") and never resizes
them, and `make check-floorplan` holds the placed database and the settings to
that section to the nanometre. A later RTL change needs a reason from a report,
a review finding or a failing test.

| Edge | Taps |
|---|---|
| north (y 1,989.62 to 1,999.62) | VDD 292.52, VSS 942.52, VDD 1,592.52, VSS 2,242.52, VDD 2,892.52 |
| south (y 0 to 10) | VSS 342.52, VDD 992.52, VSS 1,542.52, VDD 2,192.52, VSS 2,842.52 |

## Status

Release 1.0 (r27) and the closing run r29 are signed off with every own
check passing. The present layout r35 is signed off by the `signoff` run
(**SIGNOFF PASS**, 30 checks). `signoff/pending` lists what its own checks
and aims leave open:

- The designed clock tree is balanced on the placement estimate only.
  Routed in r35 its core clock spreads 0.886 ns at slow against the 0.5 ns
  limit (0.487 ns at fast), and its insertion delay, 2.815 ns mean at slow,
  is above the 2.5 ns aim. A balance on the routed lengths stopped with
  EST-0104 in two attempts (t14, t15). Every tree pin is within the 0.30 ns
  clock-path limit. The clock network's power is summed from sign-off's
  power of each instance over its clock group; no clock power of its own
  is measured.
- The published insertion delay, the model's input hold at each port and
  the trial top's own hold at slow and fast (D4) have not been redone on
  r35's views; `make check-views-top` on them reads the trial top's worst
  hold slack as +0.161 ns at slow and -0.208 ns at fast.
- The worst setup path (directory select) has a placement fix on trial at
  global placement and clock tree only; it is not in the flow, and r35 meets
  setup there through the eco-last stage's detour repair.
- Release 1.1 is not built: one `make signoff` of one commit with the
  release bars, `runs/signoff.csv` recorded from it and the manifest written
  from it (release notes, section 1.3). The release bars admit no open
  item, and the rows above are open.

## Other lane counts

`LANES` is held at 4 (specification, section 7.6), and the other accepted
counts are kept working. The table below gives, for each count, the cells after
synthesis without the ABC buffers (as counted above) from
`make synth LANES=N BUILD=build/lanes/synth_N` on the frozen RTL, and the bench from
`make check-lanes`, which builds the design and the reference model at that
count and runs `test=lanes`, `test=test_mode`, `test=loop`, `test=errors` and
`test=window_blocks`. The last plays windows that start at 17 to 19 within a
half and compares every mix beat with one computed from the loop's samples.
At 4 lanes the bench is sign-off's, and the count matches the one above. At
6 lanes the early refills add 1,040 directory and queue flops, and the cells
exceed the 64,000 of the size bar, which sign-off applies at 4 lanes.

| LANES | Taps | Macros | Cells | Flops | Bench |
|---|---|---|---|---|---|
| 3 | 12 | 14 | 49,073 | 10,573 | 5 of 5 runs pass |
| 4 | 16 | 14 | 53,376 | 10,724 | 15 of 15 sign-off bench items pass (r35) |
| 5 | 20 | 15 | 56,221 | 11,137 | 5 of 5 runs pass |
| 6 | 24 | 15 | 64,189 | 12,352 | 5 of 5 runs pass |

`make test-bench-faults` plants a fault in a copy of the RTL for each of these
runs (a decoder stepping four samples a group at 3 lanes, the fifth and sixth
taps read from the first coefficient macro at 5 and 6 lanes, a test-mode
refill that skips the directory or writes the banks, AXI valid outputs left
unmasked in reset, and at 6 lanes an early refill that writes the half's last
word, a window that takes more than the first 15 samples of an early half, or
early bits kept over a key-on) and fails unless the bench catches every one.
Two more cases leave out a reset value, and `make ci` runs them. The bench's
Verilator build starts every register at 0 at any seed, so a left-out reset
value shows there only where a reset falls in mid-operation. From other start
values, as on silicon, both faults also show after the power-up reset.
Without the reset of a collar's registered compare flag
(`bist_compare_not_reset`), `test=bist` sees every fail bit set in BIST_FAIL_MAP (0x00003fff) after the first of its two core
resets in up(r1, w0), 2,000 and 2,001 edges after `bist_start` rises, since
the flag left high compares the held read data against the reset
background. Without the reset of the prefetch cache's second-beat flag
(`refill_beat_not_reset`), `test=reset_alone`, whose last core reset falls
with a refill's first beat written and its second held at the memory, sees a
mix beat differ from the reference model's after the key-ons that follow,
since every later refill writes its beats into the other beat's banks.
`BENCH_FAULTS="NAME ..."` runs only the named cases. The runs are in
`runs/bench_reset_values.rst`.

## Known weaknesses

These were found by the runs or by reading, and are not yet answered.

- Setup margin rests on the eco stage's sizing to 0.05 ns and on the
  eco-last stage's repair of detours. Before them, the routed database read
  -0.452 ns on the flow constraints (r21) and -0.454 ns in r35, and the
  macro reads remain the longest paths (6.8 ns access at slow). The worst
  path fans `directory.part[0].select` out to eight 64:1 muxes, and the
  tree of NAND gates and buffers behind it is placed far from the path: the
  eco-last stage clones such cells back beside it (one detour in r35). A
  placement with the directory cut into tiles took placed WNS from -4.024
  to +0.141 ns but left that path the worst after the clock tree
  (+0.042 ns), and it has not been routed (run record r30 eco hold).
- The designed clock tree is balanced on the placement estimate, which
  misses the routed detours of the trunk and its branches (r35: 0.886 ns of
  spread routed). The tree step leaves some leaf drivers of gated branches
  in a channel 500 to 1,000 um from their registers, and trunk arms and
  branch nets of 600 to 1,000 um whose routed slew exceeds the clock-path
  limit; the eco stage moves and clones those leaf drivers and puts
  repeaters on those nets after routing, on the extracted wires, and not
  before. Each repeater adds a stage to its branch that the balance did not
  count. Its trunk takes the default width and spacing, since under a rule
  of twice both the eco stage's detailed reroute stopped with DRT-0206 on
  the trunk nets, and the eco stage holds every clock cell in place.
- The paths from `rst_n` and `ctrl_rst_n` through the gates that hold the
  AXI valid outputs low are false paths (constraints, with the reason), and
  only the bench (`test=reset_valid`) checks that the outputs are low while
  the pins are low.
- The eco and eco-last stages mend limit faults by script (a buffer for the
  far loads of an overloaded net, the next drive strength for a slow
  driver, a moved or cloned driver of a slow clock leaf, a repeater on a
  slow clock branch) because repair_design stops on the routed database
  with RSZ-0074. They read the limits as the functional mode holds the test
  pins. The eco-last stage's
  detour repair copies the cells of a failing path by script, since the eco
  stage's setup repair runs with sizing and pin swaps alone. The antenna, metal space
  and fill steps stand twice, in `flow/eco.tcl` and in `flow/eco_route.tcl`
  for the eco-last stage, and so do the next-drive search, the limit report
  reading and the extraction session, in `flow/eco_limits.tcl` and
  `flow/eco_last.tcl`. The loop that takes a group of loads' centre and
  pins stands in `flow/clock_tree.tcl`, `flow/cts.tcl` and, beside the
  leaf repair's `centre_of_loads`, in the eco stage's branch repair.
  Folding these onto shared procedures changes the input stamps of the
  clock tree or eco stage and runs them again, which has not been done.
- The detailed router reports no violation where the kit's deck finds a
  notch (a 5 nm jog on Metal2 in r15). The eco stage checks Metal2 to Metal5
  against the kit's space rule with KLayout and routes the nets at its
  markers again (no marker in r21, r26, r27 and r29).
- The load-case check judges the workload on the gate-level activity, on
  one frame of 2,448 cycles simulated on the final netlist with typical cell
  delays and on the propagated RTL activity, and BIST on the gate-level and
  the propagated RTL activity. The timed frame is the only source with
  glitches, and it is short. Each cell output pin takes the mean delay of
  its arcs, which is inertial and filters shorter pulses, and the
  interconnect delays are left out. Only the ports are compared with the RTL
  run, and no BIST frame is timed. The check took 85 minutes at 3 threads
  in r29, 46 of them for the timed frame.
- The load-case check judges a grid in which each standard cell joins its
  rail at one node. Its second solve, with every pin rectangle of a cell
  linked to the pin node, shorts the overlapping pin spans of facing cells
  and is printed but not judged (67.1% at most with the corrected current
  model on r29's database); a hand check of the judged worst rails agrees
  with the judged solve within 6% (run record r30 current model).
- The load-case check's current model was corrected after r29 (the grid
  solver added the timer's own instance power to the power set for each
  instance, run record r30 current model). The figures of r29's own check in
  the targets table are therefore 1.4 to 1.5 times the load. The grid
  solver's treatment is an observed behaviour of the installed version, and
  the check fails if a rail's sinks stop summing to the load.
- A clock-gate enable stuck at 1 on the prefetch decision register changes
  no port, so it survives the design's bench and only the probed bench
  catches it (specification, section 11.3). The probed bench binds probes
  into the kit's clock gate and macro models, which the design's bench may
  not do, so it does not count at a release, where the mutant survives
  again (29 of 30).
- A collar's fail detection is shown with one stuck cell each in `cache[3]`,
  `state[1]` and `coefficient[0]` on the RTL (the probed bench) and in
  `cache[3]` on the final netlist (`make test-check-bist-netlist`). The RTL
  stuck runs are not part of the netlist simulations, and no coupling or
  address fault is injected.
- The bench's Verilator build starts every register at 0 (`--x-initial
  unique` without `+verilator+rand+reset+2`, whatever the seed), so no run
  of the bench or of CI starts the block from other values, as silicon
  does after power-up. Runs from random start values were made by hand
  only: the RTL passes `test=bist` and `test=reset_alone` with seeds 1, 2,
  3 and 5 (`runs/bench_reset_values.rst`); the other runs were not made so.
- At 6 lanes no run has an early refill refused by a full queue or answered
  with an error, and `test=channels`, which is not among the runs of `make
  check-lanes`, fails its own check that a request was refused with the
  memory stalled.
- A refill that lands while `test_mode` is high sets its half valid although
  its bank writes are lost (specification, section 7.7), so the channel later
  plays 20 samples of the old block with no count or error bit. The frozen RTL
  does not hold the refill master or the directory in test mode, so the
  specification requires test mode to be entered with no refill outstanding,
  or a key-on of each playing channel (or a core reset) after it.
- The Murphi models follow the RTL with the wrappers' request stage and pass
  (message model 3,314,956 states in 257 s, pipeline model 1,529,602
  states in 144 s), with no counterexample in the RTL. To finish within five
  minutes the pipeline model holds `m_axi_arready` high and takes key-ons
  from the sweep's tail on, and neither model has key-off and host reads
  together with cycle timing (specification, section 8.3).
- The scan capture and four-state simulations of the final netlist are
  zero-delay, so they prove connectivity and function but not timing. The
  scan shift and BIST simulations run zero-delay and also on a timed netlist
  at the slow and at the fast corner (`make check-scan-timed` and `make
  check-bist-netlist-timed`, each with `CORNER=slow` or `CORNER=fast`). For
  these, OpenSTA writes the SDF with the corner's Liberty of the cells and
  the macro and the corner's extracted parasitics read into the timer, and
  every cell output pin is delayed in Icarus by the mean of its SDF arcs,
  whichever input switched. Interconnect delays are left out and no setup or
  hold check is made, so the timed runs show that the netlist shifts and
  runs BIST with realistic cell delays and clock-tree skew, not that it
  meets timing. Timing rests on the sign-off STA. The BIST bench counts
  macro accesses at each macro's clock pin, and the scan bench fails a
  filled chain on an unknown `scan_out`. At both corners the `test-` targets
  show the timed checks failing on a `cache[3]` read delay of 10 ns
  (bist_fail 1, BIST_FAIL_MAP 0x00000100), an unknown memory cell, a 45 ns
  clock-to-output delay on flop 700 of chain 3 and a cut chain (all 2,048
  bits unknown at fast). No simulator on the machine annotates the SDF
  itself usefully. Verilator has no SDF reader. Icarus Verilog 13.0 splits
  the escaped instance names (such as
  `\mix.accumulator[20].value[0]$_DFF_P_`) at every dot, cannot annotate bus
  pins (5,090 of the 174,925 INTERCONNECT entries), takes 40 ms an entry
  (about two hours for one annotation), does not parse the COND entries and
  performs no timing checks. On the final database of run r21 the zero-delay
  checks take 62 s (scan shift), 361 s (scan capture, two patterns) and 183
  s (BIST, 5,493 cycles) of wall time. On run r27's database one timed run
  takes 242 to 351 s of simulation (BIST) and 434 to 539 s (scan shift,
  3,388 cycles of 40 ns).
- The scan capture check has no ATPG. It compares two random patterns
  against the RTL and gives no fault coverage. The 15 flops of the three
  state registers that synthesis recodes to one-hot are loaded with their
  reset state, so their own captures are not compared. The register behind
  each flop is found by a second synthesis of the RTL
  (`tests/scan_capture/register_map.tcl`) that repeats the generic steps of
  `flow/synth.tcl`, so a change to those steps must be made in both. A
  stale copy would show as unmapped flops or differing bits.
- The Liberty models are figured for ideal edges at the block's pins. At the
  drivers of the constraints the trial top differs from flat timing by up to
  0.079 ns (r21, slow); slower edges at the chip widen this.
  `write_timing_model` left out the derates from the check arcs and the port
  nets from the clock-to-output arcs (up to 1.10 ns early at slow), and the
  views script figures both again from the extracted database.
- The model's maximum insertion delay is that of the block's latest
  register. A chip tree balanced to it, as in the trial top, misses hold by
  up to 0.66 ns at the registers that capture `m_axi_araddr`, and at fast
  also at those of `mix_valid` and `mix_last` (integration notes, section
  5.2). The hold budgets of -0.15 ns and one published insertion delay per
  clock (release 1.1 work) answer this once the views are built from a
  routed database of the new flow.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | `signoff` on lock, design, bench, coverage and mutants; the two planted reset-value faults of `make test-bench-faults`; the flow through placement; the floorplan check and its failing case; `signoff --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | one flow stage each, into `build/flow/`; a stage reruns only when its inputs' content changes |
| `make cts`, `global-route`, `route`, `eco`, `eco-last`, `gds` | clock trees, global route with repair of slew, capacitance, setup and hold in up to three rounds, detailed route with antennas and fill, the repair of limits, clock leaves and clock branches and then of timing on the extracted routed database, the last repair of detours, limits and hold on a new extraction, and the final database, netlist, DEF and GDS |
| `make signoff` | rebuilds every stage as needed, then the whole `signoff` run, the hand-off views and every own check on the final database |
| `make views` | the hand-off views in `build/flow/views/`: abstract LEF with the supply taps, Liberty models at slow, typical and fast, netlist, SPEF per corner, SDC per mode and the GDS |
| `make timing`, `density`, `image`, `cts-timing`, `final-timing`, `final-image`, `congestion-image` | reports and pictures by stage; the congestion picture is the GUI's routing heat map of the global-route database, from blue (empty) to red (full), where the macros read full because they block Metal1 to Metal4 |
| `make check-scan`, `check-scan-capture`, `check-four-state`, `check-bist-netlist`, `check-load-case-ir`, `report-clock-tree`, `check-topmetal2`, `check-views`, `check-views-top` | the own checks (each has a `test-` target that shows it failing on a bad input; `test-check-load-case-ir-replay` also fails a passing grid on one flipped output of the timed replay); these netlist simulations are zero-delay, except one workload frame of `check-load-case-ir` with typical cell delays; `check-views-top` places the block from its abstract in a trial top and compares the model's port timing with flat timing |
| `make check-scan-timed`, `check-bist-netlist-timed` with `CORNER=slow` or `CORNER=fast` | scan shift and BIST on the final netlist with that corner's mean SDF delay on every cell output pin (no interconnect delay, no setup or hold check), in Icarus; the BIST run must repeat the zero-delay run's cycle counts; `TIMED_DB` names another final database, and each has a `test-` target with its bad inputs |
| `make check-views-repeat`, `update-views`, `integration-tables` | a second build of the views from the same database compared byte for byte; the built abstract, models and constraints copied into `views/` for a release; the pin map and port tables of the integration notes written from `views/`, and their weakness list from this README |
| `make release-manifest RELEASE_BUILD=... RELEASE_RUN=... RELEASE_COMMIT=...` | the deliverables of a release run with size and SHA-256 (`doc/release_manifest.rst`); it fails unless the run's sign-off report and its `--release` report (`build/flow/signoff_release`) are both there |
| `make worst-paths WORST_PATHS_RUN=...` | the three worst setup and hold paths of each mode and corner from sign-off's timing reports, as `runs/worst_paths.rst` (r29's is committed); it fails on a missing report or an unread path |
| `signoff run signoff/voice_array.toml --only coverage -D faults=FILE` (or `-D probes=FILE`) | the probed bench with a failing case from `tests/cases/` in place of its fault or probe file; the runs that the case touches must fail |
| `make check-lanes`, `test-bench-faults` | the bench at 3, 5 and 6 lanes, and the planted RTL faults that it must catch (`tests/cases/*.patch`) |
| `make model`, `test-model` | the Murphi models, and the planted protocol errors in `tests/cases/` that each must make its model fail (need the Debian package `rumur`; outside CI) |

Tools the project needs: `signoff` (the sign-off command installed on the
machine; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module,
ngspice (the load-case grid solve), Python 3 with NumPy (`flow/fit_rc.py`),
rumur, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform
in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `voice_array.v` is the top |
| `tb/`, `model/` | testbench and its bound probes, reference model, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow by stage and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, release notes and manifest |
| `views/` | abstract LEF, Liberty models and SDC of the last release build, compared with each new build at sign-off |
| `runs/` | run table, run records, sign-off record and layout pictures |
| `tests/` | own checks, their bad inputs in `tests/cases/` |
