#!/bin/sh
# ==============================================================================
# test_check_bist.sh  The BIST check must reject faulty macros
# ==============================================================================

# Usage: test_check_bist.sh NETLIST WORK_DIR
netlist=$1
work=$2
here=$(dirname "$0")
cases=$here/../cases
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Faulty runs
# ------------------------------------------------------------------------------

# Both cases run at once through the unchanged check.
"$here/check_bist.sh" "$netlist" "$work/stuck_cell" "$cases/bist_netlist_stuck_cell.svh" \
    > "$work/stuck_cell.log" 2>&1 &
stuck=$!
"$here/check_bist.sh" "$netlist" "$work/unknown_cell" "$cases/bist_netlist_unknown_cell.svh" \
    > "$work/unknown_cell.log" 2>&1 &
unknown=$!
wait $stuck
stuck_status=$?
wait $unknown
unknown_status=$?

# ------------------------------------------------------------------------------
# Reasons
# ------------------------------------------------------------------------------

passed=0
failed=0

judge() {
    name=$1
    status=$2
    reason=$3
    cat "$work/$name.log"
    if [ "$status" -ne 0 ] && grep -q "$reason" "$work/$name.log"; then
        echo "$name: rejected as expected"
        passed=$((passed + 1))
    else
        echo "$name: the check did not report \"$reason\""
        failed=$((failed + 1))
    fi
}

# Only cache[3], bit 8 of the fail map, may be flagged.
judge stuck_cell "$stuck_status" "^bist_netlist: FAIL, .* bist_fail 1, BIST_FAIL_MAP 0x00000100$"
judge unknown_cell "$unknown_status" "^FAIL edge [0-9]*: bist_done 1 bist_fail x unknown"

echo "test_check_bist: $passed passed, $failed failed"
[ $failed -eq 0 ]
