#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the host bridge testbench
# ============================================================================
# Usage: run.sh [--view ecp5|asic] [--sim verilator|icarus] [--seed N]
#               [--plant NAME] [--coverage]
set -euo pipefail
cd "$(dirname "$0")/../../.."

view=asic
sim=verilator
seed=1
plant=
coverage=
while [ $# -gt 0 ]; do
    case "$1" in
    --view)  view=$2;  shift 2 ;;
    --sim)   sim=$2;   shift 2 ;;
    --seed)  seed=$2;  shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --coverage) coverage=--coverage-line; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
    esac
done

out=build/host/tb_${view}_${sim}_seed${seed}${plant:+_$plant}
rm -rf "$out"
mkdir -p "$out/rtl"

# ---- Sources ---------------------------------------------------------------
cp rtl/host/*.v "$out/rtl/"
lib=(rtl/lib/async_fifo.v rtl/lib/fifo_reset_bridge.v rtl/lib/sync_reset.v rtl/lib/reset_gate.v
     rtl/lib/sync_bit.v rtl/lib/gray_to_binary.v)
case "$view" in
ecp5)
    wrap=(rtl/wrap/ecp5/io_output.v rtl/wrap/ecp5/io_output_reg.v rtl/wrap/ecp5/io_input_reg.v
          rtl/wrap/ecp5/io_bidir_reg.v rtl/wrap/ecp5/mem_1r1w.v rtl/wrap/ecp5/mem_1r1w_2c.v
          rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
          tb/ecp5/BB.v tb/ecp5/IB.v tb/ecp5/OB.v tb/ecp5/DELAYF.v tb/ecp5/DP16KD.v) ;;
asic)
    wrap=(rtl/wrap/asic/io_output.v rtl/wrap/asic/io_output_reg.v rtl/wrap/asic/io_input_reg.v
          rtl/wrap/asic/io_bidir_reg.v rtl/wrap/asic/mem_1r1w.v rtl/wrap/asic/mem_1r1w_2c.v) ;;
*) echo "run.sh: unknown view $view" >&2; exit 2 ;;
esac

# ---- Planted faults --------------------------------------------------------
# Each one damages a copy of the RTL, and the testbench must then fail.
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
keep_cut_command)
    plant_edit host_usb.v "if (crossing_seen && remaining != 5'd0 &&" "if (1'b0 &&" ;;
no_room_reserve)
    plant_edit host_usb.v "(cmd_count <= ROOM_LIMIT)" "1'b1" ;;
pre_trigger_start)
    plant_edit dm_trace.v "ring_sub(write_ptr, pre_fill)" "ring_sub(write_ptr, pre_depth)" ;;
handler_field)
    plant_edit host_decoder.v "handler_field = args[80:72];" "handler_field = args[79:71];" ;;
keep_response_queue)
    plant_edit host_usb.v "queue_count <= crossing_seen ? 2'd0 : after_shift" "queue_count <= after_shift" ;;
no_register_timeout)
    plant_edit host_decoder.v "(wait_clocks >= TIMEOUT_LIMIT)" "1'b0" ;;
no_lock_request)
    plant_edit host_bridge.v "wire usb_side_rst = rst_usb | usb_held;" "wire usb_side_rst = rst_usb;" ;;
no_late_hold)
    plant_edit dm_registers.v "wire [3:0] free     = ~owed | {4{bus_write}};" "wire [3:0] free     = 4'b1111;" ;;
*) echo "run.sh: unknown plant $plant" >&2; exit 2 ;;
esac

sources=("$out"/rtl/*.v "${lib[@]}" "${wrap[@]}"
         tb/unit/host/tb_host_stubs.v tb/unit/host/tb_host.v)

# ---- Build and run ---------------------------------------------------------
case "$sim" in
verilator)
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --top-module tb_host \
        -GSEED=$seed $coverage --Mdir "$out/obj" -o tb_host \
        "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
    (cd "$out" && timeout 1800 obj/tb_host +verilator+seed+$seed) > "$out/sim.log" 2>&1 || true ;;
icarus)
    iverilog -g2012 -o "$out/tb_host.vvp" -s tb_host -Ptb_host.SEED=$seed \
        "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
    (cd "$out" && timeout 3600 vvp -n tb_host.vvp) > "$out/sim.log" 2>&1 || true ;;
*) echo "run.sh: unknown simulator $sim" >&2; exit 2 ;;
esac

# ---- Line coverage of the host RTL -----------------------------------------
if [ -n "$coverage" ]; then
    [ "$sim" = verilator ] || { echo "run.sh: coverage needs verilator" >&2; exit 2; }
    verilator_coverage --annotate "$out/annotated" --annotate-all --annotate-min 1 "$out/coverage.dat" \
        > "$out/coverage.log" 2>&1
    python3 - "$out/annotated" <<'PY'
import pathlib, re, sys
total = hit = 0
for path in sorted(pathlib.Path(sys.argv[1]).glob("*.v")):
    lines = path.read_text().splitlines()
    counted = [line for line in lines if re.match(r"^[ %]\d{6}", line)]
    missed = [line for line in counted if line.startswith("%")]
    if not path.name.startswith(("host_", "dm_")):
        continue
    total += len(counted)
    hit += len(counted) - len(missed)
    print("coverage %-18s %4d of %4d lines" % (path.name, len(counted) - len(missed), len(counted)))
if total == 0:
    sys.exit("coverage: no annotated host lines")
print("coverage host total %.1f%%" % (100.0 * hit / total))
PY
fi

# ---- Verdict ---------------------------------------------------------------
grep -E "^(FAIL|RESULT)|^(registers|targets|sram|edits|flow control|rate|trace|resets|usb reset|core reset|bytes read):" \
    "$out/sim.log" | head -60 || true
if grep -q "^RESULT PASS" "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log"; then
    echo "tb_host: PASS ($out)"
    exit 0
fi
echo "tb_host: FAIL ($out)"
exit 1
