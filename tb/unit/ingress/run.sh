#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the ingress link testbench
# ============================================================================
# Usage: run.sh [--view ecp5|asic] [--sim verilator|icarus] [--ppm N]
#               [--seed N] [--plant NAME] [--short]
# The ECP5 view runs with delayf_transport.v in place of tb/ecp5/DELAYF.v,
# whose 128 delay stages are too slow for the full run. --short trains and
# passes a few headers only, and with --view ecp5 it uses tb/ecp5/DELAYF.v.
# A full run without --plant first runs the epoch crossing check (epoch.sh).
set -euo pipefail
cd "$(dirname "$0")/../../.."

view=ecp5
sim=verilator
ppm=150
seed=1
plant=
short=0
while [ $# -gt 0 ]; do
    case "$1" in
    --view)  view=$2;  shift 2 ;;
    --sim)   sim=$2;   shift 2 ;;
    --ppm)   ppm=$2;   shift 2 ;;
    --seed)  seed=$2;  shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --short) short=1;  shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
    esac
done

suffix=${plant:+_$plant}
if [ $short = 1 ]; then suffix=${suffix}_short; fi
out=build/ingress/tb_${view}_${sim}_ppm${ppm}_seed${seed}${suffix}
rm -rf "$out"
mkdir -p "$out/rtl"

# ---- Sources ---------------------------------------------------------------
cp rtl/ingress/*.v "$out/rtl/"
lib=(rtl/lib/sync_bit.v rtl/lib/sync_reset.v rtl/lib/reset_gate.v rtl/lib/sync_pulse.v
     rtl/lib/gray_to_binary.v rtl/lib/gray_count_sync.v rtl/lib/fifo_reset_bridge.v
     rtl/lib/crc32_word.v)
case "$view" in
ecp5)
    wrap=(rtl/wrap/ecp5/clock_input_edge.v rtl/wrap/ecp5/clock_edge_sync.v
          rtl/wrap/ecp5/lvds_input_x2.v rtl/wrap/ecp5/mem_1r1w_2c.v
          rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
          tb/ecp5/IB.v tb/ecp5/IDDRX2F.v tb/ecp5/ECLKSYNCB.v
          tb/ecp5/CLKDIVF.v tb/ecp5/DP16KD.v)
    if [ $short = 1 ]; then
        wrap+=(tb/ecp5/DELAYF.v)
    else
        wrap+=(tb/unit/ingress/delayf_transport.v)
    fi ;;
asic)
    wrap=(rtl/wrap/asic/clock_input_edge.v rtl/wrap/asic/clock_edge_sync.v
          rtl/wrap/asic/lvds_input_x2.v rtl/wrap/asic/mem_1r1w_2c.v) ;;
*) echo "run.sh: unknown view $view" >&2; exit 2 ;;
esac

# ---- Planted faults --------------------------------------------------------
# Each one damages a copy of the RTL, and the testbench must then fail.
plant_edit() {
    local file=$1 from=$2 to=$3
    grep -qF -- "$from" "$out/rtl/$file" || { echo "run.sh: plant $plant does not apply" >&2; exit 2; }
    python3 - "$out/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
}
case "$plant" in
"") ;;
no_sequence_check)
    plant_edit ingress_deframer.v "frame_seq == expected_seq && " "" ;;
commit_on_bad_crc)
    plant_edit ingress_deframer.v "if (!crc_match) begin" "if (1'b0) begin" ;;
heartbeat_stops_in_rx_reset)
    plant_edit ingress_link.v "always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            beat_count" "always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx) begin
            beat_count" ;;
ack_before_crc)
    plant_edit ingress_credit.v "            if (|word_select)
                ack_good <= 1'b0;" "            if (word_select[8])
                ack_good <= 1'b1;" ;;
core_reset_keeps_rx_end)
    plant_edit ingress_bridge.v ".rd_rst       (rst_core)," ".rd_rst       (1'b0)," ;;
*) echo "run.sh: unknown plant $plant" >&2; exit 2 ;;
esac

# ---- Lint, both views ------------------------------------------------------
if [ -z "$plant" ]; then
    verilator --lint-only -Wall --timescale 1ns/1ps --top-module ingress_link \
        tb/unit/ingress/lint.vlt rtl/ingress/*.v "${lib[@]}" \
        rtl/wrap/asic/clock_input_edge.v rtl/wrap/asic/clock_edge_sync.v \
        rtl/wrap/asic/lvds_input_x2.v rtl/wrap/asic/mem_1r1w_2c.v > "$out/lint_asic.log" 2>&1 \
        || { cat "$out/lint_asic.log"; echo "tb_ingress: FAIL (lint, ASIC view)"; exit 1; }
    verilator --lint-only -Wall --timescale 1ns/1ps --top-module ingress_link \
        tb/unit/ingress/lint.vlt rtl/ingress/*.v "${lib[@]}" \
        rtl/wrap/ecp5/clock_input_edge.v rtl/wrap/ecp5/clock_edge_sync.v \
        rtl/wrap/ecp5/lvds_input_x2.v rtl/wrap/ecp5/mem_1r1w_2c.v \
        rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v tb/ecp5/*.v > "$out/lint_ecp5.log" 2>&1 \
        || { cat "$out/lint_ecp5.log"; echo "tb_ingress: FAIL (lint, ECP5 view)"; exit 1; }
    echo "lint: ASIC and ECP5 views clean"
fi

# ---- Epoch crossing --------------------------------------------------------
if [ -z "$plant" ] && [ $short = 0 ]; then
    bash tb/unit/ingress/epoch.sh --seed "$seed" || { echo "tb_ingress: FAIL (epoch crossing)"; exit 1; }
fi

sources=("$out"/rtl/*.v "${lib[@]}" "${wrap[@]}" tb/unit/ingress/tb_ingress.v)
defines=(-Ptb_ingress.PPM=$ppm -Ptb_ingress.SEED=$seed -Ptb_ingress.SHORT=$short)

# ---- Build and run ---------------------------------------------------------
case "$sim" in
verilator)
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --top-module tb_ingress \
        -GPPM=$ppm -GSEED=$seed -GSHORT=$short --Mdir "$out/obj" -o tb_ingress \
        "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
    (cd "$out" && timeout 1800 obj/tb_ingress +verilator+seed+$seed) > "$out/sim.log" 2>&1 || true ;;
icarus)
    iverilog -g2012 -o "$out/tb_ingress.vvp" -s tb_ingress "${defines[@]}" \
        "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
    (cd "$out" && timeout 3600 vvp -n tb_ingress.vvp) > "$out/sim.log" 2>&1 || true ;;
*) echo "run.sh: unknown simulator $sim" >&2; exit 2 ;;
esac

# ---- Verdict ---------------------------------------------------------------
grep -v "progress" "$out/sim.log" | grep -E "^(FAIL|RESULT)|ns: |^headers |^counters" | tail -40 || true
if grep -q "^RESULT PASS" "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log"; then
    echo "tb_ingress: PASS ($out)"
    exit 0
fi
echo "tb_ingress: FAIL ($out)"
exit 1
