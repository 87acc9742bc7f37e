# Netlist reset-domain check before and after the reset crossing repair

`make resets` runs `scripts/check_resets.py` on `build/synth/dm_top.json`. For
every flop F with an asynchronous reset and every flop G on the same clock that
F feeds, each asynchronous source of F's reset that G's reset does not share is
a finding, and a finding whose source is not in `fpga/reset_safe.txt` fails the
stage (clock and reset plan, section 5).

## Before: de7c3df

Every domain reset was a `sync_reset` whose asynchronous input came from a
`holding[]` flop of the core clock, and each crossing end was cleared through
the joint asynchronous reset of `fifo_reset_bridge`. The check failed:

```
1994206 findings from 13 asynchronous sources
FAIL 14262 pairs of source and fed register, in 558 groups, not listed as safe
u_ingress.deframer.hdr_commit -> u_ingress.bridge.wr_ptr[1].CE
rst_usb clk_core ...@async_fifo.v:180 -> u_host.decoder.args[5].CE
```

| Source not listed | Clock | Cleared | Fed | Main pairs |
|---|---|---|---|---|
| `holding[0]` (rx request) | clk_rx | 345 | 343 | `hdr_commit` into the bridge's `wr_ptr`, `wr_gray`, `expected_seq`; credit handoff; Gray link counters |
| `holding[1]` (tx request) | clk_tx | 106 | 334 | framer into the egress bridge's send registers, ack handoff |
| `holding[2]` (sram request) | clk_sram | 182 | 4,003 | arbiter, pins, fanout, write queue into controller registers |
| `rst_usb` | clk_core | 3 | 237 | command crossing's `out_valid` into the decoder's `state` and `args` |
| `rst_sram` | clk_core | 137 | 4,788 | core ends of the SRAM FIFOs into engines, sequencer, host |
| `rst_tx` | clk_core | 2 | 2 | `u_tx_reset_seen` into `tx_quiet` |
| `rst_core` | rx, sram, tx, usb | 239 | 4,426 | far ends of every crossing |
| `full_reset_at_core` | clk_tx | 120 | 129 | egress bridge pointers |

The safe list then also held the lost rx clock, `link_hold` and the first
stage of `sync_bit`. A review of the repair plan showed that the watchdog can
call the rx clock lost just as the clock returns (design review row R1), so
those two entries were removed and the lost clock became a request. The
`sync_bit` entry had no finding left after the repair and was removed.

## After: 818ba17

Domain resets leave `reset_gate`s that take their request on clock edges,
crossing ends reset in four phases with power-on as their only asynchronous
set, and the lock loss of PLL C and the lost rx clock are requests.

```
clock             flops  async reset  source
clk_core          22017         4803  u_clock_reset.u_pll_a.core.CLKOS
clk_rx             2266         1544  u_ingress.rx_clock.clocks.divider.CDIVX
clk_sram           5314         1342  u_clock_reset.u_pll_b.core.CLKOP
clk_tx              867          611  u_clock_reset.u_tx_edge.divider.CDIVX
clk_usb             228          228  u_clock_reset.u_pll_usb.core.CLKOP

1963131 findings from 3 asynchronous sources
  line 4   reset_n                              *          *              654377 findings
  line 5   u_clock_reset.u_pll_a.core.LOCK      *          *              654377 findings
  line 6   u_clock_reset.u_pll_b.core.LOCK      *          *              654377 findings
PASS
```

## Not checked

The check treats a reset that rises on a clock edge as synchronous. Its clear
through the reset pins is not timed by nextpnr, so the registers kept through a
reset take it as a data term (clock and reset plan, section 2.1); those were
found by reading the RTL, and no check confirms that the list is complete.
Block RAM output registers, I/O-cell flops and negative-edge flops are not told
apart from the rest.
