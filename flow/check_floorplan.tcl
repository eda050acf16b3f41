# ==============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set utilization_tolerance  0.03
set aspect_tolerance       0.10
set results {}

proc result {item ok message} {
    global results
    lappend results [list $item $ok $message]
}

# ------------------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used      [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($used - $utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core, target %.0f%% +- %.0f points" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect_ratio [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] \
    [format "core %.1f x %.1f um, %.2f:1, target %.1f:1 +- %.1f" [microns [$core dx]] [microns [$core dy]] $aspect $aspect_ratio $aspect_tolerance]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo      [dbu $macro_halo]
set band_zone [dbu [expr {2 * $band_width + $band_spacing + $band_clearance}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [$inst getName] [$inst getBBox]]
    }
}

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach entry $macro_boxes {
        lassign $entry name macro
        if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo &&
            [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
            lappend intruders "[$inst getName] in the keep-out of $name"
        }
    }
    if {[$box yMin] < [$core yMin] + $band_zone || [$box yMax] > [$core yMax] - $band_zone} {
        lappend intruders "[$inst getName] under an edge band"
    }
}
result keep_outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, first: [lindex $intruders 0]" : "no cell within $macro_halo um of a macro or under an edge band"}]

set overlaps {}
foreach first $macro_boxes {
    foreach second $macro_boxes {
        lassign $first name_a a
        lassign $second name_b b
        if {[string compare $name_a $name_b] >= 0} continue
        if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo &&
            [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
            lappend overlaps "$name_a and $name_b"
        }
    }
}
result macro_spacing [expr {[llength $overlaps] == 0}] \
    [expr {[llength $overlaps] ? "macros closer than one keep-out: [lindex $overlaps 0]" : "no two of [llength $macro_boxes] macros within $macro_halo um"}]

# ------------------------------------------------------------------------------
# Macro orientation and channels
# ------------------------------------------------------------------------------

proc pin_side {inst} {
    set box [$inst getBBox]
    set low  [$box yMax]
    set high [$box yMin]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$term getBBox]
        set low  [expr {min($low, [$pin yMin])}]
        set high [expr {max($high, [$pin yMax])}]
    }
    if {$high <= [$box yMin] + [dbu 1.0]} {
        return south
    }
    if {$low >= [$box yMax] - [dbu 1.0]} {
        return north
    }
    return mixed
}

set across   [expr {1.0 / [microns [[$tech findLayer Metal3] getPitch]] + 1.0 / [microns [[$tech findLayer Metal5] getPitch]]}]
set smallest [tcl::mathfunc::min {*}[dict values $channel_bits]]
set clear    [dbu [expr {$smallest / ($track_share * $across)}]]

set macros [macros_by_role]
set wrong {}
foreach {row columns} $macro_rows {
    foreach {column pair} $columns {
        foreach {role index} $pair slot {north south} {
            if {$role eq ""} continue
            if {![dict exists $macros "$role $index"]} {
                lappend wrong "$role $index is missing"
                continue
            }
            set inst   [$block findInst [dict get $macros "$role $index"]]
            set facing [expr {$slot eq "north" ? "south" : "north"}]
            if {"$role $index" eq $macro_facing_north} {
                set facing north
            }
            set orient [expr {$facing eq "south" ? "R0" : "MX"}]
            set side   [pin_side $inst]
            if {[$inst getOrient] ne $orient || $side ne $facing} {
                lappend wrong "$role $index ($row row, $column) is [$inst getOrient] with pins $side, expected $orient with pins $facing"
                continue
            }
            set box [$inst getBBox]
            if {$facing eq "south"} {
                set front [list [$box xMin] [expr {[$box yMin] - $clear}] [$box xMax] [$box yMin]]
            } else {
                set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clear}]]
            }
            lassign $front x0 y0 x1 y1
            if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
                lappend wrong "$role $index faces the core edge"
            }
            foreach entry $macro_boxes {
                lassign $entry name other
                if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
                    lappend wrong "$role $index faces $name within [format %.0f [microns $clear]] um"
                }
            }
        }
    }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [lindex $wrong 0] : "[dict size $macros] macros face a channel at least [format %.0f [microns $clear]] um wide"}]

# ------------------------------------------------------------------------------
# Pins and taps
# ------------------------------------------------------------------------------

proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set misplaced {}
set checked 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                set expected $edge
            }
        }
    }
    set pins [$term getBPins]
    if {$expected eq "" || [llength $pins] != 1} {
        lappend misplaced "[$term getName] has no edge or [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    incr checked
    if {[edge_of $box] ne $expected || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend misplaced "[$term getName] on [edge_of $box] edge on $layer, expected $expected"
    }
}
result pin_edges [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins, first: [lindex $misplaced 0]" : "$checked signal pins on their interface's edge"}]

set found [dict create north {} south {}]
foreach net_name $supply_nets {
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_supply_layer} continue
            set edge [edge_of $box]
            if {$edge in {north south}} {
                dict lappend found $edge [list [$box xMin] $net_name]
            }
        }
    }
}
set tap_faults {}
foreach {edge nets} $taps {
    set order {}
    foreach tap [lsort -integer -index 0 [dict get $found $edge]] {
        lappend order [lindex $tap 1]
    }
    if {$order ne $nets} {
        lappend tap_faults "$edge edge has [join $order ,], expected [join $nets ,]"
    }
}
result supply_taps [expr {[llength $tap_faults] == 0}] \
    [expr {[llength $tap_faults] ? [lindex $tap_faults 0] : "five $top_supply_layer taps a rail, alternating on the north and south edges"}]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set limits [read [open signoff/voice_array.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_top
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply
set layer_faults {}
if {[lindex $signal_layers end] ne $limit_top} {
    lappend layer_faults "flow routes signals up to [lindex $signal_layers end], the limit is $limit_top"
}
if {$top_supply_layer ne $limit_supply} {
    lappend layer_faults "flow builds the grid up to $top_supply_layer, the limit is $limit_supply"
}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set ceiling [layer_number [expr {$special ? $limit_supply : $limit_top}]]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [expr {[$box isVia] ? [[$box getBlockVia] getTopLayer] : [$box getTechLayer]}]
            if {[$layer getRoutingLevel] > $ceiling} {
                lappend layer_faults "[$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [layer_number $limit_top]} {
                lappend layer_faults "pin [$term getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
result routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [lindex $layer_faults 0] : "signals on Metal1 to $limit_top, grid up to $limit_supply"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain runs from scan_in[i] through the scan data pins of its flops to
# scan_out[i]; buffers, inverters and the lockup latch on the way are
# passed through.
proc next_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ($master eq [lindex $::lockup_cell 0] && [[$term getMTerm] getName] eq "D")} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[next_loads [$out getNet]]
                }
            }
        } else {
            lappend loads [list pin $term]
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend loads [list port $term]
        }
    }
    return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set ended ""
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    while {$net ne "NULL" && $length <= $scan_flops} {
        set step ""
        foreach load [next_loads $net] {
            lassign $load kind object
            if {$kind eq "port" && [string match scan_out* [$object getName]]} {
                set ended [$object getName]
            } elseif {$kind eq "port"} {
                continue
            } elseif {[[$object getMTerm] getName] eq "SCD"} {
                set step [[$object getInst] findITerm Q]
            }
        }
        if {$step eq ""} break
        incr length
        set net [$step getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend chain_faults "scan_in\[$chain\] reaches [expr {$ended eq "" ? "no scan output" : $ended}] after $length flops"
    }
    lappend lengths $length
}
set stitched [expr {[tcl::mathop::+ {*}$lengths]}]
if {$stitched != $scan_flops} {
    lappend chain_faults "$stitched of $scan_flops scan flops are on a chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_faults "chain lengths [join $lengths ,] differ by more than one"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? "[join [lrange $chain_faults 0 1] {; }]" : "8 chains of [join $lengths ,] flops"}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# Items listed in signoff/pending as check_floorplan.ITEM count as open; a
# listed item that passes is a fault, because its row must then be removed.
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read [open signoff/pending]] \n] {
        if {[regexp {^check_floorplan\.(\w+)\s} "$line " -> item]} {
            lappend pending $item
        }
    }
}

set passed 0
set failed 0
set open   0
foreach entry $results {
    lassign $entry item ok message
    if {$ok && $item in $pending} {
        puts "FAIL check_floorplan.$item: passes but is still listed in signoff/pending ($message)"
        incr failed
    } elseif {$ok} {
        puts "PASS check_floorplan.$item: $message"
        incr passed
    } elseif {$item in $pending} {
        puts "OPEN check_floorplan.$item: $message"
        incr open
    } else {
        puts "FAIL check_floorplan.$item: $message"
        incr failed
    }
}
if {$open} {
    puts "floorplan: $open open, listed in signoff/pending"
}
puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
