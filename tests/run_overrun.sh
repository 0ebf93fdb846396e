#!/bin/bash
# ====================================================================
# run_overrun.sh : event overrun bench against bbf
# ====================================================================

# With PRE_MEND=1 the bench runs on the pre-mend RTL and passes only
# when every run plays to its end and fails on the cases with a second
# event two cycles after the detecting event, and on no other case.
set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/overrun}
PRE_MEND=${PRE_MEND:-0}
TAPS_LIST=${TAPS_LIST:-"6 8"}
passed=0
failed=0

if [ "$PRE_MEND" = 1 ]; then
    name=overrun-pre
    top=bbf_pre
    sources="tests/ref/bbf_pre.sv tests/ref/bbf_sequencer_pre.sv tests/ref/bbf_ahb_bridge_pre.sv tests/ref/bbf_sync2_pre.sv tests/ref/bbf_regbank_pre.sv"
else
    name=overrun
    top=bbf
    sources=""
fi

# Sources
if [ -z "${PDK_ROOT:-}" ] || ! command -v verilator > /dev/null; then
    echo "FAIL build, PDK_ROOT unset or no verilator"
    echo "$name: 0 passed, 1 failed"
    exit 1
fi
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || rtl_files=""
if [ -z "$rtl_files" ]; then
    echo "FAIL build, no file list in design.json"
    echo "$name: 0 passed, 1 failed"
    exit 1
fi
if [ "$PRE_MEND" = 1 ] && ! sha256sum --quiet -c tests/ref/pre_shared.sha256; then
    echo "FAIL build, the RTL shared with the pre-mend copies has changed"
    echo "$name: 0 passed, 1 failed"
    exit 1
fi

for taps in $TAPS_LIST; do
    obj=$BUILD_DIR/$name/taps$taps
    log=$obj/sim.log
    rm -rf "$obj"
    mkdir -p "$obj"

    # Build
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps +define+FUNCTIONAL +define+DUT=$top \
            --top-module overrun_tb -GTAPS=$taps --Mdir "$obj" -o sim \
            "$SRAM_DIR/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
            "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            tests/models/sg13g2_slgcp_1.v $rtl_files $sources tests/overrun_tb.sv \
            > "$obj/build.log" 2>&1; then
        echo "FAIL taps $taps build, see $obj/build.log"
        failed=$((failed + 1))
        continue
    fi

    # Run
    timeout 120 "$obj/sim" > "$log" 2>&1
    status=$?
    grep "^CASE\|^ERROR" "$log" | sed "s/^/- taps $taps: /"
    result=$(grep "^BENCH" "$log" | tail -n 1)
    if grep -q "%Error\|watchdog" "$log" || [ -z "$result" ]; then
        echo "FAIL taps $taps (no result, exit $status), see $log"
        failed=$((failed + 1))
    elif [ "$PRE_MEND" = 1 ]; then
        wrong=$(grep "^CASE" "$log" | grep -c -v "^CASE detect t+2 .* FAIL\|^CASE detect t+[^2] .* PASS\|^CASE expiry .* PASS")
        caught=$(grep -c "^CASE detect t+2 .* FAIL" "$log")
        if [ $status -eq 0 ] && [ "$caught" -eq 3 ] && [ "$wrong" -eq 0 ] \
                && [ -z "$(grep '^ERROR' "$log" | grep -v 'detect t+2 lane [0-2]: 00c read 00000002, expected 00000000')" ]; then
            echo "PASS taps $taps, the pre-mend RTL fails the t+2 cases alone"
            passed=$((passed + 1))
        else
            echo "FAIL taps $taps, the pre-mend RTL does not fail as expected ($result), see $log"
            failed=$((failed + 1))
        fi
    elif [ $status -eq 0 ] && echo "$result" | grep -q "^BENCH PASS"; then
        echo "PASS taps $taps ($result)"
        passed=$((passed + 1))
    else
        echo "FAIL taps $taps ($result), see $log"
        failed=$((failed + 1))
    fi
done

echo "$name: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
