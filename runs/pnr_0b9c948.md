# Place and route of commit 0b9c948

The RTL of 0b9c948 adds the engine's reads ahead of a claim wait, its release at
hand-over and its link image registers to that of d07583f (hot-rate run record).
The flow is unchanged: `make -k seeds SEEDS="1 2 3 4"` (static placer, router1,
no floorplan) from 17:58 on a worktree of 0b9c948, with the four full-length
simulations, the four-state, netlist and coverage runs sharing the machine.

## Resources

| Resource | Used | Available | d07583f |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 52,639 | 83,640 | 49,815 |
| LUT4 after synthesis | 44,308 | | 42,069 |
| CCU2C after synthesis | 2,780 | | 2,779 |
| TRELLIS_FF | 28,531 | 83,640 | 28,435 |
| DP16KD | 118 | 208 | 118 |
| EHXPLLL | 3 | 4 | 3 |
| DCCA | 7 | 56 | 7 |

## Placement estimates

nextpnr's timing estimate after placement, in MHz.

| Seed | clk_core (50) | clk_sram (125) | clk_rx (150) | clk_tx (150) | clk_usb (60) |
|---|---|---|---|---|---|
| 1 | 37.23 | 100.19 | 171.26 | 112.57 | 110.73 |
| 2 | 38.21 | 99.57 | 157.60 | 101.97 | 117.32 |
| 3 | 35.75 | 90.62 | 129.05 | 133.10 | 115.55 |
| 4 | 38.21 | 86.30 | 115.51 | 103.27 | 123.61 |

## Routing

Figures in MHz, slack in ns.

| Clock | Target | Seed 1 | Slack | Seed 2 | Slack | Seed 3 | Slack | Seed 4 | Slack | d07583f seed 1 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 50.00 | 51.01 | 0.397 | 51.05 | 0.412 | 47.92 | -0.867 | 49.68 | -0.128 | 50.47 |
| clk_rx | 150.01 | 212.27 | 1.955 | 183.52 | 1.217 | 169.03 | 0.750 | 181.46 | 1.155 | 158.73 |
| clk_sram | 125.00 | 149.43 | 1.308 | 154.25 | 1.517 | 139.14 | 0.813 | 145.65 | 1.134 | 149.52 |
| clk_tx | 150.01 | 166.56 | 0.662 | 142.45 | -0.354 | 184.81 | 1.255 | 152.63 | 0.114 | 201.78 |
| clk_usb | 60.00 | 106.58 | 7.283 | 114.44 | 7.928 | 111.79 | 7.721 | 118.27 | 8.211 | 110.33 |

Seed 1, the committed seed, meets every clock. Seeds 2, 3 and 4 each miss one
clock: clk_tx on seed 2 by 0.35 ns, clk_core on seed 3 by 0.87 ns and on seed 4
by 0.13 ns. nextpnr reported no hold violation on any seed. The release
condition, every clock with hold on the committed seed and on at least one of
three others, is therefore not met on 0b9c948; on d07583f it was met by seeds 1
and 2, with the hot scenario at 3.15 M headers/s.

`make bitstream SEED=1` packed seed 1 into 1,463,054 bytes. The placement
picture is `figures/pnr_0b9c948_seed1.png`. Router1 took 2,621 s (seed 1),
2,933 s (seed 2), 3,055 s (seed 3) and 5,266 s (seed 4).

```
seed 1
Info: Max frequency for clock '$glbnet$clk_core': 51.01 MHz (PASS at 50.00 MHz)
Info: 6.26 ns logic, 13.34 ns routing
Info:   clk-to-q  4.10  4.10 Source u_sram.ports[7].response_fifo.storage.ram.rows[0].columns[0].tile.ram.DOA14
Info:      setup  0.00  19.60 Source u_core.g_engine[7].u_engine.look_pending_TRELLIS_FF_Q.DI
seed 2
ERROR: Max frequency for clock   '$glbnet$clk_tx': 142.45 MHz (FAIL at 150.01 MHz)
Info:    routing  4.23  6.76 Net u_egress.head_read (117,55) -> (35,70)
Info:                          Sink u_egress.bridge.events.ram.rows[0].columns[4].tile.ram.CEB
seed 3
ERROR: Max frequency for clock '$glbnet$clk_core': 47.92 MHz (FAIL at 50.00 MHz)
Info: 2.73 ns logic, 18.13 ns routing
Info:   clk-to-q  0.40  0.40 Source u_sram.ports[5].response_fifo.bridge.rd_sees_wr.meta_TRELLIS_FF_DI.Q
Info:      setup  0.00  20.87 Source u_core.g_engine[6].u_engine.look_next_TRELLIS_FF_Q_7.DI
seed 4
ERROR: Max frequency for clock '$glbnet$clk_core': 49.68 MHz (FAIL at 50.00 MHz)
Info: 4.08 ns logic, 16.05 ns routing
Info:   clk-to-q  0.40  0.40 Source u_sram.accepted_count.crossing.stable_TRELLIS_FF_Q_13.Q
Info:    routing  3.41  8.70 Net u_core.u_sequencer.wr_valid_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_2_Q_LUT4_D_Z[2] (14,9)
Info:      setup  0.00  20.13 Source u_core.g_engine[0].u_engine.forward_word[1]_TRELLIS_FF_Q_10.M
```

clk_core meets on seeds 1 and 2 by 0.40 and 0.41 ns, a little more than on
d07583f (0.19 and 0.45 ns), and misses on seed 3 by 0.87 ns and on seed 4 by
0.13 ns. On seeds 1 to 3 its path is still the engine's claim look-up from the
SRAM response FIFO into the registered answer, with two thirds to seven eighths
of it in routing. On seed 4 it is the commit buffer's forward look-up: the SRAM
controller's accepted-write count, decoded from Gray code, through the
sequencer's buffer count into the forward answer registered in engine 0, with
a 3.41 ns route from X 14 to X 92. The reads ahead appear on none of them.

Seed 2 misses clk_tx by 0.35 ns, which met on every seed of d07583f (188.7 to
211.6 MHz): the egress bridge's event memory read enable runs 4.23 ns from
(117,55) to a block RAM tile at (35,70), because the event memory's tiles were
placed across the die beside the grown core. Seed 3 also exceeds the crossing
bound of the core reset release into the rx and tx domains (6.84 ns against
6.67 ns, `u_ingress.bridge.joint_reset.wr_release` and
`u_egress.status_crossing.ends.rd_release`), where seeds 1 and 2 leave 2.5 ns.

## Crossings

`scripts/check_crossings.py` passed on seeds 1 and 2: every netlist crossing is
reported by nextpnr, and the unclocked divider and stop pins are within 1.82 to
5.29 ns of their 20 ns bound. On seed 3 it failed on the core reset release
above. It passed on seed 4 (0.92 to 6.80 ns of 20 ns).

## Not run or not checked

The routes shared the machine with the full-length runs, so router times are
longer than unloaded. nextpnr prints hold violations, not hold slack, so hold
is reported as the count of violations (0 on every seed that finished).
