# What sets the rate

The full-length runs of 1ba87f6 gave 3.32 M headers/s for uniform traffic and
the short hot runs 3.23 to 3.26 M/s, against 3.5 M/s. The record of those runs
left open whether the parser, the engines or the reorder buffer set the pace,
because the parser's busy share counted the cycles in which a built item waits
for the sequencer as busy.

## Measurement

The window statistics now split the cycles in which the sequencer refuses the
parser's item by cause, and give the mean number of busy engines and of items
between the parser and the commit point (`tb/top/monitors.v`, commit e326951).
Both scenarios ran at 40,000 headers on the word-level link
(`TB_FULL_HEADERS=40000 TB_FULL_SCENARIOS="uniform hot" bash tb/top/run.sh full`),
window from event 4,000 to 36,000, on the RTL of f09bf3f.

| Figure | uniform | hot |
|---|---|---|
| rate | 3,324,763 /s | 3,229,757 /s |
| SRAM words per header | 18.12 | 22.98 |
| core cycles per item | 13.19 | 7.76 |
| item refused, reorder buffer full | 29.2% of cycles | 0 |
| item refused, no idle engine | 27.2% | 35.6% |
| item refused, repair in progress | 0 | 0 |
| parser waiting for a header | 0 | 0 |
| busy engines, mean of 8 | 6.62 | 7.73 |
| items in flight, mean of 16 slots | 14.48 | 14.48 |

The parser is never starved and never the limit: it builds an item in five
cycles and waits for the sequencer the rest of the time. The hot scenario is
held by engine time alone, about 1.2 us of engine time per item with a re-arm
behind every header. Uniform traffic is held by both the engines and the
16-slot reorder buffer, whose items spend about 3.8 us between build and commit
against a walk of about 1.75 us, because the oldest walk holds the commit
point.

Both limits scale with the time an engine spends on a walk. An entry costs
L + 1 core cycles, where L = 9 is the dependent read latency, and a hit adds
L + 1 cycles for the binding word with the engine otherwise idle (the engine
datasheet, section 4).

## Item register, tried and left out

An item register between the parser and the sequencer lets the parser build
the next item while one waits, so a freed slot or engine finds it ready. On
the same runs (branch commit of the experiment, not merged):

| Figure | uniform | hot |
|---|---|---|
| rate | 3,357,855 /s | 3,187,543 /s |
| item refused, reorder buffer full | 35.4% | 0 |
| item refused, no idle engine | 39.0% | 79.4% |
| busy engines, mean of 8 | 6.70 | 7.75 |
| items in flight, mean of 16 slots | 15.55 | 15.49 |

Uniform gained 1% and hot lost 1.3%, because more hot walks in flight on the
same list wait on one another's claims. It does not touch the engine time,
which sets both limits, so it was left out.

## Not run

The runs are 40,000 headers long, not the 1,000,000 of the specification's
rate section, and cover uniform and hot only.
