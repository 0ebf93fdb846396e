#!/bin/bash
# ====================================================================
# run_reset_cross.sh : bridge reset crossings, netlist and structure
# ====================================================================

# With PRE_MEND=1 the checks run on the pre-mend bridge and pass only
# when the structural check and the bench both fail there, the bench
# with a torn OKAY read at a core reset and a stray access at a bus
# reset inside setup, after playing to its end. With PRE_MEND=run32
# they run on the bridge of run r32 and pass only when the structure
# passes and the bench with an async master hands the core a write with
# torn data.
set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/reset_cross}
PRE_MEND=${PRE_MEND:-0}
SEEDS=${SEEDS:-2}
MASTERS=${MASTERS:-"1:async 0:held"}
passed=0
failed=0

if [ "$PRE_MEND" = 1 ]; then
    name=reset-cross-pre
    top=bbf_ahb_bridge_pre
    sources="tests/ref/bbf_sync2_pre.sv tests/ref/bbf_ahb_bridge_pre.sv"
    define=-DPRE_MEND
elif [ "$PRE_MEND" = run32 ]; then
    name=reset-cross-run32
    top=bbf_ahb_bridge_run32
    sources="rtl/bbf_sync2.sv tests/ref/bbf_ahb_bridge_run32.sv"
    define=-DRUN32
else
    name=reset-cross
    top=bbf_ahb_bridge
    sources="rtl/bbf_sync2.sv rtl/bbf_ahb_bridge.sv"
    define=
fi
obj=$BUILD_DIR/$name
rm -rf "$obj"
mkdir -p "$obj"

finish() {
    echo "$name: $passed passed, $failed failed"
    [ $failed -eq 0 ] && [ $passed -gt 0 ]
    exit $?
}

# Netlist
if [ "$PRE_MEND" = run32 ] && ! sha256sum --quiet -c tests/ref/run32_shared.sha256; then
    echo "FAIL netlist, RTL outside the run r32 copies differs from commit 7ed50df"
    failed=1
    finish
fi
for tool in yosys iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL netlist, no $tool"
        failed=1
        finish
    fi
done
if ! CROSS_SOURCES="$sources" CROSS_TOP=$top CROSS_OUT=$obj/bridge \
        timeout 120 yosys -q -c tests/reset_cross_netlist.tcl -l "$obj/netlist.log" > /dev/null 2>&1 \
        || [ ! -s "$obj/bridge.v" ] || [ ! -s "$obj/bridge.json" ]; then
    echo "FAIL netlist, see $obj/netlist.log"
    failed=1
    finish
fi

# Structure
timeout 60 python3 tests/reset_cross_lint.py "$obj/bridge.json" --top $top > "$obj/lint.log" 2>&1
status=$?
sed 's/^/- /' "$obj/lint.log" | head -n 12
result=$(grep "^reset_cross_lint: " "$obj/lint.log")
if [ "$PRE_MEND" = 1 ]; then
    if [ $status -eq 1 ] && echo "$result" | grep -q "FAIL" \
            && grep -q "^ERROR phase_q, cleared by hresetn, feeds request " "$obj/lint.log" \
            && grep -q "^ERROR ready_sync, cleared by bus_rst_n, feeds hrdata " "$obj/lint.log"; then
        echo "PASS structure fails on the pre-mend bridge"
        passed=$((passed + 1))
    else
        echo "FAIL structure does not fail as expected on the pre-mend bridge, see $obj/lint.log"
        failed=$((failed + 1))
    fi
elif [ $status -eq 0 ] && echo "$result" | grep -q "PASS"; then
    echo "PASS structure"
    passed=$((passed + 1))
else
    echo "FAIL structure (${result:-no result, exit $status}), see $obj/lint.log"
    failed=$((failed + 1))
fi

# Bench
if ! iverilog -g2012 $define -o "$obj/sim.vvp" tests/models/cross_cells.v "$obj/bridge.v" \
        rtl/bbf_reset_sync.sv tests/reset_cross_tb.sv > "$obj/build.log" 2>&1; then
    echo "FAIL bench build, see $obj/build.log"
    failed=$((failed + 1))
    finish
fi

for entry in $MASTERS; do
    async=${entry%%:*}
    master=${entry#*:}
    log=$obj/bench_$master.log
    timeout 240 vvp -n "$obj/sim.vvp" +seeds=$SEEDS +master_async=$async > "$log" 2>&1
    status=$?
    grep "^ERROR\|^NOTE" "$log" | head -n 12 | sed "s/^/- $master master: /"
    result=$(grep "^BENCH" "$log" | tail -n 1)
    finished=$([ $status -eq 0 ] && [ -n "$result" ] && grep -q "^NOTE .* trials" "$log" \
        && ! grep -q "vpip\|^VVP\|internal error" "$log" && echo 1 || echo 0)
    if [ "$finished" != 1 ]; then
        echo "FAIL bench, $master master (no result, exit $status), see $log"
        failed=$((failed + 1))
    elif [ "$PRE_MEND" = run32 ]; then
        if echo "$result" | grep -q "^BENCH FAIL" \
                && grep -q "^ERROR .* bus reset, .*core performed write .*, which no transfer issued" "$log"; then
            echo "PASS bench fails on the bridge of run r32, $master master ($result)"
            passed=$((passed + 1))
        else
            echo "FAIL bench does not fail as expected on the bridge of run r32, $master master ($result), see $log"
            failed=$((failed + 1))
        fi
    elif [ "$PRE_MEND" = 1 ]; then
        if echo "$result" | grep -q "^BENCH FAIL" \
                && grep -q "^ERROR .* core reset, .*ended OKAY with .* the core sent" "$log" \
                && grep -q "^ERROR .* bus reset, .*offset -0.10 ns.*\(no transfer issued\|again\)" "$log"; then
            echo "PASS bench fails on the pre-mend bridge, $master master ($result)"
            passed=$((passed + 1))
        else
            echo "FAIL bench does not fail as expected on the pre-mend bridge, $master master ($result), see $log"
            failed=$((failed + 1))
        fi
    elif echo "$result" | grep -q "^BENCH PASS"; then
        echo "PASS bench, $master master ($result)"
        passed=$((passed + 1))
    else
        echo "FAIL bench, $master master ($result), see $log"
        failed=$((failed + 1))
    fi
done

finish
