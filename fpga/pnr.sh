#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# nextpnr-ecp5 pack, place and route of dm_top
# ============================================================================
# Usage: pnr.sh pack | route SEED
set -euo pipefail
cd "$(dirname "$0")/.."
mode=${1:?pack or route}

device=(--85k --package CABGA381 --speed 8)
inputs=(--json build/synth/dm_top.json --lpf fpga/pins.lpf --pre-pack fpga/clocks.py)

case "$mode" in
pack)
    mkdir -p build/pack
    nextpnr-ecp5 "${device[@]}" "${inputs[@]}" --pack-only \
        --report build/pack/report.json --log build/pack/nextpnr.log
    ;;
route)
    seed=${2:?seed}
    out=build/pnr/seed$seed
    rm -rf "$out"
    mkdir -p "$out"

    # The floorplan stays off: its placement run gained on rx, tx, sram and usb
    # but lost on the core clock (doc/floorplan.rst). FLOORPLAN=1 applies it.
    # Without it, only the ingress header memory and the egress event memory
    # have regions (fpga/regions.py).
    floorplan=${FLOORPLAN:-0}
    regions=(--pre-place fpga/regions.py)
    if [ "$floorplan" = 1 ]; then
        regions=(--pre-place fpga/floorplan.py)
    fi

    # nextpnr exits non-zero on a missed clock after writing its reports, so the
    # summaries still run and the stage still fails.
    # The wire demand map is written before routing, so a route that does not
    # converge still leaves it.
    export CONGESTION_REPORT=$out/congestion.txt
    status=0
    nextpnr-ecp5 "${device[@]}" "${inputs[@]}" "${regions[@]}" --placer static --seed "$seed" \
        --pre-route fpga/congestion.py \
        --textcfg "$out/dm_top.config" --write "$out/routed.json" \
        --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" || status=$?

    python3 scripts/timing_summary.py "$out/report.json" > "$out/timing.txt" || status=$?
    python3 scripts/check_crossings.py --netlist build/synth/dm_top.json --report "$out/report.json" \
        "$out/nextpnr.log" \
        > "$out/crossings.txt" || status=$?
    exit $status
    ;;
*)
    echo "pnr.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
