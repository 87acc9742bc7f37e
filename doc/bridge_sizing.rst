============================================
Dispatch Matcher Prototype, Bridge Sizing
============================================

1. Ingress link and header bridge
=================================

The ingress link carries one 32-bit word per rx clock, 150 M words/s. A header
frame is a frame word, 16 header words and a CRC word, 18 words in all, so the
link carries at most

   150 M words/s / 18 = 8.33 M headers/s.

A queue credit frame is 11 words. The far end repeats it every 10 us at most,
which takes 1.1 M words/s, or 0.7% of the link. The header rate at line rate is
therefore taken as 8.33 M/s in what follows, with the credit frames inside the
rounding. While events flow, the far end also acknowledges them in a queue
credit frame within 1 us of taking an event. The specification, section 4.6,
allows at most one queue credit frame per 1 us besides the frame sent at once
when a resend request is set, so the acknowledgements take at most 11 M words/s,
7.3% of the link, and lower the line rate to

   (150 - 11) M words/s / 18 = 7.72 M headers/s.

Each lost event frame adds one more queue credit frame of 11 words. The bridge
then fills at 7.72 - 3.5 = 4.22 M headers/s and is full after 121 us, in which
936 headers arrive, so the burst below is absorbed all the same.

The header bridge holds 512 headers of 64 bytes, 32 KB in 16 block RAMs. While the
link sends at line rate and the parser drains at the sustained 3.5 M/s, the bridge
fills at 8.33 - 3.5 = 4.83 M headers/s. It is full after

   512 / 4.83 M/s = 106 us,

during which 106 us x 8.33 M/s = 883 headers arrive. A line-rate burst of up to
883 headers after an empty bridge is absorbed without back-pressure. A longer
burst is paced to 3.5 M/s by the header credits.

The header credit round trip is the time from the parser releasing a slot to the
generator seeing the new credit count. It is made of the Gray-code crossing from
core to tx (3 tx clocks, 20 ns), the wait for the next link status frame (at most
one event frame of 20 half-words, 133 ns, because a changed status goes next), the
status frame itself (10 half-words, 67 ns), the far end's deframing (assumed
100 ns) and the generator's reaction (assumed 100 ns), about 0.42 us in all. At
line rate this is 0.42 us x 8.33 M/s = 3.5 headers. The bridge is therefore sized
by the burst, not by the credit loop, which needs less than 1% of it.

2. Parser
=========

The core clock gives 50 M / 3.5 M = 14.3 cycles per header. When every header is
followed by a re-arm edit, the parser must take two items in that time, 7.1 cycles
per item. The parser reads words 0 to 3 of a header in two reads of the 64-bit
bridge port, so a header costs 2 bridge reads, 1 handler read and 1 dispatch. The
parser's occupancy is reported from every rate scenario.

A header takes 6 core cycles at the parser (take, two row reads, handler read,
build, and the cycle in the item register) and an edit 4 (take, handler read,
build, item register). The host bridge's decoder takes one re-arm or remove per
6 core cycles, 8.33 M edits/s. Taken always ahead of a waiting header, such a
stream could use 33.3 M of the 50 M cycles and leave 2.78 M headers/s. The
parser therefore bounds the precedence (specification, section 6): after an edit
taken ahead of a waiting header, the next item is a waiting header, unless a
lead count (+13 per header taken, -1 per cycle with a header waiting, held
between -64 and 64) shows headers ahead of one per 13 cycles. With a full
header bridge, a saturated edit stream and items taken at once this gives
headers at least 3.85 M/s, with at most 6.73 M edits/s in the remaining 7 cycles
of each 13; while the sequencer holds items back, headers get at least half of
the items it takes. A
hot re-arm backlog drains at up to 0.75 edits per header beyond the one re-arm
that each hot header needs. In practice the edit register, which decides
whether a new edit is held one cycle after taking it, leaves the cycle after an
edit to a waiting header, so two edits in a row are taken only when the
sequencer took the first one's item at least a cycle late. ``edit_usb_limit`` sends
re-arms at the decoder's limit while headers walking nine entries are offered
at 3.6 M/s (``runs/edit_precedence.md``).

3. SRAM
=======

The handler row is on chip. An average walk compares 8 entries of 2 words and a
hit reads 1 binding word, 17 words per header. A use-once hit adds 1 unlink write,
and its re-arm reads and writes the word 1 of the re-armed entry and of the old
tail, 4 words. For a use-once share *u* a header costs

   17 + 5u words,

at most 22 words, which at 3.5 M headers/s is 77 M words/s. The controller issues
one access per 125 MHz clock and the plan allows 70% efficiency, 87.5 M words/s,
so 10.5 M words/s remain for resumed and repeated walks. The requirement's
estimate of about 20 words per header counted 2 handler words in SRAM, which the
on-chip handler table removes.

4. Engines
==========

A dependent SRAM read seen from an engine is estimated at 180 ns: the core to sram
crossing, arbitration, two ZBT clocks, the two-stage read-data fanout, the sram to
core crossing and the compare. A walk of 8 entries, each needing its word pair,
plus the binding read, is 9 dependent reads, 1.6 us. Eight engines then give

   8 / 1.6 us = 5.0 M headers/s,

43% above the target. The first top-level run measures the latency. If it exceeds
216 ns (the estimate plus a fifth), the engines keep two walks in flight.

5. Commit
=========

At 3.5 M/s every item has 286 ns of commit time in order. A resume of a hot
use-once list costs about one dependent read, 180 ns, so a resumed walk fits the
commit time of one header when at most one header in 1.6 is resumed. The resume
share and time are reported from the hot scenario.

6. Event pool and credits
=========================

An event frame is a 32-bit frame word, 8 event words and a CRC word, 20 half-words
of 16 bits. The egress link carries 150 M half-words/s, 7.5 M events/s, of which
3.5 M events/s use 47%. Link status frames of 10 half-words sent after every event
frame add 35 M half-words/s, 23%, for 70% in all.

The far end holds 64 events per queue. The pool holds 1,024 events of 32 bytes,
16 block RAMs. Every queue has a reserve of 8 events that only it can use, and the
other 1,024 - 16 x 8 = 896 events are shared.

The specification's credit stall is two queues, each carrying 1/16 of the headers,
whose credits are both withheld for 2.0 ms at the same time. The two queues then
collect

   2 x (3.5 M/s / 16) x 2.0 ms = 875 events,

which fit in the shared part and their own reserves (896 + 16 = 912). The
14 other queues keep their reserves of 8 and the remaining 37 shared events for
events in flight to the far end, which returns credit after the credit delay of
the scenario. The rate holds through such a stall. A stall of one queue carrying
all the traffic fills the pool in 1,024 / 3.5 M/s = 293 us, after which the
sequencer stops, as expected of in-order commit.

The queue credit round trip is the far end's credit delay plus the credit frame
(11 words, 73 ns), the deframer and the rx to core crossing (about 100 ns). With a
credit delay *d* a queue carrying a share *s* of 3.5 M/s needs

   s x 3.5 M/s x (d + 0.2 us)

events in flight, which must stay within its 64 far-end credits. For one queue
carrying all the traffic this allows *d* up to 18 us.

7. Event bridge and replay buffer
=================================

The event bridge holds 512 events, 16 KB in 8 block RAMs, between the pool and the
tx domain. It is also the replay buffer, since an event leaves it only when the
far end acknowledges it. The bridge therefore holds the events waiting to be sent
and, behind them, the events sent but not yet acknowledged.

The acknowledgement round trip runs from the commit of an event frame (its last
half-word issued) to the release of its slot. Its parts are listed below. The
far end's figures are assumed, and its acknowledgement interval is the one the
specification, section 4.6, sets.

.. list-table:: Acknowledgement round trip
   :header-rows: 1

   * - Part
     - Time
   * - output stages and gearbox after the commit (4 tx clocks)
     - 27 ns
   * - cable, assumed
     - 5 ns
   * - far-end deframing, assumed
     - 100 ns
   * - far-end acknowledgement interval, at most
     - 1,000 ns
   * - ingress frame in progress, one header frame of 18 words
     - 120 ns
   * - queue credit frame, 11 words
     - 73 ns
   * - deframer verdict and credit staging (6 rx clocks)
     - 40 ns
   * - rx to tx toggle handshake and output register (4 tx clocks)
     - 27 ns
   * - acknowledgement check and first release step in the bridge (6 tx clocks)
     - 40 ns
   * - total
     - 1,432 ns

At the link's full event rate of 7.5 M events/s this is

   1.432 us x 7.5 M/s = 10.7 events,

so 11 slots hold every event in flight on the acknowledgement loop. A damaged
frame adds the resend request's own trip. The far end asks at once, so the request
takes effect in the transmitter 0.43 us after the damaged frame was committed (the
parts above without the acknowledgement interval). The frame in progress ends
within 20 tx clocks (133 ns), the send pointer goes back to the number
acknowledged with the request, and the resent frame takes another 133 ns. The
events before it were taken by the far end and are freed as the go-back is made,
so none of them is sent again. The damaged event is then acknowledged within the
round trip above, 2.13 us after its first commit, which is

   2.13 us x 7.5 M/s = 16.0 events,

so 16 slots cover a single damaged frame. A further loss, of the resent frame or
of the queue credit frame that carries the request, is reported by the far end's
2 us repeat of the request (specification, section 4.6) and adds up to

   2.0 us x 7.5 M/s = 15 slots.

The bridge fills only while the egress link does not send or is not
acknowledged. The longest such time in normal operation is the 4,096 tx clocks
of training after a tx reset, 27 us, in which 96 events arrive at 3.5 M/s. With
the 16 slots of the acknowledgement loop that is 112 of the 512 slots. A stopped
ingress clock holds back every acknowledgement, and the bridge then fills at
3.5 M/s in

   512 / 3.5 M/s = 146 us,

after which the event-queue engine is held back until acknowledgements return.
No event is lost in either case. The depth stays at 512 because the 260-bit
event takes 8 DP16KD blocks at any depth up to 512, so a smaller bridge would save
no block RAM. A tx reset keeps every event in the bridge and needs no drain,
because the go-back after training sends every unacknowledged event again, so no
credited event is lost.

8. Host bridge
==============

A re-arm edit is 5 bytes on the USB FIFO (an opcode byte and a 32-bit word with
the handler and entry numbers). Re-arming every header at 3.5 M/s takes
17.5 MB/s of the FIFO's 60 MB/s. A full append is 20 bytes, which limits appends
to 3.0 M/s, so the rate scenarios refill by re-arm.
