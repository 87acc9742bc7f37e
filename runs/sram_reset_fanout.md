# Reset fanout of the SRAM controller

Seed 2 of the full-device route of commit 5f78406 missed `clk_sram` by
0.112 ns on a reset path of the SRAM controller, from the synchronized core
reset (`accepted_count.src_rst`) through the OR with `rst_sram` into the reset
of a head queue flag (`spare_valid`), with 7.25 ns of routing. That OR drove
one net to 614 flip-flops in every part of the controller: the 50 arrival,
head queue and room flags, the 4 read tags of the pin pipeline and all 560
flops of the two fanout stages. Commits 6088481 and 48b0691 replace it with a
tree of local copies (SRAM controller datasheet, section 5.1).

## Cause and fix

Commit 6088481 gives every group of sram-domain flops in `sram_controller` a
flip-flop copy of its reset, set asynchronously by the source and released on
the next `clk_sram` edge. There are sixteen copies: one per port for the head
queue flags, one each for the pin read tags, the fanout, the arbiter, the
write queue, the pin registers and the quiet flag. The OR now drives the
twelve copies of the combined reset, and each group's reset starts at a flop.
The copies carry a keep attribute. Without it yosys merges them into two
flops (6,064 TRELLIS_FF after `synth_ecp5` against 6,078 with it). The head
queue flags moved into per-port registers of the `source` generate block,
because Verilator lint rejects one vector whose bits are reset by different nets
(MULTIDRIVEN).

That left the fanout copy with 560 sinks. Commit 48b0691 resets only the 20
valid flags of `sram_fanout`, because its 540 data registers are read only
with their flags.

## Method

Each state ran `OOC_OUT=build/sram/ooc_<state>_s<seed> fpga/ooc/sram.sh
<seed>` for seeds 1 to 3 side by side (`clk_sram` 166.0 MHz, `clk_core`
66.7 MHz). The state before is commit 482bed8, whose SRAM RTL is that of
5f78406. For the reset nets the same nextpnr command ran again twice on the
same netlist and seed, once with `--detailed-timing-report` for the arrival
time at every register pin, and once with a `--post-route` Python script that
takes `ctx.getNetinfoRouteDelay` for every sink of each net with ten or more
LSR sinks. Both repeats printed the same Fmax as `sram.sh` on every seed, so
they routed the same placement. Arrival is counted from the `clk_sram` edge
and includes clock-to-out, routing and the OR.

## Result

| Figure, seed 1 / 2 / 3 | 482bed8 | 6088481 | 48b0691 |
|---|---|---|---|
| `clk_sram`, MHz (target 166.0) | 173.82 / 180.73 / 181.36 | 174.19 / 185.46 / 176.34 | 182.82 / 182.58 / 186.01 |
| `clk_core`, MHz (target 66.7) | 136.86 / 153.42 / 142.55 | 132.36 / 172.32 / 147.04 | 128.53 / 155.67 / 150.22 |
| combined reset (OR output), sinks | 614 | 12 | 12 |
| its latest arrival at a reset pin, ns | 4.65 / 4.03 / 4.53 | 3.42 / 2.27 / 2.50 | 1.73 / 2.49 / 2.55 |
| synchronized core reset to the OR, routing ns | 1.98 / 1.50 / 1.97 | 0.96 / 0.77 / 0.78 | 0.17 / 0.76 / 0.61 |
| OR to its farthest sink, routing ns | 2.09 / 1.95 / 1.98 | 1.89 / 0.92 / 1.14 | 0.98 / 1.16 / 1.37 |
| fanout copy, sinks and latest arrival, ns | (on the OR) | 560, 2.97 / 2.86 / 2.81 | 20, 1.99 / 1.58 / 1.83 |
| TRELLIS_COMB / TRELLIS_FF | 3,794 / 5,932 | 3,793 / 5,948 | 3,795 / 5,948 |

The other reset nets of the controller on 48b0691 are listed below with their
latest arrival on seeds 1 / 2 / 3.

| Net | Source | Sinks | Arrival, ns |
|---|---|---|---|
| pin registers (`pins_rst`) | copy 14 | 228 flops, 58 I/O cells | 3.13 / 3.35 / 3.25 |
| write queue (`queue_rst`) | copy 13 | 253 | 1.92 / 1.98 / 1.78 |
| quiet flag (`quiet_rst`) | copy 15 | 36 | 1.61 / 1.84 / 1.87 |
| arbiter (`arbiter_rst`) | copy 12 | 22 | 1.13 / 1.12 / 1.32 |
| accepted-write count (`rst_core_sram`) | core reset synchronizer | 31 | 1.32 / 1.09 / 1.09 |
| sram ends of all 20 FIFOs | one bridge synchronizer | 476 | 2.56 / 2.88 / 2.47 |
| core ends of all 20 FIFOs | one bridge synchronizer | 492 | 2.67 / 2.71 / 2.46 |

Before the tree the pin registers, write queue, arbiter and quiet flag took
`rst_sram` directly, 597 LSR sinks. It is a port out of context, so those
paths had no timing there. The widest enable net is `hold` (84 CE sinks, 1.80
to 2.26 ns), unchanged.

The worst `clk_sram` paths are not reset paths before or after. On 482bed8
seeds 1 and 3 end on the arbiter's choice (5.75 and 5.51 ns) and seed 2 on a
block RAM output into a first arrival register (5.53 ns). On 48b0691 seeds 2
and 3 end on a block RAM output (5.48 and 5.38 ns) and seed 1 on the quiet
flag, five LUT levels from a port's arrival flag:

```
Info:   clk-to-q  0.40  0.40 Source source[6].arrive_q_TRELLIS_FF_Q.Q
Info:      logic  0.18  5.35 Source sram_quiet_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  5.47 Source sram_quiet_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 4.18 ns routing
```

The worst `clk_core` path is the idle logic on both ends (7.31 ns on seed 1
before, 7.78 ns after), a path this change does not touch.

## Reset behaviour

Each group now leaves reset one `clk_sram` edge after its source. To check
that the ports do not see it, a wrapper around the unit testbench logged the
core-side port signals (`req_ready`, `rsp_valid`, `rsp_data`,
`write_accepted_count`, `idle`) on every `clk_core` edge and the SRAM pins on
every `clk_sram` edge, for the RTL of 482bed8 and of 48b0691. The logs were
identical for Verilator seeds 1 to 3 (20,000 cycles a phase, with the
power-on, sram and core resets of each run) and for Icarus seed 5 (3,000
cycles, four-state). With `IDLE_HOLD` planted at 5 the seed 1 logs differed
at line 20,138, where `idle` rose one core clock later. The wrapper was run by
hand from the build folder and is not kept.

## Checks run

| Check | Result |
|---|---|
| `tb/unit/sram/run.sh` on 6088481 and on 48b0691 | passed, seed 1 with 75,690 reads, 41,118 writes and 20 of 20 first-cycle accesses as before |
| `scripts/run_units.sh` on 48b0691 | 9 units passed |
| `scripts/lint.sh` on 48b0691 | both views clean |
| `bash tb/top/run.sh ci` on 48b0691 | 52 passed, 0 failed, `reset_sram` included |
| `fpga/synth.sh` on 48b0691 | 47,044 LUT4 and 30,301 flip-flops (47,033 and 30,285 on 5f78406), all 16 copies present, arbiter 5 LUT levels |

## Not run or not checked

No full-device place and route was run, so the miss of seed 2 on 5f78406 is
not shown gone. The reset paths from `rst_sram` into its four copies and from
the core reset into its synchronizer start at ports out of context and were
not timed. Seed 4 out of context was not run. The bridge synchronizers of the
twenty crossing FIFOs are still merged by yosys into one pair per domain (476
and 492 sinks). Keeping them apart would give every bridge the same OR of
`rst_core` and `rst_sram` in front of its synchronizers, a LUT-driven net to
some 80 flops across the controller, so they were left as they are. The pin
registers' copy drives 286 sinks including the pad cells, the latest arrival
of any reset net of the controller out of context. The four-state, netlist and
full-length top-level runs were not repeated.
