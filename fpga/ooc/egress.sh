#!/usr/bin/env bash
# ============================================================================
# egress.sh
# Out-of-context synthesis and timing of the egress link
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=${OOC_OUT:-build/egress/ooc}
mkdir -p "$out"

# ---- Gearbox stand-in ------------------------------------------------------
# nextpnr packs an ODDRX2F only onto a pad, and an out-of-context block has
# none, so the lanes are built here from a fabric register that takes the word
# on sclk as the gearbox does. The edge clock then drives no fabric.
cat > "$out/lvds_output_x2_standin.v" <<'VERILOG'
module lvds_output_x2 (
    input           eclk,
    input           sclk,
    input           rst,
    input  [3:0]    data,
    output          pad
);
    reg [3:0] word;
    always @(posedge sclk)
        word <= data;
    assign pad = ^word;
endmodule
VERILOG

# ---- Synthesis -------------------------------------------------------------
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv rtl/egress/egress_link.v rtl/egress/egress_bridge.v
    read_verilog -sv rtl/egress/egress_status_crossing.v rtl/egress/egress_framer.v
    read_verilog -sv rtl/egress/egress_phy.v $out/lvds_output_x2_standin.v
    read_verilog -sv rtl/lib/sync_bit.v rtl/lib/sync_reset.v rtl/lib/reset_gate.v rtl/lib/gray_to_binary.v
    read_verilog -sv rtl/lib/gray_count_sync.v rtl/lib/fifo_reset_bridge.v rtl/lib/crc32_half.v
    read_verilog -sv rtl/wrap/ecp5/mem_1r1w_2c.v rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
    synth_ecp5 -nowidelut -top egress_link -json $out/ooc.json"

# ---- Place and route at 1.33 x every clock ---------------------------------
cat > "$out/clocks.py" <<'PYTHON'
ctx.addClock("clk_tx_edge", 400.0)
ctx.addClock("clk_tx", 200.0)
ctx.addClock("clk_core", 66.7)
PYTHON

status=0
rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/ooc.json" --report "$out/report.json" --placer static \
    --pre-pack "$out/clocks.py" --seed "$seed" --threads 1 \
    --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

# ---- Figures ---------------------------------------------------------------
# A missed clock leaves nextpnr with an error and the figures with status 3.
# clk_tx_edge drives no fabric here, so it has no figure.
python3 fpga/ooc/timing.py report egress_link "$out/report.json" clk_tx clk_core || status=$?
exit $status
