# CI on a clean clone

`.ci/run` was run in a fresh clone of main, as CI runs it: `env -i` with only
`PATH`, an empty `HOME` and `CI=true`, `bash .ci/run`, which calls `make -j4 ci`.

## First run, commit of 17:28

The run failed in 23 minutes. Lint of the ECP5 view stopped on an unused-bits
warning in the block RAM row select (`rtl/wrap/ecp5/ebr_array.v`), and make then
started no further stage, so synthesis, packing and the planted faults did not
run. The top-level cases gave 24 passed, 2 failed: the two link counterexample
cases of the message model (`murphi_link_last_header_damaged`,
`murphi_link_unseen_retrain`) hung, because the receiver set no resend request
after an unreadable frame or a retrain. The unit testbenches passed.

| Stage | Result |
|---|---|
| lint | failed, ECP5 view |
| model-tests | 245 passed, 1 deselected |
| unit | 8 passed, 0 failed |
| sim | 24 passed, 2 failed |
| synth, pack, mutants | not started |

Fixes that followed: the deframer sets the resend request on every unreadable
frame and out of every training (d458dfa), the padded row bits got a lint waiver
with its reason (89afbca), and three loop variables shared between processes
were split, which the synthesis log check had rejected (9794bb6, 4e9bc55).

## Second run, commit 4e9bc55

The run passed in 11 min 36 s (77 min of CPU time).

| Stage | Result |
|---|---|
| lint | both views clean |
| model-tests | 245 passed, 1 deselected |
| unit | 8 passed, 0 failed |
| sim | 26 passed, 0 failed |
| synth, pack | passed |
| mutants | 3 passed, 0 failed (F002, F003, F005 caught; F001, F004 listed as equivalent) |

```
F002 caught sim rtl/core/parser.v:267 bump_constant: localparam STATE_ROW1        = 3'd3;
F003 caught pins fpga/pins.lpf:207 change_io_type: IOBUF  PORT "usb_txe_n"        IO_TYPE=LVCMOS25;
F005 caught sim rtl/ingress/ingress_deframer.v:250 stick_register: verdict_in_order <= verdict_in_order;
26 passed, 0 failed
8 passed, 0 failed
```

## Third run, commit 8c8523a

After the I/O-cell pin registers, the egress bridge output register and the
Gray decode folds landed, the run passed in 8 min 40 s: lint clean, 245 model
tests, 8 of 8 unit testbenches, 26 of 26 top-level cases, synthesis and packing,
and 3 of 3 planted faults caught.

## Fourth run, commit c82023a (failed)

The first clean-clone run after the claims, SRAM, ingress, host, event resend
and full-length branches merged failed in the unit stage after 14 min 4 s, on a
machine loaded by four place-and-route and four full-length runs. Every other
stage passed: lint clean, 252 model tests, 44 top-level cases passed with two
listed misses (the rate conditions of `hot_short` and `uniform_short`), synthesis
and packing, and F002, F003 and F005 caught.

```
FAIL uniform_short seed 1 (see .../build/core/tb/runs/uniform_short.1)
    FAIL window_rate_per_s 1 difference
         window_rate_per_s is not in .../build/core/tb/runs/uniform_short.1/stats.txt
86 passed, 6 failed, 5 cases skipped
```

The core unit testbench runs the committed cases without the links, so it has
no window statistics, and the rate conditions that the full-length branch added
to `uniform_short`, `hot_short` and `burst_pacing` failed there. The checker
now takes `--no-conditions`, which the core unit testbench passes (2ee86f6); the
core testbench then passed 92 cases with 5 skipped.

## Fifth run, commit 6c458bc

The clean-clone run (`env -i HOME=<empty folder> PATH=... .ci/run`) passed in
13 min 26 s, on a machine loaded by four place-and-route runs and a netlist
simulation.

| Stage | Result |
|---|---|
| lint | both views clean |
| model-tests | 253 passed, 1 deselected |
| unit | 9 passed, 0 failed (core: 92 passed, 5 cases skipped) |
| sim | 44 passed, 0 failed, 2 listed misses |
| synth, pack | passed |
| mutants | 3 passed, 0 failed (F002, F003, F005 caught; F001, F004 listed as equivalent) |

The two listed misses are the 3.5 M headers/s window rates of `uniform_short`
(3.397 M/s) and `hot_short` (3.256 M/s), which CI prints as MISS with the
measured rate and the reason from `tests/misses.txt`.

## Sixth run, commit d68af70

The clean-clone run passed in 694 s (11 min 34 s), beside four place-and-route
runs and a full-length simulation. The RTL is that of d07583f.

| Stage | Result |
|---|---|
| lint | both views clean |
| model-tests | 253 passed, 1 deselected |
| unit | 9 passed, 0 failed (core: 102 passed, 6 cases skipped) |
| sim | 51 passed, 0 failed, 1 listed miss |
| synth, pack | passed, SRAM arbiter 5 LUT levels deep |
| mutants | 3 passed, 0 failed (F002, F003, F005 caught; F001, F004 listed as equivalent) |

`uniform_short` now meets its rate and left `tests/misses.txt`. The listed miss
is the window rate of `hot_short` (3.168 M/s).

## Seventh run, commit bbe57aa

`.ci/run` on a clean clone of bbe57aa, with an empty HOME, passed in 295 s
(4 min 55 s) on a new machine with nothing else running. The RTL is that of
d07583f, and later commits change README and run records only.

| Stage | Result |
|---|---|
| lint | both views clean |
| model-tests | 253 passed, 1 deselected |
| unit | 9 passed, 0 failed (core: 102 passed, 6 cases skipped) |
| sim | 51 passed, 0 failed, 1 listed miss |
| synth, pack | passed, SRAM arbiter 5 LUT levels deep |
| mutants | 3 passed, 0 failed (F002, F003, F005 caught; F001, F004 listed as equivalent) |

The listed miss is the window rate of `hot_short` (3.168 M/s).

## Eighth run, commit 530f0c1

`.ci/run` on a clean clone of 530f0c1 (RTL of 0b9c948: the engine's reads
ahead, its release at hand-over and its link image registers), with an empty
HOME, passed in 688 s (11 min 28 s) at lower priority beside four routes and
four full-length simulations.

| Stage | Result |
|---|---|
| lint | both views clean |
| model-tests | 253 passed, 1 deselected |
| unit | 9 passed, 0 failed (core: 104 passed, 6 cases skipped) |
| sim | 52 passed, 0 failed, no listed miss |
| synth, pack | passed |
| mutants | 3 passed, 0 failed (F002, F003, F005 caught; F001, F004 listed as equivalent) |

`hot_short` now meets its rate condition (3.601 M/s in this run) and left
`tests/misses.txt`, which lists no miss.

## Ninth run, commit 2864c3f

`.ci/run` on a clean clone of 2864c3f (RTL of 0b9c948), with an empty HOME,
passed in 295 s (4 min 55 s) beside one make full run in another clone.

| Stage | Result |
|---|---|
| lint | both views clean |
| model-tests | 253 passed, 1 deselected |
| unit | 9 passed, 0 failed (core: 104 passed, 6 cases skipped) |
| sim | 52 passed, 0 failed, no listed miss |
| synth, pack | passed |
| mutants | 3 passed, 0 failed (F002, F003, F005 caught; F001, F004 listed as equivalent) |

## Tenth run, commit 5f1963e

`.ci/run` on a clean clone of 5f1963e (RTL of 0b9c948; the `make full` recipe
now continues to the models with `-k`), with an empty HOME, passed in 301 s
(5 min 1 s) with nothing else running: 253 model tests, 9 unit testbenches
(core: 104 cases), 52 CI cases with no listed miss, synth and pack, and the
three planted faults of the table caught.

## Eleventh run, commit 500c917 (failed)

`.ci/run` on a clean clone of 500c917 (engine response FIFOs of four
flip-flop words, 7602049, and their unit tests), with an empty HOME, failed
in 305 s in the unit stage: the SRAM unit testbench kept up to 16 reads open on
every port, beyond the four words of an engine port's new response FIFO, and
Icarus seed 5 returned wrong words on port 6 once responses were lost. Lint,
the model tests and the other eight unit testbenches passed; make stopped
before the CI cases.

Fix (ef819a6): the testbench keeps an engine port to four open reads, as the
engine does, and fails any response written into a FIFO without room (seen
to fail on seeds 1 to 3 with 16 open reads allowed).

## Twelfth run, commit ef819a6

`.ci/run` on a clean clone of ef819a6, with an empty HOME, passed in 360 s
(6 min) beside four routes: lint of both views clean, 253 model tests, 9 unit
testbenches (core: 104 cases; wrap: 101 with the flip-flop memory and FIFO
configurations), 52 CI cases with no listed miss, synth and pack, and the
three planted faults caught (F001 and F004 listed as equivalent).

## Thirteenth run, commit c60f46d

`.ci/run` on a clean clone of c60f46d (the release 1570228 with its records and
the top-level plant run change), with an empty HOME, passed in 287 s (4 min
47 s) with nothing else running: both lint views clean, 253 model tests, 9
unit testbenches, 52 CI cases with no listed miss, synth and pack, and the
three planted faults caught (F001 and F004 listed as equivalent).

## Fourteenth run, commit f271c65

`.ci/run` on a clean clone of f271c65 (the SRAM turnaround behind a read and
write runs of d3e6900, with their records), with an empty HOME, passed in 302 s
(5 min 2 s) beside a `make full` of d3e6900 in another clone: both lint views
clean, 253 model tests, 9 unit testbenches (SRAM: four planted bugs), 52 CI
cases with no listed miss, synth and pack, and the three planted faults caught
(F001 and F004 listed as equivalent).

## Fifteenth run, commit 0359729

`.ci/run` on a clean clone of 0359729 (the egress run across the event number
wrap), with an empty HOME, passed in 317 s (5 min 17 s) beside a `make full` of
d3e6900 in another clone: both lint views clean, 253 model tests, 9 unit
testbenches (egress: both views and the 72,000-event wrap run), 52 CI cases
with no listed miss, synth and pack, and the three planted faults caught (F001
and F004 listed as equivalent).

## Sixteenth run, commit 6fcfb24

`.ci/run` on a clean clone of 6fcfb24 (release 1.1 on d3e6900 with its
records and the egress wrap run), with an empty HOME, passed in 288 s (4 min
48 s) with nothing else running: both lint views clean, 253 model tests, 9
unit testbenches, 52 CI cases with no listed miss, synth and pack, and the
three planted faults caught (F001 and F004 listed as equivalent).

## Seventeenth run, commit 65b719d

`.ci/run` on a clean clone of 65b719d (the held-back reads of 5f78406 with
their records), with an empty HOME, passed in 307 s (5 min 7 s) beside two
routes of 5f78406: both lint views clean, 253 model tests, 9 unit
testbenches, 52 CI cases with no listed miss (`hot_short` with its new
dropped-read conditions, `claim_hot_backlog` with its 25 us pause), synth and
pack, and the three planted faults caught (F001 and F004 listed as
equivalent). The first CI run of f60cb5e in the working tree failed
`claim_hot_backlog` (run record of the hot scenario's SRAM words), and the
first of 5f78406's working form failed synthesis on a loop variable shared by
three processes of the sequencer's guess table (conflicting drivers), fixed
before the commit.

## Eighteenth run, commit 456652d

`.ci/run` on a clean clone of 456652d (release 1.2 on 5f78406 with its place
and route record), with an empty HOME, passed in 290 s (4 min 50 s) beside
the last route of 5f78406: the same stages and results as the seventeenth run.

## Nineteenth run, commit 42e79e1

`.ci/run` on a clean clone of 42e79e1 (seed 2's record), with an empty HOME,
passed in 260 s (4 min 20 s) with nothing else running: the same stages and
results as the seventeenth run.

## Twentieth run, commit 482bed8

`.ci/run` on a clean clone of 482bed8 passed in 252 s (4 min 12 s), with the
same stages and results as the seventeenth run.

## Twenty-first run, commit 205d73d, failed

`.ci/run` on a clean clone of 205d73d (the counter threshold trigger with its
model, cases and unit tests, the bounded edit precedence, the owed host reads,
the SRAM reset tree and the tail image registers), with an empty HOME, failed
after 1,582 s (26 min 22 s) beside four routes and four full-length runs.
Both lint views were clean, the model tests passed, the 62 CI cases passed with
no listed miss, and synth and pack passed. Two stages failed:

    FAIL unit core (build/unit/core.log)
        error: .../claims_pool32.1/final.txt: no TRG line
    F007 MISSED sim rtl/core/eventq.v:342 stick_register: capture_queue <= capture_queue;

The core unit testbench wrote no `TRG` line, which the checker now requires,
and gave the completion's queue in word 2 of a trigger event where the egress
link gives the sending queue. It now reads `TRIGGER` into `final.txt`, writes
the sending queue in word 2 as the link does, and leaves the `trigger_*` cases
to the top-level testbench, because its host does not time register writes
after GO against the far end's events. F007 sticks the reset value of a
register that is read only after a retry read loads it, so it was listed as
equivalent and F009 was drawn. F009 sticks the reset of the parser's remove
slots, which after a core reset can only hold edits until the commit count
passes their marks. It was listed as equivalent by that reasoning, not by a
run that shows every result unchanged, and F010 was drawn and is caught by
the sim check (`mutate.py run F010`).

The binding and event-queue unit testbenches now take about 3.5 minutes each
and the CI cases 62 runs, so a clean run takes far longer than the 20 minutes
aimed at when the machine is shared.

## Twenty-second run, commit e4677e0

`.ci/run` on a clean clone of e4677e0 (the RTL of 30e2196 with the fixes of
the twenty-first run), with an empty HOME, passed in 1,141 s (19 min 1 s)
beside four routes and the coverage run: both lint views clean, 298 model
tests, 9 unit testbenches (the core one with 15 cases skipped for stated
reasons), 62 CI cases with no listed miss, synth and pack, and the six
planted faults caught (F002, F003, F005, F006, F008, F010; F001, F004, F007
and F009 listed as equivalent).

## Twenty-third run, commit 4e993fc

`.ci/run` on a clean clone of 4e993fc (the release 2.0 candidate with its
records), with an empty HOME, passed in 408 s (6 min 48 s) beside one
out-of-context run: the same stages and results as the twenty-second run.

## Twenty-fourth run, commit 818ba17

`.ci/run` on a clean clone of 818ba17 (SYNC held behind a pending edit, make
seeds that fails with a seed, the reset gates and four-phase crossing ends with
their second pass), with an empty HOME, passed in 1,010 s (16 min 50 s) beside
four routes and the five full-length runs: both lint views clean, 328 model
and flow tests (the reset check's 22 and the make seeds flow test among them),
9 unit testbenches (the core one with 16 cases skipped, `sync_after_held_rearm`
added to the skipped ones because its SYNC and RELEASE lines need the host
bridge of the top-level testbench), 63 CI cases with no listed miss, synth,
pack, the new resets stage (pass, power-on the only asynchronous source), and
the six planted faults caught as in the twenty-second run.

## Twenty-fifth run, commit 01bd861

`.ci/run` on a clean clone of 01bd861 (the RTL of 73fd526 with its records),
with an empty HOME, passed in 743 s (12 min 23 s) with the machine otherwise
idle: both lint views clean, 328 model and flow tests, 9 unit testbenches, 63
CI cases with no listed miss, synth, pack, the resets stage (pass), and the six
planted faults caught as in the twenty-fourth run.
