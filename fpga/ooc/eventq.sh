#!/usr/bin/env bash
# ============================================================================
# eventq.sh
# Out-of-context synthesis and timing of the event-queue engine
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=build/coreb/ooc_eventq/seed$seed
mkdir -p "$out"

# ---- Synthesis ----------------------------------------------------------------
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv rtl/core/eventq.v rtl/lib/sync_fifo.v rtl/wrap/ecp5/mem_1r1w.v
    read_verilog -sv rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
    synth_ecp5 -nowidelut -top eventq -json $out/ooc.json"

# ---- Place and route, clk_core at 1.33 x 50 MHz ---------------------------------
status=0
rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/ooc.json" --report "$out/report.json" --placer static \
    --freq 66.7 --seed "$seed" --threads 1 --quiet --log "$out/nextpnr.log" || status=$?

# ---- Figures ---------------------------------------------------------------------
# A missed clock leaves nextpnr with an error and the figures with status 3.
python3 fpga/ooc/timing.py report eventq "$out/report.json" clk_core || status=$?
grep -A12 "Critical path report for clock 'clk_core'" "$out/nextpnr.log" | head -12
exit $status
