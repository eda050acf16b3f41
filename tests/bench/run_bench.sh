#!/bin/sh
# ==============================================================================
# run_bench.sh  Testbench build and runs at one lane count
# ==============================================================================

# Usage: run_bench.sh LANES WORK_DIR "TEST ..." [RTL_PATCH]
lanes=$1
work=$2
tests=$3
patch_file=$4
threads=${THREADS:-3}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
root=$(pwd)

if [ -z "$lanes" ] || [ -z "$work" ] || [ -z "$tests" ]; then
    echo "FAIL usage: run_bench.sh LANES WORK_DIR \"TEST ...\" [RTL_PATCH]"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Sources, with the RTL patched in a copy for a bad case
# ------------------------------------------------------------------------------

rtl_dir=$root/rtl
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || { echo "FAIL patch $patch_file not found"; exit 1; }
    cp -r "$root/rtl" "$work/rtl"
    patch -s -p1 -d "$work" < "$patch_file" || { echo "FAIL patch $patch_file does not apply"; exit 1; }
    rtl_dir=$work/rtl
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DBENCH_LANES="$lanes" --x-initial unique --x-assign unique \
    --top-module voice_array_tb --Mdir "$work/obj" -o bench --build-jobs "$threads" \
    -CFLAGS -O1 -I"$root/tb" -I"$root/model" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/models/sg13g2_slgcp_1.v" "$rtl_dir"/*.v \
    "$root/model/voice_array_model.sv" "$root/tb/voice_array_tb.sv" \
    > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    tail -20 "$work/build.log"
    echo "FAIL lanes=$lanes the testbench did not build"
    exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
status=0
for test in $tests; do
    log=$work/run.$test.log
    timeout 600 "$work/obj/bench" +verilator+seed+1 +test="$test" +period_ns=8.51 > "$log" 2>&1
    last=$(grep -v '^-\|^SIGNOFF\|^$' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS lanes=$lanes test=$test"
    else
        grep "BENCH FAIL" "$log" | head -3
        echo "FAIL lanes=$lanes test=$test (log $log)"
        status=1
    fi
    grep -h "^lanes:\|^test_mode:\|^window_blocks:" "$log"
done
exit $status
