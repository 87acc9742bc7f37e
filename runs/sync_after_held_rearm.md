# SYNC answered ahead of a held re-arm

## Cause

A re-arm of an entry that was just freed waits at the parser for the entry reuse
hold before it gets a sequence number (specification, section 6). The parser
took the edit into its input register ahead of that hold, and the host decoder
counted the edit as taken on that handshake. A `SYNC` behind it was therefore
answered while the re-arm still waited, and a header sent after the answer was
sequenced ahead of the re-arm and bound to its handler's no-match binding. The
interface, section 1, requires the answer to `SYNC` to follow the edit's
sequence number.

The case `sync_after_held_rearm` runs eight rounds, each on its own handler and
a use-once entry X that no edit has freed before. Header A unlinks X, one to six
headers walk the 24 entries of handler 40 behind it, and the host re-arms X
after the completion of A, sends `SYNC` and releases header B 0 to 60 usb
clocks after the answer. The host script gained two lines for this, `SYNC` and
`RELEASE` (verification document, section 3.2), and the checker fails a header
that is sequenced ahead of an edit which a `SYNC` before its `RELEASE` line
waited for. Without that rule the late re-arm is a legal order and the run
passes.

On 914a12f every B was sequenced ahead of its re-arm and took the no-match
binding of its handler (event flags 00 on queues 0 to 7, the queues of the
no-match bindings):

    usb_host: 88055 ns: SYNC answered
    usb_host: 88055 ns: header 2 released
    FAIL order     8 differences
         seq 00000013: header 2 is sequenced before edit 17 (host.txt line 460), which the host synced before its RELEASE line 463 sent the header, and in this order it is not a hit (flags 00)
    PASS reg_reuse_hold_cycles 1544, needs >= 800
    FAIL sync_after_held_rearm: testbench PASS, exit 1, checker 8 passed, 1 failed, 32 s

## Fix

The parser exports `edit_pending` while an edit sits in its input register, and
the host decoder starts no command other than an edit while it is set (commit
fccd95a on this branch). The answer to `SYNC` of the first round moved from
88,055 ns to 91,688 ns, after the walks of handler 40, and every B hits X and
unlinks it:

    usb_host: 91688 ns: SYNC answered
    usb_host: 91688 ns: header 2 released
    PASS reg_reuse_hold_cycles 1576, needs >= 800
    PASS sync_after_held_rearm: testbench PASS, checker 9 passed, 0 failed, 27 s

The results of `sync_after_held_rearm` before and after the fix are listed below.

| RTL | B hits X | B takes the no-match binding | Order class | Reuse hold (core clocks) |
|---|---|---|---|---|
| 914a12f | 0 of 8 | 8 of 8 | 8 differences | 1,544 |
| fccd95a | 8 of 8 | 0 of 8 | pass | 1,576 |

`run.sh ci` on fccd95a, with the case in the list but before its condition on
the reuse hold was added, gave 63 passed and 0 failed in 6 min 40 s. The case
alone with the condition passes as shown above. `pytest -m "not slow" tests` gave 302 passed, 1 deselected.

## Not checked

The case was run on the bit-level testbench only. The self-test top
(`run.sh selftest`), coverage, the four-state and netlist runs, lint, synthesis
and the planted faults were not run on fccd95a, and its timing was not measured.
The condition on the reuse hold is a sum over the rounds, so it would not show a
single round whose re-arm was never held.
