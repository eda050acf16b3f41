# ==============================================================================
# voice_array.sdc  Clocks and interfaces of the at-speed modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period   8.51
set ctrl_period   17.02

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ctrl_clk -period $ctrl_period -waveform [list 0 [expr {$ctrl_period / 2}]] [get_ports ctrl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set setup_margin  0.26
set hold_margin   0.05
set pin_skew      0.10
set duty_shift    [expr {0.05 * $core_period}]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# clk and ctrl_clk enter on different edges, so paths between the domains
# also carry the largest skew allowed between the two clock pins.
set_clock_uncertainty -from core_clk -to ctrl_clk -setup [expr {$setup_margin + $pin_skew}]
set_clock_uncertainty -from core_clk -to ctrl_clk -hold  [expr {$hold_margin + $pin_skew}]
set_clock_uncertainty -from ctrl_clk -to core_clk -setup [expr {$setup_margin + $pin_skew}]
set_clock_uncertainty -from ctrl_clk -to core_clk -hold  [expr {$hold_margin + $pin_skew}]

# The falling edge of clk may lie anywhere in a 45 to 55% duty cycle, which
# moves every half-cycle path (macro input registers) by 5% of the period.
set_clock_uncertainty -rise_from core_clk -fall_to core_clk -setup [expr {$setup_margin + $duty_shift}]
set_clock_uncertainty -rise_from core_clk -fall_to core_clk -hold  [expr {$hold_margin + $duty_shift}]
set_clock_uncertainty -fall_from core_clk -rise_to core_clk -setup [expr {$setup_margin + $duty_shift}]
set_clock_uncertainty -fall_from core_clk -rise_to core_clk -hold  [expr {$hold_margin + $duty_shift}]
set_clock_uncertainty -from ctrl_clk -fall_to core_clk -setup [expr {$setup_margin + $pin_skew + $duty_shift}]
set_clock_uncertainty -from ctrl_clk -fall_to core_clk -hold  [expr {$hold_margin + $pin_skew + $duty_shift}]
set_clock_uncertainty -fall_from core_clk -to ctrl_clk -setup [expr {$setup_margin + $pin_skew + $duty_shift}]
set_clock_uncertainty -fall_from core_clk -to ctrl_clk -hold  [expr {$hold_margin + $pin_skew + $duty_shift}]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ctrl_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Clock-path slew limit. The tree is built to meet it at the slow corner,
# and the clock report reads the slew at every pin of the tree against it.
set clock_slew_limit 0.30
set_max_transition -clock_path $clock_slew_limit [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside  [at_mean_arrival core_clk]
set ctrl_outside  [at_mean_arrival ctrl_clk]

# A chip tree balanced to the published insertion delay may clock its own
# registers up to the pin skew before the block's mean edge, so data at a
# port may change that much early. A hold margin is added on top.
set port_hold_margin 0.05
set port_min         [expr {-($pin_skew + $port_hold_margin)}]

# AXI4 read master
set_input_delay  {*}$core_outside -max 4.7 [get_ports -filter "direction == input" m_axi_*]
set_input_delay  {*}$core_outside -min $port_min [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core_outside -max 4.7 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core_outside -min $port_min [get_ports -filter "direction == output" m_axi_*]

# Mix stream and frame strobe
set_input_delay  {*}$core_outside -max 3.4 [get_ports {mix_ready frame_strobe}]
set_input_delay  {*}$core_outside -min $port_min [get_ports {mix_ready frame_strobe}]
set_output_delay {*}$core_outside -max 3.4 [get_ports {mix_data[*] mix_last mix_valid}]
set_output_delay {*}$core_outside -min $port_min [get_ports {mix_data[*] mix_last mix_valid}]

# AXI4-Lite slave
set_input_delay  {*}$ctrl_outside -max 8.5 [get_ports -filter "direction == input" s_axil_*]
set_input_delay  {*}$ctrl_outside -min $port_min [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$ctrl_outside -max 8.5 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$ctrl_outside -min $port_min [get_ports -filter "direction == output" s_axil_*]

# Test and BIST, half a core period
set test_budget   [expr {$core_period / 2}]
set_input_delay  {*}$core_outside -max $test_budget [get_ports bist_start]
set_input_delay  {*}$core_outside -min $port_min    [get_ports bist_start]
set_output_delay {*}$core_outside -max $test_budget [get_ports {bist_done bist_fail scan_out[*]}]
set_output_delay {*}$core_outside -min $port_min    [get_ports {bist_done bist_fail scan_out[*]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$ctrl_outside 0.0 [get_ports ctrl_rst_n]

# rst_n and ctrl_rst_n are asynchronous, and the only registers that they
# reach are the first stages of their three-stage synchronizers, so the
# pin-to-flop delay is bounded to one core period and the hold check, which
# has no meaning here, is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# Each pin also holds its port's AXI valid outputs low through one gate. That
# path is not timed. The partner port is reset by the same pin and samples
# nothing while it is low, and when the pin rises the register behind the gate
# is still cleared by the domain reset, so the output stays low. The bench
# (test=reset_valid) checks the outputs at every edge while the pins are low.
set_false_path -from [get_ports rst_n] -to [get_ports m_axi_arvalid]
set_false_path -from [get_ports ctrl_rst_n] -to [get_ports {s_axil_bvalid s_axil_rvalid}]
