#!/usr/bin/env bash
# ============================================================================
# ingress.sh
# Out-of-context synthesis and timing of the ingress link
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=build/ingress/ooc/seed$seed
mkdir -p "$out"

# ---- PHY stand-ins ---------------------------------------------------------
# nextpnr places DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF only beside a pad,
# and an out-of-context block has none. Each lane becomes a fabric shift
# register on sclk that still takes every control input, and the rx clock
# pin drives clk_rx directly, so the edge clock drives no fabric here.
cat > "$out/phy_standin.v" <<'VERILOG'
module lvds_input_x2 (
    input           pad,
    input           eclk,
    input           sclk,
    input           rst,
    input           align_word,
    input           delay_load,
    input           delay_move,
    input           delay_direction,
    output          delay_limit,
    output [3:0]    data
);
    reg [3:0] word;
    always @(posedge sclk)
        word <= {word[2:0], pad ^ align_word ^ delay_load ^ delay_move ^ delay_direction ^ rst};
    assign data        = word;
    assign delay_limit = word[3];
endmodule

module clock_input_edge (
    input           pad,
    input           stop,
    input           rst,
    output          eclk,
    output          sclk
);
    assign eclk = pad;
    assign sclk = pad;
endmodule
VERILOG

# ---- Synthesis -------------------------------------------------------------
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv rtl/ingress/ingress_link.v rtl/ingress/ingress_train.v
    read_verilog -sv rtl/ingress/ingress_deframer.v rtl/ingress/ingress_bridge.v
    read_verilog -sv rtl/ingress/ingress_credit.v rtl/ingress/ingress_watchdog.v
    read_verilog -sv rtl/ingress/ingress_epoch.v
    read_verilog -sv $out/phy_standin.v
    read_verilog -sv rtl/lib/sync_bit.v rtl/lib/sync_reset.v rtl/lib/reset_gate.v rtl/lib/sync_pulse.v
    read_verilog -sv rtl/lib/gray_to_binary.v rtl/lib/gray_count_sync.v
    read_verilog -sv rtl/lib/fifo_reset_bridge.v rtl/lib/crc32_word.v
    read_verilog -sv rtl/wrap/ecp5/mem_1r1w_2c.v rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
    synth_ecp5 -nowidelut -top ingress_link -json $out/ooc.json
    tee -q -o $out/stat.txt stat"

# ---- Place and route at 1.33 x every clock ---------------------------------
# rx_clk_p carries clk_rx here, so it is constrained at 1.33 x 150 MHz.
cat > "$out/clocks.py" <<'PYTHON'
ctx.addClock("rx_clk_p", 200.0)
ctx.addClock("clk_core", 66.7)
ctx.addClock("clk_tx", 200.0)
PYTHON

status=0
rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/ooc.json" --report "$out/report.json" --placer static \
    --pre-pack "$out/clocks.py" --seed "$seed" --threads 1 \
    --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

# ---- Figures ---------------------------------------------------------------
# A missed clock leaves nextpnr with an error and the figures with status 3.
python3 fpga/ooc/timing.py report ingress_link "$out/report.json" rx_clk_p clk_core || status=$?
grep -E "Max delay" "$out/nextpnr.log" | tail -4
exit $status
