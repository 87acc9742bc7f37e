# SRAM clock on the full device, arbiter in kept levels

The last full route (commit fe79d39, seed 3) reached 101.63 MHz of 125 on
`clk_sram`, 2.56 ns logic and 7.28 ns routing, from the grant through the
arbiter's choice, while the unit alone met 168.6 to 181.6 MHz of 166 MHz on four
seeds. This record finds the cause in the netlists, gives the fix (commit
42e0ebf) and its checks, and compares placement estimates and the full route.
Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, on a machine shared
with other runs (load 13 to 16 on 15 cores).

## Cause

`bash fpga/synth.sh` was run on commit e326951 (the SRAM RTL of fe79d39), the
netlist flattened in yosys, and the LUT depth from a flop into every flop of
the arbiter counted, a carry chain counting one level. The same count was made
on the unit netlist of `fpga/ooc/sram.sh`. The count that `fpga/synth.sh` now
makes is the same, and the path listings below come from a longer version of
it in the build folder.

| Netlist | Arbiter flops | LUT levels into the arbiter | Deepest other `clk_sram` path of the unit | Deepest path of the design |
|---|---|---|---|---|
| unit alone, e326951 | 20 | 6 | 6 | 6 |
| whole design, e326951 | 20 | 12 (19 flops) and 13 (1) | 6 | 15 |

The unit's other paths kept their depth in context, and only the arbiter grew.
In context its prefix terms were mapped as a ripple chain, one LUT per source:

```
depth 13 into u_sram.pair_offer[5]_TRELLIS_FF_Q.DI
    u_sram.arbiter.after_LUT4_Z_8_C_LUT4_Z
    u_sram.arbiter.after_LUT4_Z_3_C_LUT4_Z
    u_sram.arbiter.after_LUT4_Z_5_C_LUT4_Z
    u_sram.arbiter.after_LUT4_Z_C_LUT4_Z
    u_sram.arbiter.after_LUT4_Z_2_C_LUT4_Z
    u_sram.arbiter.after_LUT4_Z_7_C_LUT4_Z
    ...
    u_sram.arbiter.choice_LUT4_Z_6
```

`synth_ecp5` maps with `abc9 -W 300`, which sets one delay target for the
whole module, the depth of its slowest path, and then recovers area on every
path that is shallower. In the whole design that target was the 15 levels of
an engine's claim look-up at 50 MHz, so the 125 MHz arbiter was traded down to
12 and 13 levels, where the unit alone, with nothing deeper than the arbiter,
kept it at 6. No keep attribute was lost: the request multiplexer's kept pairs
(`pair_offer`) are on the data path, not on the choice. The grant flops carry
the `pair_offer` names because a grant bit equals a bit of its pair.

## Fix

The choice is now built from kept modules (`keep_hierarchy`), as the Gray
decode of the crossings is, and every output of a level is a function of at
most four inputs, so each level is one LUT4 in any context. The candidate of
each source is passed as three terms one LUT from flops, in a kept level of
its own, and the write queue registers its fill flags (two writes or more, one
write, half full) from its next count so that the queue's term is one LUT as
well. The levels are described in the SRAM controller datasheet, sections 3.1
and 4.5. Port order, the port 8 write handover and forwarding, the drain and
the turnaround are untouched, and the dependent read latency stays 180 ns.

| Netlist, commit 42e0ebf | Arbiter flops | LUT levels into the arbiter | Deepest other `clk_sram` path of the unit | Deepest path of the design |
|---|---|---|---|---|
| unit alone | 22 | 5 | 7 (write queue pick) | 7 |
| whole design | 22 | 5 | 6 | 16 |

`fpga/synth.sh` now fails when an arbiter flop is more than five LUT levels
deep in the whole-design netlist. On the netlist of e326951 it fails as it
should:

```
SRAM arbiter: 20 flops, deepest 13 LUT levels (u_sram.pair_offer[5]_TRELLIS_FF_Q)
synth: SRAM arbiter 13 LUT levels deep, limit 5
```

A first version kept only the four choice levels. The check then failed at
6 levels, because ABC built the plain ports' candidate term as two LUTs shared
with the arrival register's enable, which is why the terms got a kept level.

The whole design takes 42,879 LUT4, 2,844 CCU2C and 26,879 flip-flops after
synthesis, against 42,649, 2,843 and 26,875 on e326951.

## Checks

| Check | Result |
|---|---|
| `tb/unit/sram/run.sh` (lint, Verilator seeds 1 to 3, ECP5 pad views, Icarus, phase window) | pass, seed 1 to 3 figures equal to e326951 in every line (reads, forwards, turnarounds, latency 180 ns, mixed saturation 0.80) |
| candidate check in the testbench (new), every cycle against the first form | 0 differences; planted one-write flag stuck low caught at 0.31 us |
| `tb/unit/sram/arbiter_equiv.sh` (new), yosys `equiv_induct` against the flat arbiter | 22 of 22 register bits proven; planted fault (masked winners ignored) leaves 10 unproven |
| `make lint` | clean |
| `fpga/ooc/sram.sh`, seeds 1 to 4 | 177.56, 179.37, 174.00 and 186.36 MHz of 166 |
| `TB_JOBS=3 bash tb/top/run.sh ci` | 44 passed, 0 failed, 2 listed misses (uniform_short 3,396,959 and hot_short 3,255,814 headers/s against 3.5 M, as on main) |

The unit testbench gives the same figures as before because the change is
cycle for cycle the same design. The out-of-context run record of the SRAM
controller holds the unit paths.

## Placement estimates

Placement only (`nextpnr-ecp5 --no-route`, static placer, seed 3, otherwise as
`fpga/pnr.sh route`), the estimate after placement in MHz:

| Clock | Target | e326951 | 42e0ebf |
|---|---|---|---|
| `clk_core` | 50.00 | 36.31 | 41.35 |
| `clk_sram` | 125.00 | 86.26 | 84.01 |
| `clk_rx` | 150.01 | 131.91 | 155.26 |
| `clk_tx` | 150.01 | 128.82 | 108.19 |
| `clk_usb` | 60.00 | 115.33 | 117.40 |

The `clk_sram` estimate did not move, and the other clocks moved by up to a
fifth with no change to their logic, which is the spread of the estimate from
one netlist to the next. nextpnr prints no path after placement, so the paths
were ranked by a Python script run through `nextpnr-ecp5 --run` after the same
pack and placement. It adds the placer's net delay estimates to 0.18 ns per LUT
and 0.40 ns clock-to-output (4.10 ns for a block RAM). Its totals read about
3 ns below nextpnr's own, so they only rank paths, and the script is not in the
repository.

| Path, estimate of the script | e326951 | 42e0ebf |
|---|---|---|
| into the arbiter (rank among `clk_sram` endpoints) | 8.14 ns (26th) | 7.56 ns (12th) |
| worst `clk_sram` path | 9.38 ns, fanout into a response FIFO write enable | 8.68 ns, port 8 write handover into the head queue |
| arbiter cells, tiles | 61 cells, X 73 to 79, Y 3 to 4 | 127 cells, X 62 to 80, Y 2 to 5 |

The old chain was packed into neighbouring slices, with nets of 0 to 0.9 ns
between its LUTs. A kept level cannot share a slice with its fan-in, so the
five levels were spread along the top edge with nets of 1.1 to 1.9 ns, which
took most of the gain of the shorter path out of the estimate. After the
change the worst estimated paths are the port 8 write handover, from the head
word's write flag through the write queue's push into the next state of the
port 8 head queue (five LUT levels), the sram-domain quiet flag (8.43 ns) and
the response fanout (7.52 ns).

A small region for the arbiter was tried on the same netlist and seed, as a
pre-place script in the build folder only (not committed): the cells of
`u_sram.arbiter.` and `u_sram.candidates.` (141 cells) bound to X 72 to 84,
Y 4 to 9, beside the slot register and the head queues, the rest free. The
arbiter then sat in X 72 to 80, Y 4 to 6, and left the script's top 40 paths.

| Clock | No region | Arbiter region |
|---|---|---|
| `clk_core` | 41.35 | 41.89 |
| `clk_sram` | 84.01 | 89.12 |
| `clk_rx` | 155.26 | 166.36 |
| `clk_tx` | 108.19 | 96.48 |
| `clk_usb` | 117.40 | 105.15 |

The worst estimated `clk_sram` paths then ran from the port 8 write handover
into the accepted-write Gray counter (9.28 ns in the script). The region is
not in the flow, because `fpga/pnr.sh` holds the placement options and no
route was run with it.

## Full route

`bash fpga/pnr.sh route 3` on the netlist of 42e0ebf was started at 03:15
and had not finished when this record was written at 05:01 UTC: router1 had
11,534 arcs left after 5,682 s, against 4,586 s for the whole route of
fe79d39. Its placement stage gave the estimates of the 42e0ebf column above.
No routed `clk_sram` figure is therefore recorded here, and whether the fix
meets 125 MHz on the full device is not shown.

## Not run

Only seed 3 was placed and routed, so the committed seed plus one other is
not shown. No full-length run was made, because the change keeps every cycle
of the controller, as the unit testbench figures show. The placement-path
script and the region script are not committed.
