# ==============================================================================
# eco_route.tcl  Antenna, metal space and fill steps after an eco reroute
# ==============================================================================

# Procedures for a stage that changed a routed database, sourced after
# eco_setup.tcl. They are the last steps of flow/eco.tcl, which keeps its own
# copy of them so that the eco stage of the present layout is not run again
# for a change of form alone.

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

proc repair_eco_antennas {} {
    global antenna_rounds antenna_diode route_arguments
    set round 0
    while {[check_antennas] && $round < $antenna_rounds} {
        repair_antennas $antenna_diode
        detailed_route {*}$route_arguments
        incr round
    }
}

# ------------------------------------------------------------------------------
# Metal space and notch repair
# ------------------------------------------------------------------------------

# The detailed router drops a spacing fault between two shapes of one net
# when the net's own metal fills the gap, but the kit's Mn.b rule measures
# between the edges of the merged polygon, corners included (r15: M2.b at
# 657.60, 319.32 on a Z-shaped Metal2 jog). KLayout checks the routed wires
# of Metal2 to Metal5 against Mn.b, and the nets at its markers are routed
# again, at most space_rounds times.
set space_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
set space_rounds 2

proc eco_metal_space_markers {name round} {
    global stage_dir tech_lef cell_lef sram_lef space_rules
    set started [clock seconds]
    set layout $stage_dir/6_${name}_space.def
    set report $stage_dir/reports/metal_space_${name}_$round.rpt
    file delete $report
    write_def $layout
    exec klayout -zz \
        -rd input_def=$layout \
        -rd lefs=[list $tech_lef $cell_lef $sram_lef] \
        -rd rules=$space_rules \
        -rd report=$report \
        -r [file join $::flow_dir metal_space.py] >@ stdout 2>@ stderr
    file delete $layout
    if {![file exists $report]} {
        error "the metal space check wrote no $report"
    }
    set file [open $report]
    set markers [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    puts "metal space check $round: [llength $markers] markers in [expr {[clock seconds] - $started}] s"
    return $markers
}

proc repair_eco_metal_space {name} {
    global space_rounds route_arguments
    set block [ord::get_db_block]
    set round 0
    while {[llength [set markers [eco_metal_space_markers $name $round]]]} {
        puts [join $markers \n]
        if {$round == $space_rounds} {
            error "[llength $markers] metal space markers remain after $space_rounds rounds, see metal_space_${name}_$round.rpt"
        }
        # KLayout reads net names without the DEF escapes of bus brackets,
        # and the database keeps them.
        set nets [dict create]
        foreach marker $markers {
            set found 0
            foreach net_name [lrange [regexp -all -inline {\S+} $marker] 5 end] {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    set net_name [string map {\[ \\\[ \] \\\]} $net_name]
                    set net [$block findNet $net_name]
                }
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    dict set nets $net_name $net
                    set found 1
                }
            }
            if {!$found} {
                error "metal space marker on no routed signal net: $marker"
            }
        }
        global_route -start_incremental
        dict for {net_name net} $nets {
            odb::dbWire_destroy [$net getWire]
        }
        puts "nets rerouted for metal space: [dict keys $nets]"
        global_route -end_incremental -allow_congestion
        detailed_route {*}$route_arguments
        incr round
    }
}

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

proc finish_eco_route {name} {
    global stage_dir fill_cells
    repair_eco_antennas
    repair_eco_metal_space $name
    check_antennas -report_file $stage_dir/reports/antenna_$name.rpt
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    require_supplies
    report_design_area
}
