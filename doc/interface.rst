=========================================
Dispatch Matcher Prototype, Interface
=========================================

1. Host bridge protocol
=======================

The host reaches the matcher through an 8-bit synchronous USB FIFO at 60 MHz
(FT232H-style 245 FIFO mode). The host sends commands as byte strings, and the
matcher answers read commands with response strings in command order. Multi-byte
fields are sent most significant byte first. A 36-bit value is sent as 5 bytes
with bits 39:36 of the first byte zero. A command that has no response gives no
acknowledgement; the host sends ``SYNC`` and waits for its response to know that
every earlier command has been taken.

The commands are listed below.

.. list-table:: Host commands
   :header-rows: 1

   * - Opcode
     - Command
     - Arguments (bytes)
     - Response
   * - ``0x01``
     - register write
     - address (2), data (4)
     - none
   * - ``0x02``
     - register read
     - address (2)
     - ``0x82``, data (4)
   * - ``0x03``
     - SRAM write
     - address (3, bits 19:0), data (5)
     - none
   * - ``0x04``
     - SRAM read
     - address (3)
     - ``0x84``, data (5)
   * - ``0x10``
     - append
     - target (4), word 0 (5), word 1 (5), binding (5)
     - none
   * - ``0x11``
     - re-arm
     - target (4)
     - none
   * - ``0x12``
     - remove
     - target (4)
     - none
   * - ``0x13``
     - handler write
     - handler (2), row (9, bits 71:0)
     - none
   * - ``0x20``
     - trace read
     - record count (2)
     - ``0xA0``, then 8 bytes per record
   * - ``0x30``
     - sync
     - none
     - ``0xB0``

The target word of an edit holds the handler number in bits 26:18 and the entry
number in bits 17:0. Bits 31:27 are zero. A byte that is not a known opcode where
an opcode is expected is dropped and counted in ``HOST_STATUS``.

Commands are executed one at a time in the order received. A command has taken
effect before the next one starts: a register write has been accepted by its
target, an SRAM request by the SRAM controller (port 9), and an edit by the
parser. The response to ``SYNC`` therefore means that every earlier command has
been taken in this sense. It does not mean that an edit has been committed,
because the sequencer applies an edit in its turn among the headers. A
register command that timed out has not taken effect in this sense, and its
error response comes before the response to ``SYNC``.

The reserved bits of a target word and bits 15:9 of the handler field of a
handler write are ignored. A trace read returns the stored records from
``TRACE_READ`` upward and advances ``TRACE_READ`` by one for each record
returned. A requested record at or beyond ``TRACE_COUNT`` is sent as
``0xFFFFFFFFFFFFFFFF`` (record type 7, which no unit produces) and does not
advance ``TRACE_READ``, so the length of the response always follows from the
command.

A register command ends with an error response when, 64 core clocks (1.28 us)
after its request was first presented, the target has not taken the request
or, for a read, has not returned the data. The decoder then withdraws the
request and sends the error response listed below, in place of the read
response for a read and as an extra response for a write. It sets bit 0 of
``HOST_ERROR`` and goes on with the next command. Every error response is 5
bytes long, so the host can skip it by its first byte.

Register accesses carry no tag, so the register block keeps, for each of the
unit window, binding, core and trace targets, whether that target owes the
answer to a read it has taken. A read that timed out after its target took it
stays owed, and the target's next read data is taken as its late answer and
discarded. Until that answer has come, a read of the same target is held in the
register block and not presented to the target. It is presented from the clock
after the late answer and then runs as usual. Its 64 clocks count from its first
presentation by the decoder, held clocks included, so it ends with the ``0xE2``
response if the late answer, the taking of the read and its data do not all fit
in them. A read that ends held was never taken and leaves the target owing the
same one answer. A late answer is therefore never returned as the data of a
later read, however late it comes: a later read of that target returns its own
data or ``0xE2``. A target that never answers gives ``0xE2`` for every read of
it until a core reset, which clears what is owed as it resets the targets.
Writes are not held, and reads of the other targets are not affected. The local
registers answer in the next clock and owe nothing.

.. list-table:: Error responses
   :header-rows: 1

   * - Response
     - Command
     - Meaning
   * - ``0xE1``, address (2), ``0x0000``
     - register write
     - the target did not take the write in 64 core clocks
   * - ``0xE2``, address (2), ``0x0000``
     - register read
     - the target did not take the read or return its data in 64 core clocks,
       or the read was held for 64 core clocks because the target still owed
       the answer to an earlier read that timed out

The limit follows from the slowest legal answer. A ``HANDLER[h]`` read waits
for the handler table read port behind at most one parser lookup and one
sequencer repeat read, because the parser leaves at least two cycles between
lookups and the sequencer at least two between repeat reads. Its request is therefore taken within 3 core
clocks, and the row and the read data take one clock each, so the answer comes
at most 5 core clocks after the request. Every other target takes a request
within 2 clocks and answers within 2 more. The limit is that figure rounded
up to a power of two with more than ten times margin. SRAM commands, edits and
trace reads are not timed, because port 9 and the parser can hold them
legally for an unbounded time (a drain, an edit waiting for older items), and
the trace buffer always answers.

The bridge reads commands at up to one byte per USB clock and sends responses at
one byte per two USB clocks (30 MB/s), because the transmit flag is registered
and the acceptance of a byte is known only in the clock after it (section 4.2).
The decoder takes one byte per core clock, and a re-arm takes 6 core clocks, so
re-arms can be decoded at 8.3 M/s against the 3.5 M/s that the hot scenario
needs.

2. Register map
===============

Registers are 32 bits wide at 16-bit word addresses. Every register is listed
below. Reserved bits read as 0, writes to read-only registers are ignored, and
every address not listed reads as 0 and ignores writes. The registers held in
the host bridge are cleared only at power-on and by ``reset_n``, so they keep
their values through a host reset of the core domain. The forwarded ranges are
answered by the unit named in the table, which defines their contents in its own
document.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x444D0001``
   * - ``0x0001``
     - ``STATUS``
     - RO
     - link, reset and trace state (table below)
   * - ``0x0002``
     - ``RESET``
     - WO
     - bit 0 rx, 1 tx, 2 sram, 3 usb, 4 core: writing 1 resets that domain alone
   * - ``0x0003``
     - ``HOST_STATUS``
     - RO
     - bits 15:0 bytes dropped as unknown opcodes, bits 31:16 commands cut by a
       crossing reset and dropped by the decoder, both counting modulo 2^16
   * - ``0x0004``
     - ``SCRATCH``
     - RW
     - bits 31:0, no effect
   * - ``0x0005``
     - ``HOST_COMMANDS``
     - RO
     - commands completed by the decoder, modulo 2^32
   * - ``0x0006``
     - ``HOST_ERROR``
     - RW
     - bit 0 set by a register time-out (section 1), cleared by a write with
       bit 0 set, other bits read as 0
   * - ``0x0010``
     - ``DEFAULT_BINDING``
     - RW
     - binding word bits 35:9 in bits 26:0
   * - ``0x0011``
     - ``LINK_EPOCH``
     - RO
     - bits 7:0, host core resets since power-on
   * - ``0x0012``
     - ``CREDIT_EPOCH``
     - RO
     - bits 7:0, host core resets since power-on
   * - ``0x0020``
     - ``CRC_ERRORS``
     - RO
     - bits 15:0, from the ingress link
   * - ``0x0021``
     - ``FRAME_ERRORS``
     - RO
     - bits 15:0, from the ingress link
   * - ``0x0022``
     - ``SEQUENCE_ERRORS``
     - RO
     - bits 15:0, from the ingress link
   * - ``0x0023``
     - ``RETRAINS``
     - RO
     - bits 15:0, trainings of the ingress link completed since power-on or the
       last core reset, the first one not counted
   * - ``0x0024``
     - ``ACCEPTED_COUNT``
     - RO
     - accepted header count of the ingress link
   * - ``0x0025``
     - ``HEADER_CREDIT``
     - RO
     - header credit count of the ingress link
   * - ``0x0030`` to ``0x003F``
     - core statistics
     - RO
     - headers, resumes, repeats, retries, engine busy, forwarded to the core
   * - ``0x0040`` to ``0x004B``
     - trace registers
     - see section 6
     - trace control, state and trigger
   * - ``0x0100`` to ``0x0FFF``
     - unit window
     - RW
     - forwarded on the ``reg_*`` port. ``0x0100`` to ``0x013F`` hold the
       event-queue engine's registers at the offsets of the event-queue
       datasheet, section 4, and the rest of the window reads as 0 and ignores
       writes
   * - ``0x1000`` + *i*
     - ``COUNTER[i]``
     - RW
     - counter *i*, *i* = 0 to 511, forwarded to the binding unit
   * - ``0x1200`` + *i*
     - ``BUFFER[i]``
     - RW
     - buffer offset *i*, *i* = 0 to 511, forwarded to the binding unit
   * - ``0x1400``
     - ``TRIGGER``
     - RW
     - counter threshold trigger, forwarded to the binding unit. Write: bit 31
       armed (1 arms, 0 disarms), bits 19:16 trigger queue, bits 8:0 counter
       number, other bits ignored. Read: bit 31 armed, other bits 0
   * - ``0x1401``
     - ``THRESHOLD``
     - WO
     - threshold of the trigger, bits 31:0, forwarded to the binding unit,
       reads as 0
   * - ``0x2000`` + 4\ *h* + *k*
     - ``HANDLER[h]``
     - RO
     - handler row *h*, word *k*: 0 bits 31:0, 1 bits 63:32, 2 bits 71:64,
       forwarded to the core

The ``STATUS`` bits are listed below. ``reset_busy`` is a level from the reset
controller, high while a domain is draining or in reset, and is synchronized to
the core clock in the host bridge.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - ``rx_trained``
   * - 1
     - ``resend_request``
   * - 2
     - ``rx_clock_lost``
   * - 12:8
     - ``reset_busy`` for rx, tx, sram, usb and core (bit 8 is rx)
   * - 16
     - trace armed, waiting for its trigger
   * - 17
     - trace capturing
   * - 18
     - trace done

A write to ``RESET`` gives a one-cycle pulse on the ``reset_request`` bit of each
domain written as 1. The write has completed in the core domain before the pulse
is given, so it needs nothing more from the USB path (section 5.2). The epochs
count host core resets. They are 0 after power-on, step by one at the end of
every core reset that the register block sees while it is itself out of reset,
and are driven to the ingress link, the egress link and the event-queue engine.

3. Collisions
=============

Requests meet on one address or resource at the places listed below. For each
one the table gives the outcome, or states that the order is free, and says who
keeps the rule. "Host bridge" marks an outcome enforced by the RTL of
``rtl/host``. "Host software" marks a rule that the host must follow and that no
hardware checks. A row marked with another unit restates the rule that the
specification gives and belongs to that unit's verification.

.. list-table:: Collisions
   :header-rows: 1

   * - Place
     - Outcome
     - Kept by
   * - Two host commands
     - Executed strictly in command order, one at a time. Each has taken effect
       (section 1) before the next starts, and responses leave in command order.
     - host bridge
   * - Register write, then read of the same register
     - The read returns the written value. The forwarded targets must do the
       same for their own registers. ``TRIGGER`` returns only its armed bit,
       which a firing clears, and ``THRESHOLD`` reads 0 (section 2).
     - host bridge for local and trace registers, the target unit otherwise
   * - Register command that timed out, then a late answer of its target
     - The request was withdrawn when the error response was built. A write that
       timed out was never taken and has no effect. A read that timed out after
       its target took it stays owed (section 1): the target's next read data is
       discarded as its late answer, whenever it comes, and a later read of that
       target is not presented to it before then. That read returns its own data
       if the late answer comes early enough for the read to be answered within
       its own 64 clocks, and ``0xE2`` otherwise. The late word is never
       returned to the host. A target that never answers gives ``0xE2`` for
       every later read until a core reset. Writes to it and accesses to other
       targets go on as usual.
     - host bridge
   * - Host SRAM write, then host SRAM read of the same word
     - The read returns the written word, because port 9 keeps request order
       (SRAM datasheet, section 3.2, table of requests on one address).
     - SRAM controller
   * - Host SRAM write against a walk that reads the same word
     - The order is free. A 36-bit word is written whole, so the walk reads
       either the old or the new word. A walk that starts after the answer to a
       later host SRAM read sees the write, because port 9 keeps request order
       (SRAM datasheet, section 3.2). The host must write the words of an entry
       only while it is on no list, and must change lists only by edits.
     - host software, SRAM controller
   * - Host SRAM write or read against an unlink write of the same word
     - The order is free. The write accepted last by the SRAM controller wins,
       and a host read returns the word before or after the unlink. The host
       must not write list words of a linked entry.
     - host software, SRAM controller
   * - List edit against a header
     - The edit takes a sequence number at the parser in its turn among the
       headers, and every header sees exactly the list state of its place in that
       order (specification, section 6). The host bridge hands edits over in
       command order and holds ``edit_valid`` with stable fields until
       ``edit_ready``.
     - parser and sequencer, host bridge for the edit order
   * - Append or re-arm of an entry that was just freed
     - The edit waits at the parser until every item dispatched before the
       latest free of that entry has committed (specification, section 6). While
       it waits, later commands wait behind it in the bridge, and none of them
       starts (a SYNC is not answered) until the edit has its sequence number.
     - parser
   * - Append or re-arm of an entry that is on a list
     - Undefined (specification, section 6). The host must not send it.
     - host software
   * - Two commits on one entry
     - Commits are applied strictly in sequence order. A later walk whose hit
       was unlinked by an earlier commit is stale, and is resumed or walked
       again (specification, section 7), so a use-once entry is consumed once.
     - sequencer
   * - Host read of a handler row during a commit
     - Each ``HANDLER[h]`` read returns its 32-bit slice of the row as it is in
       one cycle. A read in the cycle of a commit's table write returns the row
       before the write. The three words are three reads and can come from
       different versions of the row, so the host must read a row while no header or edit
       for that handler is in flight, or read it twice and compare.
     - core (parser), host software
   * - Host read of a handler row against a handler write edit
     - The row read returns the table as it is when the read reaches the parser,
       which can be before the edit commits although ``SYNC`` has answered.
     - host software
   * - Write to ``COUNTER[i]`` or ``BUFFER[i]`` against a header's update
     - No defined order (specification, section 3.7). The host must write a
       counter or buffer only while no header bound to it is in flight.
     - binding, host software
   * - Write to ``TRIGGER`` or ``THRESHOLD`` against a header's update of
       the trigger's counter
     - The write lands between two headers in commit order. In the binding
       unit a host write and a header's update never share a cycle: the header
       in stage 1 is compared against the trigger after the write, and every
       header that has left stage 1 against the trigger before it. Against
       headers in flight the order is free within the bounds of the
       specification, section 5.4.
     - binding, host software
   * - Write to ``COUNTER[i]`` of the armed trigger's counter
     - The trigger stays armed, and increments after the write are compared
       from the written value. The write itself never fires it.
     - binding
   * - Trigger event against a full trigger queue
     - The binding unit holds the trigger event, and every later event behind
       it, until the queue has space (specification, section 5.4).
     - binding, event-queue engine
   * - Trigger event against an unread trigger record
     - The binding unit holds the trigger event, and every later event behind
       it, until the previous trigger record has gone to the trace. A retry
       record waiting in the event-queue engine goes out first.
     - event-queue engine
   * - Write to ``DEFAULT_BINDING`` against headers in flight
     - The new value is driven from the cycle after the write is taken. A header
       that takes the default binding earlier uses the old value, so the order
       is free. The host must change it while no header is in flight.
     - host bridge for the register, host software for the use
   * - Queue credit return against a send on that queue
     - The order is free. Credit counts are cumulative, so a send decided on the
       count before an update in the same cycle is still within credit, and a
       credit frame of another epoch is ignored (specification, section 8).
     - event-queue engine
   * - Trace record against a ``TRACE_CONTROL`` write in the same cycle
     - The record is not captured and not counted.
     - host bridge
   * - Trace read during capture
     - A read returns records already stored, from ``TRACE_READ`` upward. The
       read index is separate from the write pointer, and a record is readable
       from the cycle after it is stored. A read at or past ``TRACE_COUNT``
       returns all ones and does not advance. Before the trigger
       ``TRACE_COUNT`` is 0, so nothing of the moving pre-trigger ring is read.
     - host bridge
   * - Trace record arriving with the buffer full
     - The capture has stopped. The record is dropped and counted in
       ``TRACE_LOST``, and ``TRACE_STATUS`` shows overflow.
     - host bridge
   * - Arm of the trace during a trace read
     - Cannot happen, because commands are serial. An arm sets ``TRACE_READ`` and
       ``TRACE_COUNT`` to 0.
     - host bridge
   * - Core reset against host traffic
     - Commands in the command crossing and a command being received are
       dropped, and none runs twice. Responses not yet sent are dropped. The
       register block and the trace keep their state (section 5).
     - host bridge
   * - Core reset against other traffic
     - As the specification gives in section 9: the link and credit epochs
       step, header numbers and cumulative counts restart, and the lists must be
       reloaded.
     - every core unit
   * - USB reset against host traffic
     - A partly received command is dropped. A command that the decoder holds
       whole is executed and its response dropped. The host follows the
       sequence of section 5.2.
     - host bridge, host software
   * - sram reset against a host SRAM access
     - Port 9 is not ready from the drain request until the reset ends. Every
       accepted write completes and every accepted read is answered first
       (specification, section 9). The host SRAM command waits meanwhile.
     - SRAM controller
   * - rx or tx reset against traffic
     - As the specification gives in section 9.
     - ingress, egress
   * - Register access to a unit in reset
     - Cannot happen inside the matcher, because every register target is in
       the core domain and is reset together with the decoder.
     - host bridge

4. USB FIFO interface
=====================

4.1 Pins
--------

The host bridge drives the FT232H in its synchronous 245 FIFO mode (FT232H Single
Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, version 2.1,
section 4.4, FT245 Synchronous FIFO Interface Mode Description). The chip drives
the 60 MHz ``usb_clk``, and both ends act on its rising edge. The pins are
listed below.

.. list-table:: USB FIFO pins
   :header-rows: 1

   * - Pin
     - Direction
     - Use
   * - ``usb_clk``
     - in
     - CLKOUT of the FT232H, reference of PLL C, which makes the usb domain
       clock
   * - ``usb_data[7:0]``
     - in/out
     - data, driven by the chip while ``usb_oe_n`` is low and by the bridge
       while it writes
   * - ``usb_rxf_n``
     - in
     - low while the chip holds bytes from the host
   * - ``usb_txe_n``
     - in
     - low while the chip can take a byte for the host
   * - ``usb_oe_n``
     - out
     - low to let the chip drive the data bus
   * - ``usb_rd_n``
     - out
     - low to take a byte
   * - ``usb_wr_n``
     - out
     - low to give a byte
   * - ``usb_siwu_n``
     - out
     - held high, so no send-immediate or wake-up is used

Every input is registered on the rising edge, and every output comes from a
register. The bridge holds all three strobes high and releases the data bus
while ``rst_usb`` is asserted.

4.2 Read and write cycles
-------------------------

A read burst starts when the registered ``usb_rxf_n`` is low and the command
crossing has room. ``usb_oe_n`` falls first, and ``usb_rd_n`` falls one clock
later and stays low for the burst. A byte is taken at every edge where the chip
sees both ``usb_rd_n`` and ``usb_rxf_n`` low, and the bridge learns which edges
those were from the registered copies one clock later. The burst ends when
``usb_rxf_n`` is seen high, when the crossing is short of room, or after 32
clocks when a response is waiting. ``usb_rd_n`` and ``usb_oe_n`` rise together.

The command crossing holds 2,048 bytes. A read clock is started only while at
most 2,044 bytes are held, so that the up to three bytes already on their way
always fit and the crossing never fills. The USB side therefore stops reading
while the command decoder is held up by edit back-pressure, and the FT232H keeps
the rest in its own buffer.

A write burst starts from the idle state when a response byte is queued and the
registered ``usb_txe_n`` is low. The bridge drives the data bus and sets
``usb_wr_n`` low for one clock. In the next clock ``usb_wr_n`` is high, and the
registered ``usb_txe_n`` of the low clock tells whether the chip took the byte. A
taken byte is replaced by the next one, and a refused byte is offered again. The
burst ends when no byte is queued, when a byte is refused, or after 32 bytes when
a read is waiting. One byte per two clocks keeps a refused byte from being
followed by a taken one, which would reorder the response stream.

The bus turns round in an idle clock. The bridge starts driving one clock after
``usb_oe_n`` has risen and lowers ``usb_oe_n`` one clock after it has released
the bus, so the two drivers never overlap.

4.3 Timing budget at 60 MHz
---------------------------

Every USB pin has its register in the I/O cell of its pin. The strobes and the
write data leave output flops, the bus enable a tristate flop per bit, and
RXF#, TXE# and the read data enter input flops behind the fixed input delay of
127 taps. ``usb_clk`` enters on the dedicated input of PLL C, which runs in
zero-delay feedback with its feedback taken from the primary clock network
(clocks and resets document, section 1). The clock at the I/O-cell flops is
therefore aligned with ``usb_clk`` at the PLL input, and the delay of the clock
tree drops out of the budget. What is left between the CLKOUT edge and the
flop clock is the board trace, the input buffer, the phase error and jitter of
the PLL and the skew between the feedback branch and the I/O-cell branches of
the network.

The budget takes every time from the CLKOUT rising edge at the FT232H pin.
The chip's figures are those of Table 4.1 (FT245 Synchronous FIFO Interface
Signal Timings) of the datasheet named in section 4.1, and the I/O cell figures
are those of the wrappers document, section 5.3, from the timing database of
speed grade 8. Every other figure is assumed and is marked so. The assumed
figures must be replaced by measured or data sheet values. The figures are
listed below.

.. list-table:: Budget figures
   :header-rows: 1

   * - Figure
     - Minimum (ns)
     - Maximum (ns)
     - Source
   * - CLKOUT period (t1)
     - 16.67
     - 16.67
     - datasheet
   * - CLKOUT to RXF#, TXE# and read data (t4, t11, t5)
     - 0
     - 9.0
     - datasheet
   * - OE# to read data valid (t6)
     -
     - 9.0
     - datasheet
   * - OE#, RD#, WR# and write data setup (t7, t9, t14, t12)
     - 7.5
     -
     - datasheet
   * - OE#, RD#, WR# and write data hold (t8, t10, t15, t13)
     - 0
     -
     - datasheet
   * - board trace of CLKOUT and of each signal
     - 0.3
     - 0.6
     - assumed
   * - ``usb_clk`` pad through the input buffer to the PLL C input
     - 0.9
     - 1.5
     - assumed
   * - PLL C phase error, CLKFB against CLKI
     - -0.3
     - 0.3
     - assumed
   * - PLL C output jitter
     - -0.2
     - 0.2
     - assumed
   * - skew of the I/O-cell branches against the feedback branch
     - -0.5
     - 0.5
     - assumed
   * - input delay of 127 taps of 25 ps
     - 3.175
     - 3.175
     - assumed
   * - output flop to pad (flop 1.018, buffer 1.819 to 2.193)
     - 2.837
     - 3.211
     - timing database
   * - tristate flop to driven pad (flop 0.763, buffer 2.113 to 2.542)
     - 2.876
     - 3.305
     - timing database
   * - pad to input flop, flop setup and hold
     - 0.921, 0.317, 0.258
     - 0.970, 0.317, 0.258
     - timing database

The flop clock follows the CLKOUT edge by the sum of the board trace, the
input buffer, the phase error, the jitter and the skew, that is by 0.2 ns to
3.1 ns (0.3 + 0.9 - 0.3 - 0.2 - 0.5 and 0.6 + 1.5 + 0.3 + 0.2 + 0.5). The
margins are listed below beside those of the previous budget, in which
``usb_clk`` drove the primary clock network without a PLL and the flop clock
followed CLKOUT by 2.3 ns to 4.1 ns (board trace and an assumed clock tree of
2.0 ns to 3.5 ns).

.. list-table:: Budget margins
   :header-rows: 1

   * - Check
     - Arithmetic with PLL C
     - Margin (ns)
     - Margin without PLL (ns)
   * - read setup at the FPGA
     - (16.67 + 0.2) - (9.0 + 0.6 + 0.970 + 3.175 + 0.317)
     - 2.81
     - 4.91
   * - read hold at the FPGA
     - (0 + 0.3 + 0.921 + 3.175) - (3.1 + 0.258)
     - 1.04
     - 0.04
   * - write setup at the FT232H, data through the enable
     - (16.67 - 7.5) - (3.1 + 3.305 + 0.6)
     - 2.17
     - 1.17
   * - write setup at the FT232H, strobes
     - (16.67 - 7.5) - (3.1 + 3.211 + 0.6)
     - 2.26
     - 1.26
   * - write hold at the FT232H
     - (0.2 + 2.837 + 0.3) - 0
     - 3.34
     - 5.44
   * - first read byte after OE#
     - (2 x 16.67 + 0.2) - (3.1 + 3.211 + 0.6 + 9.0 + 0.6 + 0.970 + 3.175
       + 0.317)
     - 12.57
     - 13.67

Every pin closes setup and hold with at least 1.04 ns. The read hold is the
smallest margin, and the sum of the assumed clock-path maxima (board, input
buffer, phase error, jitter and skew) can grow by 0.54 ns before it drops
below 0.5 ns. The input delay stays, because without it the read hold fails by
2.14 ns. The PLL output keeps phase 0. A lag of 15.83 ns (76 eighths of the
600 MHz VCO period) would balance the read checks at 1.97 ns of setup and
1.87 ns of hold, but it is not needed for 0.5 ns, and it would put the
simulated clock edge 0.17 ns after the point at which the FT232H model of the
top-level testbench samples the pins.

The budget relies on nextpnr routing the feedback of PLL C over the primary
clock network. If the feedback took a fabric route, the clock-tree delay would
return to the flop clock and the read hold would fail. The out-of-context run
of the host bridge checks the routed feedback on every seed
(``runs/ooc_host.md``).

5. Resets
=========

5.1 Reset of one domain
-----------------------

The host bridge has two domains and three resets. ``rst_usb`` and ``rst_core``
are the domain resets. ``rst_registers`` is a core-domain reset asserted only at
power-on and by ``reset_n``, so that the register block and the trace survive a
host core reset and the epochs can count those resets. Both crossings are
reset from ``rst_usb`` or ``rst_core`` through their reset handshake, and each
end holds its port not-ready until both ends are out of reset. A lock loss of PLL C
holds the usb domain in reset like a host request, decided once on the core
clock, so the core ends stop within a few core clocks even when ``clk_usb`` has
stopped. The command decoder sees the core
ends' own mask and reset, and the USB framer the usb ends', so each drops a cut
command in the clock in which its crossing end changes. What each reset alone
clears and keeps is listed below.

.. list-table:: Reset of one domain in the host bridge
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_usb``
     - the pin logic, the response bytes queued there, the USB framer, both
       crossings with their contents, a command partly received
     - the decoder and a command that it holds whole, which runs with its
       response dropped, the register block, the trace
   * - ``rst_core``
     - the decoder, both crossings with their contents, the remainder of a
       command that the USB framer was receiving, the response bytes queued at
       the pins, the register bus state with the reads owed by targets, the
       reset request pulses
     - every register of section 2 held in the bridge, the trace state and
       buffer, the USB side, which resumes at the next command boundary
   * - ``rst_registers``
     - every register of section 2 held in the bridge, the epochs, the trace
       state
     - the trace buffer contents, which no reset clears

No command runs twice. After a core reset the command crossing is empty, and the
USB framer drops the rest of a command whose first bytes it had already passed
on. After a USB reset the decoder drops the command it was assembling and counts
it in ``HOST_STATUS``. Commands that were whole in the command crossing are lost
with it in either case. A command sent after the reset has ended is taken from
the first clock in which both ends of the crossing are running. A response cut
by either reset stops where it was cut. Bytes already handed to the FT232H reach
the host, which must discard an incomplete response after a reset.

5.2 Host reset sequences
------------------------

A reset of the usb domain cuts the path that carried the request. The ``RESET``
write has completed in the core domain before the request pulse, and the reset
controller needs nothing more from the USB path, so the reset completes. The host
resets the usb domain as follows:

1. Send ``SYNC`` and wait for ``0xB0``, so that no response is outstanding.
2. Write ``RESET`` with bit 3 set and send nothing after it.
3. Wait at least 10 us. This bound is assumed, and the reset controller's latency
   and the 16 clocks of the reset must stay within it.
4. Purge the FT232H buffers, send ``SYNC`` and wait for ``0xB0``. Without an
   answer within 1 ms, purge and send ``SYNC`` again.

A reset of the core domain follows the same steps with bit 4. The host reads
``CREDIT_EPOCH`` before and after it, and an increment by one confirms the reset.
The lists must then be reloaded (specification, section 9).

6. Trace capture
================

6.1 Buffer and records
----------------------

The trace buffer holds 7,680 records of 64 bits in 30 block RAMs, 15 rows of two
36-bit tiles. With the two block RAMs of the USB crossings that is the 32 block
RAMs of the unit's estimate. 8,192 records would take 32 block RAMs alone, and
16,384 would take 64. At 3.5 M headers/s with a re-arm after each header, 7 M
decision records/s, the buffer covers 1.1 ms, and the host reads it back in about
2 ms at 30 MB/s. The records are those of the core, stored and returned
unchanged, most significant byte first. The decision, resume and repeat records
(types 0, 3 and 4) are laid out in the sequencer datasheet, section 5, and the
retry record (type 2) in the event-queue datasheet, section 3.4.

The event-queue engine's record of a trigger event (record type 5) is listed
below. Kind, entry and flags sit where the decision record has them. Bits 15:0
hold the low bits of the header number, as in a retry record, where a decision
record holds the sequence number, which also counts edits.

.. list-table:: Trigger record
   :header-rows: 1

   * - Bits
     - Contents
   * - 63:61
     - record type 5
   * - 60:58
     - item kind 0 (header)
   * - 57:55
     - zero
   * - 54:46
     - counter number
   * - 45:42
     - trigger queue
   * - 41:24
     - entry number of the firing header (event word 2, bits 17:0)
   * - 23:16
     - status flags of the trigger event, ``trigger`` (bit 21 of word 0) set
   * - 15:0
     - low 16 bits of the firing header's number

6.2 Trigger and capture
-----------------------

A write of ``TRACE_CONTROL`` with bit 0 set arms the capture and clears the
count, the read index, the lost count and the overflow flag. With bit 2 clear
the capture starts at once. With bit 2 set the trace is armed and keeps the
latest ``TRACE_PRE`` records in a ring until a record matches, that is until
``(record XOR TRACE_MATCH) AND TRACE_MASK`` is zero over all 64 bits. A trigger on
a decision record with a given kind, handler, entry or flags sets the type bits
and those fields in the mask. The matching record is stored after the kept
pre-trigger records, and ``TRACE_TRIGGER`` gives its index. The capture then
goes on until the buffer holds 7,680 records, or until a write with bit 1 set
stops it.

The trace registers are listed below. Their addresses are offsets from
``0x0040``.

.. list-table:: Trace registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0
     - ``TRACE_CONTROL``
     - RW
     - bit 0 arm (write 1), bit 1 stop (write 1), bit 2 trigger on match; bits
       0 and 1 read as 0
   * - 1
     - ``TRACE_STATUS``
     - RO
     - bit 0 armed, 1 capturing, 2 done, 3 full, 4 overflow
   * - 2
     - ``TRACE_PRE``
     - RW
     - pre-trigger records kept, 0 to 7,679, larger values are taken as 7,679
   * - 3
     - ``TRACE_COUNT``
     - RO
     - records stored, 0 to 7,680
   * - 4
     - ``TRACE_READ``
     - RW
     - index of the next record that a trace read returns
   * - 5
     - ``TRACE_TRIGGER``
     - RO
     - index of the trigger record
   * - 6
     - ``TRACE_DEPTH``
     - RO
     - 7,680
   * - 7
     - ``TRACE_LOST``
     - RO
     - records that arrived after the buffer filled, modulo 2^32
   * - 8, 9
     - ``TRACE_MATCH_LOW``, ``TRACE_MATCH_HIGH``
     - RW
     - match value, record bits 31:0 and 63:32
   * - 10, 11
     - ``TRACE_MASK_LOW``, ``TRACE_MASK_HIGH``
     - RW
     - match mask, record bits 31:0 and 63:32

Overflow is set when the capture stopped because the buffer was full and at
least one further record arrived. A capture stopped by the host never counts
lost records. The trace input has no ready, and a record is taken in every cycle
in which ``trace_valid`` is high.

7. Host bridge ports
====================

The ports of ``host_bridge`` are listed below. Ports on ``clk_usb`` are marked
usb, and every other port is in the core domain. Handshakes transfer when valid
and ready are high in one cycle. Read data on a register target port comes one
or more cycles after the accepted request, exactly once per accepted read, and
never for a write. The register block relies on this to match a late answer to
the read that timed out (section 1), and it presents no read to a target that
still owes one.

.. list-table:: host_bridge ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_usb``, ``rst_usb``
     - in
     - 1, 1
     - usb clock from the pin, usb reset
   * - ``usb_data``
     - inout
     - 8
     - usb, data pins
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1, 1
     - usb, FIFO flags
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1 each
     - usb, strobes
   * - ``clk_core``, ``rst_core``
     - in
     - 1, 1
     - core clock and reset
   * - ``rst_registers``
     - in
     - 1
     - core-domain reset from power-on and ``reset_n`` only
   * - ``reg_valid``, ``reg_write``
     - out
     - 1, 1
     - unit window request
   * - ``reg_addr``, ``reg_wdata``
     - out
     - 16, 32
     - unit window address and write data
   * - ``reg_ready``, ``reg_rdata_valid``, ``reg_rdata``
     - in
     - 1, 1, 32
     - unit window ready and read data
   * - ``binding_reg_valid``, ``binding_reg_write``, ``binding_reg_addr``,
       ``binding_reg_wdata``
     - out
     - 1, 1, 16, 32
     - binding target, ``0x1000`` to ``0x1401``
   * - ``binding_reg_ready``, ``binding_reg_rdata_valid``, ``binding_reg_rdata``
     - in
     - 1, 1, 32
     - binding target
   * - ``core_reg_valid``, ``core_reg_write``, ``core_reg_addr``,
       ``core_reg_wdata``
     - out
     - 1, 1, 16, 32
     - core target, ``0x0030`` to ``0x003F`` and ``0x2000`` to ``0x27FF``
   * - ``core_reg_ready``, ``core_reg_rdata_valid``, ``core_reg_rdata``
     - in
     - 1, 1, 32
     - core target
   * - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``
     - out
     - 1, 1, 20, 36
     - SRAM port 9 request
   * - ``req_ready``, ``rsp_valid``, ``rsp_data``
     - in
     - 1, 1, 36
     - SRAM port 9 ready and read data, always accepted
   * - ``edit_valid``, ``edit_kind``, ``edit_handler``, ``edit_entry``,
       ``edit_payload``
     - out
     - 1, 3, 9, 18, 108
     - edit to the parser (kind 1 append, 2 re-arm, 3 remove, 4 handler write)
   * - ``edit_ready``
     - in
     - 1
     - parser takes the edit
   * - ``edit_pending``
     - in
     - 1
     - a taken edit has no sequence number yet; no other command starts
   * - ``trace_valid``, ``trace_data``
     - in
     - 1, 64
     - trace records
   * - ``reset_request``
     - out
     - 5
     - one-cycle pulses, bit 0 rx, 1 tx, 2 sram, 3 usb, 4 core
   * - ``reset_busy``
     - in
     - 5
     - domain draining or in reset, same bit order, any clock
   * - ``rx_trained``, ``resend_request``, ``rx_clock_lost``
     - in
     - 1 each
     - link state from the ingress link
   * - ``crc_errors``, ``frame_errors``, ``sequence_errors``, ``retrains``
     - in
     - 16 each
     - link counters from the ingress link
   * - ``accepted_count``, ``header_credit``
     - in
     - 32, 32
     - link counts from the ingress link
   * - ``default_binding``
     - out
     - 27
     - ``DEFAULT_BINDING`` bits 26:0
   * - ``link_epoch``, ``credit_epoch``
     - out
     - 8, 8
     - epochs

The crossings of the host bridge are listed below. The routed delay of every
crossing path is below one period of the faster clock in the out-of-context run.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - command bytes
     - usb to core
     - asynchronous FIFO of 2,048 by 9 bits, Gray pointers
   * - response bytes
     - core to usb
     - asynchronous FIFO of 2,048 by 8 bits, Gray pointers
   * - joint crossing reset
     - both
     - reset synchronizer in each domain, then a two-flop synchronizer as data
   * - ``reset_busy``
     - any to core
     - two-flop synchronizer per bit, quasi-static levels

8. Resources and timing
=======================

The unit was synthesized and routed alone at 1.33 times its clocks on seeds 1
to 4 (``runs/ooc_host.md``, tree of commit 85331fb). The figures are listed
below beside the estimate.

.. list-table:: Resources and timing
   :header-rows: 1

   * - Figure
     - Estimate
     - Out-of-context result
   * - LUT4 and carry cells
     - 4,000
     - 3,059
   * - flip-flops in the fabric
     -
     - 1,215
   * - block RAMs
     - 32
     - 32 (30 trace, 2 crossings)
   * - I/O cells with registers
     -
     - 13
   * - ``clk_usb`` at 80 MHz, seeds 1 to 4
     -
     - 96.6, 100.1, 96.6, 95.8 MHz
   * - ``clk_core`` at 66.7 MHz, seeds 1 to 4
     -
     - 91.0, 89.2, 84.7, 93.1 MHz

9. Not built and limits
=======================

The items below are not built, or hold only under a stated condition.

* The USB pin budget closes with at least 1.04 ns on every pin, on assumed
  figures for the board, the input buffer, the PLL and the skew of the clock
  network (section 4.3). None of them has been measured.
* Responses leave at 30 MB/s, half the FIFO rate (section 4.2).
* Commands that are whole in the command crossing are lost at a reset of either
  domain. Only with the host sequence of section 5.2 is nothing but a partly
  received command lost.
* Register accesses carry no tag, and a late answer is matched to the read that
  timed out only by the order of the target's answers. A target that takes a
  read and never answers it therefore leaves every later read of it ending with
  ``0xE2`` until a core reset (section 1). Every target of the matcher answers a
  taken read within 5 core clocks (section 1), so only a fault makes an answer
  late.
* A ``HANDLER[h]`` row is read in three accesses, with no snapshot of the whole
  row.
* The trace has no time stamp, no post-trigger count other than a full buffer,
  and no continuous mode that overwrites the oldest records after the trigger.
