#!/usr/bin/env bash
# ============================================================================
# run.sh
# Top-level testbench: build, CI cases and long runs
# ============================================================================
# Usage: run.sh ci | <case_dir> | full | selftest | plant | fourstate | netlist | coverage
# TB_RTL names another rtl tree to simulate (default rtl), TB_JOBS the number of
# simulations run at once (default 8), TB_BUILD_JOBS the compile jobs of a build
# (default 4), TB_FULL_HEADERS the length of full runs, TB_FULL_SCENARIOS a subset
# of their scenarios, TB_FULL_DIR their build and run folder (default build/tb/full).
set -euo pipefail
cd "$(dirname "$0")/../.."
export PYTHONPATH=$PWD
export TMPDIR=/tmp

mode=${1:-ci}
build=build/tb
jobs=${TB_JOBS:-8}
rtl=${TB_RTL:-rtl}

# ---- CI cases --------------------------------------------------------------------
# reset_tx_long stays beside reset_tx: it is the case whose tx reset ends with an
# event waiting at the bridge port, the access in the first cycle after reset.
ci_cases=(smoke uniform_short hot_short burst_pacing r1_two r1_eight r2_tail r2_only
          r3_limit r3_reuse r7_credits errors ppm ppm_minus reset_sram b1_next b2_reuse
          b4_binding reset_rx reset_tx reset_tx_long reset_usb reset_core
          murphi_link_last_header_damaged murphi_link_unseen_retrain
          murphi_rearm_stale_next murphi_rearm_stale_path murphi_rearm_head_unlink
          murphi_rearm_tail_moved egress_damage murphi_event_last_damaged
          claim_hot_head claim_hot_front claim_hot_long claim_mixed claim_limit
          claim_unhonoured claim_remove_pred claim_remove_skip claim_tail_link
          claim_handler_write claim_rearm_hot claim_hot_repair claim_hot_backlog
          claim_reset_core reset_core_then_stop reset_core_in_stop reset_tx_misaligned
          claim_rearm_log_full claim_skip_uncovered claim_two_claims claim_window_out
          reset_core_tx reset_core_after_script edit_usb_limit trigger_threshold
          trigger_queue_full trigger_arm_in_flight trigger_reached_at_arm
          trigger_counter_write trigger_reset_core trigger_rearm sync_after_held_rearm)

# ---- File lists ------------------------------------------------------------------
# Memories use their ASIC views, which simulate faster than the block RAM
# emulation. Every other wrapper (clocks, PLLs, I/O cells) uses its ECP5 view on
# the primitive models in tb/ecp5, so the lanes pass through IDDRX2F, ODDRX2F,
# DELAYF, ECLKSYNCB and CLKDIVF as on the device. DELAYF is the transport-delay
# model in tb/top unless TB_DELAYF=stock, because the stock 128-stage line is
# about 600 times slower at the top level.
delayf=tb/top/delayf_fast.v
[ "${TB_DELAYF:-fast}" = stock ] && delayf=tb/ecp5/DELAYF.v
mapfile -t primitives < <(ls tb/ecp5/*.v | grep -v -e /DP16KD.v -e /DELAYF.v)
primitives+=("$delayf")
bench=(tb/models/zbt_sram.v tb/top/far_end.v tb/top/usb_host.v tb/top/monitors.v
       tb/top/tb_top.v)

# wrapper_views <rtl_dir>: ASIC memory views and ECP5 views of everything else
wrapper_views() {
    local tree=$1
    ls "$tree"/wrap/asic/mem_*.v
    ls "$tree"/wrap/ecp5/*.v | grep -v -e /mem_ -e /ebr_
}

# The netlist is read with the cell models of cells_sim.v through its include
# files, because its DP16KD is only a black box; tb/ecp5 gives the DP16KD
# behaviour and the primitives that cells_sim.v lacks. Verilator cannot simulate
# the TRELLIS_IO of common_sim.vh, so it is taken out of a copy in the build
# folder and tb/top/trellis_io.v stands in; Icarus (TB_NETLIST_SIM=icarus) reads
# the cells as they are.
cells_dir=/usr/local/share/yosys/ecp5

# design_files <rtl_dir> [ref|word]: the design under test from an rtl tree;
# ref takes the sequential reference core in place of the engines and
# sequencer, word leaves out the egress lanes, whose model is in word_egress.v
design_files() {
    local tree=$1 kind=${2:-real}
    ls "$tree"/lib/*.v "$tree"/ingress/*.v "$tree"/sram/*.v "$tree"/host/*.v
    if [ "$kind" = word ]; then
        ls "$tree"/egress/*.v | grep -v /egress_phy.v
    else
        ls "$tree"/egress/*.v
    fi
    if [ "$kind" = ref ]; then
        echo "$tree/core/parser.v" "$tree/core/binding.v" "$tree/core/eventq.v"
        echo "$tree/top/clock_reset.v" tb/top/ref_top.v
    else
        ls "$tree"/core/*.v "$tree"/top/*.v
    fi
}

verilator_flags=(--binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
                 --timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --top-module tb_top
                 -Itb/top --build-jobs "${TB_BUILD_JOBS:-4}")

# The word-level link of the full-length runs: the ingress clock input and
# lanes and the egress lanes are testbench models, and the far end exchanges
# 32-bit words with the training and deframer and 16-bit halves with the
# framer. A second thread made the run slower, so the build has one.
word_views=(tb/top/word_ingress.v tb/top/word_egress.v)
word_flags=(+define+WORD_INGRESS +define+WORD_EGRESS -CFLAGS -O3)

# build <out_dir> <rtl_dir> <kind> [extra verilator flags]
build() {
    local out=$1 tree=$2 kind=$3 views=() link=()
    shift 3
    if [ "$kind" != ref ] && [ ! -f "$tree/top/dm_top.v" ]; then
        echo "run.sh: $tree/top/dm_top.v does not exist, so the testbench cannot run" >&2
        return 1
    fi
    mapfile -t views < <(wrapper_views "$tree")
    if [ "$kind" = word ]; then
        mapfile -t views < <(printf '%s\n' "${views[@]}" |
                             grep -v -e /clock_input_edge.v -e /lvds_input_x2.v)
        views+=("${word_views[@]}")
        link=("${word_flags[@]}")
    fi
    mkdir -p "$out"
    # shellcheck disable=SC2046
    if ! verilator "${verilator_flags[@]}" "${link[@]}" "$@" --Mdir "$out/obj" -o tb_top \
            $(design_files "$tree" "$kind") "${views[@]}" \
            "${primitives[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
        tail -30 "$out/build.log"
        echo "run.sh: build failed ($out/build.log)" >&2
        return 1
    fi
}

# icarus_wrapper <out_dir>: a tb_top command that runs the compiled vvp file
icarus_wrapper() {
    local out=$1
    printf '#!/bin/sh\nexec vvp -n %s "$@"\n' "$(realpath "$out/tb_top.vvp")" > "$out/tb_top"
    chmod +x "$out/tb_top"
}

# run_case <binary> <case_dir> <run_dir>: one line of result, status 0 on a pass
# A usb or core reset changes no result of the model when the host repeats what
# the reset cut, so the checker gets the case without those reset lines. A case
# with an after/ directory is cut by a core reset: its first phase must give a
# per-queue prefix of the model's events, and the second phase is checked in full.
run_case() {
    local binary=$1 case_dir=$2 run=$3 name start elapsed tb check first=0 check_case totals sim_status=0
    local trigger
    name=$(basename "$case_dir")
    rm -rf "$run"
    mkdir -p "$run/input"
    [ -d "$case_dir/after" ] && mkdir -p "$run/after"
    start=$(date +%s)
    if ! python3 tb/top/prepare.py "$case_dir" "$run/input" > "$run/prepare.log" 2>&1; then
        echo "FAIL $name: case does not prepare ($(tail -1 "$run/prepare.log"))"
        return 1
    fi
    check_case=$case_dir
    if grep -qE "^reset (usb|core) " "$case_dir/far.txt"; then
        python3 tb/top/phase_check.py strip "$case_dir" "$run/checkcase" > /dev/null
        check_case=$run/checkcase
    fi
    mapfile -t plusargs < "$run/input/plusargs"
    [ -n "${TB_COVERAGE:-}" ] && plusargs+=("+verilator+coverage+file+$run/coverage.dat")
    # shellcheck disable=SC2086
    timeout "${TB_WALL:-14400}" "$binary" +input="$run/input" +out="$run" "${plusargs[@]}" \
        ${TB_PLUSARGS:-} > "$run/sim.log" 2>&1 || sim_status=$?
    elapsed=$(( $(date +%s) - start ))
    tb=$(grep -m1 "RESULT" "$run/sim.log" | sed 's/.*RESULT //' || true)
    [ -n "$tb" ] || tb="no result"
    if [ "$sim_status" -eq 124 ]; then
        tb="killed at the wall-clock limit of ${TB_WALL:-14400} s"
    fi
    if [ -d "$case_dir/after" ]; then
        python3 tb/top/phase_check.py prefix "$check_case" "$run" > "$run/check_first.log" 2>&1 \
            || first=$?
        python3 -m model.check "$case_dir/after" "$run/after" > "$run/check.log" 2>&1 \
            && check=0 || check=$?
        [ "$first" -eq 0 ] || check=$first
    else
        python3 -m model.check "$check_case" "$run" > "$run/check.log" 2>&1 && check=0 || check=$?
    fi
    totals="checker $(tail -1 "$run/check.log")"
    [ -d "$case_dir/after" ] && totals="first phase $(tail -1 "$run/check_first.log"), second $totals"
    trigger=$(sed -n 's/^PASS trigger *//p' "$run/check.log")
    if [ -n "$trigger" ] && [ "$trigger" != "0 firings, TRG 00000000" ]; then
        totals="$totals, trigger $trigger"
    fi
    if [ "$tb" = PASS ] && [ "$check" -eq 0 ]; then
        echo "PASS $name: testbench PASS, $totals, ${elapsed} s"
        return 0
    fi
    if [ "$tb" = PASS ] && [ "$check" -eq 1 ] && [ -z "${TB_NO_MISSES:-}" ] &&
       listed_misses "$name" "$run/check.log"; then
        echo "MISS $name: testbench PASS, $totals, ${elapsed} s"
        return 0
    fi
    echo "FAIL $name: testbench $tb, exit $check, $totals, ${elapsed} s"
    return 1
}

# listed_misses <case> <check.log>: status 0 when every failed class of the
# checker is listed for the case in tests/misses.txt, each printed with its
# reason. A class that fails without a line of its own fails the case.
misses_file=tests/misses.txt

listed_misses() {
    local name=$1 log=$2 class reason failed=0
    [ -f "$misses_file" ] || return 1
    while read -r class; do
        failed=1
        reason=$(awk -v c="$name" -v k="$class" '$1 == c && $2 == k {
                     $1 = ""; $2 = ""; sub(/^ +/, ""); print; exit }' "$misses_file")
        [ -n "$reason" ] || return 1
        echo "  listed miss $name $class: $(grep -m1 -A1 "^FAIL $class " "$log" |
                                            tail -1 | sed 's/^ *//') ($reason)"
    done < <(awk '/^FAIL / { print $2 }' "$log")
    [ "$failed" -eq 1 ]
}

# run_set <binary> <run_root> <case_dir>...: in parallel, then the totals line
run_set() {
    local binary=$1 root=$2
    shift 2
    local passed=0 failed=0 missed=0 case_dir result
    mkdir -p "$root"
    for case_dir in "$@"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n || true
        done
        run_case "$binary" "$case_dir" "$root/$(basename "$case_dir")" \
            > "$root/$(basename "$case_dir").result" 2>&1 &
    done
    wait || true
    for case_dir in "$@"; do
        result="$root/$(basename "$case_dir").result"
        if [ -s "$result" ]; then
            cat "$result"
        else
            echo "FAIL $(basename "$case_dir"): no result"
        fi
        if grep -q "^PASS" "$result" 2>/dev/null; then
            passed=$((passed + 1))
        elif grep -q "^MISS" "$result" 2>/dev/null; then
            missed=$((missed + 1))
        else
            failed=$((failed + 1))
        fi
    done
    if [ "$missed" -gt 0 ]; then
        echo "$passed passed, $failed failed, $missed listed misses (tests/misses.txt)"
    else
        echo "$passed passed, $failed failed"
    fi
    [ "$failed" -eq 0 ]
}

ci_dirs() {
    local name
    for name in "${ci_cases[@]}"; do
        echo "tests/cases/$name"
    done
}

# ---- Planted fault ----------------------------------------------------------------
# The stale check of the sequencer never counts a log record, so a walk that
# read a list before an earlier commit changed it is committed as it stands.
# The first of these literal edits that applies is used, so that the plant
# follows the line if it is renamed.
plant_file=core/sequencer.v
plant_edits=("counted_load[c] = log_valid[c] &&|counted_load[c] = 1'b0 && log_valid[c] &&"
             "counted[k] = log_valid[k] &&|counted[k] = 1'b0 && log_valid[k] &&")
# r1_eight was the plant's case until claims kept its walks from going stale;
# on 0b9c948 and later the planted stale check passes it, which the run prints.
# claim_hot_head reaches the stale check through a skip whose claim did not
# commit as a hit of that entry.
plant_cases=(tests/cases/r1_eight tests/cases/claim_hot_head)

run_plant() {
    local out=$build/plant status=0 baseline planted edit
    rm -rf "$out"
    mkdir -p "$out"
    cp -r "$rtl" "$out/rtl"
    for edit in "${plant_edits[@]}"; do
        if python3 - "$out/rtl/$plant_file" "${edit%%|*}" "${edit#*|}" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if old not in text:
    sys.exit(1)
open(path, "w").write(text.replace(old, new, 1))
print("planted in %s: %s" % (path, new))
PY
        then
            status=2
            break
        fi
    done
    if [ "$status" -ne 2 ]; then
        echo "run.sh: no plant applies to $plant_file" >&2
        echo "0 passed, 1 failed"
        return 1
    fi
    status=0
    diff "$rtl/$plant_file" "$out/rtl/$plant_file" > "$out/plant.diff" || true
    build "$out/baseline" "$rtl" real &
    local baseline_build=$!
    build "$out/planted" "$out/rtl" real || status=1
    wait "$baseline_build" || status=1
    [ "$status" -eq 0 ] || { echo "0 passed, 1 failed"; return 1; }
    local plant_case name caught=0 judged=1
    for plant_case in "${plant_cases[@]}"; do
        name=$(basename "$plant_case")
        baseline=$(run_case "$out/baseline/obj/tb_top" "$plant_case" "$out/baseline/$name" || true)
        planted=$(run_case "$out/planted/obj/tb_top" "$plant_case" "$out/planted/$name" || true)
        echo "baseline: $baseline"
        echo "planted:  $planted"
        local check_exit=0
        python3 -m model.check "$plant_case" "$out/planted/$name" > /dev/null 2>&1 || check_exit=$?
        if [[ "$baseline" != PASS* ]]; then
            echo "run.sh: the unplanted design fails $name, so the plant cannot be judged on it"
            judged=0
        elif [ "$check_exit" -eq 1 ]; then
            echo "plant caught on $name: the checker failed the planted run"
            caught=$((caught + 1))
        else
            echo "plant missed on $name: checker exit $check_exit on the planted run"
        fi
    done
    if [ "$judged" -eq 1 ] && [ "$caught" -gt 0 ]; then
        echo "1 passed, 0 failed"
        return 0
    fi
    echo "0 passed, 1 failed"
    return 1
}

# ---- Full-length runs -----------------------------------------------------------------
# The four rate scenarios run side by side on the word-level link. Each case
# gets its pass conditions (expect.txt) over the steady window from 10% to 90%
# of its events, whole burst periods for the burst scenario, and a deep trace trigger
# (tb.txt) armed after the event of header 500,000, or of the middle header in
# a shorter run. The trigger is a record that the scenario gives: a re-arm
# decision in the hot scenario, which has no resume or repeat since claims, a
# retry under full queues, a repeat in the uniform and burst traffic, and a
# trigger record (type 5) in the trigger scenario.
# Listed misses do not apply here, so a missed rate fails the target.
full_scenarios=(uniform hot burst fullqueue)
# TB_FULL_SCENARIOS runs a subset or adds trigger; make full runs the four rate
# scenarios.
[ -n "${TB_FULL_SCENARIOS:-}" ] && read -r -a full_scenarios <<< "$TB_FULL_SCENARIOS"
declare -A full_trigger=([uniform]="8000000000000000 e000000000000000"
                         [burst]="8000000000000000 e000000000000000"
                         [hot]="0800000000000000 fc00000000000000"
                         [fullqueue]="4000000000000000 e000000000000000"
                         [trigger]="a000000000000000 e000000000000000")

# full_case <scenario> <headers> <dir>: generator, conditions and trigger
full_case() {
    local scenario=$1 headers=$2 dir=$3 stamp first last arm
    stamp="$headers $(cat model/gen.py model/matcher.py model/formats.py | sha1sum | cut -c1-12)"
    if [ ! -f "$dir/headers.hex" ] || [ "$(cat "$dir/stamp" 2>/dev/null)" != "$stamp" ]; then
        rm -rf "$dir"
        python3 -m model.gen "$scenario" "$dir" --headers "$headers" --seed 11 \
            > "$dir.gen.log" || return 1
        echo "$stamp" > "$dir/stamp"
    fi
    first=$((headers / 10))
    last=$((headers * 9 / 10))
    # Burst windows run from the first event of one burst to the first of a
    # later one, whose headers meet an empty bridge.
    if [ "$scenario" = burst ]; then
        first=$((first / 883 * 883 + 1))
        last=$((last / 883 * 883 + 1))
    fi
    arm=$((headers / 2))
    [ "$arm" -gt 500000 ] && arm=500000
    cat > "$dir/expect.txt" <<EOF
# expect.txt, written by tb/top/run.sh full
window $first $last
window_rate_per_s >= 3500000
window_sram_words_per_header <= 22
EOF
    cat > "$dir/tb.txt" <<EOF
# tb.txt, written by tb/top/run.sh full
trace_arm $arm 64 ${full_trigger[$scenario]}
EOF
}

run_full() {
    local headers=${TB_FULL_HEADERS:-1000000} root=${TB_FULL_DIR:-$build/full} scenario status=0 dirs=()
    mkdir -p "$root/cases"
    build "$root/build" "$rtl" word || { echo "0 passed, ${#full_scenarios[@]} failed"; return 1; }
    for scenario in "${full_scenarios[@]}"; do
        if ! full_case "$scenario" "$headers" "$root/cases/$scenario"; then
            echo "run.sh: the $scenario scenario does not generate" >&2
            echo "0 passed, ${#full_scenarios[@]} failed"
            return 1
        fi
        dirs+=("$root/cases/$scenario")
    done
    TB_NO_MISSES=1 TB_WALL=${TB_WALL:-43200} \
        run_set "$root/build/obj/tb_top" "$root/runs" "${dirs[@]}" || status=1
    for scenario in "${full_scenarios[@]}"; do
        grep -E "^(headers|sim_time_ns|go_time_ns|window_[a-z0-9_]+|sram_words_per_header|read_latency_mean_ns|resume_share|resume_time_mean_ns|repeats|resumes|retries|usb_bytes_to_device|bridge_max_headers|far_max_held_per_queue|far_trigger_events|reg_retries|trace_[a-z_]+) " \
            "$root/runs/$scenario/stats.txt" 2>/dev/null | sed "s/^/$scenario /"
        grep -h "walltime" "$root/runs/$scenario/sim.log" 2>/dev/null | sed "s/^/$scenario /"
    done
    return $status
}

# ---- Coverage ---------------------------------------------------------------------------
run_coverage() {
    local out=$build/coverage status=0
    build "$out" "$rtl" real --coverage-line || { echo "0 passed, 1 failed"; return 1; }
    mapfile -t dirs < <(ci_dirs)
    TB_COVERAGE=1 run_set "$out/obj/tb_top" "$out/runs" "${dirs[@]}" || status=1
    local files=()
    mapfile -t files < <(ls "$out"/runs/*/coverage.dat 2>/dev/null)
    if [ "${#files[@]}" -ne "${#dirs[@]}" ]; then
        echo "run.sh: coverage data from ${#files[@]} of ${#dirs[@]} runs" >&2
        status=1
    fi
    [ "${#files[@]}" -gt 0 ] || return 1
    verilator_coverage -write "$out/merged.dat" "${files[@]}"
    verilator_coverage -write-info "$out/merged.info" "$out/merged.dat"
    python3 - "$out/merged.info" "$rtl" <<'PY' | tee "$out/summary.txt"
import collections, os, sys
info, tree = sys.argv[1], os.path.normpath(sys.argv[2]) + os.sep
lines   = collections.defaultdict(dict)
current = None
for text in open(info):
    text = text.strip()
    if text.startswith("SF:"):
        current = os.path.relpath(text[3:]) if os.path.isabs(text[3:]) else text[3:]
    elif text.startswith("DA:") and current and current.startswith(tree):
        number, hits = text[3:].split(",")[:2]
        lines[current][int(number)] = max(lines[current].get(int(number), 0), int(hits))
total = hit = 0
for path in sorted(lines):
    count   = len(lines[path])
    covered = sum(1 for value in lines[path].values() if value > 0)
    total  += count
    hit    += covered
    print("%-44s %5d of %5d lines  %5.1f%%" % (path, covered, count, 100.0 * covered / count))
if not total:
    sys.exit("no line of %s in the coverage data" % tree)
print("rtl line coverage: %d of %d lines, %.1f%%" % (hit, total, 100.0 * hit / total))
PY
    return $status
}

# ---- Modes ------------------------------------------------------------------------------
case "$mode" in
ci)
    mapfile -t dirs < <(ci_dirs)
    if ! build "$build/ci" "$rtl" real; then
        echo "0 passed, ${#dirs[@]} failed"
        exit 1
    fi
    run_set "$build/ci/obj/tb_top" "$build/runs" "${dirs[@]}"
    ;;
selftest)
    # The reference core runs one item at a time in a behavioural process that
    # does not restart on a core reset, so reset_core is left out.
    mapfile -t dirs < <(ci_dirs | grep -v reset_core)
    if ! build "$build/selftest" "$rtl" ref +define+REF_TOP; then
        echo "0 passed, ${#dirs[@]} failed"
        exit 1
    fi
    run_set "$build/selftest/obj/tb_top" "$build/selftest/runs" "${dirs[@]}"
    ;;
plant)
    run_plant
    ;;
full)
    run_full
    ;;
coverage)
    run_coverage
    ;;
fourstate)
    out=$build/fourstate
    mkdir -p "$out"
    # shellcheck disable=SC2046
    if ! iverilog -g2012 -o "$out/tb_top.vvp" -s tb_top -Itb/top $(design_files "$rtl" real) \
            $(wrapper_views "$rtl") "${primitives[@]}" "${bench[@]}" \
            > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
    icarus_wrapper "$out"
    run_set "$out/tb_top" "$out/runs" tests/cases/fourstate
    ;;
netlist)
    out=$build/netlist
    mkdir -p "$out"
    if [ ! -f build/synth/dm_top.json ]; then
        bash fpga/synth.sh
    fi
    yosys -q -p "read_json build/synth/dm_top.json; write_verilog -noattr $out/dm_top_netlist.v" \
        > "$out/yosys.log" 2>&1 || { tail "$out/yosys.log"; echo "0 passed, 1 failed"; exit 1; }
    # An output TRELLIS_IO leaves T open, which the device takes as enabled. The
    # cell model decodes T in an always @(*) that Icarus never starts for a
    # constant input, so the pad would stay unknown; T is tied to 0 instead.
    python3 - "$out/dm_top_netlist.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r'(TRELLIS_IO #\(\s*\.DIR\("OUTPUT"\)\s*\)\s*\S+\s*\()([^;]*?)(\);)', re.S)
count = 0
def tie(match):
    global count
    if ".T(" in match.group(2):
        return match.group(0)
    count += 1
    return match.group(1) + match.group(2).rstrip() + ",\n    .T(1'b0)\n  " + match.group(3)
text = pattern.sub(tie, text)
open(path, "w").write(text)
print("output pads with T tied to 0: %d" % count)
PY
    if [ "${TB_NETLIST_SIM:-verilator}" = icarus ]; then
        if ! iverilog -g2012 -DNETLIST -DNO_INCLUDES -o "$out/tb_top.vvp" -s tb_top -Itb/top \
                "$out/dm_top_netlist.v" "$cells_dir/common_sim.vh" "$cells_dir/ccu2c_sim.vh" \
                tb/ecp5/DP16KD.v "${primitives[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
            tail -20 "$out/build.log"
            echo "0 passed, 1 failed"
            exit 1
        fi
        icarus_wrapper "$out"
        run_set "$out/tb_top" "$out/runs" tests/cases/smoke
    else
        python3 - "$cells_dir/common_sim.vh" "$out/common_sim_pads.vh" <<'PY'
import sys
text  = open(sys.argv[1]).read()
first = text.index("module TRELLIS_IO(")
first = text.rindex("\n", 0, text.rindex("(*", 0, first)) + 1
last  = text.index("endmodule", first) + len("endmodule")
open(sys.argv[2], "w").write(text[:first] + text[last:])
PY
        if ! verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                --timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ASSIGNIN \
                --top-module tb_top -Itb/top +define+NETLIST +define+NO_INCLUDES --build-jobs 6 \
                --Mdir "$out/obj" -o tb_top "$out/dm_top_netlist.v" "$out/common_sim_pads.vh" \
                "$cells_dir/ccu2c_sim.vh" tb/top/trellis_io.v tb/ecp5/DP16KD.v \
                "${primitives[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
            tail -20 "$out/build.log"
            echo "0 passed, 1 failed"
            exit 1
        fi
        run_set "$out/obj/tb_top" "$out/runs" tests/cases/smoke
    fi
    ;;
*)
    if [ ! -d "$mode" ]; then
        echo "run.sh: unknown mode or case directory '$mode'" >&2
        exit 2
    fi
    if ! build "$build/ci" "$rtl" real; then
        echo "0 passed, 1 failed"
        exit 1
    fi
    run_set "$build/ci/obj/tb_top" "$build/runs" "$mode"
    ;;
esac
