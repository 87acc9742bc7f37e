# Registered SRAM responses in front of the engines, tried and left out

## Cause

On 0b9c948 clk_core meets by 0.40 ns on the committed seed and misses on seeds
3 and 4 (`runs/pnr_0b9c948.md`). On seed 1 the path starts at the response
FIFO's block RAM output, whose 4.10 ns clock-to-out is a fifth of the period,
and runs through the engine's word 1 arrival, the query select and the claim
compares into the registered look-up answer.

## Change tried

A register stage for `rsp_valid` and `rsp_data` of the eight engine ports in
`matcher_core`, on a branch of 2864c3f (not merged). It adds one core cycle to
the dependent read latency L of every walk.

## Runs

`TB_FULL_HEADERS=40000 TB_FULL_SCENARIOS="uniform hot" TB_JOBS=2 bash
tb/top/run.sh full`, window figures, against the same run of 999db80 (the
engine of 0b9c948 before the fix of review row H1, hot-rate run record):

| Figure | uniform, 999db80 | uniform, registered | hot, 999db80 | hot, registered |
|---|---|---|---|---|
| rate | 3.598 M/s | 3.396 M/s | 3.600 M/s | 3.420 M/s |
| SRAM words per header | 18.94 | 18.94 | 24.55 | 24.90 |
| item refused, reorder buffer full | 28.7% | 36.0% | 2.5% | 24.2% |
| busy engines, mean of 8 | 5.96 | 6.10 | 6.96 | 7.35 |

Both scenarios fall below 3.5 M headers/s: uniform waits on the 16-slot
reorder buffer, whose items now stay in flight a cycle longer per entry, and
hot on the engines and the buffer.

`SEED=<n> OOC_OUT=build/ooc_s<n> bash fpga/ooc/core.sh matcher_core` gave 55.92
and 55.32 MHz on seeds 1 and 2, against 55.73 and 56.04 MHz without the
register (999db80). Out of context the responses are core inputs without the
block RAM, so the core's own path, from the look-up answer registers through
`word1_arrive` into the next answer, is unchanged and the register cannot show
there. It was not placed and routed on the full device.

## Finding

The register costs the rate more than the 3.5 M headers/s targets allow, so a
fix for the block RAM's clock-to-out must keep the latency: for instance an
output register on the block RAM fed by a read address one cycle ahead, with a
bypass when the FIFO runs nearly empty. That is not built.
