#!/usr/bin/env bash
# ============================================================================
# run.sh
# SRAM controller unit tests in Verilator and Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/sram/unit
mkdir -p "$build"

rtl="rtl/sram/sram_controller.v rtl/sram/sram_arbiter.v rtl/sram/sram_write_queue.v
     rtl/sram/sram_pins.v rtl/sram/sram_fanout.v"
lib="rtl/lib/async_fifo.v rtl/lib/fifo_reset_bridge.v rtl/lib/sync_reset.v rtl/lib/reset_gate.v rtl/lib/sync_bit.v
     rtl/lib/gray_count_sync.v rtl/lib/gray_to_binary.v"
asic="rtl/wrap/asic/mem_1r1w_2c.v rtl/wrap/asic/io_output.v rtl/wrap/asic/io_output_reg.v
      rtl/wrap/asic/io_bidir_reg.v rtl/wrap/asic/io_clock_forward.v"
ecp5="rtl/wrap/ecp5/mem_1r1w_2c.v rtl/wrap/ecp5/ebr_array.v rtl/wrap/ecp5/ebr_tile.v
      rtl/wrap/ecp5/io_output.v rtl/wrap/ecp5/io_output_reg.v rtl/wrap/ecp5/io_bidir_reg.v
      rtl/wrap/ecp5/io_clock_forward.v"
bench="tb/unit/sram/tb_sram.sv tb/models/zbt_sram.v"
seeds="${SEEDS:-1 2 3}"
cycles="${CYCLES:-20000}"

# ---- Lint ------------------------------------------------------------------
verilator --lint-only -Wall --top-module sram_controller $rtl $lib $asic > "$build/lint_asic.log"
verilator --lint-only -Wall -Wno-TIMESCALEMOD fpga/lint.vlt --top-module sram_controller \
    $rtl $lib $ecp5 tb/ecp5/BB.v tb/ecp5/OB.v tb/ecp5/DP16KD.v tb/ecp5/ODDRX1F.v > "$build/lint_ecp5.log"
echo "lint: ASIC and ECP5 views clean"

# ---- Verilator -------------------------------------------------------------
build_bench() {
    local dir=$1
    shift
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module tb_sram -Mdir "$dir/obj" -o tb_sram "$@" $bench $lib $asic > "$dir/build.log" 2>&1
}

build_bench "$build" $rtl
status=0
for seed in $seeds; do
    mkdir -p "$build/seed$seed"
    if "$build/obj/tb_sram" +seed=$seed +cycles=$cycles +dir="$build/seed$seed" \
            +core_offset=$((seed % 7)).$((seed % 10)) > "$build/seed$seed/sim.log" 2>&1 &&
       grep -q "^PASS seed $seed" "$build/seed$seed/sim.log"; then
        echo "verilator seed $seed: PASS"
        grep -E "^(reads|forwards|turnarounds|dependent|mixed|at )" "$build/seed$seed/sim.log" | sed 's/^/    /'
    else
        echo "verilator seed $seed FAILED, see $build/seed$seed/sim.log"
        grep -m 20 "ERROR\|FAIL" "$build/seed$seed/sim.log" || true
        status=1
    fi
done

# ---- Planted bugs ----------------------------------------------------------
# Each edit must make seed 1 fail with its own message: forwarding from the
# write queue cut, so a read that races a counted port 8 write returns stale
# data, either turnaround removed, so read data follows write data on the
# bus or write data follows read data, and the write queue's lone-write flag
# stuck low, so the arbiter misses a queue candidate.
planted() {
    local name=$1 edit=$2 file=$3 expect=$4
    local mutant=build/sram/mutant_$name
    mkdir -p "$mutant/rtl" "$mutant/run"
    cp $rtl "$mutant/rtl/"
    sed -i "$edit" "$mutant/rtl/$file"
    if cmp -s "rtl/sram/$file" "$mutant/rtl/$file"; then
        echo "planted bug $name: the edit did not apply"
        status=1
        return
    fi
    build_bench "$mutant" "$mutant"/rtl/*.v
    if "$mutant/obj/tb_sram" +seed=1 +cycles="$cycles" +dir="$mutant/run" > "$mutant/run/sim.log" 2>&1; then
        echo "planted bug $name NOT caught"
        status=1
    elif grep -q "$expect" "$mutant/run/sim.log"; then
        echo "planted bug $name caught: $(grep -m 1 "$expect" "$mutant/run/sim.log")"
    else
        echo "planted bug $name failed without '$expect', see $mutant/run/sim.log"
        status=1
    fi
}

planted forwarding "s/tag3_hit  <= queue_hit;/tag3_hit  <= 1'b0;/" sram_pins.v "stale version"
planted turnaround "s/wire read_behind_write = slot_write \&\& issue_read;/wire read_behind_write = 1'b0;/" \
    sram_pins.v "read data right behind write data"
planted write_turnaround "s/wire write_behind_read = slot_read \&\& issue_write;/wire write_behind_read = 1'b0;/" \
    sram_pins.v "write data right behind read data"
planted queue_flag "s/lone    <= lone_next == LONE_WAIT;/lone    <= 1'b0;/" sram_write_queue.v "arbiter candidates"

# ---- Arbiter equivalence -------------------------------------------------------
# The kept-level arbiter must equal the flat reference in every state, and a
# choice that ignores the masked candidates must fail the proof.
bash tb/unit/sram/arbiter_equiv.sh || status=1

mutant=build/sram/mutant_arbiter
mkdir -p "$mutant"
sed 's/(win_any \& {SOURCES{!any_masked}})/win_any/' rtl/sram/sram_arbiter.v > "$mutant/sram_arbiter.v"
if cmp -s rtl/sram/sram_arbiter.v "$mutant/sram_arbiter.v"; then
    echo "planted bug arbiter: the edit did not apply"
    status=1
elif bash tb/unit/sram/arbiter_equiv.sh "$mutant/sram_arbiter.v" > "$mutant/equiv.log" 2>&1; then
    echo "planted bug arbiter NOT caught"
    status=1
elif grep -q "unproven" "$mutant/equiv.log"; then
    echo "planted bug arbiter caught: $(grep -m 1 "unproven" "$mutant/equiv.log" | sed 's/^ *//')"
else
    echo "planted bug arbiter failed without unproven cells, see $mutant/equiv.log"
    status=1
fi

# ---- I/O cell views ----------------------------------------------------------
# The pads run once on their ECP5 views, with the forwarded clock through
# the ODDRX1F model, against the same checks.
ecp5_pads="rtl/wrap/ecp5/io_output.v rtl/wrap/ecp5/io_output_reg.v rtl/wrap/ecp5/io_bidir_reg.v
           rtl/wrap/ecp5/io_clock_forward.v tb/ecp5/BB.v tb/ecp5/OB.v tb/ecp5/ODDRX1F.v"
pads="$build/ecp5_pads"
mkdir -p "$pads/run"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --top-module tb_sram -Mdir "$pads/obj" -o tb_sram $rtl $bench $lib rtl/wrap/asic/mem_1r1w_2c.v \
    $ecp5_pads > "$pads/build.log" 2>&1
if "$pads/obj/tb_sram" +seed=4 +cycles=5000 +dir="$pads/run" > "$pads/run/sim.log" 2>&1 &&
   grep -q "^PASS seed 4" "$pads/run/sim.log"; then
    echo "verilator seed 4, ECP5 pad views: PASS"
else
    echo "verilator seed 4, ECP5 pad views FAILED, see $pads/run/sim.log"
    status=1
fi

# ---- Phase window ------------------------------------------------------------
# A shifted clock outside the window of the budget must make reads fail:
# at 7.0 ns the data arrives after the capture edge, at 2.5 ns the next word
# has replaced it.
for shift in 7.0 2.5; do
    phase="$build/shift_$shift"
    mkdir -p "$phase/run"
    build_bench "$phase" $rtl -GSHIFT=$shift
    if "$phase/obj/tb_sram" +seed=1 +cycles=2000 +dir="$phase/run" > "$phase/run/sim.log" 2>&1; then
        echo "shifted clock at $shift ns NOT caught"
        status=1
    elif grep -q "ERROR" "$phase/run/sim.log"; then
        echo "shifted clock at $shift ns caught: $(grep -m 1 "ERROR" "$phase/run/sim.log")"
    else
        echo "shifted clock at $shift ns failed without an error line, see $phase/run/sim.log"
        status=1
    fi
done

# ---- Icarus ----------------------------------------------------------------
if [ "${ICARUS:-1}" = 1 ]; then
    mkdir -p "$build/icarus"
    iverilog -g2012 -o "$build/icarus/tb_sram.vvp" -s tb_sram $bench $rtl $lib $asic
    if vvp -n "$build/icarus/tb_sram.vvp" +seed=5 +cycles=3000 +dir="$build/icarus" \
            > "$build/icarus/sim.log" 2>&1 && grep -q "^PASS seed 5" "$build/icarus/sim.log"; then
        echo "icarus seed 5: $(grep "^PASS" "$build/icarus/sim.log")"
    else
        echo "icarus FAILED, see $build/icarus/sim.log"
        grep -m 20 "ERROR\|FAIL" "$build/icarus/sim.log" || true
        status=1
    fi
fi

exit $status
