#!/bin/bash
# ====================================================================
# run_compare.sh : bbf against release 1.2, every output
# ====================================================================

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/compare}
RTL_DIR=${RTL_DIR:-rtl}
RUN_SECONDS=${RUN_SECONDS:-60}
SCENARIOS="1:edges 2:bursts 3:gains 4:resets 5:random"
passed=0
failed=0

mkdir -p "$BUILD_DIR"

# Build
# Release 1.2 takes its five changed modules from the reference copies
# and every other module from RTL_DIR, the same files as bbf.
if [ -z "${PDK_ROOT:-}" ] || [ ! -f "$RTL_DIR/bbf.sv" ]; then
    echo "FAIL build, PDK_ROOT unset or no bbf.sv in $RTL_DIR"
    echo "compare: 0 passed, 1 failed"
    exit 1
fi
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Each carry-save tree array is split into single rows for Verilator,
# which otherwise iterates the whole array to a fixed point in every
# evaluation and runs about six times slower. The logic is unchanged.
printf '%s\n' '`verilator_config' 'split_var -module "bbf_csa_tree" -var "tree"' \
    > "$BUILD_DIR/split.vlt"

start=$(date +%s)
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps +define+FUNCTIONAL \
        --top-module compare_tb --Mdir "$BUILD_DIR" -o sim "$BUILD_DIR/split.vlt" \
        "$SRAM_DIR/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        tests/models/sg13g2_slgcp_1.v "$RTL_DIR"/*.sv tests/ref/*_r12.sv tests/compare_tb.sv \
        > "$BUILD_DIR/build.log" 2>&1; then
    echo "FAIL build, see $BUILD_DIR/build.log"
    echo "compare: 0 passed, 1 failed"
    exit 1
fi
echo "built in $(( $(date +%s) - start )) s from $RTL_DIR"

# Scenarios
# Registers without a reset start at random values, drawn apart for the
# two releases, so that any of them reaching a port fails the compare.
for entry in $SCENARIOS; do
    number=${entry%%:*}
    name=${entry#*:}
    log=$BUILD_DIR/scenario$number.log
    start=$(date +%s)
    timeout "$RUN_SECONDS" "$BUILD_DIR/sim" +scenario=$number \
        +verilator+rand+reset+2 +verilator+seed+$((100 + number)) > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    result=$(grep "^SCENARIO $number " "$log" | tail -n 1)
    grep "^COUNT" "$log" | sed 's/^COUNT /- /'
    if [ $status -eq 0 ] && [ "$result" = "SCENARIO $number $name PASS" ] \
            && ! grep -q "%Error\|BENCH FAIL" "$log"; then
        echo "PASS $number $name in $seconds s"
        passed=$((passed + 1))
    else
        if [ $status -eq 124 ]; then
            first="timeout after $RUN_SECONDS s"
        else
            first=$(grep -m 1 "^MISMATCH\|^ERROR\|%Error\|BENCH FAIL" "$log")
        fi
        echo "FAIL $number $name in $seconds s (${first:-no result, exit $status}), see $log"
        failed=$((failed + 1))
    fi
done

echo "compare: $passed passed, $failed failed"
[ $failed -eq 0 ]
