# Core units, out-of-context timing

The match engine, the sequencer, the parser and the whole core (`matcher_core`
with the binding and event-queue units) were synthesized and routed alone with
`fpga/ooc/core.sh`, with `clk_core` constrained at 66.7 MHz, 1.33 times the
50 MHz core clock. On the RTL of commit dd18eb3 every unit and the whole core met
the constraint. The whole core missed it in four earlier runs, on paths that
crossed from one unit into another, and the fixes are recorded below. Later
commits miss it with the whole core: `matcher_core` reached 55.73 and 56.04 MHz
on seeds 1 and 2 of 999db80 (run record of the hot scenario rate) and 55.82 and
53.29 MHz on seeds 1 and 2 of 5f78406 (run record of the hot scenario SRAM words
per header), on the claim look-up path. The figures below are those of dd18eb3
and do not describe the current core.

Figures made on the RTL of commit dd18eb3 (recorded in 0d3d3d6).

Command (yosys 0.69, nextpnr-ecp5 0.11.1, placer static, one thread, seed 1):

    OOC_OUT=build/core/ooc4 SEED=1 fpga/ooc/core.sh engine
    OOC_OUT=build/core/ooc5 SEED=1 fpga/ooc/core.sh sequencer matcher_core
    OOC_OUT=build/core/ooc2 SEED=1 fpga/ooc/core.sh parser

| Unit | LUT4 estimate | TRELLIS_COMB | FF | DP16KD estimate | DP16KD | clk_core Fmax |
|---|---|---|---|---|---|---|
| engine (one of 8) | 2,600 | 656 | 502 | 4 | 0 | 123.50 MHz |
| sequencer | 3,000 | 12,131 | 5,827 | 8 | 8 | 81.47 MHz |
| parser | 2,500 | 2,618 | 2,522 | 2 | 4 | 72.43 MHz |
| matcher_core | 31,300 | 25,475 | 15,051 | 82 | 31 | 70.37 MHz |

The matcher_core estimate is the sum of the parser, eight engines, the
sequencer, the binding unit and the event-queue unit.

## Engine

The engine holds one walk in registers, and the SRAM crossing FIFOs that the
estimate counted are built inside the SRAM controller, so it needs no block RAM
and a quarter of the estimated logic. Its path runs from a read response through
the forwarded-word select and the compare into the result handshake:

    Info:   clk-to-q  0.40  0.40 Source rsp_valid_TRELLIS_FF_CE_1.Q
    ...
    Info:      setup  0.00  8.10 Source result_valid_TRELLIS_FF_Q.CE
    Info: 1.84 ns logic, 6.26 ns routing

Before the commit buffer lookup was added the engine took 554 LUT4 and 327 FF
at 159.69 MHz.

## Sequencer

The first routed version decided the stale check and acted on it in one cycle
and reached 37.95 MHz: the path ran from the head registers through the 16
record compares, the predecessor select, `do_commit` and the log push into the
log's clock enables (26.35 ns). The head stage was split into a read cycle, which
decides which records count and compares every record with the head's hit,
predecessor and tail, a check cycle, which evaluates the rules and registers the
outcome, and an act cycle. The check still takes one cycle.

| Version | TRELLIS_COMB | FF | clk_core Fmax |
|---|---|---|---|
| check and act in one cycle | 11,267 | 6,467 | 37.95 MHz |
| counting in the read cycle, check and act split | 10,805 | 6,627 | 67.14 MHz |
| record compares also in the read cycle | 10,021 | 6,707 | 78.31 MHz |
| commit buffer with engine lookups, start point by commit count | 12,119 | 5,819 | 77.71 MHz |
| engine choice from the previous cycle's idle flags | 12,131 | 5,827 | 81.47 MHz |

The last version follows the protocol models: list writes are forwarded from
the commit buffer to engine reads, so the accepted-write count left the start
point and the log, and repairs no longer wait for writes to be accepted. The
eight lookups of four issued and four job words added about 2,000 LUT4, and the
log fields and free queue that left saved about 900 FF. The remaining path
starts at the registered counting flags and runs through the newest-record
select into the registered outcome:

    Info:   clk-to-q  0.40  0.40 Source same_TRELLIS_FF_Q_1.Q
    ...
    Info:      setup  0.00  12.27 Source outcome_TRELLIS_FF_Q_1.DI
    Info: 2.73 ns logic, 9.54 ns routing

The sequencer is four times its LUT estimate. Yosys counts 138 multiplexers of
18 bits and 111 compares of 18 bits before mapping (version three): the head
multiplexer over the 16 slot register sets, the five compares per log record
and the newest-record selects, and now the 64 address compares of the engine
lookups. The eight block RAMs are the two 16-deep slot memories (128 and 119
bits, four tiles each).

## Parser

The parser is not a unit of this record, but it is part of the core and its
figures are given for the budget. Its handler table of 512 x 72 bits takes four
DP16KD, because the table is written with a bit mask and the ECP5 view keeps a
second copy for the merge. Its path runs through the free table's retire
compare and slot search into the slot write enables:

    Info:   clk-to-q  0.40  0.40 Source free_mark[30]_TRELLIS_FF_Q_2.Q
    ...
    Info:      setup  0.00  13.81 Source free_mark[26]_TRELLIS_FF_Q_10.CE
    Info: 4.82 ns logic, 8.99 ns routing

## Whole core

The core's runs are listed below. The first used an early sequencer with
repeat-only repair.

| Run | TRELLIS_COMB | FF | DP16KD | clk_core Fmax | Critical path |
|---|---|---|---|---|---|
| 1 | 17,819 | 11,917 | 31 | 56.67 MHz | `commit_count` into the parser's free table, retire compare, slot search, slot write enable (17.65 ns) |
| 2 | 22,089 | 14,547 | 31 | 56.09 MHz | event-queue pick, binding `commit_ready`, sequencer commit decision, log push (17.83 ns) |
| 3 | 22,127 | 14,547 | 31 | 58.56 MHz | `commit_count` into the parser's free table as in run 1 (17.08 ns) |
| 4 | 25,339 | 15,043 | 31 | 66.16 MHz | engine idle flags, dispatch choice, engine start enables (15.12 ns) |
| 5 | 25,475 | 15,051 | 31 | 70.37 MHz | commit buffer lookup into an engine's forwarded word (14.21 ns) |

After run 2 a header commits only into an empty output register, so
`commit_ready` no longer reaches the commit decision. Run 3 also tried the
parser with its free table retired from a registered copy of `commit_count`
(a change to `parser.v` proposed to its owner, not committed): it reached
57.52 MHz, with the path moved to the parser's edit hold into the handler table's
read enable. Run 4 followed the protocol models (commit buffer forwarding), which
happened to place the parser's paths better. After run 4 the sequencer chooses
engines from the previous cycle's idle flags. In run 5 the parser's free-table
path is no longer the worst path, but it is still close to the constraint and
depends on placement. The remaining path runs from the issued writes of the
commit buffer through the address compare into an engine:

    Info:   clk-to-q  0.40  0.40 Source u_sequencer.issued_number[3]_TRELLIS_FF_Q.Q
    ...
    Info:      setup  0.00  14.21 Source g_engine[1].u_engine.forward_word[0]_TRELLIS_FF_Q_21.M
    Info: 3.78 ns logic, 10.44 ns routing

The core takes 31 of the estimated 82 block RAMs: 8 in the sequencer, 4 in the
parser, 2 in the binding unit and 17 in the event-queue unit.

## Not covered

Only seed 1 was run. The core was routed alone, without the SRAM controller
beside it, so the routing of the nine SRAM ports across the die is not in these
figures.
