================================================
Dispatch Matcher Prototype, SRAM Controller
================================================

1. Design
=========

The SRAM controller (``rtl/sram/sram_controller.v``, module
``sram_controller``) shares one 1M x 36 pipelined ZBT SRAM between ten request
ports in the core domain. Ports 0 to 7 serve the match engines, port 8 the
completion order sequencer and port 9 the host bridge. Every port has its own
request FIFO into the sram domain, 16 words deep, and its own response FIFO
back, 4 words in flip-flops for an engine port and 16 words in a block RAM for
ports 8 and 9. A round-robin arbiter at 125 MHz issues one access per clock while
requests are queued, except for one dead cycle on the pins where the bus
changes direction, between a write and a read in either order. Writes from port 8 pass through a write queue that
forwards its pending data to later reads, so the sequencer can count a write as
done as soon as the queue has taken it. The parts are listed below.

.. list-table:: Parts
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``sram_controller``
     - core, sram
     - reset tree, port FIFOs, arrival registers and head queues, arbiter
       candidates, request multiplexer, accepted-write count, idle
   * - ``sram_arbiter``
     - sram
     - round-robin choice among ten ports and the write queue in four kept
       LUT levels, held during a turnaround
   * - ``sram_write_queue``
     - sram
     - four pending port 8 writes, read lookup
   * - ``sram_pins``
     - sram
     - slot register and turnaround, write data registers, pin registers in
       the I/O cells, read capture, forwarding merge
   * - ``sram_fanout``
     - sram
     - two register stages from the read path to the ten response FIFOs, the
       first taking the forwarding merge

The crossing FIFOs are ``async_fifo`` blocks (``rtl/lib``), 57 bits wide for
requests and 36 bits for responses. Pads are reached through the registered
pad cells ``io_output_reg`` and ``io_bidir_reg``, the clock through
``io_clock_forward`` and ADV/LD through ``io_output`` (``rtl/wrap``).

2. Ports
========

The ports are those of the unit interface. Every port not marked otherwise is
in the core domain.

.. list-table:: Ports
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Description
   * - ``sram_addr``
     - out
     - 20
     - word address (pins)
   * - ``sram_data``
     - inout
     - 36
     - data bus through ``io_bidir_reg`` (pins)
   * - ``sram_clk``
     - out
     - 1
     - ``clk_sram_shifted`` on the pin through ``io_clock_forward``
   * - ``sram_we_n``, ``sram_ce_n``, ``sram_adv_ld``
     - out
     - 1, 1, 1
     - write enable, chip enable, advance/load (held low) (pins)
   * - ``clk_sram``, ``clk_sram_shifted``, ``rst_sram``
     - in
     - 1, 1, 1
     - 125 MHz controller clock, its phase-shifted copy for the pin, sram
       reset
   * - ``clk_core``, ``rst_core``
     - in
     - 1, 1
     - core clock, core reset
   * - ``req_valid``, ``req_ready``
     - in, out
     - 10, 10
     - request handshake, bit *p* for port *p*
   * - ``req_write``
     - in
     - 10
     - 1 for a write
   * - ``req_addr``
     - in
     - 200
     - address of port *p* at bits 20\ *p* + 19 to 20\ *p*
   * - ``req_wdata``
     - in
     - 360
     - write data of port *p* at bits 36\ *p* + 35 to 36\ *p*
   * - ``rsp_valid``
     - out
     - 10
     - one-cycle pulse per read word, in request order per port
   * - ``rsp_data``
     - out
     - 360
     - read data of port *p* at bits 36\ *p* + 35 to 36\ *p*
   * - ``write_accepted_count``
     - out
     - 16
     - cumulative count of port 8 writes taken into the write queue
   * - ``idle``
     - out
     - 1
     - nothing queued and nothing in flight
   * - ``drain_request``
     - in
     - 1
     - holds every ``req_ready`` low

A requester must take every response in the cycle it is offered and must never
have more reads outstanding, counted from its request handshake to its
response, than its response FIFO holds: four on an engine port (0 to 7), as
the engine keeps to, and 16 on ports 8 and 9. The controller does not check
this, and one read more can lose a response; the unit and top-level
testbenches fail a run in which that happens (section 6).

3. Operation
============

3.1 Requests and arbitration
----------------------------

A request enters its port FIFO on the handshake, while ``req_ready`` is high.
``req_ready`` is low while ``drain_request`` is high, while the FIFO is full,
and while either end of the FIFO is in reset. In the sram domain every word
leaving a FIFO passes two arrival registers and enters a two-word head queue
beside the arbiter. The first arrival register takes the block RAM output,
whose clock-to-out is 4.1 ns, and is meant to sit beside the block RAM. The
second sits beside the arbiter. The route across the die from the FIFO flags
and data therefore has a cycle of its own, and every flag the arbiter reads is
a flop next to it.

The four registers of a port form one queue. A word is taken from the FIFO
only while the queue will hold at most three words after the cycle, and that
room flag is registered. It therefore counts no word as leaving the head while
a taken word is on its way, and the fourth place lets one busy port alone have
one access per clock. A word in the first arrival register moves on only into
room that was free before the cycle's pop, so that the load enable of the
second arrival register comes from flops and not from the grant. This costs a
cycle only when a full queue starts to drain.

The arbiter works one cycle ahead. In every cycle it chooses, from the sources
that will hold a request at the head in the next cycle, the first one after
the source granted last, and registers that one-hot grant. A port counts as
holding a request when its second arrival register or its spare place holds a
word, or when its head word is not granted now. The granted head word goes
into the slot register in the next cycle and to the pins one cycle after that.
The write queue is the eleventh source. Once it holds two or more writes it
goes ahead of every port and keeps the grant until it is empty, so its writes
reach the pins in runs. A write alone in the queue waits until the queue has
held one write for 15 cycles before it asks for the pins, so that a second
write can join it: each change of direction on the pins costs a dead cycle
(section 3.4), and a run of writes pays two however long it is.

Each source reaches the arbiter as three terms (``base``, ``extra`` and
``block``), each one LUT from flops, and is a candidate when base is set, or
extra without block. The terms are listed below. The write queue registers its
fill flags (two writes or more, one write alone for 15 cycles) from its next
count and the count of cycles it has held one write.

.. list-table:: Candidate terms
   :header-rows: 1

   * - Source
     - ``base``
     - ``extra``
     - ``block``
   * - ports 0 to 7 and 9
     - spare place or second arrival register holds a word, or head word not
       granted
     - 0
     - 0
   * - port 8
     - read at the head, not granted
     - read in the spare place, or in the second arrival register when the
       spare place is empty
     - write at the head that the write queue does not take in this cycle
   * - write queue
     - two writes or more, or one write alone for 15 cycles that is not
       granted
     - 0
     - 0

Port 8 writes do not take part in arbitration. A port 8 write at the head of
its queue moves into the write queue if the write queue has room and no read
is held in the slot (section 3.4), and the port 8 word behind it follows. A
port 8 read is arbitrated like any other read. Whether the next port 8 head is
a read is known from the head queue, so no grant to port 8 is wasted on a
write.

3.2 Write queue and forwarding
------------------------------

The write queue holds four port 8 writes in arrival order and writes them to
the SRAM in runs when it wins arbitration (section 3.1). Two pending writes may have
the same address. A port 8 write counts as accepted at the ``clk_sram`` edge
at which it enters the write queue, and ``write_accepted_count`` in the sram
domain increments at that edge. The count reaches the core domain as a Gray
code through two flops.

Every read is compared with all queue entries in the cycle in which it leaves
the slot for the pins. A write ahead of it on the pins is at least two slots
ahead because of the turnaround (section 3.4), and the SRAM takes such a write
before the read's output register loads, so it needs no comparison. When a
queue entry matches, the read returns the data of the newest matching entry,
taken two cycles later. Otherwise the data comes from the SRAM. The read still
takes its slot on the pins either way. A port 8 write does not enter the write
queue while a read is held in the slot, because that read may be a port 8 read
ahead of it, which must not see it.

The rule on the ports is that a port 8 write counted in the value of
``write_accepted_count`` seen in core cycle *n* is visible to every read whose
handshake is in cycle *n* or later, on any port. This holds because the value
seen in cycle *n* was already in the sram domain before the previous
``clk_core`` edge, while a read handshake in cycle *n* reaches the arrival
registers only after the FIFO's write pointer has crossed into the sram domain,
two ``clk_sram`` edges or more after the end of cycle *n*. The counted write
was therefore in the queue, in the slot and pin registers or in the SRAM
before the read left the slot, and each of these places is covered by the
lookup, since the pins keep the order of the slots. The testbench checks
the rule for every read of a port 8 address (section 6).

The outcome where requests meet on one address is listed below.

.. list-table:: Requests on one address
   :header-rows: 1

   * - Earlier request
     - Later request
     - Outcome
   * - port 8 write counted in ``write_accepted_count``
     - read on any port, handshake in or after that cycle
     - the read returns that write or a newer port 8 write
   * - port 8 write
     - port 8 read
     - the read returns the write (port order)
   * - port 8 read
     - port 8 write
     - the read returns the data from before the write
   * - port *p* write, *p* other than 8
     - port *p* read
     - the read returns the write, unless a port 8 write to the address is
       pending, whose data it then returns
   * - write on one port
     - read on another port, except the first row
     - order is free, either value is returned
   * - port 8 write pending
     - write on another port
     - order is free, the SRAM ends with either value
   * - reads on two ports
     - \-
     - order is free between ports, responses keep request order per port

3.3 Read path
-------------

An access that leaves the slot register in cycle *k* is on the pins in cycle
*k* + 1, has its write data on the bus in cycle *k* + 3, and its read data is
taken from the bus by the input flops of the I/O cells at the start of cycle
*k* + 4. The pin registers sit in the I/O cells, and the slot register stage
in front of them keeps the arbiter's multiplexer away from the long route to
the I/O ring. Forwarded data replaces the captured word on its way into the
first of two register stages that spread the response to the FIFOs, the first
with one copy for each pair of ports and the second with one copy per port.
Each copy loads only for its own ports, so the copies keep distinct enables
and are not merged in synthesis. Only their valid flags are reset, because a
data register is read only with its flag. The response enters its FIFO at the
end of cycle *k* + 6.

The response FIFO of an engine port keeps its four words in flip-flops and
loads its read word through a four-way multiplexer, in the same clock in
which a block RAM would load its own read register, so the response reaches
the engine in the same core clock as from a block RAM. The engine's claim
look-up, the longest core path of the routed design, then starts at a
flip-flop with a clock-to-out of 0.4 ns instead of the block RAM's 4.1 ns, and
the placer may put the read word beside the engine. The FIFO's valid flag is a
flip-flop too: it is set only by a read that needs both ends out of reset and
is cleared by the same asynchronous reset that ends it, so it no longer passes
a gate with the reset bridge's flag. Four words hold the four reads an
engine can have outstanding. The write side sees the read pointer late, by
one core clock and about five sram clocks (60 ns), but a response is written
a round trip after its read left the engine (180 ns unloaded), and a port's
responses are written in request order. So every response written before it
answers a read that was outstanding when it left, and every word taken before
it left is seen taken by then: the write side counts at most three words
ahead of it and the FIFO is never full when it arrives. The controller writes
a response without looking at the FIFO's ready; the top-level testbench fails
a run in which a response meets a FIFO without room.

The accepted-write count for port 8 is registered in the core domain after its
Gray decode, so the commit buffer sees a write accepted one core clock later
than the bare synchronizer would show it. A buffered word is then forwarded
for one more clock, which returns the word that the SRAM holds anyway, and the
decode and its route leave the commit buffer's forward look-up.

3.4 Bus turnaround
------------------

A read never follows a write on the pins directly, and a write never follows
a read. When the slot holds an access that goes the other way from the access
on the pins, it stays in the slot for one more cycle and the pins carry a
deselect. The grant and the round-robin pointer hold in that cycle, no head
word and no write queue entry leaves, and no port 8 write enters the write
queue. The flag that holds them (``turnaround``) is registered one cycle ahead
from the values that load the slot. It clears in the held cycle, because the
slot keeps its access and the pins then carry the deselect, and a held write
starts its write data one cycle later with it. The testbench asserts in every
cycle that the flag equals a read in the slot behind a write on the pins or a
write in the slot behind a read on the pins. The dead cycle costs one access
for every change of direction in issue order. The bus gaps it leaves at the
worst corner are given in section 4.2.

4. Timing
=========

4.1 Latency and rate
--------------------

The latency of a dependent read, from the request handshake edge to the edge at
which the requester sees ``rsp_valid``, is 180 ns at 50 MHz core and 125 MHz
sram, 9 core cycles. It was the same for every phase between the two clocks
that the testbench tried, in steps of 0.5 ns over the 4 ns in which their
relation repeats. It is made up as follows.

.. list-table:: Dependent read latency
   :header-rows: 1

   * - Step
     - Time
   * - request pointer crossing, FIFO read, two arrival registers, grant
     - 6 sram cycles plus up to one for the phase
   * - slot, pins, read capture, merge into the first fanout stage, second
       fanout stage, FIFO write
     - 7 sram cycles
   * - response pointer crossing, FIFO read, requester sees the word
     - 3 core cycles, rounded up to a core edge

Two sram cycles were added to the 160 ns path of the earlier controller, and
together they cost one core cycle. The second arrival register gives the
arbiter a request view made of flops beside it and costs the 20 ns on its own,
because the response then misses the core edge it used to reach. The first
arrival register rides in the rest of that core cycle.

A third fanout stage was tried and left out. In the unit testbench it kept
180 ns at every phase, but in the top-level CI cases the mean read latency
rose to 191 ns to 199 ns and the unloaded one to 200 ns. The PLL models there
put a ``clk_core`` edge on a ``clk_sram`` edge every 40 ns, and with the third
stage the response FIFO's write pointer changed at the very core edge that
decided, so the core saw it one cycle later. In hardware that tie resolves
either way. With two stages the top-level smoke case gives 180 ns for every
read, as listed in the testbench run record of the SRAM turnaround, so the
fanout stays at two stages.

The engine datasheet, section 4, derives its walk rate for a latency of 9 core
cycles, the architecture's estimate of 180 ns, which is now the measured
figure. With word 1 of each entry read first, an entry costs L cycles, and at
8 entries per walk the eight engines give 4.5 M walks/s against 3.5 M
headers/s.

Under random traffic offered at 80% of the 125 M accesses per second, the
controller issued 0.74 accesses per cycle and the average read latency was
260 ns (seed 1), against 241 ns with the dead cycle after a write only and 189
ns before any turnaround, because the dead cycles come on top of those
accesses and bring the controller closer to saturation. The maximum of 2.9 us
comes from port 8 reads held behind port 8 writes while the testbench kept the
write queue out of arbitration. With all
ports saturated by reads, the controller issued 1.00 access per ``clk_sram``
cycle.

The specification needs about 70 M words/s of the SRAM. Every change of
direction on the pins costs one dead cycle, so a write costs at most two, one
after the read ahead of it and one before the read behind it. With a share *w*
of writes among the accesses the worst order, each write between two reads,
gives

   125 M / (1 + 2 *w*) accesses/s for *w* <= 0.5.

Strict alternation (*w* = 0.5) gives 62.5 M words/s, below the need, but the
matcher's traffic is far from it: the worst header of the bridge sizing,
section 3, is 19 reads and 3 writes, at most 6 dead cycles and 28 cycles per
header, so 3.5 M headers/s take 98 M of the 125 M cycles per second. The write
queue sends port 8 writes in runs, and a run costs two dead cycles however
long it is. The full-length runs count the pin cycles taken by accesses and by
dead cycles in their measured window (``window_sram_access_share`` and
``window_sram_dead_share``, testbench datasheet, section 3.3), and the run
record of the SRAM turnaround behind a read lists them. In the unit testbench's
mixed saturation, with every port busy and half of the requests writes, the
controller used every cycle and issued 0.68 accesses per cycle, about what
runs of two reads and two writes in turn give.

4.2 SRAM interface budget
-------------------------

The address, control and write data leave output flops in the I/O cells of
their pins, clocked by ``clk_sram``. ``sram_clk`` leaves through the ODDRX1F
of its own pin, clocked by ``clk_sram_shifted``, which lags ``clk_sram`` by
the phase *phi*. Read data is taken by the input flops in the I/O cells of the
data pins on ``clk_sram``, three edges after its address reached the pins.
Both clocks reach the I/O cells through the primary clock network, so their
tree delay cancels except for the skew between them. The cell delays are
those of the wrapper library (wrapper datasheet, section 5.3), taken from
the timing database of speed grade 8. The remaining figures are listed below,
and every one of them is assumed.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Item
     - Value
   * - skew of ``clk_sram_shifted`` against ``clk_sram`` at any two I/O cells
       of the interface, PLL phase error included
     - 0.3 ns either way
   * - board flight time per net
     - 0.3 ns to 0.7 ns
   * - SRAM setup tS and hold tH
     - 1.5 ns and 0.5 ns, a 166 MHz part
   * - SRAM clock to data tCD (max) and data hold tDOH (min)
     - 3.5 ns and 1.5 ns
   * - SRAM clock to low-Z tCLZ (min) and to high-Z tCHZ (max)
     - 1.0 ns and 3.5 ns

Measured from the ``clk_sram`` edge that launches it, an output reaches the
SRAM pin 3.14 ns to 3.91 ns later (1.018 ns flop, 1.819 ns to 2.193 ns
buffer, flight), and a driven bus bit up to 4.01 ns later through the enable
path. The SRAM clock edge of the same cycle arrives *phi* + 2.56 ns to *phi* +
3.94 ns later, skew included. Read data leaves the SRAM tCD after its clock
edge and needs 0.92 ns to 0.97 ns through the input buffer. The slacks at the
worst corner then depend on *phi* as listed below.

.. list-table:: Worst-corner slack as a function of phi
   :header-rows: 1

   * - Check
     - Slack
   * - address and control setup at the SRAM
     - *phi* - 2.85 ns
   * - address and control hold at the SRAM
     - 6.70 ns - *phi*
   * - write data setup at the SRAM
     - *phi* - 2.95 ns
   * - read data setup at the input flop
     - 6.58 ns - *phi*
   * - read data hold at the input flop
     - *phi* - 2.98 ns

All checks pass for 2.98 ns <= *phi* <= 6.58 ns, which leaves 3.60 ns to
share, and the centre is at 4.78 ns. The nearest step of PLL B is 19 eighths
of its VCO period, 4.75 ns (213.75 degrees), so ``u_pll_b`` in
``rtl/top/clock_reset.v`` sets ``OUT1_EIGHTHS`` to 19. The slacks at that
phase are listed below. The typical column takes the middle database values,
0.5 ns of flight and no skew, with the SRAM at its limits in both columns.

.. list-table:: Slack at phi = 4.75 ns, 125 MHz
   :header-rows: 1

   * - Check
     - Worst
     - Typical
   * - address and control setup at the SRAM
     - 1.90 ns
     - 2.97 ns
   * - address and control hold at the SRAM
     - 1.95 ns
     - 3.03 ns
   * - write data setup at the SRAM
     - 1.80 ns
     - 2.91 ns
   * - read data setup at the input flop
     - 1.83 ns
     - 2.74 ns
   * - read data hold at the input flop
     - 1.77 ns
     - 2.68 ns
   * - bus gap from a write to a following read, with the turnaround
     - 4.30 ns
     - 5.41 ns
   * - bus gap from a read to a following write, with the turnaround
     - 6.99 ns
     - 8.09 ns

The phase of 9 eighths (2.25 ns) derived for fabric registers fails here, by
0.73 ns in read hold and 0.60 ns in address setup, because the I/O cell
paths are shorter and fixed. The budget closes on these figures with 1.77 ns
of margin, against a shortfall of 0.5 ns with fabric registers.

After a write the controller holds the bus until its tristate flops release
it on the next ``clk_sram`` edge, which reaches the pin 3.18 ns to 4.01 ns
later. The SRAM drives a read from tCLZ after the SRAM edge that follows the
read's address. With a read directly behind a write, that is the edge at which
the SRAM takes the write data, within 0.69 ns of the release edge at *phi* =
4.75 ns, and both drove the bus together for up to 3.70 ns at the worst corner
and 2.59 ns typical. The turnaround of section 3.4 moves the read's first
drive one SRAM edge later, so the bus is free for 4.30 ns at the worst corner
between the release and the first drive.

An earlier release was not possible. The output and tristate flops of a pin
share one clock-polarity select, so the I/O cell cannot release the bus on the
falling edge (wrapper datasheet, section 5.3). A falling-edge release in the
fabric would not help either, because the SRAM takes the write data up to
9.19 ns after the edge that starts the write data cycle, tH included, while a
release on the falling edge reaches the pin from 7.18 ns.

A write directly behind a read would overlap the read data. The SRAM
releases the bus up to tCHZ = 3.5 ns after the edge that ends the read's data
cycle, which arrives up to *phi* + 3.94 ns after a ``clk_sram`` edge, while
the controller drives write data from 3.18 ns after the next ``clk_sram``
edge. The overlap would be *phi* - 3.74 ns at the worst corner, 1.01 ns at
*phi* = 4.75 ns, with a 0.09 ns gap at the typical corner. The turnaround of
section 3.4 holds such a write one cycle, so the controller drives 8 ns later
and the bus is free for 6.99 ns at the worst corner between the SRAM's release
and the write data. A phase below 3.74 ns would have removed the overlap
without the dead cycle, but it leaves at most 0.76 ns of read hold margin
(*phi* - 2.98 ns) and under 0.3 ns of bus gap, both on assumed figures, so the
phase stays at 4.75 ns and the second dead cycle is paid in accesses (section
4.1).

The testbench runs at *phi* = 4.75 ns with the ZBT model's lumped read path at
the worst corner, 9.4 ns to valid data and 5.0 ns to the next change from the
model's clock pin, input flop setup and hold included.

4.3 Out of context
------------------

The unit alone was placed and routed at 1.33 times both clocks, with the SRAM
pins on their sites of the pin plan so that the pad flops pack into the I/O
cells. The results of seeds 1 to 4 are listed below.

.. list-table:: Out-of-context timing, 1.33 times 125 MHz and 50 MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``clk_sram``
     - 166.0 MHz
     - 177.56 MHz
     - 179.37 MHz
     - 174.00 MHz
     - 186.36 MHz
   * - ``clk_core``
     - 66.7 MHz
     - 144.05 MHz
     - 149.34 MHz
     - 140.02 MHz
     - 133.99 MHz

Every seed meets both targets, and the unit meets 125 MHz with at least
2.25 ns of slack. Seeds 1 to 3 end on the arbiter, five LUT levels from a
head queue flag or the grant into the grant or the round-robin pointer
(5.57 ns to 5.75 ns, three quarters of it routing), and seed 4 on the write
queue's newest-match pick (5.37 ns). The figures are those of commit 42e0ebf,
and they and the paths are kept in the out-of-context run record of the SRAM
controller. With the turnaround behind a read and the write runs (d3e6900),
seeds 1 and 2 give 173.82 and 180.73 MHz on ``clk_sram`` and 136.86 and 153.42
MHz on ``clk_core``, seed 1 again ending on the arbiter; seeds 3 and 4 were
not run. With the reset tree of section 5.1 (commit 48b0691), seeds 1 to 3
give 182.82, 182.58 and 186.01 MHz on ``clk_sram`` and 128.53, 155.67 and
150.22 MHz on ``clk_core``. These figures and the reset nets before and after
the tree are kept in the run record of the SRAM controller's reset fanout.

In the whole design the arbiter is five LUT levels deep as in the unit alone
(section 4.5). The placement estimates and the full route of the whole design
are kept in the run record of the SRAM timing on the full device.

4.4 Placement
-------------

The unit run of seed 1 places the controller where the placer likes, with
the pins fixed. The groups land as listed below, in tiles (floorplan
datasheet, section 1).

.. list-table:: Placement in the out-of-context run, seed 1
   :header-rows: 1

   * - Group
     - X
     - Y
     - Median X, Y
   * - request and response FIFO block RAMs
     - 55 to 114
     - rows 22 and 46
     - 80, 22
   * - first arrival registers
     - 56 to 110
     - 19 to 47
     - 80, 23
   * - second arrival registers and head queues
     - 56 to 110
     - 13 to 44
     - 82, 26
   * - arbiter
     - 77 to 83
     - 28 to 35
     - 80, 31
   * - read fanout, two stages
     - 67 to 113
     - 13 to 29
     - 83, 20

The placer spreads the head queues and the arbiter below the block RAM row at
Y 22, into the space that the full design gives to the parser and the
completion order sequencer (floorplan datasheet, section 2), and takes 5 of
the 30 block RAMs from row 46. In the full design the controller has only row 22 below the
SRAM banks. The following boxes are therefore proposed inside the sram
region, all at the middle of the top edge, where the address and control
pins of bank 0 (X 4 to 60) meet the clock and data pins of bank 1 (X 63 to
121).

.. list-table:: Proposed placement
   :header-rows: 1

   * - Group
     - Cell prefixes under ``u_sram.``
     - X
     - Y
   * - crossing FIFOs with their block RAMs, first arrival registers,
       second fanout stage
     - ``ports[``, ``fetch_word``, ``fanout.final_data``
     - 22 to 111
     - 14 to 23
   * - second arrival registers, head queues, arbiter, write queue, request
       multiplexer
     - ``arrive_word``, ``head_word``, ``spare_word``, ``source[``,
       ``arbiter.``, ``write_queue.``, ``pair_offer``
     - 48 to 92
     - 8 to 20
   * - first fanout stage
     - ``fanout.``
     - rest of the sram region
     - rest of the sram region
   * - slot register, write data and pad registers
     - ``pins.``
     - free, as now
     - free, as now

The first box holds 40 block RAMs of row 22, ten groups of four, of which the
30 FIFO block RAMs take 75%. Each first arrival register can then sit within a
few tiles of its block RAM, which leaves 1.9 ns of route at 166 MHz after the
4.1 ns clock-to-out. Its 810 logic tiles take about 2,050 flip-flops and
1,000 LUT4 (32% and 16%), and the core side of the FIFOs faces the engines'
band below. The second box is 540 logic tiles for about 2,050 flip-flops and
1,470 LUT4 (47% and 34%), above the block RAM row and centred on the pins. It
keeps the choice paths (six LUT levels) short, and its distance to the first box
is covered by the second arrival register's own cycle. The slot register and
the stages toward the pins have a full cycle each from flop to flop and are
left free, as are the pad registers. No full route was run with these boxes.

4.5 Arbiter depth
-----------------

The grant is five LUT levels from flops. The candidate terms of section 3.1
and the four steps of the choice are each a kept module in which every output
is a function of at most four inputs, so each level maps to one LUT4 wherever
the unit is synthesized. The levels are listed below.

.. list-table:: Arbiter levels
   :header-rows: 1

   * - Level
     - Module
     - Outputs
   * - 1
     - ``sram_candidates``
     - ``base``, ``extra`` and ``block`` of every source
   * - 2
     - ``sram_arbiter_request``
     - candidates, candidates after the source granted last (masked), urgent
       write queue
   * - 3
     - ``sram_arbiter_group``
     - first set bit, bits set below and any bit set, of both vectors within
       each group of four sources
   * - 4
     - ``sram_arbiter_rank``
     - first set bit and bits set below across the groups, any masked
       candidate
   * - 5
     - ``sram_arbiter_pick``
     - one-hot choice and round-robin pointer

The levels are kept because ABC maps the whole design against one delay
target, the depth of its slowest path, and trades depth for area on every
shallower path up to that depth. In the whole-design netlist of commit
e326951 the choice was 12 and 13 LUT levels deep, against 6 in the unit alone,
while the slowest path of the design (an engine's claim look-up at 50 MHz) was
15. ``fpga/synth.sh`` fails when a flop of the arbiter is more than five LUT
levels from a flop in the whole-design netlist, a carry chain counting as one
level. The kept levels are proved equal to the flat prefix form of the choice
(section 6).

5. Resets
=========

Both ends of every crossing FIFO are reset together through its reset bridge,
by either ``rst_sram`` or ``rst_core``, and each end holds its port not-ready
until both ends are out of reset. An sram reset must only be asserted after
``idle`` has been seen with ``drain_request`` high. The reset controller
drains as follows: it raises ``drain_request``, waits for ``idle``, asserts
``rst_sram``, releases it, and then lowers ``drain_request``. A request offered
in the first cycle after the reset ends is taken once the FIFO ends are out of
reset.

What a reset of one domain alone does is listed below.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - State
     - ``rst_sram`` alone
     - ``rst_core`` alone
   * - request and response FIFOs, both ends
     - cleared
     - cleared, queued requests and undelivered responses are dropped
   * - arrival registers and head queues
     - cleared
     - cleared, the requests in them are dropped
   * - write queue entries
     - cleared (empty after the drain)
     - kept, every accepted write reaches the SRAM
   * - arbiter, pin and write data registers
     - cleared (empty after the drain)
     - kept, accesses on the pins complete
   * - reads in flight
     - none after the drain
     - their responses are dropped, never delivered after the reset
   * - ``write_accepted_count``
     - kept in both domains
     - restarts from 0 in both domains
   * - ``idle``
     - low during the reset
     - low during the reset

A core reset restarts the accepted-write count together with the sequencer
that compares against it, and writes accepted before the reset stay visible to
reads through the queue until they reach the SRAM. ``idle`` is meaningful while
``drain_request`` is high. It is asserted after its conditions have held for
four core cycles, because the crossing FIFO pointers and the sram-domain quiet
flag pass through separate synchronizers that can resolve a cycle apart.

5.1 Reset tree
--------------

Inside the controller, every group of sram-domain flip-flops is reset from a
flip-flop copy of its own (``reset_tree`` in ``sram_controller``), which the
placer puts beside the group. A copy is set asynchronously by its source and
released on the first ``clk_sram`` edge after its source is released, so each
group leaves reset one clock after its source. The copies carry a keep
attribute, because synthesis otherwise merges the sixteen identical flops back
into two. The combined source is ``rst_sram`` or the core reset synchronized
to ``clk_sram``. The copies and the flops they reset in the out-of-context
netlist are listed below.

.. list-table:: Reset copies
   :header-rows: 1

   * - Copies
     - Source
     - Flops reset
   * - 0 to 9, one per port
     - ``rst_sram`` or core reset
     - arrival, head queue and room flags of the port, 5 each
   * - 10
     - ``rst_sram`` or core reset
     - read tags of the pin pipeline, 4
   * - 11
     - ``rst_sram`` or core reset
     - valid flags of both fanout stages, 20
   * - 12
     - ``rst_sram``
     - arbiter, 22
   * - 13
     - ``rst_sram``
     - write queue, 253
   * - 14
     - ``rst_sram``
     - slot, write data, tag and pad registers of ``sram_pins``, 228
       flip-flops and 58 I/O cells
   * - 15
     - ``rst_sram``
     - quiet flag and the held response FIFO fills, 36

The reset bridges of the crossing FIFOs and the accepted-write count take
``rst_sram``, ``rst_core`` and the synchronized core reset directly. An sram
end of a FIFO releases two ``clk_sram`` edges after its source and then waits
for the other end, so every copy is out of reset before the first word can
leave a port FIFO, and the ports see the same cycles as without the tree. The
unit testbench, with the port and SRAM pin signals logged on every clock, gave
identical logs before and after the tree for Verilator seeds 1 to 3 and Icarus
seed 5, through the power-on, sram and core resets of each run. That
comparison was run by hand and is not part of ``tb/unit/sram/run.sh``.

Before the tree, one net from the combined reset reached 614 flip-flops in
every group, 540 of them the data registers of the fanout stages. On seed 2
of the full-device route of commit 5f78406 it took 7.25 ns of routing and
missed ``clk_sram`` by 0.112 ns. Every reset net of the controller now starts
at a flip-flop, except the OR in front of the twelve copies and the OR in
front of the FIFO reset bridges.

6. Verification
===============

The testbench ``tb/unit/sram/tb_sram.sv`` runs the controller with the ZBT
model ``tb/models/zbt_sram.v`` and a reference of every word it uses. Region
*r* of 16 words is written only by port *r*, and region 10 is never written.
Every word carries its region, index and version, so every read is checked
against the versions that the rules of section 3.2 allow. Port 8 sends half of
its writes to four addresses, and 60% of all reads go to port 8 addresses, a
quarter of these to the address of the write counted last. At random times the write
queue is kept out of arbitration for up to 320 cycles, so counted writes wait
in it and a read accepted later is right only through forwarding.
Traffic runs in three phases of 20,000 core cycles, overloaded at about three
times the SRAM rate, at 80% and at twice the rate, followed by a saturation
phase of reads, a saturation phase in which half of the requests are writes,
and a chain of 200 dependent reads. An engine port keeps at most four reads
open, as the engine does, and ports 8 and 9 at most 16; in the mixed phase a
port at its limit offers no write either, so the mix stays at half writes. The
testbench fails if a response is written into a response FIFO without room.

The ZBT model checks the bus by cycles. An SRAM edge that takes write data
and also starts the data cycle of a read is reported as bus contention,
because the controller's release comes several ns after that edge (section
4.2), and so is an edge that ends a read's data cycle with a write behind it,
because the SRAM releases the bus several ns after that edge. The
model returns the word ``BAD_BAD_BAD`` for a read right behind a write to the
same address, and the testbench fails if that happens at all, since the
turnaround rules it out. It also asserts in every cycle that the registered
turnaround flag equals a read in the slot behind a write on the pins or a write
in the slot behind a read on the pins, and that
the arbiter's candidates equal the first form of section 3.1, computed from the
head queues and the write queue count.

``tb/unit/sram/arbiter_equiv.sh`` proves the kept-level arbiter equal to a flat
reference (``tb/unit/sram/arbiter_reference.v``), in which every source's
choice is a prefix over all sources below it. Yosys matches the grant and the
round-robin pointer of the two by name and proves all 22 register bits equal
by induction (``equiv_induct``), from any state in which the two agree.

``tb/unit/sram/run.sh`` lints both views, runs three seeds in Verilator and a
shorter one in Icarus, one more with the ECP5 views of the pad cells and the
forwarded clock, four planted bugs, the equivalence proof with one planted
fault, and two phases outside the window of section 4.2. The results of seed 1
with the turnaround in both directions and the write runs of section 3.1
(commit d3e6900) are listed below.

.. list-table:: Results, seed 1
   :header-rows: 1

   * - Check
     - Result
   * - reads checked, writes accepted
     - 75,690 and 41,118
   * - port 8 reads from other ports, of these at the last counted address
     - 39,553 and 9,963
   * - reads that took write queue data, several matching entries
     - 5,472 and 836
   * - turnaround cycles (both directions), model hazards, bus contention
     - 41,763, 0 and 0
   * - dependent read latency, minimum and maximum
     - 180 ns and 180 ns
   * - mixed saturation, accesses and used cycles per cycle at a write share
       of 0.51
     - 0.68 and 1.00
   * - sram reset after drain, core reset without drain, mid-traffic
     - one each, passed
   * - first-cycle requests after each reset, answered
     - 20 of 20
   * - SRAM contents after both drains, against the reference
     - equal
   * - errors, Verilator seeds 1 to 3, seed 4 on the ECP5 pad views and
       Icarus seed 5
     - 0

With the write queue lookup cut from the forwarding merge, the testbench fails
on a read from another port that returns a version older than the count seen
at its handshake (5.4 us into seed 1). With the turnaround behind a write
removed, the model reports bus contention at the first read behind a write
(0.38 us into seed 1), and with the turnaround behind a read removed, at the
first write behind a read (0.36 us). The same testbench and model, run against
the controller before any turnaround was added, reported contention first at
0.36 us and 22,750 times in seed 1, and 339 reads right behind a write to
their address, while its mixed saturation issued 1.00 access per cycle
against 0.68 now. With the write queue's lone-write flag held low, the
candidate check fails at 2.2 us into seed 1, and with the masked winners ignored in the last arbiter level,
10 of the 22 register bits are left unproven. With the
shifted clock moved to 7.0 ns, so that read data arrives after the capture
edge, or to 2.5 ns, so that the next change comes before it, the testbench
fails on the first read. With the engine ports allowed 16 open reads, as
before their FIFOs shrank to four words, seeds 1 to 3 fail on a response
written into a full response FIFO (first at 638.6 us into seed 1), a check
run by hand and not kept as a planted bug.

The testbench lumps the read path into the model's two delays and does not
model pad delays on the bidirectional bus, so the bus gaps and the other
corner margins of section 4.2 are not
simulated. Where its clocks put a ``clk_core`` edge on a ``clk_sram`` edge,
the simulator resolves the tie the other way from the top-level PLL models, so
a latency that depends on such a tie shows only in the top-level cases
(section 4.1).

7. Resources
============

The unit alone uses 3,239 LUT4 (including carry logic), 4,663 flip-flops, 30
DP16KD and 59 SIOLOGIC against an estimate of 2,000 LUTs and 2 block RAMs.
Every block RAM and about 1,400 LUTs belong to the twenty crossing FIFOs
(about 50 LUT4 and 9 CCU2C each, synthesized alone with the read count left
open), which the architecture counted in the engines. A 57-bit request FIFO
takes two DP16KD and a response FIFO one. These figures predate the
flip-flop response FIFOs of the engine ports, which free eight DP16KD and add
about 1,150 flip-flops and the multiplexers of 36 bits by four words; the
full-device run record of the change gives the new totals. The four request registers of a
port hold 228 flip-flops, 2,280 for the ten ports, and the head and spare
selection takes about 57 LUT4 per port. The write queue sits in flip-flops.
The reset tree adds 16 flip-flops (section 5.1).

8. Not built
============

The following are not built.

- A floorplan region of its own for the controller's arbiter and head
  queues (section 4.4).
- A check in the design that a requester keeps within the outstanding reads
  its response FIFO holds (16 for ports 8 and 9, 4 for an engine port); the
  top-level testbench checks it in simulation only.
- Bursts: ADV/LD is held low and every access is a single word.
