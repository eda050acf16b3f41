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
        if {[regexp {^\s*set_timing_derate\s} $line]} {
            lappend ::derate_lines $line
        }
        append text $line \n
    }
    close $handle
    return $text
}

set derate_lines {}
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

set handle [open $raw]
set text [read $handle]
close $handle

# ------------------------------------------------------------------------------
# Check arcs with OCV
# ------------------------------------------------------------------------------

# write_timing_model times the block without its derates, so its setup and
# hold arcs lack the 5% OCV on the port path and on the clock insertion
# delay behind it. Each check arc is figured again from the worst path of
# its port and replaced. The delay arcs stay nominal, since the chip derates
# the block's cell delays like any other.

# Arrival at the named pin on the way back from the end of a path
proc arrival_at {path name} {
    for {set step 0} {$step < 10000 && $path ne "NULL"} {incr step} {
        if {[get_full_name [$path pin]] eq $name} {
            return [$path arrival]
        }
        set path [$path start_path]
    }
    error "no point at $name on the path"
}

# Worst setup or hold requirement of a port against one clock pin and edge
# (ns), counted from the port and from the clock pin
proc port_check {port transition check clock_pin edge} {
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $path_delay \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set clock_path [$end target_clk_path]
        if {$clock_path eq "NULL" || !([$end is_check] || [$end is_path_delay])} continue
        if {![regexp {\S+ ([v^]) \(clock} [$clock_path tag] -> mark]} continue
        if {($mark eq "^") != ($edge eq "rising")} continue
        if {[catch {arrival_at $clock_path $clock_pin} clock_arrival]} continue
        set latency [expr {[$clock_path arrival] - $clock_arrival}]
        set data [expr {[[$end path] arrival] - [arrival_at [$end path] $port]}]
        if {$check eq "setup"} {
            set value [expr {($data + [$end margin] - $latency) * 1e9}]
        } else {
            set value [expr {($latency + [$end margin] - $data) * 1e9}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Start and end index, owning pin, type and related pin of every check arc
proc check_groups {text} {
    set groups {}
    foreach match [regexp -all -indices -inline {timing\(\) \{} $text] {
        set start [lindex $match 0]
        set end [string first "\n      \}" $text $start]
        set body [string range $text $start $end]
        if {![regexp {timing_type : ((setup|hold)_(rising|falling));} $body -> type check edge]} continue
        regexp {related_pin : "([^"]*)";} $body -> related
        set pin_start [string last "pin(\"" $text $start]
        regexp -start $pin_start {pin\("([^"]+)"\)} $text -> pin
        lappend groups [list $start [expr {$end + 7}] $pin $check $edge $related]
    }
    return $groups
}

proc check_values {groups} {
    set values {}
    foreach group $groups {
        lassign $group start end pin check edge related
        set pair {}
        foreach transition {rise fall} {
            set value [port_check $pin $transition $check $related $edge]
            if {$value eq ""} {
                error "no $check path from $pin ($transition) to $related ($edge)"
            }
            lappend pair $value
        }
        lappend values $pair
    }
    return $values
}

set groups [check_groups $text]
if {![llength $groups]} {
    error "$raw holds no setup or hold arc"
}

# The figures are first taken without derates, as write_timing_model takes
# them, and must agree with its arcs.
foreach kind {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late  1.0 -$kind
}
set worst_error 0.0
foreach group $groups pair [check_values $groups] {
    lassign $group start end pin check edge related
    set body [string range $text $start $end]
    regexp {rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $body -> model_rise
    regexp {fall_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $body -> model_fall
    foreach model [list $model_rise $model_fall] figure $pair {
        set worst_error [expr {max($worst_error, abs($model - $figure))}]
    }
}
if {$worst_error > 0.001} {
    error [format "port checks differ from write_timing_model by %.4f ns" $worst_error]
}

# Then with the derates of the functional constraints. The ports stay
# without drivers, as for the rest of the model.
foreach line $derate_lines {
    eval $line
}
set largest {0.0 {}}
foreach group [lreverse $groups] pair [lreverse [check_values $groups]] {
    lassign $group start end pin check edge related
    set body [string range $text $start $end]
    foreach transition {rise fall} figure $pair {
        set pattern "(${transition}_constraint\\(scalar\\) .\\s*values\\(\")(\[^\"\]+)(\"\\))"
        regexp $pattern $body -> head model tail
        if {$figure - $model > [lindex $largest 0]} {
            set largest [list [expr {$figure - $model}] "$pin $check $transition"]
        }
        regsub $pattern $body [format "\\1%.5f\\3" $figure] body
    }
    set text [string replace $text $start $end $body]
}
puts [format "model: %d check arcs given OCV, largest change %+.3f ns (%s)" \
          [llength $groups] {*}$largest]

# ------------------------------------------------------------------------------
# Output arcs with the port nets
# ------------------------------------------------------------------------------

# write_timing_model times an output's driver against the external load
# alone and leaves out the extracted net between the driver and the pin, which
# reaches 0.17 pF behind a single output buffer. Every clock-to-output table is
# therefore timed again at each load of its index, at nominal delay, with the
# parasitics read.
foreach kind {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late  1.0 -$kind
}

# First pin of a path. The start point's own start_path is itself.
proc path_origin {path} {
    for {set step 0} {$step < 10000} {incr step} {
        set previous [$path start_path]
        if {$previous eq "NULL" || $previous eq $path || [$previous pin] eq [$path pin]} break
        set path $previous
    }
    return [$path pin]
}

# Latest arrival at an output port from the clock edge at a clock pin (ns)
proc output_arrival {port transition clock_pin edge} {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set worst ""
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) ([v^]) clk_src (\S+)} [$path tag] -> clock mark source]} continue
        if {$source ne $clock_pin || ($mark eq "^") != ($edge eq "rising")} continue

        # An input whose delay names this clock arrives with the same tag as
        # a register of the clock, and its arrival holds the latency of its
        # reference pin. Paths from ports are skipped, because they belong to
        # the combinational arcs and their exceptions (the reset pins' gates on
        # the AXI valid outputs) are not seen here.
        if {[[path_origin $path] is_top_level_port]} continue

        set start [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set arrival [expr {([$path arrival] - $start) * 1e9}]
        if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
        }
    }
    $paths finish
    return $worst
}

set outputs {}
foreach match [regexp -all -indices -inline {timing\(\) \{} $text] {
    set start [lindex $match 0]
    set end [string first "\n      \}" $text $start]
    set body [string range $text $start $end]
    if {![regexp {timing_type : (rising|falling)_edge;} $body -> edge]} continue
    regexp {related_pin : "([^"]*)";} $body -> related
    regexp {cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\)} $body -> index
    set pin_start [string last "pin(\"" $text $start]
    regexp -start $pin_start {pin\("([^"]+)"\)} $text -> pin
    lappend outputs [list $start [expr {$end + 7}] $pin $edge $related [lmap load [split $index ,] {string trim $load}]]
}
if {![llength $outputs]} {
    error "$raw holds no clock-to-output arc"
}
set loads [lindex $outputs 0 5]
set ports [lsort -unique [lmap output $outputs {lindex $output 2}]]

# Figures by port, transition and load. OpenSTA keeps a net's reduced
# parasitics after set_load and times the new load wrongly, so the
# parasitics are read again at each load.
foreach load $loads {
    set_load $load [get_ports $ports]
    read_spef $views_dir/voice_array_$corner.spef
    sta::worst_slack_cmd max
    foreach output $outputs {
        lassign $output start end pin edge related
        foreach transition {rise fall} {
            set arrival [output_arrival $pin $transition $related $edge]
            if {$arrival eq ""} {
                error "no $transition arrival at $pin from $related ($edge)"
            }
            lappend delay($pin,$transition) [format %.5f $arrival]
            lappend slew($pin,$transition) [format %.5f [get_property [get_ports $pin] slew_max_$transition]]
        }
    }
}

set largest {0.0 {}}
foreach output [lreverse $outputs] {
    lassign $output start end pin edge related
    set body [string range $text $start $end]
    foreach transition {rise fall} {
        foreach {table figures} [list cell_$transition $delay($pin,$transition) ${transition}_transition $slew($pin,$transition)] {
            set pattern "($table\\(\\w+\\) .\\s*index_1\\(\"\[^\"\]+\"\\);\\s*values\\(\")(\[^\"\]+)(\"\\))"
            if {![regexp $pattern $body -> head model tail]} {
                error "$pin has no $table table"
            }
            if {$table eq "cell_$transition"} {
                foreach old [split $model ,] new $figures {
                    if {abs($new - $old) > abs([lindex $largest 0])} {
                        set largest [list [expr {$new - $old}] "$pin $transition"]
                    }
                }
            }
            regsub $pattern $body "\\1[join $figures ,]\\3" body
        }
    }
    set text [string replace $text $start $end $body]
}
puts [format "model: %d clock-to-output arcs timed with their port nets, largest change %+.3f ns (%s)" \
          [llength $outputs] {*}$largest]

# write_timing_model gives each output the capacitance of its port net. The
# tables now hold that net, so the output pins are cleared, or the chip would
# count the net again in the load that it looks the tables up with.
set cleared [regsub -all {(direction : output;\s*capacitance : )[\d.]+;} $text {\10.0000;} text]
puts "model: capacitance cleared on $cleared output pins"

# ------------------------------------------------------------------------------
# Supplies and header
# ------------------------------------------------------------------------------

# The supply ports come out as plain inputs. They are written as supply
# pins at the corner's voltage, so that no signal pin of the model is left
# unconnected at the top.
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

# Built and committed copies are compared byte for byte, so the header
# names the generator and nothing that changes from run to run.
set comment "voice_array at the $corner corner, written by flow/views_model.tcl (make views) from the final database"
if {![regsub {comment\s*: "[^"]*";} $text "comment                        : \"$comment\";" text]} {
    error "$raw has no comment attribute"
}

set handle [open $views_dir/voice_array_$corner.lib w]
puts $handle "/* voice_array_$corner.lib  Timing model of the voice array, $corner corner */"
puts $handle "/* Written by flow/views_model.tcl (make views). Check arcs carry the block's OCV, delay arcs are nominal. */"
puts -nonewline $handle $text
close $handle
