# ==============================================================================
# extract.tcl  Parasitics of a routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Extraction rewrites the router's patches, so it runs in a session of its
# own that writes no database.
read_db $::env(ROUTE_DB)
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
