# ==============================================================================
# floorplan.tcl  Outline, macro rows, keep-outs and pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberties
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
read_rc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Netlist clean-up and scan flops
# ------------------------------------------------------------------------------

# Flops without a reset take their RESET_B from a tie cell, so each tie
# output is split up before any buffer goes.
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        $inst setPlacementStatus NONE
    }
}

# ABC leaves a buffer on most multi-fanout nets; placement repair rebuilds
# the ones that the loads need.
remove_buffers

set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Until the chains are stitched, every scan flop holds its own state in
# shift, so no scan pin is left floating.
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}
require_constrained

# ------------------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 buffers 0 ties 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && [string match sg13g2_*df* [$master getName]]} {
        dict incr counts flops
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
        dict incr counts buffers
    }
    if {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        dict incr counts ties
    }
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

set sram         [[ord::get_db] findMaster $sram_master]
set macro_width  [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set core_site [$lib findSite $site]
    }
}
set site_width   [microns [$core_site getWidth]]
set row_height   [microns [$core_site getHeight]]

proc tracks_per_micron {layer} {
    return [expr {1.0 / [microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# The grid keeps Metal5 straps over the macros, so the channels keep every
# Metal3 and Metal5 track.
set across       [expr {[tracks_per_micron Metal3] + [tracks_per_micron Metal5]}]
set along        [expr {[tracks_per_micron Metal2] + [tracks_per_micron Metal4]}]
set keep_out     [expr {2.0 * $macro_halo}]

set channel [dict create]
foreach {name bits} $channel_bits {
    dict set channel $name [expr {$bits / ($track_share * $across) + $keep_out}]
}
set vertical_channel [expr {$vertical_bits / ($track_share * $along) + $keep_out}]
set least_channel $channel

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set stack_width  [expr {$west_strip + 3 * $macro_width + $column_gap + $vertical_channel + $east_strip}]
set stack_height [expr {6 * $macro_height + 2 * $keep_out}]
foreach width [dict values $channel] {
    set stack_height [expr {$stack_height + $width}]
}

set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set core_width   [expr {sqrt($core_area * $aspect_ratio)}]
set core_height  [expr {$core_area / $core_width}]
if {$core_width < $stack_width} {
    puts "Floorplan: macro columns need $stack_width um, wider than the [format %.1f $core_width] um outline"
    set core_width $stack_width
}
if {$core_height < $stack_height} {
    puts "Floorplan: macro rows need $stack_height um, taller than the [format %.1f $core_height] um outline"
    set core_height $stack_height
}
set core_width   [snap_up $core_width $site_width]
set core_height  [snap_up $core_height $row_height]

# The height left by the macro stack widens the three channels alike.
set spare [expr {($core_height - $stack_height) / 3.0}]
dict for {name width} $channel {
    dict set channel $name [expr {$width + $spare}]
}

lassign $core_margin margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The platform's pitches miss the cell grid; these follow the site (0.48 um)
# and the row (0.42 um tracks, nine a row).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros [macros_by_role]

set column_x [dict create \
    west   [snap_up $west_strip $site_width] \
    centre [snap_up [expr {$west_strip + $macro_width + $column_gap}] $site_width] \
    east   [snap_down [expr {$core_width - $east_strip - $macro_width}] $site_width]]

set row_y [dict create]
set y 0.0
dict set row_y south [list [snap_up [expr {$y + $macro_height + [dict get $channel south]}] $row_height] $y]
set y [snap_up [expr {[lindex [dict get $row_y south] 0] + $macro_height + $keep_out}] $row_height]
dict set row_y middle [list [snap_up [expr {$y + $macro_height + [dict get $channel middle]}] $row_height] $y]
set y [snap_up [expr {[lindex [dict get $row_y middle] 0] + $macro_height + $keep_out}] $row_height]
dict set row_y north [list [snap_down [expr {$core_height - $macro_height}] $row_height] $y]

set placed {}
foreach {row columns} $macro_rows {
    foreach {column pair} $columns {
        foreach {role index} $pair slot {north south} y [dict get $row_y $row] {
            if {$role eq ""} continue
            if {![dict exists $macros "$role $index"]} {
                error "no macro found for $role $index"
            }
            set name [dict get $macros "$role $index"]
            set orient [expr {$slot eq "north" ? "R0" : "MX"}]
            if {"$role $index" eq $macro_facing_north} {
                set orient MX
            }
            place_macro -macro_name $name \
                -location [list [expr {$margin_x + [dict get $column_x $column]}] [expr {$margin_y + $y}]] \
                -orientation $orient
            [$block findInst $name] setPlacementStatus FIRM
            lappend placed $name
        }
    }
}
if {[llength $placed] != [dict size $macros]} {
    error "[dict size $macros] macros in the netlist, [llength $placed] in the macro rows"
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set halo [dbu $macro_halo]
set grid [$tech getManufacturingGrid]
foreach name $placed {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "macro $name has orientation [$inst getOrient]; only R0 and MX keep its pins on a channel"
    }
    foreach other $placed {
        if {$other eq $name} continue
        set near [[$block findInst $other] getBBox]
        if {[$box xMin] - $halo < [$near xMax] && [$near xMin] < [$box xMax] + $halo &&
            [$box yMin] - $halo < [$near yMax] && [$near yMin] < [$box yMax] + $halo} {
            error "macro $name lies within the keep-out of $other"
        }
    }
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows under and next to the Metal5 edge bands would lose the vias of the
# other rail, so no cell is placed there.
set band_zone [dbu [expr {2 * $band_width + $band_spacing + $band_clearance}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$core yMin] + $band_zone || [$box yMax] > [$core yMax] - $band_zone} {
        odb::dbRow_destroy $row
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

place_pins_by_edge

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $stage_dir/reports/floorplan.rpt w]
puts $report [format "%-22s %10d" "cells" [dict get $counts cells]]
puts $report [format "%-22s %10d" "flops" [dict get $counts flops]]
puts $report [format "%-22s %10d" "buffers" [dict get $counts buffers]]
puts $report [format "%-22s %10d" "ties" [dict get $counts ties]]
puts $report [format "%-22s %10d" "macros" [dict get $counts macros]]
puts $report [format "%-22s %10.0f" "cell area um2" $cell_area]
puts $report [format "%-22s %10.0f" "macro area um2" $macro_area]
puts $report [format "%-22s %10.2f x %.2f" "core um" $core_width $core_height]
puts $report [format "%-22s %10.2f x %.2f" "die um" $die_width $die_height]
puts $report [format "%-22s %10.3f" "aspect ratio" [expr {$core_width / $core_height}]]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
dict for {name width} $channel {
    puts $report [format "%-22s %10.1f   from bits %.1f" "$name channel um" $width [dict get $least_channel $name]]
}
puts $report [format "%-22s %10.1f   from bits %.1f" "vertical channel um" [expr {[dict get $column_x east] - [dict get $column_x centre] - $macro_width}] $vertical_channel]
puts $report [format "%-22s %10.1f" "east strip um" [expr {$core_width - [dict get $column_x east] - $macro_width}]]
foreach name $placed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "macro  %-48s %9.2f %9.2f %s" $name [microns $x] [microns $y] [$inst getOrient]]
}
close $report
puts [exec cat $stage_dir/reports/floorplan.rpt]

write_db $stage_dir/2_floorplan.odb
