==============================================
Completion Order Sequencer and Core Top Level
==============================================

1. Design
=========

The sequencer (``rtl/core/sequencer.v``, instance ``u_sequencer``) takes the
parser's items in sequence order, hands walks to the eight engines, collects
their results in a reorder buffer and commits the items strictly in sequence
order. At commit it checks the head item against a log of recent list writes,
applies the item's list writes (SRAM port 8 and the parser's handler table),
passes a header's result to the binding unit, and writes one decision trace
record. A stale head is resumed or walked again before it commits. The
dispatcher is part of the sequencer.

The core top level (``rtl/core/matcher_core.v``) holds the parser
(``u_parser``), the engines (``g_engine[i].u_engine``), the sequencer, the
binding unit (``u_binding``) and the event-queue unit (``u_eventq``). It merges
the trace records of the sequencer and the event-queue unit and answers the core
register target.

2. Reorder buffer and dispatch
==============================

The reorder buffer has 16 slots, and item *s* occupies slot *s* mod 16. The
depth is the 8 walks that the engines hold plus 8 results that can wait behind
a slow head, so the engines stay busy while the head's walk is the longest in
flight. An item is taken from the parser when its slot is free
(``item_seq - commit_count < 16``) and, if it needs a walk, an engine is idle. The
lowest-numbered idle engine is used. Items that need no walk go straight to the
done state: headers flagged ``range`` or ``disabled`` by the parser, handler
writes, and appends to a list whose tail is 0 at dispatch.

Per slot, the fields that the stale check and the repair read (kind, handler,
entry, walk limit, tail, no-match binding, start point) are held in registers.
The event fields of a header (header number, type, match, source, length,
offset), or the payload of an edit, are held in a 16 x 128 memory written at
dispatch. Engine results, with their skip distances and the entry that each
walk went to from its predecessor, are held in a 16 x 153 memory written when
the result is taken. One result is taken per cycle, from the lowest-numbered engine that
offers one.

A resumed or repeated walk is started ahead of every new item, and no new item
is taken until it has started.

A repair whose head held a claim starts a drain of the head's handler. Until
every item dispatched before the repair has committed, no new item of that
handler that needs a walk is taken. The repair withdraws the claim, so every
younger walk that skipped it will be repeated. A new walk would skip the claims
of those walks and be repeated in turn, and without the drain a stream of
headers on one handler is repeated header after header for as long as it keeps
the reorder buffer full. Items of other handlers are taken as before. The drain
holds one handler and the sequence number that ends it, and a later repair with
a claim replaces both.

2.1 Claims
----------

The sequencer keeps one claim per slot: a valid bit, the claimed entry and the
next pointer that the walk read for it (specification, section 7.8). One claim
is written per cycle, from the lowest-numbered engine that offers one, and the
other engines hold theirs until their turn. A claim from the head slot while it
is being repaired is dropped, so a resumed or repeated walk publishes none. The
claim is cleared when its item commits or is repaired.

An honoured unlink also enters a table of the eight newest committed claims
(entry, next pointer and the low six bits of its commit number), which the
engines look up before the live claims. An entry is dropped 16 commits after
its own, beyond any skip distance.

A claim also carries the walk's predecessor. The sequencer keeps the four
newest distinct predecessors of claims, each until 32 commits after its last
claim, which covers the claim's time in flight and in the committed table. Each
cycle it compares the entry that each engine will read word 1 of next
(``walk_ahead_entry``) with them and registers the result as ``next_claimed``.
An engine with the flag set holds back its early read of the next pointer,
which would most likely name a claimed entry and be dropped (engine datasheet,
section 3). The flag is a guess: it ignores slot order, skip distance and
whether the claim still stands, and it is one cycle old, so it changes only
which reads leave and when.

2.2 Tail image
--------------

An append or re-arm writes word 1 of the tail T with the edited entry as its
next pointer, and bits 35:18 of that word must be T's own. They are taken from
a recent link record when one still holds them, and otherwise from the
engine's read of T's word 1 (engine datasheet, section 3.3).

The sequencer keeps the entry, handler and image of the two newest link or
append records (``linked_entry``, ``linked_handler``, ``linked_image``). Each
stays valid until a later record names its entry (unlink, link or append) or
any handler write is logged. While it is valid, its image equals bits 35:18 of
the entry's word 1, for the reasons below.

* Those bits change only by an append of the entry, which is a record naming
  it. Every other write of the word (an unlink with the entry as predecessor,
  a link behind it, a re-arm of it) writes them back as they were.
* The host may rewrite an entry only while it is on no list. The entry leaves
  its list by an unlink, which names it, or by a handler write.
* A handler write ends every image, because the host can take an entry off its
  list by one handler write, rewrite it and install it again by another,
  with no record naming it.
* Every record passes the kept records when it is pushed, so none is missed,
  however old the kept record is. A core reset clears them.
* The image is the word that the record's commit writes, so it holds also
  while that write still waits in the commit buffer.

At dispatch the row's tail and the item's handler are compared with both kept
records. On a match the engine is started with tail 0, so a re-arm reads only
its edited entry and an append reads nothing, and the image is kept with a
flag in bits 18:0 of the slot's field memory, which edits leave unused. At the
head read the image takes the place of the engine's tail word in
``head_binding[35:18]``. A repaired link walk reads the row and the tail again,
so the kept image is used only before the first repair. An append with a known
tail still takes an engine, which hands over without a read, to keep the
compares off the engine choice.

The compares see the kept records of the dispatch cycle. A record pushed in
that cycle or later has a commit at or after the item's start point, so it
counts against the item, and rule 8 of section 4.3 takes the tail and its image
at commit as before.

In the hot scenario the tail at a re-arm's dispatch is the entry that the
re-arm before linked, or the one before that when the re-arm before commits
between the handler read and the dispatch, so nearly every re-arm saves one
SRAM read. Two kept records save as many reads there as a search of all 16 log
records, at less than a quarter of its LUT cost (run record of the hot-scenario
SRAM words). Traffic that re-arms on several lists in turn finds the tail only
when its link is one of the two newest.

3. Commit
=========

3.1 Head pipeline
-----------------

The head slot passes through the phases below, one cycle each except the last.

.. list-table:: Head phases
   :header-rows: 1

   * - Phase
     - Work
   * - empty
     - waits for the head slot to be done, then reads both slot memories
   * - read
     - loads the head registers, decides for every log record whether it
       counts against the head's start point (rule 1), and compares each
       record's entry and writer with the head's hit, predecessor and tail
   * - check
     - evaluates the stale check of section 4 in one cycle and registers the
       outcome
   * - act
     - commits, or starts a resume or a repeat; waits while the output register
       holds a header or the commit buffer has no room

When the next slot is already done at a commit, its memories are read in the
act cycle and the empty phase is skipped. Items then commit once every three
cycles, 16.7 M items/s at 50 MHz, against 7 M items/s when every header is
followed by a re-arm.

3.2 Commit actions
------------------

The list writes of each item kind are listed below. P is the predecessor after
the stale check, H.next the successor after rule 5e, T the tail after rule 8.
Port 8 writes leave in the order given, one per cycle as the controller accepts
them.

.. list-table:: Commit actions
   :header-rows: 1

   * - Item
     - Port 8 writes
     - Handler table write
     - Log record
   * - header, use-once hit; remove that found its entry
     - word 1 of P = P's image with next H.next, when P is not 0
     - head := H.next when P is 0; tail := P when H.next is 0
     - unlink of H, writer P, value H.next
   * - header, persistent hit or no hit
     - none
     - none
     - none
   * - append
     - word 0, word 1 with next 0, binding word of the entry; word 1 of T with
       next = entry when T is not 0
     - head := entry when T is 0; tail := entry
     - append of the entry, writer T
   * - re-arm
     - word 1 of the entry with next 0; word 1 of T as for append
     - as for append
     - link of the entry, writer T
   * - handler write
     - none
     - the whole row
     - handler write

``commit_count`` advances in the cycle of the table write, so a parser read in
that cycle returns the old row with the old count. A header's commit bundle is
registered in that cycle and offered to the binding unit. A header commits only
while that output register is empty, so the binding unit's ready does not reach
the commit decision. The no-match binding
is ``row[26:0]`` shifted left by 9, and a disabled or out-of-range header takes
``default_binding`` shifted left by 9.

4. Commit buffer, log and stale check
=====================================

4.1 Commit buffer
-----------------

Every port 8 write stays in the commit buffer from its commit until the SRAM
controller has accepted it. The buffer is the job registers of the last commit
(up to four writes not yet issued) and the four newest issued writes whose
number ``write_accepted_count`` has not yet passed. A commit with writes waits
while the job registers are busy, and a write waits to leave while the four
issued places hold writes not yet accepted.

An engine presents the address of every read in the cycle after its request,
and the sequencer answers with the newest buffered word for that address, from
the job first. The engine then uses that word in place of the SRAM's, which
arrives later. A walk therefore never reads a list word older than the commits
before its read. Answering one cycle late can only return a word committed in
the request's own cycle, which is newer than required and is covered by that
commit's log record.

4.2 Log
-------

The log is a shift register of 16 records, newest first, so the check sees the
records in age order without a pointer. A record holds the fields below.

.. list-table:: Log record
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - change
     - 2
     - unlink, link (re-arm), append, handler write
   * - handler
     - 9
     - handler whose list was written
   * - entry
     - 18
     - entry unlinked or linked
   * - writer, value, image
     - 18 each
     - entry whose next pointer was written (0 for the head), the value
       written, and word 1 bits 35:18 of the writer (unlink) or of the linked
       entry (link, append)
   * - tail moved, tail
     - 1, 18
     - the commit moved the tail, and the new tail
   * - commit
     - 16
     - commit number *c*
   * - touched
     - 1
     - a later record of the same handler wrote or linked this record's
       writer, or wrote through it
   * - honoured
     - 1
     - the unlink is exactly the claim of its item: the claim was held at
       commit, and the unlink removed the claimed entry with the claimed next
       pointer

A record matters to an item while the item is in flight and the record's commit
is at or after the item's start point. An item's handler read happens after the
item before it was taken, so at most 17 commits, each with at most one record,
fall between an item's start point and its commit. When the log does not cover a
start point, the item is walked again (rule 11). Records more than 12,288
commits old are dropped, so the 16-bit counts never wrap inside the log.

4.3 Rules
---------

The rules below follow the decisions of the protocol models document
(section 4.1, decision numbers in brackets), which the commit model checks in
the passing runs of its run record. A rule marked model-checked is the model's
rule for one handler. Rules that the commit model does not cover (several
handlers, appends, handler writes, disabled headers, separate word reads) are
RTL decisions, take the conservative side, and are marked not model-checked.
The head item's start point C0 is the commit count sampled at its handler read,
or at the start of its resumed or repeated walk.

1. List writes are forwarded from the commit buffer to engine reads as in
   section 4.1. [1] (model-checked)
2. A record counts against the head when its commit number is at or above C0.
   The accepted-write count is not used. [2] (model-checked)
3. Only records of the head's own handler are compared. A freed entry is linked
   again only after every item sequenced before the free has committed, so no
   walk of another handler can reach it through an old pointer.
   (RTL decision, not model-checked)
4. An out-of-range header and a handler write commit without a check.
   (RTL decision, not model-checked)
5. A walk with a hit H after predecessor P, persistent or use-once, and a remove
   that found its entry, are checked as follows, with the newest record winning
   where several write one word. P is the last entry that the walk read.
   Records that cover the walk's skips (rule 15) are left out.
   [3, 4, 5, 28] (model-checked)

   a. A counted record that linked or appended H or P, that removed H with a
      writer other than P, or that wrote the handler row, makes the walk repeat
      from the handler row. The handler-row part is an RTL decision.
   b. H removed and P not removed: the walk resumes from P's newest logged next
      pointer with predecessor P and P's image.
   c. P removed and H not removed: if exactly one record removed P, its value is
      H, no record wrote P's next pointer and no later record of the handler
      touched that record's writer W, the item commits with predecessor W and
      the logged image. Otherwise it repeats. The RTL takes every later record
      as touching, counted or not, which can only add repeats.
   d. H and P both removed, or P's next pointer written to a value other than
      the entry that the walk went to from P (``result_follow``), with H not
      removed: repeat.
   e. Otherwise the item commits, with H's next pointer taken from the newest
      counted record that wrote it, or from the walk (second review, case 1).
6. A header without a hit, with or without the limit flag, and a remove that
   found nothing repeat when any record of their handler counts, records that
   cover the walk's skips left out. [5, 6]
   (model-checked) A disabled header does the same, so a handler write that
   enables it is seen. (RTL decision, not model-checked)
7. A resumed walk continues with the count less one. A resumed walk that would
   compare an entry beyond the limit is repeated from the handler row before it
   can report a no-match (second review, case 5). [10] (model-checked)
8. A re-arm whose tail now differs from the tail read at dispatch links behind
   the tail now, with the image that its record logged, when that record
   linked it, and links as head when the tail now is 0. Otherwise it is done
   again, from a fresh row read and a fresh read of the tail's word 1. The tail
   now is that of the newest counted record that moved the handler's tail, or
   the dispatch tail when there is none. An append takes the same rule, and a
   counted handler write sends either back. [7, 30] (model-checked for re-arm;
   append and handler write are RTL decisions, not model-checked)
9. A re-arm writes the entry's word 1 with next 0 before the old tail's word 1,
   and an append writes the entry's two words and binding word first. [8]
   (model-checked)
10. An unlink moves the tail to P when H's next pointer after rule 5e is 0,
    which for a well-formed list is the same as the row's tail being H. [9]
    (model-checked as a row compare;
    the equivalence is not)
11. When the newest record pushed out of the log would count against the head,
    the head repeats. [12] (model-checked)
12. A resumed or repeated walk starts at once on the first free engine, ahead of
    new items, and no record counts against it. New items are held until it has
    started. [11] (model-checked)
13. The engine requests the two words of an entry separately, and the SRAM
    controller can accept a list write between them, where the model reads an
    entry in one step [15]. List writes change only word 1 of a linked entry
    (word 0 only of an entry on no list), so an entry read this way equals one
    read in one step when word 1 is read. (RTL decision, not model-checked)
14. ``free_valid`` is pulsed in the cycle after the commit of every unlink and
    every remove that found its entry. The parser's reuse hold counts from it.
    [16] (model-checked)
15. A walk that skipped claims carries their sequence distances in
    ``result_skip``. In the read cycle each counted record of the head's handler
    whose commit number lies at a skipped distance and that is honoured covers
    that skip and is left out of rules 5 and 6. A skip that no such record
    covers repeats the walk (reason 7) ahead of every rule but rule 11.
    [26] (model-checked)
16. The unlink of a header is honoured when its slot still held its claim at
    the read cycle, the item commits a use-once hit, and ``hnext`` after rule 5e
    equals the walk's own copy, which is the next pointer it claimed. A claim is
    withdrawn at a repair, and a repaired walk publishes none. [24, 26]
    (model-checked)
17. An append or re-arm takes its tail's word 1 bits 35:18 from one of the two
    newest link records at dispatch (section 2.2), or else from the engine's
    read.
    (RTL decision, not model-checked: the commit model writes the tail's word 1
    from the tail's own image and does not model where that image comes from,
    nor host SRAM writes or handler writes)

5. Trace records
================

Every committed item writes one decision record, and every resume or repeat one
record of its own, in the trace format of the interface document. The fields are
listed below.

.. list-table:: Sequencer trace records
   :header-rows: 1

   * - Type [63:61]
     - Entry [41:24]
     - Flags [23:16]
   * - 0 decision
     - hit, removed or edited entry; 0 for a no-match, a remove that found
       nothing and a handler write
     - header: event status byte; edit: bit 0 done
   * - 3 resume
     - entry the walk resumes at
     - entries compared before the resume
   * - 4 repeat
     - the stale hit entry, 0 for none
     - reason: 1 log does not cover, 2 resumed walk at its limit, 3 list
       changed under a walk without a hit, 4 hit entry changed, 5 predecessor
       changed, 6 tail changed, 7 a skipped claim is not covered

Kind [60:58], handler [57:42] and sequence number [15:0] are those of the item.
The core top level passes sequencer records first, and holds a retry or trigger
record of the event-queue unit until a cycle without one.

6. Core top level
=================

6.1 Ports
---------

The ports of ``matcher_core`` are listed below. Every port is on ``clk_core``.

.. list-table:: matcher_core ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_core``, ``rst_core``
     - in
     - 1, 1
     - core clock and reset
   * - ``hdr_available``, ``hdr_rd_en``, ``hdr_rd_row``, ``hdr_rd_data``,
       ``hdr_release``
     - in, out, out, in, out
     - 1, 1, 3, 64, 1
     - header bridge read port
   * - ``edit_valid``, ``edit_ready``, ``edit_kind``, ``edit_handler``,
       ``edit_entry``, ``edit_payload``
     - in, out, in, in, in, in
     - 1, 1, 3, 9, 18, 108
     - host edits
   * - ``edit_pending``
     - out
     - 1
     - the edit input register holds an edit without a sequence number
   * - ``sram_req_valid``, ``sram_req_ready``, ``sram_req_write``
     - out, in, out
     - 9 each
     - SRAM ports 0 to 7 (engines) and 8 (list writes)
   * - ``sram_req_addr``, ``sram_req_wdata``
     - out
     - 9 x 20, 9 x 36
     - port *p* at ``[20p+19:20p]`` and ``[36p+35:36p]``
   * - ``sram_rsp_valid``, ``sram_rsp_data``
     - in
     - 9, 9 x 36
     - read data; port 8 has none
   * - ``write_accepted_count``
     - in
     - 16
     - port 8 writes accepted by the controller
   * - ``event_valid``, ``event_ready``, ``event_data``, ``event_queue``
     - out, in, out, out
     - 1, 1, 256, 4
     - events to the egress bridge
   * - ``queue_credit``, ``queue_credit_epoch``, ``queue_credit_update``,
       ``credit_epoch``
     - in
     - 256, 8, 1, 8
     - queue credits
   * - ``default_binding``
     - in
     - 27
     - ``DEFAULT_BINDING`` register
   * - ``trace_valid``, ``trace_data``
     - out
     - 1, 64
     - trace records, one per cycle at most
   * - ``core_reg_*``
     - in/out
     - 1, 1, 16, 32, 1, 1, 32
     - core register target
   * - ``binding_reg_*``, ``eventq_reg_*``
     - in/out
     - as ``core_reg_*``
     - passed to the binding and event-queue units

6.2 Registers
-------------

The core register target answers the statistics below at ``0x0030`` to
``0x003F``, and ``HANDLER[h]`` word *k* at ``0x2000 + 4h + k`` through the parser's
host read port. Every register is read-only, writes are taken and ignored, and
unlisted addresses read 0. Read data follows one cycle after the request for a
statistic, and one cycle after the parser takes a handler read. Every counter
counts from 0 at a core reset and wraps at 2^32.

.. list-table:: Core statistics
   :header-rows: 1

   * - Address
     - Contents
   * - ``0x0030``
     - headers sequenced
   * - ``0x0031``
     - edits sequenced
   * - ``0x0032``
     - resumed walks
   * - ``0x0033``
     - repeated walks
   * - ``0x0034``
     - retry records of the event-queue unit (record type 2; trigger records
       are not counted)
   * - ``0x0035``
     - engine busy cycles, summed over the engines
   * - ``0x0036``
     - cycles an edit waited at the parser for entry reuse
   * - ``0x0037``
     - stale checks (commits or repairs with a counted record of the head's
       handler)
   * - ``0x0038``
     - repeats because the log did not cover the start point
   * - ``0x0039``
     - bits 15:0, commit count
   * - ``0x003A``
     - bit 0, the parser's free table overflowed since reset

7. Reset
========

``rst_core`` clears the reorder buffer, the log, the commit buffer, the repair
state, the commit count and every statistic, together with
the parser, the engines, the binding pipeline and the event pool. The slot
memories are not cleared, and no slot is read before it is written. Port 8
writes that the controller accepted before the reset still reach the SRAM,
which the controller guarantees. A core reset while list writes are on their way
leaves the lists as the writes left them, which is why the specification asks
the host to reload the lists after a core reset. The register target and the
edit port hold ready low while the core is in reset.

8. Timing and resources
=======================

Out of context at 66.7 MHz the sequencer and the core take the figures below
(``fpga/ooc/core.sh``, seed 1, commit 0097a99, record ``runs/claims.md``).

.. list-table:: Sequencer and core resources
   :header-rows: 1

   * - Unit
     - LUT4 estimate
     - LUT4 and carry cells
     - FF
     - DP16KD estimate
     - DP16KD
     - Fmax
   * - sequencer
     - 3,000
     - 14,039
     - 6,904
     - 8
     - 9
     - 71.6 MHz
   * - matcher_core
     - 31,300
     - 39,844
     - 16,968
     - 82
     - 32
     - 53.6 MHz (misses 66.7 MHz)

The sequencer is almost five times its LUT estimate. Most of it is the 16 slot
register sets with their head multiplexer, the 16 log records with their compares
and newest-record selects, and the eight commit-buffer lookups of the engines.
Claims added about 1,900 LUT4, 1,100 FF and the ninth block RAM, which the
153-bit result memory takes. Before claims the sequencer took 12,131 LUT4 at
81.5 MHz and the core 25,475 at 70.4 MHz (``runs/ooc_core.md``). The core's
path now runs from an engine's read response into its claim look-up (the engine
document, section 7).
The core's estimate is the sum of the parser, eight engines, the sequencer, the
binding unit and the event-queue unit.

The drain of section 2 added 139 LUT4 and 42 FF to the sequencer, out of context
with seed 1: 14,046 LUT4 and 6,904 FF at 71.04 MHz on e326951 against 14,185 LUT4
and 6,946 FF at 72.52 MHz on 2a58b54 (run record of the hot-scenario slowdown).

The tail image of section 2.2 added 188 LUT4 and carry cells and 92 FF, out of
context with seed 1: 15,133 and 7,148 at 71.57 MHz on 49e346d against 14,945
and 7,056 at 70.76 MHz on 482bed8, whose RTL is that of 5f78406 (run record of
the hot-scenario SRAM words).

9. Not built and known weaknesses
=================================

* The RTL decisions of section 4.3 (several handlers, appends, handler writes,
  disabled headers, separate word reads) are not model-checked.
* The parser does not yet hold an append or re-arm while a remove of the same
  entry is in flight, which decision 16 of the protocol models asks for.
* Only the head item is ever repaired. Claims keep the hot list from needing
  repairs, but the hot scenario is then held by the reorder buffer: sixteen
  slots give about 9.7 hot headers with their re-arms, which at 3.5 M headers/s
  must each commit within 139 cycles of dispatch against about 142 measured
  (the engine document, section 4).
* A walk whose skipped claim is not covered is repeated whole. Its own claim is
  withdrawn, so every younger walk that skipped that claim is repeated in turn.
  The drain of section 2 ends the chain with the walks in flight at the first
  repair, eight repeats in ``claim_hot_repair``. A repair with a claim on a second
  handler during a drain moves the drain to that handler, and the first
  handler's chain then goes on until its next repair with a claim restarts it.
* The claim look-up makes each engine 2,260 LUT4 and carry cells (656 before),
  and the core 39,844 (25,475 before), and the core misses 66.7 MHz out of
  context (section 8). The full device has not been placed and routed with the
  larger engines, whose floorplan region was sized for the old ones.
