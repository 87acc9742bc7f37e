# Claim coverage cases

Four claim paths had no top-level case: a re-arm whose tail record has left the
log (review row C1), a skip that no honoured record covers, two claims on one
entry, and a committed claim pushed out of the window of the eight newest.
Four cases were written for them in `model/claim_cases.py` from the
specification, sections 7.2, 7.3 and 7.8, and added to CI. The trace file of a
run holds decision records only, so each case arms a deep trace trigger
(`trace_arm` in `tb.txt`) on the resume or repeat record that only its path
gives. A trigger that never fires leaves the capture empty, and the trace class
then fails with `trace.txt holds no records`.

## Results

Each case was run alone with `bash tb/top/run.sh tests/cases/<case>` on the RTL
and stimulus of 9ce249f, in a copy of the testbench that also holds the probe
module described below. The trigger column is the record that the checker's
trace class requires, and the counters are those of `stats.txt`.

| Case | Result | Trigger record | Resumes | Repeats | `reg_log_misses` | Wall time |
|---|---|---|---|---|---|---|
| `claim_rearm_log_full` | pass, 7 of 7 | repeat of the re-arm (item 48), reason 6 | 0 | 2 | 0 | 36 s |
| `claim_skip_uncovered` | pass, 7 of 7 | repeat of header 3 (item 7), reason 7 | 0 | 1 | 0 | 35 s |
| `claim_two_claims` | pass, 7 of 7 | resume of header 3 (item 7) | 2 | 0 | 0 | 40 s |
| `claim_window_out` | pass, 7 of 7 | repeat of header 11 (item 23), reason 4 | 0 | 1 | 0 | 47 s |

The probe module, kept in the build folder and not committed, printed every
dispatch with its start point, every trace record, every claim, skip and wait on
two claims, every committed claim pushed out within its 16 commits, and every
uncovered head. Its lines for three of the cases show each path:

    claim_skip_uncovered
    probe: 171240 ns: engine 1 item 6 claims entry 3 next 4
    probe: 211040 ns: engine 1 item 7 skips entry 3 to 4 (live claim, distance 1)
    probe: 231720 ns: record type 4 kind 0 handler 1 entry 4 flags 7 seq 7

    claim_two_claims
    probe: 271240 ns: engine 0 item 7 claims entry 4 next 5
    probe: 301420 ns: engine 2 item 6 claims entry 4 next 5
    probe: 331040 ns: engine 0 item 8 waits on two claims of entry 4
    probe: 371620 ns: engine 0 item 8 skips entry 4 to 5 (committed claim, distance 2)
    probe: 371660 ns: record type 3 kind 0 handler 1 entry 5 flags 1 seq 7

    claim_window_out
    probe: 551660 ns: record type 0 kind 0 handler 1 entry 4 flags 3 seq 14
    probe: 552120 ns: committed claim on entry 4 (commit 14) pushed out at commit 22
    probe: 571420 ns: engine 1 item 23 claims entry 4 next 5
    probe: 571740 ns: record type 4 kind 0 handler 1 entry 4 flags 4 seq 23

In `claim_window_out` the repeat reason tells the two paths apart. Had item 23
skipped entry 4 on the committed claim, its remaining record (the remove of its
predecessor, value 4, against a hit on entry 5) would have repeated it for its
predecessor, reason 5. The probe also prints the claim of a resumed or repeated
walk, which the sequencer drops (sequencer datasheet, section 2.1).

Two copies of `rtl/` in the build folder, run through `TB_RTL`, show that the
triggers tell the paths apart. Both runs still agree with the model in every
other class, so only the trigger catches them.

| Copy | Case | What happened | Checker |
|---|---|---|---|
| window of nine committed claims (`RECENT` 9 in sequencer, engines and core) | `claim_window_out` | item 23 skips entry 4 on the committed claim (distance 9) and is repeated with reason 5 | 6 passed, trace failed |
| unlink honoured whatever its next pointer | `claim_skip_uncovered` | the skip of item 7 counts as covered, and item 7 is repeated with reason 4 | 6 passed, trace failed |

The second copy is one of the planted claim faults that passed every core
testbench case (run record of the claims on the hot list).

## Review row C1

The parser reads an item's handler row only after the item before it has been
taken, and an item is taken only while at most 15 older items are in flight. At
most 16 older items can therefore commit between an item's start point and its
own commit, each with at most one log record, and the log holds 16 records. No
record that counts against an item can leave the log, so the uncovered repeat
(reason 1, `reg_log_misses`) cannot occur at the top level. The sequencer
datasheet, section 4.2, gives the span as at most 17 commits, one more than the
records that can count.
`claim_rearm_log_full` reaches that limit. The re-arm's row is read at commit
count 32 with items 32 to 47 in flight, the remove of the tail first:

    probe: 115560 ns: item 32 kind 3 handler 1 start 32
    probe: 196100 ns: item 48 kind 2 handler 1 start 32
    probe: 197060 ns: record type 4 kind 2 handler 1 entry 0 flags 6 seq 48

To show the uncovered path on the same stimulus, the case was also run with
`TB_RTL` set to copies of `rtl/` in the build folder, with `LOG_DEPTH` of the
sequencer set to 15, and then with the uncovered check also removed, which is
the fault of row C1.

| Sequencer | Re-arm (item 48) | `reg_log_misses` | Checker |
|---|---|---|---|
| as built, 16 records | repeat, reason 6 (tail moved) | 0 | 7 passed |
| 15 records | repeat, reason 1 (uncovered) | 1 | 6 passed, trace failed (no reason-6 trigger) |
| 15 records, no uncovered check | links behind the removed tail | 0 | 1 passed, 6 failed |

The 15-record run printed `probe: 197020 ns: head 48 uncovered, lost record
commit 32`. Without the check the re-arm linked entry 4 behind the removed
entry 3, and the checker reported `NEXT 00003 expected 00000 received 00004`
and `HDL 001 expected 8000400017f824c120 received 8000400027f824c120`, so the
last header missed entry 4.

## Existing claim cases

The probe copy was also run on five existing claim cases. `claim_unhonoured`
already reaches skips that are not covered: items 4 to 7 are repeated with
reason 7 after the resume of item 2. The spaced-pair cases send GO about 17 us
after reset, but the ingress link carries its first header about 80 us after
reset, so headers 0 and 1 leave back to back and the first edit of each case is
sequenced after header 2 instead of between headers 1 and 2:

    claim_remove_pred    E 00000002 between H 00000002 and H 00000003
    claim_remove_skip    E 00000003 between H 00000002 and H 00000003
    claim_tail_link      E 00000003 between H 00000002 and H 00000003
    claim_handler_write  E 00000003 between H 00000002 and H 00000003

Their second edits still fall where their descriptions say, and all five pass.
The run record of the claim cases on the design without claims shows the first
edits in place on cfbb4ca. What has changed since was not traced. The four new
cases hold GO back by 4,400 USB clocks, which puts it at 90.6 us.

## What failed on the way

The first `claim_rearm_log_full` sent GO at 23.9 us. All 30 headers then left
together once the link was up at 80.5 us, the hold by sequence number caught
header 15 instead of the remove, the re-arm became item 49, and the trigger on
item 48 never fired:

    FAIL claim_rearm_log_full: testbench PASS, exit 1, checker 6 passed, 1 failed, 31 s
    FAIL trace     1 difference

## CI

`TB_JOBS=4 bash tb/top/run.sh ci` on 9ce249f ran the 50 CI cases in 550 s:

    PASS claim_rearm_log_full: testbench PASS, checker 7 passed, 0 failed, 32 s
    PASS claim_skip_uncovered: testbench PASS, checker 7 passed, 0 failed, 34 s
    PASS claim_two_claims: testbench PASS, checker 7 passed, 0 failed, 39 s
    PASS claim_window_out: testbench PASS, checker 7 passed, 0 failed, 49 s
    48 passed, 0 failed, 2 listed misses (tests/misses.txt)

The listed misses are the rate conditions of `hot_short` and `uniform_short`.
The resume, repeat and trigger figures of the four new cases were the same as in
the table above. `make model-tests` gave 253 passed, 1 deselected, with
`claims.sh --check` among them.

## Not run or not checked

The probe module is not part of the repository, so the skip, claim, wait and
push-out lines above are not checked in CI, only the trigger records. The wait
on two claims is seen only in the probe output. The commit model does not
model two claims on one entry or the window of committed claims, and it was not
changed. No full-length run, coverage run or place and route was made on this
change.
