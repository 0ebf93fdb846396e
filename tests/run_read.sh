#!/bin/bash
# ====================================================================
# run_read.sh : coefficient read-back bench against bbf
# ====================================================================

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/read}
RTL_DIR=${RTL_DIR:-rtl}
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCENARIOS="1:staged 2:commit 3:core-reset 4:bus-reset 5:timing"
passed=0
failed=0

mkdir -p "$BUILD_DIR"

# Build
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps +define+FUNCTIONAL \
        --top-module read_tb --Mdir "$BUILD_DIR" -o sim \
        "$SRAM_DIR/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        tests/models/sg13g2_slgcp_1.v "$RTL_DIR"/*.sv tests/read_tb.sv \
        > "$BUILD_DIR/build.log" 2>&1; then
    echo "FAIL build, see $BUILD_DIR/build.log"
    echo "read: 0 passed, 1 failed"
    exit 1
fi

# Scenarios
for entry in $SCENARIOS; do
    number=${entry%%:*}
    name=${entry#*:}
    log=$BUILD_DIR/scenario$number.log
    timeout 120 "$BUILD_DIR/sim" +scenario=$number > "$log" 2>&1
    status=$?
    result=$(grep "^SCENARIO $number " "$log" | tail -n 1)
    grep "^CYCLES" "$log" | sed 's/^CYCLES /- /'
    if [ $status -eq 0 ] && [ -n "$result" ] && echo "$result" | grep -q " PASS " \
            && ! grep -q "%Error\|BENCH FAIL" "$log"; then
        echo "PASS $number $name"
        passed=$((passed + 1))
    else
        first=$(grep -m 1 "^ERROR\|%Error\|BENCH FAIL" "$log")
        echo "FAIL $number $name (${first:-no result, exit $status}), see $log"
        failed=$((failed + 1))
    fi
done

echo "read: $passed passed, $failed failed"
[ $failed -eq 0 ]
