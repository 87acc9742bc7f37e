#!/usr/bin/env bash
# ============================================================================
# sram.sh
# Out-of-context synthesis and timing of the SRAM controller
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=${OOC_OUT:-build/sram/ooc}
mkdir -p "$out"

# ---- Synthesis -------------------------------------------------------------
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv rtl/sram/sram_controller.v rtl/sram/sram_arbiter.v rtl/sram/sram_write_queue.v
    read_verilog -sv rtl/sram/sram_pins.v rtl/sram/sram_fanout.v
    read_verilog -sv rtl/lib/async_fifo.v rtl/lib/fifo_reset_bridge.v rtl/lib/sync_reset.v rtl/lib/reset_gate.v
    read_verilog -sv rtl/lib/sync_bit.v rtl/lib/gray_count_sync.v rtl/lib/gray_to_binary.v
    read_verilog -sv rtl/wrap/ecp5/mem_1r1w_2c.v rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
    read_verilog -sv rtl/wrap/ecp5/io_output.v rtl/wrap/ecp5/io_output_reg.v
    read_verilog -sv rtl/wrap/ecp5/io_bidir_reg.v rtl/wrap/ecp5/io_clock_forward.v
    synth_ecp5 -nowidelut -top sram_controller -json $out/ooc.json
    tee -q -o $out/stat.txt stat"

# ---- Place and route at 1.33 x every clock ---------------------------------
# The SRAM pins take their sites from the pin plan, because the pad flops can
# only be packed into the I/O cells of placed pins. clk_sram_shifted reaches
# only the forwarded clock, so it has no register path.
cat > "$out/clocks.py" <<'PYTHON'
ctx.addClock("clk_sram", 166.0)
ctx.addClock("clk_sram_shifted", 166.0)
ctx.addClock("clk_core", 66.7)
PYTHON

status=0
rm -f "$out/placed.json" "$out/report.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/ooc.json" --lpf fpga/pins.lpf --lpf-allow-unconstrained \
    --report "$out/report.json" --placer static \
    --pre-pack "$out/clocks.py" --seed "$seed" --threads 1 \
    --write "$out/placed.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

# ---- Figures ---------------------------------------------------------------
# A missed clock leaves nextpnr with an error and the figures with status 3.
# clk_sram_shifted has no register path, so it has no figure.
python3 fpga/ooc/timing.py report sram_controller "$out/report.json" clk_sram clk_core || status=$?

# ---- Placement of the main groups --------------------------------------------
# Tile ranges and medians of the cells of each group, for the floorplan. nextpnr
# writes no design after a missed clock, so a failed run has none.
[ -f "$out/placed.json" ] || exit $status
python3 - "$out/placed.json" <<'PYTHON' | tee "$out/placement.txt"
import json, re, statistics, sys
groups = (
    ("request FIFO block RAMs",  r"request_fifo\.",            "DP16KD"),
    ("response FIFO block RAMs", r"response_fifo\.",           "DP16KD"),
    ("first arrival registers",  r"^fetch_word",                 None),
    ("second arrival registers", r"^arrive_word",                None),
    ("head queues",              r"^(head_word|spare_word|source\[)", None),
    ("arbiter",                  r"^arbiter\.",                 None),
    ("write queue",              r"^write_queue\.",             None),
    ("slot register",            r"^pins\.slot_",               None),
    ("fanout stage one",         r"^fanout\.group_data",        None),
    ("fanout stage two",         r"^fanout\.final_data",        None),
)
cells = json.load(open(sys.argv[1]))["modules"]["top"]["cells"]
for title, pattern, kind in groups:
    spots = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if found and re.search(pattern, name) and kind in (None, cell["type"]):
            spots.append((int(found.group(1)), int(found.group(2))))
    if not spots:
        print(f"{title:26s} none")
        continue
    xs = [x for x, _ in spots]
    ys = [y for _, y in spots]
    print(f"{title:26s} {len(spots):5d} cells  X {min(xs):3d} to {max(xs):3d} (median {statistics.median(xs):5.1f})"
          f"  Y {min(ys):3d} to {max(ys):3d} (median {statistics.median(ys):5.1f})")
PYTHON
exit $status
