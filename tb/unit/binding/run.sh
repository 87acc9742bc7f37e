#!/usr/bin/env bash
# ============================================================================
# run.sh
# Binding unit testbench, both views, and planted faults
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
out=$root/build/coreb/tb_binding
rm -rf "$out"
mkdir -p "$out"

tb=$root/tb/unit/binding/tb_binding.sv
asic=$root/rtl/wrap/asic/mem_1r1w.v
ecp5="$root/rtl/wrap/ecp5/mem_1r1w.v $root/rtl/wrap/ecp5/ebr_array.v $root/rtl/wrap/ecp5/ebr_tile.v $root/tb/ecp5/DP16KD.v"

build() {
    local dir=$1; shift
    verilator --binary --timing -j 4 --top-module tb_binding -Mdir "$out/$dir" \
        -Wno-fatal -Wno-lint -Wno-style "$@" > "$out/$dir.build.log" 2>&1
}

check_pass() {
    grep -q "^PASS tb_binding" "$1" || { echo "no PASS line in $1"; exit 1; }
}

# ---- Verilator, ASIC view ---------------------------------------------------------
build asic "$tb" "$root/rtl/core/binding.v" $asic
"$out/asic/Vtb_binding" | tee "$out/asic.log"
check_pass "$out/asic.log"

# ---- Verilator, ECP5 view with the DP16KD model ---------------------------------------
build ecp5 "$tb" "$root/rtl/core/binding.v" $ecp5
"$out/ecp5/Vtb_binding" > "$out/ecp5.log"
check_pass "$out/ecp5.log"
echo "ecp5 view: PASS"

# ---- Icarus, ASIC view --------------------------------------------------------------------
iverilog -g2012 -o "$out/icarus.vvp" "$tb" "$root/rtl/core/binding.v" $asic
vvp -n "$out/icarus.vvp" > "$out/icarus.log"
check_pass "$out/icarus.log"
echo "icarus: PASS"

# ---- Planted faults ---------------------------------------------------------------------
# Each fault is one edit of a copy of the unit, and the testbench must fail on it.
faults=(
    's/count_forward ? last_count_data : count_rd_data/count_rd_data/'
    's/buffer_forward ? last_buffer_data : buffer_rd_data/buffer_rd_data/'
    's/host_hits_count  ? binding_reg_wdata : count_now/count_now/'
    's/wire \[31:0\] target = s1_managed ? buffer_now : buffer_sum/wire [31:0] target = buffer_sum/'
    's/wire host_grant    = running \&\& /wire host_grant    = /'
    '/else if (fire)/{n;s/trigger_armed <= 1.b0;/trigger_armed <= trigger_armed;/}'
    's/wire fire        = candidate \&\& \&threshold_pair;/wire fire = candidate \&\& ev_data[127:96] - 32'"'"'d1 == trigger_threshold;/'
    's/ev_queue    <= second_queue;/ev_queue    <= ev_queue;/'
    's/ev_data\[21\] <= 1.b1;/ev_data[21] <= 1'"'"'b0;/'
    's/assign s1_held = ev_valid \&\& (!ev_ready || candidate || second_due);/assign s1_held = ev_valid \&\& (!ev_ready || candidate);/'
    '/if (rst_core) begin/{n;s/trigger_armed <= 1.b0;/trigger_armed <= trigger_armed;/}'
    's/{trigger_armed \&\& !host_rd_threshold, 31.d0}/{trigger_armed, 31'"'"'d0}/'
    's/wire host_arm       = host_write \&\& host_trigger \&\& !binding_reg_addr\[0\];/wire host_arm = host_write \&\& host_trigger \&\& !binding_reg_addr[0] \&\& !s1_valid;/'
)
index=0
for fault in "${faults[@]}"; do
    index=$((index + 1))
    mkdir -p "$out/fault$index"
    sed "$fault" "$root/rtl/core/binding.v" > "$out/fault$index/binding.v"
    if cmp -s "$out/fault$index/binding.v" "$root/rtl/core/binding.v"; then
        echo "fault $index did not apply: $fault"
        exit 1
    fi
    build "fault$index/obj" "$tb" "$out/fault$index/binding.v" $asic ||
        { echo "fault $index did not build: $fault"; exit 1; }
    if "$out/fault$index/obj/Vtb_binding" > "$out/fault$index/run.log" 2>&1; then
        echo "fault $index not detected: $fault"
        exit 1
    fi
    grep -m1 "FAIL" "$out/fault$index/run.log" | sed "s/^/fault $index detected: /"
done

echo "tb_binding: all runs passed, $index planted faults detected"
