#!/bin/bash
# ====================================================================
# run_short_reset.sh : short core resets across a write, on bbf
# ====================================================================

# With BASE=COMMIT the bench runs on that commit's RTL, taken with git
# show, and passes only when it plays to its end and finds the write
# performed twice, before and after the reset.
set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/short_reset}
BASE=${BASE:-}
SRAM_DIR=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
name=short-reset${BASE:+-$BASE}
obj=$BUILD_DIR/$name
passed=0
failed=0

finish() {
    echo "$name: $passed passed, $failed failed"
    [ $failed -eq 0 ] && [ $passed -gt 0 ]
    exit $?
}

rm -rf "$obj"
mkdir -p "$obj/rtl"

# Sources
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$SRAM_DIR" ]; then
    echo "FAIL build, PDK_ROOT unset or no SRAM models"
    failed=1
    finish
fi
for tool in verilator python3 git timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL build, no $tool"
        failed=1
        finish
    fi
done
if [ -n "$BASE" ]; then
    files=$(git show "$BASE:design.json" 2> /dev/null \
        | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2> /dev/null)
    for file in $files; do
        git show "$BASE:$file" > "$obj/$file" 2> /dev/null || files=
    done
    sources=$(for file in $files; do echo "$obj/$file"; done)
else
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2> /dev/null)
fi
if [ -z "$sources" ]; then
    echo "FAIL build, no RTL file list${BASE:+ at $BASE}"
    failed=1
    finish
fi

# Build
if ! timeout 600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps +define+FUNCTIONAL \
        --top-module short_reset_tb --Mdir "$obj" -o sim \
        "$SRAM_DIR/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        tests/models/sg13g2_slgcp_1.v $sources tests/short_reset_tb.sv \
        > "$obj/build.log" 2>&1; then
    echo "FAIL build, see $obj/build.log"
    failed=1
    finish
fi

# Bench
log=$obj/bench.log
timeout 300 "$obj/sim" > "$log" 2>&1
status=$?
grep "^ERROR\|^NOTE" "$log" | head -n 12 | sed 's/^/- /'
result=$(grep "^BENCH" "$log" | tail -n 1)
finished=$([ $status -eq 0 ] && [ -n "$result" ] && grep -q "^NOTE reset of" "$log" \
    && ! grep -q "%Error\|watchdog" "$log" && echo 1 || echo 0)
if [ "$finished" != 1 ]; then
    echo "FAIL bench (${result:-no result, exit $status}), see $log"
    failed=1
elif [ -n "$BASE" ]; then
    if echo "$result" | grep -q "^BENCH FAIL" \
            && grep -q "^NOTE writes after the reset: .*, [1-9][0-9]* performed twice" "$log"; then
        echo "PASS bench fails at $BASE ($result)"
        passed=1
    else
        echo "FAIL bench does not fail as expected at $BASE ($result), see $log"
        failed=1
    fi
elif echo "$result" | grep -q "^BENCH PASS"; then
    echo "PASS bench ($result)"
    passed=1
else
    echo "FAIL bench ($result), see $log"
    failed=1
fi

finish
