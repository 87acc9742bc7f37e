# Place and route of 73fd526, reset crossing repair

The RTL of 73fd526 adds to that of 30e2196 the host decoder's wait on an edit
without a sequence number, the reset gates and four-phase crossing ends, the
PLL C lock loss held on the core clock, the data terms of the registers kept
through a domain reset, and the two timing repairs of the earlier attempt
below. `fpga/pins.lpf` and `fpga/regions.py` are those of 30e2196 byte for
byte. The four seeds were routed side by side with `make seeds` in a clean
clone of 73fd526 (no allow option), beside the trigger full-length run, the
netlist and four-state runs and out-of-context runs, and synthesis gives the
netlist of MD5 48195a5a4f962d87738f589ace888835.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core, 50 MHz | 51.94 MHz, +0.746 ns | 54.15, +1.534 | 51.45, +0.564 | 53.15, +1.186 |
| clk_rx, 150.01 MHz | 151.61 MHz, +0.070 ns | 153.05, +0.132 | 146.82, -0.145 | 143.70, -0.293 |
| clk_sram, 125 MHz | 144.22 MHz, +1.066 ns | 160.23, +1.759 | 153.75, +1.496 | 142.82, +0.998 |
| clk_tx, 150.01 MHz | 175.28 MHz, +0.961 ns | 152.39, +0.104 | 193.72, +1.504 | 185.49, +1.275 |
| clk_usb, 60 MHz | 111.30 MHz | 109.06 | 102.06 | 100.99 |
| hold violations | 0 | 0 | 0 | 0 |
| router1 time | 3,680 s | 3,038 s | 3,792 s | 3,379 s |

Seeds 1 and 2 meet every clock with no hold violation. Seeds 3 and 4 miss
clk_rx by 0.145 and 0.293 ns, and `make seeds` failed on them as it now must
(`seeds: a route stage failed`). Both misses run from `link_rst`, the output of
the `link_release` gate beside the rx pins, through the data term of the CRC
error count's increment into its carry chain beside the core, about 80 tiles
away:

```
seed 4, worst clk_rx path
Source u_ingress.deframer.rst_TRELLIS_FF_Q.Q
routing 3.60 ns  Net u_ingress.link_rst (16,59) -> (95,56)
Sink u_ingress.crc_count.binary_next_CCU2C_S1_4_A0_LUT4_Z.C
1.74 ns logic, 5.22 ns routing
```

The data terms of the kept registers put the reset net into the increments
of the four Gray link counts. 73fd526 steps the retrain count from a register
for the same reason; the CRC, frame and sequence error counts were left
unregistered and now limit clk_rx. Stepping them from registers too is the
fix; it was not routed in this session (README, known issue 1).

The design takes 54,914 TRELLIS_COMB on seed 1 (54,621 on 30e2196), 30,534
flip-flops, 110 DP16KD, 95 I/O and 3 PLLs.

## Crossings

`scripts/check_crossings.py` passed on all four seeds: every netlist
crossing is reported by nextpnr and within one period of the faster clock.
Maximum routed delay in ns:

| Crossing | bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core to clk_rx | 6.67 | 3.06 | 2.85 | 3.30 | 3.31 |
| clk_core to clk_sram | 8.00 | 4.85 | 4.64 | 4.91 | 4.43 |
| clk_core to clk_tx | 6.67 | 4.85 | 4.64 | 4.91 | 4.43 |
| clk_rx to clk_core | 6.67 | 3.20 | 2.98 | 3.26 | 3.22 |
| clk_sram to clk_core | 8.00 | 2.71 | 2.56 | 2.58 | 2.92 |
| clk_core to clk_usb | 16.67 | 5.32 | 5.31 | 5.71 | 5.32 |

`fpga/congestion.py` on seed 1: die mean 52.08 tracks per tile (51.25 on
30e2196), peak tile 235.11.

## Bitstream and picture

`make bitstream` packed seed 1 into 1,482,589 bytes (MD5
33d738b21bbddedc4c2bf9b4a5d57c40). The placement picture is
`figures/pnr_73fd526_seed1.png`.

## Earlier attempt: 818ba17

The four seeds of 818ba17 were started side by side with `make seeds` in a
clean clone, beside the five full-length runs, CI, coverage and the netlist
run. Seeds 1 and 3 finished and missed:

| Figure | Seed 1 | Seed 3 |
|---|---|---|
| clk_core, 50 MHz | 50.43 MHz, +0.169 ns | 49.46, -0.217 |
| clk_rx, 150.01 MHz | 140.17 MHz, -0.468 ns | 143.64, -0.296 |
| clk_sram, 125 MHz | 157.01 MHz, +1.631 ns | 140.21, +0.868 |
| clk_tx, 150.01 MHz | 169.00 MHz, +0.749 ns | 175.75, +0.976 |
| clk_usb, 60 MHz | 108.72 MHz | 108.93 |
| hold violations | 0 | 0 |

Both clk_rx misses ran from the training pulse through the retrain count's
increment to its carry chain, with the two placed 53 and 65 tiles apart (the
path that had +0.075 ns on seed 2 of 30e2196):

```
seed 1, worst clk_rx path
Source u_ingress.trained_pulse_kept_LUT4_Z_C_TRELLIS_FF_Q.Q
routing 4.00 ns  (31,33) -> (96,59)  Sink u_ingress.retrain_count.binary_next...B
1.66 ns logic, 5.47 ns routing
```

The clk_core miss of seed 3 began at the read valid of an SRAM response FIFO,
which the four-phase crossing end had turned into a gate of `out_valid` and the
mask (2.91 ns logic, 17.30 ns routing into the engine). In 73fd526 the retrain
count steps from a register, and the FIFO clears `out_valid` in the clock in
which its read end masks, so the read valid is a flop again. Seeds 2 and 4
were stopped in the router to free their cores for the routes of 73fd526.
Crossings passed on seeds 1 and 3.
