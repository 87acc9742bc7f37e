# Top-level testbench, line coverage

`run.sh coverage` builds the top-level testbench with Verilator `--coverage-line`,
runs the 21 CI cases, merges their `coverage.dat` files with `verilator_coverage`
and counts the covered lines of every file of the rtl tree from the merged LCOV
data. The target is 90% of the RTL's lines.

    $ TB_JOBS=4 bash tb/top/run.sh coverage
    ...
    21 passed, 0 failed
    rtl line coverage: 2493 of 2586 lines, 96.4%

The figure counts the lines that Verilator instruments (statements and branches
of every file under `rtl/` that the build reads: every unit, `rtl/lib`, the ASIC
memory views and the ECP5 views of the other wrappers). The files below 97% are
listed below, with the parts that CI does not reach.

| File | Lines covered | Share | Not reached |
|---|---|---|---|
| `rtl/host/dm_trace.v` | 73 of 108 | 67.6% | armed state and trigger on a match, pre-trigger ring, stop, full buffer |
| `rtl/host/host_decoder.v` | 126 of 137 | 92.0% | a command or response cut by a crossing reset |
| `rtl/lib/sync_fifo.v` | 13 of 14 | 92.9% | one output-register case |
| `rtl/host/host_usb.v` | 107 of 113 | 94.7% | a command cut by a crossing reset, a read burst left for lack of room |
| `rtl/ingress/ingress_train.v` | 202 of 211 | 95.7% | failed eye or verify, and the retry after it |
| `rtl/ingress/ingress_watchdog.v` | 51 of 53 | 96.2% | an irregular clock after a loss |
| `rtl/core/eventq.v` | 135 of 140 | 96.4% | high-water clears and reads of the register target |
| `rtl/core/parser.v` | 178 of 184 | 96.7% | free-table overflow |
| `rtl/host/dm_registers.v` | 89 of 92 | 96.7% | the unit window's read return, scratch write, aborted commands |

Every other file is at 97.8% or above, 19 of them at 100%. The run used the
transport-delay `DELAYF` of `tb/top`, so the stock model's lines are not counted
(it is not RTL). Line coverage says nothing about the orders in which parallel
walks meet; those come from the directed cases and the full-length runs.

## Run on the merged design, commit 6c458bc

`TB_JOBS=6 bash tb/top/run.sh coverage` on the RTL of 6c458bc (the claims, the
registered SRAM request view and turnaround, the registered ingress training
and epoch handshake, the host PLL C and time-out, the core reset buffer and the
event resend with its review fixes) ran every CI case with line coverage in 391 s
of wall time:

    rtl line coverage: 2822 of 2922 lines, 96.6%

## Run on the release candidate, commit 6491b09

`TB_JOBS=4 bash tb/top/run.sh coverage` on 6491b09, whose RTL is that of
d07583f (the word-1-first engine, the parser's edit precedence, the sequencer's
drain after a withdrawn claim and the SRAM arbiter in kept levels), ran the 52
CI cases with line coverage while four place-and-route runs and four
full-length simulations shared the machine:

    51 passed, 0 failed, 1 listed misses (tests/misses.txt)
    rtl line coverage: 2931 of 3005 lines, 97.5%

The files below 97% are listed below.

| File | Lines covered | Share |
|---|---|---|
| `rtl/host/host_decoder.v` | 133 of 149 | 89.3% |
| `rtl/host/dm_trace.v` | 99 of 108 | 91.7% |
| `rtl/lib/sync_fifo.v` | 13 of 14 | 92.9% |
| `rtl/host/dm_registers.v` | 92 of 98 | 93.9% |
| `rtl/host/host_usb.v` | 107 of 113 | 94.7% |
| `rtl/ingress/ingress_watchdog.v` | 51 of 53 | 96.2% |
| `rtl/core/eventq.v` | 135 of 140 | 96.4% |
| `rtl/core/parser.v` | 167 of 173 | 96.5% |

The lines of the host decoder that no case reaches are those of a command or
response cut by a crossing reset, as in the first run. The file grew with the
register time-out while those lines stayed unreached, so it fell below 90% on
its own; the whole RTL stays above the target.

## Run on commit 0b9c948

`TB_JOBS=4 bash tb/top/run.sh coverage` on 0b9c948 (the engine's reads ahead,
its release at hand-over and its link image registers) ran the 52 CI cases
with line coverage while four routes shared the machine:

    52 passed, 0 failed
    rtl line coverage: 2991 of 3066 lines, 97.6%

The files below 97% are the same eight as on 6491b09, with the same counts
(`host_decoder.v` 133 of 149, 89.3%, the lowest). The engine reaches 378 of
385 lines (98.2%); which of its 7 unreached lines are new was not looked up.

## Commit 7602049

`TB_JOBS=3 bash tb/top/run.sh coverage` on a worktree of 7602049 (flip-flop
engine response FIFOs, registered accepted-write count), beside four routes
and the full-length runs:

    52 passed, 0 failed
    rtl line coverage: 2995 of 3070 lines, 97.6%

The four more lines counted lie in files that the change touched, which all
reach 100% (`async_fifo.v` 29 of 29, `gray_count_sync.v` 11 of 11,
`sram_controller.v` 53 of 53, the memory model 8 of 8); the simulations use
the ASIC memory view, so the flip-flop branch of the ECP5 view is covered by
the unit testbench only. The files below 97% were not compared line by line
with 0b9c948.

## Commit d3e6900

`TB_JOBS=3 bash tb/top/run.sh coverage` on a worktree of d3e6900 (dead cycle
before a write that follows a read, write runs from the write queue), beside
four routes and the full-length runs:

    52 passed, 0 failed
    rtl line coverage: 3002 of 3076 lines, 97.6%

The files that the change touched all reach 100%: `sram_pins.v` 60 of 60,
`sram_write_queue.v` 70 of 70 (the lone-write age included) and
`sram_controller.v` 53 of 53. The other files were not compared line by line
with 7602049.

On 5f78406 (the engine holds back reads it would drop, with the sequencer's
guess of a claimed successor), `bash tb/top/run.sh coverage` on a worktree of
the commit, beside four routes and the full-length runs:

    52 passed, 0 failed
    rtl line coverage: 3036 of 3111 lines, 97.6%

`engine.v` reaches 382 of 389 lines (379 of 385 on d3e6900) and
`sequencer.v` 613 of 628 (582 of 597). The uncovered lines of the two files
were not read one by one.

On the RTL of 30e2196 (the counter threshold trigger, the owed host reads,
the bounded edit precedence, the SRAM reset tree and the tail image
registers), `bash tb/top/run.sh coverage` on a worktree of de11c92 (the same
RTL), beside four routes, CI and the full-length runs:

    62 passed, 0 failed
    rtl line coverage: 3138 of 3214 lines, 97.6%

`binding.v` reaches 121 of 122 lines, `eventq.v` 146 of 151,
`dm_registers.v` 105 of 111, `parser.v` 178 of 184 and `sequencer.v` 643 of
658. The uncovered lines were not read one by one.

On the RTL of 818ba17 (SYNC held behind a pending edit, reset gates and
four-phase crossing ends), `TB_JOBS=4 bash tb/top/run.sh coverage` on a clean
clone of the commit, beside four routes and the full-length runs:

    63 passed, 0 failed
    rtl line coverage: 3160 of 3238 lines, 97.6%

`reset_gate.v` (4 of 4), `fifo_reset_bridge.v` (16 of 16) and `async_fifo.v`
(31 of 31) are covered whole, `clock_reset.v` reaches 31 of 33 lines and
`host_decoder.v` 133 of 149. No top-level case loses the lock of PLL C, whose
model keeps running without its reference, so the usb hold's restart on lock
loss is reached only by the host unit testbench's lock-loss case, which drives
the hold level directly. The uncovered lines were not read one by one.
