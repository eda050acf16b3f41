# ==============================================================================
# eco_setup.tcl  Routed database, parasitics and rerouting for the eco steps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $::flow_dir route_settings.tcl]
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

# Hold is repaired to the 0.10 ns pin skew of scan shift, the 0.03 ns that
# sign-off must keep in every mode and 0.02 ns for the last detailed route.
# Run r09 kept 0.03 ns here and missed shift hold by 0.107 ns at sign-off,
# and run r29 kept the flow's 0.12 ns and read +0.007 ns in shift at fast.
set hold_margin_eco 0.15

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Placement and global-route estimates set the clock latencies up to half a
# nanosecond apart from the extracted ones, so hold and setup are repaired
# here on the routed wires.
# Sign-off reads the nominal extraction at 1.12 times its capacitance at the
# slow corner and 0.88 times at the fast one (the C_UNIT of its SPEF files),
# and so do the copies read here.
proc scaled_spef {source scale target} {
    set in  [open $source]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$found} {
        error "$source has no C_UNIT line"
    }
}
proc read_extraction {source title} {
    global stage_dir extraction_c_scale
    foreach {corner scale} $extraction_c_scale {
        set spef $stage_dir/[file rootname [file tail $source]]_$corner.spef
        scaled_spef $source $scale $spef
        read_spef -corner $corner $spef
    }
    puts $title
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
}
read_extraction $::env(ROUTE_SPEF) "routed database before repair"

# ------------------------------------------------------------------------------
# Clock cells held in place
# ------------------------------------------------------------------------------

# Legalization after a repair moved trunk and spine buffers aside for hold
# buffers, and the detailed route of their nets then stopped with DRT-0206
# (pins not visited on the trunk, spine, hub and root nets in trial r31). A
# moved clock cell would also undo the balance of the tree, so every cell
# that drives a clock net keeps its place from here on.
set held_clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            $inst setPlacementStatus FIRM
            incr held_clock_cells
            break
        }
    }
}
puts "clock cells held in place: $held_clock_cells"

# ------------------------------------------------------------------------------
# Routing of changed nets
# ------------------------------------------------------------------------------

proc placement_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $before
}

# Nets whose pins were added, moved, flipped or resized lose their wires and
# are routed again.
proc reroute_changes {before} {
    global stage_dir route_arguments

    # A held clock cell that was resized is legalized with the rest, since
    # its larger master can overlap a held neighbour, and then held again.
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            lappend resized $inst
        }
    }
    detailed_placement
    foreach inst $resized {
        $inst setPlacementStatus FIRM
    }
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
    detailed_route {*}$route_arguments
}

set route_arguments [list \
    -output_drc           $stage_dir/reports/eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose              1]
