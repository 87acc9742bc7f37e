=====================================
Ordered-List Match Engine
=====================================

1. Design
=========

The core holds eight match engines (``rtl/core/engine.v``, instances
``g_engine[i].u_engine`` of ``matcher_core``). An engine takes one walk from the
dispatcher, reads the list entries that the walk needs through its own SRAM
request port, and hands one result to the sequencer. It takes the next walk as
soon as the walk has moved into the result registers: the binding read of a hit
and the reads of a link walk finish there, and in the link image registers,
while the next walk runs. An engine keeps no walk state between walks, so a
resumed or repeated walk can run on any engine.

Walks of one list take part in claims (specification, section 7.8). A
match-mode walk that hits a use-once entry publishes a claim on it, and every
walk looks each entry up among the claims of older items, and of recently
committed ones, before it uses the entry. A claimed entry is skipped without
being read or counted, and an entry that an older walk is still reading is
waited for. While it waits, the walk reads the entry after it ahead, from the
next pointer that the older walk has read (section 3.2). The look-up is made by
every engine from the sequencer's claim table and the other engines' current
entries, so no walk holds another engine.

A walk has one of three modes, chosen by the item kind. The table below lists
them.

.. list-table:: Walk modes
   :header-rows: 1

   * - Mode
     - Items
     - Reads
     - Ends at
   * - match (0)
     - header with an enabled handler
     - words 1 and 0 of every entry compared, then the binding word of a hit
     - first hit, end of list, or walk limit
   * - remove (1)
     - remove edit
     - words 1 and 0 of every entry compared
     - entry number equal to the edit's entry, end of list, or walk limit
   * - link (2)
     - append, re-arm
     - word 1 of the tail it is started with (when not 0), then word 1 of the
       edited entry (re-arm only)
     - the last of these reads

2. Ports
========

The engine's ports are listed below. Every port is on ``clk_core``. The start
bundle is shared by all engines and ``item_valid`` selects one of them. The
result ports hold a finished walk while the engine runs the next one, so
``result_slot`` and ``walk_slot`` can differ.

.. list-table:: engine ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_core``, ``rst_core``
     - in
     - 1, 1
     - core clock and reset
   * - ``item_valid``, ``item_ready``
     - in, out
     - 1, 1
     - walk start; ``item_ready`` is high while the engine holds no walk and
       no claim waiting for the sequencer. A result still in the result
       registers does not hold it
   * - ``item_seq``, ``item_slot``
     - in
     - 16, 4
     - sequence number and reorder-buffer slot, returned with the result
   * - ``item_mode``
     - in
     - 2
     - walk mode of section 1
   * - ``item_match``, ``item_target``
     - in
     - 24, 18
     - header match bits; entry of a remove or re-arm
   * - ``item_read_target``
     - in
     - 1
     - link mode: read word 1 of ``item_target``
   * - ``item_start``, ``item_pred``, ``item_pred_image``
     - in
     - 18, 18, 18
     - first entry to compare, its predecessor (0 for the head) and the
       predecessor's word 1 bits 35:18
   * - ``item_count``, ``item_limit``, ``item_tail``
     - in
     - 8, 8, 18
     - entries already compared (non-zero on a resume), walk limit, tail
   * - ``item_start_commit``
     - in
     - 6
     - low bits of the walk's start point
   * - ``req_valid``, ``req_ready``, ``req_write``, ``req_addr``, ``req_wdata``
     - out, in, out, out, out
     - 1, 1, 1, 20, 36
     - SRAM request port; ``req_write`` and ``req_wdata`` are 0
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 36
     - SRAM read data in request order, always taken
   * - ``lookup_valid``, ``lookup_addr``
     - out
     - 1, 20
     - address of the read requested in the previous cycle
   * - ``forward_hit``, ``forward_data``
     - in
     - 1, 36
     - the sequencer's commit buffer holds a list write to that address, and
       its newest word
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``result_seq``, ``result_slot``
     - out
     - 16, 4
     - the walk's sequence number and slot
   * - ``result_hit``, ``result_limit``, ``result_once``
     - out
     - 1, 1, 1
     - hit (or entry found), walk limit reached, hit entry is use-once
   * - ``result_entry``, ``result_pred``, ``result_pred_image``, ``result_next``
     - out
     - 18 each
     - hit entry H, its predecessor P, P's word 1 bits 35:18 and H's next pointer
   * - ``result_count``
     - out
     - 8
     - entries compared, including those of earlier parts of a resumed walk
   * - ``result_binding``
     - out
     - 36
     - binding word of a match-mode hit
   * - ``result_tail_image``, ``result_target_image``
     - out
     - 18, 18
     - link mode: word 1 bits 35:18 of the tail and of the edited entry, from
       the link image registers (section 3.3); 0 for every other result
   * - ``result_skip``
     - out
     - 16
     - bit *d* set when the walk skipped a claim of the item *d* sequence
       numbers older
   * - ``result_follow``
     - out
     - 18
     - the entry that the walk went to from its predecessor, read or skipped
   * - ``head_slot``
     - in
     - 4
     - slot of the oldest item in flight, for the age of slots
   * - ``claim_valid``, ``claim_entry``, ``claim_next``
     - in
     - 16, 16 x 18, 16 x 18
     - the sequencer's claim per slot
   * - ``recent_valid``, ``recent_entry``, ``recent_next``, ``recent_commit``
     - in
     - 8, 8 x 18, 8 x 18, 8 x 6
     - the eight newest honoured unlinks (committed claims) and their commit
       numbers
   * - ``claim_publish``, ``claim_publish_next``, ``claim_publish_pred``,
       ``claim_ack``
     - out, out, out, in
     - 1, 18, 18, 1
     - claim on the current entry with its next pointer and predecessor, held
       until the sequencer takes it
   * - ``walk_ahead_entry``, ``next_claimed``
     - out, in
     - 18, 1
     - the entry whose word 1 the walk waits for next, and the sequencer's
       registered guess that a claim names that entry's successor
   * - ``walk_pending``, ``walk_entry``, ``walk_slot``
     - out
     - 1, 18, 4
     - the walk has ``walk_entry`` looked up or read and not yet compared, or
       holds a claim not yet taken, and the walk's slot
   * - ``peer_pending``, ``peer_entry``, ``peer_slot``
     - in
     - 8, 8 x 18, 8 x 4
     - ``walk_pending``, ``walk_entry`` and ``walk_slot`` of every engine
   * - ``walk_next_valid``, ``walk_next``
     - out
     - 1, 18
     - a match-mode walk has read word 1 of ``walk_entry`` (or holds a hit on
       it), and that word's next pointer
   * - ``walk_claiming``
     - out
     - 1
     - the walk holds a use-once hit on ``walk_entry`` whose claim the
       sequencer has not yet taken
   * - ``peer_next_valid``, ``peer_next``, ``peer_claiming``
     - in
     - 8, 8 x 18, 8
     - ``walk_next_valid``, ``walk_next`` and ``walk_claiming`` of every engine
   * - ``busy``
     - out
     - 1
     - engine holds a walk, a result, a claim or an outstanding read, counted
       in the statistics

3. Walk
=======

A walk starts at ``item_start`` with ``item_count`` entries already compared. It
ends at once, without a read, when the start entry is 0 (end of list) or the
count has reached the walk limit (flag ``limit``). Otherwise the engine requests
word 1 of the entry and then word 0, in consecutive cycles as far as
``req_ready`` allows. Word 1 gives the next pointer, ``ignore[15:0]`` and the
image that the entry passes on as a predecessor. The compare is made in the
cycle word 0 arrives:

``hit = valid and ((match XOR entry.match) AND NOT ignore) = 0``

In remove mode the compare is ``entry number = item_target`` and the entry's
contents are not used.

In the cycle word 1 of an entry arrives, the engine requests word 1 of the next
entry before the compare is known, unless the next pointer is 0 or this entry
takes the count to the limit. Word 0 of the current entry has left by then, so
its compare is made before the early read returns. In the cycle of a miss, word
0 of the next entry is requested if its claim look-up (section 3.1) is already
clear, so the compare gates that request. A hit, a remove that finds its entry
and a skip at a hit cancel the early read, and its data is dropped on arrival.

The early read is held back in two cases where it would mostly be dropped:

* The entry's word 1 carries the once copy (specification, section 3.2). A
  use-once entry is usually hit, so word 1 of the next entry is requested in
  the cycle of a miss instead, and its word 0 one cycle later.
* The sequencer guesses that a claim names the next entry, so the walk would
  skip it. The guess (``next_claimed``) is registered in the sequencer: the
  entry whose word 1 the engine waits for (``walk_ahead_entry``) is the
  predecessor of a recent claim (sequencer datasheet, section 2.1). Word 1 is
  then requested only if the next entry's own look-up answers clear. A wrong
  guess costs a dropped read or one cycle, never a result, and it keeps the
  claim compares off the request path.

When word 1 of an entry arrived before its word 0 left, as after a wait or a
skip, word 1 of the next entry is requested once the look-up of the next entry
has been answered and shows no claim. A walk that hits a persistent entry with a
non-zero next pointer below the limit therefore reads one word more than it
compares. The first entry of a walk, an entry reached by a skip, and an entry
whose early read could not leave, are requested once their look-up is answered
clear.

The predecessor and its word 1 image move along with the walk, so a hit carries
both to the sequencer. A finished walk moves into the result registers when they
are free. A match-mode hit sends its binding read at ``0x80000 + H`` in the same
cycle, and its result is offered only once the binding word has arrived, so the
binding that the binding unit uses was read before the commit (review row B4).
The engine takes its next walk once the walk has handed over and its claim, if
any, has been taken by the sequencer, while the binding word is still on its
way. When the engine was last released this early, without reads ahead, it cost
the hot scenario 5% (engine rate run record), because walks that started
earlier reached the pool while the claim of the header before was live and
waited for it. With the reads ahead of section 3.2 such a wait costs little, and
the early release raises the hot scenario from 3.20 to 3.41 M headers/s at
40,000 headers (hot-rate run record).

Every read holds one of four places from its request to its data. A place
records the read's kind, which is one of the following.

.. list-table:: Read kinds
   :header-rows: 1

   * - Kind
     - Read
     - Data on arrival
   * - walk
     - word 1 or word 0 of a list entry
     - used by the walk that the engine holds
   * - cancelled
     - an early read that a hit or a skip made useless, or a word 1 that a skip
       made useless
     - dropped
   * - binding
     - binding word of the hit in the result registers, or word 1 of a link
       walk's tail or edited entry
     - the binding word of a result waiting for it is written to
       ``result_binding``; any other goes to the link image registers
   * - ahead
     - word 1 or word 0 of the entry after one that an older walk has pending
       (section 3.2)
     - dropped, unless a skip took it over first and made it a walk read

Responses return in request order, so the binding word of a finished walk
arrives ahead of every read of a later walk, and a binding word still
outstanding arrives ahead of the reads of a link walk that follows it. No request leaves while four reads
are outstanding, so an engine never has more than four, against the 16 that the
SRAM controller allows per port. In steady state a walk has two reads of its
own outstanding, and the places also hold a cancelled early read until its
data arrives.

Every read's address is looked up in the sequencer's commit buffer in the cycle
after the request. When the buffer holds a list write to that address that the
SRAM controller has not yet accepted, the engine keeps the buffered word in the
read's place and uses it in place of the read data when that arrives. The
lookup must be answered before the read data, which holds because the dependent
read latency is several cycles. The buffered word of the oldest read is kept in
registers, so the select in front of the compare and the look-up is driven by a
flip-flop.

The walk limit follows section 5.1 of the specification: an entry is compared
only while fewer than ``limit`` entries have been compared, so a list of exactly
``limit`` entries ending without a hit is a no-match without ``limit``.

3.1 Claim look-up
-----------------

Every cycle the engine looks up the entry whose answer it needs next, and the
answer is registered, so the check acts on registers. That entry is the next
pointer in the cycle its word 1 arrives after word 0 of the current entry has
left, the claim's next pointer in the cycle of a skip, and otherwise the current
entry until its word 0 has left and the next entry after that. Claims and
pending reads are taken from one cycle's state, and an older walk's entry stays
pending until the cycle in which its claim is in the table, so no answer falls
between the two. The first entry of a walk, the entry after a skip at a hit,
and the entry after a skip that takes reads ahead over (section 3.2), wait one
cycle for their answer.

The answer is formed as follows, older meaning a slot between the head slot and
the walk's own.

.. list-table:: Look-up answer
   :header-rows: 1

   * - Condition
     - Answer
   * - one committed claim on the entry with a commit at or after the walk's
       start point and a sequence distance of 1 to 15
     - skip to its next pointer, distance from the commit number
   * - no such committed claim and one claim of an older slot on the entry
     - skip to its next pointer, distance from the two slots
   * - two or more claims of the kind that applies
     - wait
   * - an older engine has the entry pending
     - wait
   * - otherwise
     - clear

The answer gates the word 0 request of an entry. Word 1 read early is not gated,
and it is cancelled when the answer is a skip. A skip leaves the count, the
predecessor and its image unchanged, sets the distance's bit of ``result_skip``,
and moves to the claim's next pointer, which ends the walk without a hit when it
is 0.

An entry's pending state moves to the next entry in the cycle of its miss. The
use-once hit test uses the last answer made for the entry itself, which is taken
in the cycle before its word 1 arrives, because the look-up then moves on to the
next pointer. A walk whose word 0 shows a hit on a use-once entry that this
answer reports claimed skips it the same way in place of the hit. Otherwise a
match-mode hit on a use-once entry registers its claim, which the sequencer sees
from the next cycle and files under ``result_slot``. That port follows the
walk's slot while the result registers are empty, and a hit that finds them full
publishes its claim when it moves in. The sequencer takes one claim per cycle,
so a claim can wait a few cycles for its turn, and the entry stays pending, the
result is held and no new walk starts until it is taken. The register keeps the
compare off the claim table's write path, which crosses into the sequencer.

3.2 Reads ahead of a wait
-------------------------

A walk that waits because an older engine has its entry E pending knows where a
claim on E would send it: to E's next pointer, which the older walk has read.
Every engine therefore exports the next pointer of its pending entry once its
word 1 has arrived (``walk_next_valid``, ``walk_next``), and whether it holds a
use-once hit on the entry whose claim the sequencer has not yet taken
(``walk_claiming``). Each cycle the engine compares its current entry, from a
register, with the pending entry of every older engine that exports a next
pointer, and registers the pointer and whether one of those engines is
claiming. The compare is cleared in any cycle in which the current entry moves.

While the answer of section 3.1 is wait for the walk's current entry E, the
engine then requests:

* word 1 of E's next pointer N, as a read of kind ahead, once the pointer is
  known, the older engine is claiming E, no ahead read of the walk is live and a
  place is free;
* word 0 of N, also of kind ahead, in a later cycle while word 1 of N is still
  outstanding.

Both wait for the claim because a walk that misses E moves its pending state to
N and the waiting walk then reads E itself, so its reads of N would be dropped.
The older engine shows the claim in the cycle after its compare, so word 1 of N
still leaves in that cycle and word 0 in the next.

The wait then ends in one of three ways:

* A skip to N, whose next pointer in the claim table equals the address read
  ahead, while word 1 of N is still outstanding: the walk takes the reads over.
  Word 1 becomes a walk read, as if requested for N in the normal way. Word 0,
  if it was sent, stays of kind ahead until N's own look-up is answered clear,
  and then becomes a walk read in place of a new request. The look-up of N waits
  one cycle after the skip, because an older walk that skipped to N in the same
  cycle is seen only by the second answer.
* A skip to another entry, or a skip after word 1 of N has arrived: the reads
  ahead are left to be dropped, and the walk goes on as in section 3.1.
* A clear answer for E: the reads ahead are left to be dropped, and the walk
  reads E.

A read of kind ahead whose data arrives before it was taken over is dropped,
and a word 0 that was taken over but arrives before N's answer is clear is
dropped too; N's word 0 is then requested when the answer is clear. A walk has
at most one word 1 and one word 0 ahead live at a time. Reads ahead change only
when the words of N are read, not which entries a walk compares or in which
order, so the results and the commit rules of the specification are unchanged.

3.3 Link walks
--------------

A link walk (append or re-arm) reads word 1 of the tail it is started with and,
for a re-arm, word 1 of the edited entry. The sequencer starts it with tail 0
when one of the two newest link records still holds the tail's image
(sequencer datasheet, section 2.2), so most re-arms read only the edited entry
and an append behind such a tail reads nothing. Its data goes to the link image registers of the engine,
not to the walk, so the walk does not wait for it:

* At its start the walk takes the link image registers, or waits in state
  LINKED while they still hold the images of the link walk before, whose
  result the sequencer has not yet taken.
* It requests its reads, as reads of kind binding, in ISSUE0 and ISSUE1 and
  moves to FINISH without waiting for their data.
* It hands over when the result registers are free. Its result waits for the
  last of its reads, and is offered with the images of the link image registers.

The data of a binding-kind read is the binding word when the result registers
hold a hit waiting for its binding word, which is always the older read, and
link data otherwise, filled in request order: the tail first, when there is one.

4. Timing
=========

Let L be the dependent SRAM read latency seen at the engine port, in core
cycles, from the request to the data. Word 1 of each entry leaves in the cycle
word 1 of the entry before arrives, and word 0 one cycle later, so the compares
of a walk follow one another every L cycles. The steps of a match-mode walk of n
entries that ends in a hit are listed below, counted from the cycle the engine
takes the walk.

.. list-table:: Match walk timing
   :header-rows: 1

   * - Step
     - Cycle
   * - look-up of the first entry answered, word 1 requested
     - 2
   * - word 0 of the first entry requested
     - 3
   * - compare of entry k
     - 3 + kL
   * - hand-over to the result registers and binding request
     - 4 + nL
   * - next walk taken (the sequencer sees the engine idle one cycle late)
     - 6 + nL
   * - result offered to the sequencer
     - 5 + (n + 1)L

An engine is therefore held for nL + 6 cycles per walk, and the walk's item is
in flight for (n + 1)L + 5 cycles before it can commit. With L = 9 (180 ns, the
SRAM controller's figure) and 8 entries, a walk holds its engine for 78 cycles,
and eight engines give 50 MHz x 8 / 78 = 5.1 M walks/s against the 3.5 M
headers/s target. A walk that ends without a hit and a remove walk hand over one
cycle after their last compare and read no binding word. A link walk requests
its reads in cycles 1 and 2 and hands over in cycle 3 when the result registers
are free, so it holds its engine for 5 cycles plus any wait for the link image
or result registers.

A use-once entry that misses costs one cycle more, because word 1 of the next
entry leaves at the miss and its word 0 one cycle later. A skip costs three
cycles, from the claim's appearance in the table to the request of word 0 of
the entry that it moves to, whose compare follows L cycles later. A wait lasts until the older walk's claim is taken. Walks of the same
list trail one another by one read at every entry they share, which costs
nothing where other lists keep the engines busy, as in the uniform scenario.

Every header of the hot scenario (specification, section 10) compares 7
persistent entries and takes the first live use-once entry of the pool behind
them, and a re-arm puts that entry back at the tail. A walk that reaches the
pool after the claim of the header before has appeared skips it in three
cycles. A walk that reaches it earlier waits for that claim. Without reads
ahead such walks chained at L + 5 cycles each, from one claim's appearance to
the next, 14.5 cycles or 3.4 M headers/s at the measured L = 9.5, below the 3.6
M headers/s that the scenario offers. With the reads ahead of section 3.2, when
the older walk's word 1 of the contested entry arrives in cycle t - 1 and its
compare is made in cycle t, the waiting walk requests word 1 of the successor
in cycle t + 1 and word 0 in cycle t + 2, so its compare follows in cycle
t + 2 + L and the chain steps at L + 2 cycles, 11.5 cycles or 4.3 M headers/s.
The figures are listed in the hot-rate run record.

5. Reset
========

``rst_core`` returns the engine to idle and drops its walk, its result, a claim
not yet taken and its outstanding reads. The sequencer, the parser and the SRAM
controller's core ends are reset with it, so no walk is left waiting for an
engine. Read data still in flight for a reset engine is dropped by the
controller, which clears its core-side response FIFOs on the same reset.

6. Resources
============

Out of context at 66.7 MHz (``fpga/ooc/core.sh``, seeds 1 and 2, commit
999db80, hot-rate run record) one engine takes the figures below, against the
architecture's estimate of 2,600 LUTs and 4 block RAMs per engine.

.. list-table:: Engine resources
   :header-rows: 1

   * - Item
     - Estimate
     - Built
   * - LUT4 and carry cells
     - 2,600
     - 2,727
   * - FF
     - not estimated
     - 837
   * - DP16KD
     - 4
     - 0
   * - Fmax (clk_core)
     - 66.7 MHz
     - 80.2 to 84.0 MHz

The estimate counted the SRAM crossing FIFOs and walk contexts in block RAM. The
crossing FIFOs are built inside the SRAM controller, and one walk per engine,
its result registers and the four places of outstanding reads fit in registers,
so the engine needs no block RAM. The claim look-up takes about 1,600 LUT4 per
engine: 32 compares of 18 bits (16 claims, 8 committed claims, 8 other engines)
and the selects of the next pointer and the distance. The result registers that
hold a finished walk while its binding word is read add about 220 FF. The reads
ahead (8 compares of the current entry and the select of a next pointer) and
the link image registers added about 390 LUT4 against f213950. Inside the whole
core the path from a read response through the look-up of the next pointer
misses 66.7 MHz (section 7).

7. Not built and known weaknesses
=================================

* An engine holds one walk at a time. The second walk per engine of the
  architecture is not built, because with the early release of section 3 and
  the link image registers the engines are busy about 7 of 8 on the hot
  scenario and 6 of 8 on the uniform one. Uniform runs at its offer of 3.6 M
  headers/s; hot ran at its offer on 7602049 and at 3.532 M/s on d3e6900,
  whose SRAM dead cycles raised its mean read latency by 4.6 ns. Its items in
  flight then stay at the limit of 16, so the rate follows the latency, and a
  second walk per engine would not lift that limit.
* The hot scenario reads 21.00 SRAM words per header at 1,000,000 headers on
  49e346d, one word under the 22 of review row A5, with no dropped read (run
  record of the hot-scenario SRAM words). The word saved is the re-arm's read
  of its tail, whose image the sequencer keeps from the link before. The
  margin is that one word per header, which dropped reads and re-arms whose
  tail is not among the two newest links would use up. Uniform drops
  0.70 words per header, all early word 1 reads after a persistent hit.
* A use-once entry that misses costs one cycle (review row W3), and the
  sequencer's guess of a claimed successor can be wrong, which costs a read or
  a cycle (rows W1 and W2).
* Two walks that wait on the same entry both read ahead from the older engine,
  and the younger one's reads are dropped when it waits again behind the other.
* A link walk still holds its engine in FINISH while the result registers hold
  the result before it, and in LINKED while the link image registers hold the
  images of the link walk before.
* Word 0 after a miss is gated by one look-up answer, because word 1 was read
  early without one. An older walk that moves onto the same entry in the cycle
  before is not seen, so both walks compare it and the sequencer repairs the
  second claim. Walks reach an entry that close together only when an older
  walk trails a younger one, as after a repeat.
* The use-once hit test uses the entry's answer from the cycle before its word 1
  arrived, one cycle older than the compare needs. An older claim that appears
  in that cycle is likewise left to the sequencer's repair.
* The request valid depends on the compare, through word 0 of the next entry at
  a miss. This path into the SRAM controller has not been timed on the full
  device.
* A skip does not count against the walk limit, so a list with a loop of
  claims, which only illegal host edits make, can hold a walk for ever.
* Inside the whole core out of context the claim look-up still misses
  66.7 MHz, at 55.73 and 56.04 MHz on seeds 1 and 2 of 999db80 (55.27 MHz on
  seed 1 of f213950, 52.30 MHz on e326951). Its path runs from the walk's
  control registers or the read-kind registers through the query select and the
  claim compares into the registered answer, and five sixths of it is routing.
  The engine alone meets the target at 80.2 to 84.0 MHz.
* The repair paths that claims add (a skip not covered, two claims on one
  entry) are reached by the protocol model and by the top-level cases
  ``claim_skip_uncovered`` and ``claim_two_claims``, but by no case of the core
  testbench.
