#!/bin/bash
# ====================================================================
# run_address_reset.sh : core resets across a write's address phase
# ====================================================================

# With PRE_MEND=1 the bench runs on the RTL of run r32 and passes only
# when it plays to its end and finds a write that ended ERROR kept in
# its register.
set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/address_reset}
PRE_MEND=${PRE_MEND:-0}
SRAM_DIR=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
passed=0
failed=0

if [ "$PRE_MEND" = 1 ]; then
    name=address-reset-pre
    defines=+define+PRE_MEND
    replaced="rtl/bbf.sv rtl/bbf_ahb_bridge.sv rtl/bbf_regbank.sv"
    copies="tests/ref/bbf_run32.sv tests/ref/bbf_ahb_bridge_run32.sv tests/ref/bbf_regbank_run32.sv"
else
    name=address-reset
    defines=
    replaced=
    copies=
fi
obj=$BUILD_DIR/$name

finish() {
    echo "$name: $passed passed, $failed failed"
    [ $failed -eq 0 ] && [ $passed -gt 0 ]
    exit $?
}

rm -rf "$obj"
mkdir -p "$obj"

# Sources
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$SRAM_DIR" ]; then
    echo "FAIL build, PDK_ROOT unset or no SRAM models"
    failed=1
    finish
fi
for tool in verilator python3 sha256sum timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL build, no $tool"
        failed=1
        finish
    fi
done
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2> /dev/null)
if [ -z "$sources" ]; then
    echo "FAIL build, no RTL file list in design.json"
    failed=1
    finish
fi
if [ "$PRE_MEND" = 1 ]; then
    if ! sha256sum --quiet -c tests/ref/run32_shared.sha256; then
        echo "FAIL build, the RTL shared with the run r32 copies has changed"
        failed=1
        finish
    fi
    for file in $replaced; do
        case " $sources " in
            *" $file "*) ;;
            *)
                echo "FAIL build, $file is not in design.json"
                failed=1
                finish
                ;;
        esac
    done
    for file in $copies; do
        if [ ! -f "$file" ]; then
            echo "FAIL build, no $file"
            failed=1
            finish
        fi
    done
    sources="$(for file in $sources; do
        case " $replaced " in
            *" $file "*) ;;
            *) echo "$file" ;;
        esac
    done) $copies"
fi

# Build
if ! timeout 600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps +define+FUNCTIONAL $defines \
        --top-module address_reset_tb --Mdir "$obj" -o sim \
        "$SRAM_DIR/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        tests/models/sg13g2_slgcp_1.v $sources tests/address_reset_tb.sv \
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
    && grep -q "^NOTE writes ended" "$log" && ! grep -q "%Error\|watchdog" "$log" && echo 1 || echo 0)
if [ "$finished" != 1 ]; then
    echo "FAIL bench (${result:-no result, exit $status}), see $log"
    failed=1
elif [ "$PRE_MEND" = 1 ]; then
    if echo "$result" | grep -q "^BENCH FAIL" \
            && grep -q "^ERROR .*: write ended ERROR but [A-Z_]*\(\[[0-9]*\]\)\? reads the written value" "$log"; then
        echo "PASS bench fails on the run r32 RTL ($result)"
        passed=1
    else
        echo "FAIL bench does not fail as expected on the run r32 RTL ($result), see $log"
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
