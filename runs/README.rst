===============================
Voice array implementation runs
===============================

The runs that decided something are listed below, newest last. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty,
with ideal clocks before the clock tree. From r09 on it is sign-off's, with
extracted parasitics, and rows marked "flow constraints" come from the flow's
own report after the clock tree. Each run has a record beside this file, and
the sign-off record is ``signoff.csv`` (the figures of r35).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS func (ns)
     - TNS func (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core (um)
   * - r01_first_placement
     - 40c7e16
     - placement
     - -1.106
     - -276.0
     - +0.344 (ideal)
     - not routed
     - not run
     - 3,120.0 x 1,950.5
   * - r02_wrapper_registers
     - 40c7e16
     - placement, global route
     - -0.909
     - -23.6
     - +0.351 (ideal)
     - 0
     - not run
     - 3,120.0 x 1,950.5
   * - r03_request_stage
     - 30ded86
     - placement, global route
     - +0.363
     - 0.000
     - +0.382 (ideal)
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r04_clock_tree_and_route
     - 30ded86
     - clock tree, global route failed
     - -0.127
     - -0.309
     - -0.014 (shift, fast)
     - 2,333
     - not run
     - 3,157.4 x 1,976.9
   * - r05_decoder_region
     - 30ded86
     - clock tree, 5-iteration global route
     - -0.072 (flow constraints)
     - -0.387
     - +0.103 (flow constraints)
     - 16,552 after 5 iterations
     - not run
     - 3,157.4 x 1,976.9
   * - r06_held_regions
     - 30ded86
     - global route
     - -0.453
     - -12.990
     - +0.034
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r07_macro_clock
     - 30ded86
     - global route; detailed route as a trial
     - -0.221 (flow constraints)
     - -1.525
     - +0.099 (flow constraints)
     - 0
     - router 0; not run by the deck
     - 3,157.4 x 1,976.9
   * - r08_clock_gates
     - 30ded86
     - clock tree; global route stopped
     - -0.176 (flow constraints)
     - -1.330
     - +0.093 (flow constraints)
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r09_routed
     - 30ded86
     - GDS, whole sign-off
     - -1.045
     - -15.75
     - -0.107 (shift, fast)
     - 0
     - 0 (drc passes)
     - 3,157.4 x 1,976.9
   * - r10_eco_repair
     - 30ded86
     - GDS, sign-off timing
     - -2.316
     - -226.0
     - -0.157 (shift, fast)
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r11_fitted_parasitics (r11)
     - 30ded86
     - detailed route, stopped
     - -0.457 (flow, global route)
     - not timed
     - -0.052 (flow, global route)
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r11_fitted_parasitics (r12)
     - 30ded86
     - GDS, sign-off timing
     - -0.241
     - -0.243
     - -0.017 (shift, fast)
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r11_fitted_parasitics (r13)
     - 30ded86
     - GDS, sign-off timing
     - -0.777
     - -6.112
     - +0.005
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r14_one_piece
     - 30ded86
     - make signoff, clean clone
     - -1.045
     - -15.75
     - -0.107 (shift, fast)
     - 0
     - 0 (drc passes)
     - 3,157.4 x 1,976.9
   * - r15_one_piece
     - 30ded86
     - make signoff, clean clone
     - +0.002
     - 0.000
     - +0.014 (shift, fast)
     - 0
     - 1 (M2.b)
     - 3,157.4 x 1,976.9
   * - r15_one_piece (r16)
     - 30ded86
     - eco and GDS on r15's route; drc, lvs, slack
     - +0.002
     - 0.000
     - +0.014 (shift, fast)
     - 0
     - 0 (drc passes)
     - 3,157.4 x 1,976.9
   * - r17_macro_strips_and_tree (r17)
     - 30ded86
     - placement (trial from r15's netlist)
     - -3.548 (flow constraints)
     - -425.8
     - not judged
     - not routed
     - not run
     - 3,157.4 x 1,976.9
   * - r17_macro_strips_and_tree (r18)
     - 30ded86
     - global route (trial)
     - -0.192 (flow constraints)
     - not recorded
     - not recorded
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r17_macro_strips_and_tree (r19)
     - 30ded86
     - global route (trial)
     - +0.071 (flow constraints)
     - 0.000
     - +0.118 (flow constraints)
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r21_closing_attempt
     - 30ded86
     - make signoff, clean clone
     - +0.013
     - 0.000
     - -0.013 (shift, fast)
     - 0
     - 62 (Slt.c.TM1)
     - 3,157.4 x 1,976.9
   * - r26_closing_run
     - 30ded86
     - make signoff, clean clone
     - +0.063
     - 0.000
     - +0.007 (shift, fast)
     - 0
     - 0
     - 3,157.4 x 1,976.9
   * - r27_release_run
     - 30ded86
     - make signoff, clean clone, and signoff --release (release 1.0)
     - +0.063
     - 0.000
     - +0.007 (shift, fast)
     - 0
     - 0
     - 3,157.4 x 1,976.9
   * - r26_row_end_stacks (r28)
     - 30ded86
     - pdn to GDS with row-end stacks, signoff --only
     - -0.048
     - -0.093
     - -0.016 (shift, fast)
     - 0
     - 0
     - 3,157.4 x 1,976.9
   * - r29_closing_run
     - 30ded86
     - make signoff, clean clone, and signoff --release (closing run)
     - +0.063
     - 0.000
     - +0.007 (shift, fast)
     - 0
     - 0
     - 3,157.4 x 1,976.9
   * - r30_eco_hold
     - 30ded86
     - eco stage on r29's route, signoff --only slack
     - +0.061
     - 0.000
     - +0.038 (shift, fast)
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r30_eco_hold (directory tiles)
     - 30ded86
     - clock tree (trial from r29's grid)
     - +0.042 (flow constraints)
     - 0.000
     - +0.110 (flow constraints)
     - not routed
     - not routed
     - 3,157.4 x 1,976.9
   * - r30_clock_tree (t12)
     - 30ded86
     - clock tree on the new grid's placement
     - +0.058 (flow constraints)
     - 0.000
     - +0.113 (flow constraints)
     - not routed
     - not routed
     - 3,157.4 x 1,976.9
   * - r30_clock_tree (t8)
     - 30ded86
     - detailed route; eco stage stopped (DRT-0206)
     - -0.129 (flow constraints, before eco)
     - -0.477 (flow constraints)
     - -0.044 (flow constraints, before eco)
     - 0
     - 0 (router)
     - 3,157.4 x 1,976.9
   * - r30_grid_trial
     - 30ded86
     - GDS (pdn stage on, release 1.0's tree); sign-off not finished
     - +0.065 (flow constraints, after eco)
     - 0.000
     - +0.039 (flow constraints, before eco)
     - 0
     - 0 (router); kit deck not finished
     - 3,157.4 x 1,976.9
   * - r30_current_model
     - 30ded86
     - load-case check on r29's final database
     - not timed
     - not timed
     - not timed
     - r29's
     - r29's
     - 3,157.4 x 1,976.9
   * - r31_rtl_mends
     - a965416
     - make signoff with --record (flow of 7c63152); sign-off fails on clocks
     - +0.012
     - 0.000
     - +0.044 (shift, fast)
     - 0
     - 0
     - 3,157.4 x 1,976.9
   * - r31_rtl_mends (r32, release 1.0's tree)
     - a965416
     - GDS; signoff --only slack, clocks, electrical
     - -0.165
     - -1.117
     - not read
     - 0
     - not run
     - 3,157.4 x 1,976.9
   * - r33_clock_leaves
     - a965416
     - make signoff with --record (commit d5fe51a; stages to detailed route
       from r31); SIGNOFF PASS
     - +0.049
     - 0.000
     - +0.044 (shift, fast)
     - 0
     - 0
     - 3,157.4 x 1,976.9
   * - r35_clock_path_slew
     - a965416
     - make signoff with --record (commit a5dfc95; stages to detailed route
       from r31); SIGNOFF PASS
     - +0.040
     - 0.000
     - +0.044 (shift, fast)
     - 0
     - 0
     - 3,157.4 x 1,976.9
