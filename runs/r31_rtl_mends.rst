============================================
r31 Layout of the AXI reset and 6-lane mends
============================================

1 Cause
=======

Two faults of the RTL frozen at 30ded86 were found by cases run cycle by
cycle against the requirements.

* ``m_axi_arvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` stayed high for
  two edges after their reset pin was sampled low, because each domain reset
  asserts through a three-stage synchronizer and those registers were cleared
  by the domain reset alone. The AXI protocol requires a port's valid outputs
  to be low while its reset is low (AMBA AXI and ACE Protocol Specification,
  section A3.1.2).
* At 6 lanes a window that starts at 17 to 19 within its half needs samples of
  three blocks, and the last word of its own half and the first word of the
  block after the other half's at once. The slot played the old contents of
  the half, so taps 21 to 23 came from 40 samples back.

2 Fix
=====

The RTL (commits 72dfe61 and a965416) gates each valid output with its reset
pin (specification, section 2.2) and, at 6 lanes only, refills a half twice:
early into its first three words while its last word still serves the window,
then in full at the crossing (specification, section 7.6). The early logic is
generated only at 6 lanes, so 3 to 5 lanes keep their netlists' logic. The
bench gained ``test=reset_valid`` (sign-off bench) and ``test=window_blocks``
(``make check-lanes``), and the model follows section 7.6. Both new tests fail
on the RTL before the mends and pass after them, and four planted faults
(``tests/cases/reset_valid_unmasked.patch`` and three ``window_blocks_*``
patches) are caught by ``make test-bench-faults``.

The layout was then run again from synthesis with the present flow, which
carries the designed clock tree and the reinforced grid of the release 1.1
work. The attempts are listed below. Each changed the flow or the
constraints for a cause read in its logs, and each later attempt restarted
from the first stage whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Where it stopped
     - Cause
     - Change
   * - a
     - clock tree stage
     - the port-register search took the reset pins, which now start paths
       to the valid outputs through gates alone, for register pins
       (``invalid command name "NULL"``)
     - the search skips pins without an instance (ae59a67)
   * - a
     - global route: setup -3.392 ns that no repair moved
     - ``ctrl_rst_n`` to ``s_axil_rvalid`` under the pins' core-period
       maximum delay, less the 8.5 ns output delay
     - the paths from each pin through its gate are false paths, with the
       reason in the constraints (edcedc0)
   * - a, b
     - eco stage, first detailed reroute: DRT-0206
     - pins not visited on the trunk, spine, hub, root and balance nets, all
       under the trunk's rule of twice the width and spacing; in b with every
       clock cell held in place, so no trunk cell had moved
     - clock cells held in the eco stage (c358de5), then the trunk nets at
       the default width and spacing (cc2549d)
   * - c
     - eco stage passed; sign-off slack passed, electrical failed
     - ``mix_data[7]``'s port buffer, ``sg13g2_buf_1``, drove 301.3 fF against
       300 fF; the limits step passed over nets with no cell load
     - such a net's driver takes the next drive strength (7c63152)
   * - d
     - the layout of this record
     -
     -

Release 1.0's tree on the same grid and constraints (run r32, kept on a trial
branch) passed the eco stage once a clock cell that the limits step resized
was legalized again (DPL-0033, an overlap of two held clock buffers, fixed for
both in d8efa21), but sign-off read setup -0.165 ns on 16 endpoints
(``cache.position[1]`` to ``cache.candidate_q``) and 6 electrical items, so it
was not taken further.

3 Results
=========

Run r31 is attempt d, the flow of commit 7c63152 from synthesis to GDS and
then ``make signoff`` on that build with ``--record`` added to the sign-off
run. The clock figures come from ``make report-clock-tree`` on its final
database.

.. list-table::
   :header-rows: 1

   * - Item
     - r29 (release 1.0's flow)
     - r31
   * - core_clk sinks at slow
     - 2.310 to 3.781 ns (1.47 ns)
     - 2.616 to 3.823 ns (1.207 ns), 2.899 ns mean
   * - worst clock-path slew at slow
     - 0.420 ns
     - 0.471 ns (14 core_clk pins over 0.30 ns)
   * - sign-off clocks
     - pass
     - fail: port registers 0.533 ns from the mean (4 of 246), clock pins
       181 ps at typical (17 pins)
   * - sign-off slack
     - pass
     - pass (57 of 57)
   * - sign-off electrical
     - pass
     - pass (28 of 28), after the port driver of ``mix_data[7]`` was upsized

The sign-off run printed::

   FAIL  clocks       16 of 21 items passed, 534 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.53322 ns (at most 0.5),
              beat_data[26]$_DFF_P_/CLK at 3.294, mean 2.761; 4 of 246 port registers over
         fail slew/func/typ_1p20V_25C: 181.32 ps (at most 150),
              host.access_data[30]$_DFF_P_/CLK; 17 of 10725 pins over
   PASS  slack        57 of 57 items passed, 264 s
   PASS  electrical   28 of 28 items passed, 262 s

The verdict was ``SIGNOFF FAIL voice_array (not signed off): 28 passed;
failed: clocks, rebuilt; not applicable: frozen, levels, faults, record``.
DRC (0 markers), LVS, power (88.2 mW, of which the clock network 27.3 mW,
against 84.8 mW in r29) and IR drop (0.31%) passed, and record wrote the
run's 18 figures to ``signoff.csv``. Worst setup slack is +0.012 ns (func and
bist, slow) and worst hold slack +0.044 ns (shift, fast). The rebuilt check
failed because it compared the build with the views of release 1.0; with
r31's views committed, ``signoff --only rebuilt`` passes 7 of 7.

The own checks ``check-scan`` and ``check-scan-capture`` stopped at the
control clock's delay cells, which the scan-chain tracer did not follow. Run
again with the tracer mended (3daaa8b) on the same database, both pass. The
floorplan, four-state and TopMetal2 checks passed, and ``report-clock-tree``
failed on the clock-path slew above. The load-case check passed on every
source and the BIST netlist check passed (bist_done 5,128 cycles after
bist_start, bist_fail 0). The load case gave the figures below (power at
1 times, drop and worst current density at 1.25 times)::

   workload  gate-level      109.3 mW   VDD 0.46%   VSS 0.39%   28.4% (Metal1)
   workload  timed netlist   120.3 mW   VDD 0.53%   VSS 0.47%   29.2% (Metal1)
   workload  propagated RTL  174.7 mW   VDD 0.86%   VSS 0.85%   38.8% (Metal1)
   BIST      gate-level      253.5 mW   VDD 1.06%   VSS 0.98%   35.1% (Metal5)
   BIST      propagated RTL  264.7 mW   VDD 1.10%   VSS 1.01%   36.1% (Metal5)

The timed BIST and scan shift checks passed at slow and fast, and
check-views passed. check-views-top failed on one port::

   corner slow ... top worst slack 2.549 ns setup, -0.176 ns hold
   largest difference +0.8222 ns at s_axil_bvalid clock-to-output max (rise), tolerance 0.1 ns
   corner fast ... top worst slack 5.885 ns setup, -0.364 ns hold
   largest difference +0.2113 ns at s_axil_bvalid clock-to-output max (rise), tolerance 0.1 ns

The gate that holds ``s_axil_bvalid`` low in reset lies on that path, and
``s_axil_rvalid``, behind the same kind of gate, is within tolerance. The
cause was found afterwards in the model generator, and the models were written
again (record r31 Views, reset pin arrivals in the clock-to-output arcs).

4 Not done
==========

* Sign-off's clock check is not met. The slow leaves behind the control
  domain's capture gate were upsized once in the eco stage and were still
  slow; a second pass that splits them, and a routed balance of the port
  registers, are not written.
* No release run with the release bars and no manifest were made.
* The published insertion delay, the model's input hold and the trial top
  (review row D4) were not redone on r31's views.
