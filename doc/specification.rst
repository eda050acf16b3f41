=========================
Voice array specification
=========================

1 Design
========

The voice array is the sample-playback engine of the tone generator. It plays
512 mono voices, or 256 stereo pairs, at a frame rate of 48 kHz. It is one flat
block, ``voice_array``, in IHP SG13G2, built from the kit's standard cells and
fourteen ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. At four interpolator lanes
it holds about 52,000 standard cells and 10,500 flops (section 9.1).

A frame strobe starts a sweep of 512 channel slots, one slot every 4 core
cycles. In its slot a channel reads its state and its 64-byte sample ring,
decodes and interpolates one output sample, filters it, applies its envelope
and pan, and adds the result into one pair of the 32 mix accumulators. After the
last slot the accumulators leave as 16 stereo beats on the mix stream to the
effects DSP on the east. The prefetch cache keeps every ring filled from the
sample memory over an AXI4 read master on the west edge. The host loads channel
state and filter coefficients over AXI4-Lite in the cycles that the sweep leaves
free.

The units are listed below. Each is one module. Macros, clock gates and reset
synchronizers sit behind the wrappers ``sram_512x64``, ``clock_gate`` and
``reset_synchronizer``.

=====================  ============================================================
Module                 Function
=====================  ============================================================
``voice_array``        top level, wiring only
``slot_scheduler``     frame sweep, slot counter, host window
``state_store``        five state macros with slot read, write-back and host port
``prefetch_cache``     cache banks, ring directory, phase update, request queue
``refill_master``      AXI4 read master and refill writes
``sample_decoder``     window select and block-floating decode
``interpolator``       MAC lanes and the coefficient macro
``voice_post``         state-variable filter, envelope, gains and pan
``mix_accumulator``    32 accumulators in flops and the mix stream
``host_interface``     AXI4-Lite slave, registers, host memory access
``bist_controller``    March sequencer for all macros
``bist_collar``        LFSR data and compare, one per macro
=====================  ============================================================

The parameter ``LANES`` (default 4) sets the number of MAC lanes and the sinc
length T = 4 x LANES. The RTL accepts 3 to 6, and above 4 lanes a second
coefficient macro is added. At 6 lanes a half of the ring is refilled in two
steps (section 7.6). Only 3 and 4 lanes leave slack beyond the one-frame refill
deadline, and LANES is held at 4.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clock ports. The control clock is divided from the core clock
outside the block by the chip's clock generator, and its rising edges coincide
with every other rising edge of the core clock at the block's pins. The clocks
are listed below.

============  ======================  ====================  ==========
Clock         Port                    Period                Modes
============  ======================  ====================  ==========
``core_clk``  ``clk``                 8.51 ns (117.5 MHz)   func, bist
``ctrl_clk``  ``ctrl_clk``            17.02 ns (58.75 MHz)  func, bist
``scan_clk``  ``clk``, ``ctrl_clk``   40 ns (25 MHz)        shift
============  ======================  ====================  ==========

The two functional clocks are synchronous. Paths between them are timed by
static timing analysis over one core period and carry no synchronizer. The
limits on pin skew and duty cycle that this relies on are given in the Voice
array integration notes, section 1.

2.2 Reset synchronizers
-----------------------

Each domain has its own active-low reset pin, ``rst_n`` for the core and
``ctrl_rst_n`` for the control domain. Each pin enters a ``reset_synchronizer``
of three flip-flops in series, clocked by the domain clock and with no
asynchronous clear. The third flip-flop drives the domain reset. Both assertion
and release are therefore synchronous to the domain clock. A pin that is sampled
low at edge n asserts the domain reset from edge n + 2, and a release is delayed
by the same two edges, so the domain reset lasts as many cycles as the pin pulse.
Logic leaves reset from the edge after the release.

The valid outputs of the two AXI ports are held low by the pins themselves, as
the AXI protocol requires of a port in reset (AMBA AXI and ACE Protocol
Specification, section A3.1.2). ``m_axi_arvalid`` is the address register gated
with ``rst_n``, and ``s_axil_bvalid`` and ``s_axil_rvalid`` are the response
registers gated with ``ctrl_rst_n``, so each is low from the pin's fall. No
register samples a pin except its synchronizer. The registers behind the gates
and all other logic run normally in the two edges between the pin and the domain
reset.

The domain reset drives the asynchronous clear of the control registers of its
domain and is timed by recovery and removal checks like a synchronous signal.
Datapath registers have no reset, because no control bit selects them until new
data has been loaded.

Assertion is synchronous to keep the two domains and the macros consistent. An
asynchronously asserted reset reaches the registers at different times through
the reset tree, so a macro's write enable could stay high for one edge after its
address register had already been cleared, and overwrite a word. It could also
clear the run bit and the host request in the control domain while the core was
sampling them. Only the synchronized state of each reset crosses to the other
domain.

The core is held in reset (``core_reset``) while its synchronized reset is low
or ``bist_en`` is high. The BIST controller and collars are reset by the
synchronized ``rst_n`` alone. In ``test_mode`` each synchronizer passes its pin
straight through, so the tester controls reset.

2.3 Minimum reset lengths
-------------------------

Both clocks must run while either reset is low. The minimum lengths are given
below.

==============  ======================  ==================
Reset           Minimum low time        In core cycles
==============  ======================  ==================
``rst_n``       16 ``clk`` cycles       16
``ctrl_rst_n``  8 ``ctrl_clk`` cycles   16
==============  ======================  ==================

The core reset must last long enough for the items in the following table,
counted from the edge that samples ``rst_n`` low.

+------------------------------------------------------------+--------+
| Item cleared by the core reset                             | Cycles |
+============================================================+========+
| synchronizer, pin to domain reset                          | 3      |
+------------------------------------------------------------+--------+
| macro stages, last request through the rising-edge stage,  | 3      |
| the falling-edge register and the capture register         |        |
+------------------------------------------------------------+--------+
| one full slot, so that the reset is seen in every slot     | 4      |
| phase (cache read, refill write, state write-back)         |        |
+------------------------------------------------------------+--------+
| host crossing, seen on a ``ctrl_clk`` edge, waiting access | 4      |
| ended with SLVERR and its request dropped                  |        |
+------------------------------------------------------------+--------+
| total                                                      | 14     |
+------------------------------------------------------------+--------+

All other control state (scheduler, directory, queue, refill master, mix output
register and counters) is cleared by the asynchronous clear in the
first cycle of the domain reset. The minimum of 16 cycles covers the 14 cycles
above with a margin of 2. It is also the reset that the sample memory
controller's port receives, since ``rst_n`` is the ARESETn of the AXI4 read
interface.

The control reset must cover the items below, counted in ``ctrl_clk`` cycles.

+------------------------------------------------------------+--------+
| Item cleared by the control reset                          | Cycles |
+============================================================+========+
| synchronizer, pin to domain reset                          | 3      |
+------------------------------------------------------------+--------+
| AXI4-Lite slave outputs and control registers cleared      | 0      |
+------------------------------------------------------------+--------+
| core side sees the control reset and drops a request not   | 1      |
| yet executed, its acknowledge and a waiting key-on         |        |
+------------------------------------------------------------+--------+
| total                                                      | 4      |
+------------------------------------------------------------+--------+

The minimum of 8 ``ctrl_clk`` cycles doubles this and equals the core minimum in
core cycles, so one reset pulse of 16 core cycles serves both domains.

2.4 Reset of one domain alone
-----------------------------

A core reset alone has the following effects:

* The sweep stops and the slot pipeline is cleared. No state write-back of a
  slot in flight takes place.
* The request queue is emptied and the AXI4 read master goes idle
  (``m_axi_arvalid`` and ``m_axi_rready`` low). The sample memory controller's
  port is reset by the same pin, so no burst is left in flight.
* The mix output register is cleared (``mix_valid`` low) and beats not yet sent
  are discarded. The accumulators carry no reset, but they are cleared before the
  first accumulate of the next sweep (section 4.4), so no sum from before the
  reset reaches the stream. The five event counters read 0.
* Every directory entry is set to valid 0, pending 0 and error 1. Every channel
  is therefore muted until the host keys it on again. The state macros still
  hold fetch addresses that ran ahead of the emptied rings, and a channel that
  resumed from them would play wrong samples.
* Macro contents survive, because no macro is enabled while the core is in
  reset.
* The control registers, including the run bit, are unchanged.
* While the core is in reset, memory-space accesses are answered with SLVERR
  and write nothing, and an access that is waiting in the core when the reset
  arrives is ended with SLVERR. Register accesses are served.

A control reset alone has the following effects:

* The AXI4-Lite slave goes idle. ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low while it
  lasts.
* The control registers return to their defaults, so the run bit is clear.
* A host request not yet executed by the core is dropped, including a key-on
  that is waiting for a refill.
* A sweep that is running completes, with its beats and refills. No new sweep
  starts until the host sets the run bit again.

After both resets the directory is empty and muted, the run bit is clear, and
the host reloads and keys on the channels it needs. Memory contents are
undefined after power-up and after BIST.

3 Modes
=======

The block has three timed modes, set by static pins as listed below.

=========  ==============================================  ===============  ==================
Mode       Static pins                                     Clocks           Purpose
=========  ==============================================  ===============  ==================
func       ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0   ``clk``,         normal operation
                                                           ``ctrl_clk``
bist       ``bist_en`` 1, ``test_mode`` 0, ``scan_en`` 0   ``clk``,         memory BIST at
                                                           ``ctrl_clk``     core speed
shift      ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1,    ``scan_clk`` on  scan shift
           ``ctrl_rst_n`` 1                                both ports
=========  ==============================================  ===============  ==================

``bist_en`` may change only while ``rst_n`` is low. While it is high the
functional units are held in reset and the BIST controller and collars run.
``test_mode`` is also high during scan capture. It forces the macro enables
(``A_MEN`` and ``A_BIST_MEN``) low so that shifting never operates a macro, and
it bypasses both reset synchronizers. It does not stop the refill master or the
ring directory (section 7.7). Uncertainty is 0.26 ns for setup and
0.05 ns for hold in every mode. Paths between ``clk`` and ``ctrl_clk`` carry
100 ps more for pin skew, and half-cycle paths carry 0.43 ns more for a ``clk``
duty cycle of 45% to 55%. These are the limits that the Voice array integration
notes, section 1, place on the chip.

4 Timing of a frame
===================

4.1 Frame timeline
------------------

Edges are numbered from the rising edge S of ``clk`` at which ``frame_strobe``
is sampled high. The strobe starts a sweep if, after edge S, the run bit is
set, the core is not in reset, and no sweep is running (busy low). Sweep cycle 0
then begins at edge S + 2. A strobe that arrives while a sweep runs is ignored
and counted in STROBE_IGNORED. A strobe that arrives with the run bit clear or
during a core reset is ignored and not counted. A strobe during a sweep is
counted whatever the run bit.

Slot k (k = 0 to 511) serves channel k and begins at sweep cycle 4k, which is
its slot cycle 0. Busy is high from sweep cycle 0 through sweep cycle 2,070, the
write-back of slot 511. Every cycle in which busy is low belongs to the host
window. The events of one frame are listed below.

=================================================  ============  ===========
Event                                              Sweep cycle   Edge
=================================================  ============  ===========
strobe sampled                                     none          S
slot 0 read presented (launch cycle)               -1            S + 2
slot 0 reads its state (macro edge)                0             S + 3
slot 511 reads its state                           2,044         S + 2,047
slot 511 right accumulate (its slot cycle 24)      2,068         S + 2,071
beat 0 loaded into the mix output register         2,069         S + 2,072
slot 511 state write-back (macro edge), last busy  2,070         S + 2,073
beat 0 accepted, with ``mix_ready`` high           2,070         S + 2,073
beat 15 accepted, with ``mix_ready`` high          2,085         S + 2,088
next strobe at 48 kHz                              none          S + 2,448
=================================================  ============  ===========

Sweep cycle n lies between edges S + 2 + n and S + 3 + n, and the edge column
gives the edge that ends the cycle of each event. The figures follow from the
pipeline of section 4.2, as derived below.

+--------------------------------------+----------+--------+
| Target                               | Derived  | Limit  |
+======================================+==========+========+
| slot latency, slot cycle 0 to right  | 24       | 28     |
| accumulate                           |          |        |
+--------------------------------------+----------+--------+
| strobe to last beat accepted         | 2,088    | 2,100  |
+--------------------------------------+----------+--------+

The strobe-to-last-beat figure is the sum of 2 cycles from strobe to sweep,
2,044 cycles to the start of slot 511, 25 cycles to the edge that writes its
right accumulate, 1 cycle to load beat 0 and 16 edges for the 16 handshakes. It
leaves 12 cycles of margin, which exceeds the 4 cycles that the slot latency may
still grow. Strobes that are 2,448 cycles apart leave a host window of
2,448 - 2,071 = 377 core cycles a frame. The next strobe is accepted from edge
S + 2,073 on, and the clear before its first accumulate (section 4.4) takes
effect at edge S + 2,098 at the earliest, after the last beat of a full-rate
stream has left.

4.2 Slot pipeline
-----------------

The stages of slot k are listed below by slot cycle. Cycle -1 is cycle 3 of
slot k - 1, or for slot 0 the launch cycle that follows the accepted strobe. A
value held in a transport register stays valid for exactly 4 cycles, and a stage
that needs it longer copies it into its own register.

==========  ===================================================================
Slot cycle  Work
==========  ===================================================================
-1          Channel k is presented to the five state macros and the eight
            cache banks.
0           The wrappers hold the request in their rising-edge stage and load
            it into their falling-edge registers in mid-cycle. The macros
            access at the edge that ends cycle 0. The directory entry is read
            through a two-stage selection and is valid in cycles 2 to 5.
1           Macro read. The outputs are captured at the edge that ends cycle 1
            by registers at the pins with no logic in front.
2           State and cache words valid (cycles 2 to 5). Window start, ready
            test, crossing test, next phase, candidate half and next fetch
            address. The coefficient read of tap group 0 is presented.
2 to 5      Coefficient reads presented, one tap group a cycle, with the
            phase taken from ``state[0]``. Data valid in cycles 5 to 8.
3           Play decision, window word and offset valid (cycles 3 to 6). The
            decoder copies the window words into its own register. The
            request is pushed, its pending bit set and a vacated half's valid
            bit cleared at the edge that ends cycle 3.
4 to 7      Selection and decode of four samples a cycle, tap group g in
            cycle 4 + g.
5 to 11     MAC lanes with two-stage multipliers, lane sum, rounding and
            saturation. The sample y is valid from cycle 12.
12 to 19    State-variable filter.
20 to 22    Envelope, gains and pan.
22          In slot 0 of a sweep only, all accumulators are cleared and the
            unloaded beats of the previous frame are dropped (section 4.4).
22 to 23    Left accumulate. The accumulator is read in cycle 22 and the
            saturated sum written at the edge that ends cycle 23.
23 to 24    Right accumulate, read in cycle 23 and written at the edge that
            ends cycle 24.
24 to 27    New filter and envelope state valid for write-back.
25          Write-back of ``state[0]`` and ``state[1]`` presented. The macros
            write at the edge that ends cycle 26.
==========  ===================================================================

The play decision, the window word and offset, and the fields that the slot's
request and write-back take from slot cycle 2 are held in one register group of
the prefetch cache behind its own clock gate. The gate is enabled in slot
cycle 2 of every slot and in no other cycle, so the group is loaded once a slot,
at edge S + 5 + 4k for slot k, and holds its values through cycle 6.

The next slot reads the same accumulators four cycles after the previous slot
read them, after its sums have been written, so back-to-back slots on one pair
see each other's sums. The queue push and the directory update of a slot fall
between its directory read and its write-back, and take effect before the
channel's next slot one frame later.

The macros are shared between the slots, the refill master and the host by the
slot phase (sweep cycle modulo 4) of the cycle in which a request is presented,
as shown below.

=====  ======================  ================  ================  ================
Phase  ``state[0..1]``         ``state[2..4]``   ``cache[0..7]``   ``coefficient``
=====  ======================  ================  ================  ================
0      none                    none              refill write      slot read
1      write-back of the slot  none              refill write      slot read
       six slots earlier
2      none                    none              refill write      slot read
3      read of the next slot   read of the next  read of the next  slot read
                               slot              slot
=====  ======================  ================  ================  ================

A slot whose channel is idle (section 5) still reads, but writes nothing back.
The host presents state and coefficient accesses only in cycles in which busy is
low, and never in the launch cycle, because slot 0's read is presented there.
The refill master may present a write in every cycle in which no slot read is
presented, including every cycle of the host window except the launch cycle.

4.3 Macro interface
-------------------

Every macro input, functional and BIST, passes through two registers inside the
wrapper. A rising-edge request stage holds the enable, write, read, address,
data and mask, and feeds with no logic between them a falling-edge register
that launches each macro pin. The selection between functional and BIST
requests stands in front of the request stage and follows the static
``bist_en`` pin. The ``A_*`` and ``A_BIST_*`` pins are driven from the same
falling-edge registers. ``A_MEN`` is the enable gated by functional mode and
``test_mode``, ``A_BIST_MEN`` the enable gated by BIST mode and ``test_mode``,
and ``A_BIST_EN`` is ``bist_en`` itself. ``A_DLY`` is tied to 1 and ``A_BM`` is
driven from two bits, one for each 32-bit half. ``A_DOUT`` is captured every
cycle by a rising-edge register with no logic in front.

A request presented by rising-edge logic in cycle n is taken by the request
stage at the edge that ends cycle n, loaded into the falling-edge registers in
the middle of cycle n + 1, and reaches the macro at the edge that ends cycle
n + 1. Its read data is at the wrapper output from cycle n + 3 until the next
read. Every user therefore presents its request one cycle before the macro edge
it needs, as listed below.

============================  ==================  ====================  ===============
User                          Presented           Macro edge, end of    Read data
============================  ==================  ====================  ===============
slot read, state and cache    slot cycle -1       slot cycle 0          slot cycles 2
                                                                        to 5
slot read, coefficient        slot cycles 2 to 5  slot cycles 3 to 6    slot cycles 5
                                                                        to 8
state write-back              slot cycle 25       slot cycle 26         none
refill write                  any cycle without   never slot cycle 0    none
                              a slot read
host access                   host window, not    presented cycle + 1   presented
                              the launch cycle                          cycle + 3
BIST                          from the command    presented cycle + 1   compared in
                              bus                                       presented
                                                                        cycle + 3
============================  ==================  ====================  ===============

Each wrapper keeps its own registers. Synthesis must not merge equal registers
of different wrappers, because one merged register would drive macros across
the die on a half-cycle path. Writes are made with ``A_REN`` low, so a write
leaves the macro output unchanged and the cache words of a slot survive refill
writes that land in slot cycles 1 to 3.

4.4 Mix output
--------------

The 32 accumulators A[0] to A[31] are signed 32-bit flops without reset. Beat p (p = 0 to 15)
carries sat24(A[2p]) in ``mix_data[47:24]`` (left) and sat24(A[2p + 1]) in
``mix_data[23:0]`` (right), and ``mix_last`` is high on beat 15 only.

The beats are loaded one after the other into a 48-bit output register, with
``mix_last``, after the right accumulate of slot 511. The register holds
``mix_data``, ``mix_last`` and ``mix_valid`` until the handshake
(``mix_valid`` and ``mix_ready`` high at an edge), and the next beat is loaded at
that same edge, so the stream runs at one beat a cycle while ``mix_ready`` is
high.

In slot cycle 22 of slot 0 of every sweep, one cycle before the sweep's first
accumulator write, all 32 accumulators are cleared, and the value read for slot
0's left accumulate is taken as 0. Every beat of the previous frame that has not
yet been loaded is dropped at that point. No beat is loaded at the edge that
ends that cycle, even if the output register is free or its beat is being
accepted. The number dropped, 16 minus the beats loaded before that edge, is
added to BEAT_DROPPED one cycle later. The first sweep after a core reset drops
nothing. A beat that is waiting in the output register stays there until it is
accepted. Loading never withdraws a beat, so ``mix_valid`` never falls
without a handshake. The receiver realigns on ``mix_last``. The accumulators are
not cleared as their beats load, because the single clear before the first
accumulate also removes the sums of dropped beats. The same clear precedes every
accumulate and beat load of a sweep, so the lack of a reset cannot be seen at any
port.

5 Slot arithmetic
=================

The computation of a slot is bit-exact. All arithmetic is two's complement
unless a quantity is marked unsigned. sat24(x) clamps to
[-2^23, 2^23 - 1], sat32(x) to [-2^31, 2^31 - 1], and ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity.

For the slot of channel c, s0 to s4 are the five state words and D the directory
entry, all read in slot cycle 0. The slot is idle if s0.active is 0 or D.error
is 1. An idle slot adds nothing to any accumulator, queues no request and writes
nothing back.

Otherwise the window starts at w = s0.pos and covers ring samples w to
w + T - 1 modulo 40. The slot needs half A if one of those samples lies in 0 to
19 and half B if one lies in 20 to 39. It plays if every half that it needs is
valid, and underruns otherwise. At 6 lanes the rule of section 7.6 applies in
its place.

A playing slot computes the following, in this order::

    x[t]   = decoded ring sample (w + t) mod 40            t = 0 .. T-1
    p      = s0.frac[15:9]
    c[t]   = tap t of coefficient phase p
    acc    = sum over t of c[t] * x[t]                     exact
    y      = sat24((acc + 2^14) >>> 15)

    low_n  = sat24(low + ((f * band) >>> 16))
    high   = sat24(y - low_n - ((q * band) >>> 15))
    band_n = sat24(band + ((f * high) >>> 16))
    v      = low_n

    diff    = target - level                               17-bit signed
    level_n = level + ((diff * rate) >>> 16)
    gl      = (level_n * gain_left) >> 16
    gr      = (level_n * gain_right) >> 16
    left    = (v * gl) >>> 16
    right   = (v * gr) >>> 16

    A[2*pair]     = sat32(A[2*pair] + left)                slot cycle 23
    A[2*pair + 1] = sat32(A[2*pair + 1] + right)           slot cycle 24

    sum    = s0.frac + s3.increment
    step   = sum >> 16                                     0 .. 4
    frac_n = sum[15:0]
    pos_n  = (w + step) mod 40

Here low, band and level come from s1, f, q, increment and pair from s3, and
target, rate, gain_left and gain_right from s4. The formats and widths are given
below.

=====================  ==============  ==========================================
Quantity               Format          Note
=====================  ==============  ==========================================
x[t]                   s24             block-floating decode (section 6.3)
c[t]                   s16, Q1.15      coefficient macro
c[t] * x[t]            s40             exact product
acc                    s44 at T = 16   40 + log2(T) bits, no rounding
y                      s24             rounded half up at bit 14, saturated
f                      u0.16           filter frequency coefficient
q                      u1.15           filter damping, 0 to 2
low, band, high, v     s24             saturated after each update
level, target, rate    u0.16           level_n stays between level and target
diff * rate            s33             floor shift, never overshoots the target
gl, gr                 u16             truncating shift
left, right            s24             never larger in magnitude than v
A[i]                   s32             saturating accumulate
increment              u3.16           at most 0x40000 (two octaves up)
sum                    u3.16           frac plus increment, 19 bits
=====================  ==============  ==========================================

The accumulators are added in channel order 0 to 511 with saturation at each
step, so their result is fully defined even where a sum saturates.

An underrunning slot computes no sample and adds nothing. It writes back frac,
pos, low, band and level unchanged and counts one UNDERRUN. The prefetch rules
of section 7 then run with pos_n = w.

The write-back that lands at the end of slot cycle 26 stores ``state[0]`` as
{active = 1, reserved bits as read, fetch_n, pos_n, frac_n} and ``state[1]`` as
{level_n, band_n, low_n}, or the values read in slot cycle 0 on an underrun.

6 Memories
==========

6.1 Macros
----------

The fourteen macros are listed below. A slot addresses every state and cache
macro with its channel number.

====================  ============  ==============================================
Macros                Written by    Contents
====================  ============  ==============================================
``state[0..1]``       slot, host    phase, ring position, fetch address, active,
                                    filter state, envelope level
``state[2..4]``       host          loop bounds, increment, mix pair, filter and
                                    envelope coefficients, gains
``cache[0..7]``       refill        bank b holds word b of every channel's ring
``coefficient[0]``    host          four 16-bit taps a word
====================  ============  ==============================================

With LANES above 4, ``coefficient[1]`` is added at the same addresses and holds
the fifth and later taps of each group (section 6.4).

6.2 State words
---------------

The layout of ``state[0]`` is given below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
15:0     frac        phase fraction, u0.16
21:16    pos         ring position of the window start, 0 to 39
31:22    reserved    kept as written
58:32    fetch       next block to fetch, byte address bits 31:5
62:59    reserved    kept as written
63       active      channel keyed on
=======  ==========  ==========================================================

The layout of ``state[1]`` is given below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
23:0     low         filter low-pass state, s24
47:24    band        filter band-pass state, s24
63:48    level       envelope level, u0.16
=======  ==========  ==========================================================

The layout of ``state[2]`` is given below. Only bits 31:5 of each bound are used.
A loop is therefore a whole number of 32-byte blocks of 20 samples.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
31:0     loop_start  byte address of the first byte, bits 4:0 zero
63:32    loop_end    byte address of the last byte, bits 4:0 all ones
=======  ==========  ==========================================================

The layout of ``state[3]`` is given below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
18:0     increment   pitch increment, u3.16, at most 0x40000
23:19    reserved    unused
27:24    pair        mix pair, 0 to 15
31:28    reserved    unused
47:32    f           filter frequency coefficient, u0.16
63:48    q           filter damping, u1.15
=======  ==========  ==========================================================

The layout of ``state[4]`` is given below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
15:0     target      envelope target level, u0.16
31:16    rate        envelope rate, u0.16
47:32    gain_left   left gain, u0.16
63:48    gain_right  right gain, u0.16
=======  ==========  ==========================================================

6.3 Sample words and the ring
-----------------------------

Samples are stored in 64-bit block-floating words, four words to a 32-byte
block, with word j of a block at byte 8j in little-endian order. The word layout
is given below.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
11:0       m0          mantissa of sample 0, s12
23:12      m1          mantissa of sample 1, s12
35:24      m2          mantissa of sample 2, s12
47:36      m3          mantissa of sample 3, s12
59:48      m4          mantissa of sample 4, s12
63:60      e           shared exponent, 0 to 15
=========  ==========  ========================================================

Sample i decodes to sign_extend_24(m_i) << min(e, 12), so exponents 13 to 15
act as 12. Each channel's ring holds 8 words, so 40 samples. Cache bank b holds
ring word b, and ring sample n is mantissa n mod 5 of word n / 5 (integer
division). Half A is words 0 to 3 (ring samples 0 to 19) in banks 0 to 3, and
half B is words 4 to 7 (ring samples 20 to 39) in banks 4 to 7. Each half holds
exactly one block.

6.4 Coefficients
----------------

``coefficient[0]`` is addressed by {p[6:0], g[1:0]}, with p the phase and g the
tap group. With LANES = L, group g holds taps Lg to Lg + L - 1, and bits
16t + 15 to 16t hold tap Lg + t as s16 in Q1.15, so at 4 lanes a word holds
taps 4g to 4g + 3. For L above 4, taps Lg + 4 to Lg + L - 1 sit in
``coefficient[1]`` at the same address, tap Lg + t in bits 16(t - 4) + 15 to
16(t - 4).

7 Prefetch protocol
===================

7.1 Ring directory
------------------

The ring directory holds five flops for each channel (2,560 in all): valid_a,
valid_b, pending_a, pending_b and error. At 6 lanes it holds two more, early_a
and early_b (section 7.6). A half is valid when its bank words
hold the samples that the channel will play next, and pending when its refill
has been queued and not yet completed. There is no generation bit. A key-on
waits while either pending bit of its channel is set, and the sample memory
controller's port is reset with the block, so a returning burst always belongs
to the channel's current key-on.

7.2 Requests
------------

A slot that plays or underruns (not an idle slot) queues at most one request.
A played slot vacates half A if w is at most 19 and pos_n is 20 or more, and
half B if w is 20 or more and pos_n is below w (a wrap past 39). The valid bit of
a vacated half is cleared in that slot whether or not a request can be queued.
The slot then chooses a candidate half by the following priority:

1. the vacated half, if any
2. else the half that contains w, if it is invalid and not pending
3. else the other half, if it is invalid and not pending
4. else, at 6 lanes only, an early refill of the half that contains pos_n
   (section 7.6)

A vacated half is never pending, because it was valid. Rules 2 and 3 start a
channel after its key-on and resume it after a refused request.

If there is a candidate and the queue has room, the slot pushes
{channel, half, s0.fetch}, sets the pending bit of that half and advances the
fetch address::

    fetch_n = (s0.fetch == loop_end[31:5]) ? loop_start[31:5] : s0.fetch + 1

The addition wraps at 27 bits. An early refill leaves fetch_n = s0.fetch. If the queue is full, nothing is pushed, the
pending bit stays clear, fetch_n = s0.fetch, and QUEUE_FULL counts one. A later
slot of the channel finds the half invalid and not pending and retries it. A
slot with no candidate also leaves fetch_n = s0.fetch.

Slot updates of the directory are made bit by bit (clear the valid bit of a
vacated half, set the pending bit of a queued half). They never overwrite a bit
that the refill master changes in the same cycle.

7.3 Queue and refill master
---------------------------

The request queue has 16 entries of {channel[8:0], half, block[26:0]}, and at
6 lanes an early bit. An entry
lives from the slot's push to the second write of its burst, and is marked
issued when the address register takes it. The queue counts as full when 16 entries
are queued or issued, so at most 16 bursts are outstanding. A slot judges the
queue from its count at the start of slot cycle 3, and an entry freed by a
second write in that cycle is taken only by a later slot. The refill master
issues the requests in queue order as INCR bursts of two 16-byte beats
(``m_axi_araddr`` = {block, 5'b0}, ``m_axi_arlen`` 1, ``m_axi_arsize`` 4), all
with one ID, so the beats return in order and each belongs to the oldest issued
entry. The refill master sets ``m_axi_arvalid`` for a request at the edge after
its push, or at the edge at which the address before it is accepted if that is
later.

A beat is taken into a one-beat register. ``m_axi_rready`` is a register that is
high when the beat register will be empty after the edge, so a beat is accepted
at most every second cycle, which covers the two beats of one request a slot.
The beat is presented to its banks in the first cycle after acceptance in which
no slot read is presented, so ``m_axi_rready`` also stays low while a waiting
beat is held in slot cycle 3 of slots 0 to 510. Beat b (0 or 1) of a request
for half h (0 for A, 1 for B) writes ``m_axi_rdata[63:0]`` into
``cache[4h + 2b]`` and ``m_axi_rdata[127:64]`` into ``cache[4h + 2b + 1]`` at
the channel's address. An early refill leaves out the write of
``cache[4h + 3]``. No refill write lands at the end of a slot cycle 0, the read
edge of the banks.

The RRESP of beat 0 is kept in one flop, and nothing changes in the directory at
the first write. The outcome of the half is registered so that it lands on the
same edge as the second write. The pending bit of the half is cleared there. If
both beats returned RRESP OKAY the valid bit is set and the early bit cleared, or
for an early refill the early bit is set. Otherwise the channel's
error bit is set, which mutes the channel until its next key-on, and
REFILL_ERROR counts one a cycle later. ``m_axi_rlast`` is not checked. A slot
that reads the directory in the cycle of a refill update sees the old value.

A slot that read error 0 still makes its request if a refill error lands before
its update. The channel is then muted with a request pending, and a key-on
waits for that request to complete.

7.4 Key-on and key-off
----------------------

A key-on is a host write to the high half of ``state[0]`` with bit 31 of the
data set. It waits, without a write response, while pending_a or pending_b of
the channel is set. It then writes ``state[0]`` = {data, 32'h0} (so pos and frac
are 0) and ``state[1]`` = 0, and sets the directory entry to valid 0, pending 0,
early 0 and error 0. The directory clear lands on the same edge as the state writes. A
key-off is the same write with bit 31 clear. It writes the high half of
``state[0]`` only and leaves the directory unchanged, so refills that are
outstanding complete into it and a later key-on waits for them. No other host
write changes the directory.

The check of the pending bits is split over two cycles. The flag of the
addressed channel within each group of 16 channels is registered first, and the
group is chosen in the next cycle. The channel comes from the host's address
register, which is stable for a ``ctrl_clk`` cycle before the access is taken.
Pending bits are set only by slots, and only while busy is high, whereas a
key-on is presented only while busy is low. A flag that is a cycle or two old
can therefore delay a key-on but never release it early.

Requests are pushed only during a sweep and key-ons execute only in the host
window, so in the window the pending bits of a channel can only fall. A key-on
therefore completes in the first host window in which its channel has no refill
outstanding. Slots may queue new requests for the channel in the sweeps between.
A half is requested at most once per 20 samples of travel, or twice in the two
slots after a key-on, so with every refill back within the deadline of
section 7.5 a key-on waits at most a few host windows. This bound is an argument
and has not been model-checked.

7.5 Refill deadline
-------------------

A request pushed in slot k of frame n must have both beats written before slot
k of frame n + 1, 2,448 cycles later at 48 kHz. A later refill makes the channel
underrun. The first request after a key-on needs exactly this deadline, because
the window starts at 0 in half A. Crossing requests at 4 lanes have one frame
more (section 7.6).

The queue limits the rate at which the memory can be asked. With 16 requests in
flight and a mean latency of L cycles from the read address handshake to the
second beat, at most 16 bursts are served every L cycles. In the peak functional
case every channel steps by 4 samples a frame, so each vacates a half every
5 frames, about 102 bursts a frame on average. If every channel crosses in the
same frame, 512 requests meet in one sweep. At 4 lanes a request refused in that
frame is retried one frame later and still meets its need, so two sweeps of
2,048 cycles must serve 512 bursts, which holds for L up to about 130 cycles
(estimate).

An entry lives from its push to the second bank write of its burst. With
``m_axi_arready`` always high, the address handshake comes 2 edges after the
push (section 7.3). The memory offers the second beat L cycles after the
handshake and the first beat two cycles earlier. A beat is written at the second
edge after it is taken, so an entry lives L + 4 cycles, and one more when a slot
read or ``m_axi_rready`` holds a beat back. A sweep pushes at most one request
every 4 cycles, and a push still counts an entry that retires at its own edge,
so the 16 entries never fill while each lives at most 63 cycles. The queue
therefore never refuses a request for L up to 58 cycles. At L = 59 a beat is
held back and entries live 64 cycles. The sample memory controller's side of
this is stated in the Voice array integration notes, section 3.

7.6 Lane range
--------------

The lane range follows from the 64-byte ring. A window starting at w covers ring
samples w to w + T - 1. Half A is vacated by the slot whose new position reaches
20, which leaves w between 20 and 23 in the channel's next slot and at most
19 + 4j in its j-th slot after the vacating one, at a step of at most 4. The
refilled half A holds the 20 samples that follow half B, which the window counts
as 40 to 59, so it is first needed when w + T - 1 reaches 40, from w = 41 - T.
Half B behaves the same way after the wrap. The resulting slack is listed below.

=====  ==  ================  ====================  ==========================
LANES  T   New half needed   First slot that can   Slack beyond the one-frame
           from w            need it               deadline
=====  ==  ================  ====================  ==========================
3      12  29                third                 two frames
4      16  25                second                one frame
5      20  21                first                 none
6      24  17                before the crossing   none (early refill)
=====  ==  ================  ====================  ==========================

At 6 lanes a window whose start r = w - 20h within its half h lies at 17 to 19
spans three blocks. It needs samples r to 19 of half h, all of the other half,
and the first r - 16 samples of the block that follows the other half's. Those
belong in the first word of half h, whose last word ``cache[4h + 3]`` still holds
samples 15 to 19 of its own block. Half h is therefore refilled twice with the
same block:

1. An early refill is queued by a slot whose pos_n lies at 17 to 19 within
   half h if no rule of section 7.2 gives a candidate, valid_h is set, early_h
   and pending_h are clear, and the other half is valid or pending. It requests
   s0.fetch and writes ``cache[4h]`` to ``cache[4h + 2]`` only. Its completion
   sets early_h and leaves valid_h set.
2. The slot that vacates half h queues the full refill of section 7.2, which
   requests the same block, writes all four words and advances the fetch
   address. Its completion sets valid_h and clears early_h.

With the other half o and e = r + T - 1, a slot at 6 lanes plays if valid_h is
set, valid_o is set or early_o is set with e at most 34, and early_h is set
where e is 40 or more. It underruns otherwise. A window at 17 to 19 always needs
its early refill, so half h is never vacated while that refill is pending. The
early refill is needed in the slot after its request, which is the one-frame
deadline of section 7.5. The full refill is needed once the window in the next
half reaches e = 35, at least 12 samples later. A position that steps from 16
to 20 skips the early refill, and its full refill then has the one-frame
deadline. A channel at 6 lanes makes up to two requests for every 20 samples.

At 5 lanes every refill is needed one frame after its request, so a request that
a full queue refuses, or a burst that returns late, makes the channel underrun.
The same holds at 6 lanes for the early refill. At 3 and 4 lanes a crossing
refill has at least one frame of slack, which absorbs one refused request. LANES
is therefore held to 3 and 4. The testbench and the reference model are also
built at 3, 5 and 6 lanes, where the short runs pass.

7.7 Refills while test_mode is high
-----------------------------------

``test_mode`` acts on the macros only. It holds ``A_MEN`` and ``A_BIST_MEN``
low at every macro pin, while the refill master, the request queue and the ring
directory keep running. A burst whose beats arrive while ``test_mode`` is high
therefore completes as in section 7.3. Its queue entry is retired, the pending
bit of its half is cleared, and the valid bit is set if both beats returned
RRESP OKAY. Its bank writes are lost, because a bank write takes effect only if
``test_mode`` is low at its macro edge, the edge that ends the cycle after the
write is presented. If ``test_mode`` changes between the two writes of a burst,
the words of one beat are written and those of the other are lost, and the
directory is updated in the same way.

A half completed in this way is valid but holds the block that it held before
the refill, normally the one 40 samples earlier. When sweeps resume, the
channel plays those samples with no underrun, no REFILL_ERROR count and no
error bit. The half is written normally by its next refill, after the window
has vacated it again, or after the channel's next key-on.

The following rules therefore hold for a chip that raises ``test_mode`` with
the core out of reset:

1. Every directory bit, queue entry and counter follows the refills as in
   functional mode, and every cache word keeps the value it had when
   ``test_mode`` rose.
2. For correct samples afterwards, ``test_mode`` must be raised only with no
   refill outstanding, that is with the run bit clear, the last sweep ended
   and every burst returned. Otherwise each playing channel must be keyed on
   again, or the core reset, after ``test_mode`` falls and before the run bit
   is set.
3. A sweep that runs while ``test_mode`` is high reads no macro, and its
   outcome is not specified.

Scan shift changes every flop, so a core reset follows it in any case. The
testbench run ``test=test_mode`` holds one burst at the memory, raises
``test_mode``, lets the burst land and then checks that the channel plays the
words that its half held before, and that a key-on of the channel is not held.

8 Prefetch protocol model
=========================

8.1 Models
----------

The prefetch protocol is checked by two Murphi models, run with rumur by
``make model`` outside CI. Both are sized at the smallest case in which requests
collide: two channels, a queue of two entries (so two requests outstanding),
RRESP OKAY or error, key-on, and a core reset at any time, with T = 16
(LANES = 4). Both follow the RTL as built, with the wrappers' request stage of
section 4.3.

The message model (``refill_messages``) takes atomic steps. Its agents are the
slot of each channel, the queue with its head copy, the refill master with its
address register and beat register, the request stage of the cache banks, an
in-order single-ID memory, the host (key-on, key-off, one access at a time), the
frame (slots request only in the sweep, the host writes only in the window) and
the core reset. A beat is presented to the banks, which frees the beat register,
and lands one step later. The outcome of a half lands with its second write,
and the head copy skips the retiring entry in the same step. A beat that arrives
with no issued request is an error. Ring positions are exact (0 to 39, steps of
0 to 4), and the channel loops over 4 blocks.

The pipeline model (``slot_pipeline``) fires one rule per core cycle, reads
start-of-cycle values and writes at the closing edge. It holds the scheduler
with its launch cycle, the slot pipeline registers, the directory, the cache
banks and their output register, the state macros, the request stage of both
kinds of wrapper, the queue with its head copy and retire bypass, the address
register, the beat register with ``m_axi_rready``, the registered outcome of a
refill, the memory, and the host engine with its registered key-on check. A
request presented in cycle n lands at the edge that ends cycle n + 1. Slot reads
are presented in slot cycle -1, the write-back in slot cycle 25, refill writes
in any cycle without a slot read, and key-ons in a window cycle that is not the
launch cycle. The directory is sampled in slot cycle 0 and updated by the slot
at the edge that ends slot cycle 3, bit by bit with the refill and key-on
updates as the flops merge them.

The properties below are checked in both models.

+-----------+----------------------------------------------------------------------+
| Kind      | Property                                                             |
+===========+======================================================================+
| ownership | A half is never valid and pending. Pending is set exactly while one  |
|           | request for the half is queued. A refill always lands in a pending,  |
|           | invalid half, and a vacated half is never pending. In the pipeline   |
|           | model no state macro takes two requests in one cycle and no refill   |
|           | write is presented with a slot read.                                 |
+-----------+----------------------------------------------------------------------+
| data      | A valid half holds the right block of the current key-on, written    |
|           | and answered OKAY. The window never reads a word never written, an   |
|           | error response, data of an earlier key-on or the wrong block.        |
+-----------+----------------------------------------------------------------------+
| order     | Each push requests the block that the half must hold next. Beats     |
|           | arrive in order and are written for the oldest request, which the    |
|           | head copy holds. The memory, the address register and the beat and   |
|           | write stages together hold exactly the issued requests. In the       |
|           | pipeline model a slot never reads a stale position and a key-on      |
|           | never lands inside a slot of its channel.                            |
+-----------+----------------------------------------------------------------------+
| deadlock  | No stuck state. Every refill and key-on can complete, and every      |
|           | playing channel can leave an underrun (AG EF, on twin states in      |
|           | which the host, resets and error responses have stopped).            |
+-----------+----------------------------------------------------------------------+

Covers confirm that the colliding cases are reached, among them a vacated half,
a request refused by a full queue, a refill that ends in an error, a key-on held
by a pending refill, a refill that completes in the cycle of a slot update or
between a slot read and its update, a beat taken while the head copy bypasses a
retiring entry, a key-on presented in the cycle before the launch and one that
lands in the launch cycle. Every cover was reached in the runs listed below,
each with two threads and the options of ``make model``.

===================  ==========  ============  ======
Model                States      Rules fired   Time
===================  ==========  ============  ======
``refill_messages``  3,314,956   23,317,533    257 s
``slot_pipeline``    1,529,602   7,598,470     144 s
===================  ==========  ============  ======

Both models pass on the RTL as built, and neither found a counterexample in it.

8.2 Decisions
-------------

The models fixed the following rules, which sections 7.2 to 7.4 state:

1. A queue entry lives from the push to the second write, and full counts
   queued and issued entries together.
2. Queue full is judged from the count at the start of the request cycle, with
   no bypass of an entry freed in that cycle.
3. The slot makes its request at the edge that ends slot cycle 3, from the
   entry read in slot cycle 0.
4. A refill update and a slot update of one entry in one cycle touch different
   bits, and both are applied.
5. The RRESP of beat 0 is kept, and the outcome of the half is decided at the
   second write. Nothing changes at the first write.
6. A slot that read error 0 still requests, and a key-on waits for that
   request.
7. Refill writes are plain writes (``A_REN`` low), which leave the bank output in
   place for the decoder.
8. The key-on check uses directory flops, and the key-on's directory clear lands
   with its state write. A key-on may land in the last window cycle before
   slot 0 reads.
9. ``m_axi_rready`` is a register, high when the beat register will be empty
   after the edge, so a beat is taken at most every second cycle and the
   banks' request stage is empty whenever a beat is presented.
10. A core reset clears the queue, the beat register and the refill master
    together with the memory port, and cancels a waiting key-on.
11. After a key-off, outstanding refills complete into the directory.
12. A refill write is never presented in slot cycle -1, in which the slot read
    is presented, so no write lands on a read edge. The outcome of a half is
    registered so that it lands on the edge of the second write, not at its
    presentation.
13. The head copy of the queue takes the entry that is oldest after its edge,
    bypassing an entry that retires in the same cycle. Without the bypass the
    next burst's first beat is written for the retired request.
14. The key-on check uses pending flags two cycles old. It is safe because
    pending bits are set only by slots while busy is high, and a key-on is
    presented only while busy and the launch are low, 23 cycles or more after
    the sweep's last request.

8.3 Limits
----------

Both models use 2 channels and 2 queue entries instead of 512 and 16, and T = 16
only. Sample data is replaced by block numbers, and loop bounds are not
modelled. Memory latency is unbounded, so the refill deadline and the underrun
count are not checked. Host writes other than key-on and key-off, the control
reset and the counters are not modelled. A core reset is one step, and writes
already in a wrapper's request stage are dropped with the cache contents,
because the reset leaves every half invalid. Liveness is "can always reach",
not "eventually on every fair path".

The pipeline model also reduces the ring position to four zones (0 to 4, 5 to
19, 20 to 24 and 25 to 39), merges sweep cycles 8 to 24, which hold no slot
event, and has a frame of two slots. It leaves out key-off and host reads. It
holds ``m_axi_arready`` high, because an address stall only delays its burst,
which the unbounded response delay already covers. The host takes a key-on from
the sweep's tail on, because one taken earlier waits with its check refreshed
every cycle. Its first version, without these two cuts and without dropping the
contents of invalid halves, ran past five minutes.

The message model checks the key-on against the present pending flags and loads
the head copy in the step that pushes into an empty queue. The age of the check
and the one-cycle copy are checked in the pipeline model.

8.4 Counterexamples and testbench cases
---------------------------------------

Bugs planted in copies of the models before the request stage was added gave
the counterexamples below. Each shows a rule that the RTL must keep and was
turned into a testbench case. The runs that cover them are listed.

+-----+--------------------------------------+-----------------------------------------------+
| Id  | Planted bug, checker failure         | Testbench run that covers it                  |
+=====+======================================+===============================================+
| M1  | key-on not held while pending,       | ``test=host``: key-off and key-on of one      |
|     | pending cleared with a request       | channel with a refill pending at a slow       |
|     | still queued (35 states)             | memory                                        |
+-----+--------------------------------------+-----------------------------------------------+
| M2  | valid set on an error response       | ``test=errors``: SLVERR on beat 1 of one      |
|     | (447 states)                         | channel, DECERR on beat 0 of another          |
+-----+--------------------------------------+-----------------------------------------------+
| M3  | other half dropped from the          | ``test=workload`` and ``test=host``, playback |
|     | candidate order, underrun for ever   | after key-on checked against the reference    |
|     | (3,170 states)                       | model                                         |
+-----+--------------------------------------+-----------------------------------------------+
| M4  | memory port not reset with the       | ``test=reset_alone``: core reset with bursts  |
|     | block (28 states)                    | outstanding, memory model reset with          |
|     |                                      | ``rst_n``                                     |
+-----+--------------------------------------+-----------------------------------------------+
| P1  | slot writes back its whole entry     | ``test=errors``: refills landing in slot      |
|     | and loses a refill's valid bit       | cycles 1 to 3 of their channel                |
|     | (3,303 states)                       |                                               |
+-----+--------------------------------------+-----------------------------------------------+
| P2  | pending cleared at the first write   | not yet covered by a dedicated run            |
|     | (257 states)                         |                                               |
+-----+--------------------------------------+-----------------------------------------------+
| P3  | refill write landing in slot cycle 0 | not yet covered by a dedicated run            |
|     | (7,929 states)                       |                                               |
+-----+--------------------------------------+-----------------------------------------------+
| P4  | M1 at cycle level (3,260 states)     | as M1                                         |
+-----+--------------------------------------+-----------------------------------------------+
| P5  | busy ending before the last          | ``test=host``: key-ons posted while slot      |
|     | write-back (941 states)              | 511's write-back is due                       |
+-----+--------------------------------------+-----------------------------------------------+

The models of the RTL as built found no counterexample. The bugs below are
kept as patches in ``tests/cases/`` (``model_*.patch``), and ``make test-model``
applies each to a copy of its model and requires a violation. The rules they
break are those of the request stage. The state counts at the failure vary a
little from run to run with two threads.

+-----+--------------------------------------+-----------------------------------------------+
| Id  | Planted bug, checker failure         | Testbench run that exercises the rule         |
+=====+======================================+===============================================+
| R1  | head copy without the retire bypass: | ``test=workload``, ``test=channels``: beats   |
|     | beat written for another request     | of queued bursts offered back to back, data   |
|     | than the oldest (491 states,         | checked against the reference model           |
|     | pipeline)                            |                                               |
+-----+--------------------------------------+-----------------------------------------------+
| R2  | refill write not held in slot cycle  | every run with refills during a sweep         |
|     | -1: refill write presented with a    | (``test=errors`` lands refills in slot cycles |
|     | slot read (301 states, pipeline)     | 1 to 3 of their channel)                      |
+-----+--------------------------------------+-----------------------------------------------+
| R3  | key-on presented in the launch       | ``test=host``: key-ons posted around the      |
|     | cycle: two requests presented to one | sweep's end and start                         |
|     | state macro (28 states, pipeline)    |                                               |
+-----+--------------------------------------+-----------------------------------------------+
| R4  | key-on issued without its pending    | as M1                                         |
|     | check: pending not matched by one    |                                               |
|     | queued request (5,901 states,        |                                               |
|     | pipeline)                            |                                               |
+-----+--------------------------------------+-----------------------------------------------+
| R5  | head copy reloaded a step after the  | as R1                                         |
|     | retire: beat presented for another   |                                               |
|     | request than the oldest (550 states, |                                               |
|     | messages)                            |                                               |
+-----+--------------------------------------+-----------------------------------------------+
| R6  | key-on not held by a pending half    | as M1                                         |
|     | (95 states, messages)                |                                               |
+-----+--------------------------------------+-----------------------------------------------+

The full queue of the pipeline model's cover is driven in ``test=channels``
(read addresses stalled, a full queue and one error response for every
channel) and in the second half of ``test=workload``, which keys on all 512
channels with the run bit clear and then sets it.

9 Floorplan
===========

9.1 Size and outline
--------------------

The outline was derived once, at RTL freeze, from the synthesized content at
52% utilization and an aspect ratio of 1.6 to 1. The first synthesis at four
lanes replaced the planned 32,000 instances and 8,000 flops with the figures
below. The counts at 3 to 6 lanes are recorded in run r01 (First synthesis and
placement). Every setting exceeds the plan by more than 1.5 times, and LANES
stays 4.

==========================  =======================  ===================================
Quantity                    Value                    Basis
==========================  =======================  ===================================
standard cells              52,407                   synthesis of commit 30ded86, ABC
                                                     buffers excluded
flops                       10,724                   same synthesis
cell area                   1.138 mm2                floorplan report, scan flops and
                                                     tie cells included
macro area                  2.101 mm2                14 x 784.48 x 191.34 um
core outline                3,157.44 x 1,976.94 um   (1.138 + 2.101) / 0.52 at 1.60:1
die outline                 3,177.60 x 1,999.62 um   margins of 10.08 and 11.34 um
utilization                 51.9% at floorplan       runs r03 to r07
==========================  =======================  ===================================

The core was sized as the content divided by 0.52 at 1.6 to 1, which exceeds
the macro stack both ways, and its sides were rounded up to the site (0.48 um)
and the row (3.78 um). The outline, macro
places, strap offset and supply taps that followed are frozen with the RTL and
listed in section 9.5, and the flow builds from those figures. A netlist that
takes more than 55% of the frozen core stops the floorplan, and the outline is
not resized. The die's lower left corner is the origin of every coordinate in
this section and the next.

9.2 Macro placement
-------------------

The macros are placed horizontally in three pair rows. In each pair row the
north macro is unflipped (R0, pins facing south) and the south macro is mirrored
(MX, pins facing north), so both pin edges face one west-to-east channel between
them. The exception is ``coefficient[0]``, which takes the north place of the
east column and is mirrored so that its pins face north into the compute area.
The channels run the full width, so the buses cross the macro columns inside
them. The placement is frozen with the RTL and given in section 9.5.

Half A arrives and leaves on the north channel and half B on the middle one, so
a refill burst goes to one channel and each channel carries 256 read bits east to
the compute area. Metal2 and Metal4 are blocked over the macros, so a net
between two channels must pass beside a pair row. The west and centre columns
stand 140 um apart for such nets, and the vertical channel between the centre
and east columns is 333 um wide.

9.3 Channels and strips
-----------------------

Each channel is sized from the bits that cross it at its busiest point, at no
more than 60% of the Metal3 and Metal5 tracks (both at a pitch of 0.42 um), plus
the two macro keep-outs. The vertical channel is sized the same way on Metal2
and Metal4 (pitch 0.48 um). The grid's Metal5 bands and macro straps keep
out of the channels, but its rail straps take three of the nine Metal5 tracks
of every cell row, the channels' rows included, and each channel still holds
1.39 times the tracks that its bits need (section 10.1). The height that the outline leaves
beyond the macro stack widens the three horizontal channels alike, and the
width that it leaves beyond the columns and strips goes to the vertical channel.
The widths are given below.

=============  ==============  ===============  ========
Channel        Bits crossing   Width from bits  Width
               (estimate)
=============  ==============  ===============  ========
north          290             121.5 um         243.1 um
middle         290             121.5 um         243.1 um
south          460             181.0 um         302.6 um
vertical       250             120.0 um         333.4 um
=============  ==============  ===============  ========

The logic is placed in regions by unit during the first global placement, as
listed below in um from the core origin (10.08, 11.34). A unit's region holds
its registers and the logic in their fan-in. The decoder and refill regions
stay fixed during the timing-driven placement that follows, which otherwise
draws the decoder into the middle channel and half A's read data across the
north pair row (run r05, Column gap and placement regions).

==============  ========================================  ===================================
Region          Units                                     Box (x0, y0, x1, y1 in um)
==============  ========================================  ===================================
refill          request queue, AXI4 read master           0, 190, 218, 1,140 (west strip)
decoder         sample decoder                            2,273, 975, 2,873, 1,275
directory       ring directory                            2,050, 1,290, 3,057, 1,895
mix             mix accumulators and output               2,273, 200, 3,147, 490
==============  ========================================  ===================================

The interpolator and voice post are placed freely and stand in the east column
and the south channel.

9.4 Macro capture and launch
----------------------------

Every macro output is captured within about 100 um of its pin with no logic in
front, because the read takes about 6.48 ns of the 8.51 ns period at the slow
corner, which leaves about 1.1 ns of slack with OCV. The macros' input hold
times reach 1.0 ns at the slow corner. Every macro input is therefore launched
from a falling-edge register next to its pin, which gives half a period of hold
margin with no delay cells. At the duty-cycle limit half a period shrinks from
4.26 ns to 3.83 ns. These figures are estimates from the macro model.

The half-cycle path into the falling-edge registers starts at the wrapper's own
request stage, so it stays local to the macro. Before the stage was added these
paths started in unit logic, crossed the die and failed placed timing by up to
0.909 ns (run r02). With the request stage placed timing met with ideal clocks
(run r03).

The read and falling-edge input registers of each macro are placed by the flow
in a strip along its pin edge, before the scan chains are stitched, and are held
there through the timing-driven placement. Each register stands in line with
the pins that it serves, in three rows of read registers next to the halo and
three rows of input registers behind them. Left to the placer, read registers
were drawn up to 1.6 mm towards their loads (run r12), and their nets were the
worst capacitance faults after routing (502 fF in run r15). The request
registers are not held. Held at the macro as well, they moved the select
logic's long wires into a full-cycle path, which missed placed timing by
3.5 ns (run r17).

The clock tree builder alone clocked the macros about 0.7 ns after the
registers that take their read data (runs r04 and r06), which the read cannot
spare. The tree of section 9.6 therefore holds each macro's clock pins to at
most 0.10 ns after the earliest of those registers, which leaves the read about
1.0 ns of slack at the slow corner. A macro clock pin that is still later after
the balance is moved up its branch, one buffer at a time, until it is not.

9.5 RTL freeze
--------------

The RTL is frozen at commit 30ded86, with the outline, macro places, strap
offset and supply taps below. They are held as limits of the specification from
then on, and a later RTL change needs a reason from a report, a review finding
or a failing test. The flow places from these figures, and the floorplan check
compares the placed database and the flow settings with them to the database
unit (1 nm). The die and core outlines are listed below in um.

=======  ===============  ========================
Outline  Lower left       Upper right
=======  ===============  ========================
die      0.00, 0.00       3,177.60, 1,999.62
core     10.08, 11.34     3,167.52, 1,988.28
=======  ===============  ========================

The die area is 6,353,992.5 um2. The macros are placed at the boxes and
orientations below, in um. Each box is 784.48 by 191.34 um.

====================  ==================  ==================  ===========
Macro                 Lower left          Upper right         Orientation
====================  ==================  ==================  ===========
``cache[0]``          240.90, 1,795.50    1,025.38, 1,986.84  R0
``cache[1]``          240.90, 1,364.58    1,025.38, 1,555.92  MX
``cache[2]``          1,165.38, 1,795.50  1,949.86, 1,986.84  R0
``cache[3]``          1,165.38, 1,364.58  1,949.86, 1,555.92  MX
``cache[4]``          240.90, 1,152.90    1,025.38, 1,344.24  R0
``cache[5]``          240.90, 718.20      1,025.38, 909.54    MX
``cache[6]``          1,165.38, 1,152.90  1,949.86, 1,344.24  R0
``cache[7]``          1,165.38, 718.20    1,949.86, 909.54    MX
``state[0]``          240.90, 506.52      1,025.38, 697.86    R0
``state[1]``          240.90, 11.34       1,025.38, 202.68    MX
``state[2]``          1,165.38, 506.52    1,949.86, 697.86    R0
``state[3]``          1,165.38, 11.34     1,949.86, 202.68    MX
``coefficient[0]``    2,283.30, 506.52    3,067.78, 697.86    MX
``state[4]``          2,283.30, 11.34     3,067.78, 202.68    MX
====================  ==================  ==================  ===========

The TopMetal1 straps are placed from the offset below, measured from the core's
west edge to the centre of the first VDD strap (x = 92.52 um). It was chosen
as (core width - 75 um) modulo the 100 um pitch, so that the east strip beside
the coefficient and state macros holds a strap of each rail.

=========================  ==========
Grid anchor                Value
=========================  ==========
TopMetal1 strap offset     82.44 um
=========================  ==========

The supply taps are block pins on TopMetal1, 10 um wide and 10 um deep at the
die edge, where the chip's TopMetal2 mesh lands. Each lies on the TopMetal1
strap of its rail that was nearest the middle of its fifth of the edge when the
outline was frozen. Their positions are given below in um.

=====  ======  ===========  =====================  =====================
Rail   Edge    Layer        x                      y
=====  ======  ===========  =====================  =====================
VDD    north   TopMetal1    287.52 to 297.52       1,989.62 to 1,999.62
VSS    north   TopMetal1    937.52 to 947.52       1,989.62 to 1,999.62
VDD    north   TopMetal1    1,587.52 to 1,597.52   1,989.62 to 1,999.62
VSS    north   TopMetal1    2,237.52 to 2,247.52   1,989.62 to 1,999.62
VDD    north   TopMetal1    2,887.52 to 2,897.52   1,989.62 to 1,999.62
VSS    south   TopMetal1    337.52 to 347.52       0.00 to 10.00
VDD    south   TopMetal1    987.52 to 997.52       0.00 to 10.00
VSS    south   TopMetal1    1,537.52 to 1,547.52   0.00 to 10.00
VDD    south   TopMetal1    2,187.52 to 2,197.52   0.00 to 10.00
VSS    south   TopMetal1    2,837.52 to 2,847.52   0.00 to 10.00
=====  ======  ===========  =====================  =====================

9.6 Clock tree
--------------

The core clock tree is built in three levels: a trunk that the flow draws
from the ``clk`` port, a tree for each of 16 regions, and leaf clusters of at
most eight sinks (the Liberty fanout limit). Figure 9.6 shows the trunk and
the regions of trial t7, with every sink coloured by its region.

.. figure:: clock_tree.svg
   :width: 100%

   Figure 9.6. Trunk, spines and region roots, with the sinks of each region

The trunk cells are ``sg13g2_buf_16`` buffers, and the trunk nets take the
default width and spacing. The trunk's parts are listed below, in the order in
which the clock passes them.

==============  ===================================  ==============================================
Part            Place                                Drives
==============  ===================================  ==============================================
root            beside the ``clk`` port, 20 um in    the hub
hub             middle channel, vertical channel     the centre spine and the first trunk buffer on
                (2,116.6, 1,031.2 um)                each side
trunk buffer    middle channel, one in each gap      its own spine and the next trunk buffer out
                between macro columns
spine           beside its trunk buffer              the region roots nearest to it, by a branch
                                                     down its gap and along the region's channel
==============  ===================================  ==============================================

The gaps are found from the macro boxes: the west strip, the column gap, the
vertical channel and the east strip (x = 118.0, 1,095.4, 2,116.6 and 3,125.2
um). No trunk net spans more than one column.

The sinks are grouped in 16 regions by k-means on their positions, where a
clock gate weighs as many sinks as it clocks and a region that holds more
than its share of sinks is penalized, so that the regions come out about
equal. The region root, an ``sg13g2_buf_16``, stands at the region's centre,
moved north or south out of any macro into the nearer channel. It drives,
through a tree that the tree builder grows to hold the fanout limit, the
region's clock gates and the local roots of the other kinds of sink, as
listed below. Each local root and each gate starts a tree of its own, so
that the delay of each kind can be matched at its input.

================  ======================  ====================================
Local root        Cell                    Sinks
================  ======================  ====================================
free root         ``sg13g2_buf_16``       ungated rising-edge registers
macro buffer      ``sg13g2_buf_16``       clock pins of one macro (A_CLK,
                                          A_BIST_CLK)
falling inverter  ``sg13g2_inv_8``        falling-edge registers
================  ======================  ====================================

Left in one tree, the tree builder hangs the registers below the macro clock
pins, 0.5 to 0.9 ns later. The tree builder grows the trees below the gates
and local roots with clusters of at most eight sinks, 50 um across, from
``sg13g2_buf_2`` to ``sg13g2_buf_8`` under an ``sg13g2_buf_16`` root. The
steps that follow are listed below, in order.

======================  =======================================================
Step                    Action
======================  =======================================================
Gates                   Before the tree, each gate moves to the middle of its
                        registers. After it, each gate stands beside the one
                        buffer that it drives, sized to ``sg13g2_buf_8``, or
                        gets such a buffer where it drives more than one load.
Port registers          A gate whose port registers arrive before the mean of
                        all port registers, or a single port register more than
                        0.30 ns before it, gets delay buffers ahead of its clock
                        input. One more than 0.30 ns after it moves its clock
                        pin up its branch.
Halo                    Clock cells left in a macro halo or in the gap between
                        two pair rows move to the nearer channel, and each gate
                        moves beside its one buffer. The step runs before the
                        slew repair and again after the control clock.
Slew                    A clock net below the trunk whose loads see more than
                        0.14 ns (leaf nets) or 0.22 ns (other nets) at the slow
                        corner on the placement estimate gets the next larger
                        buffer, one size at a time, or is split in two behind
                        ``sg13g2_buf_8`` buffers.
Balance                 ``sg13g2_buf_4`` delay buffers (0.17 ns at slow) ahead
                        of the region roots, then of the gates and local roots,
                        then of single leaf drivers, until every sink arrives
                        within 0.35 ns below the latest one on the placement
                        estimate. A macro buffer is delayed no further than
                        0.10 ns after the earliest read register of its macros.
Macro clock pins        Moved up their branch until they arrive no later than
                        0.10 ns after the earliest of their read registers
                        (section 9.4).
Control clock           An ``sg13g2_buf_16`` at the ``ctrl_clk`` port drives its
                        tree, and ``sg13g2_dlygate4sd3_1`` cells (0.70 ns at
                        slow) and ``sg13g2_buf_4`` cells ahead of it bring the
                        mean arrival of ``ctrl_clk`` to that of ``core_clk``
                        at the slow corner. The delay cell scales 2.3 to 2.4
                        times from slow to fast in the kit's tables, about as
                        the core tree does.
Routed leaves           In the eco stage, on the extracted wires, a leaf net
                        into registers whose loads see more than 0.18 ns at the
                        slow corner gets ``sg13g2_buf_16`` as its driver. A
                        driver of that size moves to the centre of its loads,
                        and where they spread over 150 um the farther half
                        along the longer side goes to a copy of the driver at
                        its own centre, fed from the same net. The branch
                        buffer ahead gets ``sg13g2_buf_16``. No register gains
                        a stage.
Routed branches         In the same step, a clock net above the leaves (into
                        branch buffers, trunks, spines, gates, muxes or macro
                        clock pins) whose loads see more than 0.27 ns at the
                        slow corner gets ``sg13g2_buf_16`` as its driver where
                        that is a smaller buffer. Where the driver has that
                        size, or is a gate, a mux or a port, each group of
                        its slow loads within 150 um of each other goes
                        behind an ``sg13g2_buf_16`` repeater halfway along
                        the wire to them, on the point clear of the macros
                        and their halo that adds the least detour. The
                        leaves and branches are extracted and read again
                        after each repair, up to four repairs.
======================  =======================================================

The limits are given below. The clock-path slew limit is set in the
constraints of every mode, and the clock report reads the slew at every pin
of each tree against it at each corner, since the timer's own slew check
passes over a clock-path limit.

=================================  ==============  ==========================
Quantity                           Limit           Corner
=================================  ==============  ==========================
``core_clk`` sink spread           0.5 ns          slow, routed extraction
clock-path slew, every tree pin    0.30 ns         every corner
insertion delay (aim)              2.5 ns          slow, routed extraction
port registers to their mean       0.5 ns          every corner (sign-off)
clock-pin slew                     150 ps          typical (sign-off)
=================================  ==============  ==========================

The insertion delay that the chip's tree balances to, and that the port
budgets count from, is the mean arrival at the registers of each clock. It
is published in the Voice array integration notes, section 1.

10 Power grid
=============

10.1 Structure
--------------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps and
bands, and TopMetal1 straps. TopMetal2 belongs to the chip and the block draws
nothing on it. The layers are used as listed below.

==========  ============================================================
Layer       Use
==========  ============================================================
Metal1      standard-cell rails
Metal5      a band 30 um wide for each rail along the north and south
            edges, joined to the Metal4 supply pins of the outer macro
            rows, straps 4 um wide, one of each rail every 40 um,
            crossing the Metal4 supply pins of every other macro, and
            rail straps 0.5 um wide over the cell rails
TopMetal1   straps 34 um across in two parts, one of each rail every
            100 um, running north to south over the whole core, and
            the supply taps
==========  ============================================================

Each Metal1 rail joins each TopMetal1 strap of its rail through three
stacks of three cuts a layer, about 1.1 um wide, one in the middle of the
strap and one at each edge. The grid generator draws each strap 10 um wide
with a 2.4 um strap of the same net at each edge, and the strap is then
widened to 34 um over all three. Wider straps drawn directly gave more drop
at the row ends. TopMetal1 wider than 30 um needs slits (rule Slt.c.TM1), so
the widened strap is drawn as two parts, 23 um over the middle and west
stacks and 9 um over the east stack, with a 2 um gap between them. Each part
has stacks of its own and meets the Metal5 bands. The straps of both rails
cover 64% of the core on TopMetal1, under the kit's density limit of 70%.

Between two straps of its own net a rail runs 68.4 um under the strap of the
other net, where it cannot reach TopMetal1. Over that section a Metal5 rail
strap 0.5 um wide runs on the rail from stack to stack, and a stack of Via1
to Via4 (three cuts a layer, no TopVia1) joins the rail to it under each of
the three stack columns of the other net. The feed points of one rail in
each 100 um of the strap pitch are listed below, from the middle of a strap
of its own net.

==============================  ==================  ====================
Feed point                      Position            Joins the rail to
==============================  ==================  ====================
west edge stack, own strap      -15.8 um            TopMetal1
middle stack, own strap         0                   TopMetal1
east edge stack, own strap      +15.8 um            TopMetal1
rail strap stacks               +34.2, +50, +65.8   Metal5 rail strap
==============================  ==================  ====================

A rail is therefore fed every 15.8 to 18.4 um instead of running 68.4 um
between stacks. Where a rail ends beyond its last stack, its strap runs on to
the last column of the other net before the end. Each rail that ends within
6 um of an edge stack of its own net is also drawn on to that stack, and the
stack is copied from its column (380 rail ends, most in the macro halos).

The rail strap stacks stand in the stack columns of the other net, which
already break those columns on every other rail, so the share of the
vertical Metal2 tracks under stacks stays at 9.1% of the core. The grid
costs are listed below for the floorplan of run r29.

==================================  ==============  ==============
Item                                Without straps  With straps
==================================  ==============  ==============
stacks to TopMetal1                 28,580          28,960
stacks to the rail straps           none            28,581
rail straps (Metal5)                none            9,735, 638 mm
Metal5 of the grid                  642,000 um2     967,000 um2
Metal3 capacity, global route       656,855         632,523
Metal5 capacity, global route       1,049,850       920,552
==================================  ==============  ==============

The rail straps take Metal5 over the cell rows, the channels' rows included.
A strap lies on the track over its rail and keeps the next track on each
side free of wires, so it takes three of the nine Metal5 tracks of a 3.78 um
row. Each channel is at least 1.67 times as wide as its bits need at 60% of
the Metal3 and Metal5 tracks (section 9.3), so with a third of its Metal5
tracks taken it still holds 1.39 times that need. Rail straps lie only over
rails and never cross a macro.

The Metal5 bands and macro straps keep out of the channels. Straps there were
tried first. The grid generator dropped the Metal1-to-TopMetal1 vias between
parallel Metal5 straps over the cell rows, and forcing a Metal1-to-Metal5
connection instead built via walls on Metal2 to Metal4. The rail straps are
therefore drawn after the grid generator, each on its own rail. Cell rows
within 78 um of the north and south core edges are removed, because under
the edge bands they would lose the vias of the other rail.

Each Metal5 edge band joins all the TopMetal1 straps of its rail, which spreads
the current of the five point taps. Supply enters at five taps a rail, block
pins on TopMetal1 10 um deep where the chip's TopMetal2 mesh lands, alternating
VDD and VSS along the north and south edges. The positions are frozen with
the RTL (section 9.5).

10.2 Budget
-----------

The static drop limit is 2% of the supply at 1.25 times the heavier load case,
which is 1.6% at the load itself. The budget is derived below. Every figure in
it is an estimate made before synthesis. The measured load cases and the drop
on the grid as built are given in section 10.3.

================================================  =================================
Quantity                                          Value
================================================  =================================
macro power, BIST (all 14 every cycle), typical   about 122 mW
macro power, peak functional, typical             about 48 mW
heavier load case, logic included                 about 190 mW
current per rail at 1.25 times                    about 200 mA
drop limit at 1.25 times (2% of 1.2 V)            24 mV
sheet estimate, straps and bands                  about 15 mV
same without the edge bands                       22 to 24 mV
left for Metal1 rails and vias                    about 9 mV
current per tap at 1.25 times                     about 40 mA
================================================  =================================

Which load case is heavier is decided by the measured logic power, not
assumed. Straps and vias must stay under 70% of the DC current density limit at
the same load. With the kit's limits of 15 mA/um for TopMetal1, 2 mA/um for
Metal5 and 1.4 mA per TopVia1, a 34 um TopMetal1 strap may carry 357 mA and a
30 um Metal5 band 42 mA, against about 40 mA at a tap. The TopVia1 arrays under
each strap must carry its share of about 7 mA at no more than 0.98 mA a via.

The rails and stacks are sized from the values below. A rail section fed at
both ends carries half its load at each end, so the current at a feed point
grows with the section's length and the drop along the section with its
square.

================================================  =================================
Quantity                                          Value
================================================  =================================
Metal1 rail, 0.44 um                              0.31 ohm/um, limit 0.44 mA
Via1 to Via4, three cuts each (20 ohm a cut)      26.7 ohm
TopVia1, two cuts                                 2.0 ohm
rail strap, Metal5 0.5 um                         0.21 ohm/um, limit 1.0 mA
longest rail section without rail straps          68.4 um
longest rail section with rail straps             18.4 um
================================================  =================================

On the propagated RTL workload of run r28 (section 10.3) the largest VDD
drop, 25.9 mV, was made of about 15 mV in the TopMetal1 straps and bands,
6 mV in the stack and 4 mV along a 68.4 um rail section. The worst rail
sections carried 89% (VDD) and 101% (VSS) of the limit next to their stacks.
The rail straps cut the rail's part, spread the stack current over twice as
many stacks and leave the straps and bands as they are.

10.3 Measured load cases
------------------------

The peak functional case is the sustained workload of the testbench
(``test=workload``). All 512 channels are keyed on, so every slot of a sweep
plays. The settings that decide its activity are listed below.

=====================  ========================================================
Setting                Workload value
=====================  ========================================================
pitch increment        0x40000 (two octaves up) on every channel
samples                random mantissas with exponents 9 to 12 (full-scale,
                       wideband)
filter damping q       0 on every channel (maximum resonance)
filter frequency f     0xC000 to 0xFFFF
envelope target        0xF000 to 0xFFFF
gains                  0x0300 to 0x06FF
mix pair               channel number modulo 16
memory latency         20 cycles from address handshake to first beat
measured window        sweeps 3 to 8, about 14,350 cycles
=====================  ========================================================

With q = 0 the filter has no damping, and its states are bounded only by the
saturation of section 5. The bench checks every beat against the reference
model, and over the window it reports the voices played a frame, the slot
latency and the cycles from strobe to the last beat.

The load cases are measured by ``make check-load-case-ir`` on the final
database. Each case is simulated in the bench on the RTL and on the final
netlist without delays (the workload window of ``test=workload`` and the whole
March C- of ``test=bist``). One frame of the workload, 2,448 cycles from the
start of the window, is also simulated on the final netlist with typical cell
delays from an SDF written on the same parasitics. Its inputs are the RTL run's
port values, applied at every falling edge, and its outputs must equal the RTL
run's in every cycle, or the check fails (``make
test-check-load-case-ir-replay`` shows it failing on one flipped output on a
grid that passes). Macro power comes from the accesses
counted in the runs, and the rest from OpenSTA at the typical corner with
extracted parasitics. Each standard cell is joined to its rail at one node, and
the grid is solved from the five taps a rail only.

The activity sources and the load cases judged on each are listed below.

==============  ==================================================  ===============
Source          Annotation                                          Judged
==============  ==================================================  ===============
gate-level      every net, from the netlist run without delays      workload, BIST
timed netlist   every net, from the frame simulated with delays     workload
propagated RTL  register outputs from the RTL run, propagated       workload, BIST
                through the logic by OpenSTA
==============  ==================================================  ===============

Each instance is given its share of the scaled power, and the check fails
when the sinks of a rail differ from the scaled power over the supply by more
than 0.5%, or when the taps do not deliver what the sinks draw (run record
r30 current model). The check passes when every source meets both limits. It also
writes a results page with the worst straps, rails and vias, the tap currents
and a drop map of each rail (page "Load case drop and current density" in the
runs folder).

The results on the final database of the closing run r29 at 1.25 times each
case's power are listed below, as the closing run's check gave them and as the
check with the corrected current model gives them (run record r30 current
model). Before the correction every instance was charged its power twice in
part, so the earlier figures are high.

==========  ==============  ========  =====================  =====================  ======
Case        Activity        Power     Drop VDD, VSS          Worst current density  Result
                                      (r29, corrected)       (r29, corrected)
==========  ==============  ========  =====================  =====================  ======
workload    gate-level      106.0 mW  0.93%, 0.85%;          47.4%; 26.3%           pass
                                      0.54%, 0.47%
workload    timed netlist   117.0 mW  1.33%, 0.95%;          47.4%; 26.3%           pass
                                      0.57%, 0.53%
workload    propagated RTL  170.9 mW  3.34%, 2.07%;          106.2%; 59.0%          pass
                                      1.16%, 1.12%
BIST        gate-level      250.7 mW  1.69%, 1.65%;          48.5%; 35.8%           pass
                                      1.10%, 1.09%
BIST        propagated RTL  261.7 mW  1.73%, 1.70%;          51.1%; 36.9%           pass
                                      1.13%, 1.12%
==========  ==============  ========  =====================  =====================  ======

BIST is the heavier case on every source. The grid of section 10.1 has not
yet been measured with the corrected check on a routed database of its own.

OpenSTA adds the toggle rates of the inputs at every XOR gate, so through the
pan multipliers of the voice post and the adder trees the propagated rate grows
with depth, to 26 toggles a cycle on some nets. The netlist run without delays
counts no glitches and stays below one toggle a cycle on every net. Net by net
over the frame, the propagated rates are 51 times the zero-delay ones at the
99th percentile and the timed rates 7 times, and in the highest segments of
the two Metal1 rails that fail on the propagated workload the current is about
four times that of the timed frame (run record r26 workload activity).

The timed frame has limits of its own. It covers one frame of 2,448 cycles of
the workload and no BIST. Each cell output pin takes the mean typical rise and
fall delay of its arcs, so the difference between input pins is lost, and the
delay is inertial, so a pulse shorter than it is filtered. The SDF's
interconnect delays (up to 62 ps on a macro clock pin) are left out. Only the
ports are compared with the RTL run, so a hold race inside the design that
does not reach a port within the frame goes unseen.

With the check as it was before the correction of its current model, the
propagated workload failed both limits on r29's grid, and the figures of this
paragraph and of the table below were taken with that check. The VDD rail at
106.2% is a dead end. The rows between the vertical channel and the
coefficient macro end 3.4 um short of the west stack of the next VDD strap,
so their last 66 um are fed from one stack. The row-end stacks alone (run
r28) took the drop on VDD from 3.34% to 2.16%, but VSS stayed at 2.06% and an
ordinary 68.4 um rail section in the east column at 100.7% of the limit. The
rail straps of section 10.1 shorten every such section to 18.4 um.

The grid of section 10.1 was judged in run r30, the flow from the power grid
stage to GDS on r29's synthesis and floorplan with release 1.0's clock tree,
constraints and eco stage. The results at 1.25 times each case's power are
listed below (run record r30 grid trial).

==========  ==============  ========  ==========  ==========  =====================  ==========
Case        Activity        Power     Drop VDD    Drop VSS    Worst current density  Result
==========  ==============  ========  ==========  ==========  =====================  ==========
workload    gate-level      106.3 mW  0.70%       0.68%       33.9% (Metal1 rail)    pass
workload    timed netlist   117.4 mW  0.82%       0.73%       33.9% (Metal1 rail)    pass
workload    propagated RTL  171.6 mW  1.63%       1.54%       65.6% (Metal1 rail)    within limits
BIST        gate-level      251.0 mW  1.42%       1.44%       47.7% (Metal5 band)    pass
BIST        propagated RTL  262.1 mW  1.48%       1.49%       51.8% (Metal5 band)    pass
==========  ==============  ========  ==========  ==========  =====================  ==========

Every source meets both limits even with the charge of the check before its
correction, the propagated workload included. The worst rails of the propagated workload are short sections inside a strap
group next to heavy cells, at 63.0% (VDD) and 65.6% (VSS). BIST is set by
the Metal5 bands at the taps, which the straps do not change.

11 Test
=======

11.1 Scan
---------

Full scan uses eight chains balanced within one flop and stitched by location,
between ``scan_in[7:0]`` and ``scan_out[7:0]``. The chains are inserted by the
flow, so the RTL leaves ``scan_in`` unused and ties ``scan_out`` to 0. Every
gated register group uses ``clock_gate`` (``sg13g2_slgcp_1``), whose test enable
is ``scan_en``. In shift, ``scan_clk`` drives both clock ports at 25 MHz, both
resets are held high, ``bist_en`` is held low, and ``test_mode`` keeps the macros
disabled.

Each chain holds 1,340 or 1,341 flops, and the falling-edge registers stand
at the head of each chain. The flops of the ``ctrl_clk`` domain close the
last chain, behind one lockup latch (``scan_lockup_7``, ``sg13g2_dllrq_1``),
so that no chain changes clock domain twice. The scan shift simulation
(``make check-scan``) shifts a 2,048-bit pattern through every chain of the
final netlist and finds all eight intact.

The scan capture simulation (``make check-scan-capture``) loads every chain
by shifting, pulses the clock once with ``scan_en`` low and random values on
the functional inputs and the macro outputs, and shifts the result out. The
expected bits come from the RTL, loaded with the same state register by
register and clocked once in Icarus with the same inputs. The register
behind each flop is found by name in a synthesis of the RTL in which every
register wire is marked before flops are merged, so a merged flop loads
every register that it stands for. A register that resets to 1 is held
inverted in a flop that resets to 0, and the three state registers that
synthesis recodes to one-hot (``host.engine``, ``host.phase``,
``memory_test.state``) are loaded with their reset state. No ATPG is run, so
no fault coverage is claimed. The netlist simulations are zero-delay,
because no simulator on the machine annotates this netlist's SDF in useful
time (README, known weaknesses).

11.2 Memory BIST
----------------

The BIST controller runs March C- on all 14 macros at once, at core speed,
through the macros' BIST ports. The elements are up(w0), up(r0, w1),
up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), which is 10 operations for
each of the 512 addresses.

The test starts when ``bist_start`` is sampled low at a ``clk`` edge at least 3
edges after ``rst_n`` is first sampled high, and then high, while ``bist_en`` is
1. A start held high through the reset does not start the test, a second start
is ignored, and a start with ``bist_en`` low does nothing. ``bist_done`` rises at
edge s + 5,127, where s is the first edge that samples ``bist_start`` high. The
5,127 cycles are 2 for start and setup, 5,120 macro cycles and 5 to drain the
compare pipeline. The collars present their requests straight from the
controller's command bus, and compare the read data three cycles after the read
is presented.

Each collar has its own 16-bit maximal LFSR with the polynomial
x^16 + x^14 + x^13 + x^11 + 1, in Fibonacci form with a left shift and feedback
from bits 15, 13, 12 and 10. It starts from a seed of its own and is stepped
forward once per address in up elements and backward in down elements. At
address a the collar writes
{L, ~L, rev(L), ~rev(L)} XOR {64{background}}, where L is the LFSR stepped a
times forward from the seed, rev(L) its bits in reverse order, and the
background 0 for a "0" operation and 1 for a "1". The seeds are listed below.

===================  ================
Macro                Seed
===================  ================
``state[m]``         0x1000 + m
``cache[b]``         0x2000 + b
``coefficient[i]``   0x3000 + i
===================  ================

Each collar compares the read data of its own macro, so no 64-bit bus crosses
the die, and keeps a sticky fail bit. ``bist_fail`` is the OR of the 14 fail bits
and rises with ``bist_done``. Both hold until ``rst_n`` is asserted. The fail
bits are readable in BIST_FAIL_MAP. With LANES above 4 the fail bits of the two
coefficient macros are ORed into bit 13. Since
``bist_en`` changes only under the core reset, no macro operates within a cycle
of its ``A_BIST_EN`` switching, as the macro requires. Macro contents are
undefined after BIST.

The BIST load case, every macro accessed every cycle with LFSR data, draws more
than functional operation, in which a slot reads the state and cache macros
once in four cycles. It is to be simulated on the final netlist and analysed
for drop and current density like the peak functional case (not yet run). The LFSR data generator
follows the usual pseudo-random stimulus design (Design of pseudo-random test
stimulus signals, Digital Design, 2020, issue 7, section 2.2). The higher switching activity
of test patterns, and its reduction, are discussed in Design of an FPGA-based
quasi-single-input-change sequence generator, sections 1 and 2.

11.3 Probed bench
-----------------

The testbench judges the block at its ports. A second build of it, the probed
bench, adds probes that are bound by module name into the kit's clock gate cell
(``sg13g2_slgcp_1``) and macro model, so it runs unchanged on the RTL and on the
flattened design of the mutant runs. It is defined in the sign-off
configuration, runs with the coverage and mutant checks, and does not count at
a release.

Every run of the probed bench samples the enable of the decision register's
clock gate (section 4.2) at each ``clk`` edge after the power-on reset. The
enable must be high at the edges that end slot cycle 2 of a running sweep and
low at every other edge, including every edge in a core reset or in BIST. An
enable that is high in more cycles only loads the register again with the values
that it holds, so no port shows it.

A stuck run places one stuck cell in the kit model of one macro. The chosen bit
of the model's array is set to its stuck value half a cycle after every clock
edge, so a write of the other value never reaches a read. After March C- the run
expects ``bist_fail`` high with ``bist_done`` and BIST_FAIL_MAP holding exactly
the macro's bit (Voice array interface, section 2.2). It then leaves BIST under
reset, expects both outputs low, and ends, because the stuck cell stays in the
macro. The runs are listed below.

======================  ==================================  ===============
Run                     Stuck cell                          BIST_FAIL_MAP
======================  ==================================  ===============
``stuck_cache3``        ``cache[3]``, word 300, bit 37, 1   0x00000100
``stuck_state1``        ``state[1]``, word 77, bit 12, 0    0x00000002
``stuck_coefficient0``  ``coefficient[0]``, word 511,       0x00002000
                        bit 63, 1
``bist``, ``workload``  none, as in the testbench           as there
``reset_alone``         none, as in the testbench           as there
``reset_both``          none, as in the testbench           as there
``test_mode``           none, as in the testbench           as there
======================  ==================================  ===============

Two failing cases in ``tests/cases/`` replace one file of the probed bench
through the configuration's variables. ``bench_stuck_cell_removed.sv``
(``-D faults=``) finds the macro but leaves its array intact, so each stuck run
must fail on ``bist_fail``. ``bench_decision_gate_stuck.sv`` (``-D probes=``)
forces the gate's enable high, so every run must fail at its first judged edge.

12 Estimates
============

The figures below are still estimates, or rest on the typical macro model. They
will be replaced as listed.

==================================  ==================  ======================
Figure                              Value               Replaced by
==================================  ==================  ======================
channel bits crossing               290, 290, 460, 250  first routed run
macro read and slack at slow        6.48 ns, 1.1 ns     placed timing with the
                                                        request stage
heavier load case power             about 190 mW        netlist power
IR drop, straps and bands           about 15 mV         IR analysis of the grid
                                                        as built
memory latency for no underrun      about 130 cycles    bench workload
==================================  ==================  ======================
