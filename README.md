# deschutes-am

Pre-silicon prototype of a NIC's active-message dispatch matcher on an
LFE5U-85F-8BG381 (ECP5, speed grade 8). Headers arrive on an eight-lane LVDS link,
each header's handler is looked up on chip, its ordered match list is walked in an
external ZBT SRAM by eight parallel engines, and the first hit is bound to a
counter, an event queue and a target buffer offset. Completion events leave on a
four-lane LVDS link under per-queue credit flow control. The RTL is written as for
an ASIC flow, with memories, clock gates, dividers and I/O cells behind wrappers
that have an ASIC view and an ECP5 view. A bit-exact Python model defines the
sequential result that the hardware must reproduce.

## Release

Release 1.2: commit 5f78406. On it the full device meets every clock with
hold on seeds 1 (the committed seed), 3 and 4, with smaller margins than
before, and seed 2 misses clk_sram by 0.112 ns (`runs/pnr_5f78406.md`); the RTL runs every rate scenario of 1,000,000
headers at or above 3.5 M headers/s with every result equal to the model, hot
at its offer of 3.600 M/s, and hot reads 22.00 SRAM words per header, exactly
the 22 of row A5 (`runs/tb_full.md`, `runs/sram_words_hot.md`); coverage, the
four-state and netlist runs, the planted faults and CI pass. `make full` was
not run on it, so its reproduction from a clean checkout is shown for release
1.1 only. The targets it misses are in the known issues below: seed 2's
clk_sram, the core at 1.33 times its clock out of context, and the parts
listed as not built. Later commits add documents and run records, not RTL or flow changes.

Release 1.1 was commit d3e6900: all four seeds met every clock, hot ran at
3.532 M/s with 24.92 words per header, and `make full` from a clean checkout
reproduced every route report, the bitstream and every full-length statistic
(`runs/make_full.md`).

Release 1.0 was commit 1570228 (RTL of 7602049): seeds 1 to 3 met every clock,
seed 4 missed clk_tx by 0.23 ns, hot ran at 3.600 M/s with 24.54 words per
header, and a write behind a read overlapped the SRAM's read data by up to
1.01 ns on assumed figures.

## Test command

```
make ci
```

`.ci/run` installs what is missing and runs `make -j4 ci`. The stages are:

| Stage | Command | Checks |
|---|---|---|
| lint | `scripts/lint.sh` | Verilator `-Wall` on `dm_top` in the ASIC view and in the ECP5 view |
| model-tests | `pytest -m "not slow" tests` | model, checker, pin plan, timing and crossing checkers |
| unit | `scripts/run_units.sh` | every unit testbench in `tb/unit/*/run.sh` |
| sim | `tb/top/run.sh ci` | top-level testbench on the CI cases, each checked against the model; a pass condition listed in `tests/misses.txt` is printed as MISS with its reason and does not fail the stage |
| synth, pack | `fpga/synth.sh`, `fpga/pnr.sh pack` | whole design through `synth_ecp5` and the nextpnr packer |
| mutants | `scripts/mutate.py run` | each planted fault of `tests/mutations.tsv` must fail its check |

Full-size results come from `make full` (out-of-context timing of every unit,
place and route on four seeds, bitstream, full-length runs and the protocol
models). `make model` runs the Murphi models alone. Stages are skipped when the
content of their inputs is unchanged (`scripts/stage.py`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL by unit, wrappers in `rtl/wrap/asic` and `rtl/wrap/ecp5`, building blocks in `rtl/lib` |
| `fpga/` | LPF, synthesis, place-and-route and out-of-context scripts, floorplan |
| `tb/` | top-level and unit testbenches, ECP5 primitive models, SRAM model |
| `model/` | Python reference model, stimulus generator, checker |
| `murphi/` | protocol models |
| `tests/` | pytest suites, CI cases (`tests/cases/`), planted-fault table |
| `doc/` | specification, interface, design review, bridge sizing, clocks, pins, floorplan, unit documents |
| `runs/` | run records with the tools' figures |

## Status

Each figure names the run record in `runs/` that holds it and the commit it was
made on. The RTL, netlist and place and route flow of the landed head are
those of 5f78406, release 1.2, which holds back the SRAM reads that the
engines used to drop (`runs/sram_words_hot.md`); figures of release 1.1
(d3e6900) are given where 5f78406 was not measured.

| Item | Target | Status | Source |
|---|---|---|---|
| Specification, interface, design review, bridge sizing | all figures that verification needs | written; review rows A1 to A10, B1 to B5, M1 to M6, C1 to C6 (claims), E1 to E7 (event resend), H1 (reads ahead), G1 to G9 (gaps found in the built design) and W1 to W3 (held-back reads, minor, not changed) with their covering cases; row C1 reached at its limit (the uncovered re-arm cannot occur, `runs/claims_cases.md`), parts of E7 open | `doc/` |
| Bit-exact model, generator, checker | 1,000,000 headers in one run | met: four scenarios of 1,000,000 headers checked end to end in every class on 0b9c948 | `runs/tb_full.md` |
| Model and flow tests | written from the specification | 253 passed, 1 deselected, in the clean-clone CI run of 6fcfb24 | `runs/ci.md` |
| Protocol models | each under five minutes, planted faults fail | met on 2ee86f6: messages 6.6 M states in 88 s, egress scope 6.4 M in 59 s, commit with claims 15.6 M in 91 s (four threads); every planted fault caught on its last run. The parser's edit precedence and the sequencer's drain after a withdrawn claim delay dispatch only and are not modelled | `runs/murphi.md` |
| Top-level testbench, CI cases | agree with the model on every CI case | met: 52 passed, 0 failed, no listed miss on 5f78406 (`hot_short` asserts 3.5 M/s and at most 0.1 dropped reads per header of each kind, and runs at 3.596 M/s with none; on the RTL of d3e6900 it drops 1.979 and 0.879 and fails), 52 of 52 on d3e6900; clean-clone CI run of 6fcfb24 in 4 min 48 s (ef819a6: 6 min beside four routes); the run of 500c917 failed in the SRAM unit testbench, fixed in ef819a6 | `runs/ci.md`, `runs/sram_write_turnaround.md` |
| Claims (specification, section 7.8) | hot list walks stop chasing one another | met: the hot scenario runs 1,000,000 headers with no resume and no repeat (0b9c948); uncovered skips, two claims on one entry and a committed claim pushed out of the window are reached by CI cases | `runs/tb_full.md`, `runs/claims_cases.md` |
| Hot-scenario slowdown after the first repair | rate holds over the whole run | fixed: a late re-arm backlog and a repeat that withdrew a claim chained repairs (0.66 M/s); the parser now takes edits ahead of waiting headers and the sequencer drains a handler after a withdrawn claim; `claim_hot_repair` and `claim_hot_backlog` in CI | `runs/hot_slowdown.md` |
| Event frame resend on the egress link | no matched completion lost or reordered | met in the message model (egress scope), `egress_damage`, `murphi_event_last_damaged`, the three reset cases of review rows E1 to E4 and the egress unit testbench | `runs/murphi.md`, `runs/egress_resend_fix.md` |
| CI planted faults | three caught, one in the flow | met in the clean-clone CI run of bbe57aa: F002, F003 (LPF), F005 caught; F001 and F004 listed as equivalent | `tests/mutations.tsv`, `runs/ci.md` |
| Line coverage of the top-level testbench | 90% | met: 97.6% (3,036 of 3,111 lines) on 5f78406, 97.6% (3,002 of 3,076) on d3e6900 | `runs/tb_coverage.md` |
| Four-state run after reset (Icarus) | no unknown control output | met on 5f78406 and d3e6900: checker 7 of 7 | `runs/tb_fourstate.md` |
| Netlist smoke run | passes | met on the netlists of 5f78406 and d3e6900 (Verilator), checker 7 of 7 | `runs/tb_netlist.md` |
| Sustained rate, full length (1,000,000 headers) | 3.5 M headers/s in every scenario | met in every scenario on 5f78406: uniform 3.599 M/s, burst 3.500 M/s (its offer), fullqueue 3.600 M/s (5,999 retries in order), hot 3.600 M/s with no resume or repeat (3.532 on d3e6900); every completion, counter, buffer, handler row, next pointer and the deep trace agree with the model | `runs/tb_full.md` |
| SRAM words per header (review row A5) | at most 22 | met on 5f78406 with no margin on hot: 22.00 for hot (0.001 dropped reads per header), 18.75 to 18.76 for uniform, burst and fullqueue; on d3e6900 hot read 24.92, of which 2.90 were dropped reads | `runs/tb_full.md` |
| Engine walk | an entry per dependent read | met: word 1 of each entry is read first and the next entry's word 1 leaves at its arrival, so an entry costs L = 9 core cycles, not L + 1; since 5f78406 a use-once entry that misses costs L + 1 (review row W3) | `runs/engine_rate.md` |
| Engine occupancy on the hot scenario | 3.6 M/s offered hot traffic sustained | met: a walk waiting for an older walk's claim reads the successor ahead (claim chain L + 2 cycles), the engine is released at hand-over and link walks hand over at once through link image registers; hot at 40,000 headers from 3.150 to 3.600 M/s | `runs/hot_rate.md` |
| Dependent SRAM read latency seen by an engine | 180 ns estimate | 180 ns unloaded, 188.5 ns mean in the uniform full-length run and 195.0 ns in the hot one (5f78406) | `runs/tb_full.md` |
| Pin and bank plan | every port with pin, standard, bank | met: every port checked against the Trellis database, `usb_clk` on the lower left PLL input (P3) | `doc/pins.rst`, `runs/usb_pll.md` |
| Out-of-context timing, every unit at 1.33 times its clock | met on every seed | met except the whole core: ingress `clk_rx` 205.7 to 221.7 MHz of 200 (96c0de8), SRAM `clk_sram` 174.0 to 186.4 of 166 (42e0ebf; 173.8 and 180.7 on seeds 1 and 2 of d3e6900), egress `clk_tx` 207.5 to 218.0 of 200 (4b84c8f), host `clk_usb` 95.8 to 100.1 of 80 (85331fb), engine 80.2 to 84.0 of 66.7 (999db80); `matcher_core` 55.82 and 53.29 MHz of 66.7 on seeds 1 and 2 of 5f78406 (55.73 to 56.04 on 999db80) | `runs/ooc_*.md`, `runs/hot_rate.md` |
| USB pin budget | every pin with at least 0.5 ns setup and hold | met on assumed figures: 1.04 ns worst (read hold), PLL C in zero-delay feedback | `runs/usb_pll.md`, `doc/interface.rst` |
| SRAM pin budget | no bus contention, setup and hold met | met on assumed figures (d3e6900): a dead cycle wherever the bus changes direction leaves a 4.30 ns gap after a write and 6.99 ns after a read at the worst corner (1.01 ns of overlap after a read before); setup and hold at least 1.77 ns; the ZBT model fails either order without the dead cycle | `doc/sram.rst`, `runs/sram_write_turnaround.md` |
| Full place and route, every clock with hold | met on the committed seed and one of three others | met on seeds 1, 3 and 4 of 5f78406 with no hold violation: clk_core 50.11 to 53.15 MHz of 50, clk_rx 153.30 to 170.18 of 150.01, clk_sram 125.34 to 131.46 of 125, clk_tx 171.50 to 199.84 of 150.01, clk_usb 108.28 to 114.34 of 60; seed 2 misses clk_sram (123.27 MHz, -0.112 ns) and meets the other clocks. On all four seeds of d3e6900: clk_core 54.32 to 56.37 MHz of 50, clk_rx 160.33 to 176.68 of 150.01, clk_sram 143.66 to 150.31 of 125, clk_tx 161.76 to 178.83 of 150.01, clk_usb 115.67 to 121.97 of 60. On 1570228 (release 1.0) seeds 1, 2 and 3 met and seed 4 missed clk_tx (144.93 MHz, `runs/pnr_1570228.md`); on 7602049 without the ingress region every seed missed clk_rx (`runs/pnr_7602049.md`) | `runs/pnr_5f78406.md`, `runs/pnr_d3e6900.md` |
| Crossings bounded in the routed delays | one period of the faster clock | met on all four seeds of 5f78406 (clk_sram to clk_core at most 6.41 ns of 8 ns, into clk_rx and clk_tx at most 4.74 ns of 6.67 ns) and all four seeds of d3e6900: every netlist crossing reported, clk_core to clk_sram at most 6.09 ns and clk_sram to clk_core 5.61 ns of 8 ns, into clk_rx and clk_tx at most 5.38 ns of 6.67 ns, unclocked pins at most 3.38 ns of 20 ns | `runs/pnr_d3e6900.md` |
| LUTs and block RAMs | about 45,000 LUTs and 140 block RAMs (estimates) | 54,581 TRELLIS_COMB (47,033 LUT4 and 2,720 CCU2C after synthesis), 30,126 flip-flops, 110 DP16KD, on 5f78406 (53,147 on d3e6900) | `runs/pnr_5f78406.md` |
| `make full` from a clean checkout | reproduces every figure | not run on 5f78406; met on d3e6900 in 2 h 7 min: every route report, the netlist, the bitstream and every full-length statistic equal to the worktree runs to the byte; the models pass; the target exits 2 on the missed target (hot row A5) | `runs/make_full.md` |
| Bitstream | packs | met on 5f78406: seed 1 packed with ecppack (1,478,741 bytes) | `runs/pnr_5f78406.md` |
| Trace read back against the decision log | matches | compared in every CI case, and in the full-length runs from a trigger past header 500,000 (every scenario on 5f78406 and d3e6900) | `runs/tb_full.md` |

## Known issues

Every missed target, failing or skipped test and part not yet built is listed
here with its reason.

1. **Full place and route margins.** On 5f78406 seeds 1, 3 and 4 meet every
   clock with no hold violation, but with small margins: clk_core +0.044 ns
   on seed 4, clk_sram +0.022 ns and clk_rx +0.143 ns on seed 3
   (`runs/pnr_5f78406.md`). Seed 2 misses clk_sram by 0.112 ns on a reset
   path of the SRAM controller, whose RTL did not change, from the
   accepted-write count's reset register to `spare_valid`. The design grew by 1,434 TRELLIS_COMB over d3e6900, the die's
   mean wire demand from 49.1 to 51.5 tracks per tile, and router1 took up to
   62 minutes per seed (34 to 40 on d3e6900). The core's claim look-up has
   16.4 ns of routing in a 19.2 ns path on seed 1. On d3e6900 all four seeds
   met with at least +0.43 ns; on 1570228 seed 4 missed clk_tx by 0.23 ns
   (`runs/pnr_1570228.md`). Closure rests on two placement regions
   (`fpga/regions.py`): without the ingress one, every seed of the 7602049
   netlist missed clk_rx. nextpnr prints no hold slack figure, only hold
   violations, so hold is reported as the count of violations.
2. **Hot scenario at exactly 22 SRAM words per header.** On 5f78406 the hot
   scenario reads 22.00 words per header at 3.600 M/s over 1,000,000 headers
   (`runs/tb_full.md`), which meets review row A5 with no margin: the reads and
   writes that a hot header uses are the 22 words of the row, and only 0.001
   dropped reads per header remain. One dropped read in 200 headers would
   fail the row again. The engines hold back the reads they used to drop
   (24.92 words on d3e6900) on a copy of `use_once` in word 1 and on a
   registered guess of a claimed successor from the sequencer
   (`runs/sram_words_hot.md`). Reading the tail's word 1 for a re-arm, one
   word per hot header, could be taken from the image of the link record
   that moved the tail; this is not built. The guess and the once copy have
   three minor weaknesses that were left as they are (review rows W1 to W3):
   the guess flag of an engine that has not walked yet is unknown in a
   four-state run, a guess refreshed in the cycle it ages out is lost, and a
   use-once entry that misses costs a core cycle, which no rate scenario
   exercises at length. A use-once entry is hit only if it is the first
   match, so in lists with many use-once entries most are missed. The
   comment on `ahead_claimed` in `rtl/core/engine.v` says that the claim shows
   as early as the pointer; the read ahead in fact waits one cycle or more
   after the older walk's next pointer is known. The RTL was left as released.
3. **Core out of context at 55.82 and 53.29 MHz against 66.7 MHz** (seeds 1
   and 2 of 5f78406; 55.73 to 56.04 MHz on 999db80, 55.27 to 56.58 MHz on
   b23085c and f213950, 56.21 MHz in the `make full` of d3e6900). A first
   form of the held-back reads that put the claim compares on the request
   path reached 48.60 MHz and was replaced (`runs/sram_words_hot.md`). The path runs from the walk's control
   or read-kind registers through the query select and the claim compares into
   the registered look-up answer, and five sixths of it is routing; the engine
   alone meets 80.2 to 84.0 MHz (`runs/hot_rate.md`).
4. **Resources against the estimates.** The sequencer takes 14,185 LUT4 and
   carry cells against 3,000 (0cb632d, `runs/hot_slowdown.md`), and each engine
   2,727 against 2,600 but with no block RAM (999db80); the SRAM crossing FIFOs
   sit in the SRAM controller, 22 block RAMs against 2 since the engine
   response FIFOs moved into flip-flops, and the controller takes 3,794
   TRELLIS_COMB against 2,000 LUTs (d3e6900, `runs/ooc_sram.md`). The design is
   neither padded nor cut to the estimates.
5. **SRAM dead cycles cost the hot rate.** Since d3e6900 the pins carry a dead
   cycle wherever the bus changes direction. Strict alternation of reads and
   writes would now give 62.5 M words/s, below the 70 M words/s need, while
   the worst header of the bridge sizing takes 28 of the 125 M cycles per
   second at 3.5 M headers/s, 98 M in all (`doc/sram.rst` section 4.1). The
   write queue holds a lone write for up to 15 cycles so that writes go in
   runs; hot paid 2.68 dead cycles per header on d3e6900, its mean read
   latency rose from 193.5 to 198.1 ns and its rate fell from 3.600 to
   3.532 M/s (`runs/sram_write_turnaround.md`). With the reads held back on
   5f78406 hot pays 2.47 dead cycles per header at 195.0 ns and runs at its
   offer of 3.600 M/s, and `hot_short` at 3.596 M/s. The lone-write wait of 15
   cycles was set from hot's mean write spacing of about 12 cycles and not
   varied. The comment on the turnaround flag in `rtl/sram/sram_pins.v` names
   `tag1_read` for the read on the pins, which a core reset clears while the
   read still runs; the unit testbench's assertion keeps its own flag.
6. **Pin budgets rest on assumed figures.** The USB budget (1.04 ns worst) and
   the SRAM budget take board, input buffer, PLL and clock tree figures that
   nextpnr does not model. Loss of lock of PLL C is not simulated, because the
   PLL model keeps running without its reference.
7. **Event resend limits.** A joint core and tx reset request is checked by the
   reset controller testbench only. Only the egress unit testbench crosses the
   2^16 event number wrap (72,000 events, damaged frames on both sides of it);
   no top-level run does, and the top-level far end does not run at the 1 us, 2 us and 10 us
   acknowledgement limits. After a tx reset up to 11 events that the far end
   already took are sent again. The message model checks the ingress and egress
   faults in separate scopes.
8. **Egress forwarded clock is edge-aligned.** The far end centres its sampling
   point in training. A 90 degree PLL phase on a second edge clock is not built.
9. **Full-length runs use a word-level link.** They exercise no lane skew,
   jitter, delay tap or clock phase, which only the bit-level CI cases do. The
   burst scenario offers exactly 3.5 M/s on average, so its condition sits at
   the edge of the measurement.
10. **Claims coverage and early reads.** Row C1's uncovered re-arm cannot occur
    at the top level, because at most 16 records count against an item and the
    log holds 16; `claim_rearm_log_full` reaches that limit
    (`runs/claims_cases.md`). The wait on two claims and the push-out of a
    committed claim are seen through an uncommitted probe only, and each claim
    case checks one edit placement with its trace trigger. Word 0 after a miss
    is gated by one look-up answer, and the use-once hit test uses an answer one
    cycle older than the compare, so an older walk that moves onto the same
    entry in that cycle is left to the sequencer's repair (`doc/engine.rst`
    section 7). The request valid depends on the compare, a path that ends at
    the SRAM request FIFO 15 LUT levels deep (`runs/synth_depth.md`). A
    separate review of the reads ahead (review row H1) found one fault, fixed in
    0b9c948 and caught by `claim_ahead_stale`, and saw more sequencer repairs
    than on d07583f on its own generated cases that remove front entries while
    walks are held at dispatch (292 against 239 resumes and repeats over 20
    paired runs), with no fault behind them that it could find
    (`runs/hot_rate.md`). Two walks waiting on one entry both read ahead.
11. **Testbench limits** (`doc/testbench.rst` section 7): the CI cases compare
    the trace for the first 7,680 records, the planted stale check of
    `run.sh plant` is no longer caught by r1_eight, whose walks skip rather
    than go stale since claims, and is caught by claim_hot_head
    (`runs/tb_plant.md`), `NEXT` pointers come from the SRAM
    model by backdoor, CI uses a transport-delay model of DELAYF, the egress
    receiver does not sweep its sampling point, every case but `fourstate`
    relies on unwritten tables reading 0, and the testbench hangs on a core
    reset that comes after the host script has ended. Each trace status read
    holds up the host script for about 1.7 us, now every 200 us.
    `claim_hot_backlog` pauses the host for 25 us: at 30 us the engines of
    5f78406 ran its 128-entry pool dry (the model stopped on a re-arm of an
    entry still on the list, `runs/sram_words_hot.md`), as 37 us did on an
    earlier engine. At 30 us it passed with the parser's earlier alternation
    too, so it no longer tells the edit precedence apart (it failed without it
    on the earlier engine); that was not run again at 25 us. The core unit testbench checks results
    without the cases' pass conditions (`--no-conditions`), so an engine fault
    that only adds sequencer repairs passes there and shows only in the printed
    resume and repeat counts and in the top-level rate conditions.
12. **Protocol model scope.** One handler, at most five entries, two engines and
    up to four items in flight. Entries moving between handlers, appends with
    new contents, handler writes, the binding read, two claims on one entry and
    the eight-entry window of committed claims are not modelled. Rules 3, 4, 6,
    8 (partly), 10 and 13 of `doc/sequencer.rst` are the RTL's own conservative
    decisions and are not model-checked. The parser's edit precedence and the
    sequencer's drain after a withdrawn claim delay dispatch only and are not
    modelled; the drain covers one handler at a time.
13. **Only the crossing memories are placed by region.** The release flow binds
    the block RAMs of the egress event memory and the ingress header memory
    (`fpga/regions.py`, `doc/floorplan.rst` section 5.2) and leaves every other
    cell free. The unit floorplan (`fpga/floorplan.py`) lowered the wire demand
    peak but cost the core clock in two placement runs, and its regions were
    sized for engines a third the size they have now (`runs/pnr_bbf8714.md`).
    The SRAM controller's proposed regions (`doc/sram.rst` section 4.4) are not
    applied.
14. **Host bridge.** Responses run at 30 MB/s (one byte every two USB clocks).
    Register accesses carry no tag, so a target that answers after its time-out
    can hand its word to the next read of that target. Because edits go ahead of
    waiting headers, a host that sent re-arms near the USB limit (about 12 M/s)
    would leave the parser too few cycles for 3.5 M headers/s, since an edit
    takes three to four core cycles and a header five to six; the rate scenarios
    send about 3.5 M re-arms/s at most.
15. **Primitive models.** The IDDRX2F, ODDRX2F, ALIGNWD and DELAYF behaviour
    follows the vendor's simulation models (`doc/wrappers.rst` section 7.1);
    ALIGNWD moves one bit per edge. The device itself is not measured, and the
    vendor DELAYF's late direction latch is not modelled.
16. **Not started:** the counter-threshold triggered completion of the later
    phase.
