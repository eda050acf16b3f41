=========================================================
r31 Views, reset pin arrivals in the clock-to-output arcs
=========================================================

1 Run
=====

The models of r31 were read back by the trial top (``make check-views-top``),
which failed on one port. The clock-to-output of ``s_axil_bvalid`` was later in
the model than in flat timing at both corners::

   s_axil_bvalid  clock-to-output max  rise  5.4994  4.6772  +0.8222
   s_axil_bvalid  clock-to-output max  fall  5.1585  4.5337  +0.6248
   largest difference +0.2113 ns at s_axil_bvalid clock-to-output max (rise), tolerance 0.1 ns

Since the RTL mends of r31, ``s_axil_bvalid`` and ``s_axil_rvalid`` are each
the AND of their response register and ``ctrl_rst_n``, and the constraints
declare the path from the pin to both outputs false.

2 Cause
=======

The flat figure is right. The flat report starts at
``host.write_response$_DFFE_PN0P_`` and takes the false path as declared. The
table of ``write_timing_model`` was right as well, at 4.444 ns (rise, 1 fF) at
slow. The error came from the step of ``flow/views_model.tcl`` that times each
clock-to-output table again with the port net. That step took the latest
arrival at the output port whose tag named the clock and its source pin.

``ctrl_rst_n`` has an input delay of 0.0 ns against ``ctrl_clk`` with the
register nearest the mean clock arrival as its reference pin
(``cache.directory.keyon_channel[5]$_DFF_P_/CLK``). Its arrival therefore holds
that register's clock latency of 2.944 ns at slow. Its tag names ``ctrl_clk``
and the clock's source pin exactly as a register launch does, and the false
path is not applied to an arrival, only to the check at the endpoint. A session
on r31's database with the model's constraints listed the arrivals at the port
(slow, 1 fF, nominal delays):

.. list-table::
   :header-rows: 1

   * - Output
     - Edge
     - From ``ctrl_rst_n`` (ns)
     - From the response register (ns)
   * - ``s_axil_bvalid``
     - rise
     - 5.2333
     - 4.4301
   * - ``s_axil_bvalid``
     - fall
     - 4.9091
     - 4.2939
   * - ``s_axil_rvalid``
     - rise
     - 5.3592
     - 5.3041
   * - ``s_axil_rvalid``
     - fall
     - 5.0384
     - 4.9669

The reset path arrived last at both outputs, so it set both tables. It is
the combinational arc of 2.289 ns plus the reference latency. At
``s_axil_rvalid`` the register path is longer and the error stayed within
0.08 ns, while at ``s_axil_bvalid`` it reached 0.80 ns. ``m_axi_arvalid``,
behind ``rst_n``, kept its register path. No layout change is needed.

3 Change
========

The step skips every arrival whose path starts at a port of the block, so
each clock-to-output table holds only paths launched by the block's
registers. The reset paths remain in the model as combinational arcs. The
models were written again from r31's database at slow, typical and fast, and
only the clock-to-output tables of ``s_axil_bvalid`` and ``s_axil_rvalid``
changed. A second build of the slow model gave the same bytes. The models in
``views/`` and the port tables of the integration notes were updated.

``make test-check-views-top`` gained a case that applies the old selection to
a copy of the generator. Its slow model is byte for byte the model of r31,
and the trial top rejects it on ``s_axil_bvalid``.

4 Results
=========

The trial top against flat timing for the two gated outputs, max
clock-to-output rise, is given below (ns, top less flat).

.. list-table::
   :header-rows: 1

   * - Output
     - Corner
     - Before
     - After
   * - ``s_axil_bvalid``
     - slow
     - +0.8222
     - -0.0212
   * - ``s_axil_bvalid``
     - fast
     - +0.2113
     - -0.0058
   * - ``s_axil_rvalid``
     - slow
     - +0.0367
     - -0.0212
   * - ``s_axil_rvalid``
     - fast
     - +0.0044
     - -0.0057

The check passed at both corners, with the largest difference -0.0363 ns
(slow, ``s_axil_arvalid`` setup) and -0.0060 ns (fast). check-views and
sign-off's rebuilt check passed on the new models, and
``make test-check-views-top`` rejected all three bad cases.

5 Not done
==========

Only the views were built again. ``make check-views-repeat`` was not run
through make, since its targets would rebuild the layout, and the repeat was
made for the slow model alone. The trial top's own hold (-0.176 ns at slow,
review row D4) is unchanged.
