# Murphi protocol models

`murphi/run.sh` checks the message model (`murphi/messages.m`) and the commit
model (`murphi/commit.m`) with rumur v2025.02.02-1, verifiers built with
`cc -O2 -mcx16` and run with a five-minute time-out each, on all 15 cores of
the development machine before claims and on four threads since. The machine
was shared with other jobs during the runs, so the times below are those of a
loaded machine. `doc/protocol_models.rst` describes both models.

## Counter threshold trigger

The message model has a third scope, the trigger scope, for the counter
threshold trigger (specification, section 5.4). It is the egress scope with the
trigger armed at the start of a run and one link fault per run. The commit of
any header may fire the trigger once, with either queue as trigger queue. The
completion enters the event-queue engine at commit, and the trigger event waits
in the binding unit while the trigger queue's pool has no room. The sequencer
commits nothing while it waits. The far end keeps, per queue, the lowest event
it may take next, with the completion of header n as event 2n and its trigger
event as 2n + 1, and takes an event only when no event of that queue lies in
between. The event bridge and the event frames carry the sending queue. The
ingress and egress scopes never fire, and their state counts are unchanged.

Run on commit c7992c7, four verifier threads, load average 34 at the start and
37 at the end:

    $ murphi/run.sh
    rumur Rumur version v2025.02.02-1
    messages: pass, 6646368 states, 35017668 rules, 84 s
    messages-egress: pass, 6359596 states, 30858923 rules, 61 s
    messages-trigger: pass, 9993393 states, 46003369 rules, 114 s
    commit: pass, 15583033 states, 42631870 rules, 94 s

The run before the change was made on 4f57c86 at load average 15 to 19.

| Model | States, 4f57c86 | Time | States, c7992c7 | Time |
|---|---|---|---|---|
| messages, ingress scope | 6,646,368 | 79 s | 6,646,368 | 84 s |
| messages, egress scope | 6,359,596 | 50 s | 6,359,596 | 61 s |
| messages, trigger scope | not present | | 9,993,393 | 114 s |
| commit | 15,583,033 | 73 s | 15,583,033 | 94 s |

Every model stays under five minutes. The whole script now takes 6 min 12 s of
wall time at this load, against 3 min 37 s before.

**Why the trigger has a scope of its own.** A fourth event per run multiplies
the states of the event path. The forms below were run on working trees between
4f57c86 and c7992c7, two or three verifiers at a time at load average 9 to 19.

| Firing | Faults | Scope | Result |
|---|---|---|---|
| any header once or none, either queue | 2 | ingress | 46.7 million states explored in 178 s, liveness pass unfinished at the 300 s time-out |
| any header once or none, either queue | 2 | egress | 98.5 million states explored and still exploring at the 300 s time-out |
| header 0 always, either queue | 2 | ingress | pass, 33,608,785 states, 498 s |
| header 0 always, either queue | 2 | egress | liveness pass unfinished at a 900 s time-out |
| header 0 always, either queue, 2 headers | 2 | egress | pass, 21,387,204 states, 238 s |
| header 0 always, either queue | 1 | egress | pass, 5,443,704 states, 69 s |
| header 1 always, either queue | 1 | egress | pass, 2,793,698 states, 40 s |
| header 2 always, either queue | 1 | egress | pass, 1,648,386 states, 18 s |
| any header once or none, either queue | 1 | egress | pass, 9,993,393 states, 105 s (the trigger scope) |

The last form covers every pairing of firing header and trigger queue, among
them a trigger event held on a full queue other than its completion's (header 2
with queue 0) and one held behind its own completion (header 0 with queue 0).
With the trigger armed but never fired, the ingress and egress scopes gave
6,646,368 and 6,359,596 states, the counts of 4f57c86.

Planted faults on c7992c7 (`murphi/run.sh planted`, exit 0, 15 min 47 s, load
average 18 to 36). Every fault is reported:

| Model | Fault | Reported as | States | Time |
|---|---|---|---|---|
| messages | `SILENT_DROP` | liveness violated | 6,552,518 | 82 s |
| messages | `NO_CREDIT_REPEAT` | liveness violated | 6,620,456 | 92 s |
| messages | `COUNT_RESET` | header bridge overflow | 5,036 | 0 s |
| messages | `QUIET_RETRAIN` | liveness violated | 7,474,721 | 98 s |
| messages | `BUSY_ENGINE` | message to an engine that has not taken the last one | 506 | 0 s |
| messages, egress | `EARLY_FREE` | resend asked for an event that has left the bridge | 33,334 | 0 s |
| messages, egress | `RESEND_AFTER_ACK` | liveness violated | 4,476,572 | 43 s |
| messages, egress | `FAR_TAKES_AHEAD` | far end queue overflow | 630,616 | 2 s |
| messages, egress | `NO_TX_REWIND` | liveness violated | 6,281,731 | 60 s |
| messages, egress | `QUIET_EVENT_DROP` | liveness violated | 4,987,399 | 47 s |
| messages, egress | `RESEND_RECOUNTED` | liveness violated | 8,211,711 | 159 s |
| messages, egress | `STATUS_FROZEN` | deadlock | 49,233 | 0 s |
| messages, trigger | `TRIGGER_OVERTAKEN` | event lost, duplicated or out of arrival order | 73,958 | 0 s |
| messages, trigger | `TRIGGER_DROPPED` | event lost, duplicated or out of arrival order | 399,470 | 1 s |
| messages, trigger | `TRIGGER_OWN_QUEUE` | event lost, duplicated or out of arrival order | 26,746 | 0 s |
| commit | `NO_MATCH_STALE` | no-match differs from sequential processing | 52,252 | 1 s |
| commit | `NO_SUCCESSOR_FIX` | no-match differs from sequential processing | 181,381 | 0 s |
| commit | `NO_RESUME_COUNT` | hit differs from sequential processing | 3,728,072 | 20 s |
| commit | `HOLD_AFTER_SEQ` | deadlock | 216,551 | 1 s |
| commit | `NO_RESUME_REPEAT` | no-match differs from sequential processing | 8,739,666 | 49 s |
| commit | `NO_FORWARDING` | idle list differs from sequential list | 245,366 | 1 s |
| commit | `NO_TAIL_CHECK` | word 1 written from another entry's image | 131,155 | 0 s |
| commit | `PLAN_START_POINT` | hit differs from sequential processing | 1,738,075 | 8 s |
| commit | `HEAD_LINK_REPEAT` | hit differs from sequential processing | 1,563,966 | 6 s |
| commit | `SKIP_YOUNGER` | no-match differs from sequential processing | 348,052 | 1 s |
| commit | `NO_HONOUR_CHECK` | idle list differs from sequential list | 2,779,400 | 12 s |
| commit | `HONOUR_ANY_NEXT` | hit differs from sequential processing | 516,599 | 2 s |
| commit | `IGNORE_UNSKIPPED` | idle list differs from sequential list | 327,625 | 1 s |
| commit | `NO_WITHDRAW` | hit differs from sequential processing | 2,768,254 | 13 s |
| commit | `DONE_UNCOUNTED` | repaired item found stale again | 10,246,657 | 51 s |

The trigger counterexamples in short:

- `TRIGGER_OVERTAKEN`: header 0 fires with trigger queue 0, so the trigger event
  waits while header 0's completion holds queue 0's pool slot. Header 1 commits
  all the same and takes the slot when the completion leaves, and the far end
  receives header 1's completion where the trigger event is due.
- `TRIGGER_DROPPED`: the same firing, with the trigger event dropped on the full
  queue. Header 1's completion arrives where the trigger event is due.
- `TRIGGER_OWN_QUEUE`: header 0 fires with trigger queue 1, the trigger event
  is sent on queue 0 behind its completion, and the far end finds an event on
  queue 0 that does not belong there.

`COUNT_RESET` and `FAR_TAKES_AHEAD` are reported with other errors than in the
table of planted faults below. The four verifier threads find the first error in
a varying order. The model of 4f57c86, run three times with each of the two
faults, gave `header bridge overflow` (14,821 to 20,756 states) and `far end
queue overflow` (268,556 to 1,069,151 states) every time, so the change is not
due to the trigger.

The new checks were seen to fail: every trigger fault is reported by the far
end's order check. With the mark `trigger scope` taken off `TRIGGER_OWN_QUEUE`
in a copy of the model, `run.sh` ran the fault in the ingress scope, in which
nothing fires, and ended in `messages-TRIGGER_OWN_QUEUE: FAULT MISSED, 6646368
states, 35017668 rules, 75 s` and exit 1.

Not checked: the trigger with two link faults in one run, in the ingress scope
(repair, two engines, damaged header frames), a second firing in one run, a
core reset that disarms the trigger or loses a held trigger event, and the
threshold compare itself, for which any commit may fire. The counterexamples
were not written as testbench cases, and the RTL was not run against them.

## Claims

The commit model was extended with claims (specification, section 7.8): a
look-up step before every entry read, claims per item, committed claims through
honoured log records, the covering of skips at commit, the refined rule 5 and
the relink of a re-arm whose tail a counted link moved. The verifiers now run on
four threads (`MURPHI_THREADS`, default 4) so that they keep to the share of the
shared machine. Run at load average 25 to 30:

    $ murphi/run.sh
    rumur Rumur version v2025.02.02-1
    messages: pass, 6081075 states, 32108771 rules, 195 s
    commit: pass, 15583033 states, 42631870 rules, 148 s

| Model | States | Rules fired | Time | Checks |
|---|---|---|---|---|
| messages | 6,081,075 | 32,108,771 | 195 s | assertions, invariants, liveness |
| commit | 15,583,033 | 42,631,870 | 148 s | assertions, invariants, stuck deadlock |

The first extended model swept five headers and took 44.3 million states in
129 s on all cores. With the look-up step and committed claims it passed with
23.5 million states in 220 s on four threads at load 34, and in 568 s at load
45, over the five-minute limit. The sweep was cut to three headers and
configurations 7 to 9 to four items, which gives the figures above.

**Committed claims must be limited to walks that started before the unlink.**
The first model with committed claims failed with `repaired item found stale
again`: entry 3 was unlinked by an honoured commit and re-armed as the head, a
header was repeated, and the repeated walk skipped entry 3 on the old record,
which did not count against it. The rule now skips a committed claim only when
its record counts against the walk (`DONE_UNCOUNTED`).

**Rule 5 is not needed at these sizes.** Rule 5 was refined to repeat only when
P's newest logged pointer differs from the one that the walk followed from P.
A plant that drops rule 5 altogether ran to the end without a report (21.9
million states, 327 s, with the sweep already cut to three headers), so it is
kept as the relaxed rule `NO_PRED_CHECK`, and the model shows the refined rule
safe but gives no case for rule 5 itself.

Planted faults (`murphi/run.sh commit:NAME ...`, exit 0, every one reported):

| Fault | Reported as | States | Time |
|---|---|---|---|
| `NO_MATCH_STALE` | no-match differs from sequential processing | 67,730 | 0 s |
| `NO_SUCCESSOR_FIX` | no-match differs from sequential processing | 209,577 | 1 s |
| `NO_RESUME_COUNT` | hit differs from sequential processing | 3,540,030 | 40 s |
| `HOLD_AFTER_SEQ` | deadlock | 207,595 | 2 s |
| `NO_RESUME_REPEAT` | no-match differs from sequential processing | 8,702,297 | 131 s |
| `NO_FORWARDING` | idle list differs from sequential list | 278,861 | 4 s |
| `NO_TAIL_CHECK` | word 1 written from another entry's image | 104,436 | 2 s |
| `PLAN_START_POINT` | hit differs from sequential processing | 1,564,347 | 17 s |
| `HEAD_LINK_REPEAT` | hit differs from sequential processing | 1,668,544 | 16 s |
| `SKIP_YOUNGER` | no-match differs from sequential processing | 443,693 | 4 s |
| `NO_HONOUR_CHECK` | idle list differs from sequential list | 2,742,368 | 24 s |
| `HONOUR_ANY_NEXT` | hit differs from sequential processing | 641,988 | 5 s |
| `IGNORE_UNSKIPPED` | idle list differs from sequential list | 247,870 | 3 s |
| `NO_WITHDRAW` | hit differs from sequential processing | 2,776,193 | 22 s |
| `DONE_UNCOUNTED` | repaired item found stale again | 10,425,813 | 85 s |

Relaxed rules (`murphi/run.sh variants`):

| Relaxed rule | Result | States | Time |
|---|---|---|---|
| `HOLD_IGNORES_RM` | pass | 15,922,994 | 104 s |
| `NO_HOLD` | pass | 16,629,266 | 102 s |
| `LINK_FIRST` | pass | 15,655,355 | 107 s |
| `NO_WAIT` | pass | 32,156,840 | 237 s |
| `NO_CLAIMS` | pass | 18,135,936 | 86 s |
| `NO_RELINK` | pass | 15,675,124 | 97 s |
| `NO_PRED_CHECK` | pass | 15,583,033 | 96 s |

`NO_PRED_CHECK` reaches exactly the states of the model itself, so no reachable
state at these sizes has a counted record that wrote P's pointer to a value other
than the one that the walk followed. `NO_WAIT` passes with twice the states,
because waits only restrict the order of the walks. `NO_HOLD` passes as it did
before claims.

## Run of the merged models

The message model now also carries event frames, the event bridge as replay
buffer and the far end's acknowledgement and resend request. It runs in two
scopes, ingress and egress (`doc/protocol_models.rst`, section 2.2). Run on
commit 2ee86f6, which holds the claims of the commit model and the event resend
with its review fixes, four verifier threads, on a machine loaded by four
place-and-route and four full-length runs:

    $ murphi/run.sh
    rumur Rumur version v2025.02.02-1
    messages: pass, 6646368 states, 35017668 rules, 88 s
    messages-egress: pass, 6359596 states, 30858923 rules, 59 s
    commit: pass, 15583033 states, 42631870 rules, 91 s

| Model | States | Rules fired | Time | Checks |
|---|---|---|---|---|
| messages, ingress scope | 6,646,368 | 35,017,668 | 88 s | assertions, invariants, liveness |
| messages, egress scope | 6,359,596 | 30,858,923 | 59 s | assertions, invariants, liveness |
| commit, with claims | 15,583,033 | 42,631,870 | 91 s | assertions, invariants, stuck deadlock |

The three models took 4 min 33 s of wall time together. The planted faults were
not run again on this commit; their last runs are given in the sections on
claims and on planted faults.

Before the event resend the message model had 6,081,075 states (108 s). In the
message model the exploration takes about a third of the time and rumur's final
liveness pass, which runs on one thread, the rest.

The script was also seen to fail as it should: with rumur missing from the path
it stops with exit 2 (`run.sh: rumur not found`), with `MURPHI_TIMEOUT=5` both
models end in `time-out after 5 s` and exit 1, and with a stand-in rumur whose
verifier prints no summary both end in `result not understood` and exit 1. With
the `SCOPE` line taken out of a copy of the message model, an egress-scope fault
ends in `could not set scope EGRESS in messages` and exit 1.

## Findings in the protocol as planned

**A walk read a re-armed entry's unwritten word (commit model, first run).**
The first run of the commit model, with the start point of the plan (commit
count and accepted-write count), stopped with `hit differs from sequential
processing`. Entry 2 was removed, the list emptied, and entry 2 re-armed into the
empty list. The re-arm moved the head to 2 on chip at once, while its SRAM write
of entry 2's word 1 (next 0) was still unaccepted. A header dispatched after that
commit read head 2, then entry 2's old next pointer (3), and hit entry 3, which
had been removed. The record of the re-arm counted against the walk, but the
stale check compares records only with the hit and its predecessor, and the walk
had wandered through entries that neither names. With a walk limit of 3 the same
walk passed two removed entries before its hit (`tests/cases/murphi_rearm_stale_path.txt`):

    Assertion failed: hit differs from sequential processing
    Rule "host remove", e: 1 / e: 2 / e: 3 fired   (head 0, tail 0)
    Rule "host re-arm", e: 1 ... "sequencer commits head" fired
        head:1  tail:1  pend[1].addr:1  pend[1].word.next:0  log[1].owed:1
    Rule "header arrives", c: 0 fired
    Rule "engine reads entry" fired  engine[1].cur:2  engine[1].pred:1
    Rule "engine reads entry" fired  engine[1].cur:3  engine[1].pred:2
    Rule "engine reads entry" fired  rob[1].hit:3  rob[1].pred:2

The fix keeps every committed SRAM list write in a commit buffer until the SRAM
controller accepts it, and a read issued while the buffer holds a write to its
word takes the buffered word. A walk then never reads a word older than the
commits before its reads, the start point is the commit count alone, and a
resumed walk need not wait for the controller. With the fix the run passes; the
old rule is kept as the planted fault `PLAN_START_POINT`.

**The rule that repeats a walk after a link into an empty list is not enough.**
The sequencer RTL already in the repository keeps the plan's start point and
repeats a hit walk when a counted record linked an entry into an empty list.
That rule was added to the model as `HEAD_LINK_REPEAT` and fails: entry 1 is
re-armed behind entry 3, then entry 3 is removed from the head, and the
successor rule moves the head to entry 1 before entry 1's own word is written.
The next header follows entry 1's old pointer to entry 3 and hits it
(`tests/cases/murphi_rearm_head_unlink.txt`). The commit buffer closes this case
as well. The RTL was not changed here and not run against the case.

**A re-arm can commit after its tail has moved.** The plan has a re-arm read the
tail's word 1 at dispatch and write it at commit, and says nothing of a tail
that changes in between. When a remove of the tail commits first, the re-arm
either links behind an entry that has left the list or writes the new tail's
word with the old tail's ignore bits. The rule was fixed while the model was
written (the re-arm re-reads the tail when the handler row's tail differs at
commit), and the planted fault `NO_TAIL_CHECK` shows the failure
(`tests/cases/murphi_rearm_tail_moved.txt`).

**The last header of a burst could be lost for good (message model).** The
specification sets resend request for a header frame with an unexpected number,
but a frame whose frame word is damaged cannot be told to be a header, and when
it is the last one sent nothing later shows the gap. The rule that every dropped
frame sets resend request was written into the model from the start; the planted
fault `SILENT_DROP` fails the liveness check
(`tests/cases/murphi_link_last_header_damaged.txt`).

**A clock stop the generator does not see leaves a header unsent (message
model).** A run with two link faults failed liveness: the ingress clock stopped
twice while the last header was on the wire, no link status reached the
generator in between, and the model's one-bit link epoch came back to its old
value. The generator saw neither rx trained clear nor a new epoch and waited for
ever. With the design's eight-bit epoch the same needs 256 stops or one stop
shorter than the status interval, but nothing in the plan covers it. The
receiver now sets resend request when training completes, and the planted fault
`QUIET_RETRAIN` keeps the old behaviour
(`tests/cases/murphi_link_unseen_retrain.txt`):

    liveness property "every header completes" violated:
    ... "generator sends header" (header 2), "ingress clock stops",
    "link retrains", "ingress clock stops", "link retrains",
    "link status sent" ...

**The reuse hold.** The plan's hold did not wait for a remove of the same entry
that is still in flight; the model holds for it. With the commit buffer and the
stale check above, the relaxed rules `HOLD_IGNORES_RM` and `NO_HOLD` pass for one
handler, so the checks do not depend on the hold at these sizes. It stays in
the protocol because moves of an entry between handlers are not modelled.

| Rule | As planned | As checked | Evidence |
|---|---|---|---|
| Start point | commit count and accepted-write count | commit count, with the commit buffer forwarding to reads | `PLAN_START_POINT`, `HEAD_LINK_REPEAT` fail |
| Repair start | after every earlier write is accepted | at once | passes |
| Re-arm with a moved tail | not stated | re-read the new tail | `NO_TAIL_CHECK` fails |
| Reuse hold | items dispatched before the free | also while a remove of the entry is in flight | `HOLD_IGNORES_RM`, `NO_HOLD` pass |
| Dropped frame | resend request for header frames | resend request for every dropped frame | `SILENT_DROP` fails |
| End of training | generator resends when it sees rx trained | receiver also sets resend request | `QUIET_RETRAIN` fails |

## Findings on event resend (message model)

The event resend was written into the model before its RTL. The model keeps every
event in the event bridge until an acknowledgement covers it, carries the far
end's next expected event number and resend request on the queue credit frame,
and goes back to the oldest held event on a request and after a tx retrain. It
passes in the egress scope, with two faults from event frame damage, tx
retrains, ingress clock stops and damaged queue credit frames, four event numbers
and a bridge of two. What the writing of the model settled is below.

**A frame lost to a tx retrain leaves no trace when it is the last one.** With
the go-back after training taken out (`NO_TX_REWIND`) the model fails liveness:
header 2's event, the last on queue 1, is sent, the egress link retrains and
loses it, and the far end, which never sees a later number, never asks
(`egress link retrains`, `egress training ends`, then nothing). The framer
therefore goes back after every training. The far end could set its request at
the end of its own training instead, but the transmitter knows of the retrain
first.

**An rx retrain needs no go-back.** An ingress clock stop loses every queue
credit frame on the wire, and with it acknowledgements and requests. The model
passes with no go-back on the rx side, because the far end sends a queue credit
frame after every training of the ingress link, which repeats its state.

**The acknowledgement needs no credit epoch.** Event numbers do not restart
with a credit epoch, so the acknowledgement is taken from every good queue
credit frame. A core reset is not in the model, and a reset of the core and tx
domains together, which does restart the numbers, is listed as open.

**A resent event must not use credit again** (`RESEND_RECOUNTED`, liveness
violated): with the recount, queue 1's credit is used up by its own resend and
never returns.

| Rule | As checked | Evidence |
|---|---|---|
| Bridge slot freed | only by an acknowledgement that covers it | `EARLY_FREE` fails |
| Go-back point | the oldest held event, after the frame in progress | `RESEND_AFTER_ACK` fails |
| Far end takes | only the expected number, drops older quietly, asks on newer | `FAR_TAKES_AHEAD` fails |
| Damaged event frame | far end sets its resend request | `QUIET_EVENT_DROP` fails |
| Tx retrain | framer goes back after training | `NO_TX_REWIND` fails |
| Rx retrain | no go-back, the far end repeats its state | passes without one |
| Credit | counted once, when the event enters the bridge | `RESEND_RECOUNTED` fails |

## Runs that failed on the models themselves

The first commit model had no bound on arrivals and a start state per kind
assignment of four entries. With three kinds it had explored 588 million states
after 21 minutes and was stopped when it had taken 48 GB. Arrivals are now
bounded per start state, and kinds are swept for headers only.

The first stale check of the commit model applied the records one after another
and moved the predecessor when a record removed it, so it compared a later link
record of the walk's own predecessor with the moved one and missed it. The first
counterexample above (`tests/cases/murphi_rearm_stale_next.txt`, walk limit 2)
depends on that weakness: with every record compared with the walk's own hit and
predecessor, as the plan states and the RTL does, it ends in a repeat. The
deeper case with a walk limit of 3 fails with either check.

The first generator of the message model sent header n only while the credit
count was at most the bridge depth ahead of n. After a go-back to a stale
accepted count it was further behind than that and stopped sending, a liveness
failure of the model, not of the protocol. The generator now compares serially
against its highest header sent.

The first message model with event resend allowed every fault of both links in
one run. It had explored 47 million states when it was stopped at the five
minute time-out, with the liveness pass still to come. Splitting it into an
ingress scope (egress link lossless, acknowledgement at once) and an egress scope
(one engine, no repair, damage to queue credit frames only) brought each under
two minutes. The ingress scope still had 11.6 million states while its egress
link went through the bridge and the wire step by step, and `SILENT_DROP` timed
out in its liveness pass, which is why the ingress scope delivers and
acknowledges an event in one step.

The first `RESEND_RECOUNTED` counted every resend again and timed out at 300 s,
because repeated go-backs wrapped the sent counts round the modulus. Counting it
again only up to the credit missed the fault, since with one far-end slot per
queue the credit is always used up already. It now counts each event a second
time once only, and fails liveness in 235 s.

With every rule in place the commit model ran past five minutes on the loaded
machine (45 million of 51 million states at the time-out). The header sweep was
cut from four to three entries, configured runs from six to five items, and
configuration 4 now starts after two removals instead of making them, which
brought it from 14.3 to 2.7 million states.

## Planted faults

Every planted fault is reported (`murphi/run.sh planted`, exit 0):

| Model | Fault | Reported as | States | Time |
|---|---|---|---|---|
| messages | `SILENT_DROP` | liveness violated | 6,552,518 | 103 s |
| messages | `NO_CREDIT_REPEAT` | liveness violated | 6,620,456 | 110 s |
| messages | `COUNT_RESET` | invariant engine ownership | 15,419 | 0 s |
| messages | `QUIET_RETRAIN` | liveness violated | 7,474,721 | 114 s |
| messages | `BUSY_ENGINE` | message to an engine that has not taken the last one | 394 | 0 s |
| messages, egress | `EARLY_FREE` | resend asked for an event that has left the bridge | 35,321 | 0 s |
| messages, egress | `RESEND_AFTER_ACK` | liveness violated | 5,190,383 | 56 s |
| messages, egress | `FAR_TAKES_AHEAD` | event lost, duplicated or out of arrival order | 1,056,588 | 6 s |
| messages, egress | `NO_TX_REWIND` | liveness violated | 7,259,906 | 97 s |
| messages, egress | `QUIET_EVENT_DROP` | liveness violated | 5,812,151 | 67 s |
| messages, egress | `RESEND_RECOUNTED` | liveness violated | 9,419,522 | 235 s |
| commit | `NO_MATCH_STALE` | no-match differs from sequential processing | 58,057 | 0 s |
| commit | `NO_SUCCESSOR_FIX` | idle list differs from sequential list | 163,982 | 1 s |
| commit | `NO_RESUME_COUNT` | hit differs from sequential processing | 1,180,574 | 7 s |
| commit | `HOLD_AFTER_SEQ` | deadlock | 467,759 | 2 s |
| commit | `NO_RESUME_REPEAT` | no-match differs from sequential processing | 4,636,849 | 21 s |
| commit | `NO_FORWARDING` | idle list differs from sequential list | 115,971 | 0 s |
| commit | `NO_TAIL_CHECK` | word 1 written from another entry's image | 459,428 | 2 s |
| commit | `PLAN_START_POINT` | hit differs from sequential processing | 1,845,786 | 11 s |
| commit | `HEAD_LINK_REPEAT` | hit differs from sequential processing | 2,028,311 | 10 s |

The counterexamples in short:

- `SILENT_DROP`: headers 0 and 1 accepted, header 2's frame damaged, nothing
  follows, no resend request, header 2 never sent again.
- `NO_CREDIT_REPEAT`: the far end's queue credit frame is damaged, no repeat
  follows, and the completions wait for credit for ever.
- `COUNT_RESET`: a clock stop clears the accepted count, the generator resends
  from the old numbers, and a header number reaches the bridge twice, so two
  engines walk it (before the event resend, the same run reached the bridge
  overflow first).
- `QUIET_RETRAIN`: as in the findings above.
- `BUSY_ENGINE`: two headers dispatched to engine 1 before it takes the first.
- `NO_MATCH_STALE`: list a-once, a-once, ab-once, limit 2. A class-b header
  ends at the limit while a class-a header ahead of it unlinks the first entry;
  committed as a no-match, where sequential processing hits the third entry
  (review finding R3).
- `NO_SUCCESSOR_FIX`: list b-once, ab-once, a-once. A class-a header hits entry
  2, a class-b header behind it hits entry 1 having read entry 1's next as 2.
  The unlink of entry 1 writes the head to 2 and links entry 2 again (second
  review, case 1).
- `NO_RESUME_COUNT`: configuration 5, two class-a headers hit entry 2. The
  second resumes from entry 3 with a count of 0 and hits entry 4, where the
  limit of 2 ends a sequential walk at entry 3.
- `HOLD_AFTER_SEQ`: configuration 4, remove 3 then re-arm 3 and re-arm 1. The
  re-arm of 3 waits at the head for the re-arm of 1 behind it (second review,
  case 2).
- `NO_RESUME_REPEAT`: configuration 6, a resumed walk counts removed entries,
  reaches the limit and reports a no-match where a fresh walk hits entry 5
  (second review, case 5).
- `NO_FORWARDING`: a header reads entry 1 after an unlink's write of it was
  accepted into the write queue but not yet written to the SRAM, and links an
  unlinked entry again.
- `NO_TAIL_CHECK`, `PLAN_START_POINT`, `HEAD_LINK_REPEAT`: as in the findings.
- `EARLY_FREE`: event 0 is sent and its slot freed, the frame is damaged, and
  the far end's request names event 0, which has left the bridge. The RTL fault
  of the same kind (slots freed without an acknowledgement) fails the egress unit
  testbench (plant `early_release`) and the top-level case `egress_damage` (no
  progress for 1,040 us).
- `RESEND_AFTER_ACK`: the go-back starts one event late, the far end asks again
  and again for the event that is never resent. Covered by `egress_damage`.
- `FAR_TAKES_AHEAD`: event 1 is taken while event 0 is still missing, and event
  0 arrives later out of order. The far end of the testbench takes only the
  expected number and fails on a gap without a lost frame.
- `NO_TX_REWIND`: as in the findings. The egress unit testbench resets the tx
  domain inside a frame with frames unacknowledged. The top-level reset cases
  drain the bridge first, so the host cannot reach this case.
- `QUIET_EVENT_DROP`: the last event frame is damaged and nothing follows it.
  Case `murphi_event_last_damaged` (12 headers, the last header's event frame
  damaged), and header 399 in `egress_damage`. With the go-back on a request
  taken out of a copy of the RTL (the unit plant `no_go_back`), the case fails
  with no progress for 1,000 us.
- `RESEND_RECOUNTED`: as in the findings. `egress_damage` damages the first
  events of two queues held by a credit stall, which are sent on the credit that
  the stall's end returns.

Relaxed rules that still pass (`murphi/run.sh variants`, exit 0):
`HOLD_IGNORES_RM` 11,675,835 states in 89 s, `NO_HOLD` 11,968,473 states in
83 s, `LINK_FIRST` 11,700,084 states in 66 s.

## Not checked

Section 5 of `doc/protocol_models.rst` lists what the models leave out. The
main gaps are entries moved between handlers, append with new match words and
binding (so the binding-read ordering of the second review's case 4 is not
checked), handler writes, lists longer than five entries, and more than three
items in flight. The two links' faults are checked in separate scopes, not
together, and a reset of the core and tx domains together, which restarts the
event numbers, is not modelled. The cases `egress_damage` and
`murphi_event_last_damaged` pass in the top-level CI run of the tree of commit
2220e2f (28 passed, 0 failed, `TB_JOBS=4`).

For claims, the model looks committed claims up in its three log records, where
the RTL keeps the eight newest for 16 commits, and it has no skip masks, the
RTL's coverage by sequence distance being modelled as a mark on the covering
record. The claims counterexamples (`DONE_UNCOUNTED` and the first failure
above) were not written as testbench cases, and the core testbench's claim
cases never reach a skip that is not covered.
