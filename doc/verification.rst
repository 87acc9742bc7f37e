=============================================
Dispatch Matcher Prototype, Verification
=============================================

1. Design
=========

The matcher is verified against a bit-exact Python model (``model/``) that processes
headers and list edits one at a time in sequence order, following the rules of the
specification. The model's generator writes a case directory of stimulus, the
testbench runs the case and writes a run directory of what it saw, and the checker
replays the case through the model in the dispatch order that the run reports and
compares every event, counter, buffer offset, handler row, next pointer and trace
record. The checker therefore needs no expected-results file, and any legal
interleaving of host edits with headers is judged correctly.

The modules of the package are listed below.

.. list-table:: Model package
   :header-rows: 1

   * - Module
     - Contents
   * - ``model/formats.py``
     - field layouts, sizes, flag bits and register addresses
   * - ``model/crc.py``
     - CRC-32/MPEG-2 over 32-bit words and 16-bit half-words
   * - ``model/matcher.py``
     - the sequential matcher (``Matcher``), ``ModelError``, the decision record
   * - ``model/files.py``
     - readers and writers of the case and run files
   * - ``model/gen.py``
     - the stimulus generator, ``python3 -m model.gen``
   * - ``model/check.py``
     - the checker, ``python3 -m model.check``, and the perfect testbench
       ``run_reference``
   * - ``model/selftest.py``
     - the checker on a perfect run and on damaged copies of it
   * - ``model/bench.py``
     - the model's header rate on a case

2. Reference model
==================

2.1 Interface
-------------

A ``Matcher`` holds the 1M-word SRAM, the 512 handler rows, the counter and buffer
tables and the default binding register, all cleared at construction. Every header
and every edit takes the next sequence number, and every header also takes the next
header number, which the event carries in word 1. Edits produce no event. The
methods are listed below.

.. list-table:: Matcher methods
   :header-rows: 1

   * - Method
     - Effect
   * - ``sram_write(addr, data)``, ``sram_read(addr)``
     - host access to one 36-bit SRAM word
   * - ``reg_write(addr, data)``, ``reg_read(addr)``
     - ``DEFAULT_BINDING`` (``0x0010``, binding bits 35:9 in bits 26:0),
       ``COUNTER[i]`` (``0x1000`` + *i*), ``BUFFER[i]`` (``0x1200`` + *i*),
       ``TRIGGER`` (``0x1400``, reads back the armed bit only), ``THRESHOLD``
       (``0x1401``, reads 0) and the read-only handler words (``0x2000`` +
       4\ *h* + *k*); other addresses are stored and have no effect on matching
   * - ``header(words)``
     - processes one header (words 0 to 3 are read) and returns a result with
       ``event`` (8 words), ``queue``, ``decision`` and ``compared`` (entries
       compared), and ``events``, the completion as (queue, words) followed by
       the trigger event when the header fires the trigger
   * - ``core_reset()``
     - disarms the trigger and restarts sequence and header numbers, keeping the
       tables
   * - ``append(h, e, w0, w1, binding)``, ``rearm(h, e)``, ``remove(h, e)``,
       ``handler_write(h, row)``
     - applies one edit and returns its decision
   * - ``list_entries(h)``
     - entry numbers of handler *h*'s list from the head
   * - ``counters``, ``buffers``, ``handlers``, ``log``
     - the tables as lists of 512 values, and the decision log
   * - ``trigger``, ``firings``
     - the trigger state (armed, counter, queue, threshold), and the firings
       with their header, sequence number, counter, queue, entry and flags

A decision is the tuple (``seq``, ``kind``, ``handler``, ``entry``, ``flags``) of
section 5. ``Matcher(keep_log=False)`` keeps no log, which the checker uses on long
runs.

2.2 Host errors
---------------

The specification leaves the hardware result undefined for some host stimulus. The
model raises ``ModelError`` for it, and the checker reports the item at which it was
raised. The conditions are listed below.

.. list-table:: Stimulus rejected by the model
   :header-rows: 1

   * - Condition
     - Checked
   * - append or re-arm of an entry that is on any list
     - at the edit
   * - an entry reached twice from the list heads (a cyclic list, or two lists
       sharing an entry)
     - at an append or re-arm, and at a walk ended by its limit, after any host
       SRAM write to a word 1 or handler write
   * - a handler row whose tail is not the last entry of its list
     - as above
   * - an edit naming a handler above 511 or entry 0
     - at the edit

2.3 Rules decided in the model
------------------------------

The specification does not state the points below, and the model implements them as
given.

* A list is empty for linking when the row's tail is 0, so an append or re-arm
  then writes the head.
* The walk of a remove compares at most ``walk limit`` entries, as a header walk
  does, and a remove on a disabled handler still walks its list.
* An append writes word 1 with its next field cleared and its other bits as given.
  A re-arm clears only the next field.
* SRAM words that the case never writes read as 0, so an unwritten entry is invalid.
* Header word 0 bits 23:16 and word 1 bits 31:24 are ignored, and the event's
  reserved fields are 0.

3. Case directory
=================

A case is a directory holding ``headers.hex``, ``host.txt`` and ``far.txt``, and a
``README.txt`` for committed cases. Every file is plain text with one record per
line, hex values without a prefix and fields separated by spaces. Lines that start
with ``#`` are comments and name the generator command that wrote the file.

3.1 Headers
-----------

``headers.hex`` holds one header per line as 16 words of 8 hex digits, word 0 first.
Header *n* is the *n*-th line that is not a comment, counted from 0, and headers are
sent in that order.

3.2 Host script
---------------

``host.txt`` is run in order by the USB host model. Edits (``HWR``, ``APP``, ``ARM``
and ``REM``) are numbered in file order from 0. The commands are listed below, with
the field widths in hex digits.

.. list-table:: Host script commands
   :header-rows: 1

   * - Command
     - Fields
     - Meaning
   * - ``REG``
     - address (4), data (8)
     - register write
   * - ``SRAM``
     - address (5), data (9)
     - SRAM word write
   * - ``HWR``
     - handler (3), row (18)
     - handler write edit
   * - ``APP``
     - handler (3), entry (5), word 0 (9), word 1 (9), binding (9)
     - append edit
   * - ``ARM``
     - handler (3), entry (5)
     - re-arm edit
   * - ``REM``
     - handler (3), entry (5)
     - remove edit
   * - ``AFTER``
     - header (8)
     - wait until the egress receiver has received the event of that header
   * - ``WAIT``
     - usb clocks (8)
     - idle
   * - ``GO``
     - none
     - release the header generator once every earlier line has been taken
       (the host sends ``SYNC`` and waits for its response)
   * - ``SYNC``
     - none
     - send ``SYNC`` and wait for its response
   * - ``RELEASE``
     - header (8)
     - let the generator send that header, which it holds until then together
       with every later header

Register and SRAM writes are not sequenced. The checker applies them in host order
relative to the edits: every such line is applied before the first edit that
follows it in the file, and every line ahead of ``GO`` is applied before header 0.
``TRIGGER`` and ``THRESHOLD`` writes after ``GO`` are the exception. The checker
keeps every placement between the header of the last ``AFTER`` line and the next
edit that the run allows (testbench datasheet, section 4.3). The generator writes
other register and SRAM writes only ahead of ``GO``, where they cannot race a
header, and the directed trigger cases follow a counter write after ``GO`` with
an edit in a gap of the traffic.

The answer to ``SYNC`` means that every earlier edit has been taken by the
parser and so holds its sequence number (interface, section 1). The checker
therefore requires every edit ahead of the last ``SYNC`` or ``GO`` before a
``RELEASE`` line to be sequenced ahead of that line's header. A ``RELEASE`` line
must name a header of the case.

3.3 Far-end settings
--------------------

``far.txt`` sets up the header generator and the egress receiver, one key and its
decimal values per line. Times are in ns from ``GO``. The keys are listed below. The
last three are additions to the first list of keys, needed by the error, R7 and R1
to R3 cases.

.. list-table:: Far-end settings
   :header-rows: 1

   * - Key
     - Values
     - Meaning
   * - ``ppm``
     - offset
     - rx clock offset against the local reference, in ppm
   * - ``credit_delay``
     - ns
     - delay before a consumed event's queue credit is returned
   * - ``stall``
     - queue, start, length
     - withhold that queue's credits during the window
   * - ``crc_error``
     - header
     - corrupt the CRC of the first send of that header
   * - ``clock_stop``
     - start, length
     - stop the ingress clock
   * - ``reset``
     - domain, time
     - reset that domain alone from the host (``rx``, ``tx``, ``sram``, ``usb`` or
       ``core``)
   * - ``burst``
     - count, period
     - send bursts of that many headers at line rate, burst *k* released at
       ``GO`` plus *k* periods, so the period runs from burst start to burst
       start and a burst stretched by header credits does not lower the average
   * - ``rate``
     - headers/s
     - average offered rate, 0 for line rate
   * - ``seq_gap``
     - header
     - leave out the first send of that header, so that the next header arrives
       with a sequence gap
   * - ``clock_stop_frame``
     - ``credit``, start, word, length
     - stop the ingress clock for that length after that word of the first queue
       credit frame that starts at or after the start time
   * - ``hold_walk``
     - header, core clocks
     - hold the walk of that header for that many core clocks between its handler
       read and its first SRAM read

``hold_walk`` needs a testbench hook on the engine dispatch, which is not a port of
the design. A key that the checker does not know makes the case unparsable.

3.4 Pass conditions
-------------------

An optional ``expect.txt`` gives conditions on the testbench's ``stats.txt`` that
the checker enforces on top of the compared classes. A ``window`` line names two
event counts at the far end, and the testbench takes the steady-window figures of
``stats.txt`` (``window_*``) between the arrivals of those two events. Every other
line is a statistic, ``>=`` or ``<=``, and a number or the name of another
statistic (``reg_retries >= retries``). For example, ``hot_short`` carries the
lines below.

.. code-block:: text

   window 50 190
   window_rate_per_s >= 3500000

A condition that is not met, and a statistic that ``stats.txt`` does not hold,
fails the class named after the statistic. A line that does not parse is an error
(exit code 2).

``tests/misses.txt`` lists the conditions that are known not to be met yet, one
line each with the case, the class and the reason. ``run.sh`` prints a case whose
only failed classes are listed there as ``MISS`` with each reason, counts it apart
from passes and failures, and does not fail on it. A failed class that is not
listed fails the case as before. Full-length runs ignore the list.

4. Run directory
================

The testbench writes its run directory with the files below. ``trace.txt`` and
``stats.txt`` are optional, the others are required.

.. list-table:: Run files
   :header-rows: 1

   * - File
     - Line
     - Contents
   * - ``order.txt``
     - ``<seq8> H <header8>`` or ``<seq8> E <edit8>``
     - the parser's dispatch order, one line per sequence number
   * - ``events.txt``
     - ``<queue1> <w0> ... <w7>``
     - every event received by the egress receiver, in receive order
   * - ``final.txt``
     - ``CNT <counter3> <value8>``, ``BUF <buffer3> <value8>``,
       ``HDL <handler3> <row18>``, ``NEXT <entry5> <next5>``, ``TRG <value8>``
     - all 512 counters, buffers and handler rows, the next pointer of every
       entry that the host script writes, links or names (other entries may be
       given as well), and ``TRIGGER`` read at the end, exactly once
   * - ``trace.txt``
     - ``<seq8> <kind1> <handler4> <entry5> <flags2>``, and
       ``T <header4> <counter3> <queue1> <entry5> <flags2>``
     - decision records read back over the host bridge, and trigger records
       (type 5) in their places among them
   * - ``stats.txt``
     - key and value
     - rates and occupancies, compared only against the conditions of
       ``expect.txt``

5. Decision log
===============

The model writes one decision record for every header and edit, in the format of
``trace.txt``, so trace read back over the bridge compares with it line by line. The
fields are listed below.

.. list-table:: Decision record
   :header-rows: 1

   * - Field
     - Header
     - Edit
   * - ``seq``
     - sequence number
     - sequence number
   * - ``kind``
     - 0
     - 1 append, 2 re-arm, 3 remove, 4 handler write
   * - ``handler``
     - handler index of the header (up to ``ffff``)
     - handler of the edit
   * - ``entry``
     - hit entry, 0 for a no-match
     - edited entry, 0 for a handler write and for a remove that found nothing
   * - ``flags``
     - event status flags (bit 0 hit, 1 unlinked, 2 limit, 3 disabled, 4 range)
     - bit 0 set when the edit took effect (always for append, re-arm and handler
       write)

Flag bits 7:5 are left to the hardware for timing information, such as a resumed or
repeated walk. The model writes them as 0 and the checker ignores them.

6. Checker
==========

``python3 -m model.check <case_dir> <run_dir>`` replays the case in the order of
``order.txt`` and compares the classes below. A failing class prints up to 20 of its
differences. The last line gives the totals as ``N passed, M failed``.

.. list-table:: Compared classes
   :header-rows: 1

   * - Class
     - Passes when
   * - ``order``
     - sequence numbers run from 0 without a gap, headers appear once each in
       header order, edits once each in edit order, every edit comes after the
       header that its ``AFTER`` lines wait for and before the header of every
       ``RELEASE`` line behind its ``SYNC`` (section 3.2), and every header and
       edit of the case is dispatched
   * - ``model``
     - (reported only on failure) the model accepts every item in that order
   * - ``events``
     - on every queue the received events equal the model's events of that queue in
       sequence order, all 8 words, and no event is missing or extra
   * - ``counters``, ``buffers``, ``handlers``
     - all 512 values equal the model's
   * - ``next``
     - every required next pointer is given and every given one equals the model's
   * - ``trigger``
     - every received trigger event and every header without one agrees with
       some legal placement of the host's ``TRIGGER`` and ``THRESHOLD`` writes,
       and ``TRG`` equals the armed bit of a remaining placement
   * - ``trace``
     - (when ``trace.txt`` exists) every record equals the decision of its
       sequence number, flag bits 7:5 aside, every trigger record equals the
       model's firing of its header, every firing inside the capture has one,
       and the file holds at least one record
   * - *statistic*
     - (one class per line of ``expect.txt``) the value in ``stats.txt`` meets the
       condition

An edit that precedes ``GO`` but is dispatched after a header is reported as a note
and does not fail. The exit codes are listed below.

.. list-table:: Checker exit codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - every class was compared and matched
   * - 1
     - at least one class differs, or the model rejected the dispatch order
       (classes that could not be compared then count as failed)
   * - 2
     - a file is missing or a line does not parse, the case asks for a reset that
       the model does not cover (``usb`` or ``core``), or the checker itself failed

A reset of the rx, tx or sram domain alone leaves every result of the sequential
model unchanged, because the sram crossings are drained before the reset is taken
and the event bridge keeps every event through a tx reset, so the checker replays
such a case unchanged. The model has no core or usb reset
(header numbers and credit epochs restart at a core reset).

7. Perfect testbench and self-test
==================================

``run_reference(case_dir, run_dir, lag=0, seed=None, trace=True)`` in
``model/check.py`` writes the run files of a testbench that equals the model. Edits
ahead of ``GO`` come before header 0. An edit after ``GO`` is placed ``lag``
headers after the header that its ``AFTER`` lines wait for, or a random number up to
``lag`` when a seed is given, never ahead of the edit before it and never behind
the header of a ``RELEASE`` line that follows its ``SYNC``. With a seed the
events of different queues are also interleaved at random, keeping the order within
each queue.

``python3 -m model.selftest <case_dir> <work_dir>`` runs the checker on such a run and
on seven damaged copies of it, and fails unless each gives the expected exit code.
The results on ``tests/cases/smoke`` are listed below. The same run was made on the
``r2_tail``, ``r3_reuse`` and ``hot_short`` cases with the same results.

.. list-table:: Checker self-test on the smoke case
   :header-rows: 1

   * - Run directory
     - Exit code
     - Report
   * - perfect
     - 0
     - 7 passed, 0 failed
   * - bit 5 of event word 3 flipped
     - 1
     - ``queue 1 event 0 (header 0): w3 expected 00000001 received 00000021``
   * - two events of one queue swapped
     - 1
     - events class fails
   * - a counter off by one
     - 1
     - counters class fails
   * - bit 0 of a next pointer flipped
     - 1
     - next class fails
   * - the unlinked flag of a header's trace record flipped
     - 1
     - trace class fails
   * - the last edit moved ahead of every header
     - 1
     - order class fails
   * - ``final.txt`` removed
     - 2
     - ``error: ... final.txt: missing``

``tests/cases/regenerate.sh --check`` regenerates every committed case under
``build/model/regen`` and fails on any difference outside comment lines. It was seen
to fail on a copy of ``smoke/host.txt`` with one added line.

8. Generator
============

8.1 Operation
-------------

``python3 -m model.gen <scenario> <out_dir> [options]`` writes a case directory and
prints its header rate and a summary. The generator runs the model as it writes, in
the earliest legal order (every edit right after the header that it waits for), to
know which entry each header hits and which entries to re-arm. The summary and the
README give the results in that order.

Match bits 23:12 of an entry name it within its list, and entries ignore only bits
11:0, so a header names exactly one entry of a list wherever that entry sits. The
result of a header therefore depends only on whether its entry is on the list, not
on the lag with which the testbench applies the re-arms. Two rules keep every run of
a case a legal stimulus:

* A re-arm waits (``AFTER``) for the header that unlinked the entry, or for the next
  header whose event goes to a queue that is never stalled, so the host does not
  wait out a credit stall.
* In the uniform scenarios an entry is named again only ``--cooldown`` headers after
  its re-arm (4,096 by default, 32 in the short CI cases). A tx reset stops every
  event for the drain, 16 core clocks of reset and 4,096 tx clocks of training, so
  the ``reset`` scenario with ``--domain tx`` raises the cool-down to 32 plus the
  headers offered in that outage, with the drain taken as 16 event frames of 20 tx
  clocks: (320 + 4,096) x 6.67 ns + 320 ns = 29.8 us, 105 headers at 3.5 M/s, a
  cool-down of 137. In the hot scenario every
  pool header consumes the first live pool entry, and pops from the head with
  re-arms at the tail keep one fixed order, so any re-arm lag below the pool size
  (1,024 by default) gives the same hits.

A testbench whose re-arm lag exceeds these bounds makes a re-arm of an entry that is
still on its list, which the checker reports as a model failure.

8.2 Scenarios
-------------

The rate scenarios of the specification, section 10, and the trigger scenario
are listed below. Each defaults to 100,000 headers, and ``run.sh full`` runs them
with 1,000,000, the trigger scenario only when ``TB_FULL_SCENARIOS`` names it.

.. list-table:: Rate scenarios
   :header-rows: 1

   * - Scenario
     - Traffic
     - Far end
   * - ``uniform``
     - 512 handlers chosen uniformly, lists of 4 to 28 entries, 25% use-once entries
       re-armed after their event, 5% of headers naming no entry, 10% of handlers with
       a walk limit below their list length, 2% disabled handlers, 1% out-of-range
       indices, 8.25 entries compared per header
     - 3.6 M headers/s offered
   * - ``hot``
     - every header on handler 0, whose list holds 7 persistent entries ahead of
       1,024 use-once entries that every header matches, each re-armed after its
       event, 8 entries compared per header
     - 3.6 M headers/s offered
   * - ``burst``
     - as ``uniform``
     - bursts of 883 headers at line rate, one every 252.3 us from burst start to
       burst start, 3.5 M/s on average
   * - ``fullqueue``
     - as ``uniform``
     - 3.6 M headers/s offered, credits of queues 0 and 1 withheld together for
       2.0 ms every 20 ms from 1 ms on
   * - ``trigger``
     - as ``uniform``, with the host arming the trigger after each firing on the
       busiest counter of the last 4,096 headers, about ``--trigger-distance``
       headers ahead, and moving or disarming one arm in eight each
     - 3.6 M headers/s offered

The options are listed below. Directed scenarios ignore the list options.

.. list-table:: Generator options
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--headers``
     - per scenario
     - headers in the case
   * - ``--seed``
     - 1
     - random seed
   * - ``--handlers``
     - 512 (hot: 64)
     - handlers with lists (hot: background handlers)
   * - ``--list-min``, ``--list-max``
     - 4, 28
     - list length range
   * - ``--use-once``
     - 0.25
     - share of use-once entries in lists without a short limit
   * - ``--no-match``
     - 0.05
     - share of headers naming no entry
   * - ``--limit-handlers``
     - 0.1
     - share of handlers whose walk limit is below their list length
   * - ``--disabled``
     - 0.02
     - share of handlers with enable clear
   * - ``--out-of-range``
     - 0.01
     - share of headers with a handler index of 512 or above
   * - ``--cooldown``
     - 4096
     - headers between a re-arm and the next header naming that entry
   * - ``--rate``
     - 3600000 (``burst``, ``reset`` and directed: 3500000)
     - offered rate, headers/s (the average for ``burst``)
   * - ``--credit-delay``
     - 1000
     - ns
   * - ``--front``, ``--pool``
     - 7, 1024
     - hot list persistent entries and use-once pool
   * - ``--hot-share``, ``--hot-persistent``
     - 1.0, 0.0
     - share of headers on the hot handler, and of those naming a persistent entry
   * - ``--burst-size``
     - 883
     - headers per burst
   * - ``--stall-queues``, ``--stall-length``, ``--stall-period``, ``--stall-start``
     - 2, 2000000, 20000000, 1000000
     - full-queue stall, times in ns
   * - ``--ppm``
     - 200
     - clock offset of the ``ppm`` scenario
   * - ``--trigger-distance``
     - 300
     - headers of traffic from an arm to its expected firing
   * - ``--domain``, ``--reset-at``
     - ``tx``, half the traffic time
     - domain and time of the ``reset`` scenario
   * - ``--window``, ``--expect``
     - none
     - ``expect.txt`` lines: the steady window and a condition (repeatable)

8.3 CI cases
------------

The committed cases under ``tests/cases/`` are made by ``tests/cases/regenerate.sh``
and listed below. Each directory's ``README.txt`` states what it exercises and the
expected property.

.. list-table:: CI cases
   :header-rows: 1

   * - Case
     - Scenario
     - Headers
     - Exercises
   * - ``smoke``
     - ``smoke``
     - 12
     - ignore mask, use-once and re-arm, disabled, out-of-range, walk limit, valid
       clear, remove, counter wrap
   * - ``uniform_short``
     - ``uniform``
     - 200
     - 16 handlers of uniform traffic with re-arms at 3.6 M/s offered, at least
       3.5 M events/s between events 50 and 190
   * - ``hot_short``
     - ``hot``
     - 200
     - hot handler with a 64-entry use-once pool and re-arms at 3.6 M/s offered,
       at least 3.5 M events/s and at most 0.1 dropped early reads and 0.1
       dropped reads ahead per header between events 50 and 190
   * - ``burst_pacing``
     - ``burst``
     - 2,048
     - two line-rate bursts of 1,024 headers, more than the 883 that the bridge
       absorbs, so header credits push back (``bridge_max_headers`` at least 512)
       and no header is lost
   * - ``r1_two``, ``r1_eight``
     - ``r1``
     - 2, 8
     - headers on one use-once list all matching its first entry, walks held past
       the first commit
   * - ``r2_tail``, ``r2_only``
     - ``r2_tail``, ``r2_only``
     - 4, 4
     - unlink of the tail and of the only entry, refill, matching header
   * - ``r3_limit``
     - ``r3_limit``
     - 9
     - walk-limit results after unlinks ahead of the hit, resumed count
   * - ``r3_reuse``
     - ``r3_reuse``
     - 25
     - remove then append of one entry number to another list around long walks
   * - ``r7_credits``
     - ``r7_credits``
     - 2,400
     - queue full, pool and bridge full, clock stop in a credit frame
   * - ``errors``
     - ``errors``
     - 150
     - CRC errors and sequence gaps with resend
   * - ``ppm``, ``ppm_minus``
     - ``ppm``
     - 200, 200
     - ingress clock offset of +200 and -200 ppm
   * - ``reset_tx``, ``reset_sram``
     - ``reset``
     - 300, 300
     - a tx or sram reset alone in mid-traffic, the tx case with the cool-down of
       section 8.1

``r7_credits`` is larger than the other cases because filling 64 far-end credits,
the 1,024-event pool and the 512-header bridge takes about 1,700 headers. The R2
and R3 cases space their headers by 20 us or 1 us so that each edit lands where the
README describes it. A run with another order still checks correctly, but then
exercises less.

9. Model speed
==============

The figures below were measured on the development machine (Python 3.11, one core)
with 1,000,000 headers per scenario, seed 11, with the generator before the
offered rate of 3.6 M/s, the bursts of 883 and the hot handler that takes every
header. The model rate is that of
``python3 -m model.bench`` with the headers parsed ahead. The checker figure covers
parsing, replay and comparison without a trace, on a run written by
``run_reference``.

.. list-table:: Generator, model and checker rates at 1,000,000 headers
   :header-rows: 1

   * - Scenario
     - Edits
     - Generator
     - Model
     - Checker
     - Checker memory
   * - ``uniform``
     - 139,325
     - 25,200 headers/s
     - 83,100 headers/s
     - 40 s
     - 670 MB
   * - ``hot``
     - 630,209
     - 23,700 headers/s
     - 63,300 headers/s
     - 56 s
     - 1.07 GB
   * - ``burst``
     - 139,325
     - 28,900 headers/s
     - 76,500 headers/s
     - 41 s
     - 670 MB
   * - ``fullqueue``
     - 139,371
     - 28,800 headers/s
     - 70,000 headers/s
     - 48 s
     - 670 MB

The cases ``uniform``, ``hot`` and ``fullqueue`` were also checked on runs
written by ``run_reference`` with a random edit lag of up to 500 headers and random
interleaving of queues, and passed.

A case of 1,000,000 headers takes 144 MB for ``headers.hex`` and is written under
``build/``, never committed.

10. Limits
==========

The points below are not covered by the model, the generator or the checker.

* Timing is not modelled. The rate, the resume share, SRAM words per header and the
  occupancies come from the testbench's ``stats.txt``, which the checker compares
  only with the conditions of ``expect.txt``.
* A core or usb reset is refused by the checker, because the specification's reset
  table is not yet written and a core reset restarts header numbers.
* Host register and SRAM writes after ``GO`` other than ``TRIGGER`` and
  ``THRESHOLD`` have no defined order against headers, and the checker's
  placement of them (section 3.2) is a convention. The generator writes them
  only in the directed trigger cases, each followed by an edit in a gap of the
  traffic.
* Times in ``far.txt`` are chosen from the offered rate. Whether the R7 clock stop
  falls while the bridge is full, and whether a reset falls in mid-traffic, depends
  on the testbench's timing and is not checked.
* The trace masking of flag bits 7:5 assumes that the hardware uses only those bits
  for timing information.
