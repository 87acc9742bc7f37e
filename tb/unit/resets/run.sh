#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the reset controller testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/resets
rtl=${RESETS_RTL:-rtl/top/clock_reset.v}
rm -rf "$out"
mkdir -p "$out"

# ---- Build and run ---------------------------------------------------------
iverilog -g2012 -o "$out/tb_clock_reset.vvp" -s tb_clock_reset \
    "$rtl" rtl/lib/sync_reset.v rtl/lib/reset_gate.v rtl/lib/sync_bit.v \
    rtl/wrap/asic/pll.v rtl/wrap/asic/pll_zero_delay.v rtl/wrap/asic/clock_edge_sync.v \
    rtl/wrap/asic/reset_buffer.v tb/unit/resets/tb_clock_reset.v > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "tb_clock_reset: build failed"; exit 1; }
(cd "$out" && timeout 600 vvp -n tb_clock_reset.vvp) > "$out/sim.log" 2>&1 || true

# ---- Verdict ---------------------------------------------------------------
grep -v "^VCD" "$out/sim.log" | head -30
if grep -q "^RESULT PASS" "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log"; then
    echo "tb_clock_reset: PASS"
    exit 0
fi
echo "tb_clock_reset: FAIL"
exit 1
