# Top-level testbench, four-state run in Icarus

`run.sh fourstate` compiles the design (ASIC memory views, ECP5 views of the
other wrappers on the `tb/ecp5` models) and the testbench with Icarus 13
(`iverilog -g2012`) and runs `tests/cases/fourstate`. The monitors fail the run on
an unknown value on any output pin once its domain has left reset, and on the
monitored handshakes (parser items, SRAM ports, trace records, egress event port)
once the core has. In a four-state simulation those checks see what two-state
Verilator cannot.

## First run: the smoke case

The first four-state run took the smoke case. Unknown values reached the egress
lanes with the first event at 83 us and every event after it, each giving an
egress CRC error and a sequence number error at the receiver:

    FAIL monitor 83000 ns: unknown value on an egress pin
    FAIL far_end 83003 ns: egress CRC error
    FAIL far_end 88296 ns: egress event sequence number

The cause is the stimulus, not the design: the smoke case writes 6 of the 512
counters and buffers and 4 of the 512 handler rows, and relies on the rest being
0 as in the model. A memory model starts unknown, as a device's RAM is undefined
at power-on, so the increment of an unwritten counter is unknown. Verilator's
two-state runs pass only because its memories start at 0.

## The four-state case

`tests/cases/fourstate` (written by `tb/top/cases.py`) writes every counter,
buffer and handler row before GO, then sends six headers 2 us apart: use-once and
persistent hits, a re-armed entry, a disabled handler and an out-of-range index.

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 7 passed, 0 failed, 454 s
    1 passed, 0 failed

| Run | Unknown pin or handshake after reset | Checker |
|---|---|---|
| smoke, four-state | egress lanes from 83 us on | not run (stopped at 100 failures) |
| fourstate, four-state | none in 1,049 us | 7 of 7 |

The run simulates 1,049 us, 720 us of it reading the final state over the USB
FIFO, at about 2.3 us/s. It covers power-on, both PLLs, all five domain resets at
power-on, link training in both directions, the host command path, SRAM reads and
writes, walks, unlinks, a re-arm and the event path. It does not cover a domain
reset from the host, clock stops or credit stalls in four-state.

The CI cases other than `fourstate` and the second phase of `reset_core` still
rely on zero-initialized tables; they would need the same writes to run in
four-state, and so would host software on the device.

## Run on the merged design, commit 6c458bc

After the claims, SRAM, ingress, host and event resend branches merged, Icarus
stopped at elaboration on three names used before their declaration (`hit_skip`
in the engine, `head_is_header` in the sequencer, `in_frame` in the far end),
which Verilator and yosys accept. The declarations were moved ahead of their
first use without a change of logic (6c458bc), and the four-state run then
passed in 309 s of wall time with no unknown control output:

    $ bash tb/top/run.sh fourstate
    1 passed, 0 failed

## Run on the release candidate, commit 74b1d9e

The RTL of 74b1d9e is that of d07583f (word-1-first engine, parser edit
precedence, sequencer drain, SRAM arbiter in kept levels). The four-state run
passed with no unknown control output while the release routes ran beside it:

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 7 passed, 0 failed, 306 s
    1 passed, 0 failed

## Run on commit 0b9c948

The RTL of 0b9c948 adds the engine's reads ahead, its release at hand-over and
its link image registers (hot-rate run record). The four-state run passed with
no unknown control output while the release routes and the full-length runs
ran beside it:

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 7 passed, 0 failed, 100 s
    1 passed, 0 failed

On 7602049 the run passed again beside four routes and the full-length runs:

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 7 passed, 0 failed, 149 s
    1 passed, 0 failed

On d3e6900 (SRAM turnaround behind a read, write runs) the run passed beside
four routes, the coverage run and the full-length runs:

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 7 passed, 0 failed, 135 s
    1 passed, 0 failed

On 5f78406 (reads held back by the engines, the sequencer's guess table, which
starts unknown apart from its valid bits) the run passed beside four routes and
the full-length runs:

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 7 passed, 0 failed, 104 s
    1 passed, 0 failed

On the RTL of 30e2196 (the trigger's threshold, counter and queue registers
have no reset and start unknown, the armed flag is reset), in a worktree of
de11c92 beside four routes and CI:

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 8 passed, 0 failed, 118 s
    1 passed, 0 failed

On the RTL of 818ba17 (reset gates and four-phase crossing ends, whose
synchronizer and state flops take their power-on value from `rst_power`), in a
clean clone beside four routes, CI and the full-length runs:

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 8 passed, 0 failed, 307 s
    1 passed, 0 failed

On the RTL of 73fd526 (the FIFO read valid cleared in the clock of the mask,
the retrain count stepped from a register), in a clean clone beside four
routes and the netlist run:

    $ bash tb/top/run.sh fourstate
    PASS fourstate: testbench PASS, checker 8 passed, 0 failed, 338 s
    1 passed, 0 failed
