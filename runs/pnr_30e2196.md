# Place and route of 30e2196, release 2.0 candidate

The RTL of 30e2196 adds to that of 5f78406 the counter threshold trigger, the
register block's owed reads, the parser's bounded edit precedence, the SRAM
controller's reset tree and the sequencer's two tail image registers.
`fpga/pins.lpf` and `fpga/regions.py` are those of 5f78406 byte for byte
(`git diff 5f78406 30e2196 -- fpga/pins.lpf fpga/regions.py` is empty). The
four seeds were routed side by side with `make seeds` in a worktree of 30e2196
(placer static, no allow option), beside four full-length runs, a CI run and
out-of-context runs of the core, with load averages of 13 to 34 on 15 cores.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core, 50 MHz | 52.01 MHz, +0.774 ns | 53.34, +1.253 | 50.08, +0.033 | 53.50, +1.308 |
| clk_rx, 150.01 MHz | 163.13 MHz, +0.536 ns | 151.72, +0.075 | 157.31, +0.309 | 152.25, +0.098 |
| clk_sram, 125 MHz | 141.70 MHz, +0.943 ns | 149.12, +1.294 | 147.99, +1.243 | 153.75, +1.496 |
| clk_tx, 150.01 MHz | 183.65 MHz, +1.221 ns | 157.23, +0.306 | 189.07, +1.377 | 177.68, +1.038 |
| clk_usb, 60 MHz | 111.23 MHz | 105.97 | 105.39 | 103.24 |
| hold violations | 0 | 0 | 0 | 0 |
| router1 time | 3,195 s | 2,967 s | 3,368 s | 3,880 s |

Every seed meets every clock with no hold violation (`scripts/timing_summary.py`:
4 passed, 0 failed). The design takes 54,621 TRELLIS_COMB, 30,363
flip-flops, 110 DP16KD, 95 I/O and 3 PLLs on every seed (54,581 TRELLIS_COMB and
30,126 flip-flops on 5f78406); synthesis gives 47,039 LUT4 (netlist MD5
993f0add987de40e3a007e1af887bbbe).

clk_sram gained about 20 MHz on every seed (123.27 to 131.46 MHz on 5f78406).
The reset net that failed seed 2 of 5f78406 (614 sinks from the combined
core-or-sram reset) now drives 12 flip-flops, and the per-group reset copies
release one clk_sram edge later (`runs/sram_reset_fanout.md`). Out of context
no clk_sram worst path is a reset path; the worst clk_sram paths of these four
routes were not read. clk_core stays thin on seed 3 (+0.033 ns), on the
claim look-up path that limits the core out of context, and clk_rx is thin on
seeds 2 and 4 (+0.075 and +0.098 ns, from the training pulse of the ingress
link on seed 2):

```
seed 1, worst clk_core path
Source u_core.g_engine[3].u_engine.head_next_TRELLIS_FF_DI.Q
2.38 ns logic, 16.85 ns routing
seed 3, worst clk_core path
Source u_core.g_engine[4].u_engine.look_claimed_TRELLIS_FF_Q.Q
2.73 ns logic, 17.23 ns routing
seed 2, worst clk_rx path
Source u_ingress.train.trained_pulse_TRELLIS_FF_Q.Q
1.74 ns logic, 4.85 ns routing
```

## Crossings

`scripts/check_crossings.py` passed on all four seeds: every netlist
crossing is reported by nextpnr and within one period of the faster clock.
Maximum routed delay in ns:

| Crossing | bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core to clk_rx | 6.67 | 5.03 | 5.10 | 4.79 | 5.33 |
| clk_core to clk_sram | 8.00 | 5.20 | 4.20 | 5.44 | 5.42 |
| clk_core to clk_tx | 6.67 | 4.55 | 3.78 | 4.79 | 4.77 |
| clk_sram to clk_core | 8.00 | 2.95 | 3.17 | 3.13 | 3.33 |

The other pairs and the asynchronous resets are listed in each seed's
`crossings.txt`; on seed 1 clk_rx to clk_core is 2.69 ns, clk_tx to
clk_core 1.88 ns, clk_usb to clk_core 2.29 ns and clk_core to clk_usb
5.21 ns.

`fpga/congestion.py` on seed 1: die mean 51.25 tracks per tile (51.48 on
5f78406), peak tile 235.06.

## Bitstream and picture

ecppack packed seed 1 into 1,473,544 bytes (MD5
20589f979488b24e94d9c928166fbc37). The placement picture is
`figures/pnr_30e2196_seed1.png`.

## Earlier attempts

A first route of the trigger with the owed reads alone, seed 1, met every
clock (clk_core 54.35 MHz, clk_sram 130.29 MHz). The first two-seed route of
4f57c86 stopped in synthesis on conflicting drivers: the tail image registers
shared one loop variable between three processes, which yosys made a register
driven from each, and the log check of `fpga/synth.sh` stopped the stage. The
loop variables were split in 30e2196. A first start of these four routes was
lost when the disk filled and the shell that ran them was restarted, and they were run again from the
start.

## Not run or not checked

nextpnr prints hold violations, not hold slack. `make full` was not run on
30e2196, so the reproduction of these figures from a clean checkout is not
shown, and release 2.0 is not declared.
