===============================================
Dispatch Matcher Prototype, Top-Level Testbench
===============================================

1. Design
=========

The top-level testbench (``tb/top``) drives every pin of ``dm_top`` with models of
the equipment around the matcher: the header generator and the egress receiver at
the far end of the two LVDS links, the ZBT SRAM, and the FT232H USB FIFO with the
host software behind it. It runs one case directory of ``tests/cases`` (or one
written by ``model/gen.py``), writes a run directory of what it saw, and the
checker (``python3 -m model.check``) replays the case through the reference model
in the dispatch order of the run. A case passes when the testbench reports no
failure of its own and the checker compares every class without a difference.

The files are listed below.

.. list-table:: Testbench files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb_top.v``
     - harness: 25 MHz reference clock, ``reset_n``, ``dm_top``, models, end of
       run, watchdogs, ``stats.txt``
   * - ``far_end.v``
     - header generator on ``rx_data_p``/``rx_clk_p`` and egress receiver on
       ``tx_data_p``/``tx_clk_p``, queue credits, ``events.txt``
   * - ``usb_host.v``
     - FT232H chip on the USB pins, host software running ``host.txt``, final
       read-out into ``final.txt`` and ``trace.txt``
   * - ``monitors.v``
     - ``order.txt``, SRAM traffic and latency, trace records, reset and
       unknown-value assertions, the ``hold_walk`` hook
   * - ``probes.vh``
     - every hierarchical path into the design, in one place
   * - ``delayf_fast.v``
     - transport-delay model of the ECP5 ``DELAYF`` (section 2.4)
   * - ``word_ingress.v``, ``word_egress.v``
     - word-level models of the ingress clock input and lanes and of the egress
       lanes for the full-length runs (section 2.5)
   * - ``trellis_io.v``
     - I/O pad model for the netlist run in Verilator (section 6)
   * - ``ref_top.v``
     - a ``dm_top`` whose engines and sequencer are replaced by a sequential
       behavioural matcher, for the self-test of the testbench (section 5)
   * - ``prepare.py``
     - turns a case directory into the testbench's input files and plusargs
   * - ``phase_check.py``
     - checker input without host usb and core resets, and the prefix check of a
       run cut by a core reset
   * - ``cases.py``
     - writes the directed cases of section 4 that the generator does not make
   * - ``run.sh``
     - builds and runs every mode of section 6

The design is simulated with the ASIC views of the memory wrappers, which run
faster than the block RAM emulation, and the ECP5 views of every other wrapper on
the primitive models of ``tb/ecp5``. The lanes therefore pass through the
``IDDRX2F``, ``ODDRX2F``, ``DELAYF``, ``ECLKSYNCB`` and ``CLKDIVF`` models as on the
device, the clocks come from the ``EHXPLLL`` model, and the SRAM and USB pins
through the registered I/O wrappers. ``run.sh`` takes the wrapper files from the
folders, so a new wrapper needs no edit of the script.

2. Models
=========

2.1 Header generator
--------------------

The generator sends one 32-bit word per rx clock of the far end, 150 MHz times
(1 + *ppm* 10^-6), with *ppm* from ``far.txt``. Lane *l* carries word bits
[4\ *l*\ +3:4\ *l*], most significant bit first, at twice the forwarded clock of
300 MHz. The clock edges lie on the data edges, and the receiver centres its own
sampling point in training. Every data edge has up to 60 ps of random jitter, and
the lanes have the static skews listed below, two of them by a whole bit or a
whole word so that slip and deskew are exercised.

.. list-table:: Lane skew of the generator
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Skew
     - 0
     - 310 ps
     - 120 ps
     - 450 ps + 1 bit
     - 80 ps
     - 270 ps
     - 390 ps + 4 bits
     - 190 ps

The generator follows the link status frames that the egress receiver decodes. It
sends the training sequence while ``rx trained`` is clear. When training ends it
sends a link control frame with the current link epoch, a queue credit frame, and
resumes headers from the accepted header count. Header *n* is sent only while
*n* is below the header credit count, with the low 16 bits of its number in the
current link epoch as link sequence number and CRC-32/MPEG-2 over the frame. On
``resend request`` it goes back to the accepted count, and then ignores the flag
for 3 us or until the accepted count moves, because the flag stays set for the
round trip of the status frame. A first send of a header waits for GO, for the
offered rate (``rate``) and for the start of its burst (``burst``), burst *k*
starting *k* periods after GO; a resend waits only for credit.

The ``far.txt`` keys are applied as listed below.

.. list-table:: Far-end settings as applied
   :header-rows: 1

   * - Key
     - Effect in the testbench
   * - ``ppm``
     - rx clock and bit period offset against the 25 MHz reference
   * - ``credit_delay``
     - each received event is consumed, and its credit returned, this long after
       its arrival
   * - ``stall``
     - no event of that queue is consumed inside the window
   * - ``crc_error``
     - the first send of that header carries an inverted CRC
   * - ``seq_gap``
     - the first send of that header is left out
   * - ``clock_stop``
     - clock and data lanes hold still for the window
   * - ``clock_stop_frame``
     - the lanes stop after that word of the first queue credit frame that starts
       at or after the time (word 0 is the frame word)
   * - ``reset``
     - the host writes ``RESET`` for that domain at that time (section 2.3).
       Lines due at the same time go out as one ``RESET`` write
   * - ``burst``, ``rate``
     - release times of first sends, as above
   * - ``hold_walk``
     - the walk of that header is held (section 3.5)

A case may also hold a ``tb.txt`` with stimulus that ``far.txt`` has no key for.
The checker never reads it, so it changes only the timing of a run, never the
results that are compared. Its keys are listed below, in the format of
``far.txt``.

.. list-table:: Testbench settings in tb.txt
   :header-rows: 1

   * - Key
     - Values
     - Effect
   * - ``frame_error``
     - header
     - the first send of that header has frame type 7 (unknown) and so a bad CRC
   * - ``stop_in_header``
     - header, word, length
     - the lanes stop for that length after that word of the header's first send
   * - ``retrain_keeps_place``
     - 1
     - after training the generator goes on from where it was, as if it had missed
       the retrain, and goes back only on ``resend request``
   * - ``hold_item``
     - sequence number, core clocks
     - as ``hold_walk``, for the item with that sequence number (edits included)
   * - ``hold_sram_port``
     - port, sequence number, core clocks
     - controller port 0 to 8 is closed for that long from the cycle that item
       leaves the parser
   * - ``trace_arm``
     - header, pre-trigger records, match, mask (hex)
     - the deep trace trigger of section 2.3
   * - ``egress_misalign``
     - time in ns from GO
     - from then the far end's egress receiver takes no frame and asks for its
       expected event until the egress link trains again

Queue credit frames carry 64 plus the number of events consumed on each queue in
the current credit epoch, 16 bits each. One is sent every 10 us, after every
retrain, at a new credit epoch, and when credits have changed and 2 us have passed
since the last one.

2.2 Egress receiver
-------------------

The receiver samples each lane half a bit after every edge of ``tx_clk_p``, where
training would place the sampling point. It finds word alignment from the
training sequence, which ends on a whole sequence, and then takes every 32-bit
word as two half-words, high half first. It checks the frame word, the CRC of
every frame, the link sequence number of every event frame (consecutive from 0
after each training) and the sequence number 0 of status frames. Each event is
written to ``events.txt``, with its queue from word 2, as it arrives.

An event fails the run when its queue already holds 64 unconsumed events at the
far end, because the matcher then sent beyond its credit, or when it names a
header that was never sent. A completion fails it when its header already has
one. A trigger event (event word 0, bit 21 set) fails it when its header already
has one, and when it shares its queue with the header's completion but does not
directly follow it. It may arrive before the completion when the two use
different queues. At the end of the run a trigger event whose header has no
completion fails it, except in the first phase of a core-reset case, because the
reset can drop a completion whose trigger event has already left. A CRC, framing
or sequence error fails the run unless it falls between a tx reset written by the
host and the end of the next training, where the reset may cut a frame. Status
frames update the generator's view of ``rx trained``, ``resend request``, the
accepted count, the header credit and both epochs. A new credit epoch restarts
the far end's counts at 0.

2.3 USB host
------------

The FT232H model owns ``usb_clk`` at 60 MHz. It samples the device's pins 1 ns
before each rising edge and changes its own outputs 4 ns after it. A byte moves to
the device on an edge where the chip sees ``usb_rd_n`` and ``usb_rxf_n`` low, and
from the device where it sees ``usb_wr_n`` and ``usb_txe_n`` low. ``usb_rxf_n`` is
low while the host has queued bytes, and the data bus is driven while ``usb_oe_n``
is low. The model fails the run on ``usb_rd_n`` low with ``usb_oe_n`` high,
``usb_wr_n`` low with ``usb_oe_n`` low, ``usb_siwu_n`` not high, an unknown byte
written by the device, and a strobe while the usb domain is in reset.

The host software sends every ``host.txt`` line as the command bytes of the
interface document, section 1, without waiting for earlier commands. ``AFTER``
waits until the receiver has the completion of that header, ``WAIT`` idles for usb
clocks, and ``GO`` sends ``SYNC``, waits for its response and then releases the
generator; far-end times count from that moment. ``SYNC`` sends the command and
waits for its response. A header named by a ``RELEASE`` line is held at the
generator, and every later header behind it, until the host runs that line, so
a header can be sent a set time after an answer to ``SYNC`` (``SYNC``, ``WAIT``,
``RELEASE``). ``prepare.py`` passes the held headers to the generator as far-end
records, and a ``RELEASE`` line without such a record fails the run. Before the
script the host writes ``TRACE_CONTROL`` (``0x0040``) = 1, so that trace capture
runs from the start, and a pattern into SRAM word ``0xFFFFF`` of the spare region.

A host reset of a domain is taken between two script lines, or on a usb clock once
the last line has run, so that a reset due after the end of the script is still
taken. The host sends ``SYNC`` and waits for its response, so that no command is
in flight, and writes ``RESET``. For the usb and core domains the next command
(``SYNC``) is queued only once the reset is asserted, and for the core domain only
once it has also reached the usb end of the command crossing, a few clocks later,
so that the reset cannot cut it. It then waits in the chip and is taken as the
port opens. After an sram reset
the host reads the spare word back at once; the read waits at port 9 through the
drain and the reset and must return the pattern. The host waits for the end of
every reset before it goes on.

At the end of the run, once the script is done, every completion has arrived,
every edit has been dispatched and the SRAM controller has been idle for 500 core
clocks, the host reads all 512 ``COUNTER``, ``BUFFER`` and ``HANDLER`` registers
and ``TRIGGER`` over the bridge into ``final.txt``, and the statistics registers
into ``stats.txt``. The ``NEXT`` lines come from the ZBT model's memory through a
backdoor, one for every entry that the host script writes, links or names. The
host then reads ``TRACE_COUNT`` and every captured record with trace read
commands, and writes the decision records to ``trace.txt``, their sequence
numbers widened from 16 bits in order, with the trigger records of section 4.3
in their places among them. The trace buffer holds 7,680 records, so a longer
run compares only the first 7,680.

A case can instead arm the trace deep in the run with the ``tb.txt`` line
``trace_arm`` *header* *pre* *match* *mask* (match and mask in hex). The host then
leaves the capture off at the start, and once the event of that header has
arrived it writes ``TRACE_PRE``, ``TRACE_MATCH`` and ``TRACE_MASK`` and arms with
``TRACE_CONTROL`` = 5. From then on it reads ``TRACE_STATUS`` every 200 us between
script lines, and when the capture is done it reads the headers and edits
sequenced so far (``0x0030`` and ``0x0031``) and ``TRACE_TRIGGER``. Every stored
record was sequenced before that count and a capture spans fewer than 65,536
items, so the first decision record takes the latest sequence number below the
count that has its 16 low bits. A capture that has not filled the buffer by the
end of the run is stopped there (``TRACE_CONTROL`` = 2) before the count is read.
A trigger that never fired leaves no record, which fails the trace class.

Each status read waits for its response behind every command already queued, so
the script stands still for about 1.7 us per read in a hot run. The reads are
therefore 200 us apart. Widening stays exact while the count is read within
65,536 items of the first stored record. A capture of 7,680 records and a poll
interval of 200 us at about 7 M items/s come to fewer than 10,000 items.

2.4 SRAM and primitive models
-----------------------------

``tb/models/zbt_sram.v`` sits on the SRAM pins. Its setup and hold violations,
unknown controls, addresses or write data, and bus contention (a read's data
cycle next to a write's in either order) fail the run; its count of reads
that meet a write in flight (``zbt_hazards``) is reported only, because the
controller forwards those. ``tb/top/delayf_fast.v`` replaces
``tb/ecp5/DELAYF.v`` by default. It has the same taps (128 of 25 ps), the same
tap control and the same flag, but delays each input edge by the tap in use when
the edge enters, where the stock model is a chain of 128 inertial stages. The
stock model makes the top level about 600 times slower (a smoke case would take
about four hours), so it is used only with ``TB_DELAYF=stock``. The difference
shows only for an edge inside the line when the tap moves, which training
tolerates by its settle time.

2.5 Word-level link
-------------------

The full-length runs use a second build of the testbench in which the link PHYs
are testbench models, chosen by the file list, so that a million headers finish
in hours. ``word_ingress.v`` holds a ``clock_input_edge`` whose geared clock is the
far end's word clock, gated by ``stop`` and the divider reset while it is low as
``ECLKSYNCB`` and ``CLKDIVF`` do, and an ``lvds_input_x2`` that gives its lane's
nibble of the far end's word on each geared clock. ``word_egress.v`` holds an
``egress_phy`` that registers the framer's half-word on the tx clock, reset as
the gearboxes are, and keeps the pins low. Training, deskew, deframer, bridges,
core, SRAM and USB paths and the framer are the design's own RTL. The generator
computes its words as in the bit-level bench and raises the word clock in the
middle of the slot in which the lanes would send the word, so a clock stop cuts
the same word. The receiver takes four bits of every lane from each half-word,
oldest first, and runs the same hunt, training and frame checks on them.

The build defines ``WORD_INGRESS`` and ``WORD_EGRESS``, compiles with ``-O3`` and
runs one thread. Lane skew, jitter, delay taps and the clock phase are not
exercised in this mode, so the bit-level CI cases remain the test of the PHYs
and of training against skew. The measured speeds are given in the run record
of the full-length runs.

3. Monitors and assertions
==========================

3.1 Dispatch order
------------------

Every item handshake at the parser (``item_valid`` and ``item_ready``) is one
line of ``order.txt``: sequence number, ``H`` and the header number, or ``E`` and
the edit number, which counts edit items. The monitor fails the run when
``item_seq`` is not the low 16 bits of the item count, when the header number is
out of step, when a header's type, handler, match bits, source, length or offset
differs from the header that the generator sent, or when an edit's kind differs
from ``host.txt``.

3.2 Assertions
--------------

The assertions of the testbench are listed below. Each fails the run with a
message naming the time.

.. list-table:: Assertions
   :header-rows: 1

   * - Assertion
     - Where
   * - no unknown value on an output pin once its domain has left reset, and on
       the monitored handshakes once the core has
     - ``monitors.v``
   * - no event on a queue beyond its credit (64 held at the far end)
     - ``far_end.v``
   * - every header number in at most one completion, and in exactly one at the
       end
     - ``far_end.v``, ``tb_top.v`` (and the checker)
   * - every header number in at most one trigger event, which directly follows
       the header's completion on a shared queue, and no trigger event without
       its completion at the end
     - ``far_end.v`` (and the checker)
   * - no SRAM request taken during an sram drain or reset
     - ``monitors.v``
   * - no event taken by the egress bridge while the tx domain is in reset
     - ``monitors.v``
   * - no parser item while the core is in reset, and no increase of the
       accepted header count while the rx domain is in reset
     - ``monitors.v``
   * - no USB strobe while the usb domain is in reset, and the FIFO bus rules
     - ``usb_host.v``
   * - egress CRC, framing and sequence numbers, outside a tx reset
     - ``far_end.v``
   * - the core and tx resets of a joint request never held together after
       power-on
     - ``usb_host.v``
   * - SRAM pin setup and hold, no unknown control, address or write data
     - ``zbt_sram.v``
   * - no run without progress (events, items or USB bytes other than trace
       status polls) for 1 ms plus the longest stall or clock stop of the case,
       and no run past its time-out
     - ``tb_top.v``
   * - no host script that ends, with every reset of the case taken, before the
       last phase has begun
     - ``tb_top.v``
   * - no simulation past the wall-clock limit (``TB_WALL``)
     - ``run.sh``

A hang ends the run as a failure with the state of the generator, the host and
the monitors. The time-out is 3 ms plus four times the offered traffic time and
the USB time of the script, computed by ``prepare.py``, and the two phases of a
core-reset case add their time-outs. The trace status polls of section 2.3 do
not count as progress, because they go on while the design stands still. A
two-phase case whose script ends in the first phase can never finish, so the
check runs every microsecond and fails the run with the message ``host script
ended in phase 1 of 2``. The watchdogs count simulated time, so a process that
loops without advancing it is stopped only by ``timeout`` in ``run.sh``, which
reports the case as ``killed at the wall-clock limit``.

3.3 Measurements
----------------

``stats.txt`` holds the measurements below. The checker compares only those that
a case names in its ``expect.txt`` (verification document, section 3.4).

.. list-table:: Measurements in stats.txt
   :header-rows: 1

   * - Key
     - Measured as
   * - ``rate_per_s``
     - completions received after the first, divided by the time from the first
       to the last completion
   * - ``events``, ``far_trigger_events``
     - completions and trigger events received
   * - ``dispatch_rate_per_s``
     - the same over header items at the parser
   * - ``sram_words_per_header``
     - transfers on controller ports 0 to 8 (engines and sequencer), per header
   * - ``read_latency_mean_ns``, ``read_latency_max_ns``
     - at engine ports 0 to 7, from the request handshake to the response pulse,
       in request order per port
   * - ``resumes``, ``repeats``, ``retries``, ``resume_share``
     - trace records of types 3, 4 and 2 seen entering the host bridge, over the
       whole run; the share is resumes and repeats per header
   * - ``resume_time_mean_ns``
     - from a resume record to the decision record of the same item
   * - ``bridge_max_headers``
     - largest accepted count less released count
   * - ``usb_bytes_to_device``
     - bytes taken by the device from the FIFO chip
   * - ``reset_<domain>_first_access_ns``
     - time from the release of a host-requested domain reset to the first
       transfer at that domain's port, with ``request_waiting`` set when a
       request was already waiting as the reset ended
   * - ``reg_*``
     - link counters (``0x0020`` to ``0x0025``) and core statistics (``0x0030``
       to ``0x003A``) read over the bridge at the end
   * - ``trace_arm_header``, ``trace_trigger_index``, ``trace_first_seq``
     - the deep trace trigger of section 2.3, its record index and the widened
       sequence number of the first decision record
   * - ``trace_trigger_events``
     - trigger records (type 5) written to ``trace.txt`` (section 4.3)
   * - ``trace_status_polls``, ``trace_poll_wait_ns``
     - ``TRACE_STATUS`` reads of the host while the deep trace was armed, and
       the script time spent waiting for their responses

A case with a window (``+window_first`` and ``+window_last``, from ``expect.txt``)
adds the figures below, taken between the arrival of those two events at the far
end. The events of the window are completions, so trigger events are not
counted.

.. list-table:: Steady-window measurements in stats.txt
   :header-rows: 1

   * - Key
     - Measured as
   * - ``window_rate_per_s``
     - events in the window divided by its length
   * - ``window_min_rate_1ms_per_s``
     - the fewest events in one whole millisecond of the window, per second
   * - ``window_sram_words_per_header``
     - transfers on controller ports 0 to 8 per event in the window (design
       review row A5)
   * - ``window_usb_bytes_per_s``
     - bytes taken by the device from the FIFO chip per second (row A6)
   * - ``window_resume_share``, ``window_repeat_share``
     - resume and repeat records per event
   * - ``window_retries``
     - retry records of the event-queue unit
   * - ``window_core_cycles_per_item``
     - core clocks per sequenced header or edit (row A10)
   * - ``window_parser_busy_share``
     - share of core clocks with the parser out of its idle state or holding an
       item
   * - ``window_sequencer_busy_share``
     - share of core clocks with at least one item dispatched and not yet
       committed (decision record)
   * - ``window_commit_busy_share``
     - share of core clocks with the sequencer's commit output valid
   * - ``window_sram_access_share``, ``window_sram_dead_share``
     - share of ``clk_sram`` cycles with an access on the SRAM pins, and with
       the controller's turnaround hold set (a dead cycle between a write and a
       read in either order); not in the netlist run
   * - ``window_sram_dead_per_header``
     - dead cycles per event in the window

3.4 Ports at reset release
--------------------------

The first access after each host-requested reset is made at the first possible
cycle. After an sram reset, the host's SRAM read waits at port 9 and the engines'
reads at theirs; after a tx reset, the event queues hold events at the bridge
port; after a usb reset, the host's ``SYNC`` is in the chip; after an rx reset,
the generator's training and frames run on the lanes without a gap. The measured
delays of the CI runs are listed below.

.. list-table:: First access after a reset, CI runs
   :header-rows: 1

   * - Domain
     - Case
     - Request waiting
     - First transfer after release
   * - rx
     - ``reset_rx``
     - yes
     - 76.5 us (first header accepted after retraining)
   * - tx
     - ``reset_tx_long``
     - yes
     - 60 ns (event into the egress bridge)
   * - sram
     - ``reset_sram``
     - yes
     - 80 ns (any controller port)
   * - usb
     - ``reset_usb``
     - yes
     - 120 ns (byte taken from the FIFO chip)
   * - core
     - ``reset_core``
     - no
     - 164.8 us (first parser item, once the host reloads the tables)

3.5 Walk hold
-------------

``hold_walk`` *n* *c* closes the SRAM port of the engine that takes header *n* for
*c* core clocks, from the cycle the engine takes the walk, which delays its first
read and nothing else. The hook forces the request and ready nets between that
engine and the controller low together and releases them after *c* clocks. It is
applied to the first walk of the header only, and ``holds_applied`` in
``stats.txt`` counts the holds that were made.

4. Cases
========

4.1 CI cases
------------

``run.sh ci`` runs the cases below, at most eight at once (``TB_JOBS``). A case
whose only failed classes are listed in ``tests/misses.txt`` is printed as
``MISS`` with the reason and does not fail the run (verification document,
section 3.4). The generator's cases are described in the verification document,
section 8.3. The claim cases are written by ``model/claim_cases.py``,
``reset_core_after_script`` by hand, and the others by ``tb/top/cases.py``, and
each of them carries a README.

.. list-table:: CI cases
   :header-rows: 1

   * - Case
     - Shows
   * - ``smoke``
     - ignore mask, use-once and re-arm, disabled and out-of-range handlers, walk
       limit, valid clear, remove, counter wrap, through every pin
   * - ``uniform_short``, ``hot_short``
     - parallel walks with re-arms at 3.6 M headers/s offered, and at least
       3.5 M events/s between events 50 and 190; the hot list gives stale walks
       on every header (R4 traffic at small scale)
   * - ``burst_pacing``
     - two line-rate bursts of 1,024 headers, above the 883 that the bridge
       absorbs; header credits push back and no header is lost
   * - ``r1_two``, ``r1_eight``
     - R1: walks held past the first commit all hit the first use-once entry;
       each entry is consumed exactly once
   * - ``r2_tail``, ``r2_only``
     - R2: unlink of the tail and of the only entry, refill, matching header
   * - ``r3_limit``, ``r3_reuse``
     - R3: walk limit after unlinks ahead of the hit, the resumed count (review
       case B5), and an entry number removed and appended around long walks
   * - ``r7_credits``
     - R7: queue 3 full for 400 us, the pool and the 512-header bridge full, then
       a 3 us clock stop after word 5 of the credit frame carrying the returned
       credits; the link retrains and queue 3 drains in order
   * - ``errors``
     - CRC errors and sequence gaps with go-back-N resend
   * - ``ppm``, ``ppm_minus``
     - ingress clock at +200 and -200 ppm against the reference
   * - ``b1_next``
     - B1: a walk's hit entry had its own next pointer rewritten by an earlier
       commit
   * - ``b2_reuse``
     - B2: remove and append of one entry number while a long walk is held; the
       append waits at the parser and nothing hangs
   * - ``b4_binding``
     - B4: a committed hit keeps the binding it read before a remove and an
       append with a new binding
   * - ``reset_rx``, ``reset_tx``, ``reset_tx_long``, ``reset_sram``,
       ``reset_usb``
     - each domain reset alone in mid-traffic at 3.5 M headers/s (B3 for tx and
       sram), with an access at the first cycle after the reset
   * - ``reset_core``
     - core reset in mid-traffic in two phases (section 4.2)
   * - ``reset_core_tx``
     - review row E4: core and tx reset requested in one ``RESET`` write in
       mid-traffic at 3.5 M headers/s, in two phases
   * - ``reset_core_after_script``
     - ``reset_core`` with its host script cut after GO, so that the core reset
       comes after the last script line and the host must start the second phase
       from it (written by hand from the files of ``reset_core``)
   * - ``reset_core_then_stop``, ``reset_core_in_stop``
     - review row E1: a core reset with an ingress clock stop starting 600 ns
       after it or 4 us before it; the link status must still show rx trained
       so that the ingress link retrains and the old events are acknowledged
   * - ``reset_tx_misaligned``
     - review row E2: a tx reset while the far end has lost egress alignment
       and acknowledges nothing (``egress_misalign`` in ``tb.txt``)
   * - ``murphi_link_last_header_damaged``
     - the last header of a burst lost with an unreadable frame word; it must be
       resent although no later frame shows the gap
   * - ``murphi_link_unseen_retrain``
     - a clock stop inside the last header's frame, with a generator that misses
       the retrain; the receiver must ask for the resend
   * - ``murphi_rearm_stale_next``, ``murphi_rearm_stale_path``
     - a re-armed entry read through its old next pointer while the SRAM writes of
       the edits are held back
   * - ``murphi_rearm_head_unlink``
     - a re-armed entry that becomes the head through the unlink of the old head
       before its own word 1 is written
   * - ``murphi_rearm_tail_moved``
     - a re-arm dispatched with a tail that an earlier remove unlinks before the
       re-arm commits
   * - ``claim_hot_head``
     - ten headers back to back on eight use-once entries at the head, in which
       every walk but the first skips the claims ahead of it
   * - ``claim_hot_front``
     - seventeen headers behind three persistent entries, whose last is the
       predecessor that every unlink writes
   * - ``claim_hot_long``
     - 32 headers behind six persistent entries, with every reorder-buffer slot
       used twice while claims are held and committed
   * - ``claim_mixed``
     - several skips per walk between persistent entries of other classes, and
       persistent hits that skip claims and publish none
   * - ``claim_limit``
     - walk limit of 2 that every hit would exceed if skipped claims were counted,
       with limit and end-of-list no-matches inside the burst
   * - ``claim_unhonoured``
     - a held remove of the claimed entry ahead of the claimer, so the claimer is
       resumed and every walk that skipped its claim is repeated
   * - ``claim_remove_pred``
     - remove of the shared predecessor between claimer and skipper, after which
       the skipper commits through rule 4 of the stale check (deep trace trigger
       on the remove's decision as item 4)
   * - ``claim_remove_skip``
     - removes sequenced behind claimers at a walk limit of 2, one of the claimed
       entry, which it must not find, and one of an entry behind two claims
       (deep trace trigger on the first remove's decision as item 5)
   * - ``claim_tail_link``
     - claimed tail with a re-arm (handler 1) and an append (handler 2) between
       claimer and skipper (deep trace trigger on the repeat of header 2)
   * - ``claim_handler_write``
     - handler write between claimer and skipper, once with a new walk limit and
       once with a new list (deep trace trigger on the repeat of header 2)
   * - ``claim_rearm_hot``
     - re-arms of every unlinked entry during two hot bursts, the first held at the
       parser by a walk dispatched before the entry's unlink committed
   * - ``claim_reset_core``
     - core reset in the middle of a hot burst, then the same entries and handler
       in the second phase
   * - ``claim_rearm_log_full``
     - review row C1 at its limit: a re-arm that reads its row while sixteen list
       records are still to come, the oldest of them the remove that moves its
       tail, so that it is repeated for the moved tail (deep trace trigger)
   * - ``claim_skip_uncovered``
     - a skip whose claimer's unlink is not honoured, because an older remove
       rewrote the claimed next pointer, so the skipper is repeated with reason 7
       (deep trace trigger)
   * - ``claim_two_claims``
     - a younger walk claims an entry first and an older walk, released later,
       claims it too, so a third walk waits on two claims (deep trace trigger on
       the younger claimer's resume)
   * - ``claim_window_out``
     - a committed claim pushed out of the window of the eight newest while a
       held walk has yet to reach the entry through a removed predecessor, after
       which the walk hits the unlinked entry and is repeated with reason 4 (deep
       trace trigger)
   * - ``edit_usb_limit``
     - re-arms sent back to back at the host bridge's limit (8.33 M edits/s at
       the decoder) while headers walking nine entries are offered at
       3.6 M/s; at least 3.5 M events/s between events 100 and 900 shows the
       bounded edit precedence of the parser (specification, section 6)
   * - ``trigger_threshold``
     - counter threshold trigger armed before GO and reached in traffic at
       3.6 M headers/s, with the trigger event on a queue that other headers use
   * - ``trigger_queue_full``
     - trigger event as the head of a queue whose credits the far end withholds,
       retried (deep trace trigger on its retry record) and sent ahead of the
       later events of that queue
   * - ``trigger_arm_in_flight``
     - ``TRIGGER`` write that reaches the binding unit in the cycle in which the
       header reaching the threshold would leave stage 1; either outcome passes
   * - ``trigger_reached_at_arm``
     - arm with the counter already at the threshold, no firing until a host
       counter write brings the counter below it
   * - ``trigger_counter_write``
     - host counter writes while armed, one of them to the threshold itself,
       which fires nothing
   * - ``trigger_reset_core``
     - core reset with the trigger armed, in two phases, the second of which
       writes ``THRESHOLD`` first and shows the trigger disarmed
   * - ``trigger_rearm``
     - arm again as soon as the completion of the firing header arrives, the
       second trigger event on the queue of its completion
   * - ``sync_after_held_rearm``
     - re-arm of a just-freed entry held at the parser by walks in flight, then
       ``SYNC``; the header released 0 to 1 us after its answer must hit the
       re-armed entry (interface, sections 1 and 3)

``reset_tx`` takes the re-arm cool-down that the generator derives from the egress
outage of a tx reset (verification document, section 8.1). With the 32 headers of
the other short cases, the host saw no event during the outage and re-armed an
entry that was still on its list, which the model rejects for any design.
``reset_tx_long``, the same traffic with a cool-down of 256, stays in CI because
its tx reset ends with an event waiting at the bridge port (section 3.4), which
that of ``reset_tx`` does not. ``fourstate`` is run only by
``run.sh fourstate``. Review case B5 is ``r3_limit``'s handler 3. Each
counterexample file of the protocol models (``tests/cases/murphi_*.txt``) is the
case of the same name; the timing it needs is made with ``tb.txt`` where
``far.txt`` cannot express it.

4.2 Resets of the usb and core domains
--------------------------------------

The checker refuses usb and core resets, because the model has no such reset. A
usb reset changes no result when the host repeats what the reset cut, and the
host of section 2.3 cuts nothing, so ``reset_usb`` is checked against a copy of
the case without its reset line (``phase_check.py strip``).

A core reset drops every header in the bridge and every event not yet in the event
bridge, and restarts header numbers and the credit epoch, so a case that contains
one has a second phase in ``after/``. The first phase runs until the reset; its
events must be, queue by queue, a prefix of the model's events in the dispatch
order of the run (``phase_check.py prefix``). Once the core is out of reset the
host drops the rest of the first script, if any is left, and runs the second
phase's, which writes every counter, buffer and handler row to 0, so that the
kept tables equal the model's cleared ones, and then runs as a case of its own,
its headers numbered from 0 in the new link epoch. It writes its files to ``after/`` of the run
directory and is checked in full.

4.3 Counter-threshold trigger
-----------------------------

The model fires the counter-threshold trigger of the binding unit as the
specification gives it (``TRIGGER`` at ``0x1400``, ``THRESHOLD`` at ``0x1401``).
A header whose increment brings the armed counter to the threshold gives its
completion and then a trigger event on the trigger queue, which is the completion
with status flag bit 5 (event word 0 bit 21) set. The testbench writes the two
lines below for it.

.. list-table:: Trigger lines of the run files
   :header-rows: 1

   * - File
     - Line
     - Contents
   * - ``final.txt``
     - ``TRG <value8>``
     - ``TRIGGER`` read over the bridge after the ``HANDLER`` rows. A
       ``final.txt`` without exactly one such line is an error (exit code 2).
   * - ``trace.txt``
     - ``T <header4> <counter3> <queue1> <entry5> <flags2>``
     - a trace record of type 5, made when the event-queue engine accepts a
       trigger event: record bits 15:0 (low bits of the header number),
       54:46 (counter number), 45:42 (trigger queue), 41:24 (entry number) and
       23:16 (status flags), in hex

A ``TRIGGER`` or ``THRESHOLD`` write after ``GO`` has no fixed place among the
headers. It lands after the header that the host's last ``AFTER`` line waits
for, and before the next edit of the host script is sequenced (at the end of the
run when none follows), in host order with the other trigger writes. The checker
therefore keeps every trigger state that some placement of the pending writes
allows. At each header it keeps only the states whose result agrees with the run,
a received trigger event on the queue that the state gives or no trigger event at
all. The ``trigger`` class fails on a trigger event that no placement explains,
on a header that fires in every placement while no trigger event of it was
received, and on a ``TRG`` value that no remaining state gives (bit 31 armed,
every other bit 0). Other register and SRAM writes after ``GO`` keep their
place at the end of the window.

The header of a trigger record is found from its low 16 bits and its place in
``trace.txt``: it is the latest header with those bits that was sequenced by the
next decision record in the file, or by the end of the run after the last one.
The record must equal the model's firing of that header, and every firing whose
header lies between the first and the last decision record of the file must have
a record, in the ``trace`` class. A capture that stops before the end of the run
is not asked for the records of firings in its last 64 items, because a trigger
record can wait behind decision records, and each such firing is printed as a
note.

A core reset disarms the trigger and keeps ``THRESHOLD``. The first phase of a
core-reset case is checked with its received trigger events, and a trigger event
missing at the end of a queue passes, because the reset can drop it. The second
phase starts from a fresh model, disarmed with a threshold of 0, so a second
phase must write ``THRESHOLD`` before it arms.

The generator's ``trigger`` scenario (100,000 headers by default) is the uniform
traffic at 3.6 M headers/s offered with the trigger armed by the host throughout.
Each arm waits for the event of the last header (``AFTER``), takes the busiest
counter of the last 4,096 headers and a threshold about 300 headers of its
traffic ahead, so that with a short host lag the firing falls after the window
of the write, and a random trigger queue. The host arms again after each firing,
moves or disarms one arm in eight each, and moves an arm that has not fired after
1,200 headers. Its ``expect.txt`` asks for 3,500,000 events/s and at most 22 SRAM
words per header between 10% and 90% of the events. ``CaseWriter`` has
``arm_trigger``, ``disarm_trigger`` and ``write_threshold`` for directed cases.

The seven ``trigger_*`` cases of section 4.1 arm the trigger. Their lists give
each handler one counter and one queue, so the header that fires follows from
the case. A host counter write after ``GO`` is followed by a handler write of
the unused handler 511, because the checker places such a write only up to the
next edit, and the write and the edit are both sent between two bursts. For a
case that uses the trigger, ``run.sh`` adds the firings and ``TRG`` of the
``trigger`` class to its result line. ``trigger_arm_in_flight`` waits 9 usb
clocks after its ``AFTER`` line, which brings the ``TRIGGER`` write to the
binding unit in the cycle in which header 203, the one that reaches the
threshold, would leave stage 1. This was measured with a printout of the
binding unit's host writes and moves on the RTL of 137dd40. The host access
goes first there, so header 203 fires, and one more usb clock lands the write
after it. Any change of timing can give the other outcome, which also passes.
In ``trigger_reset_core`` the ``THRESHOLD`` write is the binding unit's first
access after the core reset, 800 ns after the release, because the host sends
its next command only once it has seen the reset end.

5. Results
==========

5.1 CI
------

The CI run of commit 941541b (``TB_JOBS=3 make sim``) gave 27 passes, no failure
and one listed miss, and the sim stage took 6 min 59 s with its build on the
shared machine. ``reset_tx_long`` was run alone afterwards on the same tree and
passed. With it back in the list, ``TB_JOBS=4 make sim`` on commit cd0cad9 gave
28 passes, no failure and the same listed miss in 6 min 11 s. The counts are those of the checker's classes (order, events, counters,
buffers, handlers, next, trace, and one per pass condition); ``reset_core`` adds
the two classes of its first phase. The results are listed below. The trigger
class of section 4.3 came later and adds one class to every case.

.. list-table:: CI results, commit 941541b
   :header-rows: 1

   * - Case
     - Result
     - Headers
     - Rate (events/s)
     - Mean read latency
     - Repeats / resumes
   * - ``smoke``
     - pass, 7 of 7
     - 12
     - (spaced by 5 us)
     - 161.6 ns
     - 1 / 0
   * - ``uniform_short``
     - pass, 8 of 8
     - 200
     - 3.47 M (window 3.58 M)
     - 169.4 ns
     - 1 / 0
   * - ``hot_short``
     - listed miss, 7 of 8 (window 1.00 M)
     - 200
     - 1.06 M
     - 163.0 ns
     - 199 / 199
   * - ``burst_pacing``
     - pass, 8 of 8 (bridge full, 512)
     - 2,048
     - 2.68 M (two bursts)
     - 170.3 ns
     - 119 / 0
   * - ``r1_two``, ``r1_eight``
     - pass, 7 of 7
     - 2, 8
     - (held walks)
     - 160.0, 160.9 ns
     - 0 / 1, 0 / 7
   * - ``r2_tail``, ``r2_only``
     - pass, 7 of 7
     - 4, 4
     - (spaced by 20 us)
     - 160.9, 160.0 ns
     - 1 / 1, 1 / 2
   * - ``r3_limit``, ``r3_reuse``
     - pass, 7 of 7
     - 9, 25
     - (held walks)
     - 161.7, 167.7 ns
     - 5 / 2, 0 / 1
   * - ``r7_credits``
     - pass, 7 of 7
     - 2,400
     - 2.90 M
     - 168.9 ns
     - 0 / 0, 170 retries
   * - ``errors``
     - pass, 7 of 7
     - 150
     - 2.70 M
     - 171.3 ns
     - 5 / 0
   * - ``ppm``, ``ppm_minus``
     - pass, 7 of 7
     - 200, 200
     - 2.30 M, 2.99 M
     - 170.3, 171.6 ns
     - 10 / 0, 12 / 0
   * - ``reset_sram``
     - pass, 7 of 7
     - 300
     - 3.12 M
     - 170.3 ns
     - 13 / 0
   * - ``b1_next``, ``b2_reuse``, ``b4_binding``
     - pass, 7 of 7
     - 6, 18, 6
     - (held walks)
     - 161.3, 162.8, 160.3 ns
     - 2 / 1, 0 / 0, 0 / 0
   * - ``reset_rx``, ``reset_tx``, ``reset_tx_long``, ``reset_usb``
     - pass, 7 of 7
     - 300 each
     - 1.75 M, 2.66 M, 2.75 M, 3.48 M
     - 169.0, 169.6, 171.0, 169.9 ns
     - 11 / 0, 20 / 0, 14 / 0, 3 / 0
   * - ``reset_core``
     - pass, 2 of 2 and 7 of 7
     - 200 after the reset
     - 3.08 M (second phase)
     - 169.9 ns
     - 8 / 0
   * - ``murphi_*`` (six cases)
     - pass, 7 of 7
     - 1 to 3
     - (directed timing)
     - 160.0 ns
     - see below

The counterexample cases give the results below. The timing that each needs was
checked once in a build with item, decision-record and port 8 printouts.

.. list-table:: Counterexample cases, commit 941541b
   :header-rows: 1

   * - Case
     - Result
     - Timing reached
   * - ``murphi_link_last_header_damaged``
     - pass, 7 of 7
     - (not traced)
   * - ``murphi_link_unseen_retrain``
     - pass, 7 of 7
     - (not traced)
   * - ``murphi_rearm_stale_next``
     - pass, 7 of 7, one repeat
     - item 4 commits at 12.5 us with its write held until 112.2 us; item 5
       walks at 80.2 us. Item 1's write is accepted at 11.5 us, because with it
       held the commit of item 4 waits for the port
   * - ``murphi_rearm_stale_path``
     - pass, 7 of 7
     - items 1 to 3 commit before the next is dispatched; item 4 commits at
       34.4 us, its write is held until 134.1 us, and item 5 walks at 80.2 us
   * - ``murphi_rearm_head_unlink``
     - pass, 7 of 7
     - item 1 commits before item 2; item 3 is dispatched (27.5 us) before item 2
       commits (37.7 us); item 4 is dispatched (47.4 us) before item 3 commits
       (67.8 us); item 5 walks at 107.7 us and the writes of item 3 are accepted
       at 177.5 us
   * - ``murphi_rearm_tail_moved``
     - pass, 7 of 7, one repeat
     - item 3 is dispatched (81.4 us) while item 2 walks (committed 83.8 us)

The results of the claim cases, with the resume and repeat counts that show
their collisions, are given in the run record of the claim cases.

With their earlier port holds of 1,500 clocks the two stale cases passed without
reaching their timing: the held writes were accepted about 40 us before the first
header after training walked.

The short cases run for 50 to 600 us of traffic, so ``rate_per_s`` includes the
ramp at the start and the re-arm waits. ``uniform_short`` and ``hot_short`` carry
their rate over events 50 to 190 as a pass condition, and ``hot_short`` also
its dropped reads per header (``window_dropped_cancelled_per_header`` and
``window_dropped_ahead_per_header``, at most 0.1 each). The dependent read latency
seen by an engine is 160 ns without contention, 171 ns on average and 280 ns at
most in the full-length uniform run, against the 180 ns estimate of the
architecture, section 8.

5.2 Full-length runs
--------------------

``run.sh full`` writes the four rate scenarios of the specification, section 10,
with 1,000,000 headers each (seed 11) under ``build/tb/full`` and runs them side
by side on the word-level build of section 2.5. Each case gets an ``expect.txt``
with the steady window from 10% to 90% of its events (whole bursts in the burst
scenario) and the conditions below, and a ``tb.txt`` with a deep trace trigger
armed after the event of header 500,000.

.. list-table:: Pass conditions of the full-length runs
   :header-rows: 1

   * - Condition
     - Source
   * - ``window_rate_per_s`` at least 3,500,000
     - specification, section 10 (the burst scenario's average, whole bursts)
   * - ``window_sram_words_per_header`` at most 22
     - design review, row A5
   * - every event, counter, buffer, handler row, next pointer and the deep
       trace equal the model
     - checker classes

The trigger is a re-arm decision record in the hot scenario, which gives no
resume since the claims. It is a retry record in the full-queue scenario, and a
repeat record in the uniform and burst scenarios, which give almost no resume or
retry (none in 4,000 headers). ``run.sh full`` fails when
a run fails its checker or a condition, and the listed misses of CI do not apply.
Its results are recorded in the run record of the full-length runs.

6. Running
==========

``tb/top/run.sh`` takes one mode, listed below. Every mode prints one line per
case and ends with ``N passed, M failed``, and exits non-zero when a case failed
or could not run (a missing ``dm_top.v``, a build error, a hang, a missing
result). ``make sim`` runs ``run.sh ci``.

.. list-table:: Modes of run.sh
   :header-rows: 1

   * - Mode
     - Effect
   * - ``ci``
     - one Verilator build (``--binary --timing -O2``) in ``build/tb/ci``, then the
       CI cases of section 4.1 under ``build/tb/runs``
   * - *case directory*
     - the same build, one case
   * - ``full``
     - the word-level build (section 2.5) in ``build/tb/full/build`` and the four
       rate scenarios at 1,000,000 headers (``TB_FULL_HEADERS`` to change),
       generated again only when the generator or the model changes, run at most
       ``TB_JOBS`` at once (section 5.2). ``TB_FULL_SCENARIOS=trigger`` runs the
       trigger scenario of section 4.3 in the same way
   * - ``selftest``
     - the CI cases on ``ref_top.v`` (real units with a sequential matcher in
       place of the engines and sequencer), less ``reset_core``
   * - ``plant``
     - copies ``rtl/`` to ``build/tb/plant``, makes the stale check of the
       sequencer never count a log record, and runs ``r1_eight`` and
       ``claim_hot_head`` on the copy and on the unplanted design; passes only
       when every unplanted run passes and the checker fails at least one
       planted run, and prints the result of each (``r1_eight`` no longer
       reaches the stale check since claims)
   * - ``fourstate``
     - Icarus (``-g2012``) run of ``tests/cases/fourstate``
   * - ``netlist``
     - writes ``build/synth/dm_top.json`` (synthesized first if missing) back as
       Verilog with yosys and runs the smoke case on it in Verilator
   * - ``coverage``
     - Verilator build with ``--coverage-line``, the CI cases, and line coverage
       of every file of the rtl tree from ``verilator_coverage``

The environment variables below change a run.

.. list-table:: Environment variables
   :header-rows: 1

   * - Variable
     - Effect
   * - ``TB_RTL``
     - rtl tree to simulate (default ``rtl``), for example a patched copy
   * - ``TB_JOBS``
     - simulations at once (default 8)
   * - ``TB_DELAYF=stock``
     - the stock ``DELAYF`` model in place of the fast one
   * - ``TB_PLUSARGS``
     - extra plusargs, for example ``+dump_sram`` or ``+heartbeat_ns=10000``
   * - ``TB_WALL``
     - wall-clock limit of one simulation in seconds (default 14,400, and
       43,200 for ``full``)
   * - ``TB_FULL_HEADERS``
     - headers per full-length scenario
   * - ``TB_FULL_SCENARIOS``
     - the full-length scenarios to run (default the four rate scenarios, and
       ``trigger`` may be named as well)
   * - ``TB_FULL_DIR``
     - build and run folder of the full-length runs (default ``build/tb/full``),
       so that two builds can run side by side

The plusarg ``+state_monitor=``\ *t* makes the monitors print every *t* ns a line
with the events of the period, the head repairs so far by outcome and repeat
reason, the repairs whose head held a claim, the repair state, the live and
committed claims, the parser's reuse hold cycles, its free table overflow flag
and the headers less edits dispatched, which is the re-arm backlog of a hot
list. The first 40 repairs are also printed one by one, the first four with
their stale-check terms and log records. CI cases run without it.

``tb/top/cases.py`` rewrites the directed cases, and ``cases.py --check`` writes
them under ``build/tb/cases`` and compares them with ``tests/cases``.
``tests/cases/claims.sh`` rewrites the claim cases, and ``claims.sh --check``
writes them under ``build/model/claims`` and compares them in the same way.

The netlist has no hierarchy, so it is run with ``NETLIST`` defined. The
testbench then takes its own 50 MHz clock for the pin checks and a fixed 20 us
start-up, and writes ``order.txt`` from the decision records read back over the
bridge, the *n*-th header record being header *n* and the *n*-th edit record edit
*n*. The netlist is read with ``cells_sim.v``'s include files (``common_sim.vh``
and ``ccu2c_sim.vh``, with ``NO_INCLUDES``) and ``tb/ecp5``, because the
``cells_sim.v`` of this yosys declares ``DP16KD`` only as a black box. Its
``TRELLIS_IO`` tests an open ``T`` against z, which Verilator cannot simulate, so
a copy of ``common_sim.vh`` without it is written to the build folder and
``tb/top/trellis_io.v`` stands in. The output pads of the netlist leave ``T``
open, and ``run.sh`` ties it to 0, which is what the device does and what the
cell model needs in Icarus (``TB_NETLIST_SIM=icarus``), where it decodes ``T`` in
an ``always @(*)`` that never starts. The Verilator build takes about 12 minutes
and the smoke case about a minute; Icarus runs at about 0.1 us/s.

7. Limits
=========

The points below are not covered, or covered only in part.

* CI uses the transport-delay ``DELAYF`` (section 2.4), not the stock model.
* ``NEXT`` comes from the SRAM model through a backdoor, not over the bridge.
* The trace is compared only for 7,680 records of a run, the first ones in CI
  and those after a deep trigger in the full-length runs.
* The full-length runs exercise no lane skew, jitter, delay tap or clock phase
  of the links (section 2.5).
* The egress receiver samples at a fixed point half a bit after the clock edge
  and does not sweep a delay; the egress lanes have no skew or jitter.
* Only ``fourstate`` and the second phases of the core-reset cases write every
  table. Every other case relies on counters, buffers and handler rows that the
  host never writes being 0, which holds in Verilator's two-state simulation but
  not on a device, whose RAM contents are undefined at power-on. The four-state
  run showed it: without the writes, unknown counter values reach the egress
  lanes.
* Host SRAM writes after GO, host register writes after GO other than the
  counter and trigger writes of the ``trigger_*`` cases, an ingress reset by
  the clock-loss watchdog during a host rx reset, and two resets at once other
  than a joint core and tx request (``reset_core_tx``) are not exercised. The
  binding unit's register port never has a write waiting as a core reset ends.
  The overlap assertion of ``reset_core_tx`` watches the reset controller's
  outputs on the core clock, not the event bridge's view of them.
* ``hold_walk`` needs the engine probes of ``probes.vh``; on the self-test top it
  is not applied.
* A usb reset is checked only with a host that cuts no command; a host that
  loses a command and sends it again is not modelled.
* A core reset written by the host script itself (``REG 0002``) is not
  announced to the far end and the monitors, so it fails the run at once on
  header numbers out of step. Core resets are taken from ``far.txt`` only.
* The claim cases set their timing by line-rate bursts, spaced pairs and held
  walks. They show the collisions on the design without claims as resume and
  repeat records. No hook stalls a walk between its read of a next pointer and
  its look-up. ``claim_window_out`` reaches a committed claim that has left the
  window of the eight newest only through a removed predecessor whose next
  pointer still names the entry.
* The ingress link carries its first header about 80 us after reset, and the
  far end times its bursts from GO. The eight claim cases with spaced headers
  therefore wait 4,400 USB clocks before GO, which is then sent at about
  90.6 us. A later link-up would again send their first headers back to back.
  Each case checks one placement through its deep trace trigger. In
  ``claim_remove_pred`` and ``claim_remove_skip`` it is the first remove, and in
  ``claim_tail_link`` and ``claim_handler_write`` the repeat of header 2. Their
  second edits are placed only by the timing.
* The egress receiver checks a trigger event against its own header's
  completion only. Its place among the events of other headers is left to the
  checker. The end of the run waits for completions, not trigger events, so a
  trigger event still held at the end shows only as a difference of the
  checker's ``events`` class.
* The trace file holds decision and trigger records only, so a case shows a
  resume or a repeat by a deep trace trigger (``trace_arm`` in ``tb.txt``) that
  matches its record. A trigger that never fires leaves the capture empty and fails the
  trace class.
