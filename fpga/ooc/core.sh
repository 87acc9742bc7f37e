#!/usr/bin/env bash
# ============================================================================
# core.sh
# Out-of-context timing of the engine, sequencer and core
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${SEED:-1}
out=${OOC_OUT:-build/core/ooc}
mkdir -p "$out"

wrappers="rtl/wrap/ecp5/mem_1r1w.v rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v rtl/lib/sync_fifo.v"
core="rtl/core/matcher_core.v rtl/core/parser.v rtl/core/engine.v rtl/core/sequencer.v"
core="$core rtl/core/binding.v rtl/core/eventq.v"
tops=${*:-"engine sequencer parser matcher_core"}

# A missed clock gives status 3, and any other failure of a unit outranks it.
status=0
for top in $tops; do
    # ---- Synthesis ----------------------------------------------------------
    TMPDIR=/tmp yosys -q -l "$out/$top.yosys.log" -p "
        read_verilog -sv $wrappers $core
        synth_ecp5 -nowidelut -top $top -json $out/$top.json
        tee -o $out/$top.stat.txt stat"

    # ---- Place and route, clk_core at 1.33 x 50 MHz -------------------------
    result=0
    rm -f "$out/$top.report.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --json "$out/$top.json" --report "$out/$top.report.json" --placer static \
        --freq 66.7 --seed "$seed" --threads 1 --quiet --log "$out/$top.nextpnr.log" \
        || result=$?

    # ---- Figures ------------------------------------------------------------
    python3 fpga/ooc/timing.py report "$top" "$out/$top.report.json" clk_core || result=$?
    grep -A14 "Critical path report for clock 'clk_core'" "$out/$top.nextpnr.log" | head -14
    if [ "$status" -eq 0 ] || [ "$status" -eq 3 ]; then
        [ "$result" -eq 0 ] || status=$result
    fi
done
exit $status
