==========================================
Dispatch Matcher Prototype, Design Review
==========================================

1. Review table
===============

The plan was reviewed before design work by working concrete cases through it.
Every fault below was shown with a failing case, and the plan was changed for each.
The last column names the test or run that covers the fault. A row that says
*open* has no covering test or run yet.

Rows A1 to A10 are the faults found in the architecture before design work. Rows
B1 to B5 are the cases of a second reading of the plan. Rows M1 onwards are the
counterexamples of the protocol models (section 2 of the protocol models
document). Rows C1 to C6 are the faults found by a separate review of the claims
change (specification, section 7.8), which was given only the requirements, the
specification and the change. Rows E1 to E7 are the faults that a
separate review of the egress event resend found. Row H1 is the fault that a
separate review of the engine's reads ahead, early release and link image
registers (engine datasheet, sections 3.2 and 3.3) found. Rows G1 to G9 are
the functional gaps found in reading the built design against the
requirements, each shown by its failing case. Rows W1 to W3 are the faults that
a separate review of the held-back reads (the once copy in word 1, the
sequencer's guess of a claimed successor and reads ahead after the claim) found
by working cycle sequences through the RTL; none changes a result. Rows T1 to T7
are the faults that a separate review of the counter threshold trigger
(specification, section 5.4), given only the requirements, the specification
and the change, showed by simulation of the changed units or by reasoning.
Rows R1 to R7 are the faults that a separate review of the reset crossings
(clock and reset plan, section 2) found by working clock edges of both domains
through the plan, and one that the reset controller testbench showed.

.. list-table:: Review table
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - List A, B, both use-once, every header matching. Header 2 took its start
       point at its later read of A, after header 1 had unlinked A, so A was
       consumed twice.
     - critical
     - The handler table is on chip, the start point (commit count and accepted
       write count) is taken at the handler read, and a repeated walk reads the
       handler row again.
     - model: ``tests/model/test_review.py`` (R1 cases); top level: ``r1_two``, ``r1_eight``
   * - A2
     - List P, A with tail A. Unlinking A wrote only P.next, a refill linked C
       behind the dead A, and every later header became a no-match. The next
       pointer had no end-of-list code, and the handler row did not fit one word.
     - critical
     - Unlinking the tail moves the tail. Entry 0 is the null pointer. The
       handler row is 72 bits on chip.
     - model: ``tests/model/test_review.py`` (R2 cases); top level: ``r2_tail``, ``r2_only``
   * - A3
     - A no-match walk that reached its walk limit was not checked again after an
       earlier commit removed an entry ahead of it. An entry number removed and
       appended again between two reads of one walk made the walk skip live
       entries.
     - major
     - A no-match walk is stale if any counted record changed its handler's list.
       A freed entry number is not reused until every item dispatched before the
       free has committed (rule in B2).
     - model: ``tests/model/test_review.py`` (R3 cases); top level: ``r3_limit``, ``r3_reuse``
   * - A4
     - Eight headers in flight all hit the first use-once entry of one list. Each
       stale header waited for its write, its engine and a full walk, and the
       rate fell to 0.3 to 2 M headers/s.
     - critical
     - A stale walk whose hit was removed resumes from the logged successor on the
       first free engine, once earlier writes are accepted by the SRAM
       controller, which forwards pending writes.
     - top level: ``hot_short`` (small scale) and the full-length hot scenario
   * - A5
     - With handler words in SRAM, a use-once hit and its refill took 25 words,
       the whole SRAM bandwidth at 3.5 M headers/s.
     - major
     - Handler row on chip, the walk carries the predecessor's word image, and a
       re-arm costs 4 words, at most 22 words per header.
     - hot at 1,000,000 headers on 49e346d: 21.00 words, the re-arm's tail
       word taken from a recent link record (22.00 on 5f78406); full-length
       runs on 5f78406: uniform, burst and fullqueue 18.75 to 18.76;
       ``hot_short`` in CI fails on more than 0.1 dropped reads per header of
       each kind. On d3e6900 hot read 24.92, 2.90 of them dropped early and
       ahead reads
   * - A6
     - Full appends of about 18 bytes at 3.5 M/s need 63 MB/s, above the USB
       FIFO's 60 MB/s.
     - major
     - A re-arm by entry number of 5 bytes (17.5 MB/s).
     - full-length runs on 5f78406 (run record of the full-length runs): hot
       sends 18.00 MB/s to the device at its offer of 3.600 M headers/s, 5.0
       bytes per header and 30% of the FIFO's 60 MB/s; uniform, burst and
       fullqueue 2.43 to 2.50 MB/s
   * - A7
     - A queue credit frame cut by an ingress clock stop was never sent again, and
       with the bridge full a credit frame could not get in, so one full queue
       deadlocked the matcher.
     - critical
     - Cumulative per-queue credits, control frames taken off ahead of the
       bridge, and the far end repeats all counts periodically and after a
       retrain.
     - top level: ``r7_credits``; message model (Murphi)
   * - A8
     - With 64 events per queue and in-order commit, one stalled queue blocked the
       sequencer for every queue within 0.3 ms.
     - major
     - A shared event pool of 1,024 events with a reserve per queue, sized from
       the credit stall stated in the specification.
     - full-length fullqueue run on 5f78406 (run record of the full-length
       runs): queues 0 and 1 withheld together for 2.0 ms fourteen times,
       3.5995 M headers/s over the window, 5,999 retry records, every event in
       order and equal to the model. The lowest rate in one whole millisecond
       at the far end is 3.032 M events/s
   * - A9
     - A core reset cleared the read pointer of the USB command FIFO but not its
       write pointer, so every command ran again. An sram reset dropped accepted
       unlink writes.
     - critical
     - Both ends of a crossing are reset together through a handshake with their
       ports held not-ready, and the ingress clock-loss reset keeps the bridge
       pointers.
     - unit: async FIFO reset test; top level: ``reset_rx``, ``reset_tx_long``, ``reset_sram``, ``reset_usb``, ``reset_core``
   * - A10
     - Through a 36-bit bridge port a header takes 16 core cycles, a cap of
       3.1 M headers/s, and a log scanned one record per cycle did not fit the
       7 cycles per item with re-arms.
     - major
     - A 64-bit bridge read port with only the field words read (2 reads per
       header), and recent log records in registers for a one-cycle stale check.
     - full-length runs on 5f78406 (run record of the full-length runs): hot,
       with a re-arm behind every header, runs at its offer of 3.600 M
       headers/s, 6.94 core clocks per item against the 7.1 that 3.5 M/s
       needs, with the parser busy in 74.5% of the core clocks; uniform takes
       12.20 clocks per item with the parser busy in 90.8%. The busy share
       includes cycles in which the parser holds an item that the sequencer
       refuses, and the sequencer's own occupancy is not measured
   * - B1
     - List P, X, Y, Z with X and Y use-once. H1 matches only Y, H2 only X. H2
       reads X while X.next is still Y. H1 commits and writes X.next = Z. H2
       finds no record against X, P or P.next, counts as fresh and writes
       P.next = Y from its old copy, so Y is matched a second time.
     - critical
     - A hit walk is also stale if a counted record wrote its hit entry's own
       next pointer, and the unlink takes the successor from the newest such
       record.
     - commit model (Murphi); top level: ``b1_next``
   * - B2
     - Header 9 on a long walk, then remove X (10) and append X (11), then headers
       12 to 15 walking. If append 11 waits for every walk started before the
       free, it waits for 12 to 15, which cannot commit before 11, and the
       matcher hangs.
     - critical
     - An append or re-arm that reuses an entry number is held at the parser
       before it is given a sequence number, until every item dispatched before
       the free has committed.
     - commit model (Murphi, reuse hold); top level: ``b2_reuse``
   * - B3
     - The sequencer commits the unlink of X and its write waits in the crossing
       FIFO. An sram reset alone clears the FIFO, so the unlink is lost and an
       engine waits forever for its read. A tx reset clears up to 512 events that
       have used their queue credits, and a queue never sends again.
     - critical
     - Before a domain reset the crossing is drained: new requests are stopped,
       every write is accepted, every read answered and every bridged event sent.
       Only then is the domain reset.
     - top level: ``reset_sram``, ``reset_tx_long``
   * - B4
     - H1's event waits for the pool. H2 hits persistent X and commits with its
       binding word unread. Remove X and append X with a new binding commit. H2
       then reads the new binding and goes to the wrong queue and counter.
     - major
     - The engine reads the hit entry's binding word before the result is
       committed, so a later edit's binding write cannot overtake it, and a
       resumed or repeated walk reads it again.
     - top level: ``b4_binding``
   * - B5
     - Walk limit 8. Seven non-matching entries, use-once X, non-matching B, then
       C. H1 and H2 both hit X. H1 removes X. H2 resumes at B with its entry count
       at zero and hits C, although sequentially it ends at the limit.
     - major
     - The entry count is passed with the result and continued on resume. A
       resumed walk that reaches the limit is repeated from the handler row
       before it reports a no-match.
     - commit model (Murphi, walk limit 2); top level: ``r3_limit`` (handler 3)
   * - M1
     - A re-arm moves the on-chip head at its commit while the entry's own word 1
       is not yet accepted by the SRAM controller. A walk started after the
       re-arm, with the planned start point of commit count and accepted-write
       count, follows the old next pointer into removed entries and hits one.
     - critical
     - List writes wait in a commit buffer that forwards to engine reads, and the
       start point is the commit count alone (specification, section 7.1).
     - commit model; top level: ``murphi_rearm_stale_next``,
       ``murphi_rearm_stale_path``
   * - M2
     - A repair rule that repeats a walk when a counted record links into an empty
       list still fails when an unlink of the head makes a re-armed entry the head
       before its word is written.
     - critical
     - Covered by the commit buffer of M1.
     - commit model (``HEAD_LINK_REPEAT`` planted); top level:
       ``murphi_rearm_head_unlink``
   * - M3
     - A re-arm dispatched with a tail that an earlier remove unlinks before the
       re-arm commits writes the new tail's word 1 from the old tail's image.
     - major
     - The re-arm reads the current tail's word 1 again when the tail moved.
     - commit model; top level: ``murphi_rearm_tail_moved``
   * - M4
     - The frame word of the last header of a burst is damaged. No later frame
       shows the gap, so the header is never resent.
     - critical
     - The receiver sets the resend request on any unreadable frame.
     - message model; top level: ``murphi_link_last_header_damaged``
   * - M5
     - An ingress clock stop inside the last header's frame, with a generator that
       misses the retrain, loses that header for good.
     - critical
     - The receiver sets the resend request at the end of every training.
     - message model; top level: ``murphi_link_unseen_retrain``
   * - M6
     - A re-arm of an entry whose remove is dispatched but not committed takes its
       sequence number before the free is seen, and the reuse hold never applies.
     - major
     - The parser also holds a reuse while a remove of the same entry is in
       flight.
     - commit model; top level: ``b2_reuse``, ``r3_reuse``
   * - C1
     - A re-arm whose tail-moving link record has been pushed out of the log
       takes the tail read at dispatch, links behind an entry that a remove has
       already unlinked, and every later append is lost.
     - critical
     - Every item but a handler write and an out-of-range header is repeated when
       it is uncovered, re-arms and appends included (specification, section
       7.2). The sequencer already applied the uncovered check before the tail
       check, so the text was wrong and the RTL was not.
     - top level at the limit: ``claim_rearm_log_full`` puts sixteen records,
       the most that can count against an item, against a re-arm whose oldest
       record moved its tail, and the sixteen-record log still holds them. No
       top-level case can push such a record out, so the uncovered repeat is
       shown only on a copy of the sequencer with a 15-record log (run record of
       the claim coverage cases). The commit model compares the live tail and
       cannot show this case.
   * - C2
     - A handler write that disables a handler, sequenced between a claimer and a
       skipper, leaves the skipper's hit walk with no rule that repeats it, so
       the header is bound to the entry instead of the default binding.
     - major
     - A counted handler write of the walk's handler repeats a hit walk
       (specification, section 7.3, rule 1). The sequencer already did so.
     - top level: ``claim_handler_write``
   * - C3
     - Eight walks that skipped a claim wait for an older walk of the same list
       that has been sent to a resume and has no engine, and the resume waits
       for an engine: deadlock.
     - critical
     - The wait on an older walk of the same list is not built. A walk waits
       only for an older walk that holds an engine and has the entry looked up,
       read or claimed, which ends at that walk's compare.
     - commit model (wait on a pending compare); top level: the hot claim cases,
       none of which stops, and ``claim_two_claims``, whose wait on two claims
       ends at the older claimer's commit
   * - C4
     - Claims and committed claims kept across a core reset let a walk of the new
       epoch skip a reloaded entry on a pre-reset claim.
     - major
     - A core reset clears the claims and the committed claims (specification,
       section 9), as the sequencer's reset already did.
     - top level: ``claim_reset_core``
   * - C5
     - The commit model with claims ran for 286 s of a 300 s limit on four
       threads and far longer on a loaded machine.
     - minor
     - The model is cut to three swept headers and four items in its claim
       configurations, and its record says what that leaves out.
     - ``runs/murphi.md``
   * - C6
     - The specification said that the model checks every claim rule and that
       the reuse hold is needed for claims, neither of which the model shows.
     - minor
     - Sections 7.7 and 7.8 say what the model leaves out, and that the hold is
       kept for entries that move between handlers.
     - documentation
   * - E1
     - A core reset with events 1000 to 1010 unacknowledged, then an ingress
       clock stop inside the status hold (or the stop first, then the core
       reset). The held status keeps rx trained stale, the generator never
       retrains, and the old events are never acknowledged.
     - critical
     - Only the credit epoch field waits for the old events to be
       acknowledged, and every other status field is still sampled
       (specification, section 9).
     - message model (``STATUS_FROZEN`` planted); egress unit testbench
       (``status_frozen`` planted); top level: ``reset_core_then_stop``,
       ``reset_core_in_stop``
   * - E2
     - The far end loses egress alignment and acknowledges nothing. The tx
       reset that would retrain it waits for every event to be acknowledged,
       so it is never taken and the bridge fills.
     - critical
     - A tx reset only closes the event port and keeps the bridge, and the
       go-back after training resends (specification, section 9).
     - reset controller testbench; top level: ``reset_tx_misaligned``
   * - E3
     - One damaged frame at 7.5 M events/s with acknowledgements 1 us apart.
       The go-back returns to a release pointer that lags the acknowledged
       number, so 7 events are sent again before the lost one and it needs
       23 slots, not 16. After an ingress outage, 511 duplicates delay the
       lost event by 68 us.
     - major
     - The go-back moves to the number acknowledged with the request, slots
       below it are freed, and the window check ends at the highest event
       sent. The re-request rule is stated and the sizing redone (16 slots,
       15 per further loss).
     - egress unit testbench (``stale_go_back`` planted, acknowledgement loop
       at the specification's limits against the sizing)
   * - E4
     - A joint core and tx reset restarts the event numbers at 0 while the
       far end expects 40, so events 0 to 39 are freed as acknowledged and
       never delivered. With 3000 expected, every frame is dropped as older
       and the bridge never frees.
     - critical
     - The reset controller never holds the core and tx resets together
       except at power-on and ``reset_n`` (specification, section 9).
     - reset controller testbench; top level: ``reset_core_tx``, one
       ``RESET`` write with bits 1 and 4 in mid-traffic, which fails on a copy
       of the reset controller that holds both resets together
   * - E5
     - The far end compares plain event numbers, so a resend of 0xFFFE when it
       expects 0x0005 is read as newer and asks for another go-back.
     - minor
     - Older is 1 to 512 behind modulo 2^16 and everything else is newer
       (specification, section 4.6).
     - both testbench far ends apply the rule; the egress unit testbench runs
       72,000 events across the 2^16 wrap with damaged frames on both sides of
       it, and its planted fault ``plain_compare`` is caught only there; no
       top-level run crosses the wrap
   * - E6
     - A far end that sends a queue credit frame per event at 7.5 M events/s
       takes 55% of the ingress link, which the stated 7.3% does not allow for.
     - minor
     - At most one queue credit frame per 1 us besides the frame sent when the
       request is set, and the ingress figure is derived from it.
     - none, a rule for the far end
   * - E7
     - The bridge sizing counted 2 tx clocks for the acknowledgement check
       (6 in the RTL) and 5 slots per further loss (6 by its own arithmetic),
       the egress datasheet gave an old slack figure, and the protocol models
       document did not say what the model leaves out of the resend.
     - minor
     - The figures are corrected, and the protocol models document lists the
       core reset, the tx reset sequence and the far end's request timing as
       not modeled.
     - egress unit testbench, phase with queue credit frames at the 1 us, 2 us
       and 10 us limits; the top-level far end does not run at them (open)
   * - H1
     - A walk takes word 1 read ahead over with no word 0 ahead, and its
       entry's look-up then answers clear. It later waits behind a repaired
       walk whose claim is taken but never filed, reads word 0 of the next
       entry ahead, and that wait also ends clear, so the other entry's word 0
       is used as its own.
     - major
     - The take-over keeps a word 0 ahead only when one is still on its way,
       and the first look-up answer after the skip ends it.
     - core unit testbench, ``claim_ahead_stale`` (read check on every
       response)
   * - G1
     - An event frame damaged on the egress link was dropped by the far end,
       and with it the completion of a matched header.
     - critical
     - Event numbers, a replay buffer sized from the round trip, acknowledgements
       on the ingress control frames and resend after a damaged frame or a
       retrain (specification, section 4.6).
     - rows E1 to E7; top level: ``egress_damage``,
       ``murphi_event_last_damaged``; egress unit testbench; message model,
       egress scope
   * - G2
     - The 8-bit link epoch crossed into the rx domain bit by bit (crossing
       X9), so a change could be sampled torn.
     - major
     - The core holds each new value and sends it under a toggle handshake;
       the rx side takes no header until the first value after a bridge reset
       has arrived.
     - ``tb/unit/ingress/epoch.sh``, which also builds the former crossing and
       requires it to be caught with torn values
   * - G3
     - After a write the FPGA and the SRAM drove the data bus together for up
       to 3.70 ns at the worst corner, when a read followed directly.
     - major
     - A read behind a write waits one cycle in the slot and the pins carry a
       deselect (SRAM controller datasheet, section 3.4).
     - ZBT model bus check in the SRAM unit testbench and every top-level case;
       planted bug ``turnaround`` of ``tb/unit/sram/run.sh``
   * - G4
     - A write directly behind a read drove the bus up to 1.01 ns before the
       SRAM released it at the worst corner of the interface budget.
     - major
     - A write behind a read also waits one cycle, and the write queue sends
       its writes in runs to pay for the dead cycles (SRAM controller
       datasheet, sections 3.1, 3.4 and 4.2).
     - ZBT model bus check in both orders; planted bug ``write_turnaround``;
       full-length rate runs of d3e6900
   * - G5
     - The USB budget closed with 0.04 ns of read hold on assumed figures.
     - minor
     - ``usb_clk`` enters PLL C in zero-delay feedback (interface document,
       section 4.3); 1.04 ns worst margin on assumed figures.
     - timing budget only, on assumed board and clock tree figures
   * - G6
     - The host decoder waited for ever on a register target that never
       answered, and the bridge hung.
     - major
     - The decoder times out after 64 core clocks with an error response
       (``0xE1`` or ``0xE2``) and sets bit 0 of ``HOST_ERROR`` (interface
       document, section 1).
     - host unit testbench, register time-out phase and its planted fault
       ``no_register_timeout``
   * - G7
     - The generator case ``reset_tx`` failed on any design: its re-arm
       cool-down of 32 headers was shorter than the egress outage of the tx
       reset, so an entry was named again before its re-arm could commit.
     - minor
     - The cool-down is derived from the egress outage (137 headers).
     - top level: ``reset_tx`` in CI
   * - G8
     - The protocol model's counterexample of a re-arm of the head entry beside
       its unlink had no stimulus at the top level.
     - minor
     - The case was written with held walks and a held SRAM port.
     - top level: ``murphi_rearm_head_unlink`` in CI
   * - G9
     - The project's IDDRX2F model moved the word boundary by two bits per
       ALIGNWD step, where the vendor's behavioral model moves it by one.
     - minor
     - The model, the ASIC view and the ``tb_lvds`` check step one bit
       (wrapper datasheet, section 7.1).
     - wrapper unit testbench (``tb_lvds``); the device itself is not measured
   * - W1
     - ``current`` has no reset, so an engine that has not yet taken a walk
       exports an unknown ``walk_ahead_entry``, and its ``next_claimed`` is
       unknown once the guess table holds a predecessor.
     - minor
     - Not changed: ``launch`` uses the flag only during a walk, so no port and
       no result sees it.
     - four-state run (``fourstate``): no unknown value on a pin or a monitored
       handshake; the internal flag is not checked
   * - W2
     - A predecessor claimed again in the cycle in which its guess reaches 32
       commits has its stamp refreshed but its valid bit cleared, so the next
       walk past it sends a read that it drops.
     - minor
     - Not changed: it costs one read, not a result.
     - open: no case puts a claim in the cycle in which the guess ages out.
       Such a read would be one of the dropped reads that the rate runs count
       (0.001 per header in hot on 5f78406), which are not broken down by
       cause
   * - W3
     - A use-once entry that misses costs one core cycle, because the next
       entry's word 1 waits for the compare. A list of use-once entries that
       mostly miss loses a cycle per entry.
     - minor
     - Not changed: the hot scenario hits the use-once entries that it reaches,
       and uniform, whose walks miss use-once entries, runs at its offer of
       3.6 M headers/s.
     - full-length uniform scenario; a list of use-once misses at full rate is
       not run
   * - T1
     - Trigger on counter 5 with queue 7, completion on queue 2. The
       specification kept queue 2 in word 2 of the trigger event, but the
       egress framer writes the sending queue (7) into word 2 of every frame,
       and the far end files an event by that field.
     - major
     - The specification and the model give the trigger queue in word 2, as
       the link sends it.
     - ``tests/model/test_trigger.py``, the trigger CI cases, full-length
       trigger scenario
   * - T2
     - One firing with no credit stall raised the core statistic of retry
       records (``0x0034``) to 1, because the core top level counted every
       record of the event-queue engine's trace port, which now also carries
       trigger records.
     - major
     - Only record type 2 is counted.
     - the trigger full-queue CI case compares ``reg_retries`` with the retry
       records seen at the host bridge
   * - T3
     - The interface document said that the trigger record's bits 15:0 follow
       the decision record, but those hold the sequence number, which counts
       edits, and the trigger record holds the header number.
     - minor
     - Interface document, section 6.1, states the header number.
     - document only
   * - T4
     - The collision table says that a register read returns the written
       value, while ``TRIGGER`` returns only its armed bit and ``THRESHOLD``
       reads 0.
     - minor
     - The collision row names both registers as the exception.
     - binding unit testbench (read-back)
   * - T5
     - After a core reset a re-armed trigger fired at the threshold written
       before the reset, and the specification did not say whether the
       counter number, queue and threshold are kept, nor their power-on value.
     - minor
     - Specified: kept through a core reset, undefined after power-on, so the
       host writes ``THRESHOLD`` before it first arms.
     - binding unit testbench (reset case), trigger core-reset CI case
   * - T6
     - Queue 7 without credit holds a trigger event while a later completion on
       queue 3 is sent, against the sentence that no later completion on any
       queue overtakes it.
     - minor
     - The specification says that no later completion enters the pool ahead
       of it, and that other queues then go on as section 8 gives.
     - trigger full-queue CI case
   * - T7
     - A second trigger event waits, with its queue not full, while the first
       trigger record is unread, a hold that only the event-queue datasheet
       gave.
     - minor
     - The hold and the order of a retry and a trigger record are in the
       specification and the collision table.
     - event-queue unit testbench
   * - R1
     - The watchdog calls the rx clock lost after 50 core clocks without a
       heartbeat edge. If the clock comes back in the last of those clocks, a
       header frozen in the deframer commits on one of its first edges while
       the asynchronous set from the lost clock clears ``hdr_commit``, which
       tears the bridge's kept pointers and count.
     - major
     - The lost rx clock and ``link_hold`` are requests of the rx reset gates
       like ``RESET`` bit 0. Nothing in the rx domain needs clearing while its
       clock is stopped, and the core side drops ``rx_trained`` and
       ``resend_request`` while the clock is lost.
     - netlist reset check (``make resets``): only power-on is an asynchronous
       source
   * - R2
     - A lock loss of PLL C shorter than a clock, taken by each crossing end
       through its own synchronizer, masks the command crossing's core end and
       cuts a response at the decoder while the response crossing and the usb
       domain see nothing, so the host receives a torn response.
     - major
     - Lock loss is decided once on the core clock and holds the usb domain
       like a host request until lock has been back for 16 core clocks. Both
       host crossings and the usb reset gate take that single level.
     - host unit testbench (lock-loss case and its planted fault)
   * - R3
     - A reset taken on a clock edge still clears flops through their reset
       pins, and nextpnr times only the arrival at the pin, not the path on
       through the cleared flop. A cleared ``hdr_commit`` can still reach the
       kept bridge registers late in the next cycle.
     - major
     - The loads of the registers that a domain reset keeps take that reset as
       a data term: the ingress bridge, credit capture, epoch and link
       counters (``link_rst``), the event bridge's send and acknowledgement
       registers (``rst_tx``, ``link_restart``), the register block's settings
       and counters and the trigger settings (``rst_core``).
     - not checked structurally; the netlist check covers asynchronous
       sources only
   * - R4
     - With the rx clock stopped, a core reset leaves the ingress bridge's core
       end in mask while ``rst_core`` ends. When the clock returns, the rx end
       clears its credit handoff toggle, and the core copy takes it as an
       all-zero credit frame.
     - minor
     - A credit handoff is taken only while the bridge's core end is active.
     - ``reset_core_in_stop``
   * - R5
     - The response crossing's core end cannot mask while ``clk_usb`` is
       stopped, because only a read end starts the four-phase reset.
     - minor
     - The decoder drops responses on the command crossing's mask, which the
       usb hold of row R2 raises on the core clock.
     - host unit testbench (lock-loss case)
   * - R6
     - If PLL C's output stops while it is out of lock and comes back locked,
       a lock loss taken only as a request of the usb gate is never seen.
     - minor
     - Covered by the core-side hold of row R2, which lasts until lock has
       been back for 16 core clocks, about 19 usb clocks.
     - not simulated (the PLL model keeps running without its reference)
   * - R7
     - A core reset request one clock behind a tx request could start its hold
       in the clock after ``holding[tx]`` rose, because ``tx_quiet`` is
       registered, so the two resets overlapped at the event bridge.
     - major
     - A core hold also waits for ``holding[tx]`` low.
     - reset controller testbench (fails 15 times without the fix)
