#!/bin/sh
# ==============================================================================
# test_check_topmetal2.sh  The TopMetal2 check must reject bad layouts
# ==============================================================================

# Usage: test_check_topmetal2.sh GDS CASE_DIR
gds=$1
cases=$2
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
passed=0
failed=0
mkdir -p "$cases"

expect_fail() {
    name=$1
    reason=$2
    shift 2
    "$python" "$here/check_topmetal2.py" "$@" > "$cases/$name.log" 2>&1
    status=$?
    grep "^FAIL\|^TOPMETAL2" "$cases/$name.log"
    if [ $status -ne 0 ] && grep -q "^FAIL $reason" "$cases/$name.log"; then
        echo "$name: rejected as expected"
        passed=$((passed + 1))
    else
        echo "$name: the check did not report FAIL $reason (exit $status)"
        failed=$((failed + 1))
    fi
}

if "$python" "$here/../cases/topmetal2_rectangle.py" "$gds" "$cases/topmetal2_rectangle.gds"; then
    expect_fail topmetal2_rectangle "TopMetal2 holds 1 shapes" "$cases/topmetal2_rectangle.gds"
else
    echo "topmetal2_rectangle: the case could not be built from $gds"
    failed=$((failed + 1))
fi
if "$python" "$here/../cases/topmetal2_rectangle.py" "$gds" "$cases/unknown_layer.gds" unknown; then
    expect_fail unknown_layer "layers that the kit does not define" "$cases/unknown_layer.gds"
else
    echo "unknown_layer: the case could not be built from $gds"
    failed=$((failed + 1))
fi
if "$python" "$here/../cases/topmetal2_rectangle.py" "$gds" "$cases/empty.gds" empty; then
    expect_fail empty "no shape on TopMetal1" "$cases/empty.gds"
else
    echo "empty: the case could not be built from $gds"
    failed=$((failed + 1))
fi
expect_fail missing_gds "cannot read" "$cases/missing.gds"

echo "test_check_topmetal2: $passed passed, $failed failed"
[ $failed -eq 0 ]
