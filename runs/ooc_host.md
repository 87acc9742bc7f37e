# Host bridge, out-of-context timing

The host bridge (`host_bridge` with its USB interface, command decoder, register
block, trace buffer and the two crossings) was synthesized and routed alone with
`fpga/ooc/host.sh`, at 1.33 times its clocks: `clk_usb` at 80 MHz and `clk_core`
at 66.7 MHz. The USB pins have their flops in the I/O cells, so the run places
them on their sites of `fpga/pins.lpf`, and `--lpf-allow-unconstrained` leaves
the other block ports open. The script then routes PLL C with one input and one
output pin register on the pin plan and checks that the PLL feedback comes over
the primary clock network, which the USB pin budget relies on.

Command, once per seed (yosys 0.69, nextpnr-ecp5 0.11.1, placer static, one
thread):

    OOC_OUT=build/host/ooc_seed<N> fpga/ooc/host.sh <N>

## Result

Both clocks met on every seed, and the feedback check passed on every seed.
The last run was made on the tree of commit 85331fb (register time-out, PLL C
and the feedback check) with seeds 1 to 4. The two earlier runs used seeds 1
and 2.

| Figure | Estimate | Fabric pin registers | I/O-cell registers | Register time-out, 85331fb |
|---|---|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 4,000 | 2,922 | 2,971 | 3,059 |
| Flip-flops in the fabric | | 1,150 | 1,206 | 1,215 |
| DP16KD | 32 | 32 | 32 | 32 |
| I/O cells, with registers (IOLOGIC) | | 14, none | 14, 13 | 13 |
| `clk_usb`, target 80.0 MHz | | 92.91 / 104.93 MHz | 117.12 / 111.88 MHz | 96.59 / 100.07 / 96.55 / 95.83 MHz |
| `clk_core`, target 66.7 MHz | | 93.62 / 92.53 MHz | 98.36 / 91.80 MHz | 90.97 / 89.20 / 84.67 / 93.14 MHz |
| Longest crossing path, either way | | 1.32 / 1.28 ns | 1.57 / 1.63 ns | 1.24 / 1.20 / 1.53 / 1.25 ns |
| PLL C feedback over the primary network | | | | yes on seeds 1 to 4 |

The 32 block RAMs are 30 for the trace buffer (7,680 records of 64 bits, 15 rows
of two 36-bit tiles) and one each for the command and response crossings. The
13 IOLOGIC are the eight data pins, RXF#, TXE#, RD#, WR# and OE#, each with its
flops and, for the inputs, the 127-tap input delay. SIWU# is a constant and
has no register. The time-out adds 88 LUT4 and carry cells and 9 flip-flops:
the 7-bit wait count, its compare, the error response and `HOST_ERROR`.

## Owed-read hold

The hold of reads on a target that still owes a late answer (interface
document, section 1) was measured against its base 482bed8 with the same
command on seeds 1 and 2. Synthesized alone, `dm_registers` grows from 376 to
377 LUT4 and from 195 to 199 flip-flops (the four owed bits). In the routed unit
the difference is lost in packing noise:

| Figure | 482bed8, seeds 1 / 2 | Owed-read hold, seeds 1 / 2 |
|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 3,086 / 3,086 | 3,060 / 3,060 |
| Flip-flops in the fabric | 1,215 / 1,215 | 1,219 / 1,219 |
| `clk_usb`, target 80.0 MHz | 103.25 / 104.80 MHz | 103.85 / 95.95 MHz |
| `clk_core`, target 66.7 MHz | 86.84 / 91.73 MHz | 90.50 / 90.31 MHz |

The `clk_core` critical path stays the command crossing's block RAM into the
decoder's first-byte logic on both seeds, and the feedback check passed.

## Critical paths

The `clk_usb` critical path is the same on every run. It starts at the write
pointer of the command crossing and runs through the room compare and the bus
direction logic into the output flop of a USB data pin. Nothing on the usb side
changed in the last run, but placement around the larger decoder gave that
path 1.3 ns more routing (10.35 ns in seed 1, against 8.54 ns before):

    Info:   clk-to-q  0.40  0.40 Source command_crossing.wr_ptr_TRELLIS_FF_Q_8.Q
    Info:      setup  0.10 10.35 Source usb.data_pads.cells[5].buffer$IOL.TXDATA0
    Info: 3.31 ns logic, 7.04 ns routing

The `clk_core` critical path starts at the command crossing's block RAM, which
has no output register (4.26 ns clock-to-out), and runs through the decoder's
first-byte logic.

The crossing paths are the Gray pointers and the reset handshake of the two
FIFOs. The longest, 1.53 ns, is far below the 12.5 ns period of the faster
clock:

    Info: Max delay posedge clk_core -> posedge clk_usb : 1.19 ns
    Info: Max delay posedge clk_usb  -> posedge clk_core: 1.53 ns

## PLL C feedback

With `usb_clk` on P3, nextpnr places PLL C on the lower left PLL by its
dedicated input. The check reads the routed feedback net and walks it back
from the CLKFB pin. On every seed it starts at the PLL's DCCA and enters CLKFB
from a global branch wire:

    feedback check: PLL at X2/Y94/EHXPLL_LL, CLKFB from pll.tree (DCCA)
    feedback check: route X2/Y94/CLKFB_PLL <- X2/Y94/CLKFB <- X2/Y94/JCLKFB3 <- X3/Y94/JCLK0 <- X3/Y94/G_HPBX0000
    feedback check: PASS

The check was seen to fail once on a copy of `pll_zero_delay` whose CLKFB takes
CLKOP before the DCCA. nextpnr then feeds CLKFB over a fabric route, and the
clock-tree delay would stay in the clock:

    feedback check: PLL at X2/Y94/EHXPLL_LL, CLKFB from pll.core (EHXPLLL)
    feedback check: route X2/Y94/CLKFB_PLL <- X2/Y94/CLKFB <- X2/Y94/JCLKFB3 <- X3/Y94/JCLK0 <- X3/Y94/V00T0000 <- X3/Y94/H02E0001 <- X2/Y94/JF0 <- X2/Y94/JCLKOP_PLL
    RuntimeError: feedback check: CLKFB is not fed over the primary clock network

## Not covered

The pin timing of the USB interface is not timed by this run. nextpnr gives
the global clock wires and the PLL a nominal 50 ps per wire and does not model
the pad buffers or the PLL phase, so the budget in section 4.3 of the interface
document takes the I/O cell delays from the timing database and assumes the
board, the PLL and the skew of the clock network. The feedback check covers
this small design only. The full design has not been routed with PLL C.
