# Place and route of the release candidate, commit d07583f

The RTL of d07583f (the word-1-first engine held until its result is taken, the
parser's edit precedence, the sequencer's drain after a withdrawn claim and
the SRAM arbiter in kept levels) was synthesized with the sram, ingress, egress
and host units mapped as modules of their own (`runs/synth_depth.md`) and
placed and routed on four seeds side by side from a clean worktree, with
`make synth` and `make -k seeds SEEDS="1 2 3 4"` (static placer, router1, no
floorplan), from 05:13. Four full-length simulations and the CI runs shared the
machine. Later commits up to the landed head change no RTL and no flow script.

## Resources

| Resource | Used | Available | fe79d39 |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 49,815 | 83,640 | 50,488 |
| LUT4 after synthesis | 42,069 | | 42,584 |
| CCU2C after synthesis | 2,779 | | 2,844 |
| TRELLIS_FF | 28,435 | 83,640 | 26,716 |
| DP16KD | 118 | 208 | 117 |
| EHXPLLL | 3 | 4 | 3 |
| DCCA | 7 | 56 | 7 |

## Placement estimates

nextpnr's timing estimate after placement, in MHz.

| Seed | clk_core (50) | clk_sram (125) | clk_rx (150) | clk_tx (150) | clk_usb (60) |
|---|---|---|---|---|---|
| 1 | 37.78 | 94.38 | 115.06 | 152.04 | 112.41 |
| 2 | 39.51 | 97.81 | 120.47 | 154.97 | 112.54 |
| 3 | 37.59 | 99.62 | 117.58 | 184.95 | 117.27 |
| 4 | 38.13 | 96.59 | 126.12 | 138.95 | 117.40 |

Against fe79d39 the clk_sram estimates rose from 82.7 to 91.7 MHz to 94.4 to
99.6 MHz and the clk_tx estimates from 95.3 to 108.2 MHz to 139.0 to 185.0 MHz,
while the clk_rx estimates fell from 144.2 to 161.0 MHz to 115.1 to 126.1 MHz.
As before, routing came out well above the estimates.

## Routing

Seed 1, the committed seed (`SEED ?= 1` in the Makefile), finished routing after
6,048 s of router1 and meets every clock. Seed 2 finished last and meets every
clock. Seed 3 finished after 4,445 s and seed 4 after 6,882 s, and both miss
clk_core only. Figures in MHz, slack in ns.

| Clock | Target | Seed 1 | Slack | Seed 2 | Slack | Seed 3 | Slack | Seed 4 | Slack | fe79d39 seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 50.00 | 50.47 | 0.188 | 51.15 | 0.450 | 48.20 | -0.749 | 49.84 | -0.065 | 49.42 |
| clk_rx | 150.01 | 158.73 | 0.366 | 174.86 | 0.947 | 158.00 | 0.337 | 153.85 | 0.166 | 176.49 |
| clk_sram | 125.00 | 149.52 | 1.312 | 154.23 | 1.516 | 159.69 | 1.738 | 153.02 | 1.465 | 101.63 |
| clk_tx | 150.01 | 201.78 | 1.710 | 197.98 | 1.615 | 211.60 | 1.940 | 188.68 | 1.366 | 152.74 |
| clk_usb | 60.00 | 110.33 | 7.602 | 110.47 | 7.614 | 115.37 | 7.998 | 104.68 | 7.113 | 97.61 |

nextpnr reported no hold violation on any of the four seeds. The logs of the
first run were lost when the machine was replaced, so the four seeds were
routed again on the new machine (see Repeat run below), with the same figures.
`scripts/check_crossings.py` passed on each seed: every netlist crossing is reported
by nextpnr, and the three unclocked divider and stop pins are within 1.27 to
5.23 ns of their 20 ns bound. `make bitstream SEED=1` packed seed 1
into a bitstream of 1,420,917 bytes. The placement picture is
`figures/pnr_d07583f_seed1.png`.

```
seed 1
Info: Max frequency for clock '$glbnet$clk_core': 50.47 MHz (PASS at 50.00 MHz)
Info: 6.08 ns logic, 13.73 ns routing
Info:   clk-to-q  4.10  4.10 Source u_sram.ports[4].response_fifo.storage.ram.rows[0].columns[0].tile.ram.DOA17
Info:      setup  0.00  19.81 Source u_core.g_engine[4].u_engine.look_pending_TRELLIS_FF_Q.DI
seed 3
Info: Max frequency for clock '$glbnet$clk_sram': 159.69 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$clk_rx': 158.00 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock '$glbnet$clk_core': 48.20 MHz (FAIL at 50.00 MHz)
Info: 2.91 ns logic, 17.83 ns routing
Info:   clk-to-q  0.40  0.40 Source u_sram.ports[5].response_fifo.bridge.rd_sees_wr.meta_TRELLIS_FF_DI.Q
Info:      setup  0.00  20.75 Source u_core.g_engine[2].u_engine.look_pending_TRELLIS_FF_Q.DI
```

clk_sram now meets with 1.3 to 1.7 ns of slack, where it missed by 1.84 ns,
and clk_tx gained about 50 MHz: the arbiter's kept levels and the separate
mapping of the fast units kept their logic at five or six LUT levels. clk_rx
meets on the ingress retrain counter (trained pulse into the Gray count
increment, 6.33 ns on seed 3).

clk_core meets on seed 1 by 0.19 ns and misses on seed 4 by 0.065 ns and on
seed 3 by 0.75 ns, each on the engine's claim look-up into the registered
answer. On seeds 1 and 4 the path starts at the response FIFO's block RAM
output (4.10 ns clock to output), on seed 3 at the synchronized write pointer
of the FIFO, through its not-empty
term into the engine's word 1 arrival; both then run through the query select
and the claim compares, and routing takes two thirds to five sixths of the
path. The engine's claim logic is spread over the upper half of the die (the
seed 3 path runs from X 122 to X 12 and back to X 49).

Seeds 1 (the committed seed) and 2 meet every clock with no hold violation, so
the release condition, the committed seed and at least one of three others, is
met on d07583f. Seeds 3 and 4 miss clk_core only, so the core clock's margin
is small (0.19 and 0.45 ns on the seeds that meet).

## Repeat run

The first run's logs and reports were lost with its machine, seed 2's before
its crossing report and router time had been copied. `make -k seeds SEEDS="1 2
3 4"` was run again from 09:28 on a new machine, on the landed tree (RTL and
flow scripts of d07583f), with nothing else running. Synthesis gave the same
cell counts, and each seed routed to the same clock figures, to the hundredth
of a MHz, as the table above, with no hold violation.

| Seed | Router1 | Unclocked divider and stop pins (bound 20 ns) | Result |
|---|---|---|---|
| 1 | 2,993 s | 1.80 to 4.74 ns | every clock met |
| 2 | 3,462 s | 2.35 to 4.47 ns | every clock met |
| 3 | 2,120 s | 1.27 to 5.23 ns | clk_core 48.20 MHz |
| 4 | 3,323 s | 1.81 to 4.87 ns | clk_core 49.84 MHz |

```
== build/pnr/seed2/report.json
clock                        target MHz  achieved MHz  slack ns  met
$glbnet$clk_core                  50.00         51.15     0.450  yes
$glbnet$clk_rx                   150.01        174.86     0.947  yes
$glbnet$clk_sram                 125.00        154.23     1.516  yes
$glbnet$clk_tx                   150.01        197.98     1.615  yes
clk_usb                           60.00        110.47     7.614  yes
hold violations reported by nextpnr: 0
```

The router times are about half those of the first run, which shared the
machine with four full-length simulations. `make bitstream SEED=1` packed the
repeat run's seed 1 into 1,420,917 bytes, as before.

## Not run

No floorplan region for the engines was tried on this netlist. No full-length
run used the netlist; the full-length runs of d07583f simulate its RTL
(`runs/tb_full.md`), and the netlist smoke run covers the netlist itself
(`runs/tb_netlist.md`).
