# ==============================================================================
# cts.tcl  Clock trees and timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set_thread_count $route_threads

load_stage $::env(PLACE_DB)
read_constraints $::env(SDC)
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# A clock gate is placed beside its enable logic, which can lie a millimetre
# from its registers, and its weak output then drives the wire to its
# subtree (1.8 ns of slew and 4 ns of insertion on refill.beat_clk in run
# r07). Each gate moves to the middle of the registers it clocks, so the
# long wire falls on its clock input, inside the parent tree.
set moved_gates 0
foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne [lindex $clock_gate_cell 0]} continue
    set net [[$gate findITerm [lindex $clock_gate_cell 1]] getNet]
    if {$net eq "NULL"} continue
    set x 0
    set y 0
    set count 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr count
    }
    if {$count == 0} continue
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved_gates
}
detailed_placement
puts "clock gates moved to their registers: $moved_gates"

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Macro boxes with their halo, where no clock buffer may stand
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $clock_macro_clearance}] \
                              [expr {[microns [$box yMin]] - $clock_macro_clearance}] \
                              [expr {[microns [$box xMax]] + $clock_macro_clearance}] \
                              [expr {[microns [$box yMax]] + $clock_macro_clearance}]]
}

# A point over a macro moves north or south into the nearer channel.
proc off_macros {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set y [expr {($y - $y0 < $y1 - $y) ? $y0 : $y1}]
    }
    return [list $x $y]
}

# Free spans between sorted macro spans, inside the core
proc channel_gaps {spans low high} {
    set gaps {}
    set edge $low
    foreach span $spans {
        lassign $span start end
        if {$start > $edge} {
            lappend gaps [list $edge $start]
        }
        set edge [expr {max($edge, $end)}]
    }
    if {$high > $edge} {
        lappend gaps [list $edge $high]
    }
    return $gaps
}

proc channel_centres {spans low high} {
    set centres {}
    foreach gap [channel_gaps $spans $low $high] {
        lappend centres [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    }
    return $centres
}

proc closer_to {target a b} {
    return [expr {abs($a - $target) < abs($b - $target) ? -1 : 1}]
}

# Every load of the clock port is a sink of the trunk, and so is every
# falling-edge register behind the netlist's one clock inverter. A clock
# gate weighs as many sinks as it clocks.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set sinks {}
set netlist_inverters {}
foreach term [$clock_net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
        lappend netlist_inverters $inst
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [$load getAvgXY] found x y
            lappend sinks [list [microns $x] [microns $y] 1 "[[$load getInst] getName]/[[$load getMTerm] getName]" falling]
        }
        continue
    }
    set weight 1
    set kind free
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {$master eq [lindex $clock_gate_cell 0]} {
        set kind gate
        set weight 0
        foreach load [[[$inst findITerm [lindex $clock_gate_cell 1]] getNet] getITerms] {
            if {[$load isInputSignal]} {
                incr weight
            }
        }
    }
    lassign [$term getAvgXY] found x y
    lappend sinks [list [microns $x] [microns $y] $weight "[$inst getName]/[[$term getMTerm] getName]" $kind]
}

# The sinks are split in regions by k-means, seeded along the sink order by
# x. A region's distance carries a penalty that grows while it holds more
# than its share of the sinks, so that the regions come out about equal.
set sinks [lsort -real -index 0 $sinks]
set total 0
foreach sink $sinks {
    incr total [lindex $sink 2]
}
set share [expr {double($total) / $clock_regions}]
set centres {}
set penalties [lrepeat $clock_regions 0.0]
set step [expr {[llength $sinks] / double($clock_regions)}]
for {set region 0} {$region < $clock_regions} {incr region} {
    set sink [lindex $sinks [expr {int(($region + 0.5) * $step)}]]
    lappend centres [lrange $sink 0 1]
}
for {set pass 0} {$pass < $clock_region_passes} {incr pass} {
    set sum_x [lrepeat $clock_regions 0.0]
    set sum_y [lrepeat $clock_regions 0.0]
    set sum_w [lrepeat $clock_regions 0]
    set members [lrepeat $clock_regions {}]
    foreach sink $sinks {
        lassign $sink x y weight
        set best 0
        set best_cost Inf
        for {set region 0} {$region < $clock_regions} {incr region} {
            lassign [lindex $centres $region] cx cy
            set cost [expr {abs($x - $cx) + abs($y - $cy) + [lindex $penalties $region]}]
            if {$cost < $best_cost} {
                set best $region
                set best_cost $cost
            }
        }
        lset sum_x $best [expr {[lindex $sum_x $best] + $x * $weight}]
        lset sum_y $best [expr {[lindex $sum_y $best] + $y * $weight}]
        lset sum_w $best [expr {[lindex $sum_w $best] + $weight}]
        lset members $best end+1 $sink
    }
    for {set region 0} {$region < $clock_regions} {incr region} {
        set weight [lindex $sum_w $region]
        if {$weight == 0} continue
        lset centres $region [list [expr {[lindex $sum_x $region] / $weight}] [expr {[lindex $sum_y $region] / $weight}]]
        lset penalties $region [expr {[lindex $penalties $region] + $clock_region_penalty * ($weight / $share - 1)}]
    }
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The trunk runs from the clk port up its gap between the macro columns to a
# hub in the channel across the core's middle, and along that channel to a
# spine buffer in each gap. A region root hangs on the spine nearest to it,
# by a branch down the spine's gap and along the region's channel.
set columns {}
set rows {}
foreach box $macro_boxes {
    lappend columns [list [lindex $box 0] [lindex $box 2]]
    lappend rows [list [lindex $box 1] [lindex $box 3]]
}
set core [[ord::get_db_block] getCoreArea]
set gaps_x [channel_centres [lsort -unique -real -index 0 $columns] [microns [$core xMin]] [microns [$core xMax]]]
set gaps_y [channel_gaps [lsort -unique -real -index 0 $rows] [microns [$core yMin]] [microns [$core yMax]]]

set middle_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
foreach gap $gaps_y {
    lassign $gap y0 y1
    if {$y0 <= $middle_y && $middle_y <= $y1} {
        set trunk_y [expr {($y0 + $y1) / 2}]
    }
}
set port_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set port_x   [microns [$port_box xCenter]]
set trunk_x  [lindex [lsort -real -command [list closer_to $port_x] $gaps_x] 0]
set hub      [list $trunk_x $trunk_y]
set spines   {}
foreach x $gaps_x {
    lappend spines [list $x $trunk_y]
}
puts [format "clock trunk: hub at %.1f %.1f um, spines at x %s um" $trunk_x $trunk_y $gaps_x]

# Within a region, the clock gates, one free root for the ungated registers,
# one buffer for the clock pins of each macro and one inverter for the
# falling-edge registers hang on the region root. The tree builder would otherwise hang
# the registers below the macros, 0.5 to 0.9 ns later (trial t3). Each of
# them starts a tree of its own, so that the delays of the four kinds can be
# matched at their inputs afterwards.
proc centre_of {group} {
    set x 0.0
    set y 0.0
    foreach sink $group {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    return [off_macros [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc pins_of {group} {
    set pins {}
    foreach sink $group {
        lappend pins [sta::find_pin [lindex $sink 3]]
    }
    return $pins
}

proc clock_inverter {group name} {
    global clock_net clock_inverter_cell
    set block [ord::get_db_block]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $clock_inverter_cell] $name]
    lassign [centre_of $group] x y
    $inverter setLocation [dbu $x] [dbu $y]
    $inverter setPlacementStatus PLACED
    $inverter setSourceType NETLIST
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $clock_net
    [$inverter findITerm Y] connect $net
    foreach pin [pins_of $group] {
        set term [sta::sta_to_db_pin $pin]
        $term disconnect
        $term connect $net
    }
    return $inverter
}

set region_roots {}
set tree_nets    {}
set spine_loads  [lrepeat [expr {2 * [llength $spines]}] {}]
for {set region 0} {$region < $clock_regions} {incr region} {
    set groups [dict create gate {} free {} falling {} macro {}]
    foreach sink [lindex $members $region] {
        dict lappend groups [lindex $sink 4] $sink
    }
    if {![llength [lindex $members $region]]} continue

    set loads [pins_of [dict get $groups gate]]
    if {[llength [dict get $groups free]]} {
        set group [dict get $groups free]
        set free [buffer_loads $clock_root_buffer [pins_of $group] [centre_of $group] clock_free_${region}_]
        lappend loads [sta::find_pin [$free getName]/A]
        lappend tree_nets [[$free findITerm X] getNet]
    }
    set by_macro [dict create]
    foreach sink [dict get $groups macro] {
        dict lappend by_macro [file dirname [lindex $sink 3]] $sink
    }
    dict for {name group} $by_macro {
        set macro [buffer_loads $clock_macro_buffer [pins_of $group] [centre_of $group] clock_macro_${region}_]
        lappend loads [sta::find_pin [$macro getName]/A]
    }
    if {[llength [dict get $groups falling]]} {
        set inverter [clock_inverter [dict get $groups falling] clock_falling_$region]
        lappend loads [sta::find_pin [$inverter getName]/A]
        lappend tree_nets [[$inverter findITerm Y] getNet]
    }
    set location [off_macros {*}[lindex $centres $region]]
    set root [buffer_loads $clock_root_buffer $loads $location clock_region_${region}_]
    lappend region_roots $root
    lappend tree_nets [[$root findITerm X] getNet]

    lassign $location x y
    set best 0
    set best_distance Inf
    for {set spine 0} {$spine < [llength $spines]} {incr spine} {
        lassign [lindex $spines $spine] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best_distance} {
            set best $spine
            set best_distance $distance
        }
    }
    set side [expr {$y >= $trunk_y ? "north" : "south"}]
    set key [expr {2 * $best + ($side eq "north" ? 0 : 1)}]
    lset spine_loads $key end+1 [sta::find_pin [$root getName]/A]
    puts [format "clock region %2d at %7.1f %7.1f um, %4d sinks, %3d gates, %4d free, %4d falling, %d macro pins, spine %d %s" \
        $region $x $y [lindex $sum_w $region] [llength [dict get $groups gate]] \
        [llength [dict get $groups free]] [llength [dict get $groups falling]] [llength [dict get $groups macro]] $best $side]
}

# The netlist's inverter is left without loads
foreach inverter $netlist_inverters {
    set net [[$inverter findITerm Y] getNet]
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $net
}

# Each gap has a spine buffer for the regions north of the trunk and one for
# those south of it, which keeps a spine net within half the core's height
# (one spine for both reached 0.32 ns of slew at slow in trial t9). The
# spine buffers stand behind a trunk buffer at the same gap, and the trunk
# buffers form a chain along the middle channel from the hub outwards, so
# that no trunk net spans more than one column.
set trunk_nets {}
set spine_inputs {}
for {set spine 0} {$spine < [llength $spines]} {incr spine} {
    set inputs {}
    foreach side {north south} offset {0 1} {
        set pins [lindex $spine_loads [expr {2 * $spine + $offset}]]
        if {![llength $pins]} continue
        set buffer [buffer_loads $clock_root_buffer $pins [lindex $spines $spine] clock_spine_${spine}_${side}_]
        lappend trunk_nets [[$buffer findITerm X] getNet]
        lappend inputs [sta::find_pin [$buffer getName]/A]
    }
    if {![llength $inputs]} {
        error "clock spine $spine at x [lindex $spines $spine 0] um drives no region"
    }
    lappend spine_inputs $inputs
}
set centre [lsearch -exact $gaps_x $trunk_x]
set hub_loads [lindex $spine_inputs $centre]
foreach {first last direction} [list 0 [expr {$centre - 1}] 1 [expr {[llength $spines] - 1}] [expr {$centre + 1}] -1] {
    set outer {}
    for {set spine $first} {$spine != $last + $direction} {incr spine $direction} {
        set pins [concat [lindex $spine_inputs $spine] $outer]
        set buffer [buffer_loads $clock_root_buffer $pins [lindex $spines $spine] clock_trunk_${spine}_]
        lappend trunk_nets [[$buffer findITerm X] getNet]
        set outer [list [sta::find_pin [$buffer getName]/A]]
    }
    set hub_loads [concat $hub_loads $outer]
}
set buffer [buffer_loads $clock_root_buffer $hub_loads $hub clock_hub]
lappend trunk_nets [[$buffer findITerm X] getNet]
set buffer [buffer_loads $clock_root_buffer [sta::find_pin [$buffer getName]/A] [list $port_x $clock_root_offset] clock_root]
lappend trunk_nets [[$buffer findITerm X] getNet]

# The trunk nets take the default width and spacing. Under a rule of twice
# both, the eco stage's detailed reroute stopped with DRT-0206 on every trunk
# net that its repair iterations had ripped up (trials t8, t13 and r31), with
# no trunk cell moved.
puts "clock trunk: [llength $trunk_nets] nets, [llength $region_roots] region roots, [llength $tree_nets] region tree roots"

# ------------------------------------------------------------------------------
# Region trees
# ------------------------------------------------------------------------------

# The tree builder grows each region from its root, and each clock gate's
# subtree from the gate, with leaf clusters of at most 8 sinks (the fanout
# limit holds on clock nets too). Leaf nets keep the default rule.
# Net names go to the tree builder as one plain string, because a Tcl list
# would brace the escaped brackets of the gates' nets.
set tree_roots [[[[ord::get_db_block] findBTerm ctrl_clk] getNet] getName]
foreach net $tree_nets {
    append tree_roots " " [$net getName]
}
foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne [lindex $clock_gate_cell 0]} continue
    set net [[$gate findITerm [lindex $clock_gate_cell 1]] getNet]
    if {$net ne "NULL"} {
        append tree_roots " " [$net getName]
    }
}
clock_tree_synthesis \
    -clk_nets                     $tree_roots \
    -buf_list                     $clock_buffers \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size        $clock_cluster_size \
    -distance_between_buffers     $clock_buffer_distance \
    -dont_use_dummy_load \
    -apply_ndr                    none \
    -repair_clock_nets

# The root of some gated trees drives 16 leaf buffers, over the fanout limit.
# Its loads are split in groups of 8 by position, each group behind a buffer
# of its own, so that every load of the net keeps the same depth.
set split_nets 0
set split_buffers 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            lappend loads [list $x $y "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        }
    }
    if {[llength $loads] <= $clock_cluster_size} continue
    set groups [expr {int(ceil(double([llength $loads]) / $clock_cluster_size))}]
    set size   [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads  [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        set pins {}
        foreach load $group {
            set x [expr {$x + [lindex $load 0]}]
            set y [expr {$y + [lindex $load 1]}]
            lappend pins [sta::find_pin [lindex $load 2]]
        }
        set location [list [microns [expr {$x / [llength $group]}]] [microns [expr {$y / [llength $group]}]]]
        insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pins -location $location \
            -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        incr split_buffers
    }
    incr split_nets
}
puts "clock nets split for fanout: $split_nets"

# Each clock gate drives one strong buffer beside it, so that its weak
# output sees a short wire and every gated net below has a buffer driver
# that the slew repair can size. A gate that already drives a single buffer
# moves beside it, and the buffer is sized up.
set gate_buffers 0
set gates_beside_buffer 0
foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne [lindex $clock_gate_cell 0]} continue
    set net [[$gate findITerm [lindex $clock_gate_cell 1]] getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getInst]
        }
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} {
        set buffer [lindex $loads 0]
        lassign [$buffer getLocation] x y
        $gate setLocation $x $y
        if {[[$buffer getMaster] getName] ne $clock_gate_buffer} {
            replace_cell [$buffer getName] $clock_gate_buffer
        }
        incr gates_beside_buffer
        continue
    }
    set first_load {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set first_load $term
            break
        }
    }
    lassign [$gate getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $clock_gate_buffer \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_net_$gate_buffers
    [$first_load getNet] setSigType CLOCK
    incr gate_buffers
}
detailed_placement
puts "clock gates: $gate_buffers buffers added at the gate, $gates_beside_buffer moved beside their only buffer"

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC)

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the registers on port
# paths, and sign-off holds each of them within 0.5 ns of that mean. Test,
# reset and clock ports are held constant in the functional mode and are
# left out.
proc port_registers {} {
    global clock_gate_cell
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![regexp {^(m_axi_|s_axil_|mix_|frame_strobe|bist_start|bist_done|bist_fail)} $name]} continue
        lappend ports $port
    }
    set inputs  [list]
    set outputs [list]
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
    }
    set registers [dict create]
    foreach pin $pins {
        # rst_n and ctrl_rst_n reach the AXI valid outputs through gates alone
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} continue
        set inst [$term getInst]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] eq [lindex $clock_gate_cell 0]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        dict set registers "[$inst getName]/CLK" $clock
    }
    return $registers
}

proc port_arrivals {registers} {
    set arrivals [dict create]
    dict for {name term} $registers {
        if {[$term getNet] eq "NULL"} continue
        if {[catch {slow_arrival $name} arrival]} continue
        dict set arrivals $name $arrival
    }
    if {[dict size $arrivals] < 100} {
        error "only [dict size $arrivals] port registers on core_clk found"
    }
    return $arrivals
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clock gate above a register, or an empty name for a free branch
proc gate_above {term} {
    global clock_gate_cell
    set net [$term getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq [lindex $clock_gate_cell 0]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set port_registers [port_registers]
set delay_buffers 0

# Registers behind one clock gate are corrected as a group: a gate whose
# port registers arrive early on average gets delay buffers ahead of its
# clock input. In run r15 the 129 beat_data registers behind the beat gate
# arrived 0.66 ns before the mean.
set groups [dict create]
dict for {name term} $port_registers {
    set gate [gate_above $term]
    if {$gate ne ""} {
        dict lappend groups $gate $name
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals [port_arrivals $port_registers]
    set mean [mean_of [dict values $arrivals]]
    set changed 0
    dict for {gate names} $groups {
        set group {}
        foreach name $names {
            if {[dict exists $arrivals $name]} {
                lappend group [dict get $arrivals $name]
            }
        }
        if {![llength $group]} continue
        set gap [expr {$mean - [mean_of $group]}]
        if {$gap < $clock_delay_step} continue
        set count [expr {min($clock_delay_limit, int(round($gap / $clock_delay_step)))}]
        set inst [[ord::get_db_block] findInst $gate]
        lassign [$inst getLocation] x y
        set clock_pin [sta::find_pin "$gate/CLK"]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins $clock_pin \
                -location [list [microns $x] [microns $y]] \
                -buffer_name clock_port_delay_$delay_buffers -net_name clock_port_delay_net_$delay_buffers
            [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
            incr delay_buffers
        }
        puts [format "port registers behind %-36s %3d, %.3f ns before the mean of %.3f ns, %d delay buffers" \
            $gate [llength $group] $gap $mean $count]
        incr changed
    }
    estimate_parasitics -placement
    if {!$changed} break
}

# Single registers still outside the target: a late one moves its clock pin
# up its branch, as the macros' do, and an early one gets delay buffers
# ahead of its clock pin.
set arrivals [port_arrivals $port_registers]
set mean [mean_of [dict values $arrivals]]
set moved_port_pins 0
set delayed_port_pins 0
dict for {name before} $arrivals {
    set term [dict get $port_registers $name]
    if {$before < $mean - $port_skew_target} {
        set count [expr {min($clock_delay_limit, int(ceil(($mean - $port_skew_target - $before) / $clock_delay_step)))}]
        lassign [[$term getInst] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [sta::find_pin $name] \
                -location [list [microns $x] [microns $y]] \
                -buffer_name clock_port_delay_$delay_buffers -net_name clock_port_delay_net_$delay_buffers
            [$term getNet] setSigType CLOCK
            incr delay_buffers
        }
        incr delayed_port_pins
        puts [format "port register %-48s %.3f ns, mean %.3f ns, %d delay buffers" $name $before $mean $count]
        continue
    }
    if {$before <= $mean + $port_skew_target} continue
    set net [$term getNet]
    set chosen NULL
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        set input "[[$driver getInst] getName]/A"
        set arrival [slow_arrival $input]
        if {$arrival < $mean - $port_skew_target} break
        if {[load_count $net] >= $clock_cluster_size} continue

        # A net that a clock gate drives is passed over: hung on the gate's
        # weak output, mix_data and m_axi_araddr saw 0.82 ns of clock slew
        # after routing in run r12.
        set source [driver_of $net]
        if {$source eq "NULL" || ![regexp {^sg13g2_buf_} [[[$source getInst] getMaster] getName]]} continue
        set chosen $net
        if {$arrival <= $mean + $port_skew_target} break
    }
    if {$chosen ne "NULL"} {
        $term disconnect
        $term connect $chosen
        incr moved_port_pins
    }
    puts [format "port register %-48s %.3f ns, mean %.3f ns, moved %s" $name $before $mean [expr {$chosen ne "NULL"}]]
}
estimate_parasitics -placement
set arrivals [port_arrivals $port_registers]
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "port registers: %d on core_clk, mean %.3f ns, spread %.3f ns, %d moved up, %d delayed, %d delay buffers" \
    [dict size $arrivals] [mean_of [dict values $arrivals]] $spread $moved_port_pins $delayed_port_pins $delay_buffers]

# ------------------------------------------------------------------------------
# Clock cells off the macros
# ------------------------------------------------------------------------------

# Clock cells that the steps above left in a macro halo or in the narrow
# gap between two pair rows move to the nearer channel, and each clock gate
# then moves beside the one buffer that it drives. Left to the legalizer, a
# gate was placed 430 um from its buffer with 0.57 ns of slew between them
# (trial t5). The moves come before the balance, since the gate's move alone
# made its registers 0.17 ns earlier (trial t9).
proc clock_cells_off_macros {} {
    global clock_gate_cell
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] && $master ne [lindex $clock_gate_cell 0]} continue
        set clock 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} continue
        lassign [$inst getLocation] x y
        lassign [off_macros [microns $x] [microns $y]] new_x new_y
        if {$new_y != [microns $y]} {
            $inst setLocation [dbu $new_x] [dbu $new_y]
            incr moved
        }
    }
    foreach gate [[ord::get_db_block] getInsts] {
        if {[[$gate getMaster] getName] ne [lindex $clock_gate_cell 0]} continue
        set loads {}
        foreach term [[[$gate findITerm [lindex $clock_gate_cell 1]] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [$term getInst]
            }
        }
        if {[llength $loads] == 1} {
            $gate setLocation {*}[[lindex $loads 0] getLocation]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock cells moved out of macro halos: $moved"
}

clock_cells_off_macros

# ------------------------------------------------------------------------------
# Slew and balance
# ------------------------------------------------------------------------------

repair_clock_slew
balance_clock_tree

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder alone clocked the macros up to 0.7 ns after the registers
# that take their read data (runs r04 and r06), and the read leaves no room
# for that. The balance holds each macro within the macro tolerance after
# the earliest of those registers; a macro clock pin still later moves up
# its branch, one buffer at a time, until it is not. A branch net with the
# fanout limit already reached is passed over. The read's clock-to-output
# time keeps the hold margin of the read data.
set moved_pins 0
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers [read_registers $macro]
    if {![llength $registers]} {
        error "no register takes the read data of [$macro getName]"
    }
    set target {}
    foreach register $registers {
        lappend target [slow_arrival $register]
    }
    set target [expr {[tcl::mathfunc::min {*}$target] + $clock_macro_tolerance}]
    foreach pin {A_CLK A_BIST_CLK} {
        set term [$macro findITerm $pin]
        set name "[$macro getName]/$pin"
        set before [slow_arrival $name]
        set net [$term getNet]
        set chosen NULL
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            if {[load_count $net] >= $clock_cluster_size} continue
            set chosen $net
            set input "[[$driver getInst] getName]/A"
            if {[slow_arrival $input] <= $target} break
        }
        if {$chosen ne "NULL" && $before > $target} {
            $term disconnect
            $term connect $chosen
            incr moved_pins
        }
        puts [format "macro clock %-56s %.3f ns, latest allowed %.3f ns" $name $before $target]
    }
}
estimate_parasitics -placement
puts "macro clock pins moved up their branch: $moved_pins"

# ------------------------------------------------------------------------------
# Control tree delay
# ------------------------------------------------------------------------------

# Core and control paths are timed against each other in one core period,
# so the mean arrival of ctrl_clk is brought to that of core_clk by delay
# cells at its port, coarse ones first. Their delay scales from slow to fast
# about as the buffer trees do (2.2 against 2.3 times).
proc clock_gap {} {
    return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ctrl_clk slow]}]
}

set port_box [[lindex [[[ord::get_db_block] findBTerm ctrl_clk] getBPins] 0] getBBox]
set port_location [list [microns [$port_box xCenter]] [microns [expr {[$port_box yCenter] - [dbu 5]}]]]
set gap [clock_gap]
puts [format "clock gap before delay %.3f ns" $gap]

# A strong buffer at the port drives the tree, so that each delay cell ahead
# of it drives one input only. Its wire to the tree's root is long (0.498 ns
# of slew routed in trial t13), so the slew repair runs again before the
# delay cells are counted.
set root [[[[ord::get_db_block] findBTerm ctrl_clk] getNet] getName]
insert_buffer -buffer_cell $clock_root_buffer -net $root -location $port_location \
    -buffer_name ctrl_clk_delay_0 -net_name ctrl_clk_delay_net_0
set delay_count 1
estimate_parasitics -placement
repair_clock_slew
set gap [clock_gap]

foreach {cell step} [list $clock_coarse_delay_cell $clock_coarse_delay_step \
                         $clock_delay_buffer [expr {$clock_delay_step / 2}]] {
    while {$gap > $step && $delay_count < $clock_delay_limit} {
        set root [[[[ord::get_db_block] findBTerm ctrl_clk] getNet] getName]
        insert_buffer -buffer_cell $cell -net $root -location $port_location \
            -buffer_name ctrl_clk_delay_$delay_count -net_name ctrl_clk_delay_net_$delay_count
        incr delay_count
        estimate_parasitics -placement
        set gap [clock_gap]
    }
}
puts [format "clock gap after %d delay buffers %.3f ns" $delay_count $gap]

# Cells added since the first pass leave the macro halos too
clock_cells_off_macros

detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin_flow -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
require_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

write_db $stage_dir/5_cts.odb
