================================================
Dispatch Matcher Prototype, Egress Link
================================================

1. Design
=========

The egress link (``rtl/egress/egress_link.v``, module ``egress_link``) takes
completion events from the event-queue engine in the core domain, holds them in
a 512-event bridge and sends them on four LVDS lanes with a forwarded clock.
Every event stays in the bridge until the far end acknowledges it, so the bridge
is also the replay buffer from which a damaged or lost event frame is sent
again. The unit also carries the link status of the ingress side to the far end.
It has four parts, listed below.

.. list-table:: Parts
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``egress_bridge``
     - core, tx
     - 512 events of 260 bits in block RAM, Gray pointers, core port, send
       pointer, event numbers, acknowledgement and go-back
   * - ``egress_status_crossing``
     - core, tx
     - link status bundle, carried whole under a toggle handshake
   * - ``egress_framer``
     - tx
     - training, choice of the next frame, framing, CRC
   * - ``egress_phy``
     - tx, tx edge
     - four ``lvds_output_x2`` data lanes and the forwarded clock

The framer sends one 16-bit half-word per tx clock (150 MHz). Lane *l* carries
bits 4\ *l* + 3 down to 4\ *l*, bit 4\ *l* + 3 first, at 600 Mb/s. Frames, CRC and
training follow the specification, sections 4.1 to 4.7.

2. Ports
========

The ports are listed below. They are those of the unit interface, and every
port not marked otherwise is in the core domain.

.. list-table:: Ports
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Description
   * - ``tx_data_p``, ``tx_clk_p``
     - out
     - 4, 1
     - lanes and forwarded clock (pins, LVDS)
   * - ``clk_tx_edge``
     - in
     - 1
     - 300 MHz edge clock for the gearboxes
   * - ``clk_tx``, ``rst_tx``
     - in
     - 1, 1
     - 150 MHz tx clock (edge clock divided by 2), tx reset
   * - ``clk_core``, ``rst_core``
     - in
     - 1, 1
     - core clock, core reset
   * - ``event_valid``, ``event_ready``
     - in, out
     - 1, 1
     - event handshake, ``event_ready`` comes from flops
   * - ``event_data``
     - in
     - 256
     - event, word *k* at bits 32\ *k* + 31 to 32\ *k*
   * - ``event_queue``
     - in
     - 4
     - queue number on which the credit was taken
   * - ``rx_trained``, ``resend_request``
     - in
     - 1, 1
     - link status fields
   * - ``accepted_count``, ``header_credit``
     - in
     - 32, 32
     - link status fields
   * - ``link_epoch``, ``credit_epoch``
     - in
     - 8, 8
     - link status fields
   * - ``ack_valid``
     - in
     - 1
     - tx domain, one-clock pulse with a new acknowledgement, at most every
       third tx clock
   * - ``ack_seq``, ``ack_resend``
     - in
     - 16, 1
     - tx domain, far end's next expected event number and resend request,
       valid with ``ack_valid``
   * - ``bridge_empty``
     - out
     - 1
     - every event written to the bridge has been sent and acknowledged,
       registered

Every reset rises and falls on edges of its own clock, and only power-on sets
one asynchronously.

3. Event bridge
===============

The bridge stores ``{event_queue, event_data}`` in a ``mem_1r1w_2c`` of
512 x 260 bits, written on ``clk_core`` and read on ``clk_tx``, with its output
register (OUTPUT_REGISTER 1). In the ECP5 view it takes 8 DP16KD blocks in the
512 x 36 shape, with the block RAM output registers in use. The write and read counts are
10-bit ``gray_count_sync`` counters, one crossing each way.

An event is accepted when ``event_valid`` and ``event_ready`` are both high.
``event_ready`` is low while the bridge holds 512 events, while ``rst_core`` is
asserted, while the tx domain is in reset (seen through a synchronizer, so the
port closes on the first core clock after ``rst_tx`` rises) and until the tx end
of the bridge is out of reset. Fullness is registered from the count after the
current write, so space freed by the tx side is seen one core clock late.

The tx side keeps three positions in the bridge, listed below. Each 10-bit
count has a 16-bit event number beside it, and the number of an event is the
link sequence number of its frames.

.. list-table:: Bridge positions
   :header-rows: 1

   * - Position
     - Register
     - Moves
   * - write count
     - ``wr_count_seen`` (synchronized)
     - when the core writes an event
   * - send pointer
     - ``send_count``, ``send_seq``
     - up by one when an event frame commits, to the release target on a
       go-back
   * - release pointer
     - ``rd_count`` (crosses to the core), ``release_seq``
     - up by one per clock towards the acknowledged number, never past the send
       pointer

The framer reads the event at the send pointer when it chooses an event frame,
and the bridge returns its number on ``head_seq``. The event leaves the block RAM
output register two clocks later, in the sequence slot of its frame, and goes
straight into the framer's payload register. The send pointer moves only in the
clock in which the last half-word of the frame, the low CRC half, is issued, and
the next event is read in that same clock, from the address after the committed
one.

An acknowledgement is registered, then its distance from the release pointer
and the number of events sent since the release pointer are registered, then the
two are compared. Only a distance within that number is taken, and it sets the
release target. The number sent is counted up to the highest event committed
(``sent_high``), so a number ahead of every frame sent is refused even when the
event is already in the bridge. That count is taken a clock ahead of the
compare, which keeps the subtract off the release path. The release pointer stands still during those
three clocks and the one after, so the target never falls behind it. The first
slot is freed 6 tx clocks after the acknowledgement arrives, and further slots one
every second clock, 75 M/s, from a step signal that comes from flops. A resend
request with a taken acknowledgement arms a go-back, and so does every tx reset.

The go-back is made at the next frame boundary, when no event frame is in
progress or in the clock that commits one, and moves the send pointer and its
number to the release target. On a request that is the number acknowledged with
it, and after a tx reset the last number taken. Slots behind the target are then
freed as usual, so no event that the far end has already taken is sent again
after a request. Slot and event number agree in their low ten bits, because both
count from 0 at the joint reset and step together, so the target needs no
conversion. From the request until the go-back the head flags (``head_valid``,
``head_more``) are held low, so no event frame is chosen in the clock of a go-back
and the read address only chooses, by the commit, between the send pointer and the
register that holds the send pointer plus one. Slots are also freed while a
go-back is armed, because the target is never behind the release pointer. The
release pointer never passes the send pointer, so a slot that is to be
sent again after a go-back stays until its frame has been issued whole, even when
an acknowledgement received meanwhile already covers it. The far end drops that
frame as a duplicate.

The head flags lag the send pointer by two clocks. A go-back to a target ahead of
the send pointer removes waiting events, so the flags are also held low in the
clock after every go-back. The choice made with a commit is followed by the next
one at least two clocks later, so the lag never offers an empty slot. The send
pointer holds still from the read of an event until its commit, so ``head_seq`` is
the send pointer's number and needs no register of its own.

``bridge_empty`` is high when the write count equals the synchronized release
count, so every event has been acknowledged. The design no longer uses it, and it
is kept for the testbenches.

Word 2 bits 31:28 of every event frame are taken from the stored
``event_queue``, which is the queue whose credit the event used. The value in
``event_data`` at those bits is not sent.

4. Link status
==============

The six status fields (82 bits) cross as one bundle. The core side loads the
bundle register and toggles a request in the same clock, and it holds the bundle
until the acknowledge toggle returns. The tx side takes the bundle when the
synchronized request differs from its acknowledge, so every sample is coherent.
The core side offers a new sample as soon as the last one is taken, so a sample
follows the inputs within one round trip (about 3 core and 4 tx clocks).

The framer keeps a copy of the bundle last sent. A status frame is due when
the sample differs from that copy, when 1,000 tx clocks have passed since the
last status frame began, or when none has been sent since the tx reset. A due
status frame is sent next after the current frame. The one exception is a frame
choice straight after a status frame while an event waits, where the event goes
first, so that continuously changing status cannot shut out the events. The first
frame after training is a status frame.

A status frame is due 1,000 tx clocks after the previous one began and is seen
at the next choice, which comes at most 20 clocks later, so status frames start
at most 1,020 tx clocks apart, within the specification's 1,024. A changed field
reaches the far end within 160 tx clocks, which the testbench checks for every
change.

5. Framer
=========

5.1 Frames
----------

The framer sends three kinds of unit, always as whole 32-bit words, high half
first. They are listed below.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Half-words
     - Contents
   * - event frame
     - 20
     - ``0xF108``, link sequence number, 16 payload halves, CRC high, CRC low
   * - status frame
     - 10
     - ``0xF403``, ``0x0000``, 6 payload halves, CRC high, CRC low
   * - idle word
     - 2
     - ``0x0000``, ``0x0000``

An idle word is sent when neither frame is due. The CRC is CRC-32/MPEG-2 over
the frame word and the payload, computed one half-word per clock. The link
sequence number of an event frame is the event's number from the bridge
(section 3), so a resent event carries the number of its first frame. Status
frames carry sequence number 0, as the specification's control frames do.

The payload of the chosen frame is loaded in send order into a 256-bit register
that shifts by one half-word per payload slot. The copy used for change
detection is taken from the live bundle in the clock in which a status frame is
chosen, and the status payload is loaded from that copy in the next clock, while
the frame word is issued, so the load enable of the payload register depends on
registers alone. The CRC step is split into its data term, registered
one stage ahead, and its register term, which is exact because the step is linear.

5.2 Training
------------

After ``rst_tx`` is released, the framer sends the training sequence
``0xF8A16C35`` on every lane for 4,096 tx clocks, one nibble per clock, starting
with nibble ``0xF``. Training therefore ends after 512 whole sequences, and the
half-word that follows it is the high half of the first word.

6. Lanes and forwarded clock
============================

Each lane is an ``lvds_output_x2`` gearbox on ``clk_tx_edge`` and ``clk_tx``
whose ``data[0]`` leaves first, so ``data[0]`` carries bit 4\ *l* + 3 of the
half-word. The gearbox reset is ``rst_tx`` through a two-stage release on
``clk_tx``.

The forwarded clock is a fifth gearbox on the same clocks with the fixed pattern
1, 0, 1, 0. It gives a 300 MHz clock whose edges coincide with the data edges,
and the far end's receiver places its sample point in the middle of the eye in
training, as the specification, section 4.1, describes. The clock gearbox is
never reset, so the forwarded clock keeps running through a tx reset.

A 90-degree offset cannot be made by the pattern, because a gearbox output
changes only on edge-clock edges, one bit time or 180 degrees of the forwarded
clock apart. It can be made by PLL phase: a third output of PLL A at 300 MHz,
lagging by four eighths of its 600 MHz VCO period (833 ps), on the second edge
clock of bank 2, driving the clock gearbox. The unit interface gives
``egress_link`` a single edge clock, so this is not built.

7. Timing and rates
===================

An event frame takes 20 tx clocks, so the link carries 7.5 M events/s. With a
status frame after every event frame, when the status changes all the time, an
event takes 30 tx clocks and the link carries 5.0 M events/s, above the required
3.5 M/s. Besides the events waiting to be sent, the bridge holds those sent and
not yet acknowledged, 11 at the full event rate and 16 after a damaged frame, as
the bridge sizing document, section 7, derives. It fills only while the link does
not send frames or no acknowledgement returns, which in normal operation is the
4,096 clocks of training (27.3 us), in which 96 events arrive at 3.5 M/s. A
resend after a request sends again only the frames from the acknowledged number
on, which the far end dropped as newer. A resend after a tx reset also repeats
the events that the far end took but had not yet acknowledged when the reset
ended, at most the 11 frames of one acknowledgement round trip.

The unit was timed alone at 1.33 times its clocks (``fpga/ooc/egress.sh``). The
results are listed below. The run records ``runs/ooc_egress.md`` and
``runs/egress_resend_fix.md`` give the critical paths.

.. list-table:: Out-of-context results, seeds 1 to 3
   :header-rows: 1

   * - Figure
     - Estimate or target
     - Result
   * - LUT4 and carry cells (TRELLIS_COMB)
     - 2,000
     - 1,241
   * - Flip-flops
     -
     - 986
   * - DP16KD
     - 8
     - 8
   * - ``clk_tx``
     - 200 MHz
     - 218.0, 213.9 and 207.5 MHz
   * - ``clk_core``
     - 66.7 MHz
     - 168.4 to 170.4 MHz
   * - ``clk_tx_edge``
     - 400 MHz
     - no fabric path, not timed out of context
   * - longest crossing path, core to tx and tx to core
     - 6.67 ns
     - 1.71 ns and 1.50 ns

These figures are from the run record ``runs/egress_resend_fix.md`` on commit
4b84c8f. The bridge memory uses the block RAM output register, whose clock-to-out
is 0.72 ns where the plain read port takes 4.26 ns, so the block RAM does not
limit ``clk_tx``. The release step is the AND of two flops, and the ``clk_tx``
limit of seed 3 is the frame choice, with 0.18 ns of slack at 200 MHz.

nextpnr cannot pack an ODDRX2F without its pad, so the out-of-context run
replaces each gearbox by a fabric register that takes the word on ``clk_tx``.
The edge-clock side of the gearboxes and the pin timing are timed only in the
full design.

8. Resets
=========

The bridge pointers are cleared only when both domains are in reset at once.
This is decided once, in the core domain, from ``rst_core`` and a synchronized
copy of ``rst_tx``, and the tx end follows that decision, so both ends agree
even when the two resets overlap briefly. The reset controller
(``clock_reset``) lets the two overlap only at power-on and ``reset_n``. A reset
of either domain alone keeps every event that has entered the bridge. What each
reset clears and keeps is listed below.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_tx`` alone
     - framer, frame in progress, training (4,096 clocks follow), status copy
       and age, CRC and output stages, data gearboxes, the acknowledgement
       output of the rx to tx crossing. A go-back is armed. ``event_ready`` is
       low while ``rst_tx`` is asserted.
     - every event in the bridge, the write, send and release positions and
       their event numbers, the status bundle last taken, the forwarded clock
   * - ``rst_core`` alone
     - core port (``event_ready`` low until the tx end acknowledges),
       ``bridge_empty`` (low during the reset), the status handshake at both ends
     - every event in the bridge and every position, the link (no training),
       the event numbers, the status bundle last taken
   * - both at once, power-on and ``reset_n`` only
     - everything above, the bridge positions, the event numbers (which
       restart at 0) and the status bundle
     -

After a core reset alone, the credit epoch field of the link status keeps its
old value until every event written before the reset has been acknowledged,
because the far end restarts its queue counts when it sees the new credit epoch.
The hold lasts for at most 512 event frames and one acknowledgement round trip
(about 71 us) while the ingress link runs. Every other field is still sampled, so
the generator sees ``rx trained`` clear and retrains an ingress link that stopped
before or during the hold, after which the acknowledgements return.

A tx reset is taken as soon as the event port is closed, without waiting for
``bridge_empty``, as the specification, section 9, requires. It loses nothing,
because the go-back after training sends every unacknowledged event again,
including the frames that were still in the output stages. A wait for the
acknowledgements would never end when the far end has lost its egress alignment,
because only the training that follows the reset restores it.

9. Clock crossings
==================

The crossings of the unit are listed below. The tx clock is the faster clock of
every crossing, so each routed delay is bounded by its period, 6.67 ns. The
gearbox inputs are not a crossing, because ``clk_tx`` is the edge clock divided
in step with it.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Name
     - Direction
     - Synchronizer
     - Bound
   * - bridge write count
     - core to tx
     - 10-bit Gray count, two flops (``gray_count_sync``)
     - 6.67 ns
   * - bridge event rows
     - core to tx
     - block RAM, read at least 3 tx clocks after the count that covers the row
     - no fabric path
   * - bridge read count
     - tx to core
     - 10-bit Gray count, two flops (``gray_count_sync``)
     - 6.67 ns
   * - status bundle, 82 bits
     - core to tx
     - held register taken under the request toggle
     - 6.67 ns
   * - status request toggle
     - core to tx
     - two flops (``sync_bit``)
     - 6.67 ns
   * - status acknowledge toggle
     - tx to core
     - two flops (``sync_bit``)
     - 6.67 ns
   * - reset requests, core reset and joint bridge reset
     - core to tx
     - two flops (``sync_bit`` in ``fifo_reset_bridge``)
     - 6.67 ns
   * - core end reset as acknowledge, bridge and status
     - core to tx
     - two flops (``sync_bit`` in ``fifo_reset_bridge``)
     - 6.67 ns
   * - tx end mask, bridge and status
     - tx to core
     - two flops (``sync_bit`` in ``fifo_reset_bridge``)
     - 6.67 ns
   * - tx reset
     - tx to core
     - two flops (``sync_bit``), then with ``rst_core`` through two flops
       (``sync_bit``)
     - 6.67 ns

The acknowledgement inputs are already in the tx domain. Their crossing from the
rx clock sits in the ingress unit's credit capture and is listed with the design's
other crossings in the clock document (X31, X32).

10. Verification
================

The testbench (``tb/unit/egress``) drives random events with random stalls and a
status bundle whose fields are all functions of one count. A bit-level receiver
samples ``tx_data_p`` a quarter clock after each edge of ``tx_clk_p``, finds the
training sequence, deframes and checks every frame. It runs on the ECP5 view
with the project's DP16KD and ODDRX2F models and on the ASIC view, in Verilator
and in Icarus. The checks are listed below, with the results of Verilator on
commit 4b84c8f, which are the same on both views (run record
``runs/egress_resend_fix.md``). Icarus was not run on that commit.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result, seed 1
   * - every event taken exactly once, in order, with word 2 bits 31:28 from
       ``event_queue``
     - 6,000 of 6,000
   * - CRC, frame words and idle words outside reset windows
     - no error
   * - an event number ahead of the expected one only after a lost frame, status
       sequence number 0
     - no error
   * - damaged event frames resent (the receiver takes 1 in 16, later 1 in 32,
       of the event frames as damaged)
     - 76 damaged, 561 frames dropped behind them, 9 duplicates dropped,
       36 resend requests
   * - no event older than the number of a resend request sent again, 80 tx
       clocks after the request
     - no error
   * - events sent and unacknowledged at saturation, with queue credit frames
       at the 1 us, 2 us and 10 us limits of the specification, section 4.6,
       after one loss and after two losses of the same event
     - at most 8 (sized 16) and 14 (sized 31)
   * - port closed with every slot sent and unacknowledged (acknowledgements
       held for 40,000 tx clocks)
     - no error
   * - training length 4,096 tx clocks after every tx reset
     - 3 trainings
   * - status interval at most 1,024 tx clocks
     - longest 1,014
   * - status fields from one sample, never older than the last, except the
       credit epoch after a core reset
     - no error
   * - every status change received within 160 tx clocks, also while the
       credit epoch is held after a core reset with the acknowledgements held
       back for 3,000 tx clocks
     - longest 55
   * - no new credit epoch before the events from before a core reset
     - no error
   * - no transfer while ``rst_core`` is asserted or ``rst_tx`` has been for a
       core clock, and a transfer offered in the first clock after each reset
     - no error
   * - no unknown value on ``event_ready``, ``bridge_empty`` or the lanes
     - no error
   * - event rate, link saturated, status quiet and changing
     - 7.42 and 5.00 M events/s

The receiver acts as the far end of the specification, section 4.6. It keeps its
expected event number through training, takes only that number, drops older
numbers and asks for a resend on a gap or a damaged frame, and it reports its
expected number and request on the acknowledgement inputs every 8 to 135 tx
clocks. The scenario runs damaged frames at saturation, a hold of the
acknowledgements, a tx reset after ``bridge_empty`` with events still offered, a
tx reset in the middle of an event frame with damage going on, a core reset
with 453 events in the bridge and the acknowledgements held back after it, and a
saturated phase with acknowledgements at the specification's limits. Without
``--view`` the script also runs the ASIC view with 72,000 events: from 64
numbers before the 2^16 wrap of the event number to 64 after it the link is
saturated and one event frame in 16 is damaged, so resend requests,
acknowledgements and go-backs name numbers on both sides of the wrap (5
frames damaged there in seed 1, 18 s), and the run fails if no frame was
damaged there or the numbers did not wrap.
``run.sh --planted`` damages a copy of the RTL in twelve ways (CRC seed, commit at
slot 4, status due at 1,100 clocks, status changes ignored, status fields taken
from the live inputs, credit epoch shown during the hold after a core reset, whole
status held after a core reset, bridge cleared by a core reset, slots freed
without an acknowledgement, go-back to the release pointer, no go-back on a
request, an acknowledgement compared as a plain number rather than modulo
2^16), and each must make the testbench fail. The plain compare runs with
72,000 events, because it fails only across the wrap: there the bridge stops
releasing and the run times out, while the run of 6,000 events passes with it. The commit at slot 4 no longer
does: its event stays in the bridge until the far end acknowledges it, so the
early commit loses nothing and the fault is now equivalent. The script reports it
as such.

11. Not built and limitations
=============================

The items below are not built or not covered.

* The forwarded clock is edge-aligned. Its 90-degree offset needs a PLL output
  and a second edge clock that the unit interface does not carry (section 6).
* ``clk_tx`` meets its 200 MHz out-of-context target with 0.18 ns of slack on
  seed 3, on the frame choice (section 7). The edge clock and the pins are not
  timed out of context.
* The receiver model samples at a fixed quarter clock and does not scan its
  input delays or deskew lanes, and the ODDRX2F model has no pipeline latency.
* The coherence of the status bundle rests on the routed delay bound, because a
  zero-delay simulation cannot show skew between its bits.
* The transmitter goes back on every resend request it takes and has no holdoff
  of its own, so a far end that repeats its request faster than one round trip
  causes extra resends. They cost bandwidth only.
* The go-back after a tx reset is made as the reset ends, so acknowledgements
  that arrive during the 27.3 us of training do not move it. The frames they
  cover are sent again and dropped by the far end as older.
