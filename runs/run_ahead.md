# Run-ahead reads at a claim wait, tried and left out

## Cause

The hot scenario runs at 3.15 M headers/s on d07583f (`runs/tb_full.md`). A
walk that reaches a pool entry while an older walk has it pending waits for
the older walk's claim, then skips to the claim's next pointer, looks that
entry up and only then requests its two words. Such walks chain at about
L + 5 core cycles each (engine datasheet, section 4).

## Change tried

While a walk waited at an entry whose own word 1 had already arrived, the
engine requested word 1 and word 0 of the entry's next pointer ahead of the
answer. A skip to that same pointer took the two reads over, and the next
entry's word 0 was used only once that entry's own look-up had been answered
clear. Any other answer cancelled them. The change was made on the RTL of
d07583f and was not merged.

## Runs

The core unit testbench passed every case (102 passed, 6 skipped), but
`claims_hot` seed 1 needed 1 resume and 7 repeats, where the RTL of d07583f
needs none on the same run, so the change let some walk through that the
sequencer had to repair. Its cause was not looked for. Counters
added to a copy of the engine for one run of `claims_hot`
(`CORE_PLUSARGS="+latency_min=9 +latency_span=1"`) counted, per engine, the
cycles in which the look-up answered wait, those in which the walk's own word 1
had arrived, and the skips.

| Figure per engine, `claims_hot`, 8 engines on seeds 1 and 2 | Range |
|---|---|
| cycles answered wait | 1,885 to 2,388 |
| of these, with the walk's own word 1 arrived | 0 to 9 |
| skips | 562 to 634 |
| run-ahead reads taken over by a skip | 0 to 3 |

`TB_FULL_HEADERS=40000 TB_FULL_SCENARIOS="uniform hot" TB_JOBS=2 bash
tb/top/run.sh full` on the changed RTL gave the figures below. Every class of
the checker and the trace passed in both scenarios, and hot missed the rate and
row A5 as before.

| Figure (window) | uniform | hot |
|---|---|---|
| rate | 3.589 M/s | 3.153 M/s |
| SRAM words per header | 18.94 | 24.02 |
| item refused, no idle engine | 26.5% | 36.7% |
| busy engines, mean of 8 | 6.67 | 7.60 |

Hot is where the full-length run of d07583f left it (3.151 M/s, 24.02 words).

## Finding

A waiting walk is almost never far enough behind the older walk for its own
word 1 of the contested entry to arrive before the claim appears, so the
next pointer is not known to it during the wait. The only walk that knows the
successor early is the older one, from its word 1, one cycle before its
compare. A run-ahead that can shorten the chain therefore has to take the next
pointer from the older engine that holds the entry pending, which adds an
18-bit next pointer per engine to the look-up, beside the claim compares on
the core clock's critical path. That variant was not built.
