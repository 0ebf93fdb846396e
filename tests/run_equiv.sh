#!/bin/bash
# ====================================================================
# run_equiv.sh : formal equivalence of the RTL with release 1.2
# ====================================================================

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/equiv}
RTL_DIR=${RTL_DIR:-rtl}
TAPS=${TAPS:-6}
PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
SEQUENCER_SECONDS=${SEQUENCER_SECONDS:-300}
TOP_SECONDS=${TOP_SECONDS:-1200}
passed=0
failed=0

mkdir -p "$BUILD_DIR"

# File lists
files=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$files" ]; then
    echo "FAIL file lists, design.json gives no RTL files"
    echo "equiv: 0 passed, 2 failed"
    exit 1
fi

gold_files=
gate_files=
shared_files=
for file in $files; do
    module=$(basename "$file" .sv)
    if [ -f "tests/ref/${module}_r12.sv" ]; then
        gold_files="$gold_files tests/ref/${module}_r12.sv"
    else
        gold_files="$gold_files $file"
        shared_files="$shared_files $file"
    fi
    gate_files="$gate_files $RTL_DIR/$module.sv"
done

# One proof
prove() {
    local name=$1 seconds=$2
    local log=$BUILD_DIR/$name.log
    local status_file=$BUILD_DIR/$name.status
    local start=$SECONDS

    rm -f "$log" "$status_file" "$BUILD_DIR/$name.unproven"
    EQUIV_CHECK=$name GOLD_TOP=$3 GATE_TOP=$4 GOLD_FILES=$5 GATE_FILES=$6 \
        BUILD_DIR=$BUILD_DIR TAPS=$TAPS \
        timeout "$seconds" "$YOSYS" -q -l "$log" -c tests/equiv_r12.tcl \
        > "$BUILD_DIR/$name.out" 2>&1
    local status=$?
    local time="$((SECONDS - start)) s"
    local count=$(grep -o "Of those cells [0-9]* are proven and [0-9]* are unproven" "$status_file" 2>/dev/null)
    local proven=$(echo "$count" | awk '{print $4}')
    local unproven=$(echo "$count" | awk '{print $8}')

    if [ $status -eq 0 ] && [ "${unproven:-x}" = "0" ] && [ "${proven:-0}" -gt 0 ] \
            && grep -q "Equivalence successfully proven" "$status_file"; then
        echo "PASS $name ($proven equivalences proven, $time)"
        passed=$((passed + 1))
        return
    fi

    if [ $status -eq 124 ]; then
        echo "FAIL $name (no result within $seconds s), see $log"
    elif [ -n "$unproven" ] && [ "$unproven" != "0" ]; then
        echo "FAIL $name ($unproven of $((proven + unproven)) equivalences unproven, $time), see $log"
        sed -e 's|^equiv/||' -e 's|\(.*\)\.register$|- input of register \1|' -e 's|^[^-]|- output &|' \
            "$BUILD_DIR/$name.unproven" 2>/dev/null | sort | head -n 12
    else
        first=$(cat "$log" "$BUILD_DIR/$name.out" 2>/dev/null | grep -m 1 "ERROR")
        echo "FAIL $name (${first:-no result, exit $status}), see $log"
    fi
    failed=$((failed + 1))
}

# Sequencer, registers matched
prove sequencer $SEQUENCER_SECONDS bbf_sequencer_r12 bbf_sequencer \
    tests/ref/bbf_sequencer_r12.sv "$RTL_DIR/bbf_sequencer.sv"

# Top, gain registers moved
# The release 1.2 copies hold only the changed modules, so the top
# proof stands only while every other module is still release 1.2's.
changed=$(for file in $shared_files; do
    grep -qx "$(sha256sum < "$file" | cut -d' ' -f1)  rtl/$(basename "$file")" tests/ref/shared.sha256 || echo "$file"
done | tr '\n' ' ')
if [ -n "$changed" ] || [ ! -s tests/ref/shared.sha256 ]; then
    echo "FAIL top (modules changed since release 1.2 without a reference copy: ${changed:-no digests})"
    failed=$((failed + 1))
else
    prove top $TOP_SECONDS bbf_r12 bbf "$gold_files" "$gate_files"
fi

# Summary
echo "equiv: $passed passed, $failed failed"
[ $failed -eq 0 ]
