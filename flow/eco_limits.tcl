# ==============================================================================
# eco_limits.tcl  Nets over their limits on the routed database
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

# ------------------------------------------------------------------------------
# Nets over their limits
# ------------------------------------------------------------------------------

# The nets are read on the extracted wires, before any change, with the
# test pins held as the functional mode holds them. Each pin keeps its own
# Liberty limit: a design-wide set_max_capacitance would also bind the
# larger buffers, whose limits lie above the kit's default of 300 fF, and
# put some 650 nets over it. repair_design stops on this database with
# RSZ-0074 (no tree from the global routes of an untouched net), so the
# nets are mended by script.
#
# Slew is read against 2.45 ns where the kit's default limit of 2.507 ns
# applies, because the timing step after this one routes some of these nets
# again (a trial on r21's route took one pin from under the limit to 0.5 ps
# over it). Pins with a limit of their own, such as the macros' 0.595 ns,
# keep it.
set test_pins [get_ports {test_mode scan_en bist_en scan_in[*]}]
set_case_analysis 0 $test_pins
set_max_transition 2.45 [current_design]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators -digits 3
set limit_report [utl::teeStringEnd]
unset_case_analysis $test_pins

# A signal net over its capacitance limit keeps its near loads, and its far
# half moves behind a buffer halfway to them. A pin over its slew limit gets
# the next drive strength of its driver, or, where the driver is the largest
# of its kind, a buffer beside the driver for all its loads. Clock nets are
# left to the clock step below.
set section {}
set overloaded [dict create]
set slow_drivers [dict create]
foreach line [split $limit_report \n] {
    if {[regexp {^\s*max (slew|capacitance)\s*$} $line -> section]} continue
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
        error "unread limit line: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "limit report names no pin: $name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "net of $name has no driving cell"
    }
    if {[$net getSigType] eq "CLOCK"} continue
    switch $section {
        capacitance { dict set overloaded [$net getName] [list $net $driver] }
        slew        { dict set slow_drivers [[$driver getInst] getName] [$driver getInst] }
        default     { error "limit line outside a section: $line" }
    }
}
puts "signal nets over their capacitance limit: [dict size $overloaded], drivers of pins over their slew limit: [dict size $slow_drivers]"

# Clock leaves whose routed slew at the slow corner would exceed about
# 0.14 ns at typical (0.18 ns, since routed leaves read 1.25 to 1.38 times
# their typical slew at slow) are mended below. Only nets into registers
# count, since a net into other buffers or a macro carries the tree's
# balance.
set clock_slew_eco 0.18
proc slow_clock_leaves {} {
    global block clock_slew_eco
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$source getMaster] getName]]} continue
        set worst 0.0
        set loads {}
        set leaf 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[$master isBlock] || ![$master isSequential]} {
                set leaf 0
                break
            }
            set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
            set slew [get_property [sta::find_pin $name] slew_max]
            set worst [expr {max($worst, $slew)}]
            lassign [$term getAvgXY] found x y
            lappend loads [list $x $y $name $term]
        }
        if {$leaf && [llength $loads] && $worst > $clock_slew_eco} {
            lappend slow_nets [list $source $loads $worst]
        }
    }
    return $slow_nets
}
set slow_nets [slow_clock_leaves]
puts "clock leaves over $clock_slew_eco ns: [llength $slow_nets]"

# Every other pin of the three trees is held to the clock-path limit of the
# constraints, 0.30 ns in every mode, on the routed wires. The tree step
# builds to 0.22 ns on the placement estimate, and the long routed nets into
# branch buffers, trunks, spines and roots come out above the limit: a
# 1,000 um trunk arm from sg13g2_buf_16, or a 600 um net from sg13g2_buf_8,
# reads 0.35 to 0.47 ns at slow. A net with a load over
# clock_branch_slew_eco at the slow corner is mended below; the target
# keeps 0.03 ns for the routes that later steps change near these nets.
set clock_branch_slew_eco 0.27
proc slow_clock_branches {} {
    global block clock_branch_slew_eco
    set slow_branches {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 1
        set worst 0.0
        set over {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[$master isBlock] || ![$master isSequential]} {
                set leaf 0
            }
            set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
            set pin  [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "clock net [$net getName]: no timing pin $name"
            }
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $clock_branch_slew_eco} {
                lassign [$term getAvgXY] found x y
                lappend over [list $x $y $name $slew]
            }
        }
        # Nets into registers alone are leaves, mended to their own target
        if {$leaf || ![llength $over]} continue
        lappend slow_branches [list $net [driver_of $net] $over $worst]
    }
    return $slow_branches
}
set slow_branches [slow_clock_branches]
puts "clock nets above the leaves over $clock_branch_slew_eco ns: [llength $slow_branches]"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The changes are routed and extracted before timing repair, since the
# resizer times a changed net on its global-route estimate. A trial on r21's
# route that repaired hold in the same session as these changes missed shift
# hold at sign-off by 0.079 ns behind a split clock leaf.
set before [placement_snapshot]
remove_fillers
global_route -start_incremental

proc next_drive {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
        return {}
    }
    set best {}
    foreach cell [get_lib_cells ${base}_*] {
        set name [get_name $cell]
        if {![regexp {_(\d+)$} $name -> other] || $name ne "${base}_$other"} continue
        if {$other <= $size} continue
        set barred 0
        foreach pattern $::place_dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} continue
        if {$best eq {} || $other < [lindex $best 1]} {
            set best [list $name $other]
        }
    }
    return [lindex $best 0]
}

set resized 0
dict for {name inst} $slow_drivers {
    set master [[$inst getMaster] getName]
    set larger [next_drive $master]
    if {$larger eq {}} {
        set output NULL
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set output $term
            }
        }
        if {$output eq "NULL"} {
            error "slew: $name has no output"
        }
        set pins {}
        foreach term [[$output getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend pins [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            }
        }
        lassign [$output getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list [microns $x] [microns $y]] \
            -buffer_name slew_eco_$resized -net_name slew_eco_net_$resized
        puts "slew: $name is the largest $master, [llength $pins] loads behind a buffer"
        incr resized
        continue
    }
    replace_cell $name $larger
    puts "slew: $name $master -> $larger"
    incr resized
}

set limit_buffers 0
dict for {name entry} $overloaded {
    lassign $entry net driver
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [$term getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        lappend loads [list $distance $x $y "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    # A net that drives only its port gets the next drive strength
    if {![llength $loads]} {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set larger [next_drive $master]
        if {$larger eq {}} {
            error "capacitance: $name drives only its port, and [$inst getName] is the largest $master"
        }
        replace_cell [$inst getName] $larger
        puts "capacitance: $name drives only its port, [$inst getName] $master -> $larger"
        incr limit_buffers
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set far   [lrange $loads [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    set pins {}
    foreach load $far {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
        lappend pins [sta::find_pin [lindex $load 3]]
    }
    set x [expr {($driver_x + $x / [llength $far]) / 2}]
    set y [expr {($driver_y + $y / [llength $far]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name limit_eco_$limit_buffers -net_name limit_eco_net_$limit_buffers
    puts "capacitance: $name, [llength $far] of [llength $loads] loads behind a buffer"
    incr limit_buffers
}
puts "signal limits: $resized drivers resized or buffered for slew, $limit_buffers buffers for capacitance"

# A slow leaf gets the strongest buffer as its driver. Where it has that
# already, its wires set its slew: in run r31 the leaf drivers of the host
# and decision gates stood in a channel 550 to 800 um from their registers.
# The driver then moves to the centre of its loads, and where the loads
# spread over more than clock_leaf_span, the half along the longer side
# that lies farther from the driver goes to a clone of the driver at its
# own centre, fed from the driver's input net. Neither adds a stage: run
# r31 split such leaves behind new buffers, and the four beat_data
# registers behind two of them arrived 0.53 ns after the mean of the port
# registers at sign-off (limit 0.5 ns). A branch buffer that feeds a moved
# or cloned driver gets the strongest size for the longer net.
set clock_clones    0
set clock_leaf_span [dbu 150]
set clock_leaf_move [dbu 60]
proc centre_of_loads {loads} {
    set x 0
    set y 0
    foreach load $loads {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
proc mend_clock_leaves {slow_nets} {
    global block clock_root_buffer clock_clones clock_leaf_span clock_leaf_move
    set upsized 0
    set moved 0
    set cloned 0
    set branches 0
    foreach entry $slow_nets {
        lassign $entry source loads worst
        puts [format "clock leaf %s: %d loads, slew %.3f ns" [$source getName] [llength $loads] $worst]
        if {[[$source getMaster] getName] ne $clock_root_buffer} {
            replace_cell [$source getName] $clock_root_buffer
            incr upsized
            continue
        }
        set input  [[$source findITerm A] getNet]
        set output [[$source findITerm X] getNet]
        lassign [[$source findITerm X] getAvgXY] found source_x source_y
        set xs {}
        set ys {}
        foreach load $loads {
            lappend xs [lindex $load 0]
            lappend ys [lindex $load 1]
        }
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set groups [list $loads]
        if {[llength $loads] >= 2 && max($span_x, $span_y) > $clock_leaf_span} {
            set loads [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $loads]
            set half  [expr {([llength $loads] + 1) / 2}]
            set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
        }
        set placed {}
        foreach group $groups {
            lassign [centre_of_loads $group] x y
            lappend placed [list [expr {abs($x - $source_x) + abs($y - $source_y)}] $x $y $group]
        }
        set placed [lsort -integer -index 0 $placed]
        lassign [lindex $placed 0] distance x y near
        set changed 0
        if {$distance > $clock_leaf_move} {
            place_at $source $x $y
            puts [format "clock leaf %s: moved %.1f um to the centre of %d loads" [$source getName] [microns $distance] [llength $near]]
            incr moved
            set changed 1
        }
        if {[llength $placed] == 2} {
            lassign [lindex $placed 1] distance x y far
            set name  clock_clone_$clock_clones
            set clone [odb::dbInst_create $block [$source getMaster] $name]
            place_at $clone $x $y
            set net [odb::dbNet_create $block clock_clone_net_$clock_clones]
            $net setSigType CLOCK
            [$clone findITerm A] connect $input
            [$clone findITerm X] connect $net
            foreach load $far {
                set term [lindex $load 3]
                $term disconnect
                $term connect $net
            }
            # The leaf keeps its pins' places, so its wires are taken up here
            if {[$output getWire] ne "NULL"} {
                odb::dbWire_destroy [$output getWire]
            }
            puts [format "clock leaf %s: %d of %d loads on clone %s, %.1f um from the driver's old place" \
                [$source getName] [llength $far] [llength $loads] $name [microns $distance]]
            incr clock_clones
            incr cloned
            set changed 1
        }
        if {!$changed} {
            puts "clock leaf [$source getName]: left as it is"
            continue
        }
        set branch [driver_of $input]
        if {$branch ne "NULL"} {
            set branch [$branch getInst]
            set master [[$branch getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master] && $master ne $clock_root_buffer} {
                replace_cell [$branch getName] $clock_root_buffer
                puts "clock branch [$branch getName]: $master -> $clock_root_buffer"
                incr branches
            }
        }
    }
    global_connect
    puts "clock leaves: $upsized drivers upsized, $moved moved, $cloned cloned, $branches branch drivers upsized"
}

# A slow branch net driven by a buffer gets the strongest size. Where its
# driver has that size already, or is a clock gate, a mux or a port, its
# wires set its slew, and each group of its loads over the target (loads
# within clock_repeater_reach of the group's slowest one) goes behind a
# repeater of the strongest size halfway along the wire to them: this
# halves the wire's delay, which grows with the square of its length, and
# the repeater's own delay about makes up for it. Loads within
# clock_repeater_near of the driver wait for the next reading, since their
# slew comes from the far loads' wire. The repeater stands on a point clear
# of the macros and their halo, on a 10 um grid, that adds the least
# detour to the route from the driver to the group and then lies nearest
# its middle; where the macros cover the box of the route, the box grows
# by 20 um at a time.
set clock_repeaters      0
set clock_repeater_reach [dbu 150]
set clock_repeater_near  [dbu 100]
proc clear_of_macros {x y} {
    global block macro_halo macro_boxes
    set room [dbu [expr {$macro_halo + 5}]]
    if {![info exists macro_boxes]} {
        set core [$block getCoreArea]
        set macro_boxes [list [list [expr {[$core xMin] + $room}] [expr {[$core yMin] + $room}] \
                                    [expr {[$core xMax] - $room}] [expr {[$core yMax] - $room}]]]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
                                      [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]]
        }
    }
    lassign [lindex $macro_boxes 0] xl yl xh yh
    if {$x < $xl || $x > $xh || $y < $yl || $y > $yh} {
        return 0
    }
    foreach box [lrange $macro_boxes 1 end] {
        lassign $box xl yl xh yh
        if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
            return 0
        }
    }
    return 1
}
proc repeater_site {x0 y0 x1 y1} {
    set step [dbu 10]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set grow 0} {$grow <= [dbu 400]} {incr grow [dbu 20]} {
        set best {}
        for {set x [expr {min($x0, $x1) - $grow}]} {$x <= max($x0, $x1) + $grow} {incr x $step} {
            for {set y [expr {min($y0, $y1) - $grow}]} {$y <= max($y0, $y1) + $grow} {incr y $step} {
                set near [expr {abs($x - $x0) + abs($y - $y0)}]
                set far  [expr {abs($x1 - $x) + abs($y1 - $y)}]
                set score [expr {2 * ($near + $far - $length) + abs($near - $far)}]
                if {$best ne {} && $score >= [lindex $best 0]} continue
                if {[clear_of_macros $x $y]} {
                    set best [list $score $x $y]
                }
            }
        }
        if {$best ne {}} {
            return [lrange $best 1 2]
        }
    }
    return {}
}
proc mend_clock_branches {slow_branches} {
    global clock_root_buffer clock_repeaters clock_repeater_reach clock_repeater_near
    set upsized 0
    set added 0
    foreach entry $slow_branches {
        lassign $entry net driver over worst
        if {$driver ne "NULL"} {
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master] && $master ne $clock_root_buffer} {
                replace_cell [$source getName] $clock_root_buffer
                puts [format "clock net %s: slew %.3f ns, driver %s %s -> %s" \
                    [$net getName] $worst [$source getName] $master $clock_root_buffer]
                incr upsized
                continue
            }
            set source_name [$source getName]
            lassign [$driver getAvgXY] found x0 y0
        } else {
            set ports [$net getBTerms]
            if {![llength $ports]} {
                error "clock net [$net getName] has neither a driving cell nor a port"
            }
            set source_name [[lindex $ports 0] getName]
            lassign [[lindex $ports 0] getFirstPinLocation] found x0 y0
        }
        set groups {}
        foreach load [lsort -real -decreasing -index 3 $over] {
            lassign $load x y
            if {abs($x - $x0) + abs($y - $y0) <= $clock_repeater_near} continue
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex [lindex $groups $index] 0] gx gy
                if {abs($x - $gx) + abs($y - $gy) <= $clock_repeater_reach} {
                    lset groups $index end+1 $load
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $load]
            }
        }
        if {![llength $groups]} {
            puts [format "clock net %s: slew %.3f ns at loads beside %s, left for the next reading" \
                [$net getName] $worst $source_name]
            continue
        }
        foreach group $groups {
            set x 0
            set y 0
            set pins {}
            foreach load $group {
                set x [expr {$x + [lindex $load 0]}]
                set y [expr {$y + [lindex $load 1]}]
                lappend pins [sta::find_pin [lindex $load 2]]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set site [repeater_site $x0 $y0 $x $y]
            if {$site eq {}} {
                error [format "clock net %s: no site clear of the macros between %s and (%.1f, %.1f) um" \
                    [$net getName] $source_name [microns $x] [microns $y]]
            }
            lassign $site sx sy
            set name clock_repeater_$clock_repeaters
            insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location [list [microns $sx] [microns $sy]] \
                -buffer_name $name -net_name clock_repeater_net_$clock_repeaters
            set repeated [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            $repeated setSigType CLOCK
            set name [[[driver_of $repeated] getInst] getName]
            puts [format "clock net %s: slew %.3f ns, %d loads behind %s at (%.1f, %.1f) um, %.1f um from %s" \
                [$net getName] $worst [llength $group] $name [microns $sx] [microns $sy] \
                [microns [expr {abs($sx - $x0) + abs($sy - $y0)}]] $source_name]
            incr clock_repeaters
            incr added
        }
    }
    puts "clock nets above the leaves: $upsized drivers upsized, $added repeaters added"
}

# Branches first, on the places read above; the leaves then move
mend_clock_branches $slow_branches
mend_clock_leaves $slow_nets

reroute_changes $before

# ------------------------------------------------------------------------------
# Clock nets again, on the extracted wires
# ------------------------------------------------------------------------------

# An upsized driver does not help a net whose slew its wires make: in run
# r31, 17 registers behind three upsized host.capture_clk leaves reached
# 181 ps at typical at sign-off (limit 150 ps), and a branch net whose
# driver was upsized may still need a repeater. Each result is extracted in
# a session of its own and the leaves and branch nets still over their
# targets are mended again, up to clock_leaf_passes times; those left after
# the last pass are listed for the clock report and sign-off to judge.
set clock_leaf_passes 4
set passed $stage_dir/6_eco_limits_pass.odb
set passed_spef $stage_dir/6_eco_limits_pass.spef
for {set pass 1} {1} {incr pass} {
    write_db $passed
    exec env ROUTE_DB=$passed SPEF=$passed_spef \
        openroad -no_init -no_splash -exit -threads $route_threads -log $stage_dir/6_eco_limits_pass_spef.log \
        [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
    read_extraction $passed_spef "routed database after clock net repair $pass"
    set slow_nets [slow_clock_leaves]
    puts "clock leaves over $clock_slew_eco ns after repair $pass: [llength $slow_nets]"
    set slow_branches [slow_clock_branches]
    puts "clock nets above the leaves over $clock_branch_slew_eco ns after repair $pass: [llength $slow_branches]"
    if {![llength $slow_nets] && ![llength $slow_branches]} break
    if {$pass == $clock_leaf_passes} {
        foreach entry $slow_nets {
            lassign $entry source loads worst
            puts [format "clock leaf %s left over the target: %d loads, slew %.3f ns" [$source getName] [llength $loads] $worst]
        }
        foreach entry $slow_branches {
            lassign $entry net driver over worst
            puts [format "clock net %s left over the target: %d loads, slew %.3f ns" [$net getName] [llength $over] $worst]
        }
        break
    }
    set before [placement_snapshot]
    global_route -start_incremental
    mend_clock_branches $slow_branches
    mend_clock_leaves $slow_nets
    reroute_changes $before
}
file delete $passed
write_db $stage_dir/6_eco_limits.odb
