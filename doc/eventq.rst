==================================================
Dispatch Matcher Prototype, Event-Queue Engine
==================================================

1. Design
=========

The event-queue engine (``rtl/core/eventq.v``, module ``eventq``) keeps the
events of the binding unit in a shared pool of 1,024 slots, in arrival order
within each of the 16 queues, and sends them to the egress bridge while their
queue has credit. A queue without credit holds its head event and nothing
behind it on that queue moves. Other queues go on, round-robin among the queues
that have a head event and credit.

Each queue is a singly linked list through the pool. The per-queue head, tail
and count are registers, and the next pointers sit in a second memory indexed by
slot. Free slots are handed out in order after a reset from a counter, and a
sent slot returns through a free list, so a reset never walks the pool. The
memories are listed below. All three are ``mem_1r1w`` wrappers without bit mask,
and the block RAM counts are those of the ECP5 view.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Words x bits
     - Block RAMs
   * - Event pool
     - 1,024 x 256
     - 15
   * - Next pointers
     - 1,024 x 10
     - 1
   * - Free list (``sync_fifo``)
     - 1,024 x 10
     - 1

The queue number is not stored with the event, because every slot is on the
list of its queue.

Every queue has a reserve of 8 slots that only it can use, and the other
1,024 - 16 x 8 = 896 slots are shared. These are the sizes that the bridge
sizing document derives (section 6) from the specification's credit stall.

2. Ports
========

Every port is in the core domain. The ports are listed below.

.. list-table:: Ports
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_core``
     - in
     - 1, 1
     - core clock, core reset (asynchronous assert, synchronous release)
   * - ``ev_valid``, ``ev_ready``
     - in, out
     - 1, 1
     - event handshake from the binding unit
   * - ``ev_data``, ``ev_queue``
     - in
     - 256, 4
     - event (word *k* at bits 32\ *k* + 31 to 32\ *k*), queue number
   * - ``event_valid``, ``event_ready``
     - out, in
     - 1, 1
     - event handshake to the egress bridge
   * - ``event_data``, ``event_queue``
     - out
     - 256, 4
     - event, queue number (credit already taken)
   * - ``queue_credit``
     - in
     - 256
     - cumulative credit count of queue *q* at bits 16\ *q* + 15 to 16\ *q*
   * - ``queue_credit_epoch``, ``queue_credit_update``
     - in
     - 8, 1
     - epoch of the credit frame, one-cycle pulse per credit frame taken
   * - ``credit_epoch``
     - in
     - 8
     - current credit epoch from the register block
   * - ``trace_valid``, ``trace_ready``
     - out, in
     - 1, 1
     - retry record handshake
   * - ``trace_data``
     - out
     - 64
     - retry record
   * - ``eventq_reg_valid``, ``eventq_reg_write``
     - in
     - 1, 1
     - register request
   * - ``eventq_reg_addr``, ``eventq_reg_wdata``
     - in
     - 16, 32
     - register address (bits 5:0 decoded), write data (not used)
   * - ``eventq_reg_ready``
     - out
     - 1
     - request accepted
   * - ``eventq_reg_rdata_valid``, ``eventq_reg_rdata``
     - out
     - 1, 32
     - read data one cycle after the accepted read

3. Operation
============

3.1 Admission
-------------

An event is accepted when its queue holds fewer than 8 events or fewer than 896
shared slots are in use. An event that takes a queue beyond its eighth counts
against the shared part, and a send from a queue holding more than 8 gives a
shared slot back. ``ev_ready`` is low only when the event's queue has neither
reserve nor shared space, during reset, in the first cycle after it, for a
trigger event while the previous trigger record waits (section 3.4), and in one
further case. A sent slot needs two cycles to come back through the free list,
so when that slot is the only free one, ``ev_ready`` can stay low for one cycle
after the send. The binding unit, and behind it the sequencer, stall while
``ev_ready`` is low.

The accepted event is written into the slot. If its queue was empty the slot
becomes the head, otherwise the slot is written as the next pointer of the old
tail. In either case the slot becomes the tail.

3.2 Sending
-----------

A queue *q* may send while (credit - sent) mod 2^16 lies in 1 to 32,767, where
credit is its last credit count taken and sent counts its events sent in the
current epoch. Among the queues that have a head event and credit, the queue
after the one sent last wins. The head slot is read from the pool and from the
next-pointer memory, and ``event_data`` is the pool's read port, which holds its
word until the next read. The sent count is incremented in the cycle of the
read, so the credit is taken before the event reaches the egress bridge.

One event can be sent per cycle. A queue is not picked in the cycle after it
sent, because its new head comes from the next-pointer read only in that cycle,
so a single queue sends at most every second cycle (25 M events/s at 50 MHz).
When an event is appended behind a head in the cycle the head is sent, the
next-pointer read returns the old word. The written pointer is kept in a
register and forwarded in that case.

The credit test is registered for timing. A credit frame taken in cycle *t* can
start a send from cycle *t* + 2.

3.3 Credits
-----------

``queue_credit`` is sampled for all 16 queues on a ``queue_credit_update`` pulse
whose ``queue_credit_epoch`` equals ``credit_epoch``. A frame of another epoch is
ignored. Because the counts are cumulative, a lost frame is corrected by the next
one. When ``credit_epoch`` changes, the credit and sent counts of every queue are
cleared, because both ends restart their counts in a new epoch. Until a frame of
the new epoch is taken, nothing is sent.

3.4 Retry
---------

A stall episode of a queue begins in the first cycle in which it has a head
event but no credit. The episode adds 1 to the queue's retry count and asks for
a retry record. The record is made by reading the head event through the pool's
read port, which takes priority over a send in that cycle. Until its record has
been read, the queue does not send, even if credit has returned, so the record
always names the refused event. The next episode begins only after the queue has
had credit again. The record format is listed below.

.. list-table:: Retry record
   :header-rows: 1

   * - Bits
     - Contents
   * - 63:61
     - record type 2
   * - 60:58
     - item kind 0 (header)
   * - 57:42
     - queue number in bits 45:42, bits 57:46 zero
   * - 41:24
     - entry number of the refused event (event word 2, bits 17:0)
   * - 23:16
     - status flags of the refused event (event word 0, bits 23:16)
   * - 15:0
     - low 16 bits of its header number (event word 1)

A trigger event (event word 0, bit 21 set) writes a trigger record (record type
5, interface document, section 6) into a second output register when it is
accepted. The record holds the counter number from event word 7, the queue of
the event and the entry, flags and header number fields of a retry record. A
waiting retry record goes out first. While a trigger record waits,
``ev_ready`` is low for the next trigger event, which at most one armed trigger
makes rare.

The record waits in an output register until ``trace_ready`` is high. The host
bridge's trace input has no ready, so the core top merges the two record streams
with a fixed-priority arbiter. The sequencer's decision records go first and
never wait. The engine's ``trace_ready`` is the inverse of the sequencer's
``trace_valid``, and the merged record is the sequencer's when it is valid and
the engine's otherwise. A stalled queue whose record waits on the trace port
does not send until the record is read, which the arbiter delays only while
the sequencer gives a record in every cycle.

4. Registers
============

The engine decodes address bits 5:0 of a 64-word window that the register block
forwards to it. The registers are listed below by offset in that window.
Reserved offsets read as 0, and writes are ignored except where a clear is
given.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - ``0x00`` + *q*
     - ``EQ_CREDIT[q]``
     - RO
     - bits 31:16 last credit count taken, bits 15:0 events sent in the epoch
   * - ``0x10`` + *q*
     - ``EQ_RETRY[q]``
     - RO
     - bits 15:0 stall episodes since reset, wrapping
   * - ``0x20`` + *q*
     - ``EQ_LEVEL[q]``
     - RO
     - bits 10:0 events of queue *q* in the pool
   * - ``0x30``
     - ``EQ_POOL``
     - RW
     - bits 26:16 pool high-water mark, bits 10:0 events in the pool. A write
       sets the high-water mark to the present occupancy.
   * - ``0x31``
     - ``EQ_SHARED``
     - RW
     - bits 25:16 shared high-water mark, bits 9:0 shared slots in use. A write
       sets the high-water mark to the present use.
   * - ``0x32``
     - ``EQ_STATE``
     - RO
     - bits 31:16 queue stalled (head event, no credit), bits 15:0 queue not empty
   * - ``0x33``
     - ``EQ_ACCEPTED``
     - RO
     - events accepted since reset, wrapping
   * - ``0x34``
     - ``EQ_SENT``
     - RO
     - events sent since reset, wrapping

5. Timing
=========

An event accepted into an empty queue with credit in cycle *t* can be read in
cycle *t* + 1 and has ``event_valid`` high from cycle *t* + 2. Admission takes
one event per cycle. The out-of-context run places the unit at 78.1 MHz against
the 66.7 MHz target (``runs/ooc_eventq.md``). The longest paths run from the
per-queue credit and head state through the round-robin choice to the pool read
address and the shared-slot count.

6. Resets
=========

``rst_core`` clears the lists, the slot counter and the free list, every count
(credit, sent, retry, occupancy, high-water, totals), the retry state and the
output registers. The pool and next-pointer memories keep their words, which no
list reaches after the reset. Every event in the pool and the one waiting at
``event_data`` is lost, as the specification gives for a core reset (section 9).
``ev_ready`` and ``eventq_reg_ready`` are low during reset and in the first cycle
after it, and ``event_valid`` and ``trace_valid`` are low during reset.

7. Verification
===============

The testbench (``tb/unit/eventq``, ``run.sh``) drives random events on 16 queues
into the engine and models the far end. The far end holds 64 events per queue,
consumes each after a credit delay unless the queue is withheld, and sends
credit frames at random intervals, a quarter of them lost and some of an epoch
that is neither its own nor the engine's, with random counts. The testbench
checks per-queue order and every event bit, that no event is lost or duplicated,
that no event is sent beyond the credit taken or beyond the far end's 64 slots,
the admission rule against its own count of reserve and shared use in every
cycle, the waiting time of events on queues that have credit while other queues
are withheld, every retry record against the queue's waiting events and the
credit counts that were taken, and every register after the traffic drains. The
full-queue scenario of the specification runs at full scale in simulated time
(3.5 M events/s at 50 MHz, 100,000 cycles of stall).

Random events keep bit 21 of word 0 clear, except in the phases that send
trigger events on purpose. For every trigger event accepted, the testbench
expects exactly one trigger record, in order, equal in all 64 bits to the format
of the interface document (section 6), and the admission check expects
``ev_ready`` low for a trigger event while the previous trigger record waits.
The word 2 queue field of a trigger event differs from its queue, so the record
must take the queue from ``ev_queue``. The trigger phases are listed below.

* random traffic with trigger events on about one event in twenty, rotating
  withheld queues and random ``trace_ready``
* a trigger record left unread, normal events accepted behind it, a second
  trigger event refused for 50 cycles and accepted once the record is read
* a trigger record left unread while a stall episode of another queue makes a
  retry record, which must leave first
* a trigger event refused for credit, whose retry record must leave ahead of its
  own trigger record

The results below come from ``tb/unit/eventq/run.sh`` (seed 1) on commit
8e16019 with the RTL of the threshold trigger and the testbench of this
revision. The Verilator runs of the ASIC and ECP5 views and the Icarus run give
the same figures.

.. list-table:: Testbench results (seed 1)
   :header-rows: 1

   * - Item
     - Result
   * - Events checked
     - 130,527, in order, none lost or duplicated
   * - Retry records checked
     - 237
   * - Longest wait of an event on a queue with credit, random phases
     - 115 cycles
   * - One queue filling the pool
     - takes exactly 904 events (8 + 896), a second queue then exactly 8
   * - One stall episode
     - exactly one retry record, naming the first event beyond the credit
   * - Trigger records checked
     - 1,078, of them 1,074 in the random trigger phase
   * - Trigger event refused while the previous record waited
     - 74 cycles in the random trigger phase, every one of the 50 cycles of the
       directed case
   * - Retry record ahead of a waiting trigger record
     - 2 of 2 directed cases
   * - Full-queue scenario, queues 0 and 1 withheld for 2.0 ms
     - 875 events held, pool high-water 876, shared high-water 859, producer
       never refused, longest wait 2 cycles before the release and 4 cycles
       over the scenario
   * - Core reset in mid-traffic
     - ports idle in reset, pool and counts cleared, the event waiting across
       the release taken first
   * - Refusals while a sent slot returned through the free list
     - 0 cycles
   * - Hazards reached
     - pointer forwarded 3,179 times, append behind a send 5,302 times
   * - Views and simulators
     - ASIC view and ECP5 view (DP16KD model) in Verilator, ASIC view in Icarus

The longest wait over the full-queue scenario also counts the events of queues
0 and 1 that were accepted after the release behind fewer than 16 events of
their own draining backlog.

The script then builds copies of the engine with one planted fault each and
fails unless the testbench fails on every copy. The faults are listed below.

* next-pointer forwarding removed
* send at zero credit
* epoch filter removed
* shared limit one too high
* send before the retry record is read
* same queue picked in consecutive cycles
* event port ready during reset
* trigger record taking the queue from event word 2
* trigger record presented ahead of a waiting retry record
* second trigger event accepted while the record waits
* no trigger record written

8. Not built
============

The retry count is 16 bits wide and wraps. The engine does not tell the far end
anything, since credit and status frames belong to the links. The credit test
lags a credit frame by one cycle, which is harmless because credit only grows
within an epoch. A credit count lower than the previous one of the same epoch,
which a correct far end never sends, would be used one cycle late.
