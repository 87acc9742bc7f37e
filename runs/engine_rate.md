# Engine walk rate

## Cause

On e326951 an entry cost L + 1 cycles, because word 0 of the next entry left
when word 1 of the entry before arrived and the next launch waited for word 1,
which holds the next pointer. A match-mode hit then held its engine for L + 1
more cycles while the binding word was read. At 40,000 headers the uniform
scenario was held by the engines and by the 16-slot reorder buffer, and the hot
scenario by the engines alone.

## Fix

Word 1 of an entry is now read first and word 0 one cycle later. Word 1 of the
next entry leaves in the cycle word 1 arrives, before the compare, and word 0 of
the next entry leaves in the cycle of the miss when its claim look-up is clear,
so the compares follow one another every L cycles. A hit cancels the early read
through a four-place in-order queue of outstanding reads, each place marked as
walk data, cancelled or binding. A finished walk moves into the result
registers, sends its binding read, and the engine takes its next walk while the
binding word is on its way. The steps landed as follows.

| Commit | Change |
|---|---|
| 3ddc1d4 | word 1 first, early word 1 of the next entry, read queue, result registers filled at the end of the walk |
| b05df50 | engine released once the binding request has left |
| a5f449c | word 0 of the next entry in the cycle of the miss (3ddc1d4 still sent it after the registered compare, so entries cost L + 1) |
| 54ce46c | use-once claim published in the cycle after the compare again, not at the hand-over |
| b23085c | look-up query select prepared from registers, tree test for two or more claims |
| f213950 | kind of the oldest read held in a register |

## Rate runs

`TB_FULL_HEADERS=40000 TB_FULL_SCENARIOS="uniform hot" TB_JOBS=2 bash
tb/top/run.sh full`, with `TB_RTL` on an archive of each commit's `rtl/`, window
figures from `stats.txt`. The e326951 run repeats the figures that the commit
message of e326951 gives. The row "54ce46c held" is 54ce46c with `item_ready`
also waiting for empty result registers, which shows the word order alone. It
is a measurement copy and was not committed.

| Scenario | Commit | Rate (M/s) | SRAM words/header | Stall, slots | Stall, engine | Engines busy | Items in flight |
|---|---|---|---|---|---|---|---|
| uniform | e326951 | 3.325 | 18.12 | 0.29 | 0.27 | 6.62 | 14.48 |
| uniform | 3ddc1d4 | 3.377 | 18.94 | 0.29 | 0.27 | 6.63 | 14.45 |
| uniform | 54ce46c held | 3.586 | 18.94 | 0.27 | 0.26 | 6.66 | 14.34 |
| uniform | a5f449c | 3.598 | 18.93 | 0.28 | 0.15 | 6.05 | 14.30 |
| uniform | 54ce46c | 3.598 | 18.94 | 0.29 | 0.15 | 6.04 | 14.31 |
| hot | e326951 | 3.230 | 22.98 | 0.00 | 0.36 | 7.73 | 14.48 |
| hot | 3ddc1d4 | 3.088 | 23.98 | 0.00 | 0.38 | 7.75 | 14.46 |
| hot | 54ce46c held | 3.308 | 23.98 | 0.00 | 0.34 | 7.61 | 14.06 |
| hot | a5f449c | 3.041 | 24.98 | 0.15 | 0.25 | 7.65 | 15.82 |
| hot | 54ce46c | 3.135 | 24.98 | 0.20 | 0.17 | 7.68 | 15.95 |

The checker lines of 54ce46c:

    uniform  PASS window_rate_per_s 3597532, needs >= 3.5e+06
    uniform  PASS window_sram_words_per_header 18.94, needs <= 22
    hot      FAIL window_rate_per_s 1 difference
    hot      FAIL window_sram_words_per_header 1 difference
    hot      FAIL trace     1 difference

b23085c and f213950 change no cycle of the walk. Their core unit testbench runs
give the same resumes and repeats on every case as 54ce46c, and they were not
run at 40,000 headers.

The word order alone (54ce46c held) raises uniform from 3.325 to 3.586 M
headers/s and hot from 3.230 to 3.308 M headers/s. The early word 1 costs one
word per hit that is not at the end of its list, 0.82 words per header on
uniform and 1.00 on hot. 3ddc1d4 still sent word 0 of the next entry after the
registered compare, so its entries cost L + 1 cycles and hot lost the cycle of
the new hand-over.

Releasing the engine during the binding read adds little to uniform (3.598
against 3.586 M headers/s), where the engine stall falls from 26% to 15% of the
cycles and the reorder buffer is left as the main limit. It costs hot 5%
(3.135 against 3.308 M headers/s) and one more word per header. Every hot
header hits a use-once pool entry and has a re-arm behind it. With the engines
free earlier, the dispatcher starts hot walks closer together, and more of them
reach the pool while the claim of the header before is still live. Each then
cancels the early word 1 of the claimed entry and skips it, and when the older
walk has not yet compared that entry, it waits for the claim. Those waits chain
the hot headers at about L + 5 cycles each and hold engines and reorder-buffer
slots. The time in flight per item, computed from the mean items in flight and
the item rate, rose from 112 cycles on e326951 to 128, and the reorder buffer
was full for 20% of the cycles. The core unit testbench shows the chain on
`claims_hot` with a latency of 9 to 10 cycles (`CORE_PLUSARGS="+latency_min=9
+latency_span=1"`): the gaps between claims taken by the sequencer are 15 to 17
cycles on 54ce46c (3.13 M headers/s there) and 15 to 24 on e326951 (2.99 M/s).
On e326951 hot read exactly 20 words per header (800,000 reads), so no early
read was cancelled there, which suggests that its walks reached the pool after
the claim before them had committed.

The release stays in, as it was asked for, and it is reverted by one term of
`item_ready` (result registers empty), which is what the held row measures.

## Claim look-up path

`SEED=<n> OOC_OUT=<dir> bash fpga/ooc/core.sh engine matcher_core` on an
archive of each commit, clk_core target 66.7 MHz. LUT4 stands for the LUT4 and
carry cells that nextpnr reports.

| Top | Commit | Seed | LUT4 | FF | DP16KD | clk_core |
|---|---|---|---|---|---|---|
| engine | e326951 | 1 | 2,320 | 605 | 0 | 77.12 MHz |
| engine | b23085c | 1, 2 | 2,432 | 824 | 0 | 79.38, 78.38 MHz |
| engine | f213950 | 1, 2 | 2,333 | 826 | 0 | 85.17, 85.14 MHz |
| matcher_core | 0097a99 (claims run record) | 1 | 39,844 | 16,968 | 32 | 53.56 MHz |
| matcher_core | e326951 | 1 | 39,938 | 16,968 | 32 | 52.30 MHz |
| matcher_core | b23085c | 1 | 39,599 | 18,584 | 32 | 56.58 MHz |
| matcher_core | b23085c | 2 | 39,599 | 18,584 | 32 | 55.78 MHz |
| matcher_core | f213950 | 1 | 39,635 | 18,600 | 32 | 55.27 MHz |

The whole core still misses 66.7 MHz. On e326951 seed 1 the path ran from a
read response's valid flag through the read select and the claim compares into
`look_claimed`, 19.12 ns with 3.11 ns logic and 16.01 ns routing. On b23085c
both seeds started the path at the read-kind registers of the outstanding-read
queue and went through the query select and the claim compares into
`look_claimed` (3.28 ns logic and 14.40 ns routing on seed 1). f213950 holds the oldest read's kind in a
register, which gave the engine alone 85 MHz instead of 79 MHz, but the core on
seed 1 then failed on a path from the walk's control registers through the skip
test into the same query select:

    Info:   clk-to-q  0.40  0.40 Source g_engine[3].u_engine.need_tail_LUT4_A_Z_LUT4_B_Z_TRELLIS_FF_CE.Q
    ...
    Info:      setup  0.00  18.09 Source g_engine[3].u_engine.look_pending_TRELLIS_FF_Q.DI
    Info: 3.10 ns logic, 15.00 ns routing

Routing is five sixths of every one of these paths, because the query drives
32 compares of 18 bits. On seed 1 the core went from 52.30 MHz on e326951 to
56.58 MHz on b23085c and 55.27 MHz on f213950, so the register that f213950
adds did not help the core on that seed. The two seeds of b23085c differ by
0.8 MHz. Seed 2 of f213950 was stopped after 50 minutes of routing, unfinished, and
the full-device path from the SRAM response FIFO was not placed and routed.

## Checks

The core unit testbench now checks every response that an engine uses against
the address of the read it answers, and that the early word 1 cancelled by a hit
is dropped. On `claims_hot` seed 1, 1,887 cancelled early reads and 1,875
binding responses that arrived with the next walk under way were checked.
`tb/unit/core/run.sh plant` gained two planted faults. The whole plant script
ran on 9699245 and caught all five faults, and the new two stop at once on
`claims_hot`:

    read_ahead    engine 6: read 00021 cancelled at a hit was used
    binding_order engine 0: response to 80008 used as word 1 of 00001

The second plant lets a walk take the binding response of the walk before as
its own data. The skip plant follows its line, which now reads
`current <= look_next`.

`TB_JOBS=2 bash tb/top/run.sh ci` on f213950 gave 45 passed, 0 failed and one
listed miss (`hot_short` at 3,144,654 headers/s). `uniform_short` now passes
its rate condition although `tests/misses.txt` still lists it. The same run on
b05df50 gave 44 passed and both listed misses (`hot_short` 3,018,109 headers/s).
The core unit testbench passes 92 runs on every commit above (5 cases skipped
as before).

## Tried and left out

A skip after a wait requested word 1 of the entry it moved to in the skip
cycle, ahead of that entry's look-up, to take one cycle off the claim chain.
`claims_hot` seed 2 then repeated 1,874 walks for uncovered claims, against 0.
Two walks that wait on the same entry are released by the same claim and move
to the same next entry in one cycle, and neither sees the other pending there.
The second gated request of the skip path had caught this, so the change was
dropped.

## Not run or not met

* Hot misses 3.5 M headers/s and row A5 (at most 22 words per header) at 40,000
  headers, and with the engine released during the binding read it is slower
  than on e326951.
* No full-length (1,000,000-header) run was made.
* Word 0 after a miss is gated by one look-up answer. An older walk that moves
  onto the same entry in the cycle before is not seen, and a second claim is
  left to the sequencer's repair. Before, the second request of each entry
  checked again.
* The request valid now depends on the compare (word 0 of the next entry at a
  miss). This path into the SRAM controller was not timed on the full device.

## Choice for the release

The engine that landed is held until its result is taken (365b343), because
releasing it during the binding read cost hot 5% for 0.3% on uniform. At
40,000 headers 365b343 gave uniform 3.586 M/s at 18.94 words per header and hot
3.308 M/s at 23.98, the figures of the "54ce46c held" rows. The full-length
runs of d07583f, which add the parser's edit precedence and the sequencer's
drain, give uniform 3.586, burst 3.500, fullqueue 3.585 and hot 3.151 M/s
(`runs/tb_full.md`).
