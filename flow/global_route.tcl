# ==============================================================================
# global_route.tcl  Global routing, repair and antenna diodes
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set_thread_count $route_threads

load_stage $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $stage_dir/reports/congestion_route.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
puts "global route before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

# The estimates take the layer parasitics fitted to the kit's extraction
# (flow/rc.tcl), so that slew, capacitance and setup are repaired here on
# the routed lengths, where buffers are still cheap to place. Up to run r09
# the platform's values read Metal5 at less than half its capacitance, and
# 168 drivers were over the capacitance limit after routing. Slew and
# capacitance keep a margin for the detours of detailed routing.
#
# The nets of new and moved cells are routed only at the end of a round,
# and their routes read 0.5 ns worse than the repair's estimate in run r11,
# so the repair runs again on the new routes, up to a few rounds.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $setup_margin_route -verbose
    repair_timing -hold -hold_margin $hold_margin_flow -verbose
    detailed_placement

    # The hold buffers (1,724 in run r08) can leave a few gcells over
    # capacity, which stopped the incremental route (GRT-0232); the detailed
    # router clears such overflow.
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion

    estimate_parasitics -global_routing
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "repair round %d on the new routes: setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]
    if {$setup_slack >= 0 && $hold_slack >= 0} break
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_rounds
check_placement -verbose
check_antennas -report_file $stage_dir/reports/antenna_global.rpt
global_connect
require_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

write_db $stage_dir/5_global_route.odb
