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

![Voice array as routed, run r09: cache macros in two pair rows, state and coefficient macros in the south row, the refill logic in the west strip and the decoder, directory and mix accumulators in the east column](runs/layout.png)

The block is **not signed off**. The flow runs from RTL to a routed GDS, and
the whole `signoff` run and every own check have been made on it. With the
configuration and bench of this commit, sign-off of run r09 ends OPEN: 25
checks pass, drc and lvs passed in the whole run on the same GDS, and slack,
clocks and electrical are open with the figures below and in
`signoff/pending`. The RTL is frozen (below).

## Targets and results

Each figure names the run and commit it comes from. Timing is `signoff`'s,
with extracted parasitics at the slow (1.08 V, 125 C) and fast corners and 5%
OCV, unless the row says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Voices a frame | 512 | 512 | bench `test=workload`, `signoff` run of r09, commit 171beb4 |
| Slot latency, state read to mix accumulate | at most 28 cycles | 24 | same run |
| Strobe to last mix beat | at most 2,100 cycles | 2,088 | same run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 14 of 14 bench items; coverage and mutants pass (one survivor, below) | same run |
| Netlist simulation | the bench on the synthesized and final netlists | 20 of 20 runs pass | `signoff --only gatesim` on r09, bench of commit c492d62 |
| Equivalence, RTL match | proved | pass (equiv, rtl) | `signoff` run of r09 |
| Core clock, setup at slow with 5% OCV | 8.51 ns, WNS >= 0 | **-1.045 ns** in func (74 endpoints), -0.725 ns in bist | `signoff` run of r09 |
| Hold at slow and fast | >= 0 | **-0.008 ns** in func and bist at fast, **-0.107 ns** in shift at fast (27 endpoints) | same run |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | **0.804 ns** (8 of 245 port registers), **321 ps** on 21 pins | same run |
| Slew, capacitance, fanout | Liberty and SDC limits | **178** pins over the slew and **168** over the capacitance limit at slow | same run |
| Port budgets and constraints | 4.7, 3.4 and 8.5 ns | sdc, constrained and exceptions pass | same run |
| Crossings, structure | listed schemes; no unlisted latch, constant or unread port | pass | `signoff --only structure,crossings` on r09 |
| Utilization | 52% at start | 51.9% after floorplan, 54.0% placed, 56.6% routed | r09, floorplan check, clock-tree report |
| Outline | 1.6:1 | core 3,157.44 x 1,976.94 um (frozen) | r09 |
| Size | planned 32,000 instances; bar 64,000 | 52,407 cells after synthesis without ABC buffers (size passes); 82,254 cells and 14 macros routed | r09 |
| Global-route overflow | 0 | 0; the heat map is `runs/congestion.png` | r09 |
| Routing, antennas | clean | pass (routing, antenna) | `signoff` run of r09 |
| DRC, LVS | clean | pass (drc, lvs); the command does not check density | same run |
| Power and static IR drop, workload | 1.6% at 1 x | 86.8 mW from the gate-level workload; ir passes | same run |
| Static IR drop, both load cases | 2% at 1.25 x | workload **2.19%** (VSS), BIST 1.46% | `make check-load-case-ir` on r09 |
| Electromigration | under 70% of DC limit at 1.25 x | **107.6%** on Metal1 rails | same check |
| Scan, four-state, BIST on the final netlist | chains intact; no unknown control output; BIST passes | 8 chains intact; none unknown in 411 edges; bist_fail 0 on 14 macros | own checks on r09 |
| TopMetal2 | nothing drawn | no shape | `make check-topmetal2` on r09 |

## RTL freeze

The RTL is frozen at commit 30ded86. The die is 3,177.60 x 1,999.62 um and the
core 3,157.44 x 1,976.94 um from (10.08, 11.34), at 51.9% utilization after
floorplan and 1.60:1. The ten supply taps are TopMetal1 block pins, 10 um wide
and 10 um deep at the die edge, centred at the x positions below (um from the
die's west edge). Voice array specification, section 9.5, gives them in full.
A later RTL change needs a reason from a report, a review finding or a failing
test.

| Edge | Taps |
|---|---|
| north (y 1,989.62 to 1,999.62) | VDD 292.52, VSS 942.52, VDD 1,592.52, VSS 2,242.52, VDD 2,892.52 |
| south (y 0 to 10) | VSS 342.52, VDD 992.52, VSS 1,542.52, VDD 2,192.52, VSS 2,842.52 |

## Status

Closed: the specification and review table, the Murphi models, the RTL
(frozen), the testbench and reference model, constraints for func, bist and
shift, the whole flow from synthesis to GDS with placement regions, scan
chains with a lockup latch, clock trees, routing and a timing ECO stage, and
the own checks on the final database (scan shift, four-state reset, BIST,
TopMetal2, clock tree, load-case drop and current density).

Open, each with its figure in `signoff/pending` and in the table above:
setup and hold, the port-register clock spread and typical clock slew,
signal slew and capacitance after routing, the drop of the workload's VSS
rail at 1.25 times its power and the Metal1 current density. Run r10 tried a
repair of slew and capacitance on the routed wires; it left 59 and 106 pins
over but lost 1.3 ns of setup, so the flow keeps the stage of r09.
The hand-off views (LEF abstract, Liberty) are not built yet.
`make signoff` was not run in one piece from a clean checkout. Run r09 was
built with the same make stages, partly in a second working tree with its own
build folder, and the whole sign-off run and the own checks were made on its
final database (`runs/r09_routed.rst`).

## Known weaknesses

These were found by the runs or by reading, and are not yet answered.

- The setup misses are on long paths from the ring directory in the east
  column to the request registers of the west banks, and from the BIST
  collars; the placement regions put the directory 1.5 mm from the west
  banks.
- The core clock's registers arrive over 1.8 ns at the slow corner (clock
  report of r09). The flow balances gated branches coarsely, and the beat
  registers of the refill path sit 0.8 ns after the mean.
- The flow's own extraction uses the platform's 2 ohm vias and nominal
  capacitance, where sign-off uses the kit's 20 ohm and corner capacitance;
  the ECO stage therefore saw -0.284 ns where sign-off found -1.045 ns.
  Run r10 records the corrected extraction.
- The load-case check takes register activity from the RTL bench and lets
  OpenSTA propagate it, which gives 147.2 mW for the workload, against 86.8 mW
  that sign-off measures on the gate-level workload. Its drop and current
  figures for the workload are pessimistic by up to that ratio.
- The load-case check joins each cell pin to several rail nodes, which
  overstates Metal1 current by 1.2 to 1.5 times against a model with one
  link per cell, and understates the drop by about 2 mV.
- One mutant survives (29 of 30 overall, 20 of 20 in control logic): a
  clock-gate enable stuck at 1 on the prefetch decision register, which only
  clocks that register in more cycles than it needs.
- A collar's fail detection is tested at the top level only on the netlist
  (`make test-check-bist-netlist`, a stuck cell in one macro model); the RTL
  bench runs BIST on healthy macros.
- LANES other than 4 is linted but not simulated.
- The test-mode run assumes that a refill landing while `test_mode` is high
  still updates the ring directory; the specification does not state it.
- The Murphi models were run before the wrappers' request stage was added,
  and not rerun after it.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | `signoff` on lock, design, bench, coverage and mutants; the flow through placement; the floorplan check and its failing case; `signoff --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | one flow stage each, into `build/flow/`; a stage reruns only when its inputs' content changes |
| `make cts`, `global-route`, `route`, `eco`, `gds` | clock trees, global route with hold repair, detailed route with antennas and fill, timing repair on the extracted routed database, and the final database, netlist, DEF and GDS |
| `make signoff` | rebuilds every stage as needed, then the whole `signoff` run and every own check on the final database |
| `make timing`, `density`, `image`, `cts-timing`, `final-timing`, `final-image`, `congestion-image` | reports and pictures by stage; the congestion picture is the GUI's routing heat map of the global-route database, from blue (empty) to red (full), where the macros read full because they block Metal1 to Metal4 |
| `make check-scan`, `check-four-state`, `check-bist-netlist`, `check-load-case-ir`, `report-clock-tree`, `check-topmetal2` | the own checks (each has a `test-` target that shows it failing on a bad input) |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

Tools the project needs: `signoff` (the sign-off command installed on the
machine; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module,
rumur, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform
in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `voice_array.v` is the top |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow by stage and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off record and layout pictures |
| `tests/` | own checks, their bad inputs in `tests/cases/` |
