# ==============================================================================
# views_two_corner_model.tcl  Fast timing model written with both corners loaded
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_thread_count $::env(THREADS)

set views_dir $::env(VIEWS_DIR)
set case_dir  $::env(CASE_DIR)
file mkdir $case_dir

# The constraints without drivers are the ones that the views target wrote
read_db $::env(FINAL_DB)
read_liberties {slow fast}
set ::clock_tree_built 1
read_constraints $views_dir/work/model_func_slow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/voice_array_$corner.spef
}

write_timing_model -scene fast -library_name voice_array_fast -cell_name voice_array \
    $case_dir/two_corner_fast.lib
