#!/bin/bash
# ====================================================================
# run_fir_netlist.sh : synthesized bbf_fir against its RTL
# ====================================================================

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/firnet}
TAP_COUNTS=${TAP_COUNTS:-6 7 8}
RANDOM_CYCLES=${RANDOM_CYCLES:-1000000}
NETLIST_DIR=${NETLIST_DIR:-}
CELL_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RTL="rtl/bbf_csa_tree.sv rtl/bbf_booth_rows.sv rtl/bbf_fir.sv"
passed=0
failed=0

# ABC hangs on a long TMPDIR where TERM is unset or dumb, so synthesis
# takes /tmp
export TMPDIR=/tmp

mkdir -p "$BUILD_DIR"

# ====================================================================
# Cell models
# ====================================================================

# The cells are built from the functions of the Liberty that mapping used,
# not from the kit's Verilog models. Verilator ignores the models' specify
# blocks, which drive the flip-flops' delayed clock and data, so their
# registers never load; Icarus runs them at under 1,000 cycles a second.
if ! yosys -q -l "$BUILD_DIR/cells.log" \
        -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $BUILD_DIR/cells.v" \
        > /dev/null 2>&1; then
    echo "FAIL cell models, see $BUILD_DIR/cells.log"
    echo "fir-netlist: 0 passed, 1 failed"
    exit 1
fi

# The RTL's carry-save tree is split into one variable per row so that
# Verilator settles it in one pass. As one array it took eight times as long.
cat > "$BUILD_DIR/split.vlt" <<'VLT'
`verilator_config
split_var -module "bbf_csa_tree" -var "tree"
VLT

# ====================================================================
# Tap counts
# ====================================================================

for taps in $TAP_COUNTS; do
    obj=$BUILD_DIR/taps$taps
    log=$obj/sim.log
    netlist=$BUILD_DIR/fir_taps$taps.v
    start=$SECONDS
    mkdir -p "$obj"

    # Synthesis
    if [ -n "$NETLIST_DIR" ]; then
        netlist=$NETLIST_DIR/fir_taps$taps.v
    elif ! BUILD=$BUILD_DIR TAPS=$taps timeout 300 yosys -c tests/fir_synth.tcl \
            -l "$obj/synth.log" > /dev/null 2>&1; then
        echo "FAIL taps $taps: synthesis, see $obj/synth.log"
        failed=$((failed + 1))
        continue
    fi

    # Build
    if ! timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module fir_netlist_tb -GTAPS=$taps --Mdir "$obj" -o sim \
            "$BUILD_DIR/split.vlt" "$BUILD_DIR/cells.v" "$netlist" $RTL \
            tests/fir_netlist_tb.sv > "$obj/build.log" 2>&1; then
        echo "FAIL taps $taps: build, see $obj/build.log"
        failed=$((failed + 1))
        continue
    fi

    # Run
    timeout 300 "$obj/sim" +random=$RANDOM_CYCLES > "$log" 2>&1
    status=$?
    grep "^ERROR" "$log"
    summary=$(grep "^fir-netlist taps $taps: " "$log" | tail -n 1)
    phases=$(grep "^CYCLES" "$log" | sed 's/^CYCLES //' | paste -sd, - | sed 's/,/, /g')
    seconds=$((SECONDS - start))
    if [ $status -eq 0 ] && [ -n "$summary" ] && grep -q "^BENCH PASS" "$log" \
            && ! grep -q "%Error\|BENCH FAIL" "$log"; then
        echo "PASS ${summary#fir-netlist } ($phases), $seconds s"
        passed=$((passed + 1))
    else
        echo "FAIL ${summary:-taps $taps: no result, exit $status} ($phases), see $log"
        failed=$((failed + 1))
    fi
done

echo "fir-netlist: $passed passed, $failed failed"
[ $failed -eq 0 ]
