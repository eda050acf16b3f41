# ==============================================================================
# global_place.tcl  Port buffers, pins and global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(PDN_DB) slow
read_constraints $::env(SDC)
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -]

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

# A region holds its registers and the logic in their fan-in that no
# earlier region has taken, up to other registers, macros and ports.
proc fan_in_logic {registers taken} {
    set found [dict create]
    set stack $registers
    foreach inst $registers {
        dict set found $inst 1
    }
    while {[llength $stack]} {
        set inst  [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SCD SCE}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
                if {[dict exists $found $source] || [dict exists $taken $source]} continue
                dict set found $source 1
                lappend stack $source
            }
        }
    }
    return [dict keys $found]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set taken [dict create]
foreach {name patterns box} $placement_regions {
    set registers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend registers $inst
                break
            }
        }
    }
    if {[llength $registers] == 0} {
        error "placement region $name matches no register"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x_min y_min x_max y_max
    odb::dbBox_create $region \
        [expr {[$core xMin] + [dbu $x_min]}] [expr {[$core yMin] + [dbu $y_min]}] \
        [expr {[$core xMin] + [dbu $x_max]}] [expr {[$core yMin] + [dbu $y_max]}]
    set group [odb::dbGroup_create $region $name]
    set members [fan_in_logic $registers $taken]
    foreach inst $members {
        $group addInst $inst
        dict set taken $inst 1
    }
    puts [format "placement region %-10s %5d registers %6d cells" $name [llength $registers] [llength $members]]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] stitch.tcl]

# With groups in place the resizer stops on nets into a region (RSZ-2008),
# so the regions shape the first placement only. The timing-driven
# placement starts from it, with the cells of the held regions fixed, since
# it otherwise draws the decoder and the queue back into the channels.
set held {}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        if {[$group getName] in $held_regions} {
            foreach inst [$group getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus FIRM
                    lappend held $inst
                }
            }
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
puts "cells held in their regions: [llength $held]"

buffer_ports -inputs -outputs
global_connect
place_pins_by_edge
require_constrained
global_placement -density $place_density -timing_driven -skip_initial_place
global_connect
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Cells are not on rows yet, so only their supply nets are checked here.
require_supplies 0

write_db $stage_dir/4_global.odb
