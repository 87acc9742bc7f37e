# Top-level testbench, planted fault

`run.sh plant` copies `rtl/` to `build/tb/plant/rtl` and makes the stale check of
the sequencer never count a log record, so that a walk that read its list before
an earlier commit changed it is committed as if nothing had changed. It then runs
`tests/cases/r1_eight` (eight headers on one use-once list, walks held past the
first commit) on the copy and on the unplanted design, and passes only when the
unplanted run passes and the checker fails the planted one with a difference
(exit 1). The edit is a literal replacement, taken from a short list so that it
follows the line if it is renamed:

    409c409
    <             counted_load[c] = log_valid[c] &&
    ---
    >             counted_load[c] = 1'b0 && log_valid[c] &&

Command and result on `rtl/` (the same result was first seen on a patched copy
before the RTL faults of `runs/tb_ci.md` were fixed, with the line then named
`counted[k]`):

    $ bash tb/top/run.sh plant
    baseline: PASS r1_eight: testbench PASS, checker 7 passed, 0 failed, 38 s
    planted:  FAIL r1_eight: testbench PASS, exit 1, checker 2 passed, 5 failed, 34 s
    plant caught: the checker failed the planted run
    1 passed, 0 failed

The planted design matches entry 1 eight times, which is review case R1 (a
use-once entry matched twice) returned:

    FAIL trace     7 differences
         seq 00000002 expected 00000002 0 0001 00002 03 received 00000002 0 0001 00001 03
         seq 00000003 expected 00000003 0 0001 00003 03 received 00000003 0 0001 00001 03
    FAIL events    5 differences
         queue 4: 1 events expected, 8 received

| Run | Testbench | Checker classes passed | Checker exit |
|---|---|---|---|
| unplanted | PASS | 7 of 7 | 0 |
| planted | PASS | 2 of 7 (order, next) | 1 |

The testbench's own assertions pass on the planted run: the fault breaks results,
not the link or port protocols, and only the comparison with the model sees it.
The plant is one fault in the sequencer; the other units are not planted here
(their unit testbenches plant their own).

## r1_eight no longer reaches the stale check (0b9c948 and later)

On 1570228, `bash tb/top/run.sh plant` with r1_eight as its only case failed
(`plant missed: checker exit 0 on the planted run`, baseline and planted run
both 7 of 7), and a worktree of 0b9c948 gave the same result. Since claims,
a younger walk on r1_eight's use-once list skips the entry an older walk hit
instead of reading it again, so no walk goes stale and a stale check that
never counts a log record changes no result there. On the design of cfbb4ca
the claim cases caught this plant (claims testbench record).

The plant run now runs r1_eight and claim_hot_head on the planted design,
prints the result of each, and passes when the checker fails at least one
planted run and every unplanted run passes. Result on the RTL of 7602049:

    $ bash tb/top/run.sh plant
    baseline: PASS r1_eight: testbench PASS, checker 7 passed, 0 failed, 16 s
    planted:  PASS r1_eight: testbench PASS, checker 7 passed, 0 failed, 16 s
    plant missed on r1_eight: checker exit 0 on the planted run
    baseline: PASS claim_hot_head: testbench PASS, checker 7 passed, 0 failed, 16 s
    planted:  FAIL claim_hot_head: testbench PASS, exit 1, checker 3 passed, 4 failed, 17 s
    plant caught on claim_hot_head: the checker failed the planted run
    1 passed, 0 failed

claim_unhonoured and claim_tail_link also failed the checker on the planted
design (2 of 7 each) and r2_tail passed it, in a run by hand on the planted
binary. r1_eight stays in the plant run, and in the CI cases, with its miss
printed.
