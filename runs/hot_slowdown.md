# Hot scenario slowdown after the first repair

## Cause

The full-length hot run of 1ba87f6 committed about 3.2 M events/s until 244 ms
and about 0.66 M/s after it. The same run on e326951, which differs from
1ba87f6 only in the egress resend, was repeated with the repair state monitor (`+state_monitor=1000000`,
commit 1d0418a) and slowed at the same event. Two faults meet there.

The host's re-arms fell behind first. After the event of header 500,000
(154.8 ms) the testbench arms the deep trace and reads its status register every
20 us. The read waits for its response behind every queued command, so the host
script sends about 4% fewer re-arms than the headers need while the trace is
armed. The parser took edits and headers in turn, so a re-arm that came late was
never caught up while the header bridge stayed full. Headers dispatched less
re-arms dispatched, from the progress lines, rose from 0 at 154 ms to 505 at
180 ms, 928 at 230 ms and 997 at 241 ms, against a pool of 1,024 use-once entries.
It stayed near 1,000 after the trace was done (246.1 ms), although the host
script was then one header behind the events.

With the pool nearly empty, walks reached entries that were re-armed after their
start. A run of 2a58b54, which is the same design up to the first repair, printed
the log at that repair with the monitor of 5b519c8. The repair is a repeat by
rule 1 of the stale check, because record 12 links the hit entry at commit
47,583, one after the walk's start:

    monitor: 241473040 ns: repeat of item 47596 (header 777938), reason 4, hit 1 entry 002da pred 00007, claim held 1, ...
    monitor:   start 47582, same 3ff5, link 1000, unlink of hit 0000 (elsewhere 0000), ...
    monitor:   record 12: change 1 handler 0 entry 002da writer 002d9 value 002da commit 47583 honoured 0

The repair withdraws the head's claim, so the younger walks that skipped it fail
their coverage check and are repeated (reason 7), and every new walk skips the
claims of those walks in turn. From then on almost every header was repaired:

    monitor: 241000000 ns: 776427 events (+3239), resumes 0, repeats by reason claim 0 ...
    monitor: 242000000 ns: 778285 events (+1858), resumes 147, repeats by reason claim 200 ... hit 1 ...
    monitor: 247000000 ns: 781598 events (+661), resumes 1566, repeats by reason claim 2094 ... hit 1 ...

The other candidates were ruled out on the same lines. The parser's free table
never overflowed, its reuse hold stayed at 63 cycles, the repair state was idle
at every period and no claim was left behind (the claim table changes every
period). The trace capture did not stall the core. It slowed only the host, by
its status reads. The first repair is explained by the log above, not by a
counter wrap.

## Fix

The sequencer drains a handler after a repair that withdraws a claim: new walks
of that handler wait until every item dispatched before the repair has committed
(2a58b54). This ends the chain of repeats within the items in flight. On its own
it did not save the full-length run, because the re-arm backlog kept the pool
empty and walks kept meeting re-armed entries. That run (2a58b54) fell to 0.39 M
events/s after 246 ms with a drain after every few headers, and was stopped at
269 ms.

The parser now takes an edit that can go ahead of a waiting header (0cb632d), so
a backlog of host edits drains while the header bridge stays full. The backlog
no longer builds during the trace polls.

## Cases

Two CI cases reproduce the faults in a few minutes of simulation. Each was run
with `bash tb/top/run.sh tests/cases/<case>` on the design before and after its
fix. The window starts after the disturbance.

| Case | Commit | Checker | Window rate | Repeat share | Resume share | Repeats, resumes |
|---|---|---|---|---|---|---|
| `claim_hot_repair` | 1d0418a (no drain) | 8 of 9 | 0.893 M/s | 1.0000 | 0 | 1,478, 4 |
| `claim_hot_repair` | 2a58b54 | 9 of 9 | 3.125 M/s | 0 | 0 | 8, 0 |
| `claim_hot_backlog` | 3f933f3 (drain, edits in turn) | 7 of 9 | 0.713 M/s | 0.8336 | 0.1664 | 1,892, 376 |
| `claim_hot_backlog` | 0cb632d | 9 of 9 | 3.125 M/s | 0 | 0 | 6, 1 |

`claim_hot_backlog` was not run on e326951. Its host pause is sized for the
top-level testbench. The core unit testbench skips it, because without the links
the backlog outgrew the 128-entry pool there and the model rejected a re-arm. At
the top level the backlog peaks at about 118, and a pause of 2,440 USB clocks
instead of 2,220 overran the pool on the fixed design.

## Full-length runs

The hot scenario was run at 1,000,000 headers on the word-level link with
`TB_FULL_SCENARIOS=hot TB_PLUSARGS=+state_monitor=1000000 bash tb/top/run.sh full`,
each run in its own `TB_FULL_DIR`. The runs of 1d0418a and 2a58b54 were stopped
and not checked. The run of 0cb632d ran to the end in 4,227 s of wall time.

| Commit | Events/ms at 100 ms | Trace armed | First repair | Events/ms after it | Stopped at |
|---|---|---|---|---|---|
| e326951 core (1d0418a) | 3,259 | 154.8 ms | 241.47 ms, event 777,938 | 663 from 243 ms | 260 ms |
| 2a58b54 | 3,259 | 154.8 ms | 241.47 ms, event 777,938 | 390 from 247 ms | 269 ms |
| 0cb632d | 3,125 | 161.4 ms | none | 3,096 to 3,114 from 240 to 263 ms | end, 323.2 ms |

On 0cb632d the run passed event 777,938 at 251 ms with no resume and no repeat.
No resume occurred, so the deep trace never triggered and its status reads went
on. Headers less edits dispatched stayed between -52 and -49 (the setup edits
less the items in flight). With the trace armed, edits waited for the reuse hold
in 788,071 cycles to 263 ms, against 94,027 before it was armed, because the
host then sends its re-arms in bursts after each status read.

The checker passed 6 of its 9 classes on that run. Every event, counter, buffer
offset, handler row and next pointer equals the model. The window from event
100,000 to 900,000 misses both rate conditions, as the hot scenario did before,
and the trace class fails because no resume came to trigger the capture:

    PASS order     2000065 items (1000000 headers, 1000065 edits)
    FAIL trace     1 difference
         trace.txt holds no records
    FAIL window_rate_per_s 1 difference
         window_rate_per_s is 3114151, needs >= 3.5e+06
    FAIL window_sram_words_per_header 1 difference
         window_sram_words_per_header is 23.00, needs <= 22

The lowest whole millisecond of the window ran at 3.093 M/s, with resume and
repeat shares of 0. The resume trigger of the hot scenario no longer fires on the
fixed design, so its deep trace needs another trigger record.

## Rate cost of the edit precedence

Taking edits first costs rate in the steady hot stream, for a reason not yet
found. `hot_short` went from 3.256 M/s (2a58b54) to 3.100 M/s (0cb632d), and the
full-length hot run from 3,259 to 3,125 events/ms before any repair. The window
figures of `hot_short` moved as below.

| Figure | 2a58b54 | 0cb632d |
|---|---|---|
| window rate | 3.256 M/s | 3.100 M/s |
| core cycles per item | 7.68 | 8.12 |
| engines busy | 7.74 | 7.62 |
| stall for an engine | 0.349 | 0.386 |
| reuse hold cycles | 127 | 544 |

Taking an edit out of turn only when the host bridge already offers the next one
gave 3.197 M/s on `hot_short` but left the backlog of `claim_hot_backlog` in
place (0.713 M/s), so it was dropped. A precedence that acts only on a long
backlog, for example from the fill of the command FIFO, was not tried.

## Other checks

`TB_JOBS=2 bash tb/top/run.sh ci` on 0cb632d gave 46 passed, 0 failed and the two
listed misses (`uniform_short` 3.397 M/s, `hot_short` 3.100 M/s). On 2a58b54 it
gave 45 passed and the same misses, with `hot_short` at 3.256 M/s. `make lint` is
clean. `bash tb/unit/core/run.sh` on 699e780 gave 94 passed, 0 failed, 6 cases
skipped, and `make model-tests` 253 passed, 1 deselected.
`tests/cases/claims.sh --check` matches. Out of context with seed 1
(`fpga/ooc/core.sh`), the sequencer took 14,046 LUT4 and 6,904 FF at 71.04 MHz
on e326951 and 14,185 LUT4 and 6,946 FF at 72.52 MHz on 2a58b54 and 0cb632d. The
parser took 2,723 LUT4 and 2,537 FF at 114.94 MHz on 0cb632d and was not measured
before its change.

The protocol models were not changed or run. The drain and the edit precedence
only delay dispatch, which the commit model leaves free.
