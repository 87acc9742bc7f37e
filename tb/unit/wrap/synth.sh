#!/usr/bin/env bash
# ============================================================================
# synth.sh
# Yosys synthesis of every ECP5 wrapper view
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
OUT=${WRAP_BUILD:-$ROOT/build/wrap}/synth
export TMPDIR=/tmp
cd "$ROOT"

if ! command -v yosys >/dev/null; then
    echo "synth.sh: yosys not found"
    exit 1
fi

rm -rf "$OUT"
mkdir -p "$OUT"

E=rtl/wrap/ecp5
RAM="$E/ebr_array.v $E/ebr_tile.v"

passed=0
failed=0

# Count one cell type in a yosys stat report, zero when absent. A design with
# kept submodules (gray_fold) is counted from its hierarchy totals alone.
count() {
    awk -v cell="$1" '
        /^=== design hierarchy ===/ { hierarchy = 1; total = 0 }
        $2 == cell && (hierarchy || !seen_hierarchy) { total += $1 }
        END { print total + 0 }' seen_hierarchy="$(grep -c '^=== design hierarchy ===' "$2")" "$2"
}

# synth NAME TOP "CHPARAM" "FILES" EXPECTED_DP16KD
synth() {
    local name=$1 top=$2 params=$3 files=$4 expected=$5
    local setting=""
    if [ -n "$params" ]; then
        setting="chparam $params $top;"
    fi
    if yosys -q -l "$OUT/$name.log" -p "read_verilog -sv $files; $setting synth_ecp5 -nowidelut -top $top; tee -q -o $OUT/$name.stat stat" \
            > /dev/null 2>&1 && [ -s "$OUT/$name.stat" ]; then
        local luts ffs rams carries
        luts=$(count LUT4 "$OUT/$name.stat")
        ffs=$(count TRELLIS_FF "$OUT/$name.stat")
        rams=$(count DP16KD "$OUT/$name.stat")
        carries=$(count CCU2C "$OUT/$name.stat")
        if [ "$rams" = "$expected" ]; then
            passed=$((passed + 1))
            printf "PASS  %-28s LUT4 %5s  FF %5s  CCU2C %4s  DP16KD %3s\n" "$name" "$luts" "$ffs" "$carries" "$rams"
        else
            failed=$((failed + 1))
            printf "FAIL  %-28s DP16KD %s, expected %s\n" "$name" "$rams" "$expected"
        fi
    else
        failed=$((failed + 1))
        echo "FAIL  $name: yosys failed (see $OUT/$name.log)"
    fi
}

# ---- Memories ------------------------------------------------------------------
for config in "36 512" "72 512" "32 4096" "72 4096"; do
    read -r width depth <<< "$config"
    tiles=$(( (width + 35) / 36 * ((depth + 511) / 512) ))
    synth "mem_1r1w_${width}x${depth}_mask" mem_1r1w "-set WIDTH $width -set DEPTH $depth" \
        "$E/mem_1r1w.v $RAM" $((2 * tiles))
    synth "mem_1r1w_${width}x${depth}_whole" mem_1r1w "-set WIDTH $width -set DEPTH $depth -set BIT_MASK 0" \
        "$E/mem_1r1w.v $RAM" "$tiles"
    synth "mem_1rw_${width}x${depth}_mask" mem_1rw "-set WIDTH $width -set DEPTH $depth" \
        "$E/mem_1rw.v $RAM" "$tiles"
    synth "mem_1r1w_2c_${width}x${depth}" mem_1r1w_2c "-set WIDTH $width -set DEPTH $depth" \
        "$E/mem_1r1w_2c.v $RAM" "$tiles"
done

# ---- Other views ---------------------------------------------------------------
synth clock_gate clock_gate "" "$E/clock_gate.v" 0
synth clock_divider clock_divider "-set DIVIDE 6" "$E/clock_divider.v" 0
synth clock_edge_sync clock_edge_sync "" "$E/clock_edge_sync.v" 0
synth clock_input_edge clock_input_edge "" "$E/clock_input_edge.v $E/clock_edge_sync.v" 0
synth lvds_input_x2 lvds_input_x2 "-set DELAY_TAPS 33" "$E/lvds_input_x2.v" 0
synth lvds_output_x2 lvds_output_x2 "" "$E/lvds_output_x2.v" 0
synth pll_a pll "-set PRESET \"A\"" "$E/pll.v" 0
synth pll_b pll "-set PRESET \"B\"" "$E/pll.v" 0
synth io_input io_input "-set WIDTH 4" "$E/io_input.v" 0
synth io_output io_output "-set WIDTH 4" "$E/io_output.v" 0
synth io_bidir io_bidir "-set WIDTH 36" "$E/io_bidir.v" 0
synth io_output_reg io_output_reg "-set WIDTH 4" "$E/io_output_reg.v" 0
synth io_input_reg io_input_reg "-set WIDTH 4 -set DELAY_TAPS 127" "$E/io_input_reg.v" 0
synth io_bidir_reg io_bidir_reg "-set WIDTH 36" "$E/io_bidir_reg.v" 0
synth io_clock_forward io_clock_forward "" "$E/io_clock_forward.v" 0
synth mem_1r1w_2c_output_register mem_1r1w_2c "-set WIDTH 260 -set DEPTH 512 -set OUTPUT_REGISTER 1" \
    "$E/mem_1r1w_2c.v $RAM" 8

# ---- Library blocks on the ECP5 views ------------------------------------------
L=rtl/lib
synth async_fifo async_fifo "-set WIDTH 36 -set DEPTH_LOG2 9" \
    "$L/async_fifo.v $L/fifo_reset_bridge.v $L/sync_reset.v $L/reset_gate.v $L/sync_bit.v $L/gray_to_binary.v $E/mem_1r1w_2c.v $RAM" 1
synth sync_fifo sync_fifo "-set WIDTH 72 -set DEPTH_LOG2 9" "$L/sync_fifo.v $E/mem_1r1w.v $RAM" 2
synth crc32_word crc32_word "" "$L/crc32_word.v" 0

# ---- Placement smoke run -------------------------------------------------------
# The gearboxes, delay, edge clocks, PLLs and x36 block RAM must pack and place.
if ! command -v nextpnr-ecp5 >/dev/null; then
    failed=$((failed + 1))
    echo "FAIL  place_top: nextpnr-ecp5 not found"
else
    PLACE="$OUT/place"
    mkdir -p "$PLACE"
    if yosys -q -l "$PLACE/yosys.log" -p "read_verilog -sv tb/unit/wrap/place_top.v \
            $E/clock_input_edge.v $E/clock_edge_sync.v $E/lvds_input_x2.v $E/lvds_output_x2.v \
            $E/pll.v $E/mem_1r1w.v $RAM $E/io_bidir.v $E/io_output.v; \
            synth_ecp5 -nowidelut -top place_top -json $PLACE/place.json" > /dev/null 2>&1 && \
        timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 \
            --json "$PLACE/place.json" --lpf tb/unit/wrap/place_top.lpf \
            --textcfg "$PLACE/place.config" > "$PLACE/nextpnr.log" 2>&1; then
        used() {
            awk -v cell="$1:" '$2 == cell { split($3, part, "/"); value = part[1] } END { print value + 0 }' "$PLACE/nextpnr.log"
        }
        if [ "$(used IOLOGIC)" = 2 ] && [ "$(used EHXPLLL)" = 2 ] && [ "$(used DP16KD)" = 4 ] && \
                [ "$(used CLKDIVF)" = 2 ] && [ "$(used ECLKSYNCB)" = 2 ]; then
            passed=$((passed + 1))
            echo "PASS  place_top: IOLOGIC $(used IOLOGIC), EHXPLLL $(used EHXPLLL), DP16KD $(used DP16KD), CLKDIVF $(used CLKDIVF), ECLKSYNCB $(used ECLKSYNCB)"
            grep "Max frequency for clock" "$PLACE/nextpnr.log" | tail -3 | sed 's/^Info: /      /'
        else
            failed=$((failed + 1))
            echo "FAIL  place_top: unexpected utilisation (see $PLACE/nextpnr.log)"
        fi
    else
        failed=$((failed + 1))
        echo "FAIL  place_top: synthesis or placement failed (see $PLACE)"
    fi
fi

# ---- Pad registers on the pin plan -------------------------------------------
# tb/unit/wrap/io_top.v puts the registered pad cells on the SRAM and USB pins
# of fpga/pins.lpf. Every pad flop must move into its pin's I/O cell: 13
# IOLOGIC on the left bank (USB), 59 SIOLOGIC on the top banks (SRAM, with
# the forwarded clock), and only the 50 flops of the stand-in logic left in
# the fabric. A copy of io_bidir_reg without keep must fail to pack, because
# yosys then merges the 36 equal enable flops into one.
IO_SOURCES="$E/io_input.v $E/io_output.v $E/io_output_reg.v $E/io_input_reg.v $E/io_clock_forward.v"
IO_SOURCES="$IO_SOURCES $E/pll.v rtl/lib/sync_reset.v"

# pack_io NAME BIDIR_VIEW: synthesis and place-and-route of io_top
pack_io() {
    local dir="$OUT/$1"
    mkdir -p "$dir"
    yosys -q -l "$dir/yosys.log" -p "read_verilog -sv tb/unit/wrap/io_top.v $IO_SOURCES $2; \
            synth_ecp5 -nowidelut -top io_top -json $dir/io_top.json" > /dev/null 2>&1 &&
        timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 \
            --json "$dir/io_top.json" --lpf fpga/pins.lpf --textcfg "$dir/io_top.config" \
            --log "$dir/nextpnr.log" > /dev/null 2>&1
}

if ! command -v nextpnr-ecp5 >/dev/null; then
    failed=$((failed + 1))
    echo "FAIL  io_top: nextpnr-ecp5 not found"
elif pack_io io_pack "$E/io_bidir_reg.v"; then
    used() {
        awk -v cell="$1:" '$2 == cell { split($3, part, "/"); value = part[1] } END { print value + 0 }' \
            "$OUT/io_pack/nextpnr.log"
    }
    packed=$(grep -c "IOLOGIC component" "$OUT/io_pack/nextpnr.log" || true)
    if [ "$(used IOLOGIC)" = 13 ] && [ "$(used SIOLOGIC)" = 59 ] && [ "$packed" = 72 ] && \
            [ "$(used TRELLIS_FF)" = 50 ]; then
        passed=$((passed + 1))
        echo "PASS  io_top: IOLOGIC $(used IOLOGIC), SIOLOGIC $(used SIOLOGIC), $packed pins with I/O-cell registers, fabric FF $(used TRELLIS_FF)"
    else
        failed=$((failed + 1))
        echo "FAIL  io_top: IOLOGIC $(used IOLOGIC), SIOLOGIC $(used SIOLOGIC), $packed pins, fabric FF $(used TRELLIS_FF) (see $OUT/io_pack/nextpnr.log)"
    fi
else
    failed=$((failed + 1))
    echo "FAIL  io_top: synthesis or placement failed (see $OUT/io_pack)"
fi

mkdir -p "$OUT/io_unkept"
sed 's/(\* syn_useioff, ioff_dir = "output", keep \*)/(* syn_useioff, ioff_dir = "output" *)/' \
    "$E/io_bidir_reg.v" > "$OUT/io_unkept/io_bidir_reg.v"
if cmp -s "$E/io_bidir_reg.v" "$OUT/io_unkept/io_bidir_reg.v"; then
    failed=$((failed + 1))
    echo "FAIL  io_top without keep: the edit did not apply"
elif pack_io io_unkept "$OUT/io_unkept/io_bidir_reg.v"; then
    failed=$((failed + 1))
    echo "FAIL  io_top without keep: packed, so the check cannot see a merged enable"
elif grep -q "Failed to pack flipflop" "$OUT/io_unkept/nextpnr.log"; then
    passed=$((passed + 1))
    echo "PASS  io_top without keep: $(grep -m 1 "Failed to pack flipflop" "$OUT/io_unkept/nextpnr.log" | sed 's/^ERROR: //')"
else
    failed=$((failed + 1))
    echo "FAIL  io_top without keep: failed for another reason (see $OUT/io_unkept)"
fi

echo "synth: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    exit 1
fi
