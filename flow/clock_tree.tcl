# ==============================================================================
# clock_tree.tcl  Clock slew repair and balance of the core tree
# ==============================================================================

# Trunk nets are known by the names that the trunk's buffers give them
proc clock_trunk_net {net} {
    return [regexp {^clock_(root|hub|trunk_\d+_|spine_\d+_(north|south)_)net_} [$net getName]]
}

# A clock buffer in front of the given loads. insert_buffer makes its
# names unique, so the buffer is found again as the loads' new driver. The
# net gets a name of its own, since a net named like an instance is read
# from the SPEF as that instance's pin, and its parasitics are lost (157
# clock drivers partly unannotated in trial t13). The tree builder passes
# over a net whose driver the timing repair inserted, and trunk buffers are
# therefore marked as netlist cells.
proc buffer_loads {cell pins location name} {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}net_
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $net setSigType CLOCK
    set buffer [[driver_of $net] getInst]
    $buffer setSourceType NETLIST
    return $buffer
}

# Slow-corner arrival of core_clk at a pin
proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk slow]} {
        error "no core_clk arrival at $pin_name"
    }
    return [sta::time_sta_ui [dict get $times core_clk slow]]
}

proc read_registers {macro} {
    set registers {}
    set nets {}
    foreach term [$macro getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$term getMTerm] getName] eq "D"} {
                lappend registers "[$inst getName]/CLK"
            } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $registers
}

proc load_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Clock pins of registers and macros below a net, through buffers,
# inverters and clock gates
proc clock_sinks {net} {
    global clock_gate_cell
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master getName] eq [lindex $clock_gate_cell 0]} {
                lappend nets [[$inst findITerm [lindex $clock_gate_cell 1]] getNet]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# Slow-corner latency of the active edge of every core_clk sink, by the
# database's pin name as clock_sinks gives it
proc sink_latencies {} {
    set latencies [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        set term [sta::sta_to_db_pin $pin]
        dict set latencies "[[$term getInst] getName]/[[$term getMTerm] getName]" [sta::time_sta_ui [dict get $corners slow]]
    }
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach pin {A_CLK A_BIST_CLK} {
            set name "[$macro getName]/$pin"
            if {![dict exists $latencies $name]} {
                dict set latencies $name [slow_arrival $name]
            }
        }
    }
    return $latencies
}

# Each node is delayed, by buffers ahead of its input, until its earliest
# sink falls inside the window below the latest sink of the clock, as far
# as its own latest sink allows. Nodes are taken from the root down, so a
# region is matched first and its gates and roots after it.
proc balance_nodes {nodes window} {
    global clock_delay_buffer clock_delay_step clock_delay_limit clock_macro_tolerance
    set latencies [sink_latencies]
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    set added 0
    foreach node $nodes {
        lassign $node input output kind
        set times {}
        foreach sink [clock_sinks $output] {
            if {[dict exists $latencies $sink]} {
                lappend times [dict get $latencies $sink]
            }
        }
        if {![llength $times]} continue
        set early [tcl::mathfunc::min {*}$times]
        set late  [tcl::mathfunc::max {*}$times]
        set need  [expr {$latest - $window - $early}]
        set room  [expr {$latest - $late}]

        # Macro clock pins may arrive no later than the macro tolerance after
        # their earliest read register
        if {$kind eq "macro"} {
            foreach sink [clock_sinks $output] {
                set macro [[ord::get_db_block] findInst [file dirname $sink]]
                foreach register [read_registers $macro] {
                    if {[dict exists $latencies $register]} {
                        set room [expr {min($room, [dict get $latencies $register] + $clock_macro_tolerance - $late)}]
                    }
                }
            }
        }
        if {$need <= 0} continue
        set count [expr {min(int(round($need / $clock_delay_step)), int(floor($room / $clock_delay_step)), $clock_delay_limit)}]
        if {$count <= 0} continue
        set pin [sta::find_pin $input]
        set term [sta::sta_to_db_pin $pin]
        lassign [[$term getInst] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set buffer [buffer_loads $clock_delay_buffer $pin [list [microns $x] [microns $y]] clock_balance]
        }
        incr added $count
    }
    estimate_parasitics -placement
    return $added
}

proc clock_nodes {kind} {
    global clock_gate_cell
    set nodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$kind eq "region" && [string match clock_region_* $name]} {
            lappend nodes [list $name/A [[$inst findITerm X] getNet]]
        } elseif {$kind eq "branch" && [string match clock_free_* $name]} {
            lappend nodes [list $name/A [[$inst findITerm X] getNet]]
        } elseif {$kind eq "branch" && [string match clock_macro_* $name]} {
            lappend nodes [list $name/A [[$inst findITerm X] getNet] macro]
        } elseif {$kind eq "branch" && [string match clock_falling_* $name]} {
            lappend nodes [list $name/A [[$inst findITerm Y] getNet]]
        } elseif {$kind eq "branch" && $master eq [lindex $clock_gate_cell 0]} {
            lappend nodes [list $name/CLK [[$inst findITerm [lindex $clock_gate_cell 1]] getNet]]
        } elseif {$kind eq "leaf" && [regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [lindex [lsearch -all -inline -not [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] ? [$term getNet] : "NULL"}}] NULL] 0]
            if {$output eq "" || [$output getSigType] ne "CLOCK"} continue
            set role ""
            foreach term [$output getITerms] {
                set load [[$term getInst] getMaster]
                if {![$term isInputSignal]} continue
                if {[$load isBlock]} {
                    set role macro
                } elseif {[$load isSequential] && $role eq ""} {
                    set role leaf
                }
            }
            if {$role ne ""} {
                lappend nodes [list $name/A $output $role]
            }
        }
    }
    return $nodes
}

proc latency_range {} {
    set times [dict values [sink_latencies]]
    return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# A clock net whose loads see more than its slew target at the slow corner
# gets the next larger buffer, and where it has the largest already, its
# loads are split in two groups behind buffers of their own. A leaf net
# (one with register or macro loads) is held to a lower target, since its
# routed slew grows most. A step at a time, because a larger buffer loads
# the net above it more (its parent reached 0.35 ns in trial t7).
proc next_buffer {master} {
    global clock_buffers clock_root_buffer
    set sizes [concat $clock_buffers [list $clock_root_buffer]]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return [lindex $sizes [expr {$index + 1}]]
}

proc repair_clock_slew {} {
    global clock_slew_passes clock_leaf_slew clock_branch_slew clock_buffers
    set upsized 0
    set split 0
    for {set pass 0} {$pass < $clock_slew_passes} {incr pass} {
        set slow_nets {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK" || [clock_trunk_net $net]} continue
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {![regexp {^sg13g2_buf_} [[$source getMaster] getName]]} continue
            set worst 0.0
            set leaf 0
            set loads {}
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [[$term getInst] getMaster]
                if {[$load isSequential] || [$load isBlock]} {
                    set leaf 1
                }
                set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
                set slew [get_property [sta::find_pin $name] slew_max]
                set worst [expr {max($worst, $slew)}]
                lassign [$term getAvgXY] found x y
                lappend loads [list $x $y $name]
            }
            if {$worst > ($leaf ? $clock_leaf_slew : $clock_branch_slew)} {
                lappend slow_nets [list $source $loads]
            }
        }

        # Changes wait until every net is read, since the timer cannot update
        # between them.
        set split_nets {}
        set repeat_nets {}
        foreach entry $slow_nets {
            lassign $entry source loads
            set larger [next_buffer [[$source getMaster] getName]]
            if {$larger ne ""} {
                replace_cell [$source getName] $larger
                incr upsized
            } elseif {[llength $loads] >= 2} {
                lappend split_nets $loads
            } else {
                lappend repeat_nets [list $source [lindex $loads 0]]
            }
        }
        estimate_parasitics -placement

        # A strongest driver with one far load gets a repeater halfway
        foreach entry $repeat_nets {
            lassign $entry source load
            lassign [$source getLocation] source_x source_y
            lassign $load load_x load_y name
            set location [list [microns [expr {($source_x + $load_x) / 2}]] [microns [expr {($source_y + $load_y) / 2}]]]
            buffer_loads [lindex $clock_buffers end] [list [sta::find_pin $name]] $location clock_repeat_
            incr split
        }
        foreach loads $split_nets {
            set loads [lsort -integer -index 0 $loads]
            set half  [expr {([llength $loads] + 1) / 2}]
            foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
                set x 0
                set y 0
                set pins {}
                foreach load $group {
                    set x [expr {$x + [lindex $load 0]}]
                    set y [expr {$y + [lindex $load 1]}]
                    lappend pins [sta::find_pin [lindex $load 2]]
                }
                set location [list [microns [expr {$x / [llength $group]}]] [microns [expr {$y / [llength $group]}]]]
                buffer_loads [lindex $clock_buffers end] $pins $location clock_slew_
                incr split
            }
        }
        estimate_parasitics -placement
        puts "clock nets over their slew target, pass $pass: [llength $slow_nets], $upsized drivers upsized and $split buffers added so far"
        if {![llength $slow_nets]} break
    }
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Regions are matched first, then the gates, free roots, macro buffers and
# inverters inside them, then single leaf drivers. Each level is matched in
# passes, since a delay buffer also changes the slew at the node's input.
proc balance_clock_tree {} {
    global clock_balance_passes clock_balance_window
    puts "clock sinks before balance: [latency_range]"
    foreach kind {region branch leaf} {
        for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
            set added [balance_nodes [clock_nodes $kind] $clock_balance_window]
            puts "clock balance at $kind inputs, pass $pass: $added delay buffers, sinks [latency_range]"
            if {!$added} break
        }
    }
}
