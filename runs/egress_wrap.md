# Egress event numbers across the 2^16 wrap

Review row E5 had no run that crossed the wrap of the 16-bit event number. The
egress unit testbench (`tb/unit/egress/tb_egress.v`) now has a phase for runs
of more than 70,000 events: the link is saturated, and from 64 numbers before
the wrap to 64 after it one event frame in 16 is damaged, so resend requests,
acknowledgements and go-backs name numbers on both sides. The run fails if no
frame was damaged in that window or if the numbers did not wrap.
`tb/unit/egress/run.sh` without `--view` runs it on the ASIC view after the two
views' runs of 6,000 events.

Command (Verilator 5.046), on the working tree of the commit that adds the
phase (RTL of d3e6900):

    $ bash tb/unit/egress/run.sh --view asic --events 72000
    wrap: 5 frames damaged from 0xFFC0 to 0x0040, 10 gaps, 1 duplicates
    events accepted 72000, received 72000, status frames 8375, longest status gap 1014
    damaged 81, gaps 571, duplicates 10, resend requests 41, stale resends 0
    event numbers wrapped 1 times
    RESULT PASS

18 s of wall time. The wrap line counts the gaps and duplicates of the wrap
window only (10 frames dropped behind a damaged one, 1 resend of an event
already taken); its first version printed the counts of the whole run (571
and 10), which the last summary line still gives.

## Seen to fail

The planted fault `plain_compare` compares an acknowledgement with the
release number as plain numbers (`ack_checked >= release_seq`) besides the
modulo distance. With 72,000 events the bridge stops releasing at the wrap and
the run ends on its time-out at 48.8 ms (`RESULT FAIL time-out`); with the
6,000 events of the other runs it passes, so only the wrap phase catches it.
`run.sh --view asic --planted` now runs twelve faults: eleven caught, and
`early_commit` reported as equivalent, as before.
