==============================================
Dispatch Matcher Prototype, Clocks and Resets
==============================================

1. Clocks
=========

The matcher runs on seven clocks from three board inputs. The 25 MHz reference
oscillator feeds two PLLs. PLL A makes the 300 MHz transmit edge clock and the
50 MHz core clock from one 600 MHz VCO, so these two are related, and PLL B
makes the 125 MHz SRAM clock and a copy lagging by 4.75 ns (19 eighths of the
500 MHz VCO period), which leaves through the ODDRX1F of the SRAM clock pin.
The ingress link brings its own 300 MHz clock, and the USB FIFO drives the
60 MHz host clock, which PLL C passes on in zero-delay feedback. The rx and tx
clocks are divided by two from their edge clocks in CLKDIVF, so each is
phase-locked to its edge clock. Every other pair
of clocks is treated as unrelated, including core and tx, whose crossings do
not rely on the common VCO.

The clocks are listed below with the network that carries each one in the
routed design (``runs/pnr_first.md``, ``runs/pnr_bbf8714.md``).

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Buffer and network
     - Loads
   * - ``clk_rx_edge``
     - 300 MHz
     - 3.33 ns
     - ``rx_clk_p`` on PCLKT7_0 (F2), ECLKSYNCB of bank 7
     - bank 7 edge clock ECLK0
     - eight IDDRX2F, the rx CLKDIVF
   * - ``clk_rx``
     - 150 MHz
     - 6.67 ns
     - CLKDIVF of ``clk_rx_edge`` (divide by 2)
     - primary clock through a DCCA
     - deskew, deframer, CRC, bridge write port
   * - ``clk_tx_edge``
     - 300 MHz
     - 3.33 ns
     - PLL A CLKOP (lower right PLL, X124/Y94), ECLKSYNCB of bank 2
     - bank 2 edge clock ECLK0
     - five ODDRX2F, the tx CLKDIVF
   * - ``clk_tx``
     - 150 MHz
     - 6.67 ns
     - CLKDIVF of ``clk_tx_edge`` (divide by 2)
     - primary clock through a DCCA
     - framer, CRC, event bridge read port
   * - ``clk_sram``
     - 125 MHz
     - 8.00 ns
     - PLL B CLKOP (upper right PLL, X125/Y4)
     - primary clock through a DCCA
     - controller, arbiter, pin registers, sram ends of the FIFOs
   * - ``clk_sram_shifted``
     - 125 MHz
     - 8.00 ns
     - PLL B CLKOS, 4.75 ns after ``clk_sram``
     - primary clock to the ODDRX1F of the ``sram_clk`` pin
     - the SRAM clock pin only
   * - ``clk_usb``
     - 60 MHz
     - 16.67 ns
     - PLL C CLKOP (lower left PLL, X2/Y94) from ``usb_clk`` on LLC_GPLL0T_IN (P3)
     - primary clock through a DCCA, which also drives the PLL C feedback
     - USB pin logic, usb ends of the host FIFOs
   * - ``clk_core``
     - 50 MHz
     - 20.00 ns
     - PLL A CLKOS
     - primary clock through a DCCA
     - parser, engines, sequencer, binding, event queues, host registers
       and trace, core ends of every crossing

PLL B takes the reference through general routing, because its dedicated inputs
lie in banks taken by other interfaces (pin plan, section 4.1). Its phase
against PLL A is therefore unknown, and no path relies on it. The frequencies
reach nextpnr as FREQUENCY statements on the three board clocks and as
constraints on the two CLKDIVF outputs (``fpga/clocks.py``). nextpnr derives
the PLL outputs itself.

PLL C multiplies ``usb_clk`` to a 600 MHz VCO and divides it back to 60 MHz.
Its feedback input takes the clock after the DCCA, so the feedback runs over
the primary clock network to the PLL tile and the PLL aligns the clock at the
I/O-cell flops with ``usb_clk`` at its input, apart from the skew between the
two branches of the network. Without the DCCA in the wrapper, nextpnr feeds
CLKFB from CLKOP over a short fabric route and the delay of the clock tree
stays in the clock. The usb domain is unrelated to every other clock.

Clock dividers and clock gates of the ASIC view become clock enables of the
core clock on the FPGA, so they add no clock. The edge clocks reach only the
I/O gearboxes and have no fabric register.

2. Resets
=========

2.1 Domain resets
-----------------

Each clock domain has one reset, active high, which rises and falls on edges
of its own clock. The reset controller ``u_clock_reset``
(``rtl/top/clock_reset.v``) runs on the core clock and drives every domain
reset from four causes: power-on, a host request, for the rx domain the clock
watchdog, and for the usb domain the lock of PLL C. Each domain reset leaves a
``reset_gate``, whose request input passes two synchronizer flops and one more
stage of the domain's clock, so the reset follows its request by three edges in
either direction. The gate's asynchronous set is used for power-on alone
(``reset_n`` low or PLL A or PLL B out of lock), which resets every domain at
once. A lost rx clock is a request like a host request, because the watchdog
can call the clock lost just as it comes back, and nothing in the rx domain
needs clearing while it is stopped. The core side drops ``rx_trained`` and
``resend_request`` itself while the clock is lost. PLL C out of lock holds the
usb domain alone in reset, because the FT232H can stop ``usb_clk``. The lock
loss is decided once on the core clock and sets the usb hold of section 2.2
like a host request, restarting its count until lock has been back for 16 core
clocks. The PLL output can run on after its input stops, and a short loss that
one crossing end saw and another missed would cut a response, so neither the
raw lock nor an asynchronous set reaches the usb domain. The resets are listed
below.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Clears
   * - ``rst_core``
     - ``clk_core``
     - power-on, ``RESET`` bit 4
     - the core domain (specification, section 9)
   * - ``rst_tx``
     - ``clk_tx``
     - power-on, ``RESET`` bit 1 once the event port is closed
     - framer, PHY, event link sequence number
   * - ``rst_sram``
     - ``clk_sram``
     - power-on, ``RESET`` bit 2 after the sram drain
     - controller, arbiter, write queue, sram FIFO ends
   * - ``rst_rx``
     - ``clk_rx``
     - power-on, ``RESET`` bit 0, lost rx clock
     - PHY, training, deframer, partly written header
   * - ``rst_usb``
     - ``clk_usb``
     - power-on, ``RESET`` bit 3, PLL C out of lock
     - USB pin logic, usb FIFO ends, a partly received command
   * - ``rst_registers``
     - ``clk_core``, asynchronous assertion
     - power-on only
     - host bridge registers, epochs, trace state, reset controller
   * - tx divider reset
     - ``clk_core``, asynchronous assertion
     - power-on only
     - the tx CLKDIVF, so ``clk_tx`` starts after the PLL has locked

Resets derived inside a domain take the domain reset as a request on the same
clock through a ``reset_gate`` of their own: ``u_ingress.link_release``
(``rst_rx`` or ``link_hold``), ``u_egress.phy.lane_reset_sync`` and
``u_egress.bridge.link_restart_sync``. The power-on level leaves the
controller as ``rst_power`` for these gates and for the crossing ends of
section 2.4.

A reset taken on a clock edge still clears its flops through their reset pins,
and the path from the pin on through the cleared flop is not timed. Every
register that a domain reset keeps therefore takes that reset, and the derived
resets that clear its sources, as a data term in its load: the ingress bridge
pointers and count, the credit capture, the epoch and the link counters
(``rst_rx`` and ``link_rst``), the event bridge's send and acknowledgement
registers (``rst_tx`` and ``link_restart``), and the register block's settings
and counters and the trigger settings (``rst_core``).

What each domain reset alone keeps is given in the specification, section 9,
and in the unit documents. Table contents in block RAM are never cleared.

2.2 Host requests and drains
----------------------------

A write of 1 to a bit of the ``RESET`` register gives a one-clock request to the
controller, which holds a per-domain pending flag until the reset is taken. A
domain is then held for 17 core clocks (340 ns), and its reset rises and falls
three clocks of its own after the hold does. This is at least 16 clocks of
every domain, because the core clock is the slowest.

The sram reset is taken only after a drain, so that no accepted SRAM write or
answered read is lost, and the tx reset only after its event port is closed:

* sram: ``sram_drain`` holds every request port of the controller not-ready.
  The controller raises ``idle`` once its FIFOs, head registers, write queue,
  pins and fanout have been empty for four core clocks, and the reset is then
  asserted. ``sram_drain`` falls as the reset ends.
* tx: ``tx_drain`` closes the event port between the event-queue engine and the
  event bridge, and the reset is asserted in the next core clock. The bridge
  keeps every event through the reset, so it waits for no acknowledgement.
  ``tx_drain`` falls as the reset ends.

The core and tx resets are never held together after power-on, so the event
bridge, which clears only when both are in reset, keeps its events and its
event numbers. The egress link sees ``rst_tx`` on two core flops
(``u_egress.tx_reset_at_core``) and the controller on three
(``u_clock_reset.u_tx_reset_seen``). A core hold starts only with the
controller's view low and no tx hold. In the worst resolution both views fall
on the same edge, and ``rst_core`` then rises five core edges later: one to
register the quiet flag, one for the hold and three in the core reset's gate.
A tx hold starts only with ``rst_core`` itself low, and the tx gate and the
egress link's two flops put at least three core edges between that and the
link's view of ``rst_tx``.

The rx, usb and core resets need no drain. Note that a usb reset cuts the path
that carried its own request, and the host sequence of the interface document,
section 5.2, covers it.

2.3 Rx clock watchdog
---------------------

The watchdog (``u_ingress.watchdog``) runs on the core clock and watches a
heartbeat that toggles every 8 rx clocks, an edge every 53 ns. After 50 core
clocks (1.0 us) without an edge it raises ``rx_clock_lost`` and ``link_hold``,
which request ``rst_rx`` and the PHY, training and deframer reset. The rx
domain takes them on the first edges of the returning clock, at least 16
heartbeat edges before the watchdog restarts the edge clock. ``link_hold`` is
also raised after every rx reset, with the clock running. The header
bridge's committed write pointer, the accepted-header count and the queue
credit counts are kept.

The clock counts as back after 16 heartbeat edges with no gap of 16 core
clocks. The watchdog then restarts the edge clock and its divider in a fixed
order of core clocks, and it runs the same order after every rx reset.

.. list-table:: Rx clock start-up order
   :header-rows: 1

   * - Core clock
     - Action
   * - 0
     - divider reset (CLKDIVF RST) and gearbox reset (IDDRX2F RST) asserted
   * - 2
     - edge clock stopped (ECLKSYNCB STOP)
   * - 8
     - divider and gearbox resets released, edge clock still stopped
   * - 12
     - edge clock restarted, so ``clk_rx`` and every gearbox start in step
   * - 15
     - ``link_hold`` released, the link retrains after two rx clocks

2.4 Resets of a crossing
------------------------

Every crossing end is cleared on edges of its own clock, in a fixed order, by
``fifo_reset_bridge``. Its read end runs the states below on the read clock.
Two synchronizers bring it the request, which is the write-side and read-side
request levels, each on its own two flops, and the acknowledge, which is the
write end's reset on two flops. The write end holds its reset and its port
not-ready while it sees the read end's mask through two flops of the write
clock. ``rst_power`` sets both ends at once, to clear and to reset.

.. list-table:: Read end states of a crossing
   :header-rows: 1

   * - State
     - ``rd_mask``
     - ``rd_logic_rst``
     - Leaves for
   * - run
     - 0
     - 0
     - mask, on a request with the acknowledge low
   * - mask
     - 1
     - 0
     - clear, on the acknowledge
   * - clear
     - 1
     - 1
     - run, with the request low and the acknowledge high

``rd_active`` is high in run with the acknowledge low, and ``wr_active`` with
the write end out of reset. In mask the FIFO's ``rd_valid`` and ``rd_count``
read 0 and no word is taken, so the read pointer stands still while the write
end may still sample it. The write end clears only once the read end is
masked, and the read end clears its pointers and synchronizers only once it
has seen the write end in reset, so no running end ever samples a pointer jump.
A round takes about two clocks of each end to mask, two more of each to clear
and, after the request falls, two of each to run again. A writer whose own
domain reset comes first just stops writing, and its end runs on until the read
end masks.

Every ``async_fifo`` contains one and exports ``rd_mask`` and ``wr_logic_rst``.
The host decoder sees the command crossing's ``rd_mask`` and the response
crossing's ``wr_logic_rst``, the USB framer the command crossing's
``wr_logic_rst`` and the response crossing's ``rd_mask``. The usb side of both
host crossings asks with ``rst_usb`` or the controller's usb hold
(``usb_held``), so the core end masks within a few core clocks of a lock loss
even when ``clk_usb`` has stopped. The ingress
bridge, the egress bridge and the egress status crossing use the bridge
directly. The ingress bridge asks only with ``rst_core``, and a core reset
without an rx clock leaves its core end masked until the rx clock is back. The
egress bridge asks only when both domains are in reset at once, as the egress
link document, section 8, describes.

3. Clock-domain crossings
=========================

3.1 Kinds and bound
-------------------

Every crossing is one of the kinds below. A bus never crosses on independent
bit synchronizers unless at most one bit changes between samples or the value
is static while it is sampled.

.. list-table:: Crossing kinds
   :header-rows: 1

   * - Kind
     - Block
     - Rule
   * - async FIFO with Gray pointers
     - ``async_fifo``
     - pointers cross in Gray code on two flops each way, data stays in block
       RAM and is read only after its write pointer has crossed
   * - Gray-coded counter
     - ``gray_count_sync``
     - a cumulative count that moves by at most one per source clock, on two
       flops per bit
   * - toggle handshake
     - ``sync_pulse``, ``egress_status_crossing``, ``ingress_epoch``
     - a toggle on two flops each way, data held in source registers from
       the toggle until the acknowledge returns
   * - two-flop synchronizer
     - ``sync_bit``
     - a quasi-static level, or bits that change one at a time
   * - reset
     - ``reset_gate``, ``fifo_reset_bridge``
     - a request level on two flops of the destination clock, then taken on
       its edges; asynchronous set only from power-on

The routed delay of every crossing path must stay within one period of the
faster of its two clocks: 6.67 ns for core with rx or tx and for rx with tx,
8.00 ns for core with sram, and 16.67 ns for core with usb. The bound keeps a Gray word, a held bus
and its toggle within one destination clock of each other, so a sample that
sees the toggle also sees settled data.

3.2 Crossing list
-----------------

Every crossing of the design is listed below. The core clock takes part in
every one but X31 and X32, which carry the far end's event acknowledgement from
the rx clock to the tx clock. The list was
gathered from the unit documents and checked against the synthesized netlist,
in which ``scripts/check_crossings.py --netlist --list`` traces every
register, block RAM and gearbox input back through the logic to the registers
that drive it (section 4). Instance paths are those of ``dm_top``.

.. list-table:: Crossings
   :header-rows: 1

   * - No.
     - Crossing
     - From, to
     - Kind
     - Instance
   * - X1
     - header bridge write pointer, 10 bits
     - rx, core
     - Gray pointer
     - ``u_ingress.bridge.wr_to_core``
   * - X2
     - header bridge read pointer, 10 bits
     - core, rx
     - Gray pointer
     - ``u_ingress.bridge.rd_to_rx``
   * - X3
     - header rows
     - rx, core
     - block RAM behind X1
     - ``u_ingress.bridge.banks[0..1].ram``
   * - X4
     - none, ``expected_seq`` counts the rx end's own commits
     - rx
     - no crossing (section 3.3)
     - ``u_ingress.bridge``
   * - X5
     - header bridge core reset request, mask and acknowledge
     - rx, core, both ways
     - reset, two-flop synchronizer
     - ``u_ingress.bridge.joint_reset``
   * - X6
     - queue credit frame, 256 count bits and 8 epoch bits
     - rx, core
     - toggle handshake, data held
     - ``u_ingress.credit``, ``u_ingress.credit.handshake``
   * - X7
     - CRC, frame, sequence and retrain error counts, 16 bits each
     - rx, core
     - Gray-coded counter
     - ``u_ingress.crc_count``, ``frame_count``, ``sequence_count``,
       ``retrain_count``
   * - X8
     - ``rx_trained``, ``resend_request``
     - rx, core
     - two-flop synchronizer
     - ``u_ingress.status_to_core``
   * - X9
     - link epoch, 8 bits
     - core, rx
     - toggle handshake, data held
     - ``u_ingress.epoch_to_rx``, ``u_ingress.epoch_to_rx.handshake``
   * - X10
     - watchdog heartbeat and ``rst_rx``
     - rx, core
     - two-flop synchronizer
     - ``u_ingress.watchdog.crossing``
   * - X11
     - ``link_hold`` and ``rx_clock_lost`` into the PHY, training and
       deframer reset
     - core, rx
     - reset, request
     - ``u_ingress.link_release``
   * - X12
     - gearbox reset of eight lanes
     - core, rx
     - quasi-static level, released while the edge clock is stopped
     - ``u_ingress.lanes[0..7].rx_lane.gearbox``
   * - X13
     - divider reset and edge clock stop
     - core, rx edge
     - quasi-static level, sequenced (section 2.3)
     - ``u_ingress.rx_clock.clocks.divider``, ``.edge_sync``
   * - X14
     - event bridge write count, 10 bits
     - core, tx
     - Gray-coded counter
     - ``u_egress.bridge.write_pointer``
   * - X15
     - event bridge read count, 10 bits
     - tx, core
     - Gray-coded counter
     - ``u_egress.bridge.read_pointer``
   * - X16
     - event rows
     - core, tx
     - block RAM behind X14
     - ``u_egress.bridge.events``
   * - X17
     - link status bundle, 82 bits
     - core, tx
     - toggle handshake, data held
     - ``u_egress.status_crossing``
   * - X18
     - status request and acknowledge toggles
     - core, tx, both ways
     - two-flop synchronizer
     - ``u_egress.status_crossing.request_sync``, ``.acknowledge_sync``
   * - X19
     - reset request, mask and acknowledge of the event bridge and the status
       crossing
     - core, tx, both ways
     - reset, two-flop synchronizer
     - ``u_egress.bridge.ends``, ``u_egress.status_crossing.ends``
   * - X20
     - ``rst_tx`` seen in the core, data only
     - tx, core
     - two-flop synchronizer
     - ``u_egress.tx_reset_at_core``
   * - X21
     - ten request FIFOs, 57 bits, 16 words
     - core, sram
     - async FIFO
     - ``u_sram.ports[0..9].request_fifo``
   * - X22
     - ten response FIFOs, 36 bits, 4 words in flip-flops (ports 0 to 7), 16 words in block RAM (ports 8, 9)
     - sram, core
     - async FIFO
     - ``u_sram.ports[0..7].engine_response.response_fifo``, ``u_sram.ports[8..9].port_response.response_fifo``
   * - X23
     - accepted port 8 writes, 16 bits
     - sram, core
     - Gray-coded counter
     - ``u_sram.accepted_count``
   * - X24
     - sram quiet level for ``idle``
     - sram, core
     - two-flop synchronizer
     - ``u_sram.quiet_sync``
   * - X25
     - ``rst_core`` in the sram domain
     - core, sram
     - reset, request
     - ``u_sram.core_reset_at_sram``
   * - X26
     - host command FIFO, 9 bits, 2,048 words
     - usb, core
     - async FIFO
     - ``u_host.command_crossing``
   * - X27
     - host response FIFO, 8 bits, 2,048 words
     - core, usb
     - async FIFO
     - ``u_host.response_crossing``
   * - X28
     - PLL C lock loss into the usb hold, and the hold into the usb side
       request of both host crossings
     - PLL C, core and usb
     - two-flop synchronizer, then reset, request
     - ``u_host.command_crossing.bridge``, ``u_host.response_crossing.bridge``
   * - X29
     - domain resets of tx, sram, rx and usb
     - core, each domain
     - reset, request
     - ``u_clock_reset.u_tx_reset``, ``u_sram_reset``, ``u_rx_reset``,
       ``u_usb_reset``
   * - X30
     - tx divider reset
     - core, tx edge
     - reset, power-on only
     - ``u_clock_reset.u_tx_edge.divider``
   * - X31
     - event acknowledgement, 16-bit number, resend request and valid flag
     - rx, tx
     - toggle handshake, data held
     - ``u_ingress.credit``, ``u_ingress.credit.ack_handshake``
   * - X32
     - acknowledgement request and acknowledge toggles
     - rx, tx, both ways
     - two-flop synchronizer
     - ``u_ingress.credit.ack_handshake.to_dst``, ``.to_src``
   * - X33
     - tx reset seen by the reset controller, which keeps core and tx resets
       apart
     - tx, core
     - reset gate of three stages, data only
     - ``u_clock_reset.u_tx_reset_seen``

Synthesis may merge the identical reset bridges of the twenty SRAM FIFOs,
whose inputs are all ``rst_core`` and ``rst_sram``, into one per direction. It likewise merges the tx divider reset with
``rst_registers``, since both release power-on on the core clock. Both merges
are equivalent to the RTL.

The following are not clock-domain crossings and are left out above. Each
gearbox moves data between its edge clock and the divided clock inside the
I/O cell, and the divided clock comes from the same edge clock. The SRAM,
USB and link pins are synchronous interfaces with their own timing budgets
(SRAM controller document, section 4.2, interface document, section 4.3).
``reset_n`` and the PLL lock outputs enter the reset gates asynchronously. ``u_host.registers.reset_busy_sync`` synchronizes the reset
state, which is already in the core domain, so it adds two clocks of latency
and no crossing.

3.3 Crossings without a synchronizer
------------------------------------

Four crossings pass a multi-bit value that is neither Gray coded nor a single
level, and each is safe for the reason given below. ``expected_seq`` (X4)
crosses nothing and is listed with them.

.. list-table:: Crossings that rely on a held or static value
   :header-rows: 1

   * - No.
     - Why the sample is coherent
   * - X4
     - ``expected_seq`` counts the rx end's own commits from 0 and is cleared
       only with the rx end of the bridge, by a core reset or power-on. An rx
       reset keeps it. It samples no count from the core, so nothing crosses.
   * - X6
     - The 264 handoff bits are loaded in the rx clock in which the toggle
       changes and hold until the acknowledge returns. The core takes them
       in the clock after the toggle has passed two flops.
   * - X9
     - The 8 held epoch bits load on the core edge that toggles the request
       and hold until the acknowledge returns. The rx side takes them in the
       clock after the request has passed two flops, and takes no header
       before the first value after a bridge reset has arrived. The epoch
       testbench of the ingress document, section 10, checks that no torn
       value is ever taken under drifting clock ratios.
   * - X17
     - The 82 bundle bits load on the core edge that toggles the request and
       hold until the acknowledge returns. The tx side takes them in the
       clock after the request has passed two flops.
   * - X31
     - The 18 handoff bits load on the rx edge that toggles the request and
       hold until the acknowledge returns. The tx side takes them in the
       clock after the toggle has passed two flops. The handoff, its valid
       flag and the rx side of the handshake are cleared only with the rx end
       of the header bridge, by a core reset or power-on, so an rx reset keeps
       an acknowledgement on its way and delivers it. A tx reset clears the tx
       side, and the pulse it can raise on a cut handshake delivers the held
       acknowledgement again, which is harmless because acknowledgements are
       cumulative. The valid flag keeps the reset values from counting as one
       after a core reset.

X12 and X13 are levels into the gearbox and clock cells. The gearbox and
divider resets are released while ``ECLKSYNCB`` holds the edge clock stopped,
4 core clocks (80 ns) before it restarts, so no clock edge meets their
release. ``ECLKSYNCB`` samples its stop input internally while the clock is
low. The tx divider reset (X30) is released once, after power-on, while the
tx edge clock runs, so the phase of ``clk_tx`` against ``clk_tx_edge`` is set
by the divider alone. The gearboxes are released afterwards from the lane gate
of ``rst_tx`` on ``clk_tx``.

4. Crossing check
=================

``scripts/check_crossings.py`` reads a nextpnr log and checks the last timing
analysis after routing. nextpnr prints, for every pair of clocks joined by a
path, the largest delay from the source register to the destination register
including clock-to-out and setup (``Max delay posedge $glbnet$clk_core ->
posedge $glbnet$clk_sram: 5.39 ns``). The check takes each clock's constrained frequency from
the ``Max frequency for clock`` lines and compares every such delay with the
period of the faster clock. It prints source clock, destination clock, delay,
bound, margin and the worst endpoint of the pair. It exits 1 when a delay is
over its bound and 2 when it cannot run: no routed timing section, a ``Max
delay`` or ``Max frequency`` line that does not parse, or a clock without a
frequency. ``fpga/pnr.sh route`` runs it after every route and writes
``crossings.txt`` beside the log.

nextpnr reports every pair of clocks that a path joins, related or not, so the
unrelated pairs of this design (rx, sram and usb against core) are all in the
report. It reports only the worst path of each pair, which is enough for a
bound that holds for every path of the pair. To show that no crossing is
missing, ``--netlist build/synth/dm_top.json`` traces the synthesized netlist
and requires a reported delay for every pair of clocks that a path joins. A
pair without one exits 2.

Three crossing endpoints have no clock in nextpnr's timing model: the rx
CLKDIVF RST and ECLKSYNCB STOP (X13) and the tx CLKDIVF RST (X30). nextpnr
counts them under ``clk_core -> <async>`` together with the pads, so the log
gives them no bound. With ``--report``, the check reads the routed delay of
each from the detailed net timings of the nextpnr report and holds it to one
period of its source clock. Each must be driven by a register with no logic
between, so that the net delay is the whole path apart from the clock-to-out,
and the check exits 2 otherwise. Their real margin is far larger, because the
sequence of section 2.3 leaves 4 core clocks between each change and the next
clock edge. The asynchronous inputs of the reset synchronizers (``reset_n`` and
the PLL lock outputs) are not timed, and nextpnr ignores every PLL pin.

nextpnr times the 36-bit block RAM form with port A as the write port and port
B as the read port, which matches ``ebr_tile``. The data path through a block
RAM from its write port to its read port is not a timing path, and X3, X16 and
the FIFO storage of X21, X22, X26 and X27 are bounded by their pointers.

4.1 Result of seed 1
--------------------

The check was run on the log and report of the first full place and route,
seed 1 (``runs/pnr_first.md``), with the synthesized netlist of that run. The
result is listed below.

.. list-table:: Crossing delays, seed 1, routed
   :header-rows: 1

   * - Source clock
     - Destination clock
     - Max delay
     - Bound
     - Margin
     - Worst endpoint
   * - ``clk_core``
     - ``clk_rx``
     - 3.73 ns
     - 6.67 ns
     - 2.94 ns
     - release chain of ``u_ingress.bridge.joint_reset`` (X5)
   * - ``clk_rx``
     - ``clk_core``
     - 2.97 ns
     - 6.67 ns
     - 3.70 ns
     - release chain of ``u_ingress.bridge.joint_reset`` (X5)
   * - ``clk_core``
     - ``clk_tx``
     - 1.92 ns
     - 6.67 ns
     - 4.75 ns
     - release chain of ``u_egress.status_crossing.ends`` (X19)
   * - ``clk_tx``
     - ``clk_core``
     - 1.30 ns
     - 6.67 ns
     - 5.37 ns
     - running flag of ``u_egress.bridge.ends`` (X19)
   * - ``clk_core``
     - ``clk_sram``
     - 5.39 ns
     - 8.00 ns
     - 2.61 ns
     - release chain of the SRAM FIFO reset bridge (X21)
   * - ``clk_sram``
     - ``clk_core``
     - 3.39 ns
     - 8.00 ns
     - 4.61 ns
     - release chain of the SRAM FIFO reset bridge (X21)
   * - ``clk_core``
     - ``clk_usb``
     - 4.14 ns
     - 16.67 ns
     - 12.53 ns
     - release chain of ``u_host.usb_crossing_reset`` (X28)
   * - ``clk_usb``
     - ``clk_core``
     - 4.29 ns
     - 16.67 ns
     - 12.38 ns
     - release chain of ``u_host.core_crossing_reset`` (X28)
   * - ``clk_core``
     - rx CLKDIVF RST
     - 1.92 ns
     - 20.00 ns
     - 18.08 ns
     - ``u_ingress.rx_clock.clocks.divider`` (X13)
   * - ``clk_core``
     - rx ECLKSYNCB STOP
     - 2.74 ns
     - 20.00 ns
     - 17.26 ns
     - ``u_ingress.rx_clock.clocks.edge_sync`` (X13)
   * - ``clk_core``
     - tx CLKDIVF RST
     - 1.90 ns
     - 20.00 ns
     - 18.10 ns
     - ``u_clock_reset.u_tx_edge.divider`` (X30)

Every crossing is within its bound. The worst path of seven of the eight clock
pairs is the asynchronous assertion of a reset release chain, which nextpnr
times like a data input, so every data crossing of those pairs is shorter. The
netlist trace finds crossings on exactly the eight pairs above and no
crossing between two clocks other than the core clock. The delays of the last
three rows are routed net delays without the clock-to-out of about 0.4 ns.
The same run misses its clock targets (``clk_core`` 47.16 MHz, ``clk_sram``
104.16 MHz, ``clk_rx`` 106.43 MHz, ``clk_tx`` 149.54 MHz), which the crossing
check does not judge.

5. Reset-domain check
=====================

A domain reset is asserted asynchronously, so its edge can reach a register at
any point of that register's clock period. A register that the reset clears
must not feed, on the same clock, a register that the same assertion leaves
alone. The second register would sample the change inside its setup and hold
window and could go metastable or load a torn word. ``scripts/check_resets.py``
checks this rule on the synthesized netlist ``build/synth/dm_top.json``, and
``make resets`` runs it after synthesis in CI and in ``make full``.

5.1 Method
----------

The clock of a flip-flop is the cell output that its ``CLK`` net comes from,
traced back through DCCA buffers and single-input LUTs to a PLL output, a
CLKDIVF, an ECLKSYNCB or a pad. Two flops are on the same clock when they
trace to the same output. A flop has an asynchronous reset when its ``LSR``
is not constant and ``SRMODE`` is ``ASYNC``. A ``TRELLIS_FF`` without
``SRMODE`` takes ``LSR_OVER_CE``, which is a synchronous reset.

The asynchronous sources of a reset net are found by tracing it back through
logic and DCCA buffers. Each cell met on the way is treated as follows.

* A flop on the same clock changes its output through its data input only on
  a clock edge, so it adds nothing but the sources of its own asynchronous
  reset. nextpnr times the path from such a flop through a reset pin like a
  data path (section 4.1). The release flops of a ``sync_reset`` are set asynchronously from
  ``rst_in``, so a domain reset carries the sources of every ``rst_in`` in
  its chain, and a ``holding`` bit of the reset controller reaches the rx,
  tx and sram domains as a source of its own.
* A flop on another clock, a pad and a PLL lock output are sources.
* Any other cell type stops the check with exit 2.

For every flop G and every flop F on the clock of G that has an asynchronous
reset and reaches the ``DI``, ``M`` or ``CE`` of G through logic, or its
``LSR`` where G resets synchronously, each source of F that is not a source
of G gives a finding (source, F, G). A G without a reset has no sources, so
it is always included. The findings are printed by source and clock and by
the instances of F and G. Exit 0 means every finding is listed as safe, 1
that one is not, and 2 that the check could not run (no netlist or safe
list, a safe list line without a reason, an unknown cell type on a traced
path, or a clock that passes through logic).

Retiming in ABC renames some flops after the logic that they drive. These
are printed with the RTL file and line of their register. For example the
``holding`` bits of the reset controller appear as ``...@clock_reset.v:168``.

5.2 Safe list
-------------

``fpga/reset_safe.txt`` holds one line per accepted source with a source
pattern, a clock, a pattern for G and the reason. A ``*`` stands for any run
of characters, and a pattern matches any name of the net. The entries are
listed below.

.. list-table:: Reset sources listed as safe
   :header-rows: 1

   * - Source
     - Clock
     - Registers
     - Why no register can be torn
   * - ``reset_n``, PLL A lock, PLL B lock
     - every clock
     - every register
     - Power-on clears every register with a reset in every domain and holds
       it cleared until its release, and a register without a reset holds
       only data that is read under a cleared valid or state register.

No other source is listed. A host request, a lost rx clock and a lock loss
of PLL C are taken on clock edges, so they are no asynchronous source.

5.3 Result
----------

On the netlist of 818ba17 the check finds three asynchronous sources,
``reset_n`` and the lock outputs of PLL A and PLL B, and every one of its
1,963,131 findings comes from them. The stage passes. On the netlist before the
reset gates and the four-phase crossing ends (de7c3df) it found 13 sources, and
14,262 pairs of source and fed register in 558 groups were not listed, among
them the rx and tx kept registers and the command crossing's core end feeding
the decoder (``runs/reset_check.md``).

A reset taken on an edge passes the check, although its clear through the
reset pins is not timed. Whether a kept register takes that reset as a data
term (section 2.1) is not checked, and was found by reading the RTL.

6. Limits
=========

The following are not covered or rest on a condition.

* nextpnr reports one worst path per clock pair. The bound therefore holds for
  every path of a pair, but the log names only the worst one. The full list of
  crossing endpoints comes from ``--netlist --list``, not from the router.
* The check covers the routed delays of one seed. Other seeds are checked only
  when ``fpga/pnr.sh route`` runs them.
* Synthesis merges the watchdog's gearbox reset and divider reset registers,
  which the RTL keeps apart, into one flop that drives both the eight IDDRX2F
  resets and the CLKDIVF reset. Both carry the same value in every clock, so the
  sequence of section 2.3 is unchanged.
* The phase of ``clk_tx`` against ``clk_tx_edge`` after power-on is whatever
  the divider takes, because the tx divider is released with the edge clock
  running. No ECLKSYNCB stop sequence is applied on the transmit side.
* The reset-domain check is structural. It does not see that a value cannot
  change while a reset is asserted (a drained FIFO, a stopped port), so such
  a pair must be listed with its reason. It covers fabric flip-flops only, so
  block RAM output registers and I/O-cell registers are not checked.
* A safe list pattern for G matches only the fed register, and names of
  flops renamed by ABC carry an RTL line number, which an edit of that file
  moves.
