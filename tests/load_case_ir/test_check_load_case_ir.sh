#!/bin/sh
# ==============================================================================
# test_check_load_case_ir.sh  The check must fail on a grid with one tap
# ==============================================================================

# Usage: test_check_load_case_ir.sh CASE_DIR ENVIRONMENT [SPEF]
cases=$1
environment=$2
spef=${3:-}
here=$(dirname "$0")

env $environment BENCH_DIR="$cases/../bench" "$here/check_load_case_ir.sh" "$cases/one_tap.odb" "$cases/one_tap" $spef > "$cases/one_tap.log" 2>&1
status=$?
cat "$cases/one_tap.log"

if [ $status -eq 0 ]; then
    echo "test of the load case IR check: FAIL (the check passed a grid with one VDD tap)"
    exit 1
fi
if ! grep -q '^FAIL taps: VDD has 1 taps' "$cases/one_tap.log"; then
    echo "test of the load case IR check: FAIL (the missing taps were not reported)"
    exit 1
fi
if ! grep -q '^FAIL drop: workload VDD' "$cases/one_tap.log" || ! grep -q '^FAIL drop: bist VDD' "$cases/one_tap.log"; then
    echo "test of the load case IR check: FAIL (the drop of VDD was not reported for both load cases)"
    exit 1
fi
echo "test of the load case IR check: PASS (failed on the taps and on the drop of VDD)"
