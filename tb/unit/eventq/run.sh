#!/usr/bin/env bash
# ============================================================================
# run.sh
# Event-queue testbench, both views, and planted faults
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
out=$root/build/coreb/tb_eventq
rm -rf "$out"
mkdir -p "$out"

tb=$root/tb/unit/eventq/tb_eventq.sv
lib=$root/rtl/lib/sync_fifo.v
asic=$root/rtl/wrap/asic/mem_1r1w.v
ecp5="$root/rtl/wrap/ecp5/mem_1r1w.v $root/rtl/wrap/ecp5/ebr_array.v $root/rtl/wrap/ecp5/ebr_tile.v $root/tb/ecp5/DP16KD.v"

build() {
    local dir=$1; shift
    verilator --binary --timing -j 4 --top-module tb_eventq -Mdir "$out/$dir" \
        -Wno-fatal -Wno-lint -Wno-style "$@" > "$out/$dir.build.log" 2>&1
}

check_pass() {
    grep -q "^PASS tb_eventq" "$1" || { echo "no PASS line in $1"; exit 1; }
}

# ---- Verilator, ASIC view ---------------------------------------------------------
build asic "$tb" "$root/rtl/core/eventq.v" $lib $asic
"$out/asic/Vtb_eventq" | tee "$out/asic.log"
check_pass "$out/asic.log"

# ---- Verilator, ECP5 view with the DP16KD model ---------------------------------------
build ecp5 "$tb" "$root/rtl/core/eventq.v" $lib $ecp5
"$out/ecp5/Vtb_eventq" > "$out/ecp5.log"
check_pass "$out/ecp5.log"
echo "ecp5 view: PASS"

# ---- Icarus, ASIC view --------------------------------------------------------------------
iverilog -g2012 -o "$out/icarus.vvp" "$tb" "$root/rtl/core/eventq.v" $lib $asic
vvp -n "$out/icarus.vvp" > "$out/icarus.log"
check_pass "$out/icarus.log"
echo "icarus: PASS"

# ---- Planted faults ---------------------------------------------------------------------
# Each fault is one edit of a copy of the unit, and the testbench must fail on it.
faults=(
    's/deq_slot) ? link_last_data/deq_slot) ? link_rd_data/'
    's/room_ok <= !epoch_change \&\& room != 16.d0 \&\& !room\[15\]/room_ok <= !epoch_change \&\& !room[15]/'
    's/wire       credit_take  = queue_credit_update \&\& queue_credit_epoch == credit_epoch/wire       credit_take  = queue_credit_update/'
    's/shared_used < SHARED;/shared_used <= SHARED;/'
    's/has_head \& credit_ok \& settled \& ~trace_wanted/has_head \& credit_ok \& settled/'
    's/assign settled\[q\]      = !(deq_pending \&\& deq_queue == q)/assign settled[q]      = 1'"'"'b1/'
    's/assign ev_ready = running \&\& /assign ev_ready = /'
    's/ev_data\[255:247\], ev_queue, /ev_data[255:247], ev_data[95:92], /'
    's/assign trace_data  = trace_full ?/assign trace_data  = trace_full \&\& !fire_full ?/'
    's/ \&\& !(fire_record \&\& fire_full)//'
    's/wire        fire_record = ev_data\[21\];/wire        fire_record = 1'"'"'b0;/'
)
index=0
for fault in "${faults[@]}"; do
    index=$((index + 1))
    mkdir -p "$out/fault$index"
    sed "$fault" "$root/rtl/core/eventq.v" > "$out/fault$index/eventq.v"
    if cmp -s "$out/fault$index/eventq.v" "$root/rtl/core/eventq.v"; then
        echo "fault $index did not apply: $fault"
        exit 1
    fi
    build "fault$index/obj" "$tb" "$out/fault$index/eventq.v" $lib $asic ||
        { echo "fault $index did not build: $fault"; exit 1; }
    if "$out/fault$index/obj/Vtb_eventq" > "$out/fault$index/run.log" 2>&1; then
        echo "fault $index not detected: $fault"
        exit 1
    fi
    grep -m1 "FAIL" "$out/fault$index/run.log" | sed "s/^/fault $index detected: /"
done

echo "tb_eventq: all runs passed, $index planted faults detected"
