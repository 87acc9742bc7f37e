# Hot scenario rate: reads ahead, early release, link image registers

## Cause

On d07583f the hot scenario ran at 3.15 M headers/s against its 3.6 M/s offer.
Counters added to a copy of the core unit testbench (not committed) split the
engine cycles of a 6,000-header hot case (`python3 -m model.gen hot --headers
6000 --seed 34`, `+latency_min=9 +latency_span=1`) by engine state. Per header,
an engine spent about 85 cycles waiting for its own reads, 13 on the link walk
of the re-arm (its two reads had to return before the engine was free), 12.6 in
IDLE holding its result while the binding word was read, and 8.4 waiting for an
older walk's claim. Eight engines at 50 MHz give 114 engine cycles per header at
3.5 M headers/s, and the engines were busy 7.6 of 8.

## Fix

Three changes to `rtl/core/engine.v` (engine datasheet, sections 3 to 4):

1. A walk waiting for an older walk's pending entry reads word 1 of that
   entry's successor as soon as the older walk has read the pointer, and word 0
   once the older walk holds a use-once hit there. The skip that follows the
   claim takes both reads over. The claim chain steps at L + 2 cycles instead of
   L + 5.
2. The engine takes its next walk at hand-over. The binding word is written to
   the result registers when it arrives.
3. A link walk sends its reads into link image registers and hands over at once.

The order of the steps below was decided by the measurements. Reads ahead alone
added 1.6%. Releasing the engine early, which cost the hot scenario 5% when it
was tried without reads ahead (engine rate run record), now added 6.4%. The link
walk then held an engine for its two reads, and removing that added 5.3%. A
first version of step 3 sent the link reads only into empty result registers.
It moved the wait from the reads to the result registers (8.2 cycles per link
walk) and was replaced by the link image registers. A version that exported the
next pointer only once the older walk held its hit read less ahead but let the
claim reach the table first, so almost no read ahead was taken over (3.19 M/s
on the unit case). An engine choice that preferred engines with empty result
registers changed nothing (3.424 against 3.426 M/s on the unit case) and was
left out.

## Runs

`TB_FULL_HEADERS=40000 TB_FULL_SCENARIOS="uniform hot" TB_JOBS=2 bash
tb/top/run.sh full`, window figures from `stats.txt`. The first row is d07583f
run again on this machine. The middle rows are working states of the change,
not committed; 999db80 is the committed change before the fix of the
review's fault (0b9c948), which the full-length runs use.

| Scenario | RTL | Rate (M/s) | SRAM words/header | Engines busy | Stall, engine | Stall, slots |
|---|---|---|---|---|---|---|
| hot | d07583f | 3.150 | 24.02 | 7.60 | 0.367 | 0.003 |
| hot | reads ahead (word 0 on next pointer) | 3.199 | 25.27 | 7.61 | 0.357 | 0.003 |
| hot | and early release | 3.405 | 25.42 | 7.49 | 0.227 | not kept |
| hot | and link image registers | 3.585 | 25.32 | 7.35 | 0.076 | 0.207 |
| hot | 999db80 (word 0 ahead on the claim) | 3.600 | 24.55 | 6.96 | 0.022 | 0.025 |
| uniform | d07583f | 3.589 | 18.94 | 6.67 | 0.265 | 0.264 |
| uniform | and early release | 3.598 | 18.94 | 6.04 | 0.152 | not kept |
| uniform | and link image registers | 3.598 | 18.94 | 5.95 | 0.146 | 0.285 |
| uniform | 999db80 | 3.598 | 18.94 | 5.96 | 0.148 | 0.287 |

The checker lines of 999db80:

    uniform  PASS window_rate_per_s 3598320, needs >= 3.5e+06
    hot      PASS window_rate_per_s 3600004, needs >= 3.5e+06
    hot      FAIL window_sram_words_per_header 1 difference

Every class of the checker but row A5 passed in both scenarios, with no resume
and no repeat on hot. `hot_short`, the CI case that asserts the rate, now passes
at 3.601 M/s (`bash tb/top/run.sh tests/cases/hot_short` on 999db80) and is
taken out of `tests/misses.txt`.

On the unit case the rate went from 2.916 (d07583f) to 2.957 (reads ahead),
3.217 (early release), 3.374 (first link version) and 3.426 M headers/s
(999db80). It is lower than at the top level because the core testbench feeds
headers without the link's pacing.

## Core unit testbench

`bash tb/unit/core/run.sh` passes on 0b9c948 with 104 cases and 6 skipped
(d07583f: 102, without `claim_ahead_stale`). The resume and repeat counts match
d07583f on every case but these:

| Case, seed | d07583f | 0b9c948 |
|---|---|---|
| b2_reuse 1 | 1/1 | 0/2 |
| burst_pacing 1, 2 | 0/53, 0/55 | 0/56, 0/57 |
| claim_hot_repair 1, 2 | 0/7, 0/8 | 1/6, 1/6 |
| errors 1, 2 | 0/3, 0/3 | 0/2, 0/2 |
| ppm 1, 2 | 0/5, 0/4 | 0/4, 0/3 |
| reset_tx 1, 2 | 0/4, 0/6 | 0/6, 0/5 |

Figures are resumes/repeats. `claim_hot_repair` repairs by design, and the
other cases repeat walks around edits and resets. A first version of the
take-over let the skipping walk use word 0 on the first look-up answer after
the skip. On `claim_hot_head` two walks that skipped the same claim in the same
cycle both took their reads over, both compared the next entry and the
sequencer repaired 3 to 4 walks per seed, where d07583f repairs none. The
look-up after a take-over now waits one cycle, as after a skip at a hit, and
the case again runs with no repair.

A separate review of the change (design review, row H1) found that 999db80
could use a word 0 read ahead for one entry as word 0 of another, after a take-over
without word 0 and a later wait behind a repaired walk whose claim is never
filed. The review's case, now `claim_ahead_stale` (`python3 -m
model.claim_cases claim_ahead_stale`), stops the core testbench on 999db80,
seed 2:

    %Fatal: tb_core.sv:466: ... engine 1: response to 0003c used as word 0 of 00017

0b9c948 keeps a taken-over word 0 only while one is on its way and ends it at
the first answer, and the case passes on both seeds. The review saw the fault
in 9 of 480 runs of its generated cases and did not show a wrong result; the
sequencer's stale check repaired the one it examined. It also saw more repairs
than d07583f on cases that remove front entries while walks are held at
dispatch (292 against 239 resumes and repeats over 20 paired runs), without a
fault behind them that it could find.

The planted faults of `bash tb/unit/core/run.sh plant`, with one added for the
link image registers (a link walk that files its tail word as the edited
entry's), were all caught on 67caa79, whose engine is that of 999db80.

## Out of context

`SEED=<n> OOC_OUT=build/ooc_s<n> bash fpga/ooc/core.sh engine matcher_core` on
999db80, seeds 1 and 2, clk_core constrained at 66.7 MHz:

    engine       LUT4   2727  FF    837  DP16KD   0  clk_core 80.20 MHz (target 66.70)
    engine       LUT4   2727  FF    837  DP16KD   0  clk_core 84.00 MHz (target 66.70)
    matcher_core LUT4  42267  FF  18737  DP16KD  32  clk_core 55.73 MHz (target 66.70)
    matcher_core LUT4  42267  FF  18737  DP16KD  32  clk_core 56.04 MHz (target 66.70)

The core's critical path is the claim look-up of before (`look_claimed` through
`word1_arrive`, the query select and the committed-claim compares into
`look_next`), at about the figures of b23085c (55.78 to 56.58 MHz). The paths
that the change adds are not among the reported ones. The engine grew by 394
LUT4 against f213950 (2,333). These runs were not repeated on 0b9c948, whose
engine differs only in the update of one flag.

## Not covered

SRAM words per header on hot stay above row A5 (24.55 against 22); the wasted
reads are listed in the engine datasheet, section 7. The full-length runs, the
full route and the out-of-context timing of this change have their own records.
