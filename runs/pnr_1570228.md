# Place and route of commit 1570228 (release condition met)

Commit 1570228 has the RTL and synthesis script of 7602049; its synthesized
netlist is the same file (equal MD5 sums of `build/synth/dm_top.json` in the
two worktrees). It adds the second region of `fpga/regions.py`, which binds the
ingress header memory's sixteen block RAMs to X 2 to 66 on rows 46 and 70
beside the deframer, after the clk_rx misses of 7602049 (its run record). The
egress event memory keeps its region. `make -k seeds SEEDS="1 2 3 4"` ran on a
worktree of 1570228 from 00:18 (static placer, router1, `fpga/regions.py`, no
floorplan), beside the last route of 7602049 and, from 00:19, a `make full` of
1570228 in a clean clone.

## Resources

TRELLIS_COMB 53,129 of 83,640 (63%), TRELLIS_FF 29,796 (35%), DP16KD 110 of 208
(52%), EHXPLLL 3 of 4; after synthesis 45,621 LUT4 and 2,708 CCU2C.

## Routing

Figures in MHz after routing, slack in ns; placement estimates in brackets.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.00 | 56.61, +2.336 (42.54) | 54.89, +1.783 (41.87) | 54.57, +1.675 (39.22) | 56.39, +2.266 (41.27) |
| clk_rx | 150.01 | 171.91, +0.849 (122.29) | 162.97, +0.530 (126.82) | 178.03, +1.049 (122.12) | 178.79, +1.073 (131.25) |
| clk_sram | 125.00 | 142.17, +0.966 (97.76) | 140.90, +0.903 (91.69) | 142.43, +0.979 (95.49) | 151.68, +1.407 (98.96) |
| clk_tx | 150.01 | 185.39, +1.272 (134.21) | 190.15, +1.407 (134.17) | 163.59, +0.553 (111.10) | 144.93, -0.234 (101.33) |
| clk_usb | 60.00 | 112.84, +7.804 (114.81) | 115.39, +8.000 (109.36) | 116.29, +8.067 (121.74) | 112.97, +7.814 (120.92) |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 2,385 s | 2,290 s | 2,336 s | 2,505 s |

Seeds 1, 2 and 3 meet every clock with no hold violation; seed 1 is the
committed seed. So the release condition, every clock with hold on the
committed seed and on at least one of three others, all four reported, is met
on 1570228, whose RTL is the RTL of the full-length runs of 7602049. Seed 4
misses clk_tx by 0.23 ns. No option that allows a failed or unconstrained
result was used.

Against 7602049, clk_rx rose from 134.84 to 149.25 MHz to 162.97 to 178.79
MHz and clk_core stayed at 54.57 to 56.61 MHz; router1 took 38 to 42 minutes
against 70 to 144. The header memory sits at X 26 to 60 (rows 46 and 70, seed
1) and the egress event memory at X 91 to 116.

```
seed 1, worst path of each clock
clk_core  Source u_core.g_engine[2].u_engine.head_next_TRELLIS_FF_DI.Q
          2.73 ns logic, 14.93 ns routing, 17.66 ns to u_core.g_engine[2].u_engine.count_TRELLIS_FF_Q_2.CE
clk_rx    Source u_ingress.credit.word_select_TRELLIS_FF_Q.Q
          1.29 ns logic, 4.52 ns routing, 5.82 ns to u_ingress.credit.ack_handshake.to_src.meta_..._TRELLIS_FF_Q.CE
clk_sram  Source u_sram.pins.slot_write_TRELLIS_FF_Q.Q
          1.29 ns logic, 5.74 ns routing, 7.03 ns to u_sram.sram_quiet_TRELLIS_FF_Q.DI
clk_tx    Source u_egress.status_crossing.status_tx_TRELLIS_FF_Q_76.Q
          1.48 ns logic, 3.92 ns routing, 5.39 ns to u_egress.framer.choose_status_..._TRELLIS_FF_Q_3.DI
seed 4, clk_tx (missed)
Info:   clk-to-q  0.40  0.40 Source u_egress.framer.issue_tag_..._TRELLIS_FF_DI_1.Q
Info:    routing  2.88  3.28 Net u_egress.framer.issue_half_LUT4_Z_10_D_LUT4_Z_C[1] (121,44) -> (93,69)
Info:    routing  1.70  5.16 Net u_egress.framer.payload_TRELLIS_FF_Q_1_CE[1] (93,69) -> (109,60)
Info:    routing  1.56  6.90 Net u_egress.framer.payload_TRELLIS_FF_Q_CE (109,60) -> (114,44)
Info: 0.75 ns logic, 6.14 ns routing
```

Seed 4's clk_tx path is the egress framer's payload register enable, with one
of its LUTs at (93,69), beside row 70 of the event memory region; the seed's
event memory tiles were not listed. It was left as it is.

## Crossings

`scripts/check_crossings.py` passed on all four seeds: every netlist crossing
is reported by nextpnr and within one period of the faster clock.

| Crossing | bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core to clk_rx | 6.67 | 4.22 | 4.94 | 4.78 | 4.43 |
| clk_core to clk_sram | 8.00 | 4.66 | 5.55 | 5.36 | 4.86 |
| clk_core to clk_tx | 6.67 | 4.22 | 4.94 | 4.78 | 4.43 |
| clk_core to clk_usb | 16.67 | 4.82 | 5.60 | 5.20 | 4.76 |
| clk_rx to clk_core | 6.67 | 3.10 | 3.62 | 3.01 | 3.36 |
| clk_rx to clk_tx | 6.67 | 1.41 | 1.18 | 1.20 | 1.15 |
| clk_sram to clk_core | 8.00 | 5.51 | 4.37 | 4.78 | 5.30 |
| clk_tx to clk_core | 6.67 | 2.45 | 2.12 | 2.24 | 2.38 |
| clk_tx to clk_rx | 6.67 | 0.98 | 0.97 | 1.21 | 1.20 |
| clk_usb to clk_core | 16.67 | 2.25 | 2.17 | 1.99 | 1.98 |

The unclocked divider and stop pins take 1.96 to 2.51 ns of 20 ns.

## Wire demand

`fpga/congestion.py` on seed 1: die mean 48.37 tracks per tile, peak tile
217.28; the hottest 8 x 8 windows (110.5, 105.1, 103.7 tracks) lie under block
RAM row 22 at X 56 to 111, where the SRAM controller, the engines and the host
bridge meet.

## Bitstream and picture

`make bitstream SEED=1` packed seed 1 with ecppack into 1,443,525 bytes. The
placement picture is `figures/pnr_1570228_seed1.png`.

## Not run or not checked

nextpnr prints hold violations, not hold slack, so hold is the count of
violations (0 on every seed). Pad timing is not part of these figures; the
pin budgets are in the interface and SRAM datasheets on assumed board figures.
