# ==============================================================================
# eco_last.tcl  Last repairs of the routed database on its own extraction
# ==============================================================================

# The eco stage repairs setup by sizing and pin swaps alone, and its last
# hold repair and reroute can leave a few endpoints and pins over a limit
# that sign-off then finds (run r33 at the eco stage: setup -0.033 ns at one
# endpoint, two pins at 2.571 ns of slew against 2.507 ns). This stage reads
# the eco stage's database with its extraction and mends what is left by
# script: detours on the failing setup paths, then drivers of slow pins.

source [file join [file dirname [info script]] eco_setup.tcl]
source [file join $::flow_dir eco_route.tcl]

# ------------------------------------------------------------------------------
# Detours on failing setup paths
# ------------------------------------------------------------------------------

# A run of cells on a path that lies far from both the pin that feeds it
# and the pin that it feeds, while those two lie close together, is a
# detour. In r33 the directory select path went from x = 2,016 um to a
# NAND gate and a buffer at x = 222 um, placed beside the gate's other load,
# and back to x = 1,972 um, with 1.1 ns of wire delay out and back. Each
# cell of the run is cloned at the middle of the two pins, the clones are
# chained, and every load of a cell that lies nearer the middle than the
# cell moves to its clone; a cell left without loads is removed. Only the
# path's own cells are copied, so the other loads keep their drivers.
set last_setup_margin 0.05
set detour_far  [dbu 400]
set detour_near [dbu 400]
set detour_paths 50

proc pin_point {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term ne "NULL"} {
        lassign [$term getAvgXY] found x y
        return [list $x $y]
    }
    set port [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$port eq "NULL"} {
        error "no place for the pin [get_full_name $pin]"
    }
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of a path as {inst input_pin output_pin}, with the pins before and
# after each one
proc path_cells {path_end} {
    set pins {}
    foreach point [get_property $path_end points] {
        lappend pins [get_property $point pin]
    }
    set cells {}
    for {set i 1} {$i + 1 < [llength $pins]} {incr i 2} {
        set input  [lindex $pins $i]
        set output [lindex $pins [expr {$i + 1}]]
        set term [sta::sta_to_db_pin $input]
        if {$term eq "NULL"} break
        if {[sta::sta_to_db_pin $output] eq "NULL" || [[sta::sta_to_db_pin $output] getInst] ne [$term getInst]} {
            error "path [get_full_name [get_property $path_end endpoint]]: pins out of order at [get_full_name $input]"
        }
        lappend cells [list [$term getInst] [lindex $pins [expr {$i - 1}]] $input $output [lindex $pins [expr {$i + 2}]]]
    }
    return $cells
}

proc find_detours {} {
    global last_setup_margin detour_far detour_near detour_paths
    set runs [dict create]
    set used [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $last_setup_margin \
                          -group_path_count $detour_paths -endpoint_path_count 1] {
        set cells [path_cells $path_end]
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            set entry [pin_point [lindex $cells $i 1]]
            set found -1
            for {set j $i} {$j < min($count, $i + 4)} {incr j} {
                set exit [pin_point [lindex $cells $j 4]]
                if {[distance $entry $exit] > $detour_near} continue
                set far 1
                for {set k $i} {$k <= $j} {incr k} {
                    set point [inst_point [lindex $cells $k 0]]
                    if {[distance $point $entry] < $detour_far || [distance $point $exit] < $detour_far} {
                        set far 0
                    }
                }
                if {$far} {
                    set found $j
                }
            }
            if {$found < 0} continue
            set run [lrange $cells $i $found]
            set key {}
            foreach cell $run {
                lappend key [[lindex $cell 0] getName]
            }
            set taken 0
            foreach name $key {
                if {[dict exists $used $name]} {
                    set taken 1
                }
            }
            if {!$taken} {
                foreach name $key {
                    dict set used $name 1
                }
                dict set runs $key [list $run $entry [pin_point [lindex $cells $found 4]]]
                puts [format "detour on the path to %s (slack %.3f ns): %s" \
                    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] [join $key " "]]
            }
            set i $found
        }
    }
    return $runs
}

set detour_clones 0
proc mend_detour {run entry exit} {
    global detour_clones
    set block [ord::get_db_block]
    set x [expr {([lindex $entry 0] + [lindex $exit 0]) / 2}]
    set y [expr {([lindex $entry 1] + [lindex $exit 1]) / 2}]
    set previous_net NULL
    set originals {}
    for {set k 0} {$k < [llength $run]} {incr k} {
        lassign [lindex $run $k] inst before input output after
        set master [$inst getMaster]
        set clone  [odb::dbInst_create $block $master detour_clone_$detour_clones]
        $clone setOrient R0
        $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        set input_term [sta::sta_to_db_pin $input]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            set name [[$term getMTerm] getName]
            if {$k > 0 && $term eq $input_term} {
                set net $previous_net
            }
            [$clone findITerm $name] connect $net
        }
        set output_term [sta::sta_to_db_pin $output]
        set old_net [$output_term getNet]
        set new_net [odb::dbNet_create $block detour_net_$detour_clones]
        [$clone findITerm [[$output_term getMTerm] getName]] connect $new_net
        set next_term [expr {$k + 1 < [llength $run] ? [sta::sta_to_db_pin [lindex $run [expr {$k + 1}] 2]] : "NULL"}]
        set exit_term [sta::sta_to_db_pin $after]
        set here [inst_point $inst]
        set moved 0
        foreach term [$old_net getITerms] {
            if {![$term isInputSignal] || $term eq $next_term} continue
            lassign [$term getAvgXY] found load_x load_y
            set load [list $load_x $load_y]
            if {$term eq $exit_term || [distance $load [list $x $y]] < [distance $load $here]} {
                $term disconnect
                $term connect $new_net
                incr moved
            }
        }
        if {[$old_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$old_net getWire]
        }
        puts [format "detour: %s (%s) cloned as %s at (%.1f, %.1f) um, %d loads moved" [$inst getName] \
            [$master getName] [$clone getName] [microns $x] [microns $y] $moved]
        lappend originals [list $inst $old_net]
        set previous_net $new_net
        incr detour_clones
    }

    # Originals without loads go, last first, with their output nets
    foreach entry [lreverse $originals] {
        lassign $entry inst net
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} continue
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        puts "detour: [$inst getName] has no loads left and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        foreach input $inputs {
            if {[$input getWire] ne "NULL"} {
                odb::dbWire_destroy [$input getWire]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Pins over their slew or capacitance limit
# ------------------------------------------------------------------------------

# As in the eco stage: slew is read against 2.45 ns where the kit's
# 2.507 ns applies, capacitance against each pin's Liberty limit, with the
# test pins held as the functional mode holds them. The driver gets the
# next drive strength, or, where it has none, a buffer beside it for all
# its loads.
proc limit_drivers {} {
    set test_pins [get_ports {test_mode scan_en bist_en scan_in[*]}]
    set_case_analysis 0 $test_pins
    set_max_transition 2.45 [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set report [utl::teeStringEnd]
    unset_case_analysis $test_pins
    set drivers [dict create]
    foreach line [split $report \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
            error "unread limit line: $line"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "limit report names no pin: $name"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[$net getSigType] eq "CLOCK"} {
            error "clock pin $name over its limit: the clock leaves of the eco stage are to be mended"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "net of $name has no driving cell"
        }
        puts "over its limit: $name, driven by [[$driver getInst] getName]"
        dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    return $drivers
}

proc larger_drive {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
        return {}
    }
    set best {}
    foreach cell [get_lib_cells ${base}_*] {
        set name [get_name $cell]
        if {![regexp {_(\d+)$} $name -> other] || $name ne "${base}_$other" || $other <= $size} continue
        set barred 0
        foreach pattern $::place_dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && ($best eq {} || $other < [lindex $best 1])} {
            set best [list $name $other]
        }
    }
    return [lindex $best 0]
}

set limit_buffers 0
proc mend_limit_drivers {drivers} {
    global limit_buffers
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set larger [larger_drive $master]
        if {$larger ne {}} {
            replace_cell $name $larger
            puts "limit: $name $master -> $larger"
            continue
        }
        set output NULL
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set output $term
            }
        }
        set pins {}
        foreach term [[$output getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend pins [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            }
        }
        lassign [$output getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list [microns $x] [microns $y]] \
            -buffer_name last_limit_$limit_buffers -net_name last_limit_net_$limit_buffers
        puts "limit: $name is the largest $master, [llength $pins] loads behind a buffer"
        incr limit_buffers
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each extraction runs in a session of its own, as in the eco stage
proc extract_again {title} {
    global stage_dir route_threads
    set database $stage_dir/6_eco_last_pass.odb
    set spef     $stage_dir/6_eco_last_pass.spef
    write_db $database
    exec env ROUTE_DB=$database SPEF=$spef \
        openroad -no_init -no_splash -exit -threads $route_threads -log $stage_dir/6_eco_last_pass_spef.log \
        [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
    read_extraction $spef $title
    file delete $database
}

set detours [find_detours]
set drivers [limit_drivers]
puts "detours on paths under $last_setup_margin ns: [dict size $detours], drivers of pins over a limit: [dict size $drivers]"

if {[dict size $detours] || [dict size $drivers]} {
    set before [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    dict for {key entry} $detours {
        mend_detour {*}$entry
    }
    mend_limit_drivers $drivers
    global_connect
    reroute_changes $before

    # Hold of the changed paths on the new wires, keeping the setup margin,
    # as at the end of the eco stage
    extract_again "rerouted database after the last repairs"
    # The host inputs' second minimum delay of the eco stage, for scan shift
    source /opt/signoff/sdc.tcl
    set host_inputs [get_ports -filter "direction == input" s_axil_*]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 -add_delay $host_inputs
    set before [placement_snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin_eco -setup_margin $last_setup_margin -verbose
    reroute_changes $before
}

# ------------------------------------------------------------------------------
# Limits on the final wires
# ------------------------------------------------------------------------------

# The hold buffers and reroutes above change loads and wires again: in r33
# they left a buffer at 602 fF against its 600 fF limit, which sign-off
# found. The result is extracted and its limits read once more, and what is
# over is mended and routed; the pins still over after that are listed for
# sign-off to judge.
extract_again "database before the last limit check"
set drivers [limit_drivers]
puts "drivers of pins over a limit on the final wires: [dict size $drivers]"
if {[dict size $drivers]} {
    set before [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    mend_limit_drivers $drivers
    global_connect
    reroute_changes $before
    extract_again "database after the last limit repair"
    set drivers [limit_drivers]
    puts "drivers of pins over a limit after the last repair: [dict size $drivers]"
}

finish_eco_route eco_last
write_db $stage_dir/6_eco_last.odb
