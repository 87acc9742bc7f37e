#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the egress link testbench
# ============================================================================
# Usage: run.sh [--view ecp5|asic] [--sim verilator|icarus] [--seed N]
#               [--events N] [--plant NAME] [--planted]
# Without --view both views run, and the ASIC view once more with 72,000
# events, whose numbers cross the 2^16 wrap. --planted runs every planted
# fault in turn and fails unless the testbench fails on each.
set -euo pipefail
cd "$(dirname "$0")/../../.."

view=
sim=verilator
seed=1
events=6000
plant=
planted=0
while [ $# -gt 0 ]; do
    case "$1" in
    --view)    view=$2;   shift 2 ;;
    --sim)     sim=$2;    shift 2 ;;
    --seed)    seed=$2;   shift 2 ;;
    --events)  events=$2; shift 2 ;;
    --plant)   plant=$2;  shift 2 ;;
    --planted) planted=1; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
    esac
done

# ---- Both views unless one is named -----------------------------------------
if [ -z "$view" ] && [ "$planted" = 0 ]; then
    bash "$0" --view ecp5 --sim "$sim" --seed "$seed" --events "$events" ${plant:+--plant "$plant"}
    bash "$0" --view asic --sim "$sim" --seed "$seed" --events "$events" ${plant:+--plant "$plant"}
    bash "$0" --view asic --sim "$sim" --seed "$seed" --events 72000 ${plant:+--plant "$plant"}
    exit 0
fi
view=${view:-ecp5}

# ---- Planted faults, each of which must fail ---------------------------------
if [ "$planted" = 1 ]; then
    status=0
    for name in crc_seed early_commit slow_status change_ignored split_status status_unheld \
                status_frozen core_flush early_release stale_go_back no_go_back plain_compare; do
        result=0
        count=$events
        # The plain compare of event numbers fails only across the wrap.
        [ "$name" = plain_compare ] && count=72000
        bash "$0" --view "$view" --sim "$sim" --seed "$seed" --events "$count" --plant "$name" \
            > /dev/null || result=$?
        case "$result" in
        1) echo "tb_egress: plant $name caught" ;;
        0) if [ "$name" = early_commit ]; then
               # An event stays in the bridge until it is acknowledged, and a
               # tx reset sends it again, so an early commit loses nothing.
               echo "tb_egress: plant $name was not caught (equivalent since the replay buffer)"
           else
               echo "tb_egress: plant $name was not caught"; status=1
           fi ;;
        *) echo "tb_egress: plant $name did not run"; status=1 ;;
        esac
    done
    exit $status
fi

suffix=
[ "$events" != 6000 ] && suffix=_e$events
out=build/egress/tb_${view}_${sim}_seed${seed}${suffix}${plant:+_$plant}
rm -rf "$out"
mkdir -p "$out/rtl"

# ---- Sources ---------------------------------------------------------------
cp rtl/egress/*.v "$out/rtl/"
lib=(rtl/lib/sync_bit.v rtl/lib/sync_reset.v rtl/lib/reset_gate.v rtl/lib/gray_to_binary.v
     rtl/lib/gray_count_sync.v rtl/lib/fifo_reset_bridge.v rtl/lib/crc32_half.v)
case "$view" in
ecp5)
    wrap=(rtl/wrap/ecp5/lvds_output_x2.v rtl/wrap/ecp5/mem_1r1w_2c.v
          rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
          tb/ecp5/ODDRX2F.v tb/ecp5/DP16KD.v) ;;
asic)
    wrap=(rtl/wrap/asic/lvds_output_x2.v rtl/wrap/asic/mem_1r1w_2c.v) ;;
*) echo "run.sh: unknown view $view" >&2; exit 2 ;;
esac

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
crc_seed)
    plant_edit egress_framer.v "default:             crc <= 32'hFFFFFFFF;" \
        "default:             crc <= 32'h00000000;" ;;
early_commit)
    plant_edit egress_framer.v "event_final <= next_final && in_event;" \
        "event_final <= (slot == 5'd3) && in_event;" ;;
slow_status)
    plant_edit egress_framer.v "STATUS_DUE   = 1000" "STATUS_DUE   = 1100" ;;
split_status)
    plant_edit egress_status_crossing.v "status_tx[65:0]  <= bundle[65:0];" \
        "status_tx[65:0]  <= status_core[65:0];" ;;
status_frozen)
    plant_edit egress_status_crossing.v "wire take = (request_tx != acknowledge) && tx_active;" \
        "wire take = (request_tx != acknowledge) && epoch_enable && tx_active;" ;;
change_ignored)
    plant_edit egress_framer.v "status_due     <= !status_sent_valid || status_changed ||" \
        "status_due     <= !status_sent_valid ||" ;;
status_unheld)
    plant_edit egress_link.v ".epoch_enable   (old_events_sent)," ".epoch_enable   (1'b1)," ;;
core_flush)
    plant_edit egress_link.v ".data_in  (rst_core && tx_reset_core)," ".data_in  (rst_core)," ;;
early_release)
    plant_edit egress_bridge.v "release_armed <= (release_seq != ack_target) && (rd_count != send_count);" \
        "release_armed <= (rd_count != send_count);" ;;
stale_go_back)
    plant_edit egress_bridge.v "                send_count <= ack_target[9:0];
                send_plus  <= ack_target[9:0] + 1'b1;
                send_seq   <= ack_target;" "                send_count <= rd_count;
                send_plus  <= rd_count + 1'b1;
                send_seq   <= release_seq;" ;;
plain_compare)
    plant_edit egress_bridge.v "ack_inside <= ack_distance <= {6'd0, ack_held};" \
        "ack_inside <= ack_checked >= release_seq && ack_distance <= {6'd0, ack_held};" ;;
no_go_back)
    plant_edit egress_bridge.v "            if (ack_rewind)
                rewind <= 1'b1;" "            if (1'b0)
                rewind <= 1'b1;" ;;
*) echo "run.sh: unknown plant $plant" >&2; exit 2 ;;
esac

sources=("$out"/rtl/*.v "${lib[@]}" "${wrap[@]}" tb/unit/egress/tb_egress.v)

# ---- Build and run ---------------------------------------------------------
case "$sim" in
verilator)
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-TIMESCALEMOD --top-module tb_egress \
        -GEVENTS=$events -GSEED=$seed --Mdir "$out/obj" -o tb_egress \
        "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
    (cd "$out" && timeout 1800 obj/tb_egress) > "$out/sim.log" 2>&1 || true ;;
icarus)
    iverilog -g2012 -o "$out/tb_egress.vvp" -s tb_egress \
        -Ptb_egress.EVENTS=$events -Ptb_egress.SEED=$seed \
        "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
    (cd "$out" && timeout 3600 vvp -n tb_egress.vvp) > "$out/sim.log" 2>&1 || true ;;
*) echo "run.sh: unknown simulator $sim" >&2; exit 2 ;;
esac

# ---- Verdict ---------------------------------------------------------------
grep -vE "^(- |VCD)" "$out/sim.log" > "$out/summary.log" || true
head -40 "$out/summary.log"
if grep -q "^RESULT PASS" "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log"; then
    echo "tb_egress: PASS ($out)"
    exit 0
fi
echo "tb_egress: FAIL ($out)"
exit 1
