# Place and route of commit d3e6900 (release condition met on all four seeds)

Commit d3e6900 adds the SRAM turnaround behind a read and the write queue's
runs (run record of the SRAM write turnaround) to the RTL of 1570228, with
the same flow and placement regions. `make seeds` ran on a worktree of
d3e6900 from 04:00 (static placer, router1, `fpga/regions.py`, no floorplan),
beside the four full-length runs, the CI cases, two out-of-context runs of the
SRAM controller and the coverage, four-state and netlist runs.

## Resources

After synthesis 45,639 LUT4, 2,708 CCU2C, 29,959 flip-flops and 110 DP16KD
(netlist MD5 c5da74bcd7f5f43d9c037aabf40e6722). Placed: TRELLIS_COMB 53,147 of
83,640 (64%), TRELLIS_FF 29,800 (36%), DP16KD 110 of 208 (53%), EHXPLLL 3 of 4.
The change adds 18 LUT4 and 4 flip-flops to the synthesized 1570228 netlist
(45,621 LUT4, 29,955 flip-flops).

## Routing

Figures in MHz after routing, slack in ns.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.00 | 56.25, +2.222 | 54.32, +1.590 | 55.29, +1.912 | 56.37, +2.259 |
| clk_rx | 150.01 | 169.69, +0.773 | 176.68, +1.006 | 160.33, +0.429 | 161.42, +0.471 |
| clk_sram | 125.00 | 145.62, +1.133 | 150.31, +1.347 | 147.69, +1.229 | 143.66, +1.039 |
| clk_tx | 150.01 | 178.83, +1.074 | 161.76, +0.484 | 164.53, +0.588 | 176.87, +1.012 |
| clk_usb | 60.00 | 119.80, +8.319 | 121.97, +8.467 | 115.67, +8.021 | 116.51, +8.083 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 2,231 s | 2,077 s | 2,361 s | 2,017 s |

All four seeds meet every clock with no hold violation; seed 1 is the
committed seed. On 1570228 seed 4 missed clk_tx by 0.23 ns; here the smallest
margins are clk_rx +0.43 ns (seed 3) and clk_tx +0.48 ns (seed 2). Placement
is not deterministic across netlists, so this says nothing on its own about
the change. No option that allows a failed or unconstrained result was used.

```
seed 1, worst path of each clock
clk_core  Source u_sram.ports[7].engine_response.response_fifo.out_valid_TRELLIS_FF_Q.Q
          2.73 ns logic, 15.04 ns routing, to u_core.g_engine[7].u_engine.look_claimed_TRELLIS_FF_Q.DI
clk_rx    Source u_ingress.train.word_TRELLIS_FF_Q_6.Q
          1.29 ns logic, 4.60 ns routing, to u_ingress.deframer.frame_marker_TRELLIS_FF_Q.DI
clk_sram  Source u_sram.write_queue.room_TRELLIS_FF_Q.Q
          1.77 ns logic, 5.09 ns routing, to u_sram.accepted_count.gray_TRELLIS_FF_Q_1.DI
clk_tx    Source u_egress.framer.choose_status_..._TRELLIS_FF_Q.Q
          1.48 ns logic, 4.12 ns routing, to u_egress.framer.choose_status_..._TRELLIS_FF_Q_3.DI
```

The worst clk_sram paths start at the write queue's room flag (seed 1), the
accepted-write count's reset (seed 2), the turnaround flag (seed 3, 1.23 ns of
slack) and the pins' issue flag (seed 4). The logic on them was not read
further.

## Crossings

`scripts/check_crossings.py` passed on all four seeds: every netlist crossing
is reported by nextpnr and within one period of the faster clock. Maximum
routed delay in ns:

| Crossing | bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core to clk_rx | 6.67 | 3.64 | 3.38 | 4.34 | 5.38 |
| clk_core to clk_sram | 8.00 | 4.14 | 4.11 | 5.46 | 6.09 |
| clk_core to clk_tx | 6.67 | 3.49 | 3.23 | 4.34 | 4.98 |
| clk_core to clk_usb | 16.67 | 5.94 | 4.79 | 5.01 | 5.41 |
| clk_rx to clk_core | 6.67 | 3.17 | 2.82 | 3.37 | 3.79 |
| clk_rx to clk_tx | 6.67 | 1.31 | 1.37 | 1.35 | 1.42 |
| clk_sram to clk_core | 8.00 | 5.32 | 5.59 | 5.61 | 5.35 |
| clk_tx to clk_core | 6.67 | 2.16 | 2.39 | 2.36 | 2.16 |
| clk_tx to clk_rx | 6.67 | 0.92 | 0.94 | 0.94 | 0.98 |
| clk_usb to clk_core | 16.67 | 1.72 | 1.93 | 1.75 | 1.71 |

The unclocked divider and stop pins take 1.85 to 3.38 ns of 20 ns.

## Wire demand

`fpga/congestion.py` on seed 1: die mean 49.12 tracks per tile, peak tile
212.65; the hottest 8 x 8 windows (113.7, 110.7, 110.7 tracks) lie at Y 64 to
71, X 64 to 95, where the sequencer, the parser, the binding unit and the
ingress meet.

## Bitstream and picture

`make bitstream SEED=1` packed seed 1 with ecppack into 1,449,462 bytes (MD5
2b87db2be714d6b764c8a991c92e7a08). The placement picture is
`figures/pnr_d3e6900_seed1.png`.

## Not run or not checked

nextpnr prints hold violations, not hold slack, so hold is the count of
violations (0 on every seed). Pad timing is not part of these figures; the
pin budgets are in the interface and SRAM datasheets on assumed board figures.
