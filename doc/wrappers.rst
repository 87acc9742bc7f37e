=====================================
Wrapper Library and Building Blocks
=====================================

1. Design
=========

Every memory, clock gate, clock divider, PLL and I/O cell of the matcher is
reached through a wrapper. Each wrapper has two views with the same module
name, parameters and ports. The ASIC view in ``rtl/wrap/asic`` is a behavioral
model of the macro or cell that an ASIC flow would place. The ECP5 view in
``rtl/wrap/ecp5`` maps the same function onto LFE5U-85F primitives. A build
reads exactly one of the two directories. The technology-independent blocks
in ``rtl/lib`` (synchronizers, FIFOs, CRC) use only the wrappers and work on
either view.

The views are required to agree cycle for cycle at their ports. Clock gates
and dividers are the one place where the views differ in form, and a fixed
downstream coding pattern (section 3) makes them agree in behavior.

The file sets for the three uses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Use
     - Sources
     - Tool options
   * - ASIC-view simulation
     - ``rtl/lib``, ``rtl/wrap/asic``
     - Verilator ``--timing --timescale 1ns/1ps``, Icarus ``-g2012``
   * - ECP5-view simulation
     - ``rtl/lib``, ``rtl/wrap/ecp5``, ``tb/ecp5``
     - as above, without the yosys ``cells_sim.v``
   * - ECP5 synthesis
     - ``rtl/lib``, ``rtl/wrap/ecp5``
     - ``yosys -p "read_verilog -sv ...; synth_ecp5 -nowidelut"``

2. Wrapper Summary
==================

The table gives every wrapper with its parameters, ports and the behavior of
both views. Port directions are (i) input, (o) output and (io) inout. An
address port is ``$clog2(DEPTH)`` bits wide, and DEPTH must be at least 2.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Wrapper
     - Parameters and ports
     - ASIC view
     - ECP5 view
   * - ``mem_1r1w``
     - WIDTH=36, DEPTH=512, BIT_MASK=1.
       clk (i), wr_en (i), wr_addr (i), wr_data[WIDTH] (i), wr_mask[WIDTH] (i),
       rd_en (i), rd_addr (i), rd_data[WIDTH] (o)
     - One-read one-write macro with a per-bit write mask, rules of section 4.1
     - DP16KD tiles, write delayed by one cycle with read, merge and forwarding
       (section 4.2). Two copies when BIT_MASK is 1, one when 0
   * - ``mem_1rw``
     - WIDTH=36, DEPTH=512, BIT_MASK=1.
       clk (i), addr (i), wr_en (i), wr_data[WIDTH] (i), wr_mask[WIDTH] (i),
       rd_en (i), rd_data[WIDTH] (o)
     - Single-port macro with a per-bit mask. A read with a write returns the
       old word
     - One DP16KD copy, whose read port serves the user reads and the merge
       reads, with a hold register for rd_data
   * - ``mem_1r1w_2c``
     - WIDTH=36, DEPTH=512, OUTPUT_REGISTER=0.
       wr_clk (i), wr_en (i), wr_addr (i), wr_data[WIDTH] (i),
       rd_clk (i), rd_en (i), rd_addr (i), rd_data[WIDTH] (o)
     - Dual-clock macro, whole-word writes, registered read, optional
       output stage (section 4.1)
     - DP16KD tiles, write port on wr_clk and read port on rd_clk,
       REGMODE OUTREG when OUTPUT_REGISTER is 1
   * - ``clock_gate``
     - clk (i), enable (i), test_enable (i), clk_gated (o), clk_enable (o)
     - Latch-based integrated clock gate, clk_enable tied to 1
     - clk_gated is clk, clk_enable is enable or test_enable
   * - ``clock_divider``
     - DIVIDE=2. clk (i), rst (i), clk_out (o), clk_enable (o)
     - clk_out passes one clk pulse in DIVIDE (duty 1/(2 DIVIDE)), clk_enable
       tied to 1
     - clk_out is clk, clk_enable is high for one cycle in DIVIDE
   * - ``reset_buffer``
     - rst_in (i), rst_out (o)
     - Wire, the reset tree is built by clock tree synthesis
     - DCCA, so the reset reaches LSR over a global line (used for the core
       reset, 3,022 sinks)
   * - ``pll``
     - PRESET="A" or "B", OUT1_EIGHTHS (8 for B, 0 for A).
       clk_ref (i), rst (i), clk_out0 (o), clk_out1 (o), locked (o)
     - Measures clk_ref and generates both outputs in simulation time, locked
       64 reference cycles later
     - EHXPLLL with the settings of section 5.4, feedback from CLKOP
   * - ``clock_edge_sync``
     - clk_in (i), stop (i), rst (i), eclk (o), sclk (o)
     - Glitch-free stop gate and divide-by-2 flop
     - ECLKSYNCB and CLKDIVF with DIV 2.0
   * - ``clock_input_edge``
     - pad (i), stop (i), rst (i), eclk (o), sclk (o)
     - As clock_edge_sync, from the pin
     - IB on a PCLK pin into clock_edge_sync
   * - ``lvds_input_x2``
     - DELAY_TAPS=0. pad (i), eclk (i), sclk (i), rst (i), align_word (i),
       delay_load (i), delay_move (i), delay_direction (i), delay_limit (o),
       data[4] (o)
     - Behavioral delay line of 128 taps of 25 ps and 1:4 deserializer
     - IB, DELAYF (LOADN is the inverse of delay_load) and IDDRX2F
   * - ``lvds_output_x2``
     - eclk (i), sclk (i), rst (i), data[4] (i), pad (o)
     - Behavioral 4:1 serializer
     - ODDRX2F driving the pin directly
   * - ``io_input``
     - WIDTH=1. pad[WIDTH] (i), in_data[WIDTH] (o)
     - Wire
     - IB per bit
   * - ``io_output``
     - WIDTH=1. out_data[WIDTH] (i), pad[WIDTH] (o)
     - Wire
     - OB per bit
   * - ``io_bidir``
     - WIDTH=1. pad[WIDTH] (io), out_data[WIDTH] (i), out_enable[WIDTH] (i),
       in_data[WIDTH] (o)
     - Tri-state driver, in_data reads the pad
     - BB per bit, T is the inverse of out_enable
   * - ``io_output_reg``
     - WIDTH=1, RESET_VALUE=0. clk (i), rst (i), out_data[WIDTH] (i),
       pad[WIDTH] (o)
     - Flop per bit in front of the pad, reset to RESET_VALUE
     - OB per bit driven by a flop packed into the I/O cell (section 5.3)
   * - ``io_input_reg``
     - WIDTH=1, RESET_VALUE=0, DELAY_TAPS=0. clk (i), rst (i),
       pad[WIDTH] (i), in_data[WIDTH] (o)
     - Flop per bit behind the pad, DELAY_TAPS ignored
     - IB per bit, a fixed DELAYF of DELAY_TAPS taps when above 0, and a
       flop packed into the I/O cell
   * - ``io_bidir_reg``
     - WIDTH=1, DELAY_TAPS=0. clk (i), rst (i), pad[WIDTH] (io),
       out_data[WIDTH] (i), out_enable[WIDTH] (i), in_data[WIDTH] (o)
     - Output, enable and input flop per bit, reset to 0 and released
     - BB per bit with its output, tristate and input flops packed into the
       I/O cell, input delay as io_input_reg
   * - ``io_clock_forward``
     - clk (i), pad (o)
     - The pad follows clk
     - ODDRX1F sending 1 then 0 in every cycle, into an OB

The ECP5 directory also holds ``ebr_tile`` and ``ebr_array``, which the memory
views use. They have no ASIC counterpart and are not instantiated elsewhere.

3. Clock Gates and Dividers
===========================

Flops behind a gate or a divider are written in one form, so that both views
give the same edges:

.. code-block:: verilog

   always @(posedge clk_gated or posedge rst)
       if (rst)
           count <= 0;
       else if (clk_enable)
           count <= count + 1;

In the ASIC view the latch of the gate is open while clk is low, so the edge
that passes is one whose enable was high before it, which is also the edge on
which the ECP5 view's clk_enable is high. The divider counts clk edges from
reset, and the first edge that passes is edge DIVIDE after reset falls. Its
ASIC view gates clk instead of toggling a flop, so a divided edge occurs with
the clk edge and data launched on clk reaches it with the same timing in
simulation as in the ECP5 view. The design must not take a 50 percent duty
cycle from the divider.

4. Memories
===========

4.1 Cycle Behavior
------------------

The rules below hold for mem_1r1w and mem_1rw in both views. The testbench
checks each one against a reference model.

1. A write takes place on the rising edge of clk when wr_en is high. With
   BIT_MASK 1 only the bits set in wr_mask change, and a mask of zero leaves
   the word unchanged. With BIT_MASK 0 wr_mask is ignored.
2. A read samples rd_addr on the rising edge when rd_en is high, and the word
   appears on rd_data after that edge. rd_data holds until the next read,
   whatever the writes in between.
3. A read in the same cycle as a write to the same address returns the word
   before the write.
4. A read in the cycle after a write, masked or not, returns the written word.
   Writes to one address in consecutive cycles accumulate their masks.
5. An address at or above DEPTH must not be used. The contents after power-up
   are undefined (X in the ASIC view under Icarus, zero in the ECP5 view).

mem_1r1w_2c writes whole words. A read of an address in the same or the
following cycle of a write to it, measured on either clock, returns undefined
data in both views. async_fifo uses such a word only after the write has
crossed, and discards it otherwise. With OUTPUT_REGISTER 1 an output stage
copies the read word on every rd_clk edge, so a read appears on rd_data one
edge later than without it and then holds in the same way. The ECP5 view
uses the DP16KD output register, whose clock-to-output is 0.72 ns against
4.26 ns without it. In the 512 x 36 form the upper half of the word leaves on
the A data pins, so both ports are set to OUTREG there, and nextpnr times
those pins from the read clock. That the device clocks the upper half from
CLKB in this form is taken from the nextpnr timing model and was not
confirmed against the device documentation. The row index of a deep memory
passes an extra register to stay in step.

4.2 ECP5 Implementation
-----------------------

The DP16KD has byte enables of 9 bits only, so the ECP5 view emulates the bit
mask by reading the old word and merging. Each write request is held for one
cycle in a pending register. In the cycle of the request a shadow copy of the
memory reads the old word at the write address, and in the next cycle the
merged word is written to both copies. Two bypasses close the hazards of the
delay:

* When the next request hits the address being written, the merge takes the
  last merged word instead of the shadow copy's output, which would still be
  the word before that write. This keeps back-to-back masked writes to one
  address correct in every cycle.
* When a read meets the pending write to its address, rd_data takes the merged
  word, registered at the read. This gives rule 4, and it also hides the
  undefined block RAM output for a read and a write to one address on the same
  edge.

The pending stage and the read bypass are used with BIT_MASK 0 too, because
rule 3 needs the old word while the block RAM gives undefined data on such a
collision. mem_1rw needs no shadow copy, because its one user address serves
the merge read as well. Its read hold register keeps rd_data when a write
alone reads the block RAM for its merge.

Tiles are DP16KD blocks in the 512 x 36 pseudo dual-port form (written as
DP16KD with both widths 36, the form that nextpnr takes) or in the 1024 x 18,
2048 x 9 and 4096 x 4 forms. The shape with the fewest blocks is chosen, and a
tie goes to the one with fewer rows because rows need an output multiplexer.
Synthesis with ``synth_ecp5 -nowidelut`` gives the counts below.

.. list-table::
   :header-rows: 1

   * - mem_1r1w
     - Tile
     - LUT4
     - TRELLIS_FF
     - DP16KD
   * - 36 x 512, BIT_MASK 1
     - 512 x 36
     - 135
     - 156
     - 2
   * - 72 x 512, BIT_MASK 1
     - 512 x 36
     - 238
     - 300
     - 4
   * - 32 x 4096, BIT_MASK 1
     - 4096 x 4
     - 124
     - 143
     - 16
   * - 72 x 4096, BIT_MASK 1
     - 2048 x 9
     - 393
     - 304
     - 32
   * - 72 x 4096, BIT_MASK 0
     - 2048 x 9
     - 160
     - 159
     - 16

A memory that is never written with a partial mask should set BIT_MASK to 0,
which halves its block RAMs. mem_1rw with BIT_MASK 1 uses one copy (16 DP16KD
at 72 x 4096). The merge path runs from the shadow block RAM output through
the merge into the block RAM data input in one cycle. In the placement smoke
run of section 8 a 72 x 512 instance on the 50 MHz core clock reached 126 MHz,
so a masked memory on the 125 MHz SRAM clock has no margin and should be
avoided there.

5. I/O and Clock Cells
======================

5.1 Link Gearing
----------------

lvds_input_x2 and lvds_output_x2 carry 4 bits per sclk cycle on one LVDS
lane, with eclk at 300 MHz and sclk at 150 MHz, which is 600 Mb/s. The LVDS
standard is set in the LPF on the P pin, and only the P pin is a port. Both
views follow the bit order and alignment rules below, which verification
relies on.

1. data[0] is the first bit in time on the wire, data[3] the last. After rst
   data[0] is a bit taken on a rising eclk edge, and each bit precedes the
   one taken on the next eclk edge.
2. The output takes data on the eclk rising edge on which sclk rises and
   sends data[0] from that edge.
3. sclk must be produced by clock_edge_sync (or clock_input_edge) from the
   same eclk. While rst is high the input word boundary follows the sclk
   rising edge.
4. align_word is sampled on eclk through two flops, and each rising edge
   takes the input word one bit later in the stream. The first step starts
   the word on a falling-edge bit, and the next returns to a rising-edge bit
   and holds the word boundary for one eclk cycle. The received stream then
   lags the sent one by one bit less.
5. The delay line has 128 taps of 25 ps (3.2 ns in all, 1.9 bits). Each
   falling edge of delay_move steps the tap, up when delay_direction is 0 and
   down when it is 1, and the tap stops at 0 and 127. delay_load high
   restores DELAY_TAPS, which is also the power-up value. delay_limit is high
   at the end of the range in the selected direction.

Rules 1, 2, 4 and 5 were checked against the sources of section 7.1. Rule 4
was a two-bit step until that check, which found one bit. The device itself
has not been measured, so the rules rest on the vendor's simulation models
and not on hardware.

5.2 Edge Clocks
---------------

clock_input_edge takes the ingress clock from a PCLK pin (bank 7) into
ECLKSYNCB and CLKDIVF. clock_edge_sync does the same for a clock from the
fabric or a PLL, for the egress clocks from PLL A. stop is sampled while the
clock is low, so eclk stops and restarts without a runt pulse. rst holds sclk
low, and sclk rises on the first eclk edge after rst falls. The CLKDIVF
ALIGNWD input is tied low, so all lanes of one link share one sclk and word
alignment is done per lane.

5.3 Pads
--------

io_input, io_output and io_bidir instantiate one IB, OB or BB per bit. The
I/O standard of every pin is set in the LPF.

io_output_reg, io_input_reg and io_bidir_reg add a flop per bit on the pad
side of the design, and the ECP5 view writes each flop so that nextpnr moves
it into the IOLOGIC of its pin (OREG, IREG and TSREG). A pin register then
has a fixed path to its pad, and the pin timing no longer depends on
routing. nextpnr packs a TRELLIS_FF into the I/O cell when it carries
``syn_useioff`` and its only load, or for an input flop its only driver, is
the pad buffer. The views follow the rules below. Leaving out rule 1, 2, 3
or 5 stopped nextpnr with an error in a trial, while rule 4 describes a fault
that it does not report.

1. Every flop carries ``keep``, or yosys merges flops with the same input,
   and the merged flop drives several pads. The enable of a bus is the usual
   case: 36 equal enables become one flop. A fabric copy of a pad flop in
   the user's logic must carry ``keep`` too (an attribute on its ``always``
   block), or yosys merges it into the pad flop, which then drives the
   fabric. Both faults stop nextpnr with "Failed to pack flipflop".
2. Every flop carries ``ioff_dir``. Without it an output flop whose input
   comes straight from an input pad is taken for an input flop.
3. The tristate flop holds the inverse of out_enable, because BB releases
   the pad on T high and a gate between the flop and T keeps it out of the
   I/O cell. It resets to 1, so the pad is released during reset.
4. The flops of one pin share one clock net and one reset net, and an
   IOLOGIC has a single clock-polarity select for its output and tristate
   flops. A tristate flop on the falling edge next to an output flop on the
   rising edge is packed by nextpnr without an error, and in a trial
   placement both ended up on the rising edge. The wrappers therefore offer
   no falling-edge enable.
5. A flop packs only onto a pin with a site. An out-of-context run passes
   the pin plan with ``--lpf-allow-unconstrained``, so the other block
   ports stay open.

The banks on the top and bottom edge have the simpler SIOLOGIC (registers
and x1 DDR only), the left and right banks IOLOGIC, and nextpnr reports the
two kinds on separate lines. DELAY_TAPS above 0 sets a DELAYF with LOADN
held high and MOVE low, so the delay stays at its power-up value of
DELAY_TAPS steps of the assumed 25 ps of section 5.1. The ASIC views have no
delay.

io_clock_forward sends a clock to a pin through an ODDRX1F, so the clock
leaves through the same kind of cell and clock tree as the registered
outputs beside it.

The cell delays that the pin budgets use are those of the timing database
of Project Trellis for speed grade 8, which nextpnr uses for the same cells.
They are listed below. The database gives three values per path, and the
table gives the lowest and the highest. It does not state the load of the
output buffers.

.. list-table:: I/O cell delays, speed grade 8
   :header-rows: 1

   * - Path
     - Minimum (ns)
     - Maximum (ns)
   * - output flop (OREG), clock to buffer input
     - 1.018
     - 1.018
   * - tristate flop (TSREG), clock to buffer enable
     - 0.763
     - 0.763
   * - ODDRX1F, clock to buffer input
     - 0.739
     - 0.743
   * - input flop (IREG), setup and hold at its input
     - 0.317, 0.258
     - 0.317, 0.258
   * - LVCMOS33 output buffer, input to pad
     - 1.819
     - 2.193
   * - LVCMOS33 output buffer, enable to pad
     - 2.113
     - 2.542
   * - LVCMOS33 input buffer, pad to input flop
     - 0.921
     - 0.970

The delay of the clock tree to an I/O cell is not in these figures, and
nextpnr reports it for no path, so each budget assumes its own.

5.4 PLL Settings
----------------

Both PLLs run from the 25 MHz reference oscillator with CLKI_DIV 1 and
feedback from CLKOP. The VCO frequency is 25 MHz x CLKFB_DIV x CLKOP_DIV, and
each output is the VCO frequency divided by its own divider.

.. list-table::
   :header-rows: 1

   * - PRESET
     - CLKFB_DIV
     - CLKOP_DIV
     - CLKOS_DIV
     - VCO
     - clk_out0
     - clk_out1
   * - A
     - 12
     - 2
     - 12
     - 600 MHz
     - 300 MHz (tx edge)
     - 50 MHz (core)
   * - B
     - 5
     - 4
     - 4
     - 500 MHz
     - 125 MHz (sram)
     - 125 MHz, lagging

The data sheet limits are 8 to 400 MHz at the input, 400 to 800 MHz for the
VCO and 3.125 to 400 MHz at an output, which both settings meet. CLKOP_CPHASE
is CLKOP_DIV - 1. clk_out1 takes the same CPHASE plus OUT1_EIGHTHS / 8 and an
FPHASE of OUT1_EIGHTHS mod 8, as ecppll sets a lagging output. One step is an
eighth of a VCO period, so for B a step is 250 ps (11.25 degrees at 125 MHz),
and the default of 8 steps is 2 ns (90 degrees). The clock and reset unit
sets 19 steps (4.75 ns) for the SRAM clock, from the SRAM interface budget. ``ecppll -i 25 -o 300 --clkout1 50`` returns the dividers of
setting A. For 125 MHz it prefers a VCO of 625 MHz, and setting B keeps the
planned 500 MHz, which is inside the same limits. nextpnr accepted both PLLs
in the placement smoke run.

6. Library Blocks
=================

The blocks in ``rtl/lib`` are listed below. Resets are active high, asserted
asynchronously and released synchronously by the caller, except where the
block makes the release itself.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Block
     - Parameters and ports
     - Behavior
   * - ``sync_bit``
     - WIDTH=1, RESET_VALUE=0. clk, rst, data_in[WIDTH], data_out[WIDTH]
     - Two flops per bit. Bits cross independently
   * - ``sync_reset``
     - STAGES=2. clk, rst_in, rst_out
     - rst_out asserts with rst_in and falls STAGES clk edges after it. Used
       for power-on resets only
   * - ``reset_gate``
     - STAGES=3. clk, rst_power, rst_request, rst_out
     - rst_out follows rst_request by STAGES clk edges in both directions.
       rst_power sets it at once
   * - ``sync_pulse``
     - src_clk, src_rst, src_pulse, src_busy, dst_clk, dst_rst, dst_pulse
     - Toggle handshake with acknowledge. A pulse while src_busy is high is
       dropped
   * - ``gray_count_sync``
     - WIDTH=8. src_clk, src_rst, src_inc, src_count[WIDTH], dst_clk, dst_rst,
       dst_count[WIDTH]
     - Cumulative count, one step per src cycle at most, carried in Gray code.
       dst_count never moves backward except through a reset
   * - ``gray_to_binary``
     - WIDTH=8. gray[WIDTH], binary[WIDTH]
     - Combinational conversion in folds of four terms, two LUT levels up to
       16 bits. Each fold is a kept hierarchy level (``gray_fold``), because
       ABC turns a flat tree into a chain, and yosys ``stat`` lists it apart
   * - ``fifo_reset_bridge``
     - rst_power, wr_clk, wr_rst, wr_logic_rst, wr_active, rd_clk, rd_rst,
       rd_mask, rd_logic_rst, rd_active
     - Either request runs the read end through mask and clear and resets the
       write end in between (clock document, section 2.4)
   * - ``async_fifo``
     - WIDTH=36, DEPTH_LOG2=4. rst_power, wr_clk, wr_rst, wr_valid, wr_ready,
       wr_data[WIDTH], wr_count[DEPTH_LOG2+1], wr_logic_rst, rd_clk, rd_rst,
       rd_valid, rd_ready, rd_data[WIDTH], rd_count[DEPTH_LOG2+2], rd_mask
     - Gray pointers, first-word fall-through, mem_1r1w_2c storage, reset
       bridge inside
   * - ``sync_fifo``
     - WIDTH=36, DEPTH_LOG2=4. clk, rst, wr_valid, wr_ready, wr_data[WIDTH],
       rd_valid, rd_ready, rd_data[WIDTH], count[DEPTH_LOG2+2]
     - First-word fall-through, mem_1r1w storage with BIT_MASK 0
   * - ``crc32_word``
     - crc_in[32], data[32], crc_out[32]
     - Next CRC-32/MPEG-2 over 32 data bits, MSB first
   * - ``crc32_half``
     - crc_in[32], data[16], crc_out[32]
     - Next CRC-32/MPEG-2 over 16 data bits, MSB first

async_fifo holds 2^DEPTH_LOG2 words in its memory and one more at the block
RAM output register, so wr_count counts up to 2^DEPTH_LOG2 and rd_count up to
2^DEPTH_LOG2 + 1. A word written is visible at the read side after the write
pointer has passed two rd_clk flops. The read port reads the head slot
whenever the output register is free, and the Gray compare of the two
pointers only decides whether the word read is kept, so the block RAM read
enable is one gate from out_valid and rd_ready. On the write side the
decoded read pointer and the full flag are registered, so the write enable is
one gate from flops and wr_valid. wr_ready and wr_count therefore return one
wr_clk edge after the read pointer has passed two wr_clk flops. A registered
compare on the read side would add a clock to every word that meets an empty
FIFO, 20 ns on the SRAM controller's response path. The reset handshake sits in
fifo_reset_bridge inside async_fifo, and other crossings with their own
storage can use it directly. A reset of either side flushes the FIFO when the
write end clears. rd_valid and rd_count read 0 from the read end's mask, and
wr_ready is low while the write end is in reset, until both ends run again.
Every change of either end happens on its own clock. A stopped clock stalls the
handshake at that end, and the other end stays not-ready meanwhile. sync_pulse and gray_count_sync have no such bridge,
so a reset of one side alone can give a stray or lost pulse and a jump of
dst_count.

The CRC register starts at 0xFFFFFFFF, which the caller loads. The polynomial
is 0x04C11DB7 with no reflection and no final XOR. Over the ASCII digits 1 to
9 the result is 0x0376E6E7.

7. Simulation Models
====================

The yosys ``cells_sim.v`` declares DP16KD as a blackbox without behavior, and
its IB, OB and BB models fail to compile in Verilator, which rejects their
drive of an input port. ``tb/ecp5`` therefore holds the project's own models
of every primitive that the ECP5 views instantiate. Each runs under Verilator
5 with ``--timing`` and Icarus 13 with ``-g2012``. What each model leaves out
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Model
     - Modeled
     - Left out
   * - DP16KD
     - Widths 1 to 18 on either port, x36 as port A write and port B read,
       byte enables, chip select decode, WRITEMODE, synchronous output reset,
       REGMODE OUTREG loaded on every edge with OCE (x36 takes the port B
       setting for the whole word). A port B read on the edge of an
       overlapping port A write returns the inverted old word
     - INITVAL (contents start at zero), GSR, clock inversion, asynchronous
       reset, other collision pairs, bit placement between unequal port
       widths
   * - IB, OB, BB
     - Wires, BB releases the pad when T is high
     - Pull modes, I/O standards, delays
   * - ECLKSYNCB
     - STOP sampled on the falling ECLKI edge
     - STOP latency of the device
   * - CLKDIVF
     - DIV 2.0, RST holds CDIVX low, a rising ALIGNWD holds CDIVX for one cycle
     - Other DIV values, GSR
   * - DELAYF
     - 128 inertial taps of 25 ps, LOADN, MOVE on its falling edge, DIRECTION,
       CFLAG
     - DEL_MODE values other than USER_DEFINED, process and voltage spread,
       the direction latch of section 7.1
   * - IDDRX2F
     - Capture on both ECLK edges, boundary from SCLK during RST, ALIGNWD
       through two ECLK flops, one bit per rising edge
     - Internal latency of the device, GSR
   * - ODDRX2F
     - Load on the ECLK edge with SCLK rising, D0 first
     - Internal latency of the device, GSR
   * - ODDRX1F
     - D0 and D1 taken on the rising SCLK edge, D0 sent while SCLK is high
     - Internal latency of the device, GSR
   * - EHXPLLL
     - Output periods and phases from CLKI_DIV, CLKFB_DIV, the output
       dividers, CPHASE and FPHASE, LOCK 64 reference cycles after the
       frequency is measured, RST
     - CLKFB, dynamic phase shift, standby, trims, jitter, duty cycle for odd
       dividers

The gearbox models need sclk from CLKDIVF on the same eclk, because they take
the level of SCLK before the ECLK edge to find the word boundary.

7.1 Sources of the Gearbox and Delay Models
-------------------------------------------

The bit order of IDDRX2F and ODDRX2F, the ALIGNWD step and the DELAYF step
and direction were checked against the sources listed below. No source gives
the device's own timing diagram, so a point is confirmed here only as far as
the vendor's simulation model states it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Source
     - Read
     - Finding
   * - Yosys ECP5 cell library, ``cells_bb.v`` and ``cells_sim.v`` as
       installed (yosys 0.69)
     - Declarations of IDDRX2F, ODDRX2F, DELAYF and CLKDIVF
     - Port and parameter names only. All four are blackboxes without
       behavior. CLKDIVF has its own ALIGNWD input
   * - nextpnr-ecp5 packer, ``ecp5/pack.cc`` (IOLOGIC packing of DELAYF,
       IDDRX2F and ODDRX2F)
     - How each primitive is mapped onto the IOLOGIC site
     - Q0 to Q3 go to RXDATA0 to RXDATA3 in mode IDDRX2, D0 to D3 to TXDATA0
       to TXDATA3 in mode ODDRX2, and DEL_VALUE, LOADN, MOVE, DIRECTION and
       CFLAG to the site's delay. Nothing on time order or step size
   * - nextpnr-ecp5 0.11.1 as installed, a packed probe design with one
       IDDRX2F and one CLKDIVF
     - The packed netlist
     - The IDDRX2F ALIGNWD input lands on the SLIP pin of its own IOLOGIC, so
       each lane slips alone. The CLKDIVF ALIGNWD stays on the divider
   * - Project Trellis database, ECP5 tile bits of the PIC tiles and the
       speed grade 8 cell timing
     - IOLOGIC settings and the IOLOGIC timing entries for IDDRX2F and
       ODDRX2F
     - DELAY.DEL_VALUE is a 7-bit word, so 128 taps. IDDRX2F takes D against
       the rising ECLK edge and drives RXDATA from the SCLK edge. ECLK has a
       minimum pulse width of 1.25 ns
   * - The device vendor's behavioral simulation models of IDDRX2F, ODDRX2F
       and DELAYF for ECP5, read in a public copy through a code search index
     - The behavior of each model
     - See the findings below

The vendor models give the following, each against the project's rule.

* IDDRX2F, bit order. Without a slip, Q0 is the oldest bit and is taken on a
  rising ECLK edge, and Q3 is the newest. This confirms rule 1.
* IDDRX2F, ALIGNWD. ALIGNWD passes two flops on the rising ECLK edge, and
  each rising edge found there toggles a select that starts the word one bit
  later. Every second step also holds the word update for one ECLK cycle.
  Each step is therefore one bit. The project's model moved the boundary by
  a whole ECLK cycle (two bits), so the model, the ASIC view and the
  ``tb_lvds`` check were changed to one bit.
* ODDRX2F. D0 leaves first, in the half period in which ECLK is high, then
  D1, D2 and D3. This confirms rule 2. The vendor model passes the word
  through several ECLK stages first, a latency that the project's model
  leaves out.
* DELAYF. The step is 25 ps in the model, the tap is a 7-bit count, and the
  tap moves on the falling edge of MOVE, up with DIRECTION low and down with
  it high, stopping at 0 and 127. LOADN restores DEL_VALUE. This confirms
  rule 5. The vendor model applies the DIRECTION latched at the previous MOVE
  edge (low after LOADN), takes CFLAG from that latched direction, and
  ignores MOVE while CFLAG is high, so it cannot turn back at either end
  without LOADN. The project's model uses DIRECTION at the step itself. The
  difference is never exercised by the ingress link, which ties DIRECTION
  low and only steps up from LOADN, so the project's model was kept. The
  vendor model also delays by transport, where the project's model loses
  pulses shorter than a tap.

What stays unconfirmed is the device behind these models: the real tap size
and its spread, the ALIGNWD latency, the direction latch, and the gearbox
latencies.

8. Verification
===============

The commands below run the checks of the library.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Checks
   * - ``tb/unit/wrap/lint.sh``
     - ``verilator --lint-only -Wall`` of every file in ``rtl/lib`` and both
       wrapper directories, with parameter corners, plus one planted unused
       register that must fail
   * - ``tb/unit/wrap/run.sh``
     - All unit testbenches in Verilator (``--binary --timing``), the short
       ones in Icarus, trace comparison of the two views, nine planted faults
   * - ``tb/unit/wrap/synth.sh``
     - ``synth_ecp5 -nowidelut`` of every ECP5 view, block RAM counts, a
       nextpnr placement of ``tb/unit/wrap/place_top.v``, and the pad
       register check below

The unit testbenches are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Testbench
     - Content
   * - ``tb_mem``
     - Seeded random traffic with random bit and byte masks, back-to-back
       writes to one address, reads in the write cycle and the cycle after,
       on ten shapes of mem_1r1w and mem_1rw. Each view is checked against a
       reference model, and the read-data traces of the two views must be
       identical in every cycle
   * - ``tb_mem_2c``
     - mem_1r1w_2c on unrelated clocks, with and without OUTPUT_REGISTER, on
       five shapes including two rows of tiles and the 260-bit egress bridge.
       rd_data is checked in every read cycle against a reference with the
       read latency of the setting, and the traces of the two views must be
       identical
   * - ``tb_async_fifo``
     - Unrelated clocks in both speed orders, random valid and ready with
       stalls, order and loss checks, a write-side reset and a read-side reset
       in mid-traffic, ports checked not-ready during and after each reset.
       The FIFO must hold its full depth, wr_ready may fall only at full, and
       neither count may pass its limit. Runs on both memory views
   * - ``tb_sync_fifo``
     - Random traffic, count check, reset in mid-traffic
   * - ``tb_crossings``
     - gray_count_sync monotonic and final count, sync_pulse count, and all
       2,048 codes of an 11-bit gray_to_binary
   * - ``tb_crc``
     - 4096 word and 4096 half-word steps against ``crc_vectors.py``, whose
       reference is first checked against 0x0376E6E7
   * - ``tb_lvds``
     - lvds_output_x2 into lvds_input_x2, alignment search, one align_word
       step (one bit), a tap sweep whose one-bit step must fall between taps
       66 and 67, delay_limit, delay_load
   * - ``tb_clocks``
     - clock_gate and dividers by 3 and 4 with the downstream pattern, traces
       of the two views identical
   * - ``tb_pll``
     - Periods and phases of both presets, lock, reset, and preset B at the
       19 steps of the SRAM clock
   * - ``tb_io``
     - io_output_reg, io_bidir_reg and io_input_reg against a reference, with
       a far end that drives the bus only while the cell releases it, and
       io_clock_forward in both halves of every period, with no delay and
       with 127 delay taps. The traces of the two views must be identical

Each planted fault is a copy of a source with one mechanism removed. run.sh
fails unless the testbench reports each of them. The faults are: the merge
forwarding of mem_1r1w, its read forwarding, the read hold of mem_1rw, the
DP16KD output register and the extra row stage of mem_1r1w_2c, the write-side
request, the ready hold and the fresh acknowledge of fifo_reset_bridge, the keep decision of the
async_fifo read side and the step in its full compare, the enable polarity
of io_bidir_reg, the bit order of IDDRX2F, a DELAYF tap of 20 ps, an early
divider enable and a wrong PLL feedback divider. The exhaustive Gray check
was seen to fail on a decoder with too few doubling steps.

synth.sh places ``tb/unit/wrap/io_top.v``, which puts the registered pad
cells and the forwarded clock on the SRAM and USB pins of ``fpga/pins.lpf``,
and requires 13 IOLOGIC, 59 SIOLOGIC, 72 pins reported with an I/O-cell
register and only the 50 flops of its stand-in logic in the fabric. A copy of
io_bidir_reg without ``keep`` must then fail to pack.

The following were not done. No gate-level or post-route simulation of the
views was run. The I/O cell delays come from the timing database and not
from a routed timing report, because nextpnr reports neither the pad buffers
nor the clock tree delay to an I/O cell. The gearbox and delay rules of
section 5.1 rest on the vendor's simulation models (section 7.1) and are not
confirmed against the device. Timing of the link gearing at 300 MHz was seen
only in the placement smoke run, not with the real pin plan.

9. References
=============

* ECP5 and ECP5-5G High-Speed I/O Interface (FPGA-TN-02035), section 3
  High-Speed I/O Interface Building Blocks (3.1 Edge Clocks), the generic
  DDR interface sections for GDDRX2_RX.ECLK.Aligned and GDDRX2_TX.Aligned,
  the input and output DELAY sections, and section 5.13 on timing
  constraints.
* ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide (FPGA-TN-02200),
  the PLL section on dividers and phase adjustment.
* ECP5 and ECP5-5G Family Data Sheet (FPGA-DS-02012), sysCLOCK PLL Timing.
