=========================================
Dispatch Matcher Prototype, Specification
=========================================

1. Design
=========

The dispatch matcher receives one-sided and active-message headers on an
eight-lane LVDS link, looks each header's handler up in an on-chip handler table,
walks that handler's ordered list of match entries in external ZBT SRAM and binds
the first hit to a counter, an event queue and a target buffer offset. A 32-byte
completion event for every header leaves on a four-lane LVDS link. Eight match
engines walk lists in parallel, and a completion order sequencer commits their
results in arrival order. The result of every header must equal the result of
processing every header and every list edit one at a time in arrival order. That
sequential result is defined by the reference model (``model/``), and this
document gives the rules the model implements.

The prototype runs on an LFE5U-85F, speed grade 8, in the CABGA381 package. The
units and their clocks are listed below.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock domains
     - RTL
   * - Ingress LVDS link and header bridge
     - rx edge, rx, core
     - ``rtl/ingress``
   * - Header parser and handler lookup
     - core
     - ``rtl/core``
   * - Ordered-list match engine (8)
     - core
     - ``rtl/core``
   * - Completion order sequencer
     - core
     - ``rtl/core``
   * - Counters and target-buffer binding
     - core
     - ``rtl/core``
   * - Event-queue engine, credits and retry
     - core
     - ``rtl/core``
   * - SRAM controller and arbiter
     - sram
     - ``rtl/sram``
   * - Egress LVDS link and event bridge
     - core, tx, tx edge
     - ``rtl/egress``
   * - Host bridge, registers and trace
     - usb, core
     - ``rtl/host``

2. Clock domains
================

Every clock domain is listed below with its source. The core clock drives every
unit that the table above places in the core domain. Dividers of the ASIC view
become enables of the core clock on the FPGA.

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Clock
     - Frequency
     - Source
   * - rx edge
     - ``clk_rx_edge``
     - 300 MHz
     - ingress clock pair through ECLKSYNCB
   * - rx
     - ``clk_rx``
     - 150 MHz
     - CLKDIVF of rx edge
   * - tx edge
     - ``clk_tx_edge``
     - 300 MHz
     - PLL A
   * - tx
     - ``clk_tx``
     - 150 MHz
     - CLKDIVF of tx edge
   * - sram
     - ``clk_sram``
     - 125 MHz
     - PLL B (a copy lagging by 4.75 ns drives the SRAM clock pin)
   * - usb
     - ``clk_usb``
     - 60 MHz
     - USB FIFO clock pin
   * - core
     - ``clk_core``
     - 50 MHz
     - PLL A

3. Data formats
===============

3.1 SRAM map
------------

The SRAM holds 1M words of 36 bits. Match entries, binding words and a spare
region are placed as shown below. Entry number 0 is the null pointer, so words 0
and 1 and binding word 0 are never read by a walk.

.. list-table:: SRAM map
   :header-rows: 1

   * - Word address
     - Contents
   * - ``0x00000`` to ``0x7FFFF``
     - match entry *e* at ``2e`` (word 0) and ``2e+1`` (word 1), *e* = 1 to 262,143
   * - ``0x80000`` to ``0xBFFFF``
     - binding word of entry *e* at ``0x80000 + e``
   * - ``0xC0000`` to ``0xFFFFF``
     - spare, host use only

3.2 Match entry
---------------

A match entry is two SRAM words. Word 1 holds the next pointer, so an unlink
rewrites word 1 of the predecessor from the image that the walk carries. The
host writes the reserved bits of entry and binding words as 0. The matcher
ignores them on read and keeps them when it writes a word back (section 5.2).

Word 1 is read first, and its once copy tells the engine ahead of the compare
that the entry is likely to be hit, so it holds back its read of the next entry
(engine datasheet, section 3). Matching uses only ``use_once`` in word 0, so an
entry whose copy differs is matched and unlinked the same way and costs at most
one SRAM read more or one core cycle later.

.. list-table:: Match entry words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [35]
     - valid
   * - 0
     - [34]
     - use_once
   * - 0
     - [33:32]
     - reserved
   * - 0
     - [31:24]
     - ignore[23:16]
   * - 0
     - [23:0]
     - match[23:0]
   * - 1
     - [35]
     - reserved
   * - 1
     - [34]
     - once copy, written equal to ``use_once``
   * - 1
     - [33:18]
     - ignore[15:0]
   * - 1
     - [17:0]
     - next entry number (0 ends the list)

3.3 Binding word
----------------

The binding word of entry *e* names the counter, queue and buffer that a hit on
*e* is bound to.

.. list-table:: Binding word
   :header-rows: 1

   * - Bits
     - Field
   * - [35:27]
     - counter number (0 to 511)
   * - [26:23]
     - queue number (0 to 15)
   * - [22:14]
     - buffer number (0 to 511)
   * - [13:9]
     - flags: bit 9 is ``managed``, bits 13:10 reserved
   * - [8:0]
     - reserved

3.4 Handler row
---------------

The handler table holds 512 rows of 72 bits on chip. A row is written only by the
sequenced handler-write command (section 6), and head and tail are also written
by commits.

.. list-table:: Handler row
   :header-rows: 1

   * - Bits
     - Field
   * - [71]
     - enable
   * - [70:53]
     - head entry number (0 for an empty list)
   * - [52:35]
     - tail entry number (0 for an empty list)
   * - [34:27]
     - walk limit (entries compared at most, 0 to 255)
   * - [26:18]
     - no-match counter number
   * - [17:14]
     - no-match queue number
   * - [13:5]
     - no-match buffer number
   * - [4:0]
     - no-match flags: bit 0 is ``managed``, bits 4:1 reserved

The default binding register (``DEFAULT_BINDING``, see the interface document)
gives the counter, queue, buffer and flags used for a header whose handler index
is 512 or above, or whose handler row has enable clear.

3.5 Header
----------

A header is 64 bytes, sent as 16 words of 32 bits with word 0 first. Only words
0 to 3 are read by the parser. The payload is carried in the bridge and dropped.

.. list-table:: Header words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:24]
     - type
   * - 0
     - [23:16]
     - header flags (reserved, copied nowhere)
   * - 0
     - [15:0]
     - handler index
   * - 1
     - [31:24]
     - reserved
   * - 1
     - [23:0]
     - match bits
   * - 2
     - [31:16]
     - source
   * - 2
     - [15:0]
     - length in bytes
   * - 3
     - [31:0]
     - offset
   * - 4 to 15
     - [31:0]
     - opaque payload

3.6 Event
---------

Every header produces one completion event of 32 bytes, sent as 8 words with
word 0 first. The header that fires the counter threshold trigger produces a
trigger event as well (section 5.4). List edits produce no event.

.. list-table:: Event words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:24]
     - type, copied from the header
   * - 0
     - [23:16]
     - status flags (table below)
   * - 0
     - [15:0]
     - handler index, copied from the header
   * - 1
     - [31:0]
     - header number (headers counted from 0 since the last core reset)
   * - 2
     - [31:28]
     - queue number
   * - 2
     - [27:18]
     - reserved
   * - 2
     - [17:0]
     - hit entry number (0 for a no-match)
   * - 3
     - [31:0]
     - counter value after the increment
   * - 4
     - [31:0]
     - target offset
   * - 5
     - [31:16]
     - source
   * - 5
     - [15:0]
     - length
   * - 6
     - [31:24]
     - reserved
   * - 6
     - [23:0]
     - match bits
   * - 7
     - [31:23]
     - counter number
   * - 7
     - [22:14]
     - buffer number
   * - 7
     - [13:0]
     - reserved

The status flags are listed below. Bits 23:22 are reserved and sent as 0. Whether a
walk was resumed or repeated depends on timing, so it appears in the trace and not
in the event.

.. list-table:: Event status flags
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 16
     - ``hit``
     - an entry matched
   * - 17
     - ``unlinked``
     - the hit entry was use-once and was unlinked
   * - 18
     - ``limit``
     - the walk limit ended the walk
   * - 19
     - ``disabled``
     - the handler row has enable clear
   * - 20
     - ``range``
     - the handler index is 512 or above
   * - 21
     - ``trigger``
     - the event is a trigger event (section 5.4), never set in a completion

3.7 Counter and buffer tables
-----------------------------

The counter table holds 512 counters of 32 bits and the buffer table 512 buffer
offsets of 32 bits. Both wrap modulo 2^32. The host reads and writes them through
the register map. A host write to a counter or buffer while headers are in flight
has no defined order against them.

4. Links
========

4.1 Lanes and words
-------------------

The ingress link carries one 32-bit word per rx clock (150 MHz) on eight lanes at
600 Mb/s, and the egress link one 16-bit half-word per tx clock on four lanes.
Lane *l* carries bits ``[4l+3:4l]`` of the word, bit ``4l+3`` first in time. The
forwarded clock runs at 300 MHz with a data edge on each clock edge, and the
receiver centers its sampling point in training (section 4.7).

A frame is a frame word, a payload of *n* words and a CRC word. On the egress link
every 32-bit word is sent as two half-words, high half first. Between frames the
transmitter sends the idle word ``0x00000000``.

4.2 Frame word
--------------

The frame word gives the frame's type, payload length and link sequence number.

.. list-table:: Frame word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - ``0xF`` start marker
   * - [27:24]
     - frame type
   * - [23:16]
     - payload length in 32-bit words
   * - [15:0]
     - link sequence number

A receiver that sees a frame word with an unknown type or a length that does not
fit its type counts a framing error and hunts for the next start marker.

4.3 CRC
-------

The CRC word is CRC-32/MPEG-2 (polynomial ``0x04C11DB7``, initial value
``0xFFFFFFFF``, no reflection, no final XOR) over the frame word and the payload
words, each word taken most significant bit first. A frame with a bad CRC is
dropped and counted.

4.4 Ingress frame types
-----------------------

The header generator sends the frames below. Control frames (types 2 and 3) are
taken off the link by the deframer ahead of the header bridge, so they never wait
behind headers and never use header credits.

.. list-table:: Ingress frame types
   :header-rows: 1

   * - Type
     - Name
     - Payload words
     - Contents
   * - 1
     - header
     - 16
     - the header (section 3.5)
   * - 2
     - queue credits
     - 9
     - word 0 [31:24] credit epoch, [16] event resend request, [15:0] next
       expected event number, other bits reserved; words 1 to 8 carry the
       cumulative credit count of queues 2k ([31:16]) and 2k+1 ([15:0]) in word k+1
   * - 3
     - link control
     - 1
     - word 0 [31:24] link epoch, [23:0] reserved

4.5 Egress frame types
----------------------

The matcher sends the frames below. A link status frame is due when one of its
fields changes and 1,000 tx clocks after the last one began. A due status frame
goes next after the current frame, except directly after another status frame
while an event waits. The first frame after training is a status frame. An event
frame carries its event's number as the link sequence number. Events are numbered
modulo 2^16 in the order in which they enter the event bridge, from 0 after
power-on or ``reset_n``, and a resent event keeps its number.
Status frames carry sequence number 0.

.. list-table:: Egress frame types
   :header-rows: 1

   * - Type
     - Name
     - Payload words
     - Contents
   * - 1
     - event
     - 8
     - the event (section 3.6)
   * - 4
     - link status
     - 3
     - word 0 [31:24] link epoch, [23:16] credit epoch, [8] resend request,
       [0] rx trained; word 1 accepted header count; word 2 header credit count

4.6 Sequence numbers, header credits and resend
-----------------------------------------------

The receiver takes headers only after a link control frame that names the
current link epoch. The generator sends one after every training and whenever the
link status shows a new link epoch. Header frames carry the low 16 bits of the
header's number in the current link epoch as their link sequence number. The receiver writes a header frame into the
bridge only if its CRC is good and its sequence number equals the accepted header
count. Any other header frame is dropped, counted as a CRC or sequence error, and sets
``resend request`` in the link status until a header with the expected number
arrives. A frame with a bad CRC of any type, a word that is neither idle nor a
readable frame word while the receiver hunts for a start marker, and the end of
every training set ``resend request`` too, because the lost frame may have been
the last header of a burst, which no later frame would show missing. The generator, seeing
``resend request``, resends from the accepted header count (go back N). Control
frames carry sequence number 0, which is not checked, because their contents are
cumulative.

The header credit count is the number of headers read out of the bridge plus 512.
The generator may send header *n* only while *n* is below the header credit count.
Both counts are 32 bits and wrap. A header that is partly written when the link
drops is not counted as accepted and is resent.

Event frames are resent in the same go-back-N manner, with the roles turned
round. The far end takes an event frame only if its CRC is good and its number is
the next one it expects. A number is older when it lies 1 to 512 behind the
expected one, modulo 2^16, and newer otherwise, because the transmitter never
resends further back than the 512 events of the event bridge. A frame with an
older number is a resend of an event already taken and is dropped without further
action. A frame with a newer number, a frame with a bad CRC and a word that is
neither idle nor a readable frame word are dropped and set the far end's event
resend request, which stays set until the expected frame arrives. The far end
keeps its expected number through a retrain of either link and through a new
credit epoch.

The far end reports its next expected event number and its resend request in
word 0 of every queue credit frame. It sends a queue credit frame at once when
the request is set, again every 2 us while it stays set, within 1 us of taking an
event, and at least every 10 us in any case. Apart from the frame sent at once
when the request is set, it sends at most one queue credit frame per 1 us. A
further loss while the request is already set sends no frame of its own and is
reported by the 2 us repeat, so a lost resent frame or a lost queue credit frame
that carries the request delays the resend by up to 2 us. The number is a
cumulative acknowledgement of every event before it. The matcher takes it from every good
queue credit frame, whatever the frame's credit epoch, because event numbers do
not restart with a credit epoch. The acknowledgement rides on the queue credit
frame rather than on a frame type of its own because that frame is already
cumulative, repeated after a loss and after every training, and taken off the
link ahead of the header bridge, and its word 0 had 24 unused bits. The event
numbers restart at 0 only at power-on and ``reset_n``, which restart the far end
too. A core reset and a tx reset are never held together otherwise (section 9),
because a joint reset clears the event bridge, which the far end could not see.

Every event stays in the event bridge until an acknowledgement covers it. An
acknowledgement is taken only when it lies no further ahead of the oldest held
event than the highest event sent, so a stale or foreign number frees nothing.
On a resend request the transmitter finishes the frame in progress and then sends
again from the number acknowledged with the request (go back N), and it goes back
to the last acknowledged number after every training of the egress link, because
events sent just before a tx reset may have been lost without a trace at the far
end. A retrain of the ingress
link needs no go-back of its own, because the far end sends a queue credit frame
after every training, which repeats a request lost in the outage. Resending never
changes a queue's credit use, because credits count every event once, when it
enters the event bridge (section 8). The event bridge doubles as the replay
buffer, and the bridge sizing document, section 7, derives the share of it that
the acknowledgement round trip takes. The message model checks these rules, and
the protocol models document, section 4.2, names the planted fault that fails
when each of them is left out.

4.7 Training
------------

Each lane is trained on the repeated 32-bit training sequence ``0xF8A16C35``,
sent on every lane at once, most significant bit first, eight nibbles in eight
rx clocks. The 32 rotations of the sequence are distinct, so a lane's bit
alignment and its phase within the sequence follow from one match. The receiver
sets each lane's input delay to the middle of its error-free window, slips each
lane to nibble alignment, and deskews lanes by whole rx clocks (from 4 rx clocks
early to 3 late against lane 0) so that all lanes show the same phase. An
all-ones word seen while hunting for a start marker is skipped without a count. The receiver reports ``rx trained``
in the link status. The generator sends training sequences while ``rx trained``
is clear, then resumes frames, resending from the accepted header count, and sends
a queue credit frame. The egress link is trained the same way on its four lanes
after a tx reset, for 4,096 tx clocks, before its first frame.

5. Matching
===========

5.1 Walk
--------

The parser reads the header's handler row. A header whose handler index is 512
or above takes the default binding with flag ``range``. A header whose handler
row has enable clear takes the default binding with flag ``disabled``. Neither
reads the SRAM.

Otherwise the walk starts at the head entry and reads entries in list order. An
entry *e* is a hit when

``valid(e) = 1`` and ``(header.match XOR e.match) AND NOT e.ignore = 0``.

The first hit ends the walk. If the list ends (next pointer 0) with no hit, the
header is a no-match. If the walk would compare a further entry after it has
compared ``walk limit`` entries, it ends as a no-match with flag ``limit``. A list
of exactly ``walk limit`` entries with no hit is therefore a no-match without
``limit``. An entry with valid clear is compared and counts against the limit. An
empty list, or a walk limit of 0 with a non-empty list (flag ``limit``), is a
no-match.

5.2 Hit and binding
-------------------

A hit on entry *e* reads *e*'s binding word. If *e* has ``use_once`` set, it is
unlinked: its predecessor's next pointer (or the handler's head, when *e* is the
head) is set to *e*'s next pointer. Unlinking the tail also sets the handler's
tail to the predecessor (0 when *e* was the only entry). The unlinked entry keeps
its words in SRAM, so it can be re-armed later. The predecessor's word 1 is written back from the walk's image with only the
next pointer changed, reserved bits included. A persistent hit changes no list
state.

A no-match takes the handler row's no-match counter, queue, buffer and flags.

5.3 Counter and buffer update
-----------------------------

The bound counter is incremented by 1 and the event carries the new value. The
target offset depends on the ``managed`` flag of the binding.

.. list-table:: Target offset
   :header-rows: 1

   * - ``managed``
     - Target offset
     - Buffer table update
   * - 0
     - ``buffer[b] + header.offset``
     - none
   * - 1
     - ``buffer[b]``
     - ``buffer[b] := buffer[b] + header.length``

5.4 Counter threshold trigger
-----------------------------

The binding unit holds one counter threshold trigger. The host writes the
threshold into ``THRESHOLD`` and then arms the trigger by writing ``TRIGGER``
with the counter number, the trigger queue and bit 31 set (interface document,
section 2). While the trigger is armed, the header whose increment of that
counter gives a new value equal to the threshold fires it. The compare is for
equality after the increment, modulo 2^32, so a threshold of 0 fires on the
increment that wraps the counter from ``0xFFFFFFFF`` to 0.

A firing disarms the trigger, and the host arms it again with a new write of
``TRIGGER``. A threshold that the counter has already reached or passed when
the trigger is armed fires only when header increments bring the counter to it
again, after a wrap. The host reads the counter after arming to find such a
case. A host write of a counter never fires the trigger. An armed trigger stays
armed through a host write of its counter, and later increments are compared
from the written value. A write of ``THRESHOLD`` or ``TRIGGER`` while the
trigger is armed applies to every later increment. ``TRIGGER`` reads back only
the armed bit, and ``THRESHOLD`` reads as 0.

The firing header produces its completion event as usual and then a trigger
event. The trigger event holds the completion's 8 words with status flag
``trigger`` set and the trigger queue in word 2, bits 31:28, because the egress
link writes the sending queue there for every event. Word 3 holds the counter
value, which equals the threshold, and word 7 the counter number. It is sent
on the trigger queue. In that queue it takes the place that a
completion of the firing header would take: after every event of earlier
headers and before every event of later headers, directly after the
completion when both use one queue.

A trigger event takes a pool slot and a queue credit like a completion. When
the trigger queue is full, the binding unit holds the trigger event, and with
it every later event, until the queue has space, so no later completion enters
the pool ahead of it. Once in the pool it is sent in its queue's order, and
other queues go on as section 8 gives. The binding unit also holds a trigger
event while the trace record of the previous trigger event waits to be read.
The event-queue engine's retry record goes out ahead of a waiting trigger
record. A stall of the trigger queue for lack of credit writes a
retry record for the trigger event as for any head event (section 8).

A host write of ``TRIGGER`` or ``THRESHOLD`` lands between two headers in
commit order, as a counter write does (section 3.7). The header in the binding
unit's stage 1 is compared against the trigger as it stands after the write,
and every header that has left stage 1 against the trigger before it. Against
headers in flight the order is free. The write lands after the commit of every
header whose event the host had received when it sent the write, and before
every header sequenced after the next list edit that the host sends. A core
reset disarms the trigger and keeps its counter number, queue and threshold.
These are undefined after power-on, so the host writes ``THRESHOLD`` before it
first arms the trigger.

The event-queue engine writes a trace record of type 5 for every trigger event
that it takes (interface document, section 6).

6. List edits
=============

The host sends list edits through the host bridge. An edit is given a sequence
number at the parser in its turn among the headers, and the sequencer applies it
in that order, so every header sees exactly the list state of its arrival order.
An edit that the parser can take goes ahead of a waiting header, so edits that
the host sent late are caught up while the header bridge stays full, but the
precedence is bounded so that headers keep their rate under any edit stream.
After an edit taken ahead of a waiting header, the next item is a waiting
header, unless headers are ahead of their pace: a lead count gains 13 for each
header taken and loses 1 for each core clock in which a header waits (held
between -64 and 64), and only while it is above 0 may a second edit in a row go
ahead of a waiting header. An edit taken while no header waits is not counted.
At the parser an edit takes 4 core clocks and a header 6, each counting the
clock in the item register, and the host bridge delivers at most one re-arm or
remove per 6 core clocks (8.33 M edits/s; the USB FIFO itself would carry
12 M/s). With a full header bridge, a saturated edit stream and items taken at
once, the shares at 50 MHz are as follows. Alternating, 10 clocks a pair, would
give 5.0 M headers/s and 5.0 M edits/s. That is ahead of the pace, so edits may
take more, until headers are held to one per 13 clocks: 3.85 M headers/s, with
6.73 M edits/s in the other 7 clocks. When the sequencer holds items back,
alternation still gives headers half of the items, so headers keep at least the
lesser of 3.85 M/s and half of the items that the sequencer takes. Unbounded,
edits at 8.33 M/s could take 33.3 M of the 50 M clocks and leave 2.78 M
headers/s. A hot re-arm backlog drains while headers are ahead of their pace, at
up to 0.75 edits per header beyond the one re-arm that each hot header needs.
Edits produce no event. The edit commands are listed below.

.. list-table:: List edits
   :header-rows: 1

   * - Edit
     - Arguments
     - Effect
   * - append
     - handler, entry, word 0, word 1, binding
     - writes the entry's words (next forced to 0) and its binding word, then links
       the entry at the tail
   * - re-arm
     - handler, entry
     - sets the entry's next pointer to 0 and links it at the tail, keeping its
       other fields
   * - remove
     - handler, entry
     - unlinks the entry from the handler's list if it is on it within the walk
       limit, and has no effect otherwise
   * - handler write
     - handler, 72-bit row
     - replaces the handler row

A removed entry keeps both its words in SRAM, its next pointer included. A remove
of an entry that lies beyond the walk limit finds nothing, so such an entry can be
taken off only by a handler write. A handler write that replaces a list frees none
of its old entries. The host must not link them again while a walk may still read
them (section 6, last paragraph, applies to them as to a free).

Linking at the tail sets the old tail's next pointer (or the head of an empty
list) and the tail. A list is empty for linking when its tail is 0. An append
writes word 1 as given with only its next pointer cleared. A remove walks at most
the walk limit, also on a disabled handler. The host must write both words of every
entry that it links, because the SRAM contents after power-on are undefined. The host must not append or re-arm an entry that is on any
list. The model rejects such a stimulus, and the hardware result is undefined.

An append or re-arm of entry *e* waits at the parser, before it is given a
sequence number, until every item that was dispatched before the latest unlink
or remove of *e* committed has itself committed. Holding the edit before it has a
sequence number blocks only later edits, never a header, so it cannot deadlock
against in-order commit. The rule keeps a walk that read *e* before it was freed
from following *e*'s new next pointer into another list.

7. Ordering, commit and repair
==============================

Every header and every edit is given a sequence number by the parser, and the
sequencer commits them strictly in sequence order. Events leave in that order
within each queue. Walks of one list run in parallel, so a later item can read a
list that an earlier item is about to change. The sequencer detects such stale
walks at commit and repairs them by a resume or a repeat.

7.1 Visibility and start point
------------------------------

Every SRAM list write of a commit enters the commit buffer in the commit cycle
and leaves it, in commit order, when the SRAM controller accepts it. An engine
read issued while the buffer holds a write to the same word returns the newest
buffered word, and the controller's write queue forwards every accepted write to
every later read. A commit waits while the buffer has no room for its writes. A
list write is therefore visible to every engine read issued after its commit.

A walk's start point is the commit count at its handler-row read. When dispatch
and commit fall in the same cycle, dispatch comes first: the item sees the old
row and the commit counts against it. The accepted-write count of the
architecture is not used, because the protocol model showed that a re-arm moves
the on-chip head before the entry's own word is accepted, so a walk started
after the re-arm followed the old next pointer into removed entries.

7.2 Log
-------

Every list-changing commit appends one record to the log. The record holds the
fields below.

.. list-table:: Log record
   :header-rows: 1

   * - Field
     - Contents
   * - handler
     - handler of the list
   * - change
     - unlink, link or handler write
   * - entry
     - entry unlinked or linked
   * - writer
     - entry whose word 1 was written, 0 for the head
   * - value
     - next value written
   * - image
     - for an unlink, the writer's word 1 as written; for a link, the linked
       entry's word 1
   * - honoured
     - the unlink is exactly the claim of its item (section 7.8)
   * - commit
     - commit number

A re-arm or append is one link record, which includes the write of the entry's
own word 1. A record counts against a walk when its commit number is at or after
the walk's start point. The log keeps the newest records. An item that an
overwritten record would have counted against is uncovered and is repeated. This
holds for a re-arm or an append as for a walk, so that an edit never takes its
tail from a log that no longer shows every move of that tail. Only a handler
write and an out-of-range header commit without a check.

7.3 Stale check
---------------

The stale check takes one core cycle at the head of the reorder buffer. A walk
that skipped a claim is first checked as in section 7.8, which also sets aside
the records that cover its skips. For a hit walk (a header hit, or a remove that
found its entry) with hit entry H and predecessor P (0 for the head, otherwise
the last entry that the walk read), the other counted records are taken oldest
first, so the newest write of a word wins, and the rules below apply in order.

1. The walk is repeated if it is uncovered, if a counted record links H or links
   P (P not 0), if a record unlinks H with a writer other than P, or if a
   counted handler write of its handler exists.
2. The successor of P (``pnext``) is the value of the newest counted record whose
   writer is P, and the successor of H (``hnext``) is the value of the newest
   record whose writer is H, or the walk's own copy when there is none.
3. If a record unlinked H, the walk is repeated if a record also unlinked P, and
   is otherwise resumed from ``pnext`` with predecessor P.
4. Otherwise, if records unlinked P, the walk commits with the writer of that
   record B as its predecessor, using B's image, provided that there is exactly
   one such record, B's value is H, no record has writer P, and no newer record
   names B's writer as writer or entry. Otherwise it is repeated.
5. Otherwise, if a record has writer P and ``pnext`` differs from the entry that
   the walk went to from P, the walk is repeated.
6. Otherwise the walk commits, unlinking H with ``hnext`` if H is use-once.

A no-match walk (end of list, walk limit, or a remove that did not find its
entry) is repeated if it is uncovered or if any record of its handler counts
against it.

A re-arm or append checks only the tail. The current tail is that of the newest
counted record that moved the handler's tail, or the tail read at dispatch when
there is none. When it differs from the tail read at dispatch, the edit links
behind the current tail with the image that its record logged if that record
linked the current tail, and links into the empty list if the current tail is 0.
Otherwise, or when a counted handler write exists, the edit reads the row and
the current tail's word 1 again before it commits.

7.4 Commit writes
-----------------

An unlink writes P's word 1 with next set to ``hnext`` through the commit buffer,
or sets the head to ``hnext`` when P is 0. If the handler's tail is H, the tail
becomes P. A re-arm of entry e writes e's word 1 with next 0, then the tail T's
word 1 with next e (or the head of an empty list), and then sets the tail to e.

7.5 Resume and repeat
---------------------

A resumed walk continues from ``pnext`` with predecessor P and its entry count
less one. If it would compare an entry past the walk limit, it is repeated
instead. A repeated walk reads the handler row again and walks from the head with
its count at 0. Resumed and repeated walks keep their sequence numbers, take the
first free engine ahead of new items, start at once, count no records and commit
without a second stale check, so an item is resumed at most once and then
repeated at most once.

7.6 Entry reuse
---------------

An append or re-arm of entry e waits at the parser, before it gets a sequence
number, while a remove of e is in flight or while any item dispatched no later
than the commit of e's latest unlink or remove has not committed (section 6).
Headers are never held. The host appends or re-arms e only after it has received
the event that unlinked e or after it has sent a remove of e.

7.7 What the protocol models check
----------------------------------

The rules above, claims included, are the ones that the commit model of the
protocol models document checks against sequential processing for one handler of
up to five entries, two engines and three items in flight. Entries moving between
handlers, appends with new contents, handler writes and the binding read are
not in that model. The message model checks the link rules of section 4 and the credit rules
of section 8, and in a scope of its own the place of a trigger event in its
queue (section 5.4), with any commit free to fire it once.

7.8 Claims
----------

When the compare of a match-mode walk hits a use-once entry X, the walk
publishes a claim on X at once, before its binding read. The claim holds X and
the next pointer that the walk read for X. The sequencer takes one claim per
cycle, and the walk's result waits until its claim is taken. The sequencer keeps
one claim per reorder-buffer slot until the item commits or is repaired. A resume or a repeat
withdraws the claim, and a resumed or repeated walk publishes none. An unlink is
honoured when its item still holds its claim and commits the unlink of the
claimed entry with ``hnext`` equal to the claimed next pointer. The eight newest
honoured unlinks stay visible as committed claims until 16 commits after their
own.

Before a walk reads an entry X, it looks X up. The rules below apply in order.

1. A committed claim on X whose commit is at or after the walk's start point is
   skipped. Otherwise, a claim on X held by an item older than the walk in
   sequence order is skipped. A skipping walk goes to the claim's next pointer
   without reading X, does not count X against the walk limit, keeps its
   predecessor, and records the claiming item by its sequence distance (1 to
   15, a longer distance is not skipped).
2. Otherwise, the walk waits while two claims of the kind that rule 1 takes
   name X, or while an older walk has X looked up or read and not yet compared
   or holds a claim on X that the sequencer has not yet taken, and then looks X
   up again.
3. Otherwise the walk reads X.

A walk whose compare hits a use-once entry that has been claimed as in rule 1
since its look-up skips the entry instead. Claims of younger items are not
looked at, and no walk waits for a younger walk, so the oldest walk in flight
never waits and the waits cannot deadlock.

At commit, a skipped claim is covered when the counted record of the head's
handler whose commit number is that of the claiming item is honoured. A walk
with a skipped claim that is not covered is repeated before the rules of section
7.3 apply. The covering records are left out of rules 1 to 6 and of the
no-match rule. They are still taken as newer records in the last condition of
rule 4. A walk reports as its predecessor the last entry that it read, so a
covering record that wrote P's next pointer does not reach rule 5.

A repair withdraws the head's claim, so every younger walk that skipped it will
be repeated. New walks of the head's handler are therefore not dispatched until
every item dispatched before the repair has committed. A new walk would
otherwise skip the claims of those walks and be repeated in turn, and a stream of
headers on one handler would be repeated header after header for as long as it
kept the reorder buffer full. The wait delays dispatch only and changes no
result, and it ends because the items that it waits for never wait for a new
item.

A walk that commits has skipped an entry only where an older item committed
exactly that unlink, so the entries that it compares, counts and hits are those
of sequential processing in sequence order. Claims therefore change no result of the reference model, and
the model takes no part in them.

A committed claim is skipped only by a walk that started before the unlink,
and the reuse hold of section 7.6 keeps the entry off every list until such a
walk has committed. The commit model finds no wrong result without the hold for
one handler, so the hold is kept, as before, for entries that move between
handlers.

8. Event queues and credits
===========================

The matcher has 16 event queues. The far end holds 64 events per queue. Queue
credits are cumulative 16-bit counts per queue, carried in queue credit frames.
Trigger events are events of their queue for every rule of this section.
An event may be sent on queue *q* only while the number of events sent on *q* in
the current credit epoch is below *q*'s credit count. A queue without credit holds
its head event, which is sent first when credit returns, and no later event on
that queue overtakes it. Other queues go on. An event sent again after a damaged
frame is not counted a second time. The credit epoch starts at 0 and
counts core resets. The far end restarts its counts at 0 when it sees a new credit
epoch in the link status, and the matcher ignores credit frames of another epoch.

9. Resets
=========

Every clock domain has its own reset, which rises and falls on edges of the
domain's own clock, and the host can reset each domain alone through the
``RESET`` register. Power-on and ``reset_n`` reset every domain at once and
asynchronously. A lost rx clock resets the rx domain on the first edges of the
returning clock, and a lock loss of PLL C resets the usb domain like a host
request until lock has been back for 16 core clocks. No port accepts a transfer
while the logic behind it is in reset. The two ends of a crossing are reset in
order through a handshake: the read end stops reading, the write end clears,
then the read end clears. Each end holds its port not-ready until both ends are
running again. Before the sram domain is reset, its crossings are drained: new
requests are stopped, every accepted SRAM write completes and every read is
answered. Before the tx domain is reset, the event port is closed, and the reset
follows without waiting for acknowledgements, because the event bridge keeps
every event through it and the link goes back to the last acknowledged number
after training. A far end that has lost its egress alignment acknowledges
nothing until that training, so a wait would never end. The reset is then
asserted for 16 clocks of the domain.

A core reset and a tx reset requested together, or while the other is held, are
taken one after the other. Each starts only after the other's reset has been
released and seen in the core domain, so the event bridge is cleared and the
event numbers restart at 0 only at power-on and ``reset_n``.

The table below gives what each domain's reset alone clears and keeps. Table contents (RAM) are never cleared by a reset.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Domain
     - Clears
     - Keeps
     - Seen from outside
   * - rx (and rx edge)
     - PHY, training, deframer, the partly written header
     - committed bridge write pointer, accepted header count, queue credit
       counts, an event acknowledgement on its way to the tx clock
     - the link retrains, the generator resends from the accepted header count
   * - tx (and tx edge)
     - framer, PHY, the frame in progress
     - every event in the event bridge, and the event numbers
     - 4,096 tx clocks of training, then frames, resent from the oldest
       unacknowledged event
   * - sram
     - controller, arbiter, write queue, the sram ends of its crossings
     - SRAM contents, every accepted write, every answered read
     - requests wait (ready low) from the drain request until the reset ends
   * - usb
     - USB FIFO interface, both host crossings with their contents, a partly
       received command
     - registers, trace buffer
     - the host sends its last command again
   * - core
     - parser, engines, sequencer, log, claims and committed claims, binding
       pipeline, the trigger's armed state, event pool, every
       header in the bridge, every event not yet in the event bridge, the core
       ends of every crossing
     - handler table, counters, buffers, every host bridge register, the trace
       buffer and its state, SRAM
     - the link epoch and credit epoch increment, header numbers and cumulative
       counts restart at 0 (event numbers do not), and the host must reload the
       lists. The link status shows the new credit epoch only once the events
       from before the reset are acknowledged, and shows every other field at
       once.

A watchdog in the core domain sees a stopped ingress clock and applies the rx
reset above. When the clock returns, the link retrains, the generator resends from
the accepted header count, and the far end repeats its queue credits. No
completion already matched is lost or reordered, because matched headers are past
the bridge and every event stays in the event bridge until the far end has
acknowledged it. While the ingress clock is stopped no acknowledgement arrives, so
the event bridge fills and then holds the event-queue engine back.

10. Rate scenarios
==================

The sustained rate is 3.5 M matched headers/s, measured in simulated time over a
full-length run of at least 1,000,000 headers. The scenarios are listed below.
Lists average eight entries walked per header in every scenario.

.. list-table:: Rate scenarios
   :header-rows: 1

   * - Scenario
     - Traffic
     - Pass condition
   * - uniform
     - 512 handlers chosen uniformly, 25% use-once entries re-armed after their
       event, offered at 3.6 M headers/s
     - 3.5 M headers/s sustained
   * - hot
     - one handler takes every header and every hit is a use-once entry that the
       host re-arms after its event, offered at 3.6 M headers/s. Its list holds
       7 persistent entries that no hot header matches, ahead of 1,024 use-once
       entries.
     - 3.5 M headers/s sustained, resume share and time reported
   * - burst
     - line-rate bursts of 883 headers with gaps so that the average is
       3.5 M headers/s
     - no header lost, 3.5 M headers/s average
   * - fullqueue
     - the uniform traffic with queues 0 and 1 each carrying 1/16 of the headers,
       and their credits withheld together for 2.0 ms
     - 3.5 M headers/s sustained through the stall
   * - trigger
     - the uniform traffic with the trigger armed and re-armed by the host
       throughout, on busy counters and changing trigger queues
     - 3.5 M headers/s sustained, every trigger event equal to the model

The longest credit stall under which the rate must hold is 2.0 ms on two queues of
1/16 share each, 875 events held in the pool. The derivation is given in the
bridge sizing document, section 6.
