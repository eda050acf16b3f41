# ==============================================================================
# extract.tcl  Parasitics of a routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Extraction rewrites the router's patches, so it runs in a session of its
# own that writes no database.
read_db $::env(ROUTE_DB)

# The platform's set_layer_rc leaves 2 ohm vias in the database for
# placement estimates. Extraction takes the kit's via resistance (20 ohm
# from Via1 to Via4) from the technology LEF.
set tech [[ord::get_db] getTech]
set lef  [open $tech_lef]
set layer_name ""
foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} continue
    if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $layer_name} {
        set layer_name ""
        continue
    }
    if {$layer_name eq "" || ![regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} continue
    set layer [$tech findLayer $layer_name]
    if {[$layer getType] eq "CUT"} {
        $layer setResistance $ohms
    }
}
close $lef

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
