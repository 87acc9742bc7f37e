# Place and route of commit 7602049 (clk_rx missed)

Commit 7602049 changes three things against 0b9c948, each aimed at a path of
that commit's routes (run record of 0b9c948):

* the response FIFO of each engine port keeps four words in flip-flops, not a
  16-word block RAM, so the engine's claim look-up starts at a flip-flop with
  0.4 ns clock-to-out instead of the block RAM's 4.1 ns, and the FIFO's valid
  is a bare flip-flop (seeds 1 to 3 of 0b9c948);
* the accepted-write count is registered after its Gray decode, which takes
  the decode off the commit buffer's forward look-up (seed 4);
* `fpga/regions.py` binds the egress event memory's eight block RAMs to X 80 to
  124 on rows 46 and 70 (seed 2, clk_tx).

The response reaches the engine in the same core clock as before, so the
rates hold (full-length record, section on 7602049). `make -k seeds SEEDS="1 2
3 4"` ran on a worktree of 7602049 from 22:40, beside the four full-length
simulations, coverage, four-state and netlist runs, the SRAM unit out of
context and, later, the routes of 1570228 and a `make full`.

## Resources

| Resource | 7602049 | 0b9c948 |
|---|---|---|
| LUT4 after synthesis | 45,621 | 44,308 |
| CCU2C after synthesis | 2,708 | 2,780 |
| TRELLIS_COMB | 53,129 | 52,639 |
| TRELLIS_FF | 29,796 | 28,531 |
| DP16KD | 110 | 118 |

## Routing

Figures in MHz after routing, slack in ns; placement estimates in brackets.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.00 | 54.47, +1.642 (39.71) | 55.82, +2.086 (40.02) | 54.13, +1.526 (38.57) | 56.27, +2.229 (39.52) |
| clk_rx | 150.01 | 137.36, -0.614 (90.07) | 149.25, -0.034 (104.61) | 134.84, -0.750 (87.62) | 128.60, -1.110 (88.10) |
| clk_sram | 125.00 | 130.26, +0.323 (82.33) | 131.10, +0.372 (81.09) | 139.04, +0.808 (86.30) | 135.08, +0.597 (96.64) |
| clk_tx | 150.01 | 174.92, +0.949 (122.96) | 165.86, +0.637 (122.03) | 161.50, +0.474 (117.58) | 174.00, +0.919 (121.11) |
| clk_usb | 60.00 | 115.83 (129.47) | 106.76 (106.54) | 118.74 (125.53) | 114.84 (123.61) |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 4,936 s | 5,635 s | 4,204 s | 8,612 s |

clk_core now meets on every seed by 1.5 to 2.2 ns, against +0.40, +0.41,
-0.87 and -0.13 ns on 0b9c948, and clk_tx meets on each. But each seed misses
clk_rx, which met on every seed of 0b9c948 (169 to 212 MHz), so the release
condition is not met on this commit. Seed 4 routed for 8,612 s and ended on
the same deframer path as seed 1 (X 14 to X 83 and back).

## Cause of the clk_rx miss

Seeds 1 and 3 end on the deframer's CRC path, seed 2 on its frame fit flag,
each with a route across the die and back:

```
seed 1
Info:   clk-to-q  0.40  0.40 Source u_ingress.deframer.frame_word_TRELLIS_FF_Q_23.Q
Info:    routing  2.81  3.21 Net u_ingress.deframer.frame_word[17] (14,57) -> (74,61)
Info:    routing  2.95  6.34 Net u_ingress.deframer.frame_fits_LUT4_C_Z_LUT4_A_Z_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_DI[1] (74,61) -> (6,61)
Info: 0.94 ns logic, 6.34 ns routing
seed 2
Info:   clk-to-q  0.40  0.40 Source u_ingress.deframer.frame_fits_TRELLIS_FF_Q.Q
Info:    routing  3.19  3.59 Net u_ingress.deframer.frame_fits (11,54) -> (81,56)
```

The LUT at (74,61) shares its slice with a flip-flop of the deframer's frame
fit test, whose logic sits at X 84 to 85, next to the ingress bridge. The
bridge's sixteen header memory block RAMs, written on clk_rx, were placed at
X 51 to 111 on rows 46 and 70 (seed 1) and X 53 to 91 (seed 3), and the bridge
logic around X 102; on 0b9c948 they sat at X 26 to 64 of row 46. Why the
placer moved the memory was not traced; the block RAM sites freed by the
engine response FIFOs are one change in its surroundings.

Fix (1570228): `fpga/regions.py` also binds the header memory's block RAMs to
X 2 to 66 on rows 46 and 70, beside the deframer (floorplan, section 5.2).

## Crossings

`scripts/check_crossings.py` passed on all four seeds. Every netlist crossing is
reported; the clk_sram to clk_core crossings, which now include the response
words from the flip-flop FIFOs to the engines, take 4.76 to 5.22 ns of 8 ns,
and the core reset release into clk_rx and clk_tx 2.92 to 4.11 ns of 6.67 ns.
The unclocked divider and stop pins take 1.94 to 3.30 ns of 20 ns.

## Not done

No bitstream was packed from these routes, and no placement picture was made,
because no seed met every clock.
