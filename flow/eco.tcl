# ==============================================================================
# eco.tcl  Timing repair of the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set_thread_count $route_threads

load_stage $::env(ROUTE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Hold is repaired to the sign-off margin with a little room for the
# difference between this extraction and sign-off's.
set hold_margin_eco 0.03

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Placement and global-route estimates set the clock latencies up to half a
# nanosecond apart from the extracted ones, so hold and setup are repaired
# here on the routed wires.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ROUTE_SPEF)
}
puts "routed database before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_eco -verbose
# Buffer removal stops the resizer with a segmentation fault on extracted
# parasitics, so setup is repaired by sizing and pin swaps only.
repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
detailed_placement

# Nets whose pins were added, moved or resized lose their wires and are
# routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets rerouted after repair: [dict size $touched]"
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/reports/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Detailed route, antennas and fill
# ------------------------------------------------------------------------------

set route_arguments [list \
    -output_drc           $stage_dir/reports/eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose              1]
detailed_route {*}$route_arguments

set round 0
while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas $antenna_diode
    detailed_route {*}$route_arguments
    incr round
}
check_antennas -report_file $stage_dir/reports/antenna_eco.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
require_supplies

report_design_area
write_db $stage_dir/6_eco.odb
