#!/bin/sh
# ==============================================================================
# test_check_bench.sh  Planted RTL faults that the bench runs must catch
# ==============================================================================

# Usage: test_check_bench.sh WORK_DIR [CASE ...]
# With case names, only the rows of those cases run, and a name that is not
# in the list below fails.
work=$1
shift
here=$(dirname "$0")
cases=$here/../cases
status=0
chosen=" $* "
found=" "

# patch, lane count, runs
while read -r name lanes tests; do
    [ -z "$name" ] && continue
    if [ "$chosen" != "  " ]; then
        case "$chosen" in *" $name "*) ;; *) continue ;; esac
    fi
    found="$found$name "
    printf '%s\n' "-- $name at $lanes lanes: $tests"
    run=$work/$name.$lanes
    if "$here/run_bench.sh" "$lanes" "$run" "$tests" "$cases/$name.patch" < /dev/null; then
        echo "FAIL $name was not caught"
        status=1
    elif [ ! -x "$run/obj/bench" ]; then
        echo "FAIL $name did not build, so it proves nothing"
        status=1
    else
        echo "PASS $name was caught"
    fi
done <<CASES
lanes_decoder_group_step              3  lanes
lanes_taps_from_first_macro           5  lanes
lanes_taps_from_first_macro           6  lanes
test_mode_refill_skips_directory      4  test_mode
test_mode_refill_writes_banks         4  test_mode
reset_valid_unmasked                  4  reset_valid
window_blocks_early_writes_last_word  6  window_blocks
window_blocks_early_words_unlimited   6  window_blocks
window_blocks_keyon_keeps_early       6  window_blocks
bist_compare_not_reset                4  bist
refill_beat_not_reset                 4  reset_alone
CASES
for name in $*; do
    case "$found" in *" $name "*) ;; *) echo "FAIL no case named $name"; status=1 ;; esac
done
exit $status
