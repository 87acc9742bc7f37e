# Binding unit, out-of-context timing

## 1. Baseline for the counter-threshold trigger

The unit was run again on commit 5f78406 (release 1.2), with the same script
and seeds, before any trigger logic was written. The figures are those below,
equal on every seed to the earlier runs, and they are the baseline against
which the trigger's growth is judged.

| Figure | Seed 1 | Seed 2 | Seed 3 | Bar, 1.10 times |
|---|---|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, LUT RAM) | 629 | 629 | 629 | 691 |
| Flip-flops (TRELLIS_FF) | 755 | 755 | 755 | 830 |
| DP16KD | 2 | 2 | 2 | 2 |
| `clk_core`, target 66.7 MHz | 95.47 MHz | 101.17 MHz | 101.07 MHz | |

The trigger may add at most 62 TRELLIS_COMB and 75 flip-flops to the unit and
no block RAM tile.

## 2. With the counter threshold trigger

The same script on the same seeds, on the RTL of 30e2196, which holds the
trigger of the specification's section 5.4. The forms tried before it are in
the binding datasheet, section 3.6.

| Figure | Baseline (5f78406) | Seed 1 | Seed 2 | Seed 3 | Bar |
|---|---|---|---|---|---|
| TRELLIS_COMB | 629 | 677 | 677 | 677 | 691 |
| Flip-flops | 755 | 814 | 814 | 814 | 830 |
| DP16KD | 2 | 2 | 2 | 2 | 2 |
| `clk_core`, MHz | 95.47 / 101.17 / 101.07 | 99.18 | 100.35 | 99.81 | 66.70 |

The unit grows by 48 TRELLIS_COMB (7.6%) and 59 flip-flops (7.8%), with no
block RAM, so it stays within a tenth. The margin to the bar is 14
TRELLIS_COMB. The count moved by up to 20 TRELLIS_COMB between equivalent
forms of the RTL, because the mapper chained the 32-bit threshold compare one
bit per LUT until the pairwise compare was kept as nets of its own.

Logic that the trigger needs outside the unit, out of context on seed 1:

| Unit | Script | 5f78406 | 30e2196 | Change |
|---|---|---|---|---|
| Event-queue engine (trigger record) | `fpga/ooc/eventq.sh 1` | 4,739 TRELLIS_COMB, 2,203 FF, 78.09 MHz | 4,818 TRELLIS_COMB, 2,259 FF, 76.76 MHz | +79, +56 |
| Host bridge (address decode, and the owed reads of another change) | `fpga/ooc/host.sh 1` | 3,086 TRELLIS_COMB, 1,215 FF | 3,069 TRELLIS_COMB, 1,219 FF | -17, +4 |

The core's retry statistic gained one compare of the record type. The
register block's decode change is below the mapper's noise.

## 3. First runs

The binding unit (`binding` with its two table wrappers) was synthesized and
routed alone with `fpga/ooc/binding.sh`, with `clk_core` constrained at
66.7 MHz, 1.33 times the 50 MHz core clock. It met on all three seeds run, with
resources far below the unit's estimate.

Command, once per seed (yosys 0.69, nextpnr-ecp5 0.11.1, placer static, one
thread):

    fpga/ooc/binding.sh 1
    fpga/ooc/binding.sh 2
    fpga/ooc/binding.sh 3

| Figure | Estimate | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 4,000 | 629 | 629 | 629 |
| Flip-flops | | 755 | 755 | 755 |
| DP16KD | 24 | 2 | 2 | 2 |
| `clk_core`, target 66.7 MHz | | 95.47 MHz | 101.17 MHz | 101.07 MHz |

Yosys maps the unit to 555 LUT4 and 32 CCU2C cells. The two block RAMs are the
counter and buffer tables of 512 x 32 bits, one 512 x 36 tile each, since the
wrappers are used without bit mask. Most of the flip-flops hold the stage-1 item
and the 256-bit event register. The estimate of 24 block RAMs and 4,000 LUTs is
not approached, because the unit needs no storage beyond the two tables and does
one 32-bit increment and one 32-bit addition per item.

The critical path of seed 1 starts at the counter table's block RAM output and
runs through the forwarding multiplexer and the incrementer into the wrapper's
write register:

    Info:   clk-to-q  4.10  4.10 Source u_counter_table.main.rows[0].columns[0].tile.ram.DOA0
    Info:    routing  0.73  4.82 Net u_counter_table.main_data[0] (64,46) -> (62,44)
    Info:                          Sink count_next_CCU2C_S1_10_B0_LUT4_Z_D_LUT4_Z_C_LUT4_C_Z_LUT4_Z_3_C_LUT4_Z.B
    ...
    Info:      setup  0.00  10.48 Source u_counter_table.pend_data_TRELLIS_FF_Q_29.M
    Info: 6.43 ns logic, 4.04 ns routing

Not covered by this run: placement beside the sequencer and the event-queue
engine on the full die, where the 256-bit event bus to the engine may add
routing delay.
