=========================
Voice array design review
=========================

1 Findings
==========

The plan of the voice array was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R16 come from the first review and S1 to S5 from a
second review of the plan with the first fixes in place. Findings T1 to T8 come
from the synthesis, placement, routing and sign-off runs, and C1 to C7 from
a reading of the flow and the runs before closure. D1 to D7 come from a
reading of release 1.0 as a hand-off, and E1 to E7 from a review of the plan
with the designed clock tree, the reinforced grid and the new port hold
budgets, run as the first two were. As of the closing run r29, C4 and T7 are
closed and C3 is answered for the limits of the port registers and the
clock-pin slew. C3's 0.5 ns spread is now a limit of the designed tree (D3).
D1 to D7 and E1 to E7 are fixed in the flow, the constraints, the checks and
the documents and judged on trial databases, and the items marked open wait
for the release run of the new flow. Every other fault is fixed in the
specification, the flow, the bench or the RTL.

The findings are listed below with their failing case, severity, fix, and the
test or run that covers each. A cover marked planned has not been run yet. The
bench runs are named by their ``test`` argument, and the Murphi cases are those
of the Voice array specification, section 8.4.

+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| Case | Failing case                             | Severity | Fix                                    | Covered by                         |
+======+==========================================+==========+========================================+====================================+
| R1   | After a key-on, or after a core reset,   | high     | A pending bit per half. A slot that    | Bench ``test=workload`` and        |
|      | both halves of a ring are invalid. The   |          | finds a half invalid and not pending   | ``test=host``, playback against    |
|      | slot holds its phase, never leaves a     |          | queues it (specification, section      | the reference model, Murphi        |
|      | half, queues nothing, and the channel    |          | 7.2).                                  | refill_messages (planted bug M3    |
|      | stays silent.                            |          |                                        | caught)                            |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R2   | A burst for a channel is in flight and   | high     | A key-on waits while either half of    | Murphi M1, bench ``test=host``     |
|      | two key-ons in one host window flip a    |          | its channel is pending, and the memory | (two key-ons with a refill pending |
|      | one-bit generation back. The stale burst |          | port is reset with the block, so no    | at a slow memory)                  |
|      | matches and old samples play.            |          | stale burst can return. The generation |                                    |
|      |                                          |          | bit is removed.                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R3   | The transport register holds the words   | high     | The decoder copies the four window     | Bench ``test=workload``            |
|      | of slot k for cycles 2 to 5, but decode  |          | words into its own register in cycle   | (neighbouring channels with        |
|      | runs in cycles 4 to 7, so taps 12 to 15  |          | 3.                                     | different samples, checked beat by |
|      | come from channel k + 1.                 |          |                                        | beat against the model)            |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R4   | A loop of 990 samples puts samples past  | medium   | Loop start and loop end + 1 are        | Bench ``test=loop`` (loops of 1 to |
|      | the loop end into half B and misplaces   |          | 32-byte aligned, and other values are  | 3 blocks over many passes, a       |
|      | the splice on every pass.                |          | answered with SLVERR.                  | misaligned loop and an increment   |
|      |                                          |          |                                        | above 0x40000 answered SLVERR)     |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R5   | A state load that straddles a frame      | medium   | A channel with its active bit clear is | Bench ``test=host`` (writes at     |
|      | strobe lands in two host windows, and    |          | idle. Key-on is one 32-bit write that  | strobe offsets -14 to +4 cycles)   |
|      | the channel plays the new phase and      |          | sets the bit.                          |                                    |
|      | pitch with the old fetch address.        |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R6   | The refilled half is needed from window  | medium   | Derivation corrected. Only 3 and 4     | Derivation in the specification,   |
|      | start 41 - T. At T = 20 that falls in    |          | lanes meet the pitch range             | section 7.6, lane counts of run    |
|      | the crossing slot at two octaves up, and |          | (specification, section 7.6).          | r01                                |
|      | at T = 24 the window needs the old and   |          |                                        |                                    |
|      | new half A at once.                      |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R7   | A burst answered with SLVERR or DECERR   | high     | Valid is set only when both beats      | Bench ``test=errors`` and          |
|      | matched its request and its data played. |          | return OKAY. Otherwise the error bit   | ``test=channels``, Murphi M2       |
|      |                                          |          | mutes the channel until its next       |                                    |
|      |                                          |          | key-on, and REFILL_ERROR counts.       |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R8   | A core reset alone with bursts           | high     | ``rst_n`` is the ARESETn of the AXI4   | Bench ``test=reset_alone``, Murphi |
|      | outstanding lets the first new request   |          | read port and resets the memory        | M4                                 |
|      | take an old burst's beats, and every     |          | controller's port too. The bench's     |                                    |
|      | burst is off by one from then on.        |          | memory model resets with it.           |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R9   | With the core in reset a host write is   | high     | The core's reset state is passed to    | Bench ``test=reset_alone`` and     |
|      | lost and BVALID never comes. A control   |          | the host interface. SLVERR while the   | ``test=reset_both`` (each domain   |
|      | reset during a waiting access makes      |          | core is in reset and for a waiting     | reset in every cycle of a          |
|      | later responses one off.                 |          | access when it arrives. The control    | transfer)                          |
|      |                                          |          | reset clears the core-side request.    |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R10  | Entering or leaving BIST while frames    | high     | ``bist_en`` changes only under         | Bench ``test=bist`` (BIST, then    |
|      | run loses write-backs, plays March data  |          | ``rst_n``, the functional units are    | reset, reload and play). The run   |
|      | and keeps stale valid bits.              |          | held in reset during BIST, and memory  | found a directory left unmuted     |
|      |                                          |          | is undefined after it. In shift both   | after the reset that ends BIST,    |
|      |                                          |          | resets are held high and ``test_mode`` | fixed in the RTL. Bench            |
|      |                                          |          | disables the macros.                   | ``test=test_mode``; scan shift     |
|      |                                          |          |                                        | through every chain of the placed  |
|      |                                          |          |                                        | netlist (``make check-scan``).     |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R11  | Holding ``mix_ready`` low made the block | medium   | Each beat waits in an output register  | Bench ``test=mix``                 |
|      | lower ``mix_valid`` on an offered beat   |          | until accepted. Only beats not yet     |                                    |
|      | without a handshake.                     |          | loaded are dropped and counted, and    |                                    |
|      |                                          |          | the receiver realigns on ``mix_last``. |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R12  | About 5,600 named scan flops left 5.5    | high     | The outline is derived from the        | Count of run r01, CI floorplan     |
|      | um2 for each other instance. With about  |          | synthesized cell area at 52%, now      | check (53.3%)                      |
|      | 8,000 flops the 2,810 x 1,760 um outline |          | 3,120.0 x 1,950.5 um, and fixed at RTL |                                    |
|      | reaches 57.6% utilization.               |          | freeze.                                |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R13  | 2,600 flops and four 512:1 read          | medium   | The west strip is about 230 um wide.   | Density map of run r02 (west strip |
|      | multiplexers fill 72% of a west strip    |          |                                        | nearly empty, peak bin 62%)        |
|      | 150 um wide.                             |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R14  | The state read (320 bits) and write-back | high     | Only ``state[0..1]`` are written back  | Global route of r02, no overflow.  |
|      | (320 bits) need 104% of a 150 um south   |          | (128 bits), the phase and request      | After the clock tree of r04 it     |
|      | channel under ``state[4]``.              |          | logic stand beside them, the channel   | overflowed by 2,333 (T4); with the |
|      |                                          |          | is 293.8 um, and a vertical channel of | placement regions and column gap,  |
|      |                                          |          | 416.0 um carries about 250 bits north. | r06 and r09 route with no          |
|      |                                          |          |                                        | overflow.                          |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R15  | Macro input hold of 1.0 ns at the slow   | medium   | Every macro input is launched from a   | Falling-edge input registers in    |
|      | corner against 0.38 ns of                |          | falling-edge register next to its pin. | every wrapper. Sign-off of r09     |
|      | clock-to-output needs delay cells on     |          |                                        | misses hold by -0.008 ns in func   |
|      | about 2,100 pins.                        |          |                                        | and -0.107 ns in shift; the worst  |
|      |                                          |          |                                        | paths reported start at input      |
|      |                                          |          |                                        | ports (m_axi_rvalid, AXI4-Lite     |
|      |                                          |          |                                        | inputs in shift), none at a macro  |
|      |                                          |          |                                        | pin.                               |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| R16  | A resistive-sheet solve of the planned   | medium   | A Metal5 band 30 um wide for each rail | signoff ir of r09 passes at the    |
|      | grid gave 19 to 24 mV against a budget   |          | along the north and south edges joins  | workload. make check-load-case-ir  |
|      | of 24 mV, dominated by spreading from    |          | that rail's TopMetal1 straps (about 15 | of r09: BIST 1.46%, workload 2.19% |
|      | five point taps.                         |          | mV).                                   | on VSS at 1.25 times, over the     |
|      |                                          |          |                                        | limit (T7).                        |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| S1   | All 512 channels are keyed on with run   | high     | One request per slot. Pending is set   | Bench ``test=workload`` (second    |
|      | clear, then run is set. The slots queue  |          | and the fetch address advances only    | half) and ``test=channels``,       |
|      | 1,024 requests in 2,048 cycles, but      |          | when the push is accepted, otherwise a | Murphi slot_pipeline (full-queue   |
|      | refill writes take at most 3 beats a     |          | later slot retries. Queue of 16        | cover reached)                     |
|      | slot. The queue overflows and a lost     |          | entries, and QUEUE_FULL counts         |                                    |
|      | request leaves its half pending for      |          | refusals.                              |                                    |
|      | ever.                                    |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| S2   | An asynchronously asserted reset reaches | high     | Reset assertion and release are both   | Three-flop synchronizers without   |
|      | a macro's address and write-enable       |          | synchronous in each domain, through    | asynchronous clear in the RTL,     |
|      | registers at different times and         |          | three flops without asynchronous       | bench test=reset_both. Crossings   |
|      | corrupts a word. ``ctrl_rst_n`` clears   |          | clear. Only synchronized reset state   | sign-off passes (partial run on    |
|      | run and the host request while the core  |          | crosses between the domains.           | r09).                              |
|      | samples them.                            |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| S3   | Sign-off assumed ideal coincident edges  | medium   | Integration limits of 100 ps pin skew  | Constraints (100 ps, 45% to 55%).  |
|      | at two separate clock pins with 50 ps of |          | and 45% to 55% duty cycle, applied as  | Sign-off timing of r09 in every    |
|      | hold uncertainty, and an unspecified     |          | extra uncertainty on cross-clock and   | mode at slow, typical and fast,    |
|      | duty cycle shortens the half-cycle paths |          | half-cycle paths in every mode.        | whose setup and hold misses were   |
|      | into the macros.                         |          |                                        | then listed in signoff/pending;    |
|      |                                          |          |                                        | the closing run r29 meets setup    |
|      |                                          |          |                                        | and hold in every mode.            |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| S4   | After a core reset the directory is      | high     | A core reset sets the error bit of     | Bench ``test=reset_alone`` and     |
|      | empty but the fetch addresses have       |          | every channel, so every voice is muted | ``test=bist``                      |
|      | advanced, so active voices resume from   |          | until it is reloaded and keyed on.     |                                    |
|      | the wrong samples.                       |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| S5   | Dropped mix beats leave their sums in    | medium   | All accumulators are cleared one cycle | Bench ``test=mix`` (41 beats       |
|      | the accumulators, which then add into    |          | before the sweep's first accumulate.   | dropped, next frame checked        |
|      | the next frame.                          |          | Beats not yet loaded are dropped and   | against the model)                 |
|      |                                          |          | counted.                               |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| T1   | Flat synthesis merged the wrappers'      | high     | Synthesis keeps every wrapper          | Run r02 with the wrapper registers |
|      | equal falling-edge registers into one,   |          | register, and the macro port select    | kept (worst path -0.909 ns instead |
|      | far from most macros, and its half-cycle |          | follows the static ``bist_en`` pin.    | of -1.106 ns). The port select on  |
|      | path to every ``A_MEN`` failed by 1.106  |          |                                        | ``bist_en`` is not yet placed.     |
|      | ns (run r01).                            |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| T2   | Half-cycle paths from unit logic to the  | high     | A rising-edge request stage in every   | Run r03, placed timing met with    |
|      | wrappers' falling-edge registers crossed |          | wrapper. Each user presents its        | ideal clocks (+0.363 ns)           |
|      | the die and failed by up to 0.909 ns     |          | request one cycle earlier, and every   |                                    |
|      | (run r02).                               |          | macro edge and port timing stays as    |                                    |
|      |                                          |          | specified.                             |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| T3   | The 512:1 selection of the key-on check  | medium   | The selection is split over two        | Run r03, placed timing met with    |
|      | ran into the host window logic in one    |          | registered cycles. A stale flag can    | ideal clocks (+0.363 ns)           |
|      | cycle and failed by 0.735 ns (run r02).  |          | delay a key-on, never release it.      |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| T4   | Global route after the clock tree        | high     | Placement regions put the decoder,     | Runs r05 and r06: overflow 16,552  |
|      | overflowed by 2,333 (run r04). The       |          | directory and mix in the east column   | after five iterations without      |
|      | decoder stood in the middle channel and  |          | and the queue and refill master in the | holding, then 0 (global route      |
|      | drew half A's read buses across the      |          | west strip; the decoder and refill     | converged).                        |
|      | north pair row, where the macros block   |          | cells stay fixed in the timing-driven  |                                    |
|      | Metal2 and Metal4.                       |          | pass. A 140 um gap opens between the   |                                    |
|      |                                          |          | west and centre columns.               |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| T5   | The tree builder clocked the macros up   | high     | After the tree each macro's clock pins | Run r07: 19 pins moved, setup      |
|      | to 0.7 ns after the registers that take  |          | move up their branch until they arrive | after the tree -0.221 ns with the  |
|      | their read data, and the bank read       |          | no later than the earliest read        | flow constraints.                  |
|      | failed setup by 0.453 ns (run r06).      |          | register.                              |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| T6   | A clock gate placed beside its enable    | high     | Each gate moves to the middle of its   | Run r08: beat registers clocked at |
|      | logic drove a millimetre of wire to its  |          | registers before the tree, and beside  | 3.9 ns. Run r21: port registers    |
|      | subtree: 1.8 ns of slew and the beat     |          | its only buffer after it. Leaf nets    | 0.429 ns from the mean and 5 clock |
|      | registers clocked 3.8 ns late, -2.0 ns   |          | over 0.2 ns of slew at the slow corner | pins at 174 ps at typical (C3).    |
|      | of setup on global-route estimates (run  |          | get a stronger driver or are split.    | Release run r27 and closing run    |
|      | r07).                                    |          |                                        | r29: clocks 21 of 21, port         |
|      |                                          |          |                                        | registers 0.438 ns from the mean,  |
|      |                                          |          |                                        | worst clock pin 114 ps at typical. |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| T7   | Static drop at 1.25 times each load case | high     | TopMetal1 straps 30 um wide over six-  | make check-load-case-ir in the     |
|      | reached 2.1 to 2.3% per rail, and the    |          | cut rail stacks (run r09), then three  | closing run r29, with the wire     |
|      | Metal1 rails carried up to 144% of the   |          | stacks a strap under straps 34 um      | capacitance counted: gate-level    |
|      | DC current-density limit (clock-tree     |          | across in two parts (C4). Straps of 4  | 0.93% (workload) and 1.69% (BIST), |
|      | database of run r04).                    |          | um every 40 um were worse (run r06).   | 48.5% of the DC limit; timed       |
|      |                                          |          |                                        | workload frame 1.33%, 47.4%;       |
|      |                                          |          |                                        | propagated BIST 1.73%, 51.1%; all  |
|      |                                          |          |                                        | judged sources pass. The           |
|      |                                          |          |                                        | propagated workload (3.34%,        |
|      |                                          |          |                                        | 106.2%) is reported, not judged.   |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| T8   | The bench checked the mix and BIST       | medium   | The output checks start at the edge    | ``signoff --only gatesim`` on r09: |
|      | outputs from the first edge. Sign-off's  |          | after the power-on reset asserts, two  | 20 of 20 netlist runs pass; the    |
|      | netlist runs start every register at one |          | edges after rst_n is first sampled low | RTL bench still passes.            |
|      | or at random values, so 19 of 20 failed  |          | (specification, section 2.2).          |                                    |
|      | before the power-on reset had reached    |          |                                        |                                    |
|      | the registers (run r09).                 |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| C1   | The die, the core and the ten taps were  | high     | The die, core, macro boxes, TopMetal1  | make test-check-floorplan          |
|      | derived on every build from the          |          | strap offset and tap boxes of section  | (tests/cases/moved_tap.tcl and     |
|      | synthesized cell area at 52% and from    |          | 9.5 are settings that the flow builds  | moved_macro.tcl fail). Runs r21,   |
|      | the core width, and the floorplan check  |          | from, and the floorplan check holds    | r26, r27 and r29: check-floorplan  |
|      | allowed 3 points of utilization and      |          | the placed database to them exactly.   | 11 of 11.                          |
|      | checked only the taps' order. Another    |          |                                        |                                    |
|      | synthesis, a LANES change or an ECO      |          |                                        |                                    |
|      | could move the die and every tap by up   |          |                                        |                                    |
|      | to a strap pitch unnoticed.              |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| C2   | Only the refill and decoder regions were | high     | Each macro's read and falling-edge     | Run r18: every read register       |
|      | held, so the timing-driven placer drew   |          | input registers are placed in rows at  | within 31 um of its pin. Run r21:  |
|      | macro read registers up to 1.6 mm from   |          | its pin edge after the first           | 10 signal nets over 300 fF (worst  |
|      | their macros (r12), with nets up to 502  |          | placement, before the chains are       | 326 fF). Runs r26, r27 and r29,    |
|      | fF at sign-off (r15), and setup closed   |          | stitched, and held through the timing- | with the eco stage's limit step:   |
|      | only because every macro was clocked     |          | driven placement (section 9.4). The    | electrical 28 of 28.               |
|      | early.                                   |          | macro clock pins still move up their   |                                    |
|      |                                          |          | branch to their earliest read          |                                    |
|      |                                          |          | register.                              |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| C3   | In r15 core_clk arrived over 1.84 ns at  | high     | Each clock gate drives one             | Run r21: port registers 0.429 ns,  |
|      | slow, port registers stood up to 0.662   |          | sg13g2_buf_8 beside it, the port       | 5 clock pins at 174 ps. Runs r27,  |
|      | ns from the mean and 49 clock pins       |          | registers of each gate are balanced as | r29 and r35: clocks 21 of 21. The  |
|      | reached 283 ps of slew at typical. The   |          | a group with delay buffers ahead of    | sinks' spread is the designed      |
|      | slew repair skipped the clock gates'     |          | the gate, leaf slew is built to 0.14   | tree's limit (D3), open.           |
|      | nets and the port step could not delay   |          | ns at slow, and the eco stage moves or |                                    |
|      | early branches.                          |          | clones the drivers of routed leaves    |                                    |
|      |                                          |          | over 0.18 ns at slow (section 9.6), in |                                    |
|      |                                          |          | the designed tree of D3.               |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| C4   | Static drop had no margin: BIST at 1.25  | high     | Three stacks a strap and TopMetal1     | make check-load-case-ir in the     |
|      | times dropped 1.99% on the gate-level    |          | straps 34 um across, drawn in two      | closing run r29, with the wire     |
|      | activity, and with the RTL activity      |          | parts after r21 failed Slt.c.TM1       | capacitance counted: every judged  |
|      | propagated by OpenSTA a Metal1 rail      |          | (section 10.1). The tap positions stay | source passes (gate-level BIST     |
|      | reached 107.6% of the DC limit (r14).    |          | frozen. Stacks at the rail ends beside | 1.69%, 48.5%; timed workload       |
|      |                                          |          | macro halos were tried in r28 and not  | 1.33%, 47.4%, equal to the RTL run |
|      |                                          |          | adopted. The workload is judged on a   | in every cycle; propagated BIST    |
|      |                                          |          | frame simulated with cell delays,      | 1.73%, 51.1%); the propagated      |
|      |                                          |          | which shows the propagated source      | workload, not judged, reads 3.34%  |
|      |                                          |          | about four times too high on the       | and 106.2%. make                   |
|      |                                          |          | failing rails (section 10.3).          | test-check-load-case-ir fails a    |
|      |                                          |          |                                        | one-tap grid on every judged       |
|      |                                          |          |                                        | source, and make                   |
|      |                                          |          |                                        | test-check-load-case-ir-replay     |
|      |                                          |          |                                        | fails a good grid on a flipped     |
|      |                                          |          |                                        | replay output alone.               |
|      |                                          |          |                                        | signoff/pending is empty.          |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| C5   | The DRC repair rerouted one net by name, | medium   | After the eco route KLayout checks     | The check found r15's M2.b notch   |
|      | which holds for one netlist only.        |          | Metal2 to Metal5 against the kit's     | on its own. Runs r21, r26, r27 and |
|      |                                          |          | Mn.b rule, and the nets at its markers | r29: no marker, and sign-off's drc |
|      |                                          |          | are routed again, at most twice; the   | has no Mn.b fault.                 |
|      |                                          |          | stage fails if markers remain.         |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| C6   | The workload set damping 0 on even       | medium   | Damping 0 on every channel (section    | Bench test=workload: 512 voices,   |
|      | channels only, so not every filter was   |          | 10.3).                                 | slot latency 24, 2,088 cycles to   |
|      | at maximum resonance.                    |          |                                        | the last beat; sign-off power in   |
|      |                                          |          |                                        | r29: 84.8 mW.                      |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| C7   | The figures of the README came from      | medium   | Every figure of the README and the run | Closing run r29 (commit c31aec8)   |
|      | several databases (views and own checks  |          | record comes from one make signoff of  | in a fresh clone, which repeated   |
|      | from r15, the DRC fix from r16).         |          | one commit.                            | the release run r27 exactly, with  |
|      |                                          |          |                                        | SIGNOFF PASS, every own check      |
|      |                                          |          |                                        | passing and signoff/pending empty. |
|      |                                          |          |                                        | Every figure of the README names   |
|      |                                          |          |                                        | it, or an earlier run where it     |
|      |                                          |          |                                        | says so.                           |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| D1   | The load case passed because its judge   | high     | Row-end stacks adopted, and Metal5     | Run r30 grid trial, the flow from  |
|      | changed: the propagated RTL workload     |          | rail straps with Via1 to Via4 stacks   | the pdn stage to GDS with release  |
|      | read 3.34% drop and 106.2% of the DC     |          | under the other net's stack columns    | 1.0's tree: no overflow, no route  |
|      | limit on r29 and was then no longer      |          | feed every rail at least every 18.4 um | violation, every source within     |
|      | judged. East-column rails end short of   |          | (section 10.1). The propagated         | both limits with the check before  |
|      | an edge stack and are fed from one stack |          | workload is judged again, and the      | its correction (propagated         |
|      | up to 66 um away.                        |          | check's test again requires the        | workload 1.63% and 1.54%, rails    |
|      |                                          |          | one-tap grid to fail on it.            | 63.0% and 65.6%). The corrected    |
|      |                                          |          |                                        | check passes every source on r29's |
|      |                                          |          |                                        | grid (run r30 current model), and  |
|      |                                          |          |                                        | make test-check-load-case-ir fails |
|      |                                          |          |                                        | the one-tap grid on the propagated |
|      |                                          |          |                                        | source. Sign-off of the grid trial |
|      |                                          |          |                                        | was not finished.                  |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| D2   | The tap currents of a rail summed to     | high     | The grid solver added the timer's own  | Run r30 current model: tap sums    |
|      | 1.41 to 1.54 times power over voltage,   |          | instance power to the power that the   | equal the load; the sink check     |
|      | the check read 106.0 mW where sign-off   |          | check set, so each instance now gets   | fails r29's old outputs at 1.535   |
|      | reads 84.8 mW, the all-pin solve read    |          | its scaled power less the timer's      | times; hand check of every judged  |
|      | 93.1%, and the worst rail carried 0.209  |          | share, and the check fails if a rail's | worst rail within 6% of the solve, |
|      | mA under every source.                   |          | sinks differ from the load over the    | worst stretch 63.7% by hand; the   |
|      |                                          |          | supply by more than 0.5%. The 21.1 mW  | 0.209 mA rail reads 0.116 mA       |
|      |                                          |          | difference is the macros: the check    | (26.3%).                           |
|      |                                          |          | counts every access, sign-off takes    |                                    |
|      |                                          |          | the enables as independent. The        |                                    |
|      |                                          |          | all-pin solve shorts facing cells' pin |                                    |
|      |                                          |          | spans, so the one-link solve, with     |                                    |
|      |                                          |          | broken rails joined again, is judged.  |                                    |
|      |                                          |          | The 0.209 mA rail is a dead end with   |                                    |
|      |                                          |          | three clock buffers.                   |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| D3   | The clock tree was the builder's stock   | high     | A designed tree (section 9.6): a trunk | Run r30 clock tree: on the         |
|      | clusters with patches: 3,834 cells for   |          | from clk through the gaps, 16 regions  | placement estimate (t12) 0.496 ns  |
|      | 10,655 sinks, insertion 2.31 to 3.78 ns  |          | with local roots for gates, ungated    | spread, 0.221 ns worst slew.       |
|      | with 1.47 ns of spread at slow, 0.420 ns |          | registers, each macro and the          | Routed in r35 (trunk at the        |
|      | of clock slew, and a 55-buffer delay     |          | falling-edge registers, leaf clusters  | default width): every tree pin     |
|      | chain on ctrl_clk.                       |          | of at most 8, and delay buffers that   | within the 0.30 ns clock-path      |
|      |                                          |          | bring every sink within 0.35 ns of the | limit at slow and fast (worst      |
|      |                                          |          | latest, on the placement estimate.     | 0.254 ns at slow, make             |
|      |                                          |          | ctrl_clk is matched by delay cells.    | report-clock-tree passes), 0.886   |
|      |                                          |          | The constraints set a 0.30 ns          | ns spread and insertion 2.82 ns    |
|      |                                          |          | clock-path slew limit that the clock   | mean at slow; sign-off's clock     |
|      |                                          |          | report checks at every tree pin, and   | check passes (port registers       |
|      |                                          |          | the eco stage holds the routed tree's  | within 0.237 ns, 130.5 ps at       |
|      |                                          |          | nets above the leaves to 0.27 ns at    | typical). The routed spread limit  |
|      |                                          |          | slow with upsized drivers and          | and the insertion aim are open. A  |
|      |                                          |          | repeaters.                             | balance on the routed lengths      |
|      |                                          |          |                                        | stopped with EST-0104 (t14, t15).  |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| D4   | Every interface had -min 0.0 against the | high     | Hold budgets of -(pin skew 0.10 + hold | Constraints changed and repaired   |
|      | mean register arrival. The model asked   |          | margin 0.05) = -0.15 ns on every       | in trials t8 and t13 up to the eco |
|      | the chip for 1.91 ns of input hold at    |          | interface, so the block repairs the    | stage, which stopped with DRT-0206 |
|      | slow on the AXI4 read port, a chip tree  |          | hold itself. One insertion delay per   | (t8). The published insertion, the |
|      | balanced to the model's maximum          |          | clock, the mean register arrival that  | model's input hold and the trial   |
|      | insertion missed hold by 0.66 ns, and    |          | the budgets count from, is to be       | top at slow and fast wait for a    |
|      | the documents gave three insertion       |          | published, and the trial top is to     | routed database; open.             |
|      | figures for one database.                |          | balance the chip tree to it.           |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| D5   | Setup was +0.063 ns only after eco       | high     | The eco stage repairs hold again on a  | On r29's route: sign-off shift     |
|      | sizing, shift hold +0.007 ns at fast,    |          | fresh extraction after the setup       | hold +0.038 ns at fast (was        |
|      | and the eco stage repaired no hold after |          | repair's detailed route, to 0.15 ns    | +0.007), func and bist hold +0.138 |
|      | its last reroute. The worst setup path   |          | while keeping 0.05 ns of setup.        | ns, setup +0.061 ns (func) and     |
|      | fans directory.part[0].select out to     |          |                                        | +0.075 ns (bist) at slow (run r30  |
|      | eight 64:1 muxes.                        |          |                                        | eco hold). On the new grid and     |
|      |                                          |          |                                        | tree the stage stopped with        |
|      |                                          |          |                                        | DRT-0206 (t8). The select path fix |
|      |                                          |          |                                        | is open.                           |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| D6   | The integration notes sized landings for | medium   | Landings sized from the heaviest tap   | Integration notes with r29's       |
|      | 40 mA and 6 TopVia2 against up to 100.9  |          | at 70% of the kit's TopVia2 limit, the | figures and the corrected current  |
|      | mA, left out the block's share of the    |          | block's drop and the rest left for the | model (run r30 current model:      |
|      | drop, misstated the load-case scaling,   |          | chip, each case scaled by its own      | heaviest tap 72.2 mA at 1.25       |
|      | cited section 10.1 for the taps and did  |          | power, taps cited in section 9.5,      | times). Figures of release 1.1     |
|      | not state the macro model's -55 C fast   |          | corners as modelled in a table         | follow from its run.               |
|      | corner.                                  |          | (integration notes 5.3, 6.1, 6.2,      |                                    |
|      |                                          |          | 6.3).                                  |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| D7   | Release 1.0's own checks exited 2 and    | medium   | The GDS is written with KLayout        | Five writes of one database gave   |
|      | its closure rests on r29 of a later      |          | without time fields and the SPEF with  | one GDS sum, three extractions one |
|      | commit; the manifest's GDS and SPEF sums |          | an empty date line; the manifest marks | SPEF sum each. Release 1.1 as one  |
|      | held for one build only;                 |          | dated files; the review header matches | commit and one make signoff is     |
|      | runs/signoff.csv held r21's figures; the |          | its rows; release notes 1.1 list the   | planned; open.                     |
|      | review header contradicted its rows.     |          | changes from 1.0 and what 1.0 left     |                                    |
|      |                                          |          | open, and the release run records      |                                    |
|      |                                          |          | runs/signoff.csv with --record.        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| E1   | The macro clock step ran after the       | medium   | One buffer for each macro's clock      | Trial t12: no macro pin moved      |
|      | balance and moved a balanced macro pin   |          | pins; the balance holds it within 0.10 | after the balance (9 in t10).      |
|      | up by a buffer, 0.51 to 0.57 ns below    |          | ns after its earliest read register,   |                                    |
|      | the latest sink.                         |          | so the later step only acts on a macro |                                    |
|      |                                          |          | still late after the balance (sections |                                    |
|      |                                          |          | 9.4 and 9.6).                          |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| E2   | A 0.35 ns window on the placement        | medium   | The balance was tried again in the     | Trial t8 (routed) 1.030 ns against |
|      | estimate does not hold 0.5 ns after      |          | global route stage on the routed       | 0.759 ns on its estimate; trial    |
|      | routing: the estimate does not know the  |          | lengths; it stopped with EST-0104 in   | t13 (present tree) 0.614 ns routed |
|      | trunk's rule, so routed spines shift     |          | both forms tried, so a balance on      | against 0.496 ns. Open.            |
|      | regions by 0.30 to 0.42 ns.              |          | routed parasitics is still to be       |                                    |
|      |                                          |          | built.                                 |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| E3   | A region root that drives all its gates  | medium   | The tree builder grows a tree on each  | Trial t12: region 14 has 19 gates  |
|      | breaks the fanout limit of 8 where a     |          | region root's net as on every local    | below its root; the clock report   |
|      | region holds more than five gates.       |          | root (section 9.6 says so).            | finds no fanout over 8.            |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| E4   | Upsizing a leaf driver straight to       | low      | The slew repair steps one buffer size  | Trial t7: 9 pins over 0.30 ns;     |
|      | sg13g2_buf_16 loads its parent net past  |          | at a time and repeats, with 0.14 ns on | trial t12: worst 0.221 ns on the   |
|      | the 0.30 ns slew limit.                  |          | leaf nets and 0.22 ns on others.       | estimate.                          |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| E5   | The control clock's delay cell scales    | low      | Claim corrected in section 9.6; the    | Trial t12: ctrl_clk mean 2.776 ns  |
|      | 2.31 to 2.40 times from slow to fast     |          | paths between the clocks are timed     | against core 2.863 ns at slow,     |
|      | while the core tree with its wire scales |          | with propagated clocks at both         | 1.189 ns against 1.212 ns at fast. |
|      | about 2.1, so ctrl_clk arrives early at  |          | corners, so a shift shows as hold      |                                    |
|      | fast; the specification had the order    |          | repair.                                |                                    |
|      | reversed.                                |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| E6   | Section 9.3 says every Metal5 track of   | low      | Sections 9.3 and 10.1 give the Metal5  | Run r30 grid trial and trials t8   |
|      | the channels is free, while the rail     |          | tracks that the rail straps take and   | and t13: global route with no      |
|      | straps and stack pads block 3 of 9       |          | the channels' remaining 1.39 times     | overflow (Metal5 33.7% used        |
|      | Metal5 tracks in a row under 68.4 of     |          | their need.                            | against 29.0%) and detailed route  |
|      | every 100 um; the south channel's margin |          |                                        | with no violation.                 |
|      | falls from about 121 to 41 um.           |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
| E7   | Section 10.2's electromigration argument | low      | Section 10.2 is to be redone from the  | Run r30 current model: heaviest    |
|      | used about 40 mA a tap and 7 mA a        |          | measured currents of the corrected     | tap 72.2 mA at 1.25 times; section |
|      | TopVia1 against 52 mA and 8.4 mA from    |          | check.                                 | 10.2 not yet redone, open.         |
|      | the measured BIST power.                 |          |                                        |                                    |
+------+------------------------------------------+----------+----------------------------------------+------------------------------------+
