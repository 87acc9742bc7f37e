#!/usr/bin/env bash
# ============================================================================
# arbiter_equiv.sh
# Equivalence proof of the kept-level arbiter
# ============================================================================
# Usage: arbiter_equiv.sh [ARBITER_SOURCE]
set -euo pipefail
cd "$(dirname "$0")/../../.."

arbiter=${1:-rtl/sram/sram_arbiter.v}
out=build/sram/equiv
mkdir -p "$out"

# The kept levels are flattened for the proof, and the asynchronous resets
# become synchronous, which equiv_induct needs. grant and after_last are
# matched by name, so the induction also covers the round-robin pointer.
status=0
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv $arbiter
    read_verilog -sv tb/unit/sram/arbiter_reference.v
    hierarchy -check
    setattr -mod -unset keep_hierarchy
    proc
    flatten
    async2sync
    opt_clean
    equiv_make sram_arbiter_reference sram_arbiter equiv
    hierarchy -top equiv
    equiv_simple
    equiv_induct
    tee -o $out/status.txt equiv_status -assert
" || status=$?

grep -E "Found [0-9]+ \\\$equiv cells|Of those cells|unproven" "$out/status.txt" 2>/dev/null || true
if [ $status -ne 0 ]; then
    echo "arbiter equivalence: FAILED, see $out/yosys.log"
    exit 1
fi
grep -q "Equivalence successfully proven" "$out/status.txt" || { echo "arbiter equivalence: no verdict"; exit 1; }
echo "arbiter equivalence: proven"
