# Out-of-context stage and missed clocks

`make ooc`, and with it the ooc stage of `make full`, passed while the whole
core missed its out-of-context clock. On commit 029d03a the stage runs every
unit, prints each clock as met, as a listed miss or as a failure, and fails
on any miss. `make ooc` on 029d03a ran all units in 2,079 s and exited 2 on the
listed miss of `matcher_core`.

## Cause and fix

`fpga/ooc/core.sh` caught the error that nextpnr-ecp5 exits with on a missed
clock, printed `nextpnr reports a timing failure, figures follow`, and its
figure block had no exit status, so the script ended with 0. The other scripts
failed on a miss in two ways. `binding.sh`, `eventq.sh` and `host.sh` stopped at
nextpnr under `set -e` before they printed any figure. `egress.sh`, `ingress.sh`
and `sram.sh` printed the nextpnr log lines and exited with nextpnr's status.
The `ooc` target looped over the scripts with `set -e`, so the first failing unit
ended the stage, and because `ooc` was a prerequisite of `full`, it also ended
`make full` before the seeds.

Every script now removes its old report, runs nextpnr without stopping, and
prints its figures through `fpga/ooc/timing.py report`, which exits 3 when a
clock misses and 2 when the report or a named clock is missing. The `ooc`
target runs `fpga/ooc/timing.py stage`, which runs every `fpga/ooc/*.sh`, keeps
each script's output in `build/ooc/`, and judges every clock line against
`fpga/ooc/misses.txt`. A missed clock listed there is printed as MISS with its
reason, and one not listed as FAIL. A script that exits with any status other
than 0 or 3, prints no clock, or exits 0 with a missed clock is a FAIL. The
stage exits 1 on any miss, listed or not. `make full` runs `ooc` and `seeds`
in its recipe and keeps both statuses, so the bitstream, the long runs and the
models still run after a miss, and then the target fails.

The behaviour before and after is summarized in the table below.

| Case | Before (482bed8) | After (029d03a) |
|---|---|---|
| `core.sh`, a top misses (engine at `--freq 200`) | figures, exit 0 | `MISSED` line, exit 3 |
| `binding.sh`, clock missed (`--freq 120`) | nextpnr error only, exit 1 | `MISSED` line, exit 3 |
| `make ooc`, `matcher_core` at 55.82 MHz | passes (read from the scripts, not run) | MISS with reason, exit 2 |
| `make ooc`, an unlisted unit misses | stops at that unit (read from the target) | FAIL, exit 1 from the stage (one script run) |
| `make full` after an out-of-context miss | stops before the seeds (read from the target) | later stages run, then exit 2 (stand-in Makefile) |

## Commands and results

Commit 029d03a, yosys 0.69, nextpnr-ecp5 0.11.1, seed 1 for every unit:

    make ooc

The stage's summary:

    PASS binding clk_core 95.47 MHz against 66.70 MHz
    PASS engine clk_core 86.19 MHz against 66.70 MHz
    PASS sequencer clk_core 70.76 MHz against 66.70 MHz
    PASS parser clk_core 113.25 MHz against 66.70 MHz
    MISS matcher_core clk_core 55.82 MHz against 66.70 MHz (listed: the claim look-up path ...)
    PASS egress_link clk_core 174.95 MHz against 66.70 MHz
    PASS egress_link clk_tx 215.66 MHz against 200.00 MHz
    PASS eventq clk_core 78.09 MHz against 66.70 MHz
    PASS host_bridge clk_core 86.84 MHz against 66.70 MHz
    PASS host_bridge clk_usb 103.25 MHz against 80.00 MHz
    PASS ingress_link clk_core 139.59 MHz against 66.70 MHz
    PASS ingress_link clk_tx 546.75 MHz against 200.00 MHz
    PASS ingress_link rx_clk_p 217.72 MHz against 200.00 MHz
    PASS sram_controller clk_core 136.86 MHz against 66.70 MHz
    PASS sram_controller clk_sram 173.82 MHz against 166.00 MHz
    14 met, 1 listed miss, 0 failed: out-of-context stage FAILED on listed misses (fpga/ooc/misses.txt)
    make: *** [Makefile:65: ooc] Error 1

`matcher_core` reached 55.82 MHz with 43,521 TRELLIS_COMB, the figures of seed
1 of 5f78406, whose RTL is unchanged here. The host bridge's feedback check
passed. The ingress report also carries a `clk_tx` figure.

`fpga/ooc/binding.sh 1` alone printed:

    timing binding resources: TRELLIS_COMB 629, TRELLIS_FF 755, DP16KD 2
    timing binding clk_core     95.47 MHz against   66.70 MHz  met

## Checks seen to fail

- `binding.sh` with its target raised to 120 MHz in the worktree, run through
  the stage (`python3 fpga/ooc/timing.py stage fpga/ooc/binding.sh`), then
  restored:

      timing binding clk_core     95.47 MHz against  120.00 MHz  MISSED
      FAIL binding clk_core 95.47 MHz against 120.00 MHz, not a listed miss
      0 met, 0 listed misses, 1 failed: out-of-context stage FAILED

  and the stage exited 1. The same raise on the script of 482bed8 ended with
  only nextpnr's `ERROR: Max frequency for clock 'clk_core': 95.47 MHz (FAIL at
  120.00 MHz)` and exit 1.
- A copy of `core.sh` limited to `engine` at `--freq 200` exited 3 and the stage
  printed `FAIL engine clk_core 86.19 MHz against 200.00 MHz, not a listed
  miss`. The `core.sh` of 482bed8 with the same change printed `engine: nextpnr
  reports a timing failure, figures follow` and exited 0.
- Stand-in scripts under `build/` that print a clock line and exit were run
  through the stage: a listed `matcher_core` miss gave MISS and exit 1, an
  unlisted miss FAIL and exit 1, a script that exits 1 with no figure
  `FAIL ...: no clock figures, exit 1`, and one that exits 0 with a missed clock
  `FAIL ...: exit 0 with a missed clock`. A script printing a met clock and
  exiting 0 passed with exit 0.
- `timing.py report` on a missing report exits 2 (`no report`), and with a
  named clock that the report lacks exits 2 (`clock clk_usb missing from the
  report`).
- A line of `fpga/ooc/misses.txt` without a reason (`engine clk_core`, added in
  the worktree and removed after) failed the stage with `FAIL
  fpga/ooc/misses.txt:4: no reason given`, exit 1.

## Not run

`make full` was not run. Its recipe was checked with `make -n full` and with a
stand-in Makefile of the same recipe, in which a failing `ooc` or `seeds` still
ran the later targets and the target exited 2. Only seed 1 of each unit was run.
