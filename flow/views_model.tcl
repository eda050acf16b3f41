# ==============================================================================
# views_model.tcl  Liberty timing model of one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(THREADS)

set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work
set corner    $::env(CORNER)
file mkdir $work_dir

dict set corner_libs typ [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
if {![dict exists $corner_libs $corner]} {
    error "corner $corner is not one of [dict keys $corner_libs]"
}

# ------------------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------------------

# write_timing_model adds the delay of a port's driving cell to every arc
# that starts at the port, the clock ports' drivers included. The model is
# therefore built from a copy of the functional constraints without
# set_driving_cell, since the chip's own drivers are timed at the top.
proc inline_sdc {file} {
    set text {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
            append text [inline_sdc $included]
            continue
        }
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            append text "# dropped for the timing model: $line\n"
            continue
        }
        append text $line \n
    }
    close $handle
    return $text
}

set model_sdc $work_dir/model_func_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [inline_sdc constraints/func.sdc]
close $handle

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# One corner per session, because with several corners loaded the model of
# the fast corner takes the clock-to-output delays of the slow one.
read_db $::env(FINAL_DB)
read_liberties $corner
set ::clock_tree_built 1
read_constraints $model_sdc
read_spef $views_dir/voice_array_$corner.spef

report_units
report_clock_latency -include_internal_latency -digits 3

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set raw $work_dir/model_$corner.lib
write_timing_model -library_name voice_array_$corner -cell_name voice_array $raw

# The supply ports come out as plain inputs. They are written as supply
# pins at the corner's voltage, so that no signal pin of the model is left
# unconnected at the top.
set handle [open $raw]
set text [read $handle]
close $handle

regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
set voltage_map "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
set supplies 0
incr supplies [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_map" text]
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
    incr supplies [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text $pin text]
}
if {$supplies != 3} {
    error "$raw does not hold the nominal voltage and both supply ports"
}

set handle [open $views_dir/voice_array_$corner.lib w]
puts -nonewline $handle $text
close $handle
