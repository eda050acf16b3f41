=============================
Voice array integration notes
=============================

The voice array stands between the sample memory controller on the west, the
effects DSP on the east and the host bus on the north. These notes give what the
chip must provide at the block's pins. Ports and registers are specified in the
Voice array interface, and behaviour in the Voice array specification.

1 Clocks
========

``clk`` carries the core clock of 117.5 MHz (8.51 ns). ``ctrl_clk`` carries the
control clock of 58.75 MHz (17.02 ns), which must come from the same divider as
``clk`` so that its rising edges coincide with every other rising edge of
``clk`` at the block's pins. The block's port receives the divided clock itself,
not a separately generated copy. The two clocks are synchronous, and paths
between them are timed over one core period with no synchronizer, so the chip
must hold the pins to the limits below.

+------------------------------------+------------+--------------------------------------+
| Parameter                          | Limit      | Applied in the constraints as        |
+====================================+============+======================================+
| skew between the rising edges of   | 100 ps     | extra setup and hold uncertainty on  |
| ``clk`` and ``ctrl_clk`` at the    |            | every path between the clocks        |
| pins                               |            |                                      |
+------------------------------------+------------+--------------------------------------+
| ``clk`` duty cycle                 | 45% to 55% | extra uncertainty of 0.43 ns on      |
|                                    |            | every half-cycle path                |
+------------------------------------+------------+--------------------------------------+

These are the values that the constraints use, in every mode. The half-cycle
paths are those into and out of the falling-edge registers that launch every
macro input, and each starts at the rising-edge request stage of its own macro
wrapper. A path from ``ctrl_clk`` to a falling edge of ``clk`` would receive
both additions. The duty cycle of ``ctrl_clk`` is not limited, because the
control domain uses only rising edges. The frame strobe arrives already in the ``clk``
domain, and the block has no asynchronous clock. In scan shift the tester
drives the 25 MHz scan clock on both clock pins.

``clk`` enters on the south edge and ``ctrl_clk`` on the north edge. Behind each
pin the block's own tree reaches its registers, and the chip balances its tree
to the block's clock pins with the insertion delays below. The load of each
clock pin includes the wire from the pin to the root buffer of the block's
tree, and the chip's last clock buffer must drive it.

.. include:: integration_clocks.rst

2 Resets, sequencing and BIST
=============================

2.1 Reset pins
--------------

``rst_n`` resets the core domain and is also the ARESETn of the AXI4 read port.
The sample memory controller's port must be reset by the same signal, because
bursts in flight cannot be matched to requests once the block's queue has been
cleared. The block samples ``rst_n`` through its own synchronizer and accepts an
asynchronous edge. ``m_axi_arvalid`` is low while ``rst_n`` is low, through a
gate. The timing models carry that path as a combinational arc, and the block's
constraints declare it false, since no edge samples the output while the pin is
low.
The AXI4 protocol requires ARESETn to be released synchronously to the clock
(AMBA AXI and ACE Protocol Specification, section A3.1.2), so the chip must
release ``rst_n`` on a ``clk`` edge. If the memory controller
needs a longer reset than the block, its own minimum applies.

``ctrl_rst_n`` resets the control domain. The AXI4-Lite slave answers nothing
while it is low, and an access that it had accepted before the reset is dropped
without a response. ``s_axil_bvalid`` and ``s_axil_rvalid`` are held low by the
pin in the same way. The host's AXI4-Lite port must therefore be reset with
``ctrl_rst_n``, or be idle while it is low.

Both resets must be held low with both clocks running for at least the minimum
lengths given in the Voice array specification, section 2.3, together with
their derivation and the effect of each reset alone.

2.2 Start-up
------------

The start-up sequence is as follows:

1. Hold ``rst_n`` and ``ctrl_rst_n`` low with both clocks running for at least
   their minimum lengths, with ``test_mode``, ``scan_en`` and ``bist_en`` low.
2. Release the resets in either order.
3. Load the coefficient macro and, for each channel to be played, ``state[2]`` to
   ``state[4]``. Memory contents are undefined after power-up.
4. Key on the channels and set CONTROL.run. Every channel is muted after a core
   reset until it is keyed on.
5. Deliver frame strobes. The first accepted strobe starts the first sweep.

After a core reset alone the memories keep their contents, but every channel is
muted and must be keyed on again.

2.3 BIST
--------

``bist_en`` may change only while ``rst_n`` is low, and no earlier than the third
``clk`` edge after ``rst_n`` falls, so that the synchronized core reset is
already asserted. This keeps every macro idle within a cycle of its
``A_BIST_EN`` switching. A BIST run is made as follows:

1. With ``rst_n`` low, set ``bist_en`` high (``test_mode`` and ``scan_en`` low).
2. Release ``rst_n``. The functional units stay in reset while ``bist_en`` is
   high.
3. Hold ``bist_start`` low through at least the fourth ``clk`` edge after
   ``rst_n`` rises, then raise it. A start held high through the reset is not
   taken.
4. Wait for ``bist_done``, which rises 5,127 cycles after the first edge that
   samples ``bist_start`` high, 43.6 us at 117.5 MHz.
5. Read ``bist_fail``, or BIST_FAIL_MAP over AXI4-Lite. ``bist_fail`` is high if
   any of the 14 macros failed, and it is valid from the edge at which
   ``bist_done`` rises. Both hold until ``rst_n`` is asserted. The map is
   cleared by the next core reset.
6. Assert ``rst_n``, clear ``bist_en``, and release ``rst_n``.
7. Reload every memory before use, since BIST leaves their contents undefined.

This sequence was simulated on the final netlist of run r27 with zero delay
and with the cell delays of the slow and of the fast corner. In each run
``bist_done`` rose after the same number of cycles, with ``bist_fail`` low and
BIST_FAIL_MAP zero. The timed runs take the mean SDF delay of each cell output
and no interconnect delay, so they confirm the sequence and not the timing,
which the sign-off STA covers.

2.4 Scan
--------

In scan shift ``test_mode`` and ``scan_en`` are high, ``rst_n`` and
``ctrl_rst_n`` are held high, ``bist_en`` is held low, and the scan clock drives
both clock pins at 25 MHz. With ``test_mode`` high the reset synchronizers pass
their pins straight through and the macros are disabled. ``test_mode`` stays
high during capture. The refill master and the ring directory keep running,
so ``test_mode`` must be raised with no refill outstanding, or each playing
channel keyed on again afterwards (Voice array specification, section 7.7).

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are listed
below, with their lengths as stitched in the release run r27.

=====  ================  =================  ======  ============================================
Chain  Input             Output             Flops   Order from the input
=====  ================  =================  ======  ============================================
0      ``scan_in[0]``    ``scan_out[0]``    1,341   falling-edge registers, then ``clk`` flops
1      ``scan_in[1]``    ``scan_out[1]``    1,341   same
2      ``scan_in[2]``    ``scan_out[2]``    1,341   same
3      ``scan_in[3]``    ``scan_out[3]``    1,341   same
4      ``scan_in[4]``    ``scan_out[4]``    1,340   same
5      ``scan_in[5]``    ``scan_out[5]``    1,340   same
6      ``scan_in[6]``    ``scan_out[6]``    1,340   same
7      ``scan_in[7]``    ``scan_out[7]``    1,340   falling-edge registers, ``clk`` flops, lockup
                                                    latch ``scan_lockup_7``, ``ctrl_clk`` flops
=====  ================  =================  ======  ============================================

Each chain starts with its share of the falling-edge registers that launch the
macro inputs. The stages of each reset synchronizer stay together and in order.
The other ``clk`` flops follow in rows 100 um tall, west to east and east to
west in turn. The ``ctrl_clk`` flops close chain 7 behind the lockup latch, which
holds the last ``clk`` bit for half a period, so no chain changes clock domain
twice. A test program shifts 1,341 cycles to load or unload every chain.

2.5 Test pins
-------------

The test and BIST pins stand on the south edge beside ``clk`` and ``rst_n``
(section 8). Their values in each mode are listed below.

=================  ==========  ==========  ==========  ==========================================
Pin                func        bist        shift       Function
=================  ==========  ==========  ==========  ==========================================
``test_mode``      0           0           1           macros disabled, reset synchronizers
                                                       bypassed
``scan_en``        0           0           1           scan shift, clock gates open
``scan_in[7:0]``   0           0           data        chain inputs
``scan_out[7:0]``  don't care  don't care  data        chain outputs
``bist_en``        0           1           0           BIST controller and collars run, functional
                                                       units held in reset
``bist_start``     0           pulse       0           starts the March C- run (section 2.3)
``bist_done``      low         result      don't care  end of the run
``bist_fail``      low         result      don't care  OR of the 14 macros' fail bits
=================  ==========  ==========  ==========  ==========================================

3 Sample memory controller
==========================

3.1 Bursts
----------

The AXI4 read master issues only the burst shape given below.

===================  ============================================================
Signal               Value
===================  ============================================================
``m_axi_araddr``     32-byte aligned, bits 4:0 zero
``m_axi_arlen``      1 (two beats)
``m_axi_arsize``     3'b100 (16 bytes)
``m_axi_arburst``    2'b01 (INCR)
ID                   one ID, no ID ports
===================  ============================================================

The block has no ID, lock, cache, protection, QoS, region or user signals. The
chip ties the controller's inputs for them to constants, and the controller must
return the beats of each burst, and the bursts, in request order. Bytes are in
little-endian order, so ``m_axi_rdata[63:0]`` holds the lower 8 bytes of a beat.
Up to 16 bursts may be outstanding. ``m_axi_rready`` can be low for some cycles
while a beat waits in the block, and the controller must hold its beat until it
is taken. A response other than OKAY mutes the channel until its next key-on.
``m_axi_rlast`` is not checked, so every burst must have exactly two beats.

3.2 Refill deadline
-------------------

A refill request pushed in a slot of channel k must have both beats returned and
written before the next slot of channel k, one frame of 2,448 cycles later.
The block writes a beat to its banks at the second edge after the edge that
accepts it. The write waits one more cycle if a slot read is presented in
between, and a beat held in this way is not in time. The second beat must
therefore be accepted at least two edges before the channel's next slot begins,
which is 2,442 cycles after the edge that pushed the request when strobes are
one frame apart. The time includes the request's wait in the block's queue
behind up to 15 older requests. The edge at which the block offers each address
is given in the Voice array specification, section 7.3. A later refill makes
the channel underrun and counts in UNDERRUN.

The block accepts at most one beat every second cycle, which is one burst in
each slot of 4 cycles, and the controller must hold a beat while
``m_axi_rready`` is low. The deadline must hold in the peak functional case.
There every channel steps by 4 samples a frame, which is about 102 bursts a
frame on average and up to 512 bursts in one frame when every channel crosses a
half in the same frame. At 4 lanes this holds if the controller's mean latency
from the address handshake to the second beat stays below about 130 cycles
(estimate). At 58 cycles or less, with ``m_axi_arready`` always high, the
block's queue never refuses a request. The derivation is given in the Voice
array specification, section 7.5.

4 Mix stream and frame strobe
=============================

``frame_strobe`` is a one-cycle pulse in the ``clk`` domain, one every frame
(2,448 cycles at 48 kHz). Edges are counted from the edge S at which the strobe
is sampled. A strobe during a sweep, or in the cycle after an accepted strobe,
is ignored, and the next strobe is accepted from edge S + 2,073 on.

The mix stream carries 16 beats a frame with a valid and ready handshake.
Beat 0 is offered from edge S + 2,072. If ``mix_ready`` is high from edge
S + 2,073 through edge S + 2,088, the beats are accepted on 16 consecutive edges
and the last one at edge S + 2,088, within the limit of 2,100 cycles. The effects
DSP reads each frame at a fixed offset, so it must hold ``mix_ready`` high over
these edges. A beat stays offered until it is accepted. Beats that cannot be
loaded before the next sweep's first accumulate are dropped and counted in
BEAT_DROPPED, and the receiver realigns on ``mix_last``.

5 Port timing
=============

5.1 Budgets
-----------

The port budgets below count from the mean clock arrival at the block's
registers.

================================  ==========  =========  =========  ==========
Interface                         Clock       Input      Output     Edge
================================  ==========  =========  =========  ==========
AXI4 read master (``m_axi_*``)    ``clk``     4.7 ns     4.7 ns     west
mix stream and ``frame_strobe``   ``clk``     3.4 ns     3.4 ns     east
AXI4-Lite slave (``s_axil_*``)    ctrl_clk    8.5 ns     8.5 ns     north
================================  ==========  =========  =========  ==========

Every input is assumed to be driven by ``sg13g2_buf_4`` and each clock port by
``sg13g2_buf_8``, and every output drives 20 fF. Every output of the block comes
from a register.

The test and BIST pins on the south edge are static in each mode, except
``bist_start`` and the scan chains. Their budgets are given below. In shift the
tester period is 40 ns, and every port of the block gets 10 ns of it.
``scan_in`` is held at 0 in func and bist, and ``bist_en`` is held low in shift.

5.2 As built
------------

.. include:: integration_ports.rst

The chip times the block from its Liberty model, one model a corner. The model
is written in a session of its own for each corner, with the block's extracted
parasitics and the functional constraints. Its setup and hold arcs carry the
block's 5% OCV on the port path and on the clock insertion delay behind it.
Its clock-to-output and clock tree arcs are nominal, so the chip's derates of
5% on cell delays must apply to the block instance like any cell, and no
derate may be set on its check arcs. The clock-to-output tables include the
block's own net from the output buffer to the pin, so the output pins carry no
capacitance of their own. They hold only the paths launched by the block's
registers. The path from a reset pin through the gate on an AXI valid output is
given by its combinational arc alone. The arcs are figured for ideal edges at the block's
pins, without the drivers of the block's constraints.

The model is read back by a trial top (``make check-views-top``), which places
the block from its abstract with a register beside each of 32 pins on the
AXI4, AXI4-Lite and mix interfaces and times those paths at slow and fast. Its
setup, hold and clock-to-output at each pin are compared with the flat timing
of the same paths on the final database. The results for the release run r27
are listed below.

==========  ===================  ====================================  ======================
Corner      Figure               Largest difference, top less flat     Pin and edge
==========  ===================  ====================================  ======================
slow        setup                -0.070 ns                             ``m_axi_rdata[0]``, rise
slow        hold                 +0.066 ns                             ``m_axi_rdata[0]``, rise
slow        clock-to-output max  -0.079 ns                             ``m_axi_arvalid``, fall
slow        clock-to-output min  -0.071 ns                             ``m_axi_arvalid``, fall
fast        setup                -0.054 ns                             ``m_axi_rdata[0]``, rise
fast        hold                 +0.058 ns                             ``m_axi_rdata[0]``, rise
fast        clock-to-output max  +0.050 ns                             ``m_axi_araddr[31]``, fall
fast        clock-to-output min  +0.045 ns                             ``m_axi_araddr[31]``, fall
==========  ===================  ====================================  ======================

The check allows 0.10 ns. The differences come from the edges at the pins,
which are ideal in the model and driven by ``sg13g2_buf_8`` and
``sg13g2_buf_4`` in the flat timing. Where the chip's clock or data edges at
the block's pins are slower than those, the block's own delays grow beyond
what the model shows, and the chip must keep that margin.

The model's maximum insertion delay is that of the latest register of the
block (3.35 ns at slow), while the register behind ``m_axi_araddr[5]`` is
clocked 2.40 ns after the pin edge at its earliest in the flat timing. A chip
tree that balances to the maximum clocks the registers that capture the
block's outputs too late for hold. The trial top, built that way, misses hold by up to 0.66 ns at
slow and 0.46 ns at fast at the registers that capture ``m_axi_araddr[5]`` and
``m_axi_araddr[31]``, and at fast also at those of ``m_axi_arvalid``,
``mix_valid``, ``mix_last`` and ``mix_data[47]``. The chip therefore
balances its capture registers to the block's earliest clock-to-output
instead, or repairs hold there.

======================================  ======================  ===================
Ports                                   Mode                    Budget
======================================  ======================  ===================
``bist_start``, ``bist_done``,          func, bist              4.255 ns, half a
``bist_fail``, ``scan_out``                                     core period
every input and output                  shift                   10 ns
======================================  ======================  ===================

5.3 Corners
-----------

The block is timed, extracted and modelled at the three corners below. The
kit gives the macro's fast model only at -55 C, so the fast corner takes the
cells at -40 C and the macros at -55 C, in the flow, in sign-off and in the
fast timing model, whose header states -40 C. The capacitance of each SPEF
is the nominal extraction scaled by the factor given, and resistance stays
nominal.

======  ===============  ===============  ================  ==========================
Corner  Cells            Macros           SPEF capacitance  Used for
======  ===============  ===============  ================  ==========================
slow    1.08 V, 125 C    1.08 V, 125 C    1.12 times        setup and hold, slow model
typ     1.20 V, 25 C     1.20 V, 25 C     1.00 times        clock-pin slew, load-case
                                                            power, typical model
fast    1.32 V, -40 C    1.32 V, -55 C    0.88 times        hold, fast model
======  ===============  ===============  ================  ==========================

6 Power
=======

6.1 Supply taps
---------------

Supply enters at five taps a rail, block pins on TopMetal1 along the north and
south edges where the chip's TopMetal2 mesh lands. VDD has three taps on the
north edge and two on the south, and VSS two on the north and three on the
south, alternating along each edge. Each tap is 10 um wide and 10 um deep at
the die edge. The tap positions are fixed at RTL freeze, given in the LEF
abstract and listed in the Voice array specification, section 9.5. The block
draws nothing on TopMetal2, which belongs to the chip. The taps are listed
with every other pin in section 8.

Each landing must carry the heaviest tap current of the load cases at under
70% of the kit's DC limit for TopVia2. The kit gives that limit as 10 mA a
via for a life of 11 years at 105 C (SG13G2 Process Specification, section
2.15) and states it for no other temperature, and the block's own load-case
check uses the same figures. On the final database of run r29, with the
check's corrected current model (run record r30 current model), the heaviest
tap is the VDD tap at x = 1,592.52 um on the north edge, which carries 72.2 mA
at 1.25 times BIST on the propagated RTL activity and 69.8 mA on the
gate-level activity (section 6.3). The landing is sized from the larger
figure below.

==============================================  ==============================
Quantity                                        Value
==============================================  ==============================
heaviest tap current at 1.25 times, r29         72.2 mA
DC limit of one TopVia2 at 105 C                10 mA
70% of the limit                                7.0 mA
TopVia2 needed, 72.2 mA / 7.0 mA = 10.3         11 a landing
TopVia2 that one tap holds                      25, 5 by 5 at a pitch of 1.96 um
==============================================  ==============================

The pitch is the kit's TopVia2 width of 0.9 um and space of 1.06 um, and the
array stays 0.5 um inside the tap on TopMetal1 and on TopMetal2 (rules TV2.a
to TV2.d). Every other tap carries less in every load case, so 11 TopVia2 at
each landing hold every tap under the limit. These figures are r29's; the
tap currents of release 1.1 follow from its run.

6.2 Load cases
--------------

The two load cases for IR drop and electromigration are listed below.

=================  ===============================================================
Load case          Activity
=================  ===============================================================
peak functional    all 512 slots active with full-scale wideband samples, every
                   voice two octaves up and every filter at maximum resonance,
                   taken from the sustained workload of the testbench
BIST               all 14 macros accessed every cycle with LFSR data, simulated on
                   the final netlist
=================  ===============================================================

Each case is analysed at 1.25 times its own power, with a static drop within
2% per rail and supply straps and vias under 70% of the DC current density
limit. The measured power decides which case is heavier. BIST is the heavier
on every activity source (250.7 mW against 106.0 mW for the workload on the
gate-level activity in run r29), so the BIST analysis is the one at 1.25
times the heavier case, and the workload is held to the same limits at 1.25
times its own, lower power. The estimate before synthesis was about 190 mW for
the heavier case, with the macros alone drawing about 122 mW in BIST and 48 mW
in peak functional operation at the typical corner (Voice array
specification, section 10.2).

The drop limit of 2% of the supply, 24 mV at 1.2 V, covers the whole path
from the chip's supply to the block's cells. The block's analysis measures
its own part from the taps, and the chip's mesh and landings must keep within
what is left. The block's largest drop on r29's database, with the check's
corrected current model, is that of the workload on the propagated RTL
activity at 1.25 times, and the remainder is listed below.

=====  ========================  ========================
Rail   Block, taps to cells      Left for the chip
=====  ========================  ========================
VDD    13.92 mV (1.16%)          10.08 mV (0.84%)
VSS    13.47 mV (1.12%)          10.53 mV (0.88%)
=====  ========================  ========================

The TopVia2 of the landing take part of what is left. At the kit's typical
resistance of 1.1 ohm a TopVia2 (2.2 ohm at most, SG13G2 Process
Specification, section 2.14), 11 vias carrying 72.2 mA drop 7.2 mV, and a
full landing of 25 vias drops 3.2 mV. The block's drop and the tap currents
come from the same analysis, whose current model is described in section
6.3.

6.3 Tap currents
----------------

The current of each tap in the two load cases is listed below at 1.25 times
the load, with the gate-level activity of the final netlist. The figures come
from ``make check-load-case-ir`` on the final database of the closing run r29
(run record r30, and the page "Load case drop and current density" in the
runs folder, which also gives them for the other activity sources). The five
taps of a rail together carry the load's power divided by the supply voltage,
110.4 mA in the peak functional case and 261.1 mA in BIST. Before run r30 the
grid solver added OpenSTA's own power of every instance to the power set for
it, and the taps summed to 1.41 (BIST) to 1.54 (peak functional) times that
current.

=====  ======  ===========  ========================  ========================
Rail   Edge    x (um)       Peak functional (mA)      BIST (mA)
=====  ======  ===========  ========================  ========================
VDD    north   292.52       20.8                      51.4
VSS    north   942.52       20.5                      52.1
VDD    north   1,592.52     25.5                      69.8
VSS    north   2,242.52     17.6                      40.3
VDD    north   2,892.52     19.0                      40.6
VSS    south   342.52       23.7                      53.8
VDD    south   992.52       25.1                      57.6
VSS    south   1,542.52     25.7                      68.6
VDD    south   2,192.52     20.0                      41.7
VSS    south   2,842.52     22.8                      46.4
=====  ======  ===========  ========================  ========================

7 Hand-off views
================

The views of the final database are built by ``make views`` and listed below.
The abstract, the models and the constraints are kept in ``views/`` and
compared at sign-off with those just built, so each carries a header naming its
generator and nothing that changes between runs. The routed GDS, the netlist
and the parasitics are not kept in the repository. Their SHA-256 sums are given
in the release notes. The GDS is written with the time fields of its library
and structure records set to zero and each SPEF with an empty date line, so
that a second build from the same database gives the same bytes. The GDS and
SPEF of release 1.0 (run r27) were written with the time, so their sums hold
for r27's files alone.

==============  ===========================================  ========  ==========================================
View            Files                                        Kept      Contents
==============  ===========================================  ========  ==========================================
abstract        ``voice_array.lef``                          yes       outline, signal pins, the ten supply taps
                                                                       as pins on TopMetal1, obstructions on
                                                                       every layer that the block uses
timing models   ``voice_array_slow.lib``,                    yes       one cell each at the slow, typical and
                ``voice_array_typ.lib``,                               fast corners of section 5.3
                ``voice_array_fast.lib``
constraints     ``voice_array_func.sdc``,                    yes       the constraints of each mode as read on
                ``voice_array_bist.sdc``,                              the final database
                ``voice_array_shift.sdc``
layout          ``voice_array.gds``                          no        routed GDS of the final database
netlist         ``voice_array.v``                            no        Verilog of the final database without
                                                                       fillers
parasitics      ``voice_array_slow.spef``,                   no        extracted parasitics at each corner
                ``voice_array_typ.spef``,
                ``voice_array_fast.spef``
==============  ===========================================  ========  ==========================================

The views are checked by the targets below.

========================  ==========================================================================
Target                    Check
========================  ==========================================================================
``check-views``           ports, taps and obstructions of the abstract against the netlist and the
                          frozen taps, and the arcs of each model
``check-views-top``       the trial top of section 5.2 at slow and fast
``check-views-repeat``    a second build from the same database gives the same bytes
========================  ==========================================================================

After a release build ``make update-views`` copies the built views into
``views/``, and ``make integration-tables`` writes the tables of this document
from them. The views in ``views/`` and the tables were first built from the
final database of run r26. The release run r27 built the same bytes again
from a fresh clone, and sign-off's comparison passed (7 of 7). A second build
of the views of run r21 from the same database also gave the same bytes.

8 Pin map
=========

.. include:: integration_pins.rst

9 Known weaknesses
==================

The weaknesses below are those of the README, written into this document by
``make integration-tables``.

.. include:: integration_weaknesses.rst
