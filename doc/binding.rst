==================================================
Dispatch Matcher Prototype, Counters and Binding
==================================================

1. Design
=========

The binding unit (``rtl/core/binding.v``, module ``binding``) takes every
committed header from the sequencer in commit order, increments the bound
counter, computes the target offset, updates the bound buffer offset when the
binding is managed, and passes the finished 32-byte event with its queue number
to the event-queue engine. The counter table and the buffer table hold 512 words
of 32 bits each. Both are ``mem_1r1w`` wrappers without bit mask, one block RAM
each in the ECP5 view.

An item goes through two registered stages. In the accept cycle both tables are
read at the counter and buffer numbers of the binding word. In stage 1 the read
data, or a forwarded value, is added to and the event is formed. When stage 1
moves into the event register, the new counter value and, for a managed binding,
the new buffer offset are written back. The unit takes one item per core cycle
while ``ev_ready`` is high.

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
   * - ``commit_valid``, ``commit_ready``
     - in, out
     - 1, 1
     - commit bundle handshake
   * - ``commit_header``
     - in
     - 32
     - header number
   * - ``commit_type``, ``commit_flags``
     - in
     - 8, 8
     - header type, event status byte
   * - ``commit_handler``
     - in
     - 16
     - handler index as in the header
   * - ``commit_match``
     - in
     - 24
     - match bits
   * - ``commit_source``, ``commit_length``
     - in
     - 16, 16
     - source, length in bytes
   * - ``commit_offset``
     - in
     - 32
     - header offset
   * - ``commit_entry``
     - in
     - 18
     - hit entry, 0 for a no-match
   * - ``commit_binding``
     - in
     - 36
     - binding word (bits 13:10 and 8:0 are not used)
   * - ``ev_valid``, ``ev_ready``
     - out, in
     - 1, 1
     - event handshake to the event-queue engine
   * - ``ev_data``
     - out
     - 256
     - event, word *k* at bits 32\ *k* + 31 to 32\ *k*
   * - ``ev_queue``
     - out
     - 4
     - queue number of the event
   * - ``binding_reg_valid``, ``binding_reg_write``
     - in
     - 1, 1
     - register request
   * - ``binding_reg_addr``, ``binding_reg_wdata``
     - in
     - 16, 32
     - register address (bits 10:0 decoded) and write data
   * - ``binding_reg_ready``
     - out
     - 1
     - request accepted
   * - ``binding_reg_rdata_valid``, ``binding_reg_rdata``
     - out
     - 1, 32
     - read data, one pulse per accepted read

3. Operation
============

3.1 Update
----------

The counter is incremented modulo 2^32 and the event carries the new value. The
target offset and the buffer update follow the ``managed`` flag (binding bit 9)
as the specification's counter and buffer update rule (section 5.3) gives them.
The buffer offset is written only for a managed binding. Both tables wrap modulo
2^32.

3.2 Event
---------

The event follows the specification's event format (section 3.6). The source of
every word is given below.

.. list-table:: Event words
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``{commit_type, commit_flags, commit_handler}``
   * - 1
     - ``commit_header``
   * - 2
     - ``{queue, 10'b0, commit_entry}``
   * - 3
     - counter value after the increment
   * - 4
     - target offset
   * - 5
     - ``{commit_source, commit_length}``
   * - 6
     - ``{8'b0, commit_match}``
   * - 7
     - ``{counter number, buffer number, 14'b0}``

3.3 Forwarding
--------------

Back-to-back items on one counter or one buffer see each other's updates. The
table read of an item happens in its accept cycle, which is the cycle in which
the item ahead of it leaves stage 1 and writes its tables. The memory returns
the old word for a read in the cycle of a write, so the value written in the
previous cycle is kept in a register with its address, and stage 1 takes it in
place of the read data when the addresses match. Writes two or more cycles
earlier are already in the table. An item held in stage 1 by ``ev_ready`` keeps
its operands in registers, so a later table write cannot be missed.

3.4 Register access
-------------------

``COUNTER[i]`` is at ``0x1000`` + *i* and ``BUFFER[i]`` at ``0x1200`` + *i*, both
read and write. Address bit 9 selects the table and bits 8:0 the index.
``TRIGGER`` (``0x1400``) and ``THRESHOLD`` (``0x1401``) are selected by bit 10
and told apart by bit 0 (section 3.5). The
register block decodes the upper bits before it selects this target.

A host access takes both table ports for one cycle. In that cycle no commit is
accepted and stage 1 does not move. A host access is never granted in two
cycles in a row, so a stream of register requests takes at most half of the
cycles. ``binding_reg_ready`` is high in the cycle of the grant, and read data
follows two cycles later.

A host write and a header on the same counter or buffer have no defined order,
but neither is lost half-way. The host write lands between two items. It is
ordered after every item that has left stage 1 and before the item in stage 1,
whose held operand is replaced by the written value, and before every later
item. The host value therefore survives, and every later header increments it.
An increment computed from the value before the write never overwrites it. A
host read returns the table contents, which do not yet include the item in
stage 1.

3.5 Threshold trigger
---------------------

The unit holds the counter threshold trigger of the specification (section
5.4) in five registers: the armed flag, the counter number, the trigger queue,
the 32-bit threshold and the queue latched for the trigger event. A host write
of ``TRIGGER`` (address bit 10 set, bit 0 clear) or ``THRESHOLD`` (bits 10 and 0
set) takes the host slot like a table access and writes no table.

The compare is split over two cycles. When an item leaves stage 1 and the
trigger is armed on its counter, the item becomes a candidate, and in the next
cycle the threshold is compared with the counter value in the event register
(event word 3). No host write can land in that cycle, because the write would
have to be granted in the cycle of the move, in which the host slot is not
granted. The compare therefore sees the trigger as the item saw it. While a
candidate is in the event register, stage 1 does not move. A firing clears the
armed flag, and once the completion has been taken the event register is loaded
with the trigger event: the same words with flag ``trigger`` (bit 21) set and
the latched trigger queue on ``ev_queue``. Stage 1 waits until the trigger event
is loaded, so the trigger event leaves directly after its completion and ahead
of every later item.

3.6 Where the trigger is held
-----------------------------

The counter unit may grow by a tenth at most, which on the baseline of
629 TRELLIS_COMB and 755 flip-flops (``runs/ooc_binding.md``) leaves 62
TRELLIS_COMB and 75 flip-flops, and no block RAM tile. The choices worked
through are listed below, with figures from the out-of-context script on
seed 1 where a form was built.

.. list-table:: Trigger storage
   :header-rows: 1

   * - Storage
     - Triggers
     - Cost
     - Outcome
   * - A threshold per counter in a table of its own
     - 512
     - 512 x 32 bits, a third 512 x 36 tile
     - rejected, a block RAM growth of a half
   * - The four spare bits of each counter word
     - 512
     - 2,048 bits per tile, four bits per counter
     - rejected, four bits hold an armed flag and a slot number but no 32-bit
       threshold, and arming would need a read-modify-write of the counter word
   * - A table of 16 thresholds in LUT RAM, armed by counter number
     - 16
     - 48 TRELLIS_COMB and 8 RAMW for the 16 x 32 bits alone (measured), and 16
       counter compares
     - rejected, beyond 62 TRELLIS_COMB before any control
   * - Two triggers in flip-flops
     - 2
     - 2 x 46 flip-flops
     - rejected, beyond 75 flip-flops
   * - One trigger in flip-flops
     - 1
     - measured below
     - chosen

The forms of the chosen storage that were built are listed below. A compare on
the stage-1 increment puts the 32-bit equality behind the counter forwarding
and the incrementer, and the mapper spread it over 44 LUTs. The compare one
cycle later against the event register is a compare of two registers. Reading
back the counter number and the trigger queue costs about 18 TRELLIS_COMB in
the host read multiplexer, so those fields are write-only.

.. list-table:: Trigger forms, seed 1
   :header-rows: 1

   * - Form
     - TRELLIS_COMB
     - Flip-flops
     - ``clk_core``
   * - Baseline, no trigger (5f78406)
     - 629
     - 755
     - 95.47 MHz
   * - Compare on the stage-1 increment, ``TRIGGER`` and ``THRESHOLD`` readable
     - 709
     - 808
     - 80.19 MHz
   * - As above, ``THRESHOLD`` write-only
     - 694
     - 807
     - 83.38 MHz
   * - Compare on the event register, counter and queue readable
     - 695
     - 812
     - 98.07 MHz
   * - Compare on the event register, armed flag readable (built)
     - 677
     - 814
     - 100.35 MHz

4. Timing
=========

An item accepted in cycle *t* has ``ev_valid`` high from cycle *t* + 2, and the
next item can be accepted in cycle *t* + 1. An item that is a trigger candidate
holds the next item in stage 1 for one more cycle, and a firing for one more
event. The required rate is one item per 4
core cycles. The out-of-context run places the unit at 95.5 MHz against the
66.7 MHz target (``runs/ooc_binding.md``). The critical path runs from the
counter table's read data through the forwarding multiplexer and the 32-bit
incrementer into the wrapper's write register.

5. Resets
=========

``rst_core`` clears stage 1, the event register, the forwarding registers, the
host access slot, the trigger's armed flag and a pending trigger event. The counter and buffer tables are kept, as the
specification requires for a core reset (section 9). ``commit_ready`` and
``binding_reg_ready`` are low during reset and in the first cycle after it,
because they are gated by a flop that is set one cycle after release. An item
in stage 1 at the reset has not written its tables and is dropped. An item in
the event register has written its tables and its event is lost, as every event
not yet in the event bridge is lost in a core reset.

6. Verification
===============

The testbench (``tb/unit/binding``, ``run.sh``) checks every event bit for bit
against a reference counter, buffer and trigger model written in SystemVerilog.
It drives random commit bundles with a hot set of counters and buffers, managed
and unmanaged bindings, counters preset near 2^32, random ``ev_ready``
back-pressure, host writes and reads during traffic, and a core reset in
mid-traffic followed by an item waiting across the release. Every host write is
placed in the item order by the rule of section 3.4, which the testbench applies
from the ports alone: the write lands after every item whose event has reached
the event register at the grant, and before the item in stage 1. An event must
not change while ``ev_ready`` is low, and no port may be ready during reset or in
the first cycle after it.

The trigger model fires on equality after the increment, disarms on a firing and
expects the trigger event directly after the completion, with flag ``trigger``
set and on the trigger queue. Every ``TRIGGER`` write carries noise in the
ignored bits. The directed cases are listed below, and each checks the number of
trigger events and, where it applies, the read-back of ``TRIGGER`` and
``THRESHOLD``.

* firing on equality, one-shot, and the read-back while armed and after a firing
* threshold reached or passed at arming, with 2,000 items at full rate on that
  counter
* host write of the counter to the threshold while armed, then increments from
  the written value
* threshold 0 on the wrap from ``0xFFFFFFFF``, and threshold ``0xFFFFFFFF``
* ``THRESHOLD`` and ``TRIGGER`` writes while armed, the latter moving counter
  and queue
* disarm
* completion and trigger event each held by ``ev_ready``, with a later item
  waiting behind them
* arm, disarm and ``THRESHOLD`` writes granted while the item waits in stage 1
  (behind a held event, and in the host slot right after the accept), and in the
  cycle after the item left stage 1
* re-arm granted in the compare cycle of a firing
* back-to-back items on the counter around the threshold, at full rate and with
  random ``ev_ready``
* core reset with the trigger armed and an item in stage 1, then a
  ``THRESHOLD`` write and an item on the counter waiting across the release

A random phase then writes and reads ``TRIGGER`` and ``THRESHOLD`` during
traffic on two hot counters, with thresholds a few increments ahead of the
counter. It must give at least 50 trigger events.

The results below come from ``tb/unit/binding/run.sh`` (seed 1) on commit
8e16019 with the RTL of the threshold trigger (sections 3.5 and 3.6) and the
testbench of this revision. The figures are those of the Verilator run of the
ASIC view. The ECP5 view gives the same figures, and Icarus passes with counts
that differ by a few items.

.. list-table:: Testbench results (seed 1)
   :header-rows: 1

   * - Item
     - Result
   * - Items checked
     - 44,310 items, every event equal to the reference
   * - Counter wraps through 0
     - 37
   * - Back-to-back items on one counter, one managed buffer
     - 5,027, 2,421
   * - Throughput at full rate on one counter
     - 2,000 items in 2,000 cycles, and 2,000 items in 3,998 cycles with the
       trigger armed on that counter
   * - Host writes, counter writes landed ahead of an item on that counter in
       stage 1
     - 5,561 writes, 74 of them
   * - Register reads checked
     - 8,601
   * - Trigger events
     - 133, of them 17 in the directed cases and 115 in the random phase
   * - Random trigger phase
     - 1,717 ``TRIGGER`` and ``THRESHOLD`` writes (1,616 with an item in
       stage 1), 608 reads
   * - Events held by ``ev_ready``
     - 53 firing completions, 101 cycles with a trigger event waiting
   * - Views and simulators
     - ASIC view and ECP5 view (DP16KD model) in Verilator, ASIC view in Icarus

The script then builds copies of the unit with one planted fault each and fails
unless the testbench fails on every copy. The faults are listed below.

* counter forwarding removed
* buffer forwarding removed
* host write not applied to the held operand
* managed target offset taken from the sum
* host port ready during reset
* trigger not disarmed by a firing
* threshold compared with the counter value before the increment
* trigger event on the completion's queue
* trigger event without flag ``trigger``
* next item not held behind a firing, so it overtakes the trigger event
* trigger not disarmed by a core reset
* ``THRESHOLD`` reading the armed bit
* arm write dropped while an item is in stage 1

The order of a host write against items in flight is checked only at the
binding unit's ports, not against the commit order of the specification
(section 5.4), which needs the sequencer and belongs to the core testbench.
Whether ``THRESHOLD`` keeps its value through a core reset is not stated by the
specification, so the testbench writes it again after every reset before it
relies on it.

7. Not built
============

The unit keeps no statistics of its own. It holds one trigger, for the reasons
of section 3.6. Host reads of counters and buffers that headers are updating return a
value that lags the items in stage 1, which the order-free rule of the
specification allows.
