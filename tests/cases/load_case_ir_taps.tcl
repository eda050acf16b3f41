# ==============================================================================
# load_case_ir_taps.tcl  Grid fed by one VDD tap alone
# ==============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Keep the westmost VDD tap and remove the others, so all of VDD's current
# enters at one corner of the die.
set term [$block findBTerm VDD]
if {$term eq "NULL"} {
    error "no VDD block pin in $::env(CHECK_DB)"
}
set pins [lsort -command {apply {{a b} {
    expr {[[lindex [$a getBoxes] 0] xMin] - [[lindex [$b getBoxes] 0] xMin]}
}}} [$term getBPins]]
if {[llength $pins] < 2} {
    error "VDD has [llength $pins] taps, too few to remove one"
}
foreach pin [lrange $pins 1 end] {
    odb::dbBPin_destroy $pin
}
puts "VDD taps: [llength $pins] before, [llength [$term getBPins]] after"

file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
