#!/bin/sh
# ==============================================================================
# check_load_case_ir.sh  Drop and current density of both load cases
# ==============================================================================

# Usage: check_load_case_ir.sh DATABASE WORK_DIR [SPEF]
database=$1
work=$2
spef=${3:-}
threads=${THREADS:-3}
scale=${POWER_SCALE:-1.25}
here=$(dirname "$0")
scope=activity_top.bench.dut
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

fail() {
    echo "load case IR: FAIL ($*)"
    exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics $spef"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Bench with activity capture
# ------------------------------------------------------------------------------

bench_dir=${BENCH_DIR:-$work/bench}
bench=$bench_dir/bench
sources="model/voice_array_model.sv tb/voice_array_tb.sv rtl/*.v tests/models/sg13g2_slgcp_1.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $here/activity_top.sv"
stamp=$(cat $sources | sha256sum | cut -c1-16)
if [ ! -x "$bench" ] || [ "$(cat "$bench_dir/stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -rf "$bench_dir"
    mkdir -p "$bench_dir"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --trace-saif \
        --timescale 1ns/1ps --top-module activity_top -Itb -Imodel --Mdir "$bench_dir" -o bench \
        $sources > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; fail "bench does not build"; }
    echo "$stamp" > "$bench_dir/stamp"
fi

# ------------------------------------------------------------------------------
# Load cases
# ------------------------------------------------------------------------------

for load_case in workload bist; do
    case_dir=$work/$load_case
    rm -rf "$case_dir"
    mkdir -p "$case_dir"

    # The plain run must pass, and sets the window of the workload
    "$bench" +test=$load_case +period_ns=8.51 > "$case_dir/bench.log" 2>&1
    grep -q '^BENCH PASS' "$case_dir/bench.log" && ! grep -q 'BENCH FAIL' "$case_dir/bench.log" \
        || fail "bench run test=$load_case does not pass"
    if [ $load_case = workload ]; then
        from=$(sed -n 's/^FIGURE workload_start_ns \([0-9.]*\)$/\1/p' "$case_dir/bench.log")
        to=$(sed -n 's/^FIGURE workload_end_ns \([0-9.]*\)$/\1/p' "$case_dir/bench.log")
        [ -n "$from" ] && [ -n "$to" ] || fail "workload run prints no window"
        window="+activity_from_ns=$from +activity_to_ns=$to"
    else
        window=+activity_bist
    fi
    "$bench" +test=$load_case +period_ns=8.51 $window +activity_file="$case_dir/activity.saif" \
        > "$case_dir/activity.log" 2>&1 || fail "activity run test=$load_case failed"
    from=$(sed -n 's/^ACTIVITY from_ns \([0-9.]*\)$/\1/p' "$case_dir/activity.log")
    to=$(sed -n 's/^ACTIVITY to_ns \([0-9.]*\)$/\1/p' "$case_dir/activity.log")
    [ -n "$from" ] && [ -n "$to" ] && [ -s "$case_dir/activity.saif" ] || fail "activity run test=$load_case gives no window"

    LOAD_CASE=$load_case OUT_DIR=$case_dir POWER_SCALE=$scale THREADS=$threads CHECK_DB=$database \
        SPEF=$spef SAIF=$case_dir/activity.saif SIMULATION_LOG=$case_dir/activity.log \
        FROM_NS=$from TO_NS=$to SAIF_SCOPE=$scope \
        openroad -no_init -no_splash -exit -threads "$threads" "$here/load_case_ir.tcl" \
        > "$case_dir/openroad.log" 2>&1 || { tail -20 "$case_dir/openroad.log"; fail "grid analysis of $load_case failed"; }
    grep -E '^(activity|macro access|power of)' "$case_dir/openroad.log"

    total_mw=$(sed -n 's/^total_mw \([0-9.eE+-]*\)$/\1/p' "$case_dir/power.txt")
    [ -n "$total_mw" ] || fail "no power figure for $load_case"
    power_w=$(python3 -c "print($total_mw * $scale * 1e-3)")
    for net in VDD VSS; do
        python3 "$here/grid_report.py" "$lef" $net "$case_dir/psm_$net.log" "$case_dir/em_$net.csv" \
            "$case_dir/grid_$net.sp" "$case_dir/voltage_$net.csv" "$case_dir/shapes_$net.txt" \
            "$power_w" "$case_dir/rail_$net.txt" > /dev/null || fail "results of $load_case on $net unread"
    done
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

python3 "$here/summary.py" "$work" workload bist
