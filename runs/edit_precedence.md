# Bounded edit precedence at the parser

README known issue 14: the parser took every edit that could go ahead of a
waiting header (0cb632d), so a host that sent edits near the USB limit could
take the parser from headers. This record gives the rule that bounds the
precedence, the CI case `edit_usb_limit` and the runs before and after, on
the RTL of 482bed8 ("before") and of this branch ("after").

## Rule

After an edit taken ahead of a waiting header, the next item is a waiting
header, unless headers are ahead of their pace. A lead count gains 13 for each
header taken and loses 1 for each core clock in which a header waits, held
between -64 and 64. Another edit may go ahead of a waiting header right after
an edit only while the count is above 0, that is while headers have been taken
faster than one per 13 clocks of waiting (3.85 M/s). An edit taken while no
header waits is not counted. `rtl/core/parser.v`, `header_turn` and
`header_lead`, a flag and an 8-bit count.

Shares at 50 MHz with a full header bridge, a saturated edit stream and items
taken at once (an edit 4 clocks, a header 6, each with its clock in the item
register):

| Precedence | Headers/s | Edits/s |
|---|---|---|
| unbounded (482bed8), edits at the decoder's 8.33 M/s | 2.78 M | 8.33 M |
| alternation alone | 5.00 M | 5.00 M |
| this rule | at least 3.85 M | at most 6.73 M |

While the sequencer holds items back, headers still get at least half of the
items it takes. The figures are written in the specification, section 6, and
in the bridge sizing document, section 2, which holds the parser's budget; the
parser has no document of its own.

The host bridge delivers at most one re-arm or remove per 6 core clocks,
8.33 M edits/s (interface document, section 1). The USB FIFO would carry
12 M/s of 5-byte commands, but the decoder takes one byte per core clock and
one clock to execute. The testbench host already sends at that limit. It
queues every script line in the chip at once, the chip offers a byte on every
USB clock, and the device took 22.5 to 38 MB/s in these runs, so
`tb/top/usb_host.v` was not changed.

## Why not alternation alone, or a fixed ratio

Plain alternation (an edit ahead of a waiting header, then a header) passes
every case below, but it does not drain a hot backlog while the bridge stays
full. Each hot header needs one re-arm and alternation gives one. With
`+state_monitor=20000` on `claim_hot_backlog`, the headers less edits
dispatched (the backlog) were as follows, in events/backlog at each time in us:

| RTL | 240 | 260 | 280 | 300 | 340 | 380 | 500 | 700 | 820 |
|---|---|---|---|---|---|---|---|---|---|
| 482bed8 | 605/15 | 687/96 | 769/97 | 849/80 | 1009/48 | 1168/15 | 1649/16 | 2451/16 | 2930/15 |
| alternation alone | 598/19 | 679/87 | 760/111 | 840/112 | 999/112 | 1159/111 | 1637/111 | 2409/111 | 2866/112 |
| this rule | 605/15 | 687/96 | 769/97 | 849/80 | 1009/48 | 1168/15 | 1649/16 | 2451/16 | 2930/15 |

Under alternation alone the backlog stays at 111 of the 128-entry pool to the end. The
case passes only because 17 live entries were enough for this run, and its
window rate fell to 3.847 M/s. A fixed ratio of 3 edits per 2 headers (a
credit of 3 per header, 2 per edit ahead) passed `claim_hot_backlog` at
3.995 M/s (its backlog was not traced) but gave `edit_usb_limit` 3.307 M/s, no
better than 482bed8. The pace count gives
headers the alternation floor when they fall behind, and edits the rest when
headers are ahead. A pace of 14 clocks (3.57 M/s) passed too, but
`edit_usb_limit` then ran at 3.569 M/s; 13 was kept for the margin.

## The case

`edit_usb_limit` (`tb/top/cases.py`, in `run.sh ci`): 1,000 headers offered
at 3.6 M/s to handlers 1 to 8, each a persistent hit on the last of nine
entries. Right after GO the host sends 44 rounds of 64 re-arms back to back,
alternately to sink handlers 20 and 21, which no header names. Half way through
each round a handler write empties the other sink so that its ring can be
re-armed again (2,870 edits in all). The condition is `window_rate_per_s >= 3500000`
between events 100 and 900.

The old parser lost headers only when the sequencer held items back, so that
the next edit was ready at the parser's free slot. Otherwise the edit register,
which decides a hold one cycle after taking an edit, leaves the cycle after an
edit to a waiting header, and the parser alternated by itself. Nine entries
per header, one more than the rate scenarios average, keep the engines and the
reorder buffer full enough for that. The walk length was swept with the same
edit stream:

| Headers walk | 482bed8 | alternation alone | 3:2 ratio | this rule |
|---|---|---|---|---|
| 6 entries, fixed | 3.598 | 3.601 | 3.598 | |
| 7 entries, fixed | 3.603 | 3.606 | 3.598 | |
| 8 entries, fixed | 3.554 | 3.601 | 3.599 | 3.590 |
| 9 entries, fixed (`edit_usb_limit`) | **3.325** | 3.600 | 3.307 | **3.594** |
| 10 entries, fixed | 3.013 | 3.379 | 3.060 | |
| uniform among 12 | 3.338 | 3.452 | 3.389 | |
| uniform among 16 | 2.629 | 2.722 | 2.632 | 2.722 |

These figures are window rates in M headers/s. At ten entries and more, every
variant misses 3.5 M/s, alternation included, which holds the edits to about
one per header. The reorder buffer is full for 24 to 44% of the
cycles, so the sequencer limits the rate there, not the parser. An earlier
stream of re-arm and remove pairs gave the same picture: 482bed8 2.922 and
2.280 M/s at uniform 12 and 16 against 3.417 and 2.698 with alternation. The
remove table (8 removes in flight) held that stream back, so the case uses
re-arms alone.

## Before and after

Each case was run with `bash tb/top/run.sh` on the tree of 482bed8, with the
case added, and in `bash tb/top/run.sh ci` on this branch.

| Case | 482bed8 | this branch |
|---|---|---|
| `edit_usb_limit` | FAIL, 3.325 M/s, checker 7 of 8; 979 edits with 800 headers in the window | PASS, 3.594 M/s, 8 of 8; 822 edits with 800 headers |
| `claim_hot_backlog` | PASS, 4.002 M/s, repeat and resume shares 0, 9 of 9 | PASS, 4.002 M/s, shares 0, 9 of 9 |
| `claim_hot_repair` | PASS, 3.971 M/s, shares 0, 9 of 9 | PASS, 3.970 M/s, shares 0, 9 of 9 |
| `hot_short` | PASS, 3.596 M/s, dropped reads 0, 10 of 10 | PASS, 3.596 M/s, dropped reads 0, 10 of 10 |

On `edit_usb_limit` the after run had 6.86 core cycles per item, engines 7.20
busy and the reorder buffer full for 19% of the cycles. The before run had
6.76 cycles per item, engines 6.64 busy and 22% full.

## Checks

| Command | Result |
|---|---|
| `scripts/lint.sh` | both views clean |
| `scripts/run_units.sh` | 9 passed, 0 failed; core 106 passed, 0 failed, 6 cases skipped, `edit_usb_limit` seeds 1 and 2 pass (6 min 47 s) |
| `bash tb/top/run.sh ci` | 53 passed, 0 failed in 6 min 56 s |
| `pytest -m "not slow" tests` | 253 passed, 1 deselected |
| `python3 tb/top/cases.py --check` | matches |

The machine was shared with other place-and-route and simulation jobs (load
15 to 32 on 15 cores), so the wall times are long. `edit_usb_limit` took
73 s in the CI run (2.0 ms simulated, 34 us/s). Two older cases took more than
2 minutes there: `r7_credits` 130 s and `burst_pacing` 118 s.
`tests/cases/regenerate.sh --check` fails on 482bed8 and on this branch alike,
because the claim cases have no generator line. The planted faults were not
run; the parser lines they name are unchanged. Not run: the full-length hot
scenario, out-of-context timing of the core, and the protocol models, which
leave the edit precedence free because it only delays dispatch.
