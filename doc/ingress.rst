================================================
Dispatch Matcher Prototype, Ingress Link
================================================

1. Design
=========

The ingress link (``rtl/ingress/ingress_link.v``, module ``ingress_link``)
receives headers and control frames from the header generator on eight LVDS
lanes and a 300 MHz forwarded clock. Headers go into a 512-header bridge that
the core reads 64 bits at a time, and queue credit frames are taken off ahead of
the bridge and passed to the core directly. The unit has the parts listed below.

.. list-table:: Parts
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``clock_input_edge``, eight ``lvds_input_x2``
     - rx edge, rx
     - input buffers, DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF (wrappers)
   * - ``ingress_train``
     - rx
     - eye search, nibble alignment, deskew, word assembly
   * - ``ingress_deframer``
     - rx
     - frame hunt, CRC, sequence and epoch check, resend request
   * - ``ingress_bridge``
     - rx, core
     - 512 headers of 64 bytes in block RAM, committed write pointer, counts
   * - ``ingress_credit``
     - rx, core
     - queue credit frame capture and crossing
   * - ``ingress_epoch``
     - core, rx
     - link epoch crossing
   * - ``ingress_watchdog``
     - core
     - rx clock loss detection and the rx clock start-up order

Each lane delivers one nibble per rx clock (150 MHz). Lane *l* gives bits
4\ *l* + 3 to 4\ *l* of the word, bit 4\ *l* + 3 first in time, so the link
carries one 32-bit word per rx clock. Frames, CRC, sequence numbers and training
follow the specification, sections 4.1 to 4.7.

2. Ports
========

The ports are those of the unit interface and are listed below. Every port not
marked otherwise is in the core domain.

.. list-table:: Ports
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Description
   * - ``rx_data_p``, ``rx_clk_p``
     - in
     - 8, 1
     - lanes and forwarded clock (pins, LVDS)
   * - ``clk_rx``
     - out
     - 1
     - 150 MHz rx clock from the CLKDIVF, for the reset controller
   * - ``rst_rx``
     - in
     - 1
     - rx reset, released on ``clk_rx``
   * - ``clk_core``, ``rst_core``
     - in
     - 1, 1
     - core clock and reset
   * - ``hdr_available``
     - out
     - 1
     - at least one whole header is readable
   * - ``hdr_rd_en``, ``hdr_rd_row``
     - in
     - 1, 3
     - read row *r* of the oldest unread header
   * - ``hdr_rd_data``
     - out
     - 64
     - header words 2\ *r* (bits 31:0) and 2\ *r* + 1 (bits 63:32), valid the
       clock after ``hdr_rd_en``
   * - ``hdr_release``
     - in
     - 1
     - the oldest header is consumed, free its slot
   * - ``queue_credit``
     - out
     - 256
     - cumulative count of queue *q* at bits 16\ *q* + 15 to 16\ *q*
   * - ``queue_credit_epoch``
     - out
     - 8
     - credit epoch of the last credit frame taken
   * - ``queue_credit_update``
     - out
     - 1
     - one-clock pulse with the new credit values
   * - ``rx_trained``, ``resend_request``
     - out
     - 1, 1
     - link status, two-flop copies of rx-domain levels
   * - ``accepted_count``, ``header_credit``
     - out
     - 32, 32
     - headers accepted, and headers released plus 512
   * - ``link_epoch``
     - in
     - 8
     - link epoch set by the core
   * - ``crc_errors``, ``frame_errors``, ``sequence_errors``, ``retrains``
     - out
     - 16 each
     - link counters, wrapping
   * - ``rx_clock_lost``
     - out
     - 1
     - the watchdog finds the rx clock stopped

``hdr_release`` is taken only while ``hdr_available`` is high. A read of a row
when no header is available returns undefined data. ``hdr_available`` is low
while the bridge is in reset and until both of its ends are out of reset.

3. Lanes and training
=====================

3.1 Lanes
---------

The forwarded clock enters on the PCLK pin of bank 7 and drives the edge clock
through the ECLKSYNCB. The CLKDIVF divides it by 2 for ``clk_rx``. Each lane has
a DELAYF of 128 taps of about 25 ps and an IDDRX2F that gives four bits per rx
clock. The gearbox gives its oldest bit on ``data[0]``, and the unit reverses
the nibble so that the first bit lands on the highest bit of the lane's nibble.

3.2 Training
------------

After every reset of the link the receiver trains on the training sequence
``0xF8A16C35`` of the specification, section 4.7. The steps are listed below.

.. list-table:: Training steps
   :header-rows: 1

   * - Step
     - Action
     - Rx clocks
   * - eye search
     - all lanes step together through the 128 taps. At each tap, after 16
       clocks to settle, a lane fails if any nibble in the next 64 clocks
       differs from the nibble 8 clocks earlier. Each lane keeps its longest
       run of clean taps.
     - 10,876
   * - centring
     - every tap returns to 0, and each lane steps up to the middle of its
       longest run. A lane whose run is shorter than 12 taps (300 ps) fails
       the training.
     - up to 650
   * - nibble alignment
     - a lane is aligned when its last eight nibbles read ``0xF8A16C35`` within
       a window of 24 clocks. An unaligned lane is taken one bit earlier in the
       fabric, and when that was already done, it is put back and its gearbox
       slips (ALIGNWD). Eight tries are allowed.
     - up to 369
   * - deskew
     - the rx clock in which each lane matched gives its phase, taken as -4 to
       +3 clocks against lane 0. Every lane is delayed to the latest lane by a
       line of up to 7 rx clocks.
     - 25
   * - check
     - for 128 clocks every deskewed word must carry one nibble on all lanes,
       each nibble following the one before it, and a nibble ``0xF`` must
       appear in the first 16 clocks.
     - 128

Training takes at most about 12,050 rx clocks (80 us). A failed step waits 256
rx clocks and starts again from the eye search, so the receiver keeps trying
while the generator does not yet send training. ``rx_trained`` is set when the
check passes and stays set until the next reset of the link.

The fabric one-bit shift makes every nibble alignment reachable whether the
gearbox slips by one bit or by two. The IDDRX2F slips by one bit, as the
vendor's simulation model shows (the wrapper document, section 7.1), and the
project's model does the same.

The deskew range of -4 to +3 rx clocks against lane 0 follows from the sequence
repeating every 8 rx clocks. It covers the specification's 3 rx clocks either way
when lane 0 is the reference.

4. Deframer
===========

4.1 Frames
----------

The deframer starts after training. In the hunt it takes a word as a frame word
when bits 31:28 are ``0xF`` and the word is not ``0xFFFFFFFF``, which is the
nibble ``0xF`` of training on every lane and is skipped without a count. A frame
word whose type and length are not one of the pairs below counts a framing error,
and the hunt goes on with the next word.

.. list-table:: Frames taken
   :header-rows: 1

   * - Type
     - Length
     - Frame
   * - 1
     - 16
     - header
   * - 2
     - 9
     - queue credits
   * - 3
     - 1
     - link control

The CRC step is split into a register term and a data term, which is exact
because the CRC is linear. The data term is built in two clocks from four byte
parts, and the verdict on a frame is given three rx clocks after its CRC word. A
frame with a bad CRC counts a CRC error and is dropped.

4.2 Headers
-----------

The payload of a header frame is written into the bridge slot at the committed
write pointer as it arrives. The header is committed only when all of the
following hold, and is otherwise dropped:

* its CRC is good,
* its sequence number equals the low 16 bits of the accepted header count,
* the last link control frame named the epoch that ``link_epoch`` last
  passed to the rx side,
* the bridge had a free slot at its frame word and stayed out of reset for the
  whole frame.

A header with a good CRC that is dropped counts a sequence error. Every dropped
header sets ``resend_request``, and a committed header clears it. The slot of a
dropped header is written again by the next header.

The link epoch is forgotten at every core reset, so after a core reset no header
is taken until a link control frame names the current epoch. ``link_epoch`` must
take its new value no later than the release of ``rst_core``. A generator that
still numbers headers in the old epoch is then refused even if its link control
frame arrives first.

The core holds each new value of ``link_epoch`` and passes it to the rx side
under a toggle handshake (``ingress_epoch``), so the rx side only ever sees a
whole value. A change that comes while a value is on its way is sent when the
acknowledge returns. After a core reset the rx side takes no header until the
first value has arrived, about one core clock and three rx clocks after the
core end of the bridge leaves reset.

4.3 Queue credits
-----------------

A credit frame is assembled in a staging register and, when its CRC is good,
copied to a handoff register that crosses to the core under a toggle handshake
(``sync_pulse``). The core copies it into ``queue_credit`` and
``queue_credit_epoch`` and pulses ``queue_credit_update``. A good frame waits in
staging while the handshake is busy, about 3 core and 4 rx clocks, and a newer
credit frame overwrites it there. The counts are cumulative, so only the newest
frame matters. The unit does not compare the credit epoch. The event-queue
engine does.

Word 0 of a link control frame gives the link epoch used by section 4.2.

5. Header bridge
================

The bridge holds 512 headers of 16 words in two ``mem_1r1w_2c`` of 4,096 x 32
bits, the even words in one and the odd words in the other, so a core row is one
address in both. In the ECP5 view each is 8 DP16KD in the 4K x 4 shape. The rx
side writes one word per rx clock, and the core reads 64 bits per core clock at
address {slot, row}.

The write pointer moves by a whole header, one rx clock after the last write of
the header has reached the block RAM. The pointer crosses to the core in Gray
code, so a header is visible only when it is completely written with a good CRC
and the right sequence number. Writes pass two extra register stages, so the
first write of a header that follows another at once takes its slot only after
the earlier commit has moved the pointer.

The read pointer moves on every taken ``hdr_release`` and crosses back in Gray
code. The rx side registers its slot count, which therefore lags both releases
and its own commits. A header whose verdict or commit is still on its way is
counted as taken, so a header can never find a slot that is not free.

The core side keeps the released count *R* (32 bits) and gives
``accepted_count`` = *R* + headers in the bridge and ``header_credit`` = *R* +
512, both registered. A generator that keeps header *n* below ``header_credit``
never finds the bridge full. A header that arrives with the bridge full is
dropped as in section 4.2.

6. Rx clock watchdog
====================

A heartbeat in the rx domain toggles every 8 rx clocks. The watchdog in the core
domain raises ``rx_clock_lost`` after 50 core clocks (1.0 us) without a heartbeat
edge, and with ``link_hold`` requests the reset of the PHY, training and
deframer on ``clk_rx``, which the rx domain takes on the first edges of the
returning clock. ``link_hold`` is also raised after an rx reset with the clock
running. While the clock is lost the core side shows ``rx_trained`` and
``resend_request`` low. The bridge keeps working
on the core side, so the core reads every committed header during the stop. A
header that was partly written is dropped and is sent again after training.

The clock counts as back after 16 heartbeat edges without a gap of 16 core
clocks. The watchdog then restarts the edge clock and its divider in the order
below, and it runs the same order after every rx reset that it sees.

.. list-table:: Rx clock start-up order
   :header-rows: 1

   * - Core clock
     - Action
   * - 0
     - CLKDIVF RST and IDDRX2F RST asserted
   * - 2
     - edge clock stopped (ECLKSYNCB STOP)
   * - 8
     - CLKDIVF and IDDRX2F resets released
   * - 12
     - edge clock restarted, so ``clk_rx`` and every gearbox start in step
   * - 15
     - ``link_hold`` released, the link retrains

The heartbeat is reset only with the bridge, never by ``rst_rx``, because the
reset controller also asserts ``rst_rx`` while the clock is lost.

7. Resets
=========

What a reset of each domain alone clears and keeps is listed below. The bridge
crossing is reset only by a core reset, at both ends together
(``fifo_reset_bridge``). Each end holds its side closed until both ends are out
of reset: the core side keeps ``hdr_available`` low and ignores
``hdr_release``, and the rx side drops every header frame.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_rx`` alone
     - the tap, slip and deskew settings, training (``rx_trained`` low, the link
       retrains), the deframer and the frame in progress, a partly written
       header, ``resend_request``. The rx clock start-up order runs once.
     - every committed header and both bridge pointers, the expected sequence
       number, ``accepted_count``, ``header_credit``, the queue credits, the
       link counters and the link epoch. The core port stays open.
   * - ``rst_core`` alone
     - the bridge at both ends with every header in it, the released count
       (``accepted_count`` 0, ``header_credit`` 512), the expected sequence
       number (0), the queue credits and their crossing, the link counters, the
       link epoch taken from the generator and the rx copy of ``link_epoch``,
       which is sent again, the watchdog.
       ``rx_trained`` and ``resend_request`` read 0 for two core clocks.
     - the PHY settings, training (the link stays trained) and the deframer.
       A header frame in flight is dropped.
   * - lost rx clock
     - as ``rst_rx`` alone, and ``rx_clock_lost`` is high
     - as ``rst_rx`` alone. The core reads the bridge and releases headers
       during the stop.

The core port opens after a core reset once the rx end of the bridge has been
released on two rx clocks and seen on two core clocks, so a core reset while the
rx clock is stopped keeps the port closed until the clock returns.

8. Clock crossings
==================

The crossings of the unit are listed below. The rx clock is the faster clock of
each, so the routed delay of every crossing path is bounded by 6.67 ns.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Name
     - Direction
     - Synchronizer
     - Bound
   * - bridge write pointer, 10 bits
     - rx to core
     - Gray code, two flops (``bridge.wr_to_core``)
     - 6.67 ns
   * - bridge header rows
     - rx to core
     - block RAM, written a clock before the pointer that covers it moves
     - no fabric path
   * - bridge read pointer, 10 bits
     - core to rx
     - Gray code, two flops (``bridge.rd_to_rx``)
     - 6.67 ns
   * - bridge core reset request, mask and acknowledge
     - core to rx, both ways
     - two flops each, four-phase handshake (``bridge.joint_reset``)
     - 6.67 ns
   * - queue credit frame, 264 bits
     - rx to core
     - held register under a toggle handshake (``credit.handshake``)
     - 6.67 ns
   * - link counters, 4 x 16 bits
     - rx to core
     - Gray-coded counters (``crc_count``, ``frame_count``,
       ``sequence_count``, ``retrain_count``)
     - 6.67 ns
   * - ``rx_trained``, ``resend_request``
     - rx to core
     - two flops (``status_to_core``)
     - 6.67 ns
   * - ``link_epoch``, 8 bits
     - core to rx
     - held value under a toggle handshake (``epoch_to_rx``), reset with the
       bridge at both ends
     - 6.67 ns
   * - heartbeat, ``rst_rx``
     - rx to core
     - two flops (``watchdog.crossing``)
     - 6.67 ns
   * - ``link_hold``, ``rx_clock_lost``
     - core to rx
     - request on two flops and a third stage (``link_release``)
     - 6.67 ns
   * - ECLKSYNCB STOP, CLKDIVF RST, IDDRX2F RST
     - core to rx edge and rx
     - core flops on primitive inputs, changed in the fixed order of section 6
     - no fabric path

9. Timing and resources
=======================

The unit was placed and routed alone at 1.33 times its clocks with
``fpga/ooc/ingress.sh``. nextpnr places DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF
only beside a pad, so that run replaces each lane by a fabric register on
``clk_rx`` and lets the rx clock pin drive ``clk_rx``. The edge clock then
drives no fabric. The results of seeds 1 to 4 on commit 96c0de8 are listed
below, and the run record (Ingress link, out-of-context timing) gives the
critical paths. The training state machine keeps one flop per step and reads
only flags that are registered a clock ahead, so the ``clk_rx`` limit is now
outside it, with 1.81 ns of slack at the real 150 MHz on the worst seed.

.. list-table:: Out-of-context results, seeds 1 to 4
   :header-rows: 1

   * - Figure
     - Estimate or target
     - Result
   * - LUT4 and carry cells (TRELLIS_COMB)
     - 3,000
     - 2,680
   * - Flip-flops
     -
     - 2,836
   * - DP16KD
     - 16
     - 16
   * - ``clk_rx``
     - 200 MHz
     - 205.7 to 221.7 MHz
   * - ``clk_core``
     - 66.7 MHz
     - 137.1 to 145.9 MHz
   * - ``clk_rx_edge``
     - 400 MHz
     - no fabric path, not timed out of context
   * - longest crossing path, either direction
     - 6.67 ns
     - 2.44 ns

In the full design of the same commit, routed on seed 1, ``clk_rx`` reaches
177.2 MHz against 150 MHz (run record "Full route after the ingress training
change, seed 1").

A header frame takes 18 rx clocks, so the link carries 8.33 M headers/s. A header
becomes visible to the core about 6 rx clocks after its CRC word leaves the
training stage, plus two to three core clocks for the pointer crossing.

10. Verification
================

The testbench (``tb/unit/ingress``) drives the pins with a bit-level model of the
generator: a 300 MHz forwarded clock with a ppm offset against ``clk_core``,
eight lanes with fixed skews of whole rx clocks, whole bits and picoseconds, and
random jitter of up to 100 ps either way on every data edge. The generator follows the link status
through a 500 ns delay standing in for the egress status frame. It trains while
``rx_trained`` is low, sends a link control and a credit frame after training,
keeps below ``header_credit``, and goes back to ``accepted_count`` on
``resend_request``. A core-side reader with random stalls reads all eight rows of
every header and checks its number and contents. ``tb/unit/ingress/run.sh``
builds and runs it and fails on any miss. The checks are listed below.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Scenario
   * - every header delivered exactly once, in order, all 16 words right
     - whole run, 4,200 headers
   * - every ``queue_credit_update`` shows a good credit frame, never an older
       one and never one with a bad CRC, and the newest good frame arrives
       within 8 us
     - whole run
   * - ``crc_errors`` counts exactly 4 planted CRC errors (3 headers, 1 credit
       frame), ``frame_errors`` exactly 1 bad frame word, a sequence gap is
       counted and resent
     - after training
   * - the bridge fills to 512 headers and no header is dropped for lack of a
       slot
     - reader held 100 us
   * - ``rx_clock_lost`` within 4 us, ``rx_trained`` low, credits unchanged,
       ``retrains`` + 1, the cut header resent
     - clock stopped 6 us in a header frame
   * - credits taken after retraining with the bridge full, no header lost
     - clock stopped 6 us in a credit frame, bridge full
   * - headers kept, reader goes on, link retrains
     - ``rst_rx`` alone in a header frame
   * - counts cleared, link stays trained, every old-epoch header refused until
       the generator learns the new epoch 3 us later, an access in the first
       clock after the reset ignored
     - ``rst_core`` alone in a header frame

The link epoch crossing has its own testbench (``tb_epoch``), which
``tb/unit/ingress/epoch.sh`` builds and ``run.sh`` calls first. It changes
``link_epoch`` 20,000 times, in bursts one core clock apart and in gaps of up to
60 core clocks, each time in at least three bits. Meanwhile the core half
period sweeps 6 to 15 ns and the rx half period 2.5 to 5 ns, each on a triangle
of its own length. Every synchronizer flop takes a bit that changed less than
1 ns before its edge as its old or its new value at random. At every rx clock
the rx copy must equal a value that ``link_epoch`` held within the last 500 ns,
each capture must find the held value still for at least 6.67 ns, and the last
value must arrive within 300 ns. The same testbench built with the former
crossing of two flops per bit must find torn values, or the run fails.

The runs made are listed below, on the RTL and models of commit 353850c,
which has the one-bit IDDRX2F slip of the wrapper document, section 7.1. The
+150 ppm run was repeated on 96c0de8 with the same result. Each passed every
check above that its scenario contains.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - View and models
     - Result
   * - ``epoch.sh``, seeds 1 and 7
     - handshake and two flops per bit
     - pass, 0 torn samples of 1,279,528 and of 1,260,164, and 2,475 and
       2,505 torn on two flops per bit, as required
   * - ``run.sh``, +150 ppm, seed 1
     - ECP5, transport DELAYF
     - pass, trained at 49.2 us, 4,200 headers
   * - ``run.sh --short``
     - ECP5, the project's DELAYF
     - pass, trained at 51.2 us, 40 headers
   * - ``run.sh --short --view asic``
     - ASIC
     - pass, trained at 51.2 us, 40 headers
   * - four planted faults (``run.sh --plant``)
     - ECP5, transport DELAYF
     - each fails, as it must (5, 20, 21 and 21 errors)
   * - ``run.sh --ppm -300 --seed 7``
     - ECP5, transport DELAYF
     - pass, trained at 49.3 us, 4,200 headers

The testbench was not run in Icarus. The delay-line models make even the short
run take well over an hour there.

The full run uses the ECP5 view with the project's models of IDDRX2F, ECLKSYNCB,
CLKDIVF and DP16KD. The project's DELAYF model has 128 delay stages and runs
about a thousand times slower than the rest, so the full run uses
``tb/unit/ingress/delayf_transport.v``, which has the same tap control with one
transport delay. A short run (``run.sh --short``: training and 40 headers) uses
the project's DELAYF model in the ECP5 view and the ASIC view of the wrappers.

11. Not built
=============

The items below are not built.

* A trained link is not watched for loss of alignment. It retrains only after
  ``rst_rx`` or a lost clock, and bad data shows only as CRC and framing errors.
* The edge clock side of the gearboxes and the pin timing are not timed out of
  context, only in the full design.
* The deskew range is exercised up to 2.75 rx clocks against lane 0, not at its
  -4 and +3 limits.
