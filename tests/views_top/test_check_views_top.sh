#!/bin/sh
# ==============================================================================
# test_check_views_top.sh  The trial top must reject bad views
# ==============================================================================

# Usage: test_check_views_top.sh VIEWS_DIR CHECK_DIR TOLERANCE THREADS FINAL_DB
# The flat figures at slow come from a run of make check-views-top.
views=$1
checks=$2
tolerance=$3
threads=$4
database=$5
here=$(dirname "$0")
cases=$checks/cases
passed=0
failed=0
mkdir -p "$cases"

if [ ! -f "$checks/flat_slow.rpt" ]; then
    echo "FAIL $checks/flat_slow.rpt is missing; run make check-views-top first"
    exit 1
fi

# run_case NAME REASON [VARIABLE=FILE]
run_case() {
    name=$1
    reason=$2
    env THREADS="$threads" CORNER=slow VIEWS_DIR="$views" REPORT="$cases/top_$name.rpt" $3 \
        openroad -no_init -no_splash -exit -threads "$threads" -log "$cases/top_$name.log" \
        "$here/views_top.tcl" > /dev/null 2>&1
    python3 "$here/compare_ports.py" compare --top "$cases/top_$name.rpt" --flat "$checks/flat_slow.rpt" \
        --tolerance "$tolerance" > "$cases/compare_$name.rpt" 2>&1
    status=$?
    grep -E "^FAIL|^largest" "$cases/compare_$name.rpt"
    if [ $status -ne 0 ] && grep -q "^FAIL $reason" "$cases/compare_$name.rpt"; then
        echo "$name: rejected as expected"
        passed=$((passed + 1))
    else
        echo "$name: the check did not report FAIL $reason (exit $status)"
        failed=$((failed + 1))
    fi
}

for variant in shifted_arc moved_pin; do
    case $variant in
        shifted_arc) source=$views/voice_array_slow.lib; copy=$cases/shifted_arc.lib ;;
        moved_pin)   source=$views/voice_array.lef;      copy=$cases/moved_pin.lef ;;
    esac
    if ! python3 "$here/../cases/views_top_bad_view.py" "$source" "$copy" $variant; then
        echo "$variant: the case could not be built from $source"
        failed=$((failed + 1))
    fi
done

# Slow model from a generator that takes arrivals from input ports into the
# clock-to-output arcs. The reset pin's input delay then reaches
# s_axil_bvalid through its gate with the latency of the reference register.
generator=$cases/port_arrivals
rm -rf "$generator"
mkdir -p "$generator/views"
cp -R "$here/../../flow" "$generator/flow"
ln -s "$(realpath "$views/voice_array_slow.spef")" "$generator/views/voice_array_slow.spef"
if ! patch -s -p1 -d "$generator" < "$here/../cases/views_model_port_arrivals.patch" \
   || ! env THREADS="$threads" VIEWS_DIR="$generator/views" FINAL_DB="$database" CORNER=slow \
        openroad -no_init -no_splash -exit -threads "$threads" -log "$cases/model_port_arrivals.log" \
        "$generator/flow/views_model.tcl" > /dev/null 2>&1; then
    echo "port_arrivals: the case could not be built, see $cases/model_port_arrivals.log"
    failed=$((failed + 1))
fi

run_case shifted_arc "m_axi_rdata\[0\] setup (rise) differs" "TRIAL_LIB=$cases/shifted_arc.lib"
run_case moved_pin "mix_valid lies at" "TRIAL_LEF=$cases/moved_pin.lef"
run_case port_arrivals "s_axil_bvalid clock-to-output max (rise) differs" "TRIAL_LIB=$generator/views/voice_array_slow.lib"

echo "test_check_views_top: $passed passed, $failed failed"
[ $failed -eq 0 ]
