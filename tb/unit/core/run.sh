#!/usr/bin/env bash
# ============================================================================
# run.sh
# Core unit testbench on the committed and claim cases
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD

# ---- Claim cases --------------------------------------------------------------------
# Generated into build/core/claims and run with the committed cases: a hot pool
# short enough that re-armed entries come back while walks that skipped them are
# in flight, a hot list where half the hot headers hit its persistent entries,
# use-once lists behind walk limits, and the hot scenario itself. A pool of 16
# is too short for the testbench's re-arm lag.
claim_cases() {
    local dir=$root/build/core/claims
    [ -f "$dir/done" ] && return 0
    rm -rf "$dir"
    mkdir -p "$dir"
    python3 -m model.gen hot "$dir/claims_pool32" --headers 1500 --handlers 2 --pool 32 \
        --hot-share 0.9 --seed 31 > /dev/null
    python3 -m model.gen hot "$dir/claims_mixed" --headers 1500 --handlers 4 --pool 48 \
        --hot-persistent 0.5 --seed 32 > /dev/null
    python3 -m model.gen uniform "$dir/claims_limit" --headers 1500 --handlers 1 \
        --use-once 1.0 --cooldown 2 --list-min 2 --list-max 8 --limit-handlers 1.0 \
        --seed 33 > /dev/null
    python3 -m model.gen hot "$dir/claims_hot" --headers 2000 --seed 34 > /dev/null
    touch "$dir/done"
}

# ---- Planted faults --------------------------------------------------------------
# "run.sh plant" builds six faulty copies of the core and passes only if the
# cases catch each: the unlink ignores the newest record that rewrote the hit
# entry's successor, the commit buffer forwards nothing, a skip goes to the
# entry after the claimed next pointer, the next entry's word 1 read ahead of a
# hit is not cancelled, a walk takes the binding response of the walk before,
# and a link walk files its tail word as the edited entry's.
plant_one() {
    local name=$1 file=$2 from=$3 to=$4
    shift 4
    local plant=$root/build/core/plant_$name
    rm -rf "$plant"
    mkdir -p "$plant/core"
    cp "$root"/rtl/core/*.v "$plant/core/"
    sed -i "s/$from/$to/" "$plant/core/$file"
    grep -qF "$to" "$plant/core/$file" \
        || { echo "plant $name: the line was not found"; return 1; }
    if CORE_RTL=$plant CORE_BUILD=$plant/tb "$0" "$@"; then
        echo "plant $name: every case passed with the fault planted"
        return 1
    fi
    echo "plant $name: caught"
}

if [ "${1:-}" = "plant" ]; then
    plant_one successor sequencer.v "check_next       = hit_next_logged;" \
        "check_next       = head_next;" "$root"/tests/cases/*/
    plant_one forwarding sequencer.v "forward_hit\[port\]             = lookup_valid\[port\];" \
        "forward_hit[port]             = 1'b0;" "$root/tests/cases/murphi_rearm_stale_path"
    claim_cases
    plant_one skip_next engine.v "current                  <= look_next;" \
        "current                  <= look_next + 18'd1;" "$root/build/core/claims/claims_hot"
    plant_one read_ahead engine.v "cancel_follow = follow_requested && (hit_skip || entry_found);" \
        "cancel_follow = 1'b0;" "$root/build/core/claims/claims_hot"
    plant_one binding_order engine.v "walk_response = rsp_valid && head_kind == READ_WALK;" \
        "walk_response = rsp_valid ? head_kind != READ_CANCEL : 1'b0;" "$root/build/core/claims/claims_hot"
    plant_one link_order engine.v "link_tail_due     <= start ? item_tail != 18'd0 : need_tail;" \
        "link_tail_due     <= 1'b0;" "$root/build/core/claims/claims_hot"
    exit 0
fi

# ---- Longer generated cases -------------------------------------------------------
# "run.sh stress" writes longer cases with the generator under build/core/cases.
if [ "${1:-}" = "stress" ]; then
    cases_out=$root/build/core/cases
    rm -rf "$cases_out"
    mkdir -p "$cases_out"
    python3 -m model.gen hot     "$cases_out/hot_3k"     --headers 3000 --seed 11 > /dev/null
    python3 -m model.gen uniform "$cases_out/uniform_3k" --headers 3000 --seed 12 > /dev/null
    python3 -m model.gen uniform "$cases_out/once_short" --headers 3000 --handlers 2 \
        --use-once 1.0 --cooldown 2 --list-min 1 --list-max 6 --limit-handlers 0.5 --seed 22 > /dev/null
    python3 -m model.gen hot     "$cases_out/hot_pool32" --headers 3000 --handlers 2 \
        --pool 32 --hot-share 0.9 --seed 23 > /dev/null
    exec "$0" "$cases_out"/*/
fi

out=${CORE_BUILD:-$root/build/core/tb}
rtl=${CORE_RTL:-$root/rtl}

sources="$root/tb/unit/core/tb_core.sv
    $rtl/core/matcher_core.v $rtl/core/parser.v $rtl/core/engine.v $rtl/core/sequencer.v
    $rtl/core/binding.v $rtl/core/eventq.v $root/rtl/lib/sync_fifo.v"

# CORE_VIEW=ecp5 builds with the block RAM views and the DP16KD model.
if [ "${CORE_VIEW:-asic}" = ecp5 ]; then
    sources="$sources $root/rtl/wrap/ecp5/mem_1r1w.v $root/rtl/wrap/ecp5/ebr_array.v
        $root/rtl/wrap/ecp5/ebr_tile.v $root/tb/ecp5/DP16KD.v"
    out=$out.ecp5
else
    sources="$sources $root/rtl/wrap/asic/mem_1r1w.v"
fi
mkdir -p "$out"

# ---- Build ---------------------------------------------------------------------
verilator --binary --timing --timescale 1ns/1ps -O2 -j 4 --top-module tb_core -Mdir "$out/obj" \
    -Wno-fatal -Wno-lint -Wno-style $sources > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

# ---- Cases ---------------------------------------------------------------------
if [ $# -gt 0 ]; then
    cases=()
    for dir in "$@"; do
        cases+=("${dir%/}")
    done
else
    claim_cases
    cases=()
    for dir in "$root"/tests/cases/*/ "$root"/build/core/claims/*/; do
        cases+=("${dir%/}")
    done
fi

passed=0
failed=0
skipped=0
seeds=${CORE_SEEDS:-"1 2"}
for case_dir in "${cases[@]}"; do
    name=$(basename "$case_dir")
    # The checker follows core and usb resets only in the top-level testbench.
    if grep -Eq "^reset (core|usb)" "$case_dir/far.txt"; then
        echo "SKIP $name: its core or usb reset is checked by the top-level testbench only"
        skipped=$((skipped + 1))
        continue
    fi
    # The host pause of claim_hot_backlog is timed against the header rate of
    # the links. Without them the re-arm backlog outgrows the 128-entry pool.
    if [ "$name" = claim_hot_backlog ]; then
        echo "SKIP $name: its host pause is timed for the links of the top-level testbench"
        skipped=$((skipped + 1))
        continue
    fi
    # SYNC and RELEASE lines time a header against the answer to a host
    # command, which only the top-level testbench's USB bridge gives.
    if grep -Eq "^(SYNC|RELEASE)" "$case_dir/host.txt"; then
        echo "SKIP $name: its SYNC and RELEASE lines need the host bridge of the top-level testbench"
        skipped=$((skipped + 1))
        continue
    fi
    # Register writes after GO are placed by the checker within the bounds that
    # the far end's AFTER events give, which this bench's host does not keep.
    case "$name" in
        trigger_*)
            echo "SKIP $name: its register writes after GO are timed for the top-level testbench"
            skipped=$((skipped + 1))
            continue ;;
    esac
    # The rate conditions of expect.txt are measured over the links, which this
    # bench leaves out, so only the top-level testbench applies them.
    for seed in $seeds; do
        run="$out/runs/$name.$seed"
        rm -rf "$run"
        mkdir -p "$run"
        if timeout 1200 "$out/obj/Vtb_core" +case="$case_dir" +run="$run" +seed="$seed" +verilator+seed+"$seed" \
               ${CORE_PLUSARGS:-} > "$run/sim.log" 2>&1 &&
           python3 -m model.check --no-conditions "$case_dir" "$run" > "$run/check.log" 2>&1; then
            echo "PASS $name seed $seed: $(tail -1 "$run/check.log"), $(grep -E '^(resumes|repeats) ' "$run/stats.txt" | tr '\n' ' ')"
            passed=$((passed + 1))
        else
            echo "FAIL $name seed $seed (see $run)"
            tail -5 "$run/sim.log" | sed 's/^/    /'
            if [ -f "$run/check.log" ]; then
                grep -E "^FAIL|^ +|^error" "$run/check.log" | head -8 | sed 's/^/    /' || true
            fi
            failed=$((failed + 1))
        fi
    done
done
echo "$passed passed, $failed failed, $skipped cases skipped"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
