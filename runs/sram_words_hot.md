# Hot scenario SRAM words per header

Review row A5 allows 22 SRAM words per header: 16 entry words, the binding
word, the unlink write and the four words of a re-arm. On d3e6900 the hot
scenario read 24.92, and 2.90 of them were reads whose data the engines
dropped. Commit 5f78406 holds back those reads and brings hot to 22.00 at
3.600 M headers/s. Commit 49e346d takes the re-arm's tail word from a recent
link record and brings hot to 21.00 at the same rate (last section).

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

## Tail image of the re-arm (49e346d)

On 5f78406 every hot header used exactly the 22 words of row A5: 16 entry
words, the binding word, the unlink write, and for its re-arm the edited
entry's word 1, the tail's word 1 and the two writes. The tail of a re-arm is
the entry that the re-arm before it linked, and that re-arm's link record
already holds bits 35:18 of the tail's word 1, so the read of the tail is the
word taken away.

The sequencer keeps the entry, handler and image of the two newest link or
append records, each until a later record names its entry or a handler write
is logged. A re-arm or append whose dispatch tail is one of them takes the
image into its slot, and its engine is started with tail 0 and reads only the
edited entry (sequencer datasheet, section 2.2, which gives why the image
stays current). A first form, dbfec8c, searched all 16 log records at
dispatch. It saved the same reads for 874 LUT4 against 190.

### Rate scenarios at 100,000 headers

Same command as the attempts above, with `TB_RTL` set to an export of each
commit and `TB_FULL_DIR` to a folder of its own. Each run passed 9 of 9
checker classes.

| Form | Hot rate | Lowest 1 ms | Hot words | Dropped per header (cancelled, ahead) | Uniform rate, words |
|---|---|---|---|---|---|
| 482bed8 (RTL of 5f78406) | 3.599 M/s | 3.588 M/s | 22.00 | 0.001, 0 | 3.602 M/s, 18.75 |
| dbfec8c, search of the 16 log records | 3.600 | 3.599 | 21.00 | 0, 0 | 3.602, 18.75 |
| 49e346d, two newest link records | 3.600 | 3.599 | 21.00 | 0, 0 | 3.602, 18.75 |

```
482bed8  hot      sram_reads 1900212  sram_writes 300000  window_sram_words_per_header 22.00
49e346d  hot      sram_reads 1800084  sram_writes 300000  window_sram_words_per_header 21.00
482bed8  uniform  sram_reads 1832428  sram_writes 41696   window_sram_words_per_header 18.75
49e346d  uniform  sram_reads 1832380  sram_writes 41696   window_sram_words_per_header 18.75
```

Hot reads 100,128 words fewer for its 100,000 re-arms. Its mean read latency
fell from 195.3 to 193.2 ns and its dead cycles from 2.48 to 2.36 per header.
The engines now run ahead of the offered headers: busy engines fell from 7.25
to 6.87 of 8, items refused for a full reorder buffer from 12.6% to 1.9% of
core clocks, and the parser found no header waiting in 31.4% of core clocks
against 7.3%. Uniform spreads its 13,938 re-arms over 512 lists, so a tail is
seldom among the two newest links, and it reads 48 words fewer.

### Hot at 1,000,000 headers

`TB_RTL=<export of 49e346d>/rtl TB_FULL_SCENARIOS=hot bash tb/top/run.sh full`
(window from event 100,000 to 900,000), 2,582 s of wall time beside other
jobs.

```
PASS window_rate_per_s 3599996, needs >= 3.5e+06
PASS window_sram_words_per_header 21.00, needs <= 22
sram_reads 18000707  sram_writes 3000000
```

| Figure | 5f78406 (full-length record) | 49e346d |
|---|---|---|
| rate | 3.6000 M/s | 3.6000 M/s |
| lowest 1 ms rate | 3.586 M/s | 3.599 M/s |
| SRAM words per header (row A5, at most 22) | 22.00 | 21.00 |
| dropped reads per header (cancelled, ahead) | 0.001, 0 | 0, 0 |
| mean dependent read latency | 195.0 ns | 193.2 ns |
| busy engines, mean of 8 | 7.18 | 6.87 |
| deep trace from header 500,000 | 7,680, pass | 7,680, pass |

Every event, counter, buffer offset, handler row and next pointer of the run
equals the model, with no resume or repeat. Hot reads 18,000,707 words and
writes 3,000,000, 21.0007 per header, one word under the row.

### Resources and timing

`fpga/ooc/core.sh` on exports of each form, seed 1 unless noted. The LUT4
figure is yosys's after synthesis, the others nextpnr's.

| Form | Unit | LUT4 | TRELLIS_COMB | FF | clk_core |
|---|---|---|---|---|---|
| 482bed8 | sequencer | 13,951 | 14,945 | 7,056 | 70.76 MHz |
| dbfec8c, log search | sequencer | 14,825 | 15,819 | 7,071 | 73.64 MHz |
| one link record (not committed) | sequencer | 14,049 | 15,041 | 7,102 | 74.87 MHz |
| 49e346d, two link records | sequencer | 14,141 | 15,133 | 7,148 | 71.57 MHz |
| 482bed8 | matcher_core | 38,149 (synthesis only) | | 19,063 | |
| 49e346d | matcher_core | 38,324 | 43,696 | 19,155 | 55.27 MHz, seed 2 54.12 MHz |

Against 66.7 MHz the core misses as before, on the engines' claim look-up
(seed 1 from `commit_count` through the older-slot mask to `look_next`, seed 2
from `look_claimed` through the query select). The compares at dispatch are
not on either path. The record of 5f78406 above gives 55.82 and 53.29 MHz for
the core, 43,521 TRELLIS_COMB and 19,063 FF. The core unit testbench read
4,401 SRAM words on `hot_short` with 482bed8, 4,251 with one link record and
4,208 with two or with the log search, which is why two are kept.

### Checks seen to fail

- `tail_image_stale` (new, written by `tb/top/cases.py`) makes stale images
  that a wrong rule would use: an entry taken off its list by a handler write,
  rewritten by the host and installed by another handler write; an entry
  removed from the tail, rewritten and re-armed; and a re-arm that takes an
  image at dispatch and is repeated for a tail moved by a held remove. In the
  core unit testbench it fails on both seeds with the handler write term taken
  out of `linked_keep` (events, counters and buffers differ), with the entry
  compare taken out of `linked_keep` (header 3 hits the wrong entry), and with
  `!override` taken out of `load_tail_kept` (events and trace differ). With
  the handler write term taken out it also fails in the top-level testbench,
  4 of 7 checker classes. It passes on 49e346d and on 482bed8 in both
  benches.
- The core unit testbench's planted faults `binding_order` and `link_order`
  still fail `claims_hot` on 49e346d, although most link walks there now read
  no tail.

### Other checks on 49e346d

`scripts/lint.sh` is clean in both views. `scripts/run_units.sh` passes 9 of 9
units, the core 106 runs with 6 cases skipped as listed by its script.
`bash tb/top/run.sh ci` passes 52 of 52 cases in 10 min 26 s beside other
jobs, `hot_short` at 3.607 M/s with 20.95 words and no dropped read.

### Not checked

- The protocol models do not model where a link takes its tail's image, nor
  host SRAM writes or handler writes, so the rule that keeps the image current
  was reasoned about and tested by `tail_image_stale`, not model-checked. The
  commit ordering and the stale-check rules did not change, and the models
  were not run again.
- `tail_image_stale` is not in the top-level CI list. It runs in CI through the
  core unit testbench, which takes every case folder of `tests/cases`.
- Burst and fullqueue were not run on 49e346d. Their re-arms are those of
  uniform, which saved 48 reads in 100,000 headers.
- No place and route of the whole device and no `make full` were run on
  49e346d.
- `bash tb/unit/core/run.sh plant` stops at its fourth planted fault,
  `read_ahead` (no cancel of the next entry's early word 1), which every case
  passes on 49e346d and on 482bed8 alike, so the last two faults were run by
  hand.
