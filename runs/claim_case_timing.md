# Claim case timing and trace status polling

## Spaced-pair claim cases

`claim_remove_pred`, `claim_remove_skip`, `claim_tail_link` and
`claim_handler_write` sent GO at about 17 us after reset. The ingress link
carries its first header only at about 80 us, and the far end times its bursts
from GO, so headers 0 and 1 left back to back once the link was up. The first
edit of each case was then sequenced after header 2 instead of between headers 1
and 2. The cases still passed, because the checker replays the dispatch order of
the run, but they no longer reached the collisions that their descriptions give.

The four cases now wait 4,400 USB clocks before GO (`late_go` in
`model/claim_cases.py`), as the four coverage cases of the claim paths already
did, and GO is sent at 90.6 us. Each case also arms a deep trace trigger after
the marker's event on a record that only its intended order gives, so the trace
class fails when the order is missed. The trigger is the decision of the remove
as item 4 or 5 in the two remove cases, and the repeat of header 2 (item 6) in
the other two.

Each case was run alone with `bash tb/top/run.sh tests/cases/<case>` on 0308c87.
The early-GO variant was written by the same generator with `late_go` replaced by
a plain GO into the build folder and run with the same command on the same build.
The dispatch order is read from `order.txt` (E is an edit, H a header, and ...
stands for the setup edits E0 to E2).

| Case | Early GO, dispatch order | Early GO, checker | GO at 90.6 us, dispatch order | GO at 90.6 us, checker |
|---|---|---|---|---|
| `claim_remove_pred` | E0 E1 H0 H1 H2 E2 H3 H4 | 6 of 7 | E0 E1 H0 H1 E2 H2 H3 H4 | 7 of 7 |
| `claim_remove_skip` | ... H0 H1 H2 E3 H3 H4 H5 E4 H6 | 6 of 7 | ... H0 H1 E3 H2 H3 H4 H5 E4 H6 | 7 of 7 |
| `claim_tail_link` | ... H0 H1 H2 E3 H3 H4 E4 H5 H6 H7 | 6 of 7 | ... H0 H1 E3 H2 H3 H4 E4 H5 H6 H7 | 7 of 7 |
| `claim_handler_write` | ... H0 H1 H2 E3 H3 H4 E4 H5 H6 H7 | 6 of 7 | ... H0 H1 E3 H2 H3 H4 E4 H5 H6 H7 | 7 of 7 |

Every early-GO run failed only its trace class, because its trigger never fired:

    FAIL claim_remove_pred_early: testbench PASS, exit 1, checker 6 passed, 1 failed, 33 s
    FAIL trace     1 difference
         trace.txt holds no records

With GO at 90.6 us each second edit also falls where the case description puts
it (between headers 5 and 6 in `claim_remove_skip`, between headers 4 and 5 in
the other two). The walk of header 1 is held from 131.0 us for 3,000 core clocks,
so it is still in flight when header 2 is sent at about 170.6 us. A run with
`TB_PLUSARGS=+state_monitor=1000000` printed the repairs below, which match the
descriptions. `claim_remove_pred` had none, as rule 4 commits header 2 without a
repair.

    claim_remove_skip:   resume of item 11 (header 6), reason 0, hit 1 entry 00009 pred 00006
    claim_tail_link:     repeat of item 5 (header -1), reason 6 ...
                         repeat of item 6 (header 2), reason 3 ...
                         repeat of item 9 (header -1), reason 6 ...
                         repeat of item 10 (header 5), reason 3 ...
    claim_handler_write: repeat of item 6 (header 2), reason 4, hit 1 entry 00004 pred 00002
                         repeat of item 10 (header 5), reason 4, hit 1 entry 00008 pred 00006

Every case still passes in its intended order, so no failing line is listed.

## Trace status polling

Once the deep trace is armed, the host reads `TRACE_STATUS` between script
lines. Each read waits for its response behind the queued commands and holds up
the script. The run record of the hot scenario slowdown gives the cost in its
full-length hot run, about 4% of the re-arms while the trace stayed armed. The
poll interval is now 200 us instead of 20 us. The host also reports its polls and the time spent waiting on
them (`trace_status_polls`, `trace_poll_wait_ns`).

Both runs below used `TB_FULL_HEADERS=40000 TB_FULL_SCENARIOS=hot bash tb/top/run.sh
full`, seed 11, the trace armed after the event of header 20,000 with the re-arm
decision trigger. The 200 us run is the tree of 462c46f. The 20 us run is the same
tree with only `TRACE_POLL` set back, in its own build folder.

| Figure | Poll every 20 us | Poll every 200 us |
|---|---|---|
| status polls | 61 | 7 |
| script time waiting on polls | 105.5 us | 12.4 us |
| trace armed, done | 7.711 ms, 8.945 ms | 7.711 ms, 9.115 ms |
| trace records, first sequence number | 7,680, 40,067 | 7,680, 40,067 |
| trace class | pass, 7,680 records | pass, 7,680 records |
| window rate | 3.149 M/s | 3.150 M/s |
| reuse hold cycles | 100,060 | 100,104 |
| checker | 7 of 9 | 7 of 9 |

The capture filled within 1.4 ms of arming, so at this length the polls cover
only that span and the rate moves by 0.04%. The two failed classes are the known
rate and SRAM word conditions of the hot scenario:

    FAIL window_rate_per_s 1 difference
         window_rate_per_s is 3149892, needs >= 3.5e+06
    FAIL window_sram_words_per_header 1 difference
         window_sram_words_per_header is 24.02, needs <= 22

## Other checks

`TB_JOBS=4 bash tb/top/run.sh ci` on 462c46f gave 51 passed, 0 failed and the
listed miss of `hot_short` (window rate 3.168 M/s). The four cases above passed
7 of 7 there in 47 to 51 s. `make model-tests` gave 253 passed, 1 deselected,
and `bash tests/cases/claims.sh --check` matches. `make lint` is clean.

## Not run

No 1,000,000-header run was made, so the re-arm shortfall of that record was
not measured again. Polling only while the script waits, or a poll that does not
wait for its response, was not tried. Each poll still holds up the script for
about 1.7 us.
