# ==============================================================================
# stitch.tcl  Scan chains stitched by location
# ==============================================================================

# Sourced by the global placement stage after a first placement, so that
# every flop has a location.

set block [ord::get_db_block]
set chains 8

# ------------------------------------------------------------------------------
# Flops by clock edge
# ------------------------------------------------------------------------------

# A falling-edge register is a rising-edge flop behind a clock inverter.
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $inverted
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "no clock port found for [$inst getName]"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# The scan data pins still hold each flop's own output; they are freed first.
set falling {}
set rising  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    [$inst findITerm SCD] disconnect
    if {[falling_edge $inst]} {
        lappend falling $inst
    } else {
        lappend rising $inst
    }
}

# ------------------------------------------------------------------------------
# Reset synchronizers
# ------------------------------------------------------------------------------

# The stages of a reset synchronizer stay together and in order, so each
# stage but the last feeds only the next one.
proc single_flop_load {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] in {D SCD}} {
        return [[lindex $loads 0] getInst]
    }
    return NULL
}

set groups {}
set grouped [dict create]
foreach port {rst_n ctrl_rst_n} {
    set net [[$block findBTerm $port] getNet]
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] ne "D"} continue
        set stage [$term getInst]
        set group [list $stage]
        while {[llength $group] < 3} {
            set next [single_flop_load [[$stage findITerm Q] getNet]]
            if {$next eq "NULL"} break
            lappend group $next
            set stage $next
        }
        foreach member $group {
            dict set grouped $member 1
        }
        lappend groups $group
    }
}
# Control-domain flops close the last chain, behind one lockup latch, so
# that each chain changes clock domain at most once.
set core_groups {}
set control_groups {}
foreach group $groups {
    if {[clock_port [lindex $group 0]] eq "ctrl_clk"} {
        lappend control_groups $group
    } else {
        lappend core_groups $group
    }
}
set singles {}
set control_singles {}
foreach inst $rising {
    if {[dict exists $grouped $inst]} continue
    if {[clock_port $inst] eq "ctrl_clk"} {
        lappend control_singles [list $inst]
    } else {
        lappend singles [list $inst]
    }
}
foreach inst $falling {
    if {[clock_port $inst] eq "ctrl_clk"} {
        error "falling-edge flop [$inst getName] in the control domain"
    }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Flops are ordered in rows 100 um tall, west to east and east to west in
# turn, so each hop of a chain stays short.
proc snake_key {inst} {
    lassign [location $inst] x y
    set band [expr {$y / 100000}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc snake_sort {items} {
    set keyed {}
    foreach item $items {
        lassign [snake_key [lindex $item 0]] band along
        lappend keyed [list $band $along $item]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

set falling [snake_sort [lmap inst $falling {list $inst}]]
set singles [concat [snake_sort $singles] $control_groups [snake_sort $control_singles]]

# Every chain starts with its share of the falling-edge flops, the first
# chains then take a synchronizer each, and the chains differ in length by
# one flop at most.
set total [expr {[llength $falling] + [llength $rising]}]
set members [lrepeat $chains {}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set size($chain) [expr {$total / $chains + ($chain < $total % $chains)}]
}
set index 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set share [expr {[llength $falling] / $chains + ($chain < [llength $falling] % $chains)}]
    foreach unit [lrange $falling $index [expr {$index + $share - 1}]] {
        lset members $chain [concat [lindex $members $chain] $unit]
    }
    incr index $share
    if {$chain < [llength $core_groups]} {
        lset members $chain [concat [lindex $members $chain] [lindex $core_groups $chain]]
    }
}
set chain 0
foreach unit $singles {
    while {$chain < $chains - 1 && [llength [lindex $members $chain]] >= $size($chain)} {
        incr chain
    }
    lset members $chain [concat [lindex $members $chain] $unit]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# A lockup latch, open while the launching clock is low, holds the last
# core bit for half a period, so the control flop after it has half a
# period of hold margin whatever the two trees' insertion delays are. A
# falling-edge flop already launches half a period early and needs none.
set lockups 0
proc lockup_latch {previous chain} {
    global lockups tie_high lockup_cell
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $lockup_cell 0]] scan_lockup_$chain]
    set tie   [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_high 0]] scan_lockup_tie_$chain]
    set high  [odb::dbNet_create $block scan_lockup_release_$chain]
    set out   [odb::dbNet_create $block scan_lockup_data_$chain]
    [$tie findITerm [lindex $tie_high 1]] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [[$previous findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    lassign [$previous getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr lockups
    return $out
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach inst [lindex $members $chain] {
        if {$previous ne "" && [clock_port $inst] ne [clock_port $previous] && ![falling_edge $previous]} {
            set net [lockup_latch $previous $chain]
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
    }

    # The port was tied low in the RTL; it now takes the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    foreach term [$tied getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] && [[$inst getMaster] getName] eq [lindex $tie_low 0]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    puts [format "scan chain %d: %5d flops" $chain [llength [lindex $members $chain]]]
}
puts "scan lockup latches: $lockups"
