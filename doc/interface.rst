=====================
Voice array interface
=====================

1 Ports
=======

The voice array has five groups of ports: clocks and resets, the AXI4 read
master to the sample memory, the mix stream and frame strobe to the effects DSP,
the AXI4-Lite slave for the host, and the test and BIST pins. Every output is
driven from a register, with no combinational path from an input port, except
``scan_out``, which the RTL ties to 0 and the netlist drives from the last flop of
each chain. The behaviour behind the ports is given in the Voice array
specification.

1.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

==============  ===  =====  ======  ====================================================
Port            Dir  Width  Clock   Description
==============  ===  =====  ======  ====================================================
``clk``         in   1      none    core clock, 117.5 MHz, and scan clock in shift
``rst_n``       in   1      async   core reset, active low, also ARESETn of the AXI4
                                    read port
``ctrl_clk``    in   1      none    control clock, 58.75 MHz, rising edges on every
                                    other rising edge of ``clk``, and scan clock in shift
``ctrl_rst_n``  in   1      async   control reset, active low
==============  ===  =====  ======  ====================================================

The reset pins may change at any time. Each is sampled by a three-flop
synchronizer in its own domain (Voice array specification, section 2).

1.2 AXI4 read master
--------------------

The read master is on the west edge, in the ``clk`` domain. It issues only
INCR bursts of two 16-byte beats, all with one ID, so the ID signals are absent
and data returns in order. Its ports are listed below.

====================  ===  =====  =====  ===============================================
Port                  Dir  Width  Clock  Description
====================  ===  =====  =====  ===============================================
``m_axi_araddr``      out  32     clk    burst address, {block, 5'b0}
``m_axi_arlen``       out  8      clk    always 1 (two beats)
``m_axi_arsize``      out  3      clk    always 3'b100 (16 bytes)
``m_axi_arburst``     out  2      clk    always 2'b01 (INCR)
``m_axi_arvalid``     out  1      clk    address valid, held until accepted
``m_axi_arready``     in   1      clk    address ready
``m_axi_rdata``       in   128    clk    read data, bytes in little-endian order
``m_axi_rresp``       in   2      clk    read response, OKAY is 2'b00, any other value
                                         is an error
``m_axi_rlast``       in   1      clk    last beat, not checked
``m_axi_rvalid``      in   1      clk    read data valid
``m_axi_rready``      out  1      clk    read data ready, from a register
====================  ===  =====  =====  ===============================================

The block holds at most one beat, in a beat register. ``m_axi_rready`` is high
when that register will be empty after the edge. It is therefore low for the
cycle after each accepted beat, so beats are taken at most every second cycle,
and it stays low while a waiting beat is held back because a slot read is being
presented (slot cycle 3 of slots 0 to 510, or the cycle before sweep cycle 0).

1.3 Mix stream and frame strobe
-------------------------------

The mix stream and the frame strobe are on the east edge, in the ``clk``
domain. Their ports are listed below.

================  ===  =====  =====  ====================================================
Port              Dir  Width  Clock  Description
================  ===  =====  =====  ====================================================
``mix_data``      out  48     clk    left sample in bits 47:24, right in 23:0, two's
                                     complement
``mix_last``      out  1      clk    high on beat 15 of a frame
``mix_valid``     out  1      clk    beat valid, held until accepted
``mix_ready``     in   1      clk    receiver ready
``frame_strobe``  in   1      clk    one-cycle pulse per 48 kHz frame
================  ===  =====  =====  ====================================================

1.4 AXI4-Lite slave
-------------------

The host port is on the north edge, in the ``ctrl_clk`` domain. It has 16-bit
byte addresses and 32-bit data. Its ports are listed below.

===================  ===  =====  ========  =============================================
Port                 Dir  Width  Clock     Description
===================  ===  =====  ========  =============================================
``s_axil_awaddr``    in   16     ctrl_clk  write address, bits 1:0 ignored
``s_axil_awprot``    in   3      ctrl_clk  ignored
``s_axil_awvalid``   in   1      ctrl_clk  write address valid
``s_axil_awready``   out  1      ctrl_clk  write address ready, high with
                                           ``s_axil_wready``
``s_axil_wdata``     in   32     ctrl_clk  write data
``s_axil_wstrb``     in   4      ctrl_clk  must be 4'b1111 for memory space, ignored
                                           for registers
``s_axil_wvalid``    in   1      ctrl_clk  write data valid
``s_axil_wready``    out  1      ctrl_clk  write data ready, high with
                                           ``s_axil_awready``
``s_axil_bresp``     out  2      ctrl_clk  OKAY 2'b00 or SLVERR 2'b10
``s_axil_bvalid``    out  1      ctrl_clk  write response valid
``s_axil_bready``    in   1      ctrl_clk  write response ready
``s_axil_araddr``    in   16     ctrl_clk  read address, bits 1:0 ignored
``s_axil_arprot``    in   3      ctrl_clk  ignored
``s_axil_arvalid``   in   1      ctrl_clk  read address valid
``s_axil_arready``   out  1      ctrl_clk  read address ready
``s_axil_rdata``     out  32     ctrl_clk  read data, 0 with SLVERR
``s_axil_rresp``     out  2      ctrl_clk  OKAY 2'b00 or SLVERR 2'b10
``s_axil_rvalid``    out  1      ctrl_clk  read data valid
``s_axil_rready``    in   1      ctrl_clk  read data ready
===================  ===  =====  ========  =============================================

1.5 Test and BIST
-----------------

The test and BIST pins are on the south edge, with ``clk`` and ``rst_n``. They
are listed below.

===============  ===  =====  ========  ================================================
Port             Dir  Width  Clock     Description
===============  ===  =====  ========  ================================================
``test_mode``    in   1      static    1 in scan shift and capture, bypasses the reset
                                       synchronizers and disables the macros
``scan_en``      in   1      static    scan enable, test enable of every clock gate
``scan_in``      in   8      scan_clk  chain inputs, unused in the RTL
``scan_out``     out  8      scan_clk  chain outputs, tied to 0 in the RTL
``bist_en``      in   1      static    selects BIST, may change only while ``rst_n``
                                       is low
``bist_start``   in   1      clk       a rise (0 then 1 on two edges) starts the
                                       March test while ``bist_en`` is 1
``bist_done``    out  1      clk       high from the end of the test until reset
``bist_fail``    out  1      clk       high with ``bist_done`` if any macro failed
===============  ===  =====  ========  ================================================

2 Registers
===========

2.1 Register map
----------------

The registers occupy byte addresses 0x0000 to 0x0020 and are listed below. They
are 32 bits wide, and bits not listed read 0. Every register except CONTROL is
read-only. A write to a read-only register, and a read or write of an address
from 0x0024 to 0x3FFF, is answered with SLVERR and changes nothing. Register
writes ignore ``s_axil_wstrb`` entirely, so a write to CONTROL with a strobe of
0 still takes effect.

=======  ==================  ====  ===========  ==========================================
Address  Name                Type  Reset        Description
=======  ==================  ====  ===========  ==========================================
0x0000   ID                  ro    0x5654_0400  identification, LANES in bits 15:8
0x0004   CONTROL             rw    0x0000_0000  run bit
0x0008   STATUS              ro    none         sweep, reset and BIST state
0x000C   UNDERRUN            ro    0            slots that underran
0x0010   STROBE_IGNORED      ro    0            strobes ignored during a sweep
0x0014   BEAT_DROPPED        ro    0            mix beats dropped
0x0018   QUEUE_FULL          ro    0            slots whose request was refused
0x001C   REFILL_ERROR        ro    0            refills with an error response
0x0020   BIST_FAIL_MAP       ro    0            failing macros of the last BIST
=======  ==================  ====  ===========  ==========================================

2.2 Register fields
-------------------

The fields of ID are given below.

=======  ==========  ============================================================
Bits     Field       Description
=======  ==========  ============================================================
31:16    code        0x5654
15:8     lanes       value of LANES, 0x04 by default
7:0      revision    0x00
=======  ==========  ============================================================

The fields of CONTROL are given below. The register is cleared by the control
reset only.

=======  ==========  ============================================================
Bits     Field       Description
=======  ==========  ============================================================
0        run         1 lets a frame strobe start a sweep, 0 stops new sweeps
                     after the running one, and a write changes run at E1 + 1
                     (section 4.1)
31:1     none        written values ignored, read 0
=======  ==========  ============================================================

The fields of STATUS are given below.

=======  ============  ==========================================================
Bits     Field         Description
=======  ============  ==========================================================
0        busy          a sweep is running (the host window is closed)
1        core_reset    the core is in reset, by ``rst_n`` or ``bist_en``
2        bist_done     copy of ``bist_done``
3        bist_fail     copy of ``bist_fail``
=======  ============  ==========================================================

The event counters UNDERRUN, STROBE_IGNORED, BEAT_DROPPED, QUEUE_FULL and
REFILL_ERROR each hold a 16-bit count in bits 15:0 that wraps from 0xFFFF to 0.
BEAT_DROPPED adds the number of beats dropped at once, up to 16. The counters are
in the core domain. UNDERRUN counts at the ``clk`` edge that ends the slot's
cycle 3, QUEUE_FULL at the edge that ends its cycle 4, and STROBE_IGNORED at
edge S + 1, where S is the edge that samples ``frame_strobe``. The counters read
0 during and after a core reset, and a control reset leaves them unchanged.

The fields of BIST_FAIL_MAP are given below. A bit is set when the collar of its
macro has seen a mismatch. The map is cleared when ``rst_n`` is asserted, so it
must be read before the core reset that ends a BIST run.

=======  ==========================================================================
Bits     Macro
=======  ==========================================================================
4:0      ``state[0]`` to ``state[4]``
12:5     ``cache[0]`` to ``cache[7]``
13       ``coefficient[0]``
=======  ==========================================================================

3 Memory space
==============

3.1 Map
-------

The host reaches the coefficient and state macros through the address map below.
Each 64-bit word appears as two 32-bit halves, the low half (bits 31:0) at the
lower address. The cache banks are not visible to the host.

===============  ======================================  =================================
Address          Contents                                Word address
===============  ======================================  =================================
0x4000..0x4FFF   ``coefficient[0]``                      a at 0x4000 + 8a, a = {p, g}
0x5000..0x5FFF   ``coefficient[1]`` if LANES > 4         a at 0x5000 + 8a,
                                                         else SLVERR
0x6000..0x7FFF   none                                    SLVERR for reads and
                                                         writes
0x8000..0xFFFF   channel state                           ``state[m]`` of channel c at
                                                         0x8000 + 64c + 8m, m = 0 to 4
===============  ======================================  =================================

Within a channel's 64 bytes, offsets 40 to 63 are answered with SLVERR. The word
layouts are given in the Voice array specification, section 6.

3.2 Access rules
----------------

A memory-space read returns the addressed half, and a memory-space write changes
its half only. A read while the core is in reset is answered with SLVERR and
data 0. A write is answered with SLVERR and changes nothing in any of the
following cases:

* ``s_axil_wstrb`` is not 4'b1111
* the core is in reset (STATUS.core_reset is 1)
* the low half of ``state[2]`` (loop_start) with bits 4:0 not 0
* the high half of ``state[2]`` (loop_end) with bits 4:0 not 5'b11111
* the low half of ``state[3]`` with an increment (bits 18:0) above 0x40000

Other written values are not checked. In particular the host must write pos
values of 0 to 39 only, and the result of a larger pos is not specified.

Memory-space accesses are executed only in the host window. An access that
arrives during a sweep waits until the sweep ends (section 4.2).

3.3 Key-on and key-off
----------------------

A write to the high half of ``state[0]`` (offset 4 of a channel) starts or stops
the channel. With bit 31 of the data set it is a key-on. The key-on waits,
without a write response, while a refill of either half of the channel is
pending. It then writes in one cycle ``state[0]`` = {data, 32'h0}, so that fetch
is data[26:0] and pos and frac are 0, clears ``state[1]``, and clears the
channel's directory entry (valid, pending and error). With bit 31 clear the write
is a key-off. It writes the high half of ``state[0]`` only, so fetch is
overwritten, and leaves the directory unchanged. The channel is idle from its
next slot.

A channel is loaded by writing ``state[2]``, ``state[3]`` and ``state[4]`` while
it is idle and then keying it on with the first block address. This can be done
while frames run, because an idle channel neither plays nor writes back.

4 Host access timing
====================

4.1 Handshake
-------------

Every rising edge of ``ctrl_clk`` is also a rising edge of ``clk``. A signal set
at an edge changes just after that edge and is first sampled at the next one.
The slave serves one access at a time. Its ready outputs are low while it is
idle and rise only after it has seen the valid inputs, so every output is a
register. A write needs both its address and its data, and ``s_axil_awready``
and ``s_axil_wready`` rise together for exactly one cycle. The steps of an
access are given below in ``ctrl_clk`` edges.

+----------------------------------------------------------------+--------------+
| Step                                                           | Edge         |
+================================================================+==============+
| idle slave samples ``s_axil_awvalid`` and ``s_axil_wvalid``    | E0           |
| high, or failing that ``s_axil_arvalid``                       |              |
+----------------------------------------------------------------+--------------+
| ``s_axil_awready`` and ``s_axil_wready`` (or                   | E0           |
| ``s_axil_arready``) set for one cycle                          |              |
+----------------------------------------------------------------+--------------+
| address and data taken                                         | E1 = E0 + 1  |
+----------------------------------------------------------------+--------------+
| response set for a register access, or for an access that the  | E1 + 1       |
| slave refuses with SLVERR                                      |              |
+----------------------------------------------------------------+--------------+
| response set for a memory write in an open host window (a key- | E1 + 3       |
| on not held)                                                   |              |
+----------------------------------------------------------------+--------------+
| response set for a memory read in an open host window          | E1 + 4       |
+----------------------------------------------------------------+--------------+
| response held until ``s_axil_bready`` or ``s_axil_rready``,    | Eb           |
| slave idle again at that handshake                             |              |
+----------------------------------------------------------------+--------------+
| valids of the next access sampled                              | Eb + 1       |
+----------------------------------------------------------------+--------------+
| next access taken                                              | Eb + 2       |
+----------------------------------------------------------------+--------------+

The master must keep its valid signals high until they are taken. A register
read returns the value sampled at E1 + 1. Back-to-back register accesses take 4
``ctrl_clk`` cycles each, and memory writes and reads in an open window 6 and 7.
If a write and a read are sampled together, the write is taken first and the
read at Eb + 2 after the write's response handshake, so the read returns what
the write left. If ``s_axil_awvalid`` is high without ``s_axil_wvalid``, a
waiting read is taken first. Responses are therefore given in the order in which
the accesses are taken.

4.2 Memory accesses
-------------------

A register access is answered in the control domain without the core. A
memory-space access is passed to the core by a four-phase request and
acknowledge. The control side raises the request, the core executes the access
and raises the acknowledge with its result, the control side takes the result
and drops the request, and the core then drops the acknowledge. The control
side raises a new request only while the acknowledge is low. These signals are
timed by static timing analysis, because the clocks are synchronous.

The request is raised at ``ctrl_clk`` edge E1 + 1 and taken by the core at the
next ``clk`` edge t. The core presents the access to its macro in the first
``clk`` cycle n at or after cycle t in which busy is low and which is not the
launch cycle, the cycle before sweep cycle 0 in which slot 0's read is
presented. A key-on is presented only when the check of its channel's pending
bits finds them clear (Voice array specification, section 7.4). The macro
operates at the edge that ends cycle n + 1, and read data is taken three cycles
after presentation. The response is set at the first ``ctrl_clk`` edge at or
after n + 3 for a write and n + 5 for a read.

A memory access that arrives during a sweep waits for the sweep to end. With
the strobe sampled at ``clk`` edge S, busy is high in the cycles that begin at
edges S + 2 to S + 2,072, and the launch cycle is cycle S + 1, so the first
window cycle after the sweep begins at edge B = S + 2,073. A waiting access is
presented in cycle B, and its response is set at the first ``ctrl_clk`` edge at
or after B + 3 for a write and B + 5 for a read. An access presented in cycle S
still reaches its macro before slot 0 does. No access is presented in the launch
cycle or while busy is high.

A key-on held by a pending refill blocks the slave, which takes nothing else
meanwhile. The pending bit clears at the edge of the refill's second write, and
the check then takes two cycles to release the key-on. In an open window the
write response is first sampled 7 or 8 ``clk`` edges after that edge, depending
on the alignment of the two clocks.

5 Requests that meet
====================

The cases in which requests can meet on one address or resource are listed
below with their outcome. Where the order is free, the table says so, and either
outcome is correct.

5.1 Memories and the directory
------------------------------

The outcomes for the macros and the ring directory are given below.

+---------------------------------+------------------------------------------------------------------+
| Requests                        | Outcome                                                          |
+=================================+==================================================================+
| host write and slot write-back  | Cannot meet. Host accesses execute only while busy is low and    |
| on one state word               | write-backs only while it is high. A host write to a channel     |
|                                 | takes effect before the channel's next slot.                     |
+---------------------------------+------------------------------------------------------------------+
| host read and slot write-back   | Cannot meet, for the same reason. A read returns the state as    |
|                                 | the last sweep left it.                                          |
+---------------------------------+------------------------------------------------------------------+
| host access and slot read of    | Cannot meet. New coefficients apply from the next sweep.         |
| the coefficient macro           |                                                                  |
+---------------------------------+------------------------------------------------------------------+
| key-on and a pending refill of  | The key-on waits without a response until, in a host window,     |
| the same channel                | neither half is pending. The refill always completes first and   |
|                                 | its data is then discarded by the key-on. The bus is held        |
|                                 | meanwhile. A key-off in an earlier window bounds the wait,       |
|                                 | because an idle channel requests nothing.                        |
+---------------------------------+------------------------------------------------------------------+
| key-on and a slot of the same   | Cannot meet. Key-ons execute only in the host window.            |
| channel                         |                                                                  |
+---------------------------------+------------------------------------------------------------------+
| key-off and a pending refill    | The key-off completes at once. The refill completes later and    |
|                                 | may set valid, which the next key-on clears.                     |
+---------------------------------+------------------------------------------------------------------+
| two key-ons of one channel in   | Both execute in order of acceptance. The second finds nothing    |
| one host window                 | pending and clears the entry again.                              |
+---------------------------------+------------------------------------------------------------------+
| refill write and slot read of   | Cannot meet. A refill write is never presented in a cycle in     |
| one cache bank                  | which a slot read is presented, so it never lands on a read      |
|                                 | edge. The half being written is invalid until the edge of its    |
|                                 | second write.                                                    |
+---------------------------------+------------------------------------------------------------------+
| refill update and slot update   | Both take effect. Each changes only its own bits (the refill     |
| of one directory entry in one   | clears pending and sets valid or error, the slot clears valid of |
| cycle                           | a vacated half and sets pending of a queued half).               |
+---------------------------------+------------------------------------------------------------------+
| refill update and slot read of  | The slot sees the old value.                                     |
| one directory entry in one      |                                                                  |
| cycle                           |                                                                  |
+---------------------------------+------------------------------------------------------------------+
| slot push into a full queue     | Refused. Pending stays clear, the fetch address does not         |
|                                 | advance, QUEUE_FULL counts one, and a later slot of the channel  |
|                                 | retries.                                                         |
+---------------------------------+------------------------------------------------------------------+

5.2 Mix accumulators and stream
-------------------------------

The outcomes for the accumulators, the mix stream and the frame strobe are given
below.

+---------------------------------+------------------------------------------------------------------+
| Requests                        | Outcome                                                          |
+=================================+==================================================================+
| back-to-back slots on one mix   | Each sum is written at the edge that ends slot cycle 23 (left)   |
| pair                            | or 24 (right), and the next slot reads the same accumulator four |
|                                 | cycles after the previous slot read it, so it adds to the first  |
|                                 | slot's sum. Sums are formed in channel order with saturation at  |
|                                 | each step.                                                       |
+---------------------------------+------------------------------------------------------------------+
| left and right accumulate of    | Different accumulators, written at the ends of different cycles  |
| one slot                        | (slot cycles 23 and 24). They never meet.                        |
+---------------------------------+------------------------------------------------------------------+
| frame strobe during a sweep     | Ignored. STROBE_IGNORED counts one and the sweep is unaffected.  |
+---------------------------------+------------------------------------------------------------------+
| frame strobe with the run bit   | Ignored and not counted. A strobe during a sweep is counted      |
| clear or during a core reset    | whatever the run bit.                                            |
+---------------------------------+------------------------------------------------------------------+
| frame strobe in the cycle after | Ignored and not counted. The integration notes require strobes   |
| an accepted strobe              | one frame apart.                                                 |
+---------------------------------+------------------------------------------------------------------+
| frame strobe while beats of the | The beats go on. Beats not yet loaded into the output register   |
| previous frame still leave      | by slot cycle 22 of the new sweep's slot 0 are dropped and       |
|                                 | counted, and all accumulators are cleared in that cycle.         |
+---------------------------------+------------------------------------------------------------------+
| beat load and the sweep's first | The clear wins. No beat is loaded at the edge that ends slot     |
| clear at one edge               | cycle 22 of slot 0, even if the output register is free or its   |
|                                 | beat is being accepted. BEAT_DROPPED adds 16 minus the beats     |
|                                 | loaded before that edge, and nothing at the first sweep after a  |
|                                 | core reset.                                                      |
+---------------------------------+------------------------------------------------------------------+
| ``mix_ready`` low past the next | The beat in the output register stays, with ``mix_valid`` high,  |
| sweep                           | until accepted. The beats not yet loaded are dropped, counted in |
|                                 | BEAT_DROPPED, and their sums cleared. The next beats are those   |
|                                 | of the new frame, starting with beat 0 after its last            |
|                                 | accumulate. ``mix_valid`` never falls without a handshake, and   |
|                                 | the receiver realigns on ``mix_last``.                           |
+---------------------------------+------------------------------------------------------------------+

5.3 Resets and the host bus
---------------------------

The outcomes for accesses around the resets and for requests on the AXI4-Lite
port are given below.

+---------------------------------+------------------------------------------------------------------+
| Requests                        | Outcome                                                          |
+=================================+==================================================================+
| write and read arriving         | The write is taken first. The read is taken two edges after the  |
| together                        | write's response handshake and returns what the write left.      |
+---------------------------------+------------------------------------------------------------------+
| address without data            | Not taken. ``s_axil_awready`` and ``s_axil_wready`` rise only    |
|                                 | after both valid signals have been sampled high. A read that is  |
|                                 | waiting meanwhile is taken first.                                |
+---------------------------------+------------------------------------------------------------------+
| memory access during a sweep    | Waits for the host window, then executes (section 4.2).          |
+---------------------------------+------------------------------------------------------------------+
| memory access while the core is | Answered with SLVERR at E1 + 1, with data 0 and nothing written. |
| in reset                        | STATUS.core_reset reads 1 meanwhile.                             |
+---------------------------------+------------------------------------------------------------------+
| register access while the core  | Served. The event counters read 0. While ``bist_en`` is high,    |
| is in reset                     | STATUS and BIST_FAIL_MAP report the BIST. A write to CONTROL     |
|                                 | takes effect.                                                    |
+---------------------------------+------------------------------------------------------------------+
| memory access raised to the     | Ended with SLVERR, with the response set at the first            |
| core when the core reset        | ``ctrl_clk`` edge at or after P + 3, where P is the ``clk`` edge |
| asserts                         | that samples ``rst_n`` low. A write that the core had executed   |
|                                 | before the reset has taken effect, and one not yet executed      |
|                                 | never does. Read data is 0. The order of the execution and the   |
|                                 | reset is free.                                                   |
+---------------------------------+------------------------------------------------------------------+
| key-on waiting for a refill     | Ended with SLVERR as above. The directory is emptied and muted   |
| when the core reset asserts     | by the reset in any case.                                        |
+---------------------------------+------------------------------------------------------------------+
| access whose response was       | The response stands.                                             |
| already given when either reset |                                                                  |
| asserts                         |                                                                  |
+---------------------------------+------------------------------------------------------------------+
| any access during a control     | No handshake. Every ready and valid output of the slave is low   |
| reset                           | while the reset lasts, and the run bit is 0.                     |
+---------------------------------+------------------------------------------------------------------+
| access taken before a control   | No response is given. A request not yet executed by the core is  |
| reset                           | dropped and never executes, including a key-on held by a refill. |
|                                 | A write that the core has executed has taken effect, and read    |
|                                 | data is discarded. The host's port is reset with ``ctrl_rst_n``  |
|                                 | (integration notes, section 2).                                  |
+---------------------------------+------------------------------------------------------------------+
| access in the first cycle after | Valids presented from the first edge after ``ctrl_rst_n`` rises  |
| the control reset ends          | are taken at ``ctrl_clk`` edge R + 4, where R is the first       |
|                                 | ``ctrl_clk`` edge that samples the pin high.                     |
+---------------------------------+------------------------------------------------------------------+
| memory access in the first      | Served normally. Its decode comes at or after ``clk`` edge R +   |
| cycle after the core reset ends | 4, where R is the edge that samples ``rst_n`` high, and the core |
|                                 | is out of reset from R + 3 (STATUS.core_reset falls then). An    |
|                                 | access taken at ``clk`` edge R + 2 or later is served, and one   |
|                                 | taken earlier, while the core is in reset, is refused with       |
|                                 | SLVERR.                                                          |
+---------------------------------+------------------------------------------------------------------+
| transfers in the two edges      | ``m_axi_arvalid`` is low while ``rst_n`` is low, and             |
| between a reset pin and its     | ``s_axil_bvalid`` and ``s_axil_rvalid`` are low while            |
| domain reset                    | ``ctrl_rst_n`` is low. Everything else proceeds normally until   |
|                                 | the domain reset asserts.                                        |
+---------------------------------+------------------------------------------------------------------+
| AXI4 read port during a core    | ``m_axi_arvalid`` and ``m_axi_rready`` are low. Addresses and    |
| reset                           | beats are neither offered nor taken.                             |
+---------------------------------+------------------------------------------------------------------+
| mix stream during a core reset  | ``mix_valid`` is low and the output register is empty.           |
+---------------------------------+------------------------------------------------------------------+
