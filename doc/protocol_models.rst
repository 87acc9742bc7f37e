===========================================
Dispatch Matcher Prototype, Protocol Models
===========================================

1. Design
=========

The ordering and repair protocol of the matcher is checked with two Murphi
models before the engine and sequencer RTL is written. The message model
(``murphi/messages.m``) follows headers from the generator over the ingress
link into the header bridge, through dispatch, commit and repair to the event
queues, and through the event bridge and the egress link to the far end under
queue credits, with event resend and the trigger event of the counter
threshold trigger. The commit model
(``murphi/commit.m``) follows one handler's list through the match engines, the
commit buffer, the SRAM controller, the reorder buffer and the list-write log,
one core cycle of one unit at a time, and compares every committed result with
sequential processing of the same items in sequence order.

Both models are checked with rumur. ``murphi/run.sh`` translates each model,
compiles the verifier with ``cc -O2 -mcx16`` and runs it on four threads
(``MURPHI_THREADS``) with a time-out of five minutes. It fails on a missing tool, a translation or compile error, a
time-out, an output it cannot parse and on any error the verifier reports.
Build products go to ``build/murphi/``.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Runs
     - Passes when
   * - ``murphi/run.sh``
     - both models as specified, the message model in each of its three scopes
     - no verifier reports an error
   * - ``murphi/run.sh planted``
     - every planted fault of both models
     - every planted fault is reported
   * - ``murphi/run.sh variants``
     - every relaxed rule of the commit model
     - no relaxed rule is reported
   * - ``murphi/run.sh MODEL:NAME``
     - one planted fault or relaxed rule of ``messages`` or ``commit``
     - as above for that name

A planted fault is selected by the ``PLANT`` constant and a relaxed rule by the
``VARIANT`` constant. The script writes a copy of the model under
``build/murphi/`` with the constant set, so the model in ``murphi/`` always
describes the specified protocol. The message model has a ``SCOPE`` constant
as well (section 2.2), and a planted fault marked ``egress scope`` or
``trigger scope`` in the model runs in that scope.

2. Message model
================

2.1 Contents
------------

The message model contains the units below. Every message is taken by a rule
of its receiver, and a message that the receiver's state does not expect stops
the check with an error.

.. list-table:: Units of the message model
   :header-rows: 1

   * - Unit
     - State
     - Takes
   * - Header generator and far end
     - next header, highest header sent, credit count seen, training flag,
       link epoch seen, held and taken events per queue, lowest event each
       queue may take next, next expected event number, event resend request
     - link status, event frames
   * - Ingress link
     - ordered wire of header and queue-credit frames, the latter with the
       far end's event acknowledgement and resend request
     - frames from the generator
   * - Receiver and header bridge
     - accepted count, resend request, rx trained, link epoch, bridge
       contents, read-out count
     - frames from the wire
   * - Parser
     - none beyond the bridge
     - headers from the bridge
   * - Match engines
     - busy flag and header, one-message inbox
     - dispatch and repair messages
   * - Sequencer
     - reorder buffer (header, phase, repaired flag)
     - engine results
   * - Binding unit
     - trigger armed or the header that fired it, trigger queue, held trigger
       event
     - committed headers
   * - Event-queue engine
     - pool per queue, sent count and credit count per queue
     - completions and trigger events, queue credits
   * - Event bridge and framer
     - held events in order, send position, number of the oldest held event,
       tx trained, events still held from before a core reset
     - events on credit, acknowledgements and resend requests
   * - Egress link
     - ordered wire of event frames (event number, event and sending queue)
     - event frames from the framer

The link carries link sequence numbers and cumulative counts modulo 8, and every
count starts two short of the wrap, so each run crosses it. The generator keeps
absolute header numbers and places a count read from the link against the
highest header it has sent.

In the trigger scope the counter threshold trigger is armed at the start of a
run. The commit of any header may fire it, at most once per run, with either
queue as trigger queue. The completion enters the event-queue engine in the
commit step, as every completion does, and the trigger event goes to the
binding unit. It waits there while the trigger queue's pool has no room, and
the sequencer commits nothing while it waits. The model names the completion
of header n event 2n and its trigger event 2n + 1, so the events of every queue
must reach the far end in ascending order. An event frame carries
the queue that sent it, as word 2 of the event does, and the far end sorts
events by that queue.

The link faults below can happen at any point, at most twice in one run in any
mix, and at most once in the trigger scope. Which of them a run allows depends
on its scope (section 2.2).

.. list-table:: Link faults
   :header-rows: 1

   * - Fault
     - Effect in the model
   * - Damaged frame
     - the oldest frame on the ingress wire is lost, and the receiver cannot
       tell its type
   * - Ingress clock stop
     - every frame on the ingress wire is lost (the partly sent frame and any
       control frame), rx trained clears, and the rx PHY later retrains
   * - Damaged event frame
     - the oldest frame on the egress wire is lost, and the far end sets its
       resend request
   * - Tx retrain
     - every frame on the egress wire is lost, and the framer sends nothing
       until training ends
   * - Core reset (egress and trigger scopes)
     - the events in the event bridge become the events from before the reset,
       which must be acknowledged before the credit epoch changes; nothing
       else of the reset is modeled

In the egress and trigger scopes the receiver retrains after a clock stop only
once the generator has read a link status with rx trained clear and sends
training sequences. The acknowledgement is applied in the step in which the
receiver takes the queue credit frame. The rx to tx crossing carries a latest
value, so a sample that it drops has the same effect as a credit frame lost on
the wire, which the damaged-frame fault already covers.

The stale check is not part of this model. A first result at the head of the
reorder buffer may commit, resume or repeat, and a repaired result commits.

2.2 Sizes
---------

The sizes of one run are listed below.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Headers sent
     - 3 (headers 0 and 1 on queue 0, header 2 on queue 1)
   * - Count modulus
     - 8, counts start at 6
   * - Header bridge
     - 2 headers
   * - Frames on the ingress wire
     - 2
   * - Engines, reorder buffer
     - 2, 2
   * - Event queues
     - 2, pool of 1 reserved entry per queue and no shared entry
   * - Far-end queue depth
     - 1 event per queue
   * - Link faults
     - 2 per run, 1 in the trigger scope
   * - Counter threshold trigger (trigger scope)
     - armed at the start of the run, fired by at most one header, trigger
       queue 0 or 1
   * - Events per run
     - 3, or 4 when the trigger fires
   * - Event bridge (replay buffer), frames on the egress wire
     - 2, 2
   * - Event number modulus
     - 4, numbers start at 2

Each run has one of three scopes. The ingress scope allows every ingress fault
with the sizes above and takes the egress link as lossless, so an event reaches
the far end and is acknowledged in the step that puts it into the event bridge.
The egress scope allows both egress faults, the ingress clock stop and damage
to queue credit frames (never to header frames), with one engine and a reorder
buffer of one, in which every result commits at once. The trigger scope is the
egress scope with the trigger armed and one link fault per run. Each scope
alone runs under five minutes, where the ingress and egress scopes together
had not finished after five. The fourth event of a firing multiplies the
states. With two link faults the trigger scope had not finished after fifteen
minutes, even with header 0 as the only header that fires, and the ingress
scope with the trigger armed was still in its liveness pass at the five-minute
time-out (run record of the protocol models, section on the counter threshold
trigger, runs before c7992c7). The trigger is therefore checked in the trigger
scope only.

2.3 Checks
----------

The properties below are checked in every reachable state.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Kind
   * - A header written into the bridge is the next in generator order (no
       header lost or duplicated)
     - assertion
   * - The bridge never overflows (header credits)
     - assertion
   * - Every event that the far end takes on a queue is the next event of that
       queue in header order, where a trigger event takes the place of its
       header, directly after the header's completion when both use one queue
       (no completion or trigger event lost, duplicated, reordered or sent on
       another queue)
     - assertion
   * - A resend request names an event still held in the event bridge
     - assertion
   * - The send position lies within the held events
     - invariant
   * - The far end never holds more events on a queue than its depth (queue
       credits)
     - assertion
   * - No engine gets a message before it has taken the last one, no engine
       gets a message while walking, a repair message names the waiting head,
       and a result names an item that is walking
     - assertions
   * - No two engines walk one header
     - invariant
   * - From every reachable state a state is reachable in which every header's
       completion, and the trigger event if the trigger fired, has reached the
       far end
     - rumur liveness

2.4 Planted faults
------------------

Each planted fault below must be reported. Section 5 of ``runs/murphi.md``
holds the results, ``runs/egress_resend_fix.md`` those of ``STATUS_FROZEN``,
and the run record's section on the counter threshold trigger those of the
three trigger faults, which run in the trigger scope.

.. list-table:: Message model planted faults
   :header-rows: 1

   * - Name
     - Fault
   * - ``SILENT_DROP``
     - a damaged frame does not set resend request
   * - ``NO_CREDIT_REPEAT``
     - queue credits are sent only after events are taken and after a retrain,
       never repeated
   * - ``COUNT_RESET``
     - the clock-loss reset clears the accepted header count
   * - ``QUIET_RETRAIN``
     - training ends without setting resend request
   * - ``BUSY_ENGINE``
     - the parser sends to an engine whose inbox is still full
   * - ``EARLY_FREE``
     - a bridge slot is freed when its frame is sent, not when it is
       acknowledged
   * - ``RESEND_AFTER_ACK``
     - a resend starts one event after the acknowledged number
   * - ``FAR_TAKES_AHEAD``
     - the far end takes an event frame with a newer number than it expects
   * - ``NO_TX_REWIND``
     - the framer does not go back after a tx retrain
   * - ``QUIET_EVENT_DROP``
     - a damaged event frame does not set the far end's resend request
   * - ``RESEND_RECOUNTED``
     - a resent event is counted against its queue's credit again
   * - ``STATUS_FROZEN``
     - after a core reset the whole link status waits for the events from
       before the reset, not only the credit epoch
   * - ``TRIGGER_OVERTAKEN``
     - the sequencer commits the next header while the binding unit holds a
       trigger event
   * - ``TRIGGER_DROPPED``
     - a trigger event whose queue is full is dropped
   * - ``TRIGGER_OWN_QUEUE``
     - the trigger event is sent on its completion's queue

3. Commit model
===============

3.1 Contents
------------

The commit model holds the tables below for one handler. Every rule of the
model is the work of one unit in one core cycle, and the units interleave in
any order, which includes every timing that stalls of any length give.

.. list-table:: Tables of the commit model
   :header-rows: 1

   * - Table
     - Contents
   * - Handler row
     - head, tail, walk limit
   * - SRAM
     - word 1 of every entry (next pointer and the entry whose ignore bits it
       carries). Match bits and use-once flags are fixed in a run.
   * - Controller write queue
     - one accepted write, forwarded to every read served after it
   * - Commit buffer
     - up to 2 committed writes not yet accepted by the controller, forwarded
       to every read issued while they wait
   * - List-write log
     - 3 records (change, entry, writer, value, writer image, writes not yet
       accepted, items it counts against, honoured, moved the tail, items whose
       skip it covers)
   * - Reorder buffer
     - 3 items with kind, phase, walk result, repair state, claim (entry and
       next pointer), the items whose claims it skipped, and the result of
       sequential processing
   * - Hold sets
     - per entry, the items in flight when the entry was last freed
   * - Engines
     - 2 walk contexts (item, current entry, predecessor and its image, entry
       followed from the predecessor, count, look-up done, forwarded word)
   * - Sequential list
     - head, tail and next pointers after every item sequenced so far

The units act as listed below.

.. list-table:: Steps of the commit model
   :header-rows: 1

   * - Step
     - Unit
     - Action in one core cycle
   * - Header arrives, host remove
     - parser
     - sequence number, handler-row read, start point, sequential result,
       dispatch to the first free engine
   * - Host re-arm
     - parser
     - sequence number and tail read, unless the reuse hold applies
   * - Engine looks entry up
     - engine
     - skip of a claimed entry, wait for an older walk's compare, or the
       entry's read issued
   * - Engine reads entry
     - engine and SRAM controller
     - one two-word entry read, compare, claim published on a use-once hit
   * - Controller accepts write
     - SRAM controller
     - oldest buffered write into the write queue
   * - Write queue drains
     - SRAM controller
     - write queue into the SRAM
   * - Sequencer commits head
     - sequencer
     - stale check, list writes, handler row, log record with its honoured
       mark, hold set, covers of the skips of younger items, or a resume or
       repeat that withdraws the claim
   * - Resumed or repeated walk starts
     - sequencer
     - repaired walk to the first free engine ahead of dispatch

3.2 Sizes and start states
--------------------------

Every run has 5 entries, 2 engines, a reorder buffer of 3, a log of 3 records,
a commit buffer of 2 and a write queue of 1. The number of items sent is
bounded per start state. Entry kinds are given by the classes of header they
match (none, a, b, or both) and the use-once flag. Header classes are a and b.
Three headers in flight on a list of use-once entries that both classes match
(configuration 3, and the swept lists of three such entries) are the smallest
case in which claims collide: the second walk skips the first claim, and the
third skips both.

The swept start states give every assignment of the 7 kinds to a list of
three entries (343 lists), with a walk limit of 2 and three headers of either
class in any order, enough to fill the reorder buffer. Before claims were added
the sweep had five headers and configurations 7 to 9 five items. With the
look-up step and the claim fields the run took 568 s on a loaded machine, and
these cuts bring it under five minutes. The configured start states below add host removes and
re-arms. Configuration 4 starts after entries 1 and 2 have left the list, with
their old next pointers (1 to 2, 2 to 3) still in the SRAM.

.. list-table:: Configured start states
   :header-rows: 1

   * - No.
     - List (free entries after the bar)
     - Limit
     - Items
     - Edits
     - Purpose
   * - 1
     - a once, b once, ab persistent | a once
     - 2
     - 5
     - 2
     - use-once entries hit by different classes
   * - 2
     - none, a once, b once, ab persistent
     - 3
     - 5
     - 1
     - the same behind a non-matching entry
   * - 3
     - ab once, ab once, ab once | ab once
     - 2
     - 5
     - 2
     - hot use-once list with re-arms
   * - 4
     - a persistent | none, none, a persistent
     - 3
     - 4
     - 3
     - removed entries re-armed while walks read their old words
   * - 5
     - none, ab once, none, a persistent
     - 2
     - 5
     - 1
     - resumed walk reaching past the limit
   * - 6
     - a once, none, ab once, none, b persistent
     - 3
     - 5
     - 1
     - removals ahead of the predecessor of a resumed walk
   * - 7
     - a persistent, ab once, b once | ab once
     - 2
     - 4
     - 2
     - mixed
   * - 8
     - b once, ab persistent, a once | none
     - 2
     - 4
     - 2
     - mixed
   * - 9
     - ab once, a once, b persistent, b once
     - 3
     - 4
     - 2
     - mixed

3.3 Checks
----------

The properties below are checked in every reachable state.

.. list-table:: Commit model checks
   :header-rows: 1

   * - Check
     - Kind
   * - Every committed hit, no-match and limit flag equals the result of
       sequential processing in sequence order (so no entry is hit while it
       should be unlinked)
     - assertion at commit
   * - Every SRAM write of word 1 carries the image of its own entry
     - assertion at commit
   * - With nothing in flight, the handler row and the SRAM list equal the
       sequential list
     - invariant
   * - Every walking item has exactly one engine, no two engines own one
       item, and no engine owns an item that has left
     - invariant
   * - A repaired item is never found stale again, so repair cannot repeat
       without end
     - assertion at commit
   * - Every state with work left has a step to take, and the finished run
       has nothing left
     - rumur deadlock check (stuck)

Liveness is not checked in this model. Every step either consumes an arrival,
advances a walk, moves a write or retires an item, except the repair of the
head, which the repaired-item assertion bounds, so the stuck check covers
deadlock.

3.4 Planted faults and relaxed rules
------------------------------------

Each planted fault below must be reported.

.. list-table:: Commit model planted faults
   :header-rows: 1

   * - Name
     - Fault
   * - ``NO_MATCH_STALE``
     - a no-match walk is never stale
   * - ``NO_SUCCESSOR_FIX``
     - the unlink uses the walk's copy of the hit entry's next pointer even
       when a counted record rewrote it
   * - ``NO_RESUME_COUNT``
     - a resumed walk starts its count at 0
   * - ``HOLD_AFTER_SEQ``
     - the reuse hold is applied at commit, after the sequence number
   * - ``NO_RESUME_REPEAT``
     - a resumed walk reaching the limit reports a limit no-match
   * - ``NO_FORWARDING``
     - the controller write queue does not forward
   * - ``NO_TAIL_CHECK``
     - a re-arm commits with the tail read at dispatch
   * - ``PLAN_START_POINT``
     - the first draft's start point (commit count and accepted-write count),
       no forwarding from the commit buffer, and repairs waiting for every
       earlier write to be accepted
   * - ``HEAD_LINK_REPEAT``
     - as ``PLAN_START_POINT``, with a counted link into an empty list making
       a hit walk repeat
   * - ``SKIP_YOUNGER``
     - a walk also skips the claims of younger items
   * - ``NO_HONOUR_CHECK``
     - a skipped claim whose item did not commit exactly that unlink is never
       found uncovered
   * - ``HONOUR_ANY_NEXT``
     - an unlink of the claimed entry is honoured whatever its ``hnext``
   * - ``IGNORE_UNSKIPPED``
     - every honoured record is set aside, skipped or not
   * - ``NO_WITHDRAW``
     - a repair leaves the claim in place, and the repaired walk claims again
   * - ``DONE_UNCOUNTED``
     - a committed claim is skipped also by a walk that started after the
       unlink

The relaxed rules below are not reported by the checks at these sizes. They
are kept as a record of what the checks do not depend on.

.. list-table:: Commit model relaxed rules
   :header-rows: 1

   * - Name
     - Relaxation
   * - ``HOLD_IGNORES_RM``
     - the reuse hold does not wait for a remove of the entry in flight
   * - ``NO_HOLD``
     - no reuse hold at all
   * - ``LINK_FIRST``
     - a re-arm writes the old tail's word before the entry's own word
   * - ``NO_WAIT``
     - no walk waits for an older walk's compare or for two claims to become
       one
   * - ``NO_CLAIMS``
     - no claims, skips or waits
   * - ``NO_RELINK``
     - a re-arm whose tail moved is always sent back
   * - ``NO_PRED_CHECK``
     - rule 5 never repeats a walk

4. Decisions
============

The protocol of the architecture left the points below open or stated them in
a form that the models showed to be wrong. Each is decided as stated, and the
specification takes the rule from here.

4.1 Commit model
----------------

1. Every SRAM list write stays in a commit buffer from its commit until the
   SRAM controller accepts it, and an engine read issued while the buffer holds
   a write to the same word takes the newest buffered word. A walk therefore
   never reads a word older than the commits before its reads. The first
   draft let a walk read a re-armed entry's unwritten word and follow its old
   next pointer into removed entries (``PLAN_START_POINT``). Repeating every
   walk that counts a link into an empty list does not close the gap, because
   an unlink of the head can also make a re-armed entry the head before its
   word is written (``HEAD_LINK_REPEAT``).
2. A walk's start point is the commit count at its handler-row read. A log
   record counts against the walk when its commit is at or after the start
   point. The accepted-write count is not needed.
3. The stale check compares every counted record with the walk's hit H and
   predecessor P (P is the head when H was the first entry). Records are taken
   oldest first, so the newest write of a word wins.

   a. A record that linked H or P makes the walk repeat.
   b. A record that unlinked H marks H removed. If its writer is not P, the
      walk repeats.
   c. A record that unlinked P marks P removed.
   d. The value of the newest record that wrote P's word 1 (or the head, when P
      is the head) is P's current next pointer.
   e. The value of the newest record that wrote H's word 1 replaces the walk's
      copy of H's next pointer.
   f. H removed and P not removed: the walk resumes from P's current next
      pointer with predecessor P.
   g. P removed and H not removed: if exactly one record removed P, its value
      is H, no record wrote P's word and no newer counted record names the
      record's writer W as writer or entry, the walk commits with predecessor
      W and the image from the record. Otherwise it repeats.
   h. H and P both removed, or P's word written without H removed: repeat.
   i. Otherwise the walk commits, with H's next pointer from rule e.

4. Persistent hits take the same check as use-once hits, because a removed
   hit entry or predecessor changes which entry a sequential walk reaches.
5. A remove walks like a header whose only match is its entry and takes the
   walk limit. A remove that found its entry is checked as a hit, and one that
   did not is checked as a no-match.
6. A no-match walk, with or without the limit flag, repeats when any record
   counts against it.
7. A re-arm reads the tail's word 1 at dispatch. If the tail in the handler
   row has changed by its commit, it re-reads the new tail's word before
   committing, because the word image of the old tail carries the wrong
   ignore bits (``NO_TAIL_CHECK``).
8. A re-arm writes the entry's word 1 (next 0), then the old tail's word 1, or
   the head when the list is empty, and moves the tail. The model found the
   order of the two writes immaterial (``LINK_FIRST``).
9. An unlink of the tail moves the tail to the predecessor when the tail in
   the handler row at commit is the hit entry.
10. A resumed walk continues with the count of entries compared up to P (the
    walk's count less one). A resumed walk that would compare an entry beyond
    the limit is repeated from the handler row.
11. A resumed or repeated walk may start at once. It need not wait for the
    SRAM controller to accept earlier writes, because of decision 1. No
    record counts against it, and it commits without a second stale check.
12. When the log is full, the oldest record is overwritten, and every item it
    still counted against repeats.
13. The commit waits while the commit buffer has no room for its writes.
14. When the parser dispatches and the sequencer commits in the same cycle,
    the dispatch is ordered first. The item reads the handler row and commit
    count from before the commit and is counted in the commit's record and
    hold set.
15. The SRAM controller accepts a two-word entry read as one request, so no
    write is accepted between its two words.
16. An append or re-arm of an entry waits at the parser, before it gets a
    sequence number, while a remove of the same entry is in flight and while
    any item dispatched before the entry's latest committed unlink or remove
    has not committed. The first draft did not wait for a remove in flight.
    Holding after the sequence number deadlocks (``HOLD_AFTER_SEQ``). With
    decisions 1 and 3 the checks found no wrong result without any hold for
    one handler (``NO_HOLD``). The hold is kept because moves of an entry
    between handlers are not in the model.
17. The host re-arms or appends an entry only after it has received the event
    of the header that unlinked it, or after it has sent a remove of it.

4.2 Message model
-----------------

18. The receiver sets resend request for every frame it drops, whether for
    the sequence number, a bad CRC or a framing error. A damaged last header
    otherwise has no successor to show the gap, and the link stops for good
    (``SILENT_DROP``).
19. The receiver sets resend request when training completes. A generator
    that never saw rx trained clear (a short stop, or link epochs that wrap
    between two status frames) otherwise waits for ever for the header lost in
    the stop (``QUIET_RETRAIN``).
20. The generator goes back to the accepted header count on every link status
    with resend request set, and on the first status after training or with a
    new link epoch, after which the far end sends a queue credit frame.
21. Header and queue credit comparisons are serial. Header n may be sent while
    (credit − n) mod 2^32 lies between 1 and 2^31 − 1. After a go-back the
    generator may be further below the credit count than the bridge depth.
22. The event-queue engine holds no queue credit after a reset until the far
    end's first queue credit frame arrives.
23. The link status is a latest-value message. A status frame in flight may
    be lost or overtaken by a newer one.
24. The event acknowledgement and resend request ride on the queue credit
    frame. That frame is already cumulative, repeated after a loss and after
    every retrain, and taken off the link ahead of the header bridge, so the
    acknowledgement inherits its repeat rules, and no frame type is added.
25. An event leaves the event bridge only when an acknowledgement covers it
    (``EARLY_FREE``). The bridge is the replay buffer.
26. A resend goes back to the number acknowledged with the request, after the
    frame in progress, and every slot below that number is freed first
    (``RESEND_AFTER_ACK``). The RTL follows the same rule (egress datasheet,
    section 3).
27. The far end takes only the expected number. It drops an older number
    quietly and sets its resend request for a newer one, a damaged frame or an
    unreadable word (``FAR_TAKES_AHEAD``, ``QUIET_EVENT_DROP``).
28. The framer goes back after every tx training (``NO_TX_REWIND``). A frame
    lost to the retrain leaves no trace at the far end when it is the last one
    sent. An rx retrain needs no go-back, because the far end sends a queue
    credit frame after every training, and the model passes without one.
29. Event numbers do not restart with a tx retrain or a credit epoch, and a
    resent event keeps its number and does not use its queue's credit again
    (``RESEND_RECOUNTED``).
30. The far end repeats its acknowledgement while the transmitter still holds
    an event it has taken, and its request while the request is set. In the
    model a repeat is sent whenever no queue credit frame is on the wire and
    the transmitter's state differs from the far end's.
31. After a core reset only the credit epoch waits for the events from before
    the reset to be acknowledged. Every other status field goes on, because an
    ingress clock stop inside the wait must still reach the generator, whose
    training is the only way to retrain the ingress link that carries the
    acknowledgements (``STATUS_FROZEN``).

4.3 Claims
----------

24. A use-once hit publishes its claim (entry and the next pointer read) at
    the compare. A resume or a repeat withdraws the claim, and the repaired
    walk publishes none. A repaired walk that claimed again let a skip of its
    first claim be covered by the record of its second (``NO_WITHDRAW``).
25. A walk looks up the claims of older items only (``SKIP_YOUNGER``).
26. A skip is covered only by the honoured record of the claiming item, and an
    unlink is honoured only when it removes the claimed entry with ``hnext``
    equal to the claimed next pointer (``NO_HONOUR_CHECK``,
    ``HONOUR_ANY_NEXT``). Only the covering records are set aside
    (``IGNORE_UNSKIPPED``).
27. An honoured unlink stays visible as a committed claim, but only to walks
    whose start point is at or before the unlink. Otherwise a repeated walk
    skips an entry that was re-armed after its unlink and is found stale again
    (``DONE_UNCOUNTED``). The RTL needed committed claims because walks that
    had read the old pointer before a commit reached the entry after its claim
    was gone, hit it, and set off a chain of resumes.
28. Rule 5 repeats a walk only when the newest logged pointer of P differs from
    the one that the walk followed from P. With claims P is usually an entry
    ahead of the claimed ones, whose pointer honoured unlinks rewrite while
    the walk is in flight, and the first RTL run repeated nearly every such
    walk. The relaxed rule ``NO_PRED_CHECK``, which never repeats by rule 5, is
    not reported at these sizes, so the model shows the refined rule safe but
    gives no case that needs rule 5 at all.
29. Waits only order the walks. The relaxed rule ``NO_WAIT`` passes. Two claims
    on one entry make the walk wait until one is left.
30. A re-arm whose tail a counted link moved links behind the new tail with the
    image that the link logged, and a re-arm into a list emptied since dispatch
    links as head. The relaxed rule ``NO_RELINK`` (always send back) passes.

5. Left out
===========

The models leave out the items below. Each is covered by the testbench or by
the reference model, or is listed as open.

.. list-table:: Not modeled
   :header-rows: 1

   * - Item
     - Reason or cover
   * - More than one handler, and entries moved between handlers
     - state space; the reuse hold (decision 16) is kept for it
   * - Append with new match words and binding, handler write
     - state space; the binding read before commit (second review, case 4)
       is not checked
   * - Counters, buffer offsets, binding words, event contents
     - reference model and testbench
   * - Lists longer than 5 entries, walk limits above 3, more than 3 items in
       flight or 2 engines
     - state space
   * - Log coverage loss with a long log
     - the 3-record log overflows in the model, so repeats from lost coverage
       are covered only at that depth
   * - Core reset apart from the hold of the link status (cleared pool,
       header bridge and counts, the credit epoch itself), and in the ingress
       scope the generator's part in a retrain
     - egress unit testbench and the top-level cases ``reset_core``,
       ``reset_core_then_stop`` and ``reset_core_in_stop``
   * - The tx reset sequence (event port closed, no wait for
       acknowledgements)
     - reset controller testbench and the top-level case
       ``reset_tx_misaligned``
   * - Egress and ingress faults in one run, and the header path at full size
       together with egress faults
     - state space; each scope alone is checked (section 2.2)
   * - Timing of the far end's requests and the holdoff between them, and the
       rule that a further loss while the request is set waits for the 2 us
       repeat
     - the model allows any timing, so the rules hold for every interval, and
       the intervals are set in the specification, section 4.6
   * - A reset of the core and tx domains together, which restarts the event
       numbers
     - happens only at power-on and ``reset_n``, which restart the far end
       too, and the reset controller keeps the two apart otherwise (reset
       controller testbench)
   * - Bridge, pool and far-end depths of the design (512, 1,024, 64)
     - the model uses 2, 1 per queue and 1, which gives the same full and
       empty cases
   * - Parallel walk and stale check inside the message model
     - commit model
   * - Rates
     - the rate scenarios of the testbench
   * - The RTL's eight committed claims, skip masks of 16 and the time-out of
       a committed claim after 16 commits
     - the model looks committed claims up in its log of 3 records; the core
       testbench's claim cases
   * - The threshold compare, the counter values, arming by the host, writes
       of ``TRIGGER`` and ``THRESHOLD`` during traffic, and the trace record
       of type 5 (the model lets any commit fire the trigger)
     - reference model and testbench (testbench datasheet, section 4.3)
   * - A second firing in one run, and a trigger event held back because the
       previous trigger record still waits
     - open; one firing per run, as the host must arm the trigger again after
       each firing
   * - The trigger together with two link faults, with repair or with two
       engines (ingress scope)
     - state space; the trigger scope has one fault and one engine (section
       2.2)
   * - The binding unit's event register for completions and the cycle of the
       compare
     - the commit waits for pool room instead, which stalls the sequencer in
       the same way; the binding unit datasheet, section 3.5, gives the
       design
   * - A core reset that disarms the trigger or loses a held trigger event
     - open; the core reset of the model is only the hold of the link status
   * - A list with a loop, which only illegal host edits make
     - open: a walk can skip round a loop of claims without end, because a
       skip is not counted against the walk limit
