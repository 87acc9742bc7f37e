# Hot scenario SRAM words per header

Review row A5 allows 22 SRAM words per header: 16 entry words, the binding
word, the unlink write and the four words of a re-arm. On d3e6900 the hot
scenario read 24.92, and 2.90 of them were reads whose data the engines
dropped. Commit 5f78406 holds back those reads and brings hot to 22.00 at
3.600 M headers/s.

## Cause and fix

The engines read ahead of what they know, and three kinds of read were dropped
on every hot header:

| Dropped read (d3e6900, hot) | Words per header | Held back by |
|---|---|---|
| early word 1 of the entry after a use-once hit | 1.00 | once copy in word 1 bit 34: no early read behind a use-once entry, which leaves in the cycle of a miss instead |
| early word 1 of a pool entry that the walk then skips | 1.00 | the sequencer's registered guess `next_claimed`: the entry whose word 1 comes next is the predecessor of a live or committed claim |
| word 1 or word 0 read ahead of a wait that ended without a skip | 0.92 | word 1 ahead waits until the older walk claims the entry |

The reads that a hot header uses come to exactly 22 words, so the row holds
only with no dropped read left: 1,900,212 reads and 300,000 writes for 100,000
headers in the final form.

## Attempts

Each form was run at 100,000 headers on the word-level link with
`TB_FULL_HEADERS=100000 TB_FULL_SCENARIOS="hot uniform" bash tb/top/run.sh full`
(window from event 10,000 to 90,000). All forms agree with the model in every
class; the failing line of the hot runs is row A5.

| Form | Hot rate | Lowest 1 ms | Hot words | Dropped per header (cancelled, ahead) | Uniform rate, words |
|---|---|---|---|---|---|
| d3e6900 RTL | 3.532 M/s | 3.520 M/s | 24.92 | 1.981, 0.924 | 3.600 M/s, 18.88 |
| word 1 ahead waits for the claim | 3.560 | 3.540 | 24.00 | 1.980, 0 | 3.600, 18.87 |
| once copy holds the early read | 3.556 | 3.545 | 23.90 | 0.981, 0.904 | 3.603, 18.75 |
| both | 3.580 | 3.564 | 23.00 | 0.979, 0 | 3.602, 18.75 |
| both, and no early read into an entry an older walk has pending | 3.549 | 3.534 | 23.00 | 0.998, 0 | |
| both, and none into a pending or claimed entry | 3.515 | 3.448 | 22.00 | 0, 0 | |
| both, and none into a claimed entry by the look-up's own compares | 3.600 | 3.592 | 22.01 | 0.004, 0 | 3.602, 18.75 |
| the same, and the re-request waits for the next entry's own answer | 3.600 | 3.592 | 22.00 | 0.001, 0 | 3.602, 18.75 |
| registered guess on the current entry | 3.600 | 3.584 | 22.01 | 0.005, 0 | 3.602, 18.75 |
| registered guess on the entry whose word 1 comes next, 24 predecessors | 3.599 | 3.588 | 22.00 | 0.001, 0 | 3.602, 18.75 |
| the same guess from the four newest claim predecessors (5f78406) | 3.599 | 3.588 | 22.00 | 0.001, 0 | 3.602, 18.75 |

Holding the early read back for any pending entry costs hot its rate, because
walks of one list trail one another by one read at every persistent entry, and
the read of an entry that an older walk is still comparing is needed as soon as
that walk misses it.

The first form that met 22.00 gated the request on the look-up's claim
compares in the cycle the pointer arrived. Out of context the whole core then
reached 48.60 MHz on seed 1 and 53.25 MHz on seed 2 (56.21 MHz on d3e6900): the
path ran from the read data through the 24 claim compares and the request into
the walk registers. A first registered guess compared the engine's current
entry and left 0.010 skips per header with a read out, because after a wait the
next pointer's word 1 can arrive one cycle after the entry becomes current,
before the guess has seen it. The guess now looks at the entry whose word 1
the engine waits for next. Compared with all 16 live and 8 committed claims it
cost 4,165 LUT4 over the form without it (41,406 against 37,241 after
synthesis of `matcher_core`). With it the out-of-context routes of the core
took 1,243 s on seed 2 and were stopped after 1,730 s on seed 1, against 512 s
on seed 1 without the guess, and seed 2 reached 56.98 MHz. Four predecessors
give the same reads on both scenarios for 1,083 LUT4 (38,324).

## Timing and resources

`fpga/ooc/core.sh matcher_core` on a worktree of 5f78406, seeds 1 and 2,
beside the routes of the commit: 55.82 and 53.29 MHz against 66.7 MHz
(56.21 MHz on seed 1 of d3e6900 in its `make full`), 43,521 TRELLIS_COMB and
19,063 flip-flops. The whole design after synthesis: 47,033 LUT4, 2,720
CCU2C, 30,285 flip-flops and 110 DP16KD, against 45,639, 2,708, 29,959 and
110 on d3e6900.

## Checks seen to fail

- `hot_short` now also requires at most 0.1 dropped reads per header of each
  kind. On the RTL of d3e6900 (`TB_RTL=<d3e6900>/rtl bash tb/top/run.sh
  tests/cases/hot_short`) it failed both: 1.979 cancelled and 0.879 ahead.
- The first CI run of f60cb5e failed `claim_hot_backlog`: the model stopped at
  edit 2993 (`entry 52 is on a list`). The faster engines dispatched more
  headers during the host's 30 us pause than the 128-entry pool holds, so a
  header found no live entry and the host's re-arm order no longer matched.
  At 25 us (1,500 USB clocks) and at 27.5 us the case passes with no repeat or
  resume; it now pauses for 25 us.

## Not checked

The hint bit is written by the model's generator for every committed case and
full-length scenario. An entry whose copy differs from `use_once` was reasoned
about, not simulated.
