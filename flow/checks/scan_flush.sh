#!/usr/bin/env bash
# ====================================================================
# scan_flush.sh : scan shift simulation through every chain
# ====================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${SCAN_DB:-build/bbf/3_2_stitch.odb}
work=${CHECK_DIR:-build/checks}/scan
openroad=${OPENROAD:-openroad}
seconds=${CHECK_SECONDS:-1200}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "scan_flush: $1"
    echo "scan_flush: 0 passed, 1 failed"
    exit 1
}

for tool in "$openroad" iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "no $tool"
done
[[ -r $database ]] || fail "no database $database"
rm -rf "$work"
mkdir -p "$work"

# Chains and netlist
SCAN_DB=$database CHAINS_FILE=$work/chains.txt NETLIST_V=$work/bbf.v \
    timeout "$seconds" "$openroad" -no_init -no_splash -exit flow/checks/scan_chains.tcl \
    > "$work/chains.log" 2>&1 ||
    fail "chain trace failed, $(grep -m1 -o 'scan_chains: .*' "$work/chains.log" || echo "see $work/chains.log")"
grep '^chain ' "$work/chains.log"

# Models and compile
flow/checks/cell_models.sh "$work/cells.v" || fail "no cell models"
timeout "$seconds" iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o "$work/scan_flush.vvp" \
    flow/checks/scan_flush_tb.sv "$work/bbf.v" "$work/cells.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"

# Shift
timeout "$seconds" vvp -n "$work/scan_flush.vvp" +chains="$work/chains.txt" \
    > "$work/simulation.log" 2>&1 || fail "simulation failed, see $work/simulation.log"

# Verdict
# Every line of the log must be a chain result, the end mark or the
# simulator's own finish note.
passed=0
failed=0
done_seen=0
declare -A reported
while IFS= read -r line; do
    if [[ $line =~ ^chain\ ([0-9]+)\ (clk|hclk)\ length\ [0-9]+:\ (pass|fail) ]]; then
        echo "$line"
        reported[${BASH_REMATCH[1]}]=1
        if [[ ${BASH_REMATCH[3]} == pass ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    elif [[ $line == "scan_flush_tb: done" ]]; then
        done_seen=1
    elif [[ $line =~ \$finish\ called\ at ]]; then
        :
    else
        echo "scan_flush: unexpected line: $line"
        failed=$((failed + 1))
    fi
done < "$work/simulation.log"

if (( done_seen == 0 || ${#reported[@]} != 10 )); then
    echo "scan_flush: ${#reported[@]} of 10 chains reported"
    failed=$((failed + 1))
fi
echo "scan_flush: $passed passed, $failed failed"
(( failed == 0 ))
