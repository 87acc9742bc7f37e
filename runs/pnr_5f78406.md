# Place and route of commit 5f78406 (seeds 1, 3 and 4 meet every clock, seed 2 misses clk_sram)

Commit 5f78406 holds back the SRAM reads that the engines used to drop (run
record of the hot scenario's SRAM words): a once copy in word 1, the
sequencer's registered guess of a claimed successor and reads ahead after the
claim. Flow and placement regions are those of d3e6900. `make seeds` ran on a
worktree of 5f78406 from 11:47 (static placer, router1, `fpga/regions.py`),
beside the four full-length runs, the coverage, four-state and netlist runs
and two out-of-context runs of the core.

## Resources

After synthesis 47,033 LUT4, 2,720 CCU2C, 30,285 flip-flops and 110 DP16KD
(netlist MD5 11ec985bb678d1af7a37a5377c81464f), 1,394 LUT4 and 326
flip-flops more than d3e6900. Placed: TRELLIS_COMB 54,581 of 83,640 (65%),
TRELLIS_FF 30,126 (36%), DP16KD 110 of 208 (53%), EHXPLLL 3 of 4.

## Routing

Figures in MHz after routing, slack in ns.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.00 | 52.20, +0.843 | 52.65, +1.007 | 53.15, +1.184 | 50.11, +0.044 |
| clk_rx | 150.01 | 170.18, +0.790 | 158.08, +0.340 | 153.30, +0.143 | 163.53, +0.551 |
| clk_sram | 125.00 | 131.46, +0.393 | 123.27, -0.112 (miss) | 125.34, +0.022 | 129.70, +0.290 |
| clk_tx | 150.01 | 199.44, +1.652 | 200.48, +1.678 | 171.50, +0.835 | 199.84, +1.662 |
| clk_usb | 60.00 | 114.34, +7.920 | 109.63, +7.544 | 108.28, +7.431 | 113.07, +7.822 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 3,357 s | 3,741 s | 1,807 s | 2,894 s |

Seeds 1 (the committed seed), 3 and 4 meet every clock with no hold
violation, and seed 2 misses clk_sram. The margins are smaller than on d3e6900 (clk_core +1.59 ns or more
there): clk_core +0.044 ns on seed 4, clk_sram +0.022 ns and clk_rx
+0.143 ns on seed 3. Router1 took up to 3,741 s against 2,017 to 2,361 s.
Seed 2 misses clk_sram by 0.112 ns (123.27 MHz of 125) on a reset path from
the accepted-write count's reset register (`u_sram.accepted_count.src_rst`)
to the reset of `u_sram.spare_valid`, 0.86 ns of logic and 7.25 ns of
routing. Seed 2 of d3e6900 had its worst clk_sram path from the same register
and met with +1.35 ns. The SRAM controller's RTL did not change, so the miss
follows the placement of the larger core. The path was not read further. No option that allows a failed or unconstrained result
was used.

```
seed 1, worst clk_core path
Source u_core.g_engine[5].u_engine.look_claimed_TRELLIS_FF_Q.Q
2.73 ns logic, 16.42 ns routing, to u_core.g_engine[5].u_engine.look_claimed_TRELLIS_FF_Q.DI
```

The worst core path is still the claim look-up into its registered answer,
now with 16.42 ns of routing (15.04 ns on d3e6900). The other clocks' worst
paths were not read.

## Crossings

`scripts/check_crossings.py` passed on all four seeds: every netlist
crossing is reported by nextpnr and within one period of the faster clock.
Maximum routed delay in ns:

| Crossing | bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core to clk_rx | 6.67 | 3.91 | 4.94 | 4.74 | 4.62 |
| clk_core to clk_sram | 8.00 | 4.60 | 5.81 | 5.47 | 5.74 |
| clk_core to clk_tx | 6.67 | 3.23 | 4.94 | 4.74 | 4.62 |
| clk_core to clk_usb | 16.67 | 5.21 | 5.36 | 5.16 | 5.24 |
| clk_rx to clk_core | 6.67 | 2.58 | 3.27 | 3.32 | 2.86 |
| clk_rx to clk_tx | 6.67 | 1.25 | 1.43 | 1.47 | 1.12 |
| clk_sram to clk_core | 8.00 | 5.74 | 5.84 | 5.91 | 6.41 |
| clk_tx to clk_core | 6.67 | 2.44 | 1.91 | 1.91 | 2.20 |
| clk_tx to clk_rx | 6.67 | 0.92 | 0.79 | 0.77 | 0.79 |
| clk_usb to clk_core | 16.67 | 1.91 | 4.07 | 2.78 | 3.09 |

## Wire demand

`fpga/congestion.py` on seed 1: die mean 51.48 tracks per tile (49.12 on
d3e6900), peak tile 263.60 (212.65); the hottest 8 x 8 windows (125.1, 124.1,
122.2 tracks) lie at Y 40 to 47, X 56 to 87, where the engines, the sequencer
and the host bridge meet.

## Bitstream and picture

`make bitstream SEED=1` packed seed 1 with ecppack into 1,478,741 bytes (MD5
902ee1c6a332608eef706d9f88fced54). The placement picture is
`figures/pnr_5f78406_seed1.png`.

## Not run or not checked

nextpnr prints hold violations, not hold slack, so
hold is the count of violations. `make full` was not run on 5f78406, so the
byte-for-byte reproduction of these figures from a clean checkout, shown for
d3e6900, is not shown for this commit.
