# ==============================================================================
# congestion.tcl  Global-route congestion map of a database
# ==============================================================================

# The GUI fills its routing heat map only from a global route run in the
# same session, so this runs in openroad -gui (offscreen) and routes again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

read_db $::env(STAGE_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
gui::dump_heatmap Routing $::env(HEATMAP)
exit
