# ==============================================================================
# route_settings.tcl  Settings of clock tree, routing and finish
# ==============================================================================

set route_threads     8

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Trunk and regions
set clock_root_buffer       sg13g2_buf_16
set clock_macro_buffer      sg13g2_buf_16
set clock_inverter_cell     sg13g2_inv_8
set clock_regions           16
set clock_region_passes     40
set clock_region_penalty    20
set clock_macro_clearance   15
set clock_root_offset       20

# Region trees
set clock_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size      8
set clock_cluster_diameter  50
set clock_buffer_distance   200
set clock_gate_cell         {sg13g2_slgcp_1 GCLK}
set clock_gate_buffer       sg13g2_buf_8

# Balance. Steps are the slow-corner delays of each cell driving 20 fF (ns),
# and every sink is brought within the window below the latest one.
set clock_delay_buffer      sg13g2_buf_4
set clock_delay_step        0.17
set clock_coarse_delay_cell sg13g2_dlygate4sd3_1
set clock_coarse_delay_step 0.70
set clock_delay_limit       30
set clock_balance_window    0.35
set clock_balance_passes    4

# A macro's clock may arrive this much after its earliest read register; the
# read keeps about 1.0 ns of its 1.1 ns slack at slow (specification 9.4).
set clock_macro_tolerance   0.10

# Port registers are held within 0.5 ns of their mean clock arrival at
# sign-off; the tree moves any later than this target (ns).
set port_skew_target        0.30

# Sign-off holds clock-pin slew to 150 ps at the typical corner. Routed
# leaves of run r15 read 1.25 to 1.38 times their typical slew at the slow
# corner, and the tree is built to 0.14 ns at slow on the placement
# estimate to leave room for routing detours.
set clock_leaf_slew         0.14

# Other clock nets below the trunk are held to 0.22 ns on the same estimate,
# under the 0.30 ns clock-path limit of the constraints.
set clock_branch_slew       0.22
set clock_slew_passes       3

# Scan shift adds the 0.10 ns pin skew to the 0.05 ns hold uncertainty that
# the flow constraints carry, so hold is repaired to 0.12 ns.
set hold_margin_flow        0.12

# Slew and capacitance margins (percent) and the setup margin (ns) of the
# repair on global-route parasitics, for the detours of detailed routing.
set route_slew_margin       10
set route_cap_margin        10
set setup_margin_route      0.05
set route_repair_rounds     3

# Capacitance scale of the extraction at each corner, as sign-off takes it
set extraction_c_scale      {slow 1.12 fast 0.88}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer that global routing holds back
set route_adjustment {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}
set antenna_diode     sg13g2_antennanp
set antenna_rounds    3
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set sram_gds          $sram_dir/gds/$sram_master.gds
set cell_gds          $platform_dir/gds/sg13g2_stdcell.gds
set layer_map         $platform_dir/sg13g2.map
set klayout_tech      $platform_dir/sg13g2.lyt
set gds_allow_empty   {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
