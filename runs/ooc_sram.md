# Out-of-context timing of the SRAM controller

Command: `OOC_OUT=build/sram/ooc_<step>_s<seed> fpga/ooc/sram.sh <seed>`, which
runs `synth_ecp5 -nowidelut` on `sram_controller` with the ECP5 memory and pad
views and then `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --threads 1` with `clk_sram` and
`clk_sram_shifted` at 166.0 MHz and `clk_core` at 66.7 MHz (1.33 times 125 MHz
and 50 MHz). The SRAM pins take their sites from `fpga/pins.lpf`
(`--lpf-allow-unconstrained` leaves the other block ports open), because the
pad flops pack into the I/O cells only on placed pins. The four seeds of each
step ran side by side, those of the last step two at a time (yosys 0.69,
nextpnr-ecp5 0.11.1). The figures of the
registered request view are those of the RTL of commit 6713513, the earlier
ones those of commit bbf8714, and the last step, the arbiter in kept levels,
is commit 42e0ebf.

## Result

`clk_sram` now meets 166 MHz on all four seeds, against one seed in four
before, and `clk_core` passes on every seed.

| Figure | Before, seed 1 / 2 / 3 / 4 | After, seed 1 / 2 / 3 / 4 |
|--------|----------------------------|---------------------------|
| `clk_sram`, target 166 MHz | 154.46 / 159.49 / 163.64 / 180.21 MHz | 181.62 / 168.89 / 168.58 / 170.77 MHz |
| `clk_core`, target 66.7 MHz | 145.01 / 158.10 / 144.74 / 148.02 MHz | 138.64 / 149.28 / 152.14 / 143.64 MHz |

| Resource     | Before | After | Estimate   |
|--------------|--------|-------|------------|
| TRELLIS_COMB | 2,581  | 3,213 | 2,000 LUTs |
| TRELLIS_FF   | 2,965  | 4,659 | -          |
| DP16KD       | 30     | 30    | 2          |
| SIOLOGIC     | 59     | 59    | -          |

The flip-flops added are the two arrival registers and the spare place of
every port (171 per port) and the turnaround flag. The LUTs added are mostly
the selection of each head word from the spare place or the second arrival
register.

## Cause and fix

Before, three seeds ended on the arbiter's choice, eight LUT levels from the
request state of a port FIFO into the registered grant, with most of the
delay in the route from the FIFO flags across the die:

```
Info:   clk-to-q  0.40  0.40 Source ports[6].request_fifo.bridge.rd_sees_wr.meta_TRELLIS_FF_DI.Q
Info:      logic  0.18  2.14 Source arbiter.choice_LUT4_Z_9_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_1.F
Info:      setup  0.00  6.47 Source arbiter.choice_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 4.82 ns routing
```

The arbiter now reads only flops beside it. Every word from a port FIFO passes
two arrival registers into a two-word head queue, and the queue's room flag
back to the FIFO is registered. The turnaround that removes the bus overlap
holds the slot, the grant and the queues for one cycle. Its flag is
registered one cycle ahead, because in its first form (a gate on the slot and
pin flags) it led the slowest paths. The steps are listed below.

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------|--------|--------|--------|--------|
| before (commit bbf8714) | 154.46 | 159.49 | 163.64 | 180.21 |
| one arrival register, room and turnaround as gates | 152.81 | 155.52 | - | - |
| room and turnaround registered, third place in the queue | 163.51 | 167.53 | - | - |
| slot loads every cycle, third fanout stage | 177.18 | 172.06 | 158.60 | 165.89 |
| second arrival register, request multiplexer in kept pairs | 182.78 | 185.08 | 169.35 | 185.08 |
| third fanout stage taken out again | 164.96 | 164.39 | 181.03 | 149.01 |
| second arrival register loads whenever free, lookup flag beside the compare | 182.95 | 174.49 | 180.67 | 161.37 |
| first arrival register moves only into room free before the pop (6713513) | 181.62 | 168.89 | 168.58 | 170.77 |
| arbiter candidates and choice in kept LUT levels (42e0ebf) | 177.56 | 179.37 | 174.00 | 186.36 |

In the first step the room flag was a gate of the head state, the grant and
the turnaround, and its path ran through the FIFO's read enable into the read
pointer (6.43 ns, seed 2). In the third step seed 3 ended in the request
multiplexer, which ABC had mapped five LUTs deep after a 2.01 ns route from a
head register, and seed 4 in a block RAM output into the single arrival
register, 4.10 ns of clock-to-out and 1.93 ns of routing, which missed by
0.01 ns.

The third fanout stage met timing but was taken out, because it cost a core
cycle on most reads in the top-level testbench (SRAM controller datasheet,
section 4.1). Without it the placement moved, and three seeds missed on the
port 8 head state through the write handover into the load enable of the
second arrival register (6.08 ns and 6.71 ns), and on the read flag in the
write queue's address compare (6.06 ns). The lookup flag got its own register
beside the compare, which cleared that path, but the enable still depended on
the pop and seed 4 missed on it again (6.20 ns). The second arrival register
now takes a word only into room that was free before the cycle's pop, so its
enable is one gate from flops.

## Kept arbiter levels

The arbiter was rebuilt from kept levels for the whole design (SRAM controller
datasheet, section 4.5), where synthesis had mapped its choice 12 and 13 LUTs
deep. Out of context it is now five LUT levels from flops, against six, and
the lowest seed rose from 168.58 MHz to 174.00 MHz. `clk_core` met on every seed
(144.05, 149.34, 140.02 and 133.99 MHz). The unit uses 3,239 TRELLIS_COMB
(26 more, because the kept levels share no logic), 4,663 TRELLIS_FF (the write
queue's registered fill flags), 30 DP16KD and 59 SIOLOGIC.

Seeds 1 to 3 end on the arbiter, five LUT levels at 5.57 ns to 5.75 ns, and
seed 4 on the write queue's newest-match pick (5.37 ns). Seed 3:

```
Info:   clk-to-q  0.40  0.40 Source head_valid_TRELLIS_FF_Q_8.Q
Info:      logic  0.18  1.63 Source candidates.base_LUT4_Z_1.F
Info:      logic  0.18  2.27 Source arbiter.request_level.masked_LUT4_Z_2.F
Info:      logic  0.18  3.46 Source arbiter.group_level.group_masked_LUT4_Z_2.F
Info:      logic  0.18  4.60 Source arbiter.rank_level.before_masked_LUT4_Z_4.F
Info:      logic  0.18  5.63 Source arbiter.pick_level.after_LUT4_Z_4.F
Info:      setup  0.00  5.75 Source arbiter.after_last_TRELLIS_FF_Q_7.DI
Info: 1.29 ns logic, 4.45 ns routing
```

## Remaining paths of commit 6713513

Every seed meets the real 125 MHz with at least 2.07 ns of slack. All four
seeds end on the arbiter's choice, six LUT levels from a head queue flag or
the registered grant into the grant, 5.51 ns to 5.93 ns with three quarters
in routing. Seed 3, first and last lines:

```
Info:   clk-to-q  0.40  0.40 Source pair_offer[1]_TRELLIS_FF_Q.Q
Info:    routing  1.06  1.46 Net grant[3] (69,21) -> (70,23)
Info:      setup  0.00  5.93 Source pair_offer[4]_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.46 ns routing
```

The grant flops carry the names of the request multiplexer's nets after
synthesis. The block RAM output into the first arrival register, the worst
path of the previous step on seed 3 (5.91 ns), is no longer the worst on any
seed.

## Placement

`sram.sh` now writes the placed design and prints where the main groups land.
Seed 1 of the final step gave the lines below.

```
request FIFO block RAMs       20 cells  X  55 to 109 (median  77.5)  Y  22 to  46 (median  22.0)
response FIFO block RAMs      10 cells  X  58 to 114 (median  83.0)  Y  22 to  22 (median  22.0)
first arrival registers      570 cells  X  56 to 110 (median  80.0)  Y  19 to  47 (median  23.0)
second arrival registers     570 cells  X  58 to 110 (median  81.0)  Y  16 to  43 (median  26.0)
head queues                 2024 cells  X  56 to 105 (median  82.0)  Y  13 to  44 (median  26.0)
arbiter                       88 cells  X  77 to  83 (median  80.0)  Y  28 to  35 (median  31.0)
fanout stage two             360 cells  X  67 to 113 (median  83.0)  Y  13 to  29 (median  21.0)
```

Left alone, the placer spreads the head queues from Y 13 to Y 44, puts the
arbiter below the block RAM row at Y 22 and takes 5 of the 30 block RAMs from row 46,
where the full design has the parser and the sequencer. The boxes proposed for the full design from
these figures are in the SRAM controller datasheet, section 4.4.

## Not checked

Pad timing is not part of an out-of-context run, and the interface budget
of the SRAM controller datasheet, section 4.2, rests on the I/O cell figures
of the timing database and on assumed board and SRAM figures. Hold was not
reported separately by this nextpnr run. No full-design place and route was
run with these changes, so the 105.09 MHz of the last full route has not been
revisited. The placement in the unit runs is not the one the floorplan
region of the full design will give.

## Flip-flop engine response FIFOs (7602049)

Commit 7602049 keeps the response FIFO of each engine port (0 to 7) in four
words of flip-flops instead of a 16-word block RAM, makes the FIFO's valid a
bare flip-flop and registers the accepted-write count after its Gray decode
(SRAM controller datasheet, section 3.3). `OOC_OUT=build/sram/ooc_s<seed> bash
fpga/ooc/sram.sh <seed>` on a worktree of 7602049, seeds 1 and 2, beside the
four full-device routes and the full-length simulations:

| Figure | seed 1 | seed 2 |
|---|---|---|
| clk_sram (target 166.0 MHz) | 180.38 | 175.04 |
| clk_core (target 66.7 MHz) | 157.98 | 151.10 |
| TRELLIS_COMB | 3,765 | 3,765 |
| TRELLIS_FF | 5,928 | 5,928 |
| DP16KD | 22 | 22 |

Both clocks still meet 1.33 times their target. The unit takes 526 more
TRELLIS_COMB and 1,265 more flip-flops than on 42e0ebf (3,239 and 4,663), for
the four words of 36 bits of eight FIFOs, their multiplexers and the count
register, and eight block RAMs fewer. Seeds 3 and 4 were not run.

## Commit d3e6900

`OOC_OUT=build/sram/ooc_d3e6900_s<seed> fpga/ooc/sram.sh <seed>` for seeds 1
and 2 on a worktree of d3e6900 (turnaround behind a read, write runs), beside
the four full routes and the full-length runs:

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| `clk_sram`, target 166 MHz | 173.82 MHz | 180.73 MHz |
| `clk_core`, target 66.7 MHz | 136.86 MHz | 153.42 MHz |

TRELLIS_COMB 3,794, TRELLIS_FF 5,932, DP16KD 22, SIOLOGIC 59. Seed 1's worst
`clk_sram` path is the arbiter's choice, from a second arrival register's
valid through the extra term, the masked request, group, rank and pick levels
into the grant (1.29 ns logic, 4.46 ns routing), as before the change.
