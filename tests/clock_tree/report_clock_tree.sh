#!/bin/sh
# ==============================================================================
# report_clock_tree.sh  Clock tree report of every mode and corner
# ==============================================================================

# Usage: report_clock_tree.sh DATABASE OUT_DIR
# SPEF_SLOW and SPEF_FAST name extracted parasitics of each corner.
database=$1
out=$2
spef_slow=${SPEF_SLOW:-}
spef_fast=${SPEF_FAST:-}
here=$(dirname "$0")
threads=${CHECK_THREADS:-2}
failed=0

if [ ! -r "$database" ]; then
    echo "FAIL cannot read $database"
    exit 1
fi
mkdir -p "$out"

for corner in slow fast; do
    if [ $corner = slow ]; then spef=$spef_slow; else spef=$spef_fast; fi
    for mode in func bist shift; do
        name=${mode}_${corner}
        rm -f "$out/$name.rpt"
        CLOCK_DB=$database MODE=$mode CORNER=$corner SPEF=$spef REPORT=$out/$name.rpt CHECK_THREADS=$threads \
            openroad -no_init -no_splash -exit -threads "$threads" "$here/report_clock_tree.tcl" > "$out/$name.log" 2>&1
        status=$?
        if [ $status -ne 0 ] || ! grep -q "^CLOCK TREE $mode $corner PASS" "$out/$name.rpt" 2>/dev/null; then
            echo "FAIL $name (exit $status), see $out/$name.log"
            grep "^FAIL\|^Error\|ERROR" "$out/$name.log" | head -10
            failed=$((failed + 1))
        fi
    done
done

# Summary
{
    grep -h "^parasitics" "$out"/*_slow.rpt "$out"/*_fast.rpt 2>/dev/null | sort -u
    echo "mode   corner clock      sinks  bufs gates  ins.min ins.mean ins.max   skew rcs.setup  slew"
    grep -h "^SUMMARY" "$out"/func_*.rpt "$out"/bist_*.rpt "$out"/shift_*.rpt 2>/dev/null | sed 's/^SUMMARY //'
    grep -h "^UTILIZATION" "$out"/func_slow.rpt 2>/dev/null | sed 's/^UTILIZATION func   slow  /utilization /'
} > "$out/summary.rpt"
cat "$out/summary.rpt"

if [ $failed -ne 0 ]; then
    echo "report_clock_tree: $failed of 6 mode and corner runs failed"
    exit 1
fi
echo "report_clock_tree: 6 of 6 mode and corner runs passed"
