#!/usr/bin/env bash
# ============================================================================
# run.sh
# Wrapper library unit tests in Verilator and Icarus
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
OUT=${WRAP_BUILD:-$ROOT/build/wrap}/unit
JOBS=${JOBS:-8}
cd "$ROOT"

for tool in verilator iverilog vvp python3 cmp; do
    if ! command -v "$tool" >/dev/null; then
        echo "run.sh: $tool not found"
        exit 1
    fi
done

rm -rf "$OUT"
mkdir -p "$OUT/src"

ASIC=rtl/wrap/asic
ECP5=rtl/wrap/ecp5
MODELS=tb/ecp5
TB=tb/unit/wrap
LIB=rtl/lib

MEM_ASIC="$ASIC/mem_1r1w.v $ASIC/mem_1rw.v $ASIC/mem_1r1w_2c.v"
MEM_ECP5="$ECP5/mem_1r1w.v $ECP5/mem_1rw.v $ECP5/mem_1r1w_2c.v $ECP5/ebr_array.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"
FIFO_LIB="$LIB/async_fifo.v $LIB/fifo_reset_bridge.v $LIB/sync_reset.v $LIB/reset_gate.v $LIB/sync_bit.v $LIB/gray_to_binary.v"
LVDS_ASIC="$ASIC/clock_edge_sync.v $ASIC/lvds_output_x2.v $ASIC/lvds_input_x2.v"
LVDS_ECP5="$ECP5/clock_edge_sync.v $ECP5/lvds_output_x2.v $ECP5/lvds_input_x2.v $MODELS/ECLKSYNCB.v $MODELS/CLKDIVF.v $MODELS/IB.v $MODELS/ODDRX2F.v"
CROSS_LIB="$LIB/gray_count_sync.v $LIB/sync_pulse.v $LIB/sync_bit.v $LIB/gray_to_binary.v"
IO_ASIC="$ASIC/io_output_reg.v $ASIC/io_input_reg.v $ASIC/io_bidir_reg.v $ASIC/io_clock_forward.v"
IO_PARTS="$ECP5/io_output_reg.v $ECP5/io_input_reg.v $ECP5/io_clock_forward.v"
IO_PARTS="$IO_PARTS $MODELS/OB.v $MODELS/IB.v $MODELS/BB.v $MODELS/DELAYF.v $MODELS/ODDRX1F.v"
IO_ECP5="$IO_PARTS $ECP5/io_bidir_reg.v"

# ---- Planted faults ----------------------------------------------------------
# Each copy removes one mechanism that a test must catch.
plant() {
    local source=$1 target=$2 from=$3 to=$4
    sed "s/$from/$to/" "$source" > "$target"
    if cmp -s "$source" "$target"; then
        echo "run.sh: fault for $target did not change $source"
        exit 1
    fi
}

plant $ECP5/mem_1r1w.v "$OUT/src/no_merge_forward.v" \
    'pend_chain ? last_merged : shadow_data' 'shadow_data'
plant $ECP5/mem_1r1w.v "$OUT/src/no_read_forward.v" \
    'rd_forward ? rd_forward_data : main_data' 'main_data'
plant $ECP5/mem_1rw.v "$OUT/src/no_read_hold.v" \
    'show_read ? read_word : held_word' 'read_word'
plant $LIB/fifo_reset_bridge.v "$OUT/src/no_joint_reset.v" \
    'wire req_rd = wr_request_rd | rd_request_rd;' 'wire req_rd = rd_request_rd;'
plant $LIB/fifo_reset_bridge.v "$OUT/src/no_ready_hold.v" \
    'assign wr_active    = !mask_at_wr;' 'assign wr_active    = 1'"'"'b1;'
plant $LIB/fifo_reset_bridge.v "$OUT/src/no_fresh_ack.v" \
    'if (ack_rd) begin' 'if (1'"'"'b1) begin'
plant $LIB/async_fifo.v "$OUT/src/no_keep_check.v" \
    'wire take    = ram_rd_en \&\& ram_has;' 'wire take    = ram_rd_en \&\& rd_active;'
plant $LIB/async_fifo.v "$OUT/src/no_full_step.v" \
    'wr_full      <= wr_fire ? (wr_gray_step == full_pattern) : (wr_gray == full_pattern);' \
    'wr_full      <= (wr_gray == full_pattern);'
plant $ECP5/ebr_tile.v "$OUT/src/no_output_register.v" \
    'localparam READ_REGMODE  = OUTPUT_REGISTER ? "OUTREG" : "NOREG";' 'localparam READ_REGMODE  = "NOREG";'
plant $ECP5/ebr_array.v "$OUT/src/no_row_stage.v" \
    'if (OUTPUT_REGISTER) begin : row_stage' 'if (0) begin : row_stage'
plant $ECP5/io_bidir_reg.v "$OUT/src/enable_polarity.v" \
    'release_reg <= !out_enable\[index\];' 'release_reg <= out_enable[index];'
plant $MODELS/IDDRX2F.v "$OUT/src/reversed_iddr.v" \
    'assign {Q3, Q2, Q1, Q0} = word;' 'assign {Q0, Q1, Q2, Q3} = word;'
plant $MODELS/DELAYF.v "$OUT/src/short_taps.v" \
    'localparam real TAP = 0.025;' 'localparam real TAP = 0.020;'
plant $ECP5/clock_divider.v "$OUT/src/early_enable.v" \
    'assign clk_enable = !rst \&\& (count == LAST);' 'assign clk_enable = !rst \&\& (count == 0);'
plant $ECP5/pll.v "$OUT/src/wrong_feedback.v" \
    'localparam FB_DIV   = (PRESET == "B") ? 5 : 12;' 'localparam FB_DIV   = (PRESET == "B") ? 5 : 10;'

# ---- Verilator builds ----------------------------------------------------------
# Each line: name, top module, -G options, sources. Names starting with
# fault_ are expected to fail.
BUILDS="$OUT/builds.txt"
: > "$BUILDS"

add() {
    echo "$1|$2|$3|$4" >> "$BUILDS"
}

MEM_CONFIGS=(
    "36 512 1 0" "72 512 1 0" "32 4096 1 0" "72 4096 1 0" "72 1536 1 0"
    "36 512 0 0" "13 100 1 0" "36 512 1 1" "72 4096 1 1" "18 1024 0 1"
)
for config in "${MEM_CONFIGS[@]}"; do
    read -r width depth mask single <<< "$config"
    tag="mem_${width}x${depth}_m${mask}_s${single}"
    flags="-GWIDTH=$width -GDEPTH=$depth -GBIT_MASK=$mask -GSINGLE_PORT=$single"
    add "${tag}_asic" tb_mem "$flags" "$TB/tb_mem.v $MEM_ASIC"
    add "${tag}_ecp5" tb_mem "$flags" "$TB/tb_mem.v $MEM_ECP5"
done
add fault_no_merge_forward tb_mem "-GWIDTH=36 -GDEPTH=512" \
    "$TB/tb_mem.v $OUT/src/no_merge_forward.v $ECP5/mem_1rw.v $ECP5/ebr_array.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"
add fault_no_read_forward tb_mem "-GWIDTH=36 -GDEPTH=512" \
    "$TB/tb_mem.v $OUT/src/no_read_forward.v $ECP5/mem_1rw.v $ECP5/ebr_array.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"
add fault_no_read_hold tb_mem "-GWIDTH=36 -GDEPTH=512 -GSINGLE_PORT=1" \
    "$TB/tb_mem.v $ECP5/mem_1r1w.v $OUT/src/no_read_hold.v $ECP5/ebr_array.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"

# Dual-clock memory with and without its output register. 72 x 4096 has two
# rows of tiles, so its row index passes the extra stage too.
MEM_2C_CONFIGS=("36 512 0" "36 512 1" "72 4096 0" "72 4096 1" "260 512 1")
for config in "${MEM_2C_CONFIGS[@]}"; do
    read -r width depth registered <<< "$config"
    tag="mem_2c_${width}x${depth}_r${registered}"
    flags="-GWIDTH=$width -GDEPTH=$depth -GOUTPUT_REGISTER=$registered"
    add "${tag}_asic" tb_mem_2c "$flags" "$TB/tb_mem_2c.v $ASIC/mem_1r1w_2c.v"
    add "${tag}_ecp5" tb_mem_2c "$flags" \
        "$TB/tb_mem_2c.v $ECP5/mem_1r1w_2c.v $ECP5/ebr_array.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"
done
# Flip-flop storage of the ECP5 view, as in the engine response FIFOs.
add mem_2c_36x4_flops_ecp5 tb_mem_2c "-GWIDTH=36 -GDEPTH=4 -GFLOPS=1" \
    "$TB/tb_mem_2c.v $ECP5/mem_1r1w_2c.v $ECP5/ebr_array.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"
add mem_2c_36x16_flops_r1_ecp5 tb_mem_2c "-GWIDTH=36 -GDEPTH=16 -GFLOPS=1 -GOUTPUT_REGISTER=1" \
    "$TB/tb_mem_2c.v $ECP5/mem_1r1w_2c.v $ECP5/ebr_array.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"
add fault_no_output_register tb_mem_2c "-GOUTPUT_REGISTER=1" \
    "$TB/tb_mem_2c.v $ECP5/mem_1r1w_2c.v $ECP5/ebr_array.v $OUT/src/no_output_register.v $MODELS/DP16KD.v"
add fault_no_row_stage tb_mem_2c "-GWIDTH=72 -GDEPTH=4096 -GOUTPUT_REGISTER=1" \
    "$TB/tb_mem_2c.v $ECP5/mem_1r1w_2c.v $OUT/src/no_row_stage.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"

for view in asic ecp5; do
    if [ $view = asic ]; then mem=$MEM_ASIC; else mem=$MEM_ECP5; fi
    add "async_fifo_fastwr_$view" tb_async_fifo "-GWR_HALF=3.7 -GRD_HALF=5.3" "$TB/tb_async_fifo.v $FIFO_LIB $mem"
    add "async_fifo_fastrd_$view" tb_async_fifo "-GWR_HALF=6.1 -GRD_HALF=2.9" "$TB/tb_async_fifo.v $FIFO_LIB $mem"
    add "sync_fifo_$view" tb_sync_fifo "" "$TB/tb_sync_fifo.v $LIB/sync_fifo.v $mem"
done
# The engine response FIFO: four words in flip-flops, both clock ratios.
add async_fifo_flops4_fastwr_ecp5 tb_async_fifo "-GWR_HALF=4.0 -GRD_HALF=10.0 -GDEPTH_LOG2=2 -GFLOPS=1" \
    "$TB/tb_async_fifo.v $FIFO_LIB $MEM_ECP5"
add async_fifo_flops4_fastrd_ecp5 tb_async_fifo "-GWR_HALF=6.1 -GRD_HALF=2.9 -GDEPTH_LOG2=2 -GFLOPS=1" \
    "$TB/tb_async_fifo.v $FIFO_LIB $MEM_ECP5"
FIFO_REST="$LIB/async_fifo.v $LIB/sync_reset.v $LIB/reset_gate.v $LIB/sync_bit.v $LIB/gray_to_binary.v $MEM_ASIC"
add fault_no_joint_reset tb_async_fifo "" "$TB/tb_async_fifo.v $OUT/src/no_joint_reset.v $FIFO_REST"
add fault_no_ready_hold tb_async_fifo "" "$TB/tb_async_fifo.v $OUT/src/no_ready_hold.v $FIFO_REST"
add fault_no_fresh_ack tb_async_fifo "" "$TB/tb_async_fifo.v $OUT/src/no_fresh_ack.v $FIFO_REST"
FIFO_PARTS="$LIB/fifo_reset_bridge.v $LIB/sync_reset.v $LIB/reset_gate.v $LIB/sync_bit.v $LIB/gray_to_binary.v $MEM_ASIC"
add fault_no_keep_check tb_async_fifo "" "$TB/tb_async_fifo.v $OUT/src/no_keep_check.v $FIFO_PARTS"
add fault_no_full_step tb_async_fifo "" "$TB/tb_async_fifo.v $OUT/src/no_full_step.v $FIFO_PARTS"

add crossings tb_crossings "" "$TB/tb_crossings.v $CROSS_LIB"
add crc tb_crc "" "$TB/tb_crc.v $LIB/crc32_word.v $LIB/crc32_half.v"

for taps in 0 127; do
    add "io_t${taps}_asic" tb_io "-GDELAY_TAPS=$taps" "$TB/tb_io.v $IO_ASIC"
    add "io_t${taps}_ecp5" tb_io "-GDELAY_TAPS=$taps" "$TB/tb_io.v $IO_ECP5"
done
add fault_enable_polarity tb_io "" "$TB/tb_io.v $IO_PARTS $OUT/src/enable_polarity.v"

add lvds_asic tb_lvds "" "$TB/tb_lvds.v $LVDS_ASIC"
add lvds_ecp5 tb_lvds "" "$TB/tb_lvds.v $LVDS_ECP5 $MODELS/DELAYF.v $MODELS/IDDRX2F.v"
add fault_reversed_iddr tb_lvds "" "$TB/tb_lvds.v $LVDS_ECP5 $MODELS/DELAYF.v $OUT/src/reversed_iddr.v"
add fault_short_taps tb_lvds "" "$TB/tb_lvds.v $LVDS_ECP5 $OUT/src/short_taps.v $MODELS/IDDRX2F.v"

add clocks_asic tb_clocks "" "$TB/tb_clocks.v $ASIC/clock_gate.v $ASIC/clock_divider.v"
add clocks_ecp5 tb_clocks "" "$TB/tb_clocks.v $ECP5/clock_gate.v $ECP5/clock_divider.v"
add fault_early_enable tb_clocks "" "$TB/tb_clocks.v $ECP5/clock_gate.v $OUT/src/early_enable.v"
add pll_asic tb_pll "" "$TB/tb_pll.v $ASIC/pll.v"
add pll_ecp5 tb_pll "" "$TB/tb_pll.v $ECP5/pll.v $MODELS/EHXPLLL.v"
add pll_phase19_asic tb_pll "-GB_EIGHTHS=19" "$TB/tb_pll.v $ASIC/pll.v"
add pll_phase19_ecp5 tb_pll "-GB_EIGHTHS=19" "$TB/tb_pll.v $ECP5/pll.v $MODELS/EHXPLLL.v"
add fault_wrong_feedback tb_pll "" "$TB/tb_pll.v $OUT/src/wrong_feedback.v $MODELS/EHXPLLL.v"

build_one() {
    local line=$1 name top flags files
    IFS='|' read -r name top flags files <<< "$line"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" $flags -Mdir "$OUT/$name" -o sim $files \
            > "$OUT/$name.build.log" 2>&1; then
        echo "build failed: $name (see $OUT/$name.build.log)"
        return 1
    fi
}

echo "run.sh: building $(wc -l < "$BUILDS") Verilator models, $JOBS at a time"
build_failures=0
running=0
while IFS= read -r line; do
    build_one "$line" &
    running=$((running + 1))
    if [ $running -ge "$JOBS" ]; then
        wait -n || build_failures=$((build_failures + 1))
        running=$((running - 1))
    fi
done < "$BUILDS"
while [ $running -gt 0 ]; do
    wait -n || build_failures=$((build_failures + 1))
    running=$((running - 1))
done

# ---- Runs ----------------------------------------------------------------------
passed=0
failed=0

record() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "PASS  $2"
    else
        failed=$((failed + 1))
        echo "FAIL  $2"
    fi
}

# A run passes when it exits 0 and prints the testbench's PASS line.
run_model() {
    local name=$1 top=$2
    shift 2
    if [ ! -x "$OUT/$name/sim" ]; then
        return 1
    fi
    if ! timeout 900 "$OUT/$name/sim" "$@" > "$OUT/$name.log" 2>&1; then
        return 1
    fi
    grep -q "^$top PASS" "$OUT/$name.log"
}

python3 "$TB/crc_vectors.py" --word "$OUT/crc_word.hex" --half "$OUT/crc_half.hex"
CRC_ARGS=(+word="$OUT/crc_word.hex" +half="$OUT/crc_half.hex")

while IFS='|' read -r name top _ _; do
    args=()
    case $name in
        mem_* | io_* | fault_no_merge_forward) args=(+trace="$OUT/$name.trace") ;;
        clocks_*) args=(+trace="$OUT/$name.trace") ;;
        crc) args=("${CRC_ARGS[@]}") ;;
    esac
    if [[ $name == fault_* ]]; then
        # A planted fault counts as caught only when its model was built and
        # the testbench itself reported the failure.
        if run_model "$name" "$top" "${args[@]}"; then
            record bad "$name: planted fault not detected"
        elif [ -x "$OUT/$name/sim" ] && grep -q "^$top FAIL" "$OUT/$name.log"; then
            record ok "$name: planted fault detected ($(grep -m1 "^$top FAIL" "$OUT/$name.log"))"
        else
            record bad "$name: did not run (see $OUT/$name.log)"
        fi
    elif run_model "$name" "$top" "${args[@]}"; then
        record ok "$name"
    else
        record bad "$name (see $OUT/$name.log)"
    fi
done < "$BUILDS"

# ---- Trace comparisons ---------------------------------------------------------
# The ASIC and ECP5 views must give the same read data in every cycle.
compare() {
    if [ -s "$1" ] && [ -s "$2" ] && cmp -s "$1" "$2"; then
        record ok "same trace: $(basename "$1") $(basename "$2")"
    else
        record bad "traces differ or missing: $(basename "$1") $(basename "$2")"
    fi
}

for config in "${MEM_CONFIGS[@]}"; do
    read -r width depth mask single <<< "$config"
    tag="mem_${width}x${depth}_m${mask}_s${single}"
    compare "$OUT/${tag}_asic.trace" "$OUT/${tag}_ecp5.trace"
done
for config in "${MEM_2C_CONFIGS[@]}"; do
    read -r width depth registered <<< "$config"
    tag="mem_2c_${width}x${depth}_r${registered}"
    compare "$OUT/${tag}_asic.trace" "$OUT/${tag}_ecp5.trace"
done
compare "$OUT/clocks_asic.trace" "$OUT/clocks_ecp5.trace"
for taps in 0 127; do
    compare "$OUT/io_t${taps}_asic.trace" "$OUT/io_t${taps}_ecp5.trace"
done

# The trace comparison itself must see a planted fault.
if [ -s "$OUT/fault_no_merge_forward.trace" ] && \
        ! cmp -s "$OUT/mem_36x512_m1_s0_asic.trace" "$OUT/fault_no_merge_forward.trace"; then
    first=$(cmp "$OUT/mem_36x512_m1_s0_asic.trace" "$OUT/fault_no_merge_forward.trace" | sed 's/.*line //' || true)
    record ok "trace comparison catches no_merge_forward (first difference on trace line $first)"
else
    record bad "trace comparison missed no_merge_forward"
fi

# ---- Icarus runs ---------------------------------------------------------------
icarus() {
    local name=$1 top=$2 options=$3 files=$4
    shift 4
    # shellcheck disable=SC2086
    if iverilog -g2012 -s "$top" $options -o "$OUT/$name.vvp" $files > "$OUT/$name.build.log" 2>&1 && \
            timeout 900 vvp -n "$OUT/$name.vvp" "$@" > "$OUT/$name.log" 2>&1 && \
            grep -q "^$top PASS" "$OUT/$name.log" && ! grep -q "FATAL" "$OUT/$name.log"; then
        record ok "$name"
    else
        record bad "$name (see $OUT/$name.log)"
    fi
}

icarus iv_mem_asic tb_mem "-Ptb_mem.CYCLES=4000" "$TB/tb_mem.v $MEM_ASIC" +trace="$OUT/iv_mem_asic.trace"
icarus iv_mem_ecp5 tb_mem "-Ptb_mem.CYCLES=4000" "$TB/tb_mem.v $MEM_ECP5" +trace="$OUT/iv_mem_ecp5.trace"
compare "$OUT/iv_mem_asic.trace" "$OUT/iv_mem_ecp5.trace"
icarus iv_mem_1rw_ecp5 tb_mem "-Ptb_mem.CYCLES=4000 -Ptb_mem.SINGLE_PORT=1" "$TB/tb_mem.v $MEM_ECP5"
icarus iv_async_fifo_ecp5 tb_async_fifo "-Ptb_async_fifo.ITEMS=3000" "$TB/tb_async_fifo.v $FIFO_LIB $MEM_ECP5"
icarus iv_sync_fifo_ecp5 tb_sync_fifo "-Ptb_sync_fifo.ITEMS=3000" "$TB/tb_sync_fifo.v $LIB/sync_fifo.v $MEM_ECP5"
icarus iv_crossings tb_crossings "-Ptb_crossings.SRC_HALF=7.7 -Ptb_crossings.DST_HALF=2.1" "$TB/tb_crossings.v $CROSS_LIB"
icarus iv_crc tb_crc "" "$TB/tb_crc.v $LIB/crc32_word.v $LIB/crc32_half.v" "${CRC_ARGS[@]}"
icarus iv_clocks_asic tb_clocks "" "$TB/tb_clocks.v $ASIC/clock_gate.v $ASIC/clock_divider.v"
icarus iv_clocks_ecp5 tb_clocks "" "$TB/tb_clocks.v $ECP5/clock_gate.v $ECP5/clock_divider.v"
icarus iv_pll_asic tb_pll "" "$TB/tb_pll.v $ASIC/pll.v"
icarus iv_pll_ecp5 tb_pll "" "$TB/tb_pll.v $ECP5/pll.v $MODELS/EHXPLLL.v"
icarus iv_io_ecp5 tb_io "-Ptb_io.DELAY_TAPS=127 -Ptb_io.CYCLES=1000" "$TB/tb_io.v $IO_ECP5"
icarus iv_mem_2c_ecp5 tb_mem_2c "-Ptb_mem_2c.OUTPUT_REGISTER=1 -Ptb_mem_2c.READS=1500" \
    "$TB/tb_mem_2c.v $ECP5/mem_1r1w_2c.v $ECP5/ebr_array.v $ECP5/ebr_tile.v $MODELS/DP16KD.v"

# ---- Summary -------------------------------------------------------------------
if [ "$build_failures" -ne 0 ]; then
    echo "run.sh: $build_failures Verilator builds failed"
fi
echo "wrap: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$build_failures" -ne 0 ]; then
    exit 1
fi
