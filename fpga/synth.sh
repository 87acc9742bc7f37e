#!/usr/bin/env bash
# ============================================================================
# synth.sh
# Yosys synthesis of dm_top for the ECP5
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/synth

files=$(scripts/rtl_files.sh ecp5 | tr '\n' ' ')

# ABC maps a module against the depth of its slowest path and lets shallower
# logic grow to it, so the units of the sram, rx, tx and usb clocks are mapped as
# modules of their own, away from the 50 MHz claim look-up, and flattened after.
fast_units="sram_controller ingress_link egress_link host_bridge"
yosys -q -l build/synth/yosys.log -p "
    read_verilog -sv $files
    hierarchy -top dm_top
    setattr -mod -set keep_hierarchy 1 $fast_units
    synth_ecp5 -nowidelut -top dm_top
    setattr -mod -unset keep_hierarchy $fast_units
    flatten
    write_json build/synth/dm_top.json
    tee -o build/synth/stat.txt stat
"
grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|EHXPLLL|IDDRX2F|ODDRX2F" build/synth/stat.txt | head -20

# ---- Log checks ---------------------------------------------------------------
# Conflicting drivers, latches and undriven nets are design faults here.
if grep -E "multiple conflicting drivers|Latch inferred|Drivers conflicting|is used but has no driver" \
        build/synth/yosys.log; then
    echo "synth: design faults in build/synth/yosys.log" >&2
    exit 1
fi

# ---- SRAM arbiter depth -------------------------------------------------------
# ABC maps the whole design against the depth of its slowest path, so logic
# that it can restructure drifts deeper. The arbiter is built from kept levels
# to stay five LUTs deep at 125 MHz, and this checks that they held.
yosys -q -p "
    read_json build/synth/dm_top.json
    setattr -mod -unset keep_hierarchy
    flatten
    write_json build/synth/flat.json
"
python3 - build/synth/flat.json <<'PYTHON'
import json, sys
LIMIT = 5
cells = json.load(open(sys.argv[1]))["modules"]["dm_top"]["cells"]
driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                driver[bit] = name
# A carry chain counts one level, however long.
depths = {}
def depth(bit):
    name = driver.get(bit)
    if name is None or cells[name]["type"] not in ("LUT4", "CCU2C"):
        return 0
    if name not in depths:
        depths[name] = 0
        levels = [depth(b) + (pin != "CIN") for pin, bits in cells[name]["connections"].items()
                  if cells[name]["port_directions"][pin] == "input" for b in bits if isinstance(b, int)]
        depths[name] = max(levels, default=1)
    return depths[name]
flops = [(depth(cell["connections"]["DI"][0]), name) for name, cell in cells.items()
         if cell["type"] == "TRELLIS_FF" and driver.get(cell["connections"]["DI"][0], "").startswith("u_sram.arbiter.")]
if not flops:
    sys.exit("synth: no SRAM arbiter flops found in the netlist")
deepest, name = max(flops)
print(f"SRAM arbiter: {len(flops)} flops, deepest {deepest} LUT levels ({name})")
if deepest > LIMIT:
    sys.exit(f"synth: SRAM arbiter {deepest} LUT levels deep, limit {LIMIT}")
PYTHON
