# ==============================================================================
# views_sdc.tcl  Constraints of one mode as read on the final database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(THREADS)

set views_dir $::env(VIEWS_DIR)
set mode      $::env(MODE)

# The port budgets count from the register nearest the mean clock arrival,
# which is found on the slow corner's extracted clock tree and written out
# as a reference pin.
read_db $::env(FINAL_DB)
read_liberties slow
read_spef $views_dir/voice_array_slow.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
require_constrained

write_sdc -no_timestamp -digits 4 $views_dir/voice_array_$mode.sdc
