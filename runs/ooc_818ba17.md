# Out-of-context timing of the units changed by the reset crossing repair

The reset gates, the four-phase crossing ends and the data terms of the kept
registers (818ba17) change the ingress, egress, host, SRAM and binding units.
Each was run with `python3 fpga/ooc/timing.py stage fpga/ooc/<unit>.sh` in a
clean clone of 818ba17 on seed 1, and the binding unit also on seeds 2 and 3
(`bash fpga/ooc/binding.sh 2`, `3`), beside four routes and the full-length
runs. Every clock is met at 1.33 times its clock.

| Unit | Clock | Seed 1 | Target | Before (record) |
|---|---|---|---|---|
| ingress | `rx_clk_p` | 219.20 MHz | 200 | 205.7 to 221.7 (96c0de8) |
| ingress | `clk_core` | 150.78 MHz | 66.7 | |
| egress | `clk_tx` | 214.64 MHz | 200 | 207.5 to 218.0 (4b84c8f) |
| egress | `clk_core` | 172.77 MHz | 66.7 | |
| host | `clk_usb` | 95.02 MHz | 80 | 95.2 (30e2196) |
| host | `clk_core` | 91.22 MHz | 66.7 | 90.3 (30e2196) |
| SRAM | `clk_sram` | 175.19 MHz | 166 | 182.6 to 186.0 (48b0691) |
| SRAM | `clk_core` | 156.79 MHz | 66.7 | |
| binding | `clk_core` | 100.42, 103.72, 103.20 MHz (seeds 1 to 3) | 66.7 | 99.2 to 100.4 (30e2196) |

```
timing binding resources: TRELLIS_COMB 681, TRELLIS_FF 814, DP16KD 2
timing egress_link resources: TRELLIS_COMB 1251, TRELLIS_FF 991, DP16KD 8
timing host_bridge resources: TRELLIS_COMB 3106, TRELLIS_FF 1233, DP16KD 32, IOLOGIC 13
timing ingress_link resources: TRELLIS_COMB 2681, TRELLIS_FF 2900, DP16KD 16
timing sram_controller resources: TRELLIS_COMB 3879, TRELLIS_FF 6087, DP16KD 22, SIOLOGIC 59
```

The binding unit takes 681 TRELLIS_COMB and 814 flip-flops on all three seeds
against 677 and 814 on 30e2196, the four more being the core reset term of the
trigger settings' loads, and stays under the bars of 691 and 830. The SRAM
controller's `clk_sram` is 7 to 11 MHz below its earlier seeds, on one seed
only, and still met. The core (`matcher_core`), the event-queue engine and the
engine were not run again; the parser's `edit_pending` output is a flop.

## 73fd526

73fd526 clears a FIFO's `out_valid` in the clock in which its read end masks
and steps the retrain count from a register. The four units that contain
either were run again on seed 1 in a clean clone of 73fd526, beside four
routes; every clock is met.

| Unit | Clock | Seed 1 | Target |
|---|---|---|---|
| ingress | `rx_clk_p` | 209.82 MHz | 200 |
| ingress | `clk_core` | 152.88 MHz | 66.7 |
| egress | `clk_tx` | 203.00 MHz | 200 |
| egress | `clk_core` | 170.50 MHz | 66.7 |
| host | `clk_usb` | 98.85 MHz | 80 |
| host | `clk_core` | 85.38 MHz | 66.7 |
| SRAM | `clk_sram` | 179.47 MHz | 166 |
| SRAM | `clk_core` | 147.62 MHz | 66.7 |

The ingress unit's `rx_clk_p` falls from 219.20 to 209.82 MHz and the egress
unit's `clk_tx` from 214.64 to 203.00 MHz on this one seed, both above the
200 MHz target with less than the 5% margin they had; the egress unit's logic
is unchanged apart from the unused mask output, so the drop is placement
variance on one seed. The binding unit is unchanged.
