# ==============================================================================
# setup.tcl  Libraries, constraints and checks shared by the stages
# ==============================================================================

set ::flow_dir [file dirname [file normalize [info script]]]
source [file join $::flow_dir settings.tcl]
set_thread_count $threads

if {[info exists ::env(STAGE_DIR)]} {
    set stage_dir $::env(STAGE_DIR)
    file mkdir $stage_dir/reports
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_liberties {{corners {}}} {
    global corner_libs
    if {$corners eq {}} {
        set corners [dict keys $corner_libs]
    }
    define_corners {*}$corners
    set ::loaded_corners $corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {odb {corners {}}} {
    global platform_dir
    read_db $odb
    read_liberties $corners
    read_rc
}

# Wire parasitics per layer and corner, fitted to the kit's extraction of a
# routed run (flow/rc.tcl, written by flow/fit_rc.py), for the corners that
# are loaded.
proc read_rc {} {
    set file [open [file join $::flow_dir rc.tcl]]
    set lines [split [read $file] \n]
    close $file
    set count 0
    foreach line $lines {
        if {![regexp {^set_(layer|wire)_rc -corner (\S+) } $line -> kind corner]} continue
        if {$corner ni $::loaded_corners} continue
        eval $line
        incr count
    }
    if {$count == 0} {
        error "flow/rc.tcl sets nothing for the corners $::loaded_corners"
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow stops on a constraint that names nothing and on any endpoint
# that no constraint reaches.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $log]
    if {[llength $unmatched]} {
        error "$sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc require_constrained {} {
    utl::teeStringBegin
    set clean [check_setup -verbose]
    set log [utl::teeStringEnd]
    if {!$clean} {
        error "check_setup is not clean:\n$log"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc require_supplies {{grid 1}} {
    global supply_nets
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, first: [lrange $open 0 9]"
    }
    if {!$grid} {
        return
    }
    foreach net $supply_nets {
        if {![check_power_grid -net $net -error_file $::stage_dir/reports/grid_$net.rpt]} {
            error "power grid of $net is not connected, see grid_$net.rpt"
        }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro is known by its role and index, found from the unit that holds
# it and the last index in its name (states.word[3].memory.macro is state 3).
proc macros_by_role {} {
    global macro_roles
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name  [$inst getName]
        set plain [string map {\\ {}} $name]
        set role  ""
        foreach {candidate pattern} $macro_roles {
            if {[regexp -- $pattern $plain]} {
                set role $candidate
                break
            }
        }
        if {$role eq "" || ![regexp {.*\[(\d+)\]} $plain -> index]} {
            error "macro $name belongs to no macro role"
        }
        if {[dict exists $macros "$role $index"]} {
            error "macros [dict get $macros "$role $index"] and $name both claim $role $index"
        }
        dict set macros "$role $index" $name
    }
    return $macros
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins of the north and south edges go to the stretch of the edge that no
# macro covers and that lies nearest the middle of the edge.
proc pin_region {edge} {
    global macro_halo
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    if {$edge eq "west"} {
        return "left:*"
    }
    if {$edge eq "east"} {
        return "right:*"
    }
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set reach [dbu $macro_halo]
        if {($edge eq "north" && [$box yMax] >= [$core yMax] - $reach) || ($edge eq "south" && [$box yMin] <= [$core yMin] + $reach)} {
            lappend covered [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box xMax] + [dbu $macro_halo]}]]
        }
    }
    set spans {}
    set start [$core xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {$low > $start} {
            lappend spans [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < [$core xMax]} {
        lappend spans [list $start [$core xMax]]
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set best {}
    foreach span $spans {
        lassign $span low high
        set distance [expr {$middle < $low ? $low - $middle : ($middle > $high ? $middle - $high : 0)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $low $high]
        }
    }
    lassign $best distance low high
    set side [expr {$edge eq "north" ? "top" : "bottom"}]
    return "$side:[microns $low]-[microns $high]"
}

proc place_pins_by_edge {} {
    global pin_edges pin_layer_horizontal pin_layer_vertical
    set block [ord::get_db_block]
    foreach {edge patterns} $pin_edges {
        set names {}
        foreach pattern $patterns {
            foreach term [$block getBTerms] {
                if {[string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND}} {
                    lappend names [$term getName]
                }
            }
        }
        set_io_pin_constraint -pin_names $names -region [pin_region $edge]
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
