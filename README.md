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

Release 1.2 (commit 5f78406) is the last declared release. The head carries
the release candidate for 2.0, whose RTL and flow are those of 73fd526: the
trigger and the other changes of 30e2196, a host decoder that starts no command
while the parser holds an edit without a sequence number, reset gates that take
every domain reset on its own clock's edges with power-on as the only
asynchronous source, crossing ends reset in four phases, the lock loss of PLL C
held on the core clock, and `make seeds` that fails with a failed seed, on the
pins and regions of 5f78406. On the RTL of 818ba17, which differs only where a
reset acts, every rate scenario of 1,000,000 headers runs at or above 3.5 M
headers/s with every result equal to the model, hot at 3.600 M/s and 21.00
SRAM words per header (`runs/tb_full.md`). Coverage (818ba17), the four-state
and netlist runs (73fd526), the netlist reset check, the planted faults and CI
pass. Seeds 1 and 2 of 73fd526 meet every clock with no hold violation, seeds 3
and 4 miss clk_rx by 0.145 and 0.293 ns, crossings are bounded on all four and
the bitstream packs (`runs/pnr_73fd526.md`, known issue 1). `make full` was not
run as one target on a clean checkout, so 2.0 is not declared (known issue
16). The earlier candidate 30e2196 met every clock on all four seeds.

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
| model-tests | `pytest -m "not slow" tests` | model, checker, pin plan, timing, crossing and reset checkers, `make seeds` failing with a failed seed |
| unit | `scripts/run_units.sh` | every unit testbench in `tb/unit/*/run.sh` |
| sim | `tb/top/run.sh ci` | top-level testbench on the CI cases, each checked against the model; a pass condition listed in `tests/misses.txt` is printed as MISS with its reason and does not fail the stage |
| synth, pack | `fpga/synth.sh`, `fpga/pnr.sh pack` | whole design through `synth_ecp5` and the nextpnr packer |
| resets | `scripts/check_resets.py` | asynchronous reset sources of every same-clock register pair in the synthesized netlist; a finding not in `fpga/reset_safe.txt` fails |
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
those of 73fd526, the release 2.0 candidate, apart from comments and unused-wire
declarations changed in 6ad30b0 (same cells and cell parameters after
synthesis); figures of 818ba17 and 30e2196
and of releases 1.2 (5f78406) and 1.1 (d3e6900) are given where the candidate
was not measured.

| Item | Target | Status | Source |
|---|---|---|---|
| Specification, interface, design review, bridge sizing | all figures that verification needs | written; review rows A1 to A10, B1 to B5, M1 to M6, C1 to C6 (claims), E1 to E7 (event resend), H1 (reads ahead), G1 to G9 (gaps found in the built design), W1 to W3 (held-back reads, minor, not changed) T1 to T7 (counter threshold trigger: word 2 of the trigger event and the retry statistic, both major, and five document gaps, all fixed) and R1 to R7 (reset crossings: a lost rx clock or a short lock loss of PLL C tearing state, the untimed clear through reset pins, and a core request one clock behind a tx request, all major, and three minor) with their covering cases; rows A6, A8 and A10 closed on the full-length runs of 5f78406, E4 run at the top level by `reset_core_tx`, W2 open; row C1 reached at its limit (`runs/claims_cases.md`), parts of E7 open | `doc/` |
| Bit-exact model, generator, checker | 1,000,000 headers in one run | met: four scenarios of 1,000,000 headers checked end to end in every class on 0b9c948 | `runs/tb_full.md` |
| Model and flow tests | written from the specification | 328 passed, 1 deselected, in the clean-clone CI runs of 818ba17 and 01bd861 | `runs/ci.md` |
| Protocol models | each under five minutes, planted faults fail | met on c7992c7: messages 6.6 M states in 84 s, egress scope 6.4 M in 61 s, trigger scope 10.0 M in 114 s, commit with claims 15.6 M in 94 s (four threads, machine loaded); all 30 planted faults caught, the three of the trigger among them. The parser's edit precedence and the sequencer's drain after a withdrawn claim delay dispatch only and are not modelled | `runs/murphi.md` |
| Top-level testbench, CI cases | agree with the model on every CI case | met: 63 passed, 0 failed, no listed miss, in the clean-clone CI runs of 818ba17 and 01bd861 (`sync_after_held_rearm` added: a header released 0 to 1 us after a SYNC answer must hit the entry that a held re-arm before the SYNC linked; it fails on de7c3df, 8 of 8 headers bound to the no-match handler); 62 passed on e4677e0 and 4e993fc | `runs/ci.md`, `runs/sync_after_held_rearm.md` |
| Claims (specification, section 7.8) | hot list walks stop chasing one another | met: the hot scenario runs 1,000,000 headers with no resume and no repeat (0b9c948); uncovered skips, two claims on one entry and a committed claim pushed out of the window are reached by CI cases | `runs/tb_full.md`, `runs/claims_cases.md` |
| Hot-scenario slowdown after the first repair | rate holds over the whole run | fixed: a late re-arm backlog and a repeat that withdrew a claim chained repairs (0.66 M/s); the parser now takes edits ahead of waiting headers and the sequencer drains a handler after a withdrawn claim; `claim_hot_repair` and `claim_hot_backlog` in CI | `runs/hot_slowdown.md` |
| Event frame resend on the egress link | no matched completion lost or reordered | met in the message model (egress scope), `egress_damage`, `murphi_event_last_damaged`, the three reset cases of review rows E1 to E4 and the egress unit testbench | `runs/murphi.md`, `runs/egress_resend_fix.md` |
| CI planted faults | three caught, one in the flow | met in the clean-clone CI run of 818ba17: F002, F003 (LPF), F005, F006, F008 (trigger logic, binding unit testbench) and F010 caught; F001, F004, F007 and F009 listed as equivalent, F009 by reasoning only | `tests/mutations.tsv`, `runs/ci.md` |
| Line coverage of the top-level testbench | 90% | met: 97.6% (3,160 of 3,238 lines) on the RTL of 818ba17, 97.6% (3,138 of 3,214) on 30e2196 | `runs/tb_coverage.md` |
| Four-state run after reset (Icarus) | no unknown control output | met on the RTL of 73fd526 and 818ba17 (checker 8 of 8) and on 30e2196 | `runs/tb_fourstate.md` |
| Netlist smoke run | passes | met on the netlists of 73fd526 (MD5 48195a5a...), 818ba17 and 30e2196 (Verilator), checker 8 of 8 | `runs/tb_netlist.md` |
| Sustained rate, full length (1,000,000 headers) | 3.5 M headers/s in every scenario | met in every scenario on the RTL of 818ba17: uniform 3.599 M/s, burst 3.500 M/s (its offer), fullqueue 3.600 M/s (5,993 retries in order), hot 3.600 M/s with no resume or repeat, trigger 3.600 M/s with 2,873 firings; every completion, trigger event, counter, buffer, handler row, next pointer and the deep trace agree with the model; 73fd526 changes nothing that acts without a reset and was not run at full length; the same on 30e2196 | `runs/tb_full.md` |
| SRAM words per header (review row A5) | at most 22 | met on the RTL of 818ba17: 21.00 for hot (no dropped read), 18.74 to 18.76 for uniform, burst, fullqueue and trigger, as on 30e2196; 22.00 for hot on 5f78406 | `runs/tb_full.md` |
| Engine walk | an entry per dependent read | met: word 1 of each entry is read first and the next entry's word 1 leaves at its arrival, so an entry costs L = 9 core cycles, not L + 1; since 5f78406 a use-once entry that misses costs L + 1 (review row W3) | `runs/engine_rate.md` |
| Engine occupancy on the hot scenario | 3.6 M/s offered hot traffic sustained | met: a walk waiting for an older walk's claim reads the successor ahead (claim chain L + 2 cycles), the engine is released at hand-over and link walks hand over at once through link image registers; hot at 40,000 headers from 3.150 to 3.600 M/s | `runs/hot_rate.md` |
| Dependent SRAM read latency seen by an engine | 180 ns estimate | 180 ns unloaded, 188.5 ns mean in the uniform full-length run and 195.0 ns in the hot one (5f78406) | `runs/tb_full.md` |
| Pin and bank plan | every port with pin, standard, bank | met: every port checked against the Trellis database, `usb_clk` on the lower left PLL input (P3) | `doc/pins.rst`, `runs/usb_pll.md` |
| Out-of-context timing, every unit at 1.33 times its clock | met on every seed | met except the whole core: on 73fd526 (seed 1) ingress `rx_clk_p` 209.82 MHz of 200, egress `clk_tx` 203.00 of 200, host `clk_usb` 98.85 of 80 and `clk_core` 85.38 of 66.7, SRAM `clk_sram` 179.47 of 166; on 818ba17 binding 100.42 to 103.72 MHz of 66.7 on seeds 1 to 3 (`runs/ooc_818ba17.md`); event-queue engine 76.8 (30e2196), engine 80.2 to 84.0 of 66.7 (999db80); `matcher_core` 55.82 and 53.29 MHz of 66.7 on seeds 1 and 2 of 5f78406, 55.27 and 54.12 with the tail image registers on 49e346d (`runs/sram_words_hot.md`); `make ooc` reports it as a listed miss and fails | `runs/ooc_*.md`, `runs/ooc_stage.md` |
| USB pin budget | every pin with at least 0.5 ns setup and hold | met on assumed figures: 1.04 ns worst (read hold), PLL C in zero-delay feedback | `runs/usb_pll.md`, `doc/interface.rst` |
| SRAM pin budget | no bus contention, setup and hold met | met on assumed figures (d3e6900): a dead cycle wherever the bus changes direction leaves a 4.30 ns gap after a write and 6.99 ns after a read at the worst corner (1.01 ns of overlap after a read before); setup and hold at least 1.77 ns; the ZBT model fails either order without the dead cycle | `doc/sram.rst`, `runs/sram_write_turnaround.md` |
| Full place and route, every clock with hold | met on the committed seed and one of three others | met on seeds 1 and 2 of 73fd526 with no hold violation: clk_core 51.94 and 54.15 MHz of 50, clk_rx 151.61 and 153.05 of 150.01, clk_sram 144.22 and 160.23 of 125, clk_tx 175.28 and 152.39 of 150.01, clk_usb 111.30 and 109.06 of 60; seeds 3 and 4 miss clk_rx (146.82 and 143.70 MHz) on the CRC count's reset data term (known issue 1). On 818ba17 seeds 1 and 3 missed clk_rx and seed 3 clk_core, fixed in 73fd526; on 30e2196 all four seeds met; on 5f78406 seed 2 missed clk_sram | `runs/pnr_73fd526.md`, `runs/pnr_30e2196.md` |
| Crossings bounded in the routed delays | one period of the faster clock | met on all four seeds of 73fd526: every netlist crossing reported, clk_core to clk_sram at most 4.91 ns and clk_sram to clk_core 2.92 ns of 8 ns, into clk_rx and clk_tx at most 4.91 ns of 6.67 ns; also met on all four seeds of 30e2196 and 5f78406 | `runs/pnr_73fd526.md` |
| Reset of one domain in mid-traffic | no register that a reset keeps can disagree with the registers that feed it | met on the netlist of 818ba17: every domain reset, derived reset and crossing end takes its request on its own clock edges, the crossing ends reset in four phases, and the netlist reset check finds power-on as the only asynchronous source (1,963,131 findings, all power-on); on de7c3df it found 14,262 unlisted pairs from 13 sources. Kept registers take their resets as data terms, found by reading the RTL (known issue 19) | `runs/reset_check.md`, `doc/clocks.rst` sections 2 and 5 |
| LUTs and block RAMs | about 45,000 LUTs and 140 block RAMs (estimates) | 54,914 TRELLIS_COMB, 30,534 flip-flops, 110 DP16KD on seed 1 of 73fd526 (54,621 TRELLIS_COMB on 30e2196) | `runs/pnr_73fd526.md` |
| `make full` from a clean checkout | reproduces every figure | not run as one target on 73fd526, 30e2196 or 5f78406; the figures of 818ba17 and 73fd526 come from its stages run side by side in clean clones (synth, resets, seeds, bitstream, full-length, out-of-context units); met on d3e6900 in 2 h 7 min | `runs/make_full.md` |
| Bitstream | packs | met on 73fd526: seed 1 packed with ecppack (1,482,589 bytes) | `runs/pnr_73fd526.md` |
| Trace read back against the decision log | matches | compared in every CI case, with trigger records where the trigger fires, and in the full-length runs from a trigger past header 500,000 (every scenario on 30e2196, 5f78406 and d3e6900) | `runs/tb_full.md` |
| Counter threshold trigger (later phase) | counter unit grows by at most a tenth, closed again on the same pins and floorplan | built on 30e2196 and checked against the model in seven CI cases, the trigger full-length scenario, the binding and event-queue unit testbenches and the trigger scope of the message model; the counter unit takes 681 TRELLIS_COMB and 814 flip-flops against 629 and 755 (bars 691 and 830) with no added block RAM on seeds 1 to 3 of 818ba17 (677 on 30e2196, `runs/ooc_818ba17.md`); `fpga/pins.lpf` and `fpga/regions.py` are those of 5f78406 byte for byte; place and route in the row above; release 2.0 not declared (known issue 16) | `runs/ooc_binding.md`, `doc/binding.rst` |

## Known issues

Every missed target, failing or skipped test and part not yet built is listed
here with its reason.

1. **Full place and route margins.** On 73fd526 seeds 1 and 2 meet every
   clock with no hold violation, clk_rx by only +0.070 and +0.132 ns, and
   seeds 3 and 4 miss clk_rx by 0.145 and 0.293 ns (`runs/pnr_73fd526.md`).
   The misses run from `link_rst` beside the rx pins through the reset data
   term of the CRC error count's increment to its carry chain beside the core.
   Stepping the CRC, frame and sequence error counts from registers, as the
   retrain count already is, is the fix; it was not routed. On 30e2196 all
   four seeds met (clk_core +0.033 ns on seed 3, on the claim look-up path of
   known issue 3). Router1 took 3,038 to 3,792 s per seed on a loaded
   machine. Closure rests on two placement regions (`fpga/regions.py`):
   without the ingress one, every seed of the 7602049 netlist missed clk_rx.
   nextpnr prints no hold slack figure, only hold violations, so hold is
   reported as the count of violations.
2. **Hot scenario one word under row A5.** On the RTL of 30e2196 the hot
   scenario reads 21.00 SRAM words per header at 3.600 M/s over 1,000,000
   headers (`runs/tb_full.md`), against 22.00 on 5f78406. A re-arm whose tail
   was linked by one of the sequencer's two newest link records takes the
   tail's word 1 from that record's image instead of reading it. Traffic that
   re-arms on several lists in turn finds its tail among the two records only
   sometimes, and uniform, spread over 512 lists, saves almost nothing. The
   image rule is reasoned and tested (`tail_image_stale` in the core unit
   testbench, which fails when any one of its guards is removed) but not
   model-checked; that case is not in the top-level CI list. The guess and the
   once copy keep three minor weaknesses (review rows W1 to W3): the guess
   flag of an engine that has not walked yet is unknown in a four-state run, a
   guess refreshed in the cycle it ages out is lost, and a use-once entry that
   misses costs a core cycle, which no rate scenario exercises at length. Row
   A5's fix column still counts a re-arm as 4 words.
3. **Core out of context at 55.82 and 53.29 MHz against 66.7 MHz** (seeds 1
   and 2 of 5f78406; 55.27 and 54.12 MHz with the tail image registers on 49e346d;
   55.73 to 56.04 MHz on 999db80, 56.21 MHz in the `make full` of d3e6900).
   The worst path runs from the engine's walk state through the query select
   and the claim compares into the registered look-up answer, and five sixths
   of it is routing; the engine alone meets 80.2 to 84.0 MHz
   (`runs/hot_rate.md`). Further forms of the look-up path were tried out of
   context on a side branch without reaching 66.7 MHz; they are neither
   merged nor recorded yet. `make ooc` and the ooc stage of `make full` now print the
   miss with its reason from `fpga/ooc/misses.txt` and exit non-zero
   (`runs/ooc_stage.md`). On the full device the core meets 50 MHz (known
   issue 1).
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
   varied.
6. **Pin budgets rest on assumed figures.** The USB budget (1.04 ns worst) and
   the SRAM budget take board, input buffer, PLL and clock tree figures that
   nextpnr does not model. Loss of lock of PLL C is not simulated, because the
   PLL model keeps running without its reference.
7. **Event resend limits.** A joint core and tx reset request is run at the top
   level by `reset_core_tx` (one `RESET` write in mid-traffic); requests that
   arrive while the other reset is held are checked by the reset controller
   testbench only. Only the egress unit testbench crosses the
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
    relies on unwritten tables reading 0. A core reset after the host script
    has ended now starts the second phase (`reset_core_after_script`), and a
    script that ends before its last phase fails the run at once; a core reset
    written by the host script itself is not supported. `reset_core_after_script`
    is a hand copy of `reset_core`'s files and does not follow a regenerated
    `reset_core`. `run.sh selftest` fails 12 of its 48 cases on the reference top
    (rate conditions, run time-outs and trace classes), on 482bed8 as on the
    head, and that was not investigated. The first-access table of
    `doc/testbench.rst` section 3.4 is out of date for `reset_tx_long` (no
    request waiting, 400 ns, against the table's 60 ns) and `reset_rx`
    (76.7 us). `tests/cases/regenerate.sh --check` fails on the claim cases,
    which have no generator line; `cases.py --check` and `claims.sh --check`
    cover them. Each trace status read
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
    modelled; the drain covers one handler at a time. The trigger is checked
    in a scope of its own (`runs/murphi.md`) with one link fault per run, any
    commit free to fire, at most one firing, no threshold compare and no core
    reset; two faults did not finish in five minutes.
13. **Only the crossing memories are placed by region.** The release flow binds
    the block RAMs of the egress event memory and the ingress header memory
    (`fpga/regions.py`, `doc/floorplan.rst` section 5.2) and leaves every other
    cell free. The unit floorplan (`fpga/floorplan.py`) lowered the wire demand
    peak but cost the core clock in two placement runs, and its regions were
    sized for engines a third the size they have now (`runs/pnr_bbf8714.md`).
    The SRAM controller's proposed regions (`doc/sram.rst` section 4.4) are not
    applied.
14. **Host bridge.** Responses run at 30 MB/s (one byte every two USB clocks).
    Register accesses still carry no tag: a read withdrawn at its time-out
    makes its target owe an answer, and further reads of that target are held
    in the register block until the late answer has come and been dropped. A
    target that never answers therefore gives the time-out error on every later
    read until a core reset. The parser gives a waiting header the next slot
    after an edit that went ahead of it unless headers run ahead of one per 13
    core clocks, so headers keep at least 3.85 M/s under the worst edit stream
    of the USB bridge (8.33 M edits/s at the decoder) and `edit_usb_limit` runs
    at 3.594 M/s (3.325 on 482bed8, `runs/edit_precedence.md`). With ten
    entries per walk the sequencer, not the parser, limits that case below
    3.5 M/s.
15. **Primitive models.** The IDDRX2F, ODDRX2F, ALIGNWD and DELAYF behaviour
    follows the vendor's simulation models (`doc/wrappers.rst` section 7.1);
    ALIGNWD moves one bit per edge. The device itself is not measured, and the
    vendor DELAYF's late direction latch is not modelled.
16. **Counter threshold trigger and release 2.0.** The trigger of the later
    phase is built (specification, section 5.4) with one trigger, because the
    counter unit may grow by a tenth at most: it grows by 48 TRELLIS_COMB and 59
    flip-flops on seeds 1 to 3, 14 TRELLIS_COMB under the bar, and equivalent
    forms of the RTL moved the count by up to 20 (`runs/ooc_binding.md`). The
    compare is equality after a header's increment, so a threshold already
    passed fires only after a wrap, and `TRIGGER` reads back only its armed
    bit. The order of a trigger write against headers in flight is free, and
    the checker places it from the run's events within its bounds. The
    trigger full-length scenario never stalls the trigger queue and has no
    reset, `trigger_reset_core` reaches the binding unit's register port 800 ns
    after the release rather than in its first cycle, and the timing of
    `trigger_arm_in_flight` was tuned to one RTL, so a timing change can move it
    to its other legal outcome without notice. The core unit testbench skips the
    trigger cases. `make full` was not run as one target on the release
    candidate, and seeds 3 and 4 miss clk_rx (known issue 1), so release 2.0
    is not declared.
17. **SRAM reset tree.** Out of context, the resets of the controller's local
    copies come from `rst_sram` and `rst_core` inputs, so the path from the
    design's reset flop to the copies was timed only in the full-device routes.
    On 30e2196 Yosys merged the reset synchronizers of the 20 crossing FIFOs
    into one per domain (476 and 492 sinks), and the pin-register copy drove
    286 sinks; the four-phase crossing ends of 818ba17 were not counted
    again. The response fanout's data registers have no reset and start
    unknown in a four-state run; the four-state case passes
    (`runs/sram_reset_fanout.md`).
18. **CI time.** A clean CI run took 6 min 48 s for 4e993fc with little else
    running, 19 min for e4677e0 beside four routes, 16 min 50 s for 818ba17
    beside four routes and the full-length runs, and 12 min 23 s for 01bd861
    alone, near the 20 minutes
    aimed at, because the binding and event-queue unit testbenches grew to
    about 3.5 minutes each and the CI cases to 63.
19. **Reset crossings.** Every reset is taken on its own clock's edges except
    power-on, and the netlist reset check passes (`runs/reset_check.md`), but
    a reset taken on an edge still clears its flops through their reset pins,
    a path that nextpnr does not time. The registers that a domain reset keeps
    take it as a data term in their loads (clock and reset plan, section
    2.1); they were found by reading the RTL, and no check shows that list
    complete (review row R3). The watchdog still raises the PHY's divider and
    gearbox resets two core clocks before it stops the edge clock, so they
    assert while `clk_rx` runs; only training and deframer logic, which
    `link_rst` clears, sees a torn gearbox output. While the rx clock is
    stopped, a core reset leaves the ingress bridge's core end masked until
    the clock returns, and the core copies of the link error counts can read 0
    or be torn for a clock before they clear. The response crossing's core end
    clears only when `clk_usb` runs again; the decoder drops responses
    meanwhile. `rst_usb | usb_held` is an OR in front of a synchronizer, so a
    glitch can only shorten a reset round. A core reset loses the commands
    written into the command crossing until its usb end clears, a few clocks
    after the core end masks, as interface section 5.1 allows; the top-level
    host waits for that end before it queues its next command. Lock loss of
    PLL C is not simulated at the top level (known issue 6); the host unit
    testbench drives the usb hold directly. No ECO or metal-change scripts
    exist for this FPGA flow, so none are kept.