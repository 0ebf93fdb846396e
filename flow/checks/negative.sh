#!/usr/bin/env bash
# ====================================================================
# negative.sh : every own check must fail on a bad input
# ====================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${NEGATIVE_DB:-build/bbf/4_cts.odb}
folder=${NEGATIVE_DIR:-build/checks/negative}
openroad=${OPENROAD:-openroad}
seconds=${CHECK_SECONDS:-1200}
missing=$folder/missing.odb

passed=0
failed=0

# expect_failure NAME PATTERN... -- COMMAND...
# The command must exit non-zero and its output must hold every pattern.
expect_failure() {
    local name=$1
    local patterns=()
    shift
    while [[ $1 != -- ]]; do
        patterns+=("$1")
        shift
    done
    shift

    local log=$folder/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "negative: $name passed on a bad input, see $log"
        failed=$((failed + 1))
        return
    fi
    local pattern
    for pattern in "${patterns[@]}"; do
        if ! grep -Eq "$pattern" "$log"; then
            echo "negative: $name failed without \"$pattern\", see $log"
            failed=$((failed + 1))
            return
        fi
    done
    echo "negative: $name failed as expected in $((SECONDS - start)) s"
    for pattern in "${patterns[@]}"; do
        grep -Em1 "$pattern" "$log" | sed 's/^/    /'
    done
    passed=$((passed + 1))
}

rm -rf "$folder"
mkdir -p "$folder"

# Faulty copies
if [[ ! -r $database ]]; then
    echo "negative: no database $database"
    echo "negative: 0 passed, 1 failed"
    exit 1
fi
if ! NEGATIVE_DB=$database NEGATIVE_DIR=$folder \
     timeout "$seconds" "$openroad" -no_init -no_splash -exit flow/checks/bad_inputs.tcl \
     > "$folder/bad_inputs.log" 2>&1; then
    echo "negative: faulty copies not written, see $folder/bad_inputs.log"
    echo "negative: 0 passed, 1 failed"
    exit 1
fi
grep '^bad_inputs: ' "$folder/bad_inputs.log"

# Bad inputs
expect_failure clock_limit '^FAIL insertion delay [0-9.]+ ns, limit 1.0 ns' -- \
    make --no-print-directory check-clock CHECKS="$folder/clock_limit" CLOCK_DB="$database" CLOCK_LIMIT_NS=1.0
expect_failure clock_late_sram '^FAIL SRAM clock lead outside 0.6 to 0.9 ns at [1-9][0-9]* of 18 pins' -- \
    make --no-print-directory check-clock CHECKS="$folder/clock_late_sram" CLOCK_DB="$folder/clock_late_sram.odb"
expect_failure scan_swapped '^chain 0 clk length [0-9]+: fail' '^chain 9 hclk length [0-9]+: fail' -- \
    make --no-print-directory check-scan CHECKS="$folder/scan_swapped" SCAN_DB="$folder/scan_swapped.odb"
expect_failure reset_removed '^output hrdata: fail, [1-9][0-9]* unknown' -- \
    make --no-print-directory check-reset CHECKS="$folder/reset_removed" RESET_DB="$folder/reset_removed.odb"
expect_failure diodes_absent '^FAIL macro diodes: [1-9][0-9]* of [0-9]+ pins without protection' -- \
    make --no-print-directory check-macro-diodes CHECKS="$folder/diodes_absent" DIODE_DB="$database"
if ${PYTHON:-python3} flow/checks/antenna_bad.py "$folder/antenna_bad.gds" > "$folder/antenna_bad_gds.log" 2>&1; then
    expect_failure antenna_bad '^FAIL antenna strict: [1-9][0-9]* markers' 'Ant.b_Metal1 +1' -- \
        make --no-print-directory check-antenna-strict ANTENNA_DIR="$folder/antenna_bad" \
            ANTENNA_GDS="$folder/antenna_bad.gds" ANTENNA_TOP=antenna_bad
else
    echo "negative: antenna_bad.gds not written, see $folder/antenna_bad_gds.log"
    failed=$((failed + 1))
fi

# Missing database
expect_failure clock_missing "clock_targets: no database $missing" -- \
    make --no-print-directory check-clock CHECKS="$folder/clock_missing" CLOCK_DB="$missing"
expect_failure scan_missing "^scan_flush: no database $missing" -- \
    make --no-print-directory check-scan CHECKS="$folder/scan_missing" SCAN_DB="$missing"
expect_failure reset_missing "^reset_xcheck: no database $missing" -- \
    make --no-print-directory check-reset CHECKS="$folder/reset_missing" RESET_DB="$missing"
expect_failure diodes_missing "macro_diodes: no database $missing" -- \
    make --no-print-directory check-macro-diodes CHECKS="$folder/diodes_missing" DIODE_DB="$missing"
expect_failure antenna_missing "^FAIL antenna strict: no GDS $folder/missing.gds" -- \
    make --no-print-directory check-antenna-strict ANTENNA_DIR="$folder/antenna_missing" \
        ANTENNA_GDS="$folder/missing.gds" ANTENNA_TOP=antenna_bad

echo "negative: $passed passed, $failed failed"
(( failed == 0 ))
