# ==============================================================================
# route.tcl  Detailed routing, antenna repair and fill
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set_thread_count $route_threads

load_stage $::env(GLOBAL_ROUTE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

if {![grt::have_routes]} {
    error "$::env(GLOBAL_ROUTE_DB) holds no global route"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_arguments [list \
    -output_drc           $stage_dir/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose              1]
detailed_route {*}$route_arguments

# Diodes added after routing need their nets routed again
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas $antenna_diode
    detailed_route {*}$route_arguments
    incr round
}
check_antennas -report_file $stage_dir/reports/antenna_route.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
require_supplies

report_design_area
write_db $stage_dir/6_route.odb
