# make full from a clean checkout, commit d3e6900

`make full` ran on a fresh clone of d3e6900 (SRAM turnaround behind a read
and write runs) with an empty HOME, from 05:02, beside one clean-clone CI run
and unit testbench runs. It took 7,626 s (127 min 6 s) of wall time and exited
with status 2, for the missed target below.

| Stage | Result |
|---|---|
| lint, model-tests, unit, sim | pass (both views clean, 253 model tests, 9 unit testbenches, 52 CI cases, no listed miss) |
| ooc | binding 95.47 MHz, egress clk_tx 215.66 MHz, ingress rx 217.72 MHz, SRAM clk_sram 173.82 MHz, host clk_usb 103.25 MHz, `matcher_core` 56.21 MHz (missed, 66.7), every other unit met |
| seeds 1 to 4 | all four meet every clock with no hold violation (`4 passed, 0 failed`) |
| bitstream | seed 1, 1,449,462 bytes |
| full-length | uniform, burst, fullqueue pass; hot fails row A5 (24.92 words per header) at 3.532 M/s |
| model | messages pass (6,646,368 states, 67 s), messages-egress pass (6,359,596 states, 44 s), commit pass (15,583,033 states, 71 s) |

Every route report (`build/pnr/seed*/report.json`) is byte for byte the one of
the worktree routes of d3e6900 (`runs/pnr_d3e6900.md`), the synthesized
netlist has the same MD5 sum (c5da74bcd7f5f43d9c037aabf40e6722), the
bitstream has the same MD5 sum (2b87db2be714d6b764c8a991c92e7a08), and each
scenario's `stats.txt` equals that of the worktree full-length runs of
d3e6900 (`runs/tb_full.md`).

## Earlier run, commit 1570228

`make full` ran on a fresh clone of 1570228 (RTL of 7602049 with the regions
of both crossing memories) from 00:19, beside the worktree routes of 1570228,
the last route of 7602049 and the plant runs. It took 6,871 s (114 min 31 s)
of wall time and exited with status 2, for the two missed targets below.

| Stage | Result |
|---|---|
| lint, model-tests, unit, sim | pass (both views clean, 253 model tests, 9 unit testbenches, 52 CI cases, no listed miss) |
| ooc | binding 95.47 MHz, egress clk_tx 215.66 MHz, ingress rx 217.72 MHz, SRAM clk_sram 180.38 MHz, `matcher_core` 56.21 MHz (missed, 66.7), every other unit met |
| seeds 1 to 4 | seeds 1, 2 and 3 meet every clock with no hold violation; seed 4 misses clk_tx (144.93 MHz) |
| bitstream | seed 1, 1,443,525 bytes |
| full-length | uniform, burst, fullqueue pass; hot fails row A5 (24.54 words per header) at 3.600 M/s |
| model | messages pass (6,646,368 states, 59 s), messages-egress pass (6,359,596 states, 41 s), commit pass (15,583,033 states, 68 s) |

Every route report (`build/pnr/seed*/report.json`) is byte for byte the one of
the worktree routes of 1570228 (`runs/pnr_1570228.md`), the bitstream has the
same MD5 sum (d4ac01c849782f3745b63948b05260e3), and each scenario's
`stats.txt` equals that of the worktree full-length runs of 7602049
(`runs/tb_full.md`), from a netlist with the same MD5 sum
(0225e20b281ae49dd06463a28c513234). With `-k` the models ran after the failed
hot condition, as the recipe now intends.

## Earlier run, commit 5cf163b

`make full` ran on a fresh clone of 5cf163b (RTL and flow of 0b9c948) with an
empty HOME, from 19:16, beside one CI run and the last seed of the release
routes. It took 161 min 41 s of wall time and exited with status 2.

| Stage | Result |
|---|---|
| lint, model-tests, unit, sim | pass (253 model tests, 9 unit testbenches, 52 CI cases, no listed miss) |
| ooc | engine 81.15 MHz, sequencer 70.35 MHz, parser 114.94 MHz, `matcher_core` 56.21 MHz (missed, 66.7), every other unit met |
| seeds 1 to 4 | seed 1 meets every clock; seeds 2 to 4 miss clk_tx 142.45, clk_core 47.92 and 49.68 MHz |
| bitstream | seed 1, 1,463,054 bytes |
| full-length | uniform, burst, fullqueue pass; hot fails row A5 (24.55 words per header) at 3.600 M/s |
| model | not run by the target, see below |

Every route, bitstream and full-length figure equals that of the worktree runs
of 0b9c948 (`runs/pnr_0b9c948.md`, `runs/tb_full.md`) to the last digit, from
a netlist with the same MD5 sum (3122059d118bfde0ae3527a15d5f9ee2). The engine's
out-of-context figure (2,791 LUT4, seed 1) is that of 0b9c948, and the
2,727 LUT4 of the datasheet that of 999db80.

The recipe ran `$(MAKE) full-length model` after the bitstream, and make stops
at the first failed target, so the failed hot condition kept the protocol
models from running. `make model` was then run in the same clone:

    messages: pass, 6646368 states, 35017668 rules, 60 s
    messages-egress: pass, 6359596 states, 30858923 rules, 45 s
    commit: pass, 15583033 states, 42631870 rules, 72 s

The recipe now runs the long runs and the models with `-k`, so both run and
the target still fails when either does. That change was not run through
`make full` again.
