#!/usr/bin/env bash
# ============================================================================
# host.sh
# Out-of-context synthesis and timing of the host bridge
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=${OOC_OUT:-build/host/ooc}
mkdir -p "$out"

# ---- Synthesis ----------------------------------------------------------------
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv rtl/host/host_bridge.v rtl/host/host_usb.v rtl/host/host_decoder.v
    read_verilog -sv rtl/host/dm_registers.v rtl/host/dm_trace.v
    read_verilog -sv rtl/lib/async_fifo.v rtl/lib/fifo_reset_bridge.v rtl/lib/sync_reset.v rtl/lib/reset_gate.v
    read_verilog -sv rtl/lib/sync_bit.v rtl/lib/gray_to_binary.v
    read_verilog -sv rtl/wrap/ecp5/io_output.v rtl/wrap/ecp5/io_output_reg.v
    read_verilog -sv rtl/wrap/ecp5/io_input_reg.v rtl/wrap/ecp5/io_bidir_reg.v
    read_verilog -sv rtl/wrap/ecp5/mem_1r1w.v rtl/wrap/ecp5/mem_1r1w_2c.v
    read_verilog -sv rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
    synth_ecp5 -nowidelut -top host_bridge -json $out/ooc.json"

# ---- Clocks at 1.33 x 60 MHz and 1.33 x 50 MHz ---------------------------------
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_usb", 80.0)
ctx.addClock("clk_core", 66.7)
PY

# ---- Place and route -------------------------------------------------------------
# The USB pins take their sites from the pin plan, because the pad flops can
# only be packed into the I/O cells of placed pins.
status=0
rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/ooc.json" --lpf fpga/pins.lpf --lpf-allow-unconstrained \
    --report "$out/report.json" --placer static \
    --pre-pack "$out/clocks.py" --seed "$seed" --threads 1 --quiet --log "$out/nextpnr.log" \
    2> /dev/null || status=$?

# ---- Figures ---------------------------------------------------------------------
# A missed clock leaves nextpnr with an error and the figures with status 3.
python3 fpga/ooc/timing.py report host_bridge "$out/report.json" clk_usb clk_core || status=$?
for name in clk_usb clk_core; do
    grep -A12 "Critical path report for clock '$name'" "$out/nextpnr.log" | head -12
done

# ---- PLL C feedback ---------------------------------------------------------------
# The USB pin budget holds only while the feedback of PLL C comes over the
# primary clock network. The PLL is routed on the pin plan with one input and
# one output pin register, and the route into CLKFB must start on the DCCA and
# pass a global branch wire.
cat > "$out/feedback_top.v" <<'V'
module feedback_top (
    input  usb_clk,
    input  reset_n,
    input  usb_rxf_n,
    output usb_rd_n
);
    wire usb_clk_in, reset_n_in, clk_usb, locked, rxf_seen;

    io_input #(.WIDTH (2)) pads (.pad ({reset_n, usb_clk}), .in_data ({reset_n_in, usb_clk_in}));

    pll_zero_delay pll (.clk_ref (usb_clk_in), .rst (!reset_n_in), .clk_out (clk_usb),
                        .locked (locked));

    io_input_reg  flag   (.clk (clk_usb), .rst (!locked), .pad (usb_rxf_n), .in_data (rxf_seen));
    io_output_reg strobe (.clk (clk_usb), .rst (!locked), .out_data (rxf_seen), .pad (usb_rd_n));
endmodule
V

cat > "$out/feedback.py" <<'PY'
plls = []
for name, cell in ctx.cells:
    if cell.type == "EHXPLLL":
        plls.append(cell)
if len(plls) != 1:
    raise RuntimeError("feedback check: expected one EHXPLLL, found %d" % len(plls))
pll = plls[0]
net = pll.ports["CLKFB"].net
if net is None:
    raise RuntimeError("feedback check: CLKFB is not connected")
path = [ctx.getBelPinWire(pll.bel, "CLKFB")]
while len(path) < 100:
    pip = net.wires[path[-1]].pip
    if pip is None or str(pip) in ("", "None"):
        break
    path.append(ctx.getPipSrcWire(pip))
names = [str(wire) for wire in path]
driver = net.driver.cell
print("feedback check: PLL at %s, CLKFB from %s (%s)" % (pll.bel, driver.name, driver.type))
print("feedback check: route " + " <- ".join(names))
if driver.type != "DCCA" or not any("HPBX" in name for name in names):
    raise RuntimeError("feedback check: CLKFB is not fed over the primary clock network")
PY

TMPDIR=/tmp yosys -q -l "$out/feedback_yosys.log" -p "
    read_verilog -sv $out/feedback_top.v rtl/wrap/ecp5/pll_zero_delay.v rtl/wrap/ecp5/io_input.v
    read_verilog -sv rtl/wrap/ecp5/io_input_reg.v rtl/wrap/ecp5/io_output_reg.v
    synth_ecp5 -nowidelut -top feedback_top -json $out/feedback.json"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$out/feedback.json" --lpf fpga/pins.lpf \
    --post-route "$out/feedback.py" --seed "$seed" --threads 1 --quiet \
    --log "$out/feedback_nextpnr.log" > "$out/feedback.txt" 2>&1 \
    || { cat "$out/feedback.txt"; echo "feedback check: FAIL (see $out/feedback_nextpnr.log)"; exit 1; }
grep "^feedback check" "$out/feedback.txt"
echo "feedback check: PASS"
exit $status
