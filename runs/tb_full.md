# Top-level testbench, full-length rate scenarios

## Cause

A bit-level run of 1,000,000 headers took about 8 hours per scenario, 20 for the
hot one, so no full-length run had finished or been checked. The earlier record
stopped at a third of the headers, without checker results.

## Where the time went

The case was uniform traffic on 64 handlers, 4,000 headers at 3.5 M/s (seed 11),
4.0 ms of simulated time including set-up and the final read-out. Each build ran it
alone, on the shared machine (load average 14 to 35 over the measurements).
`perf record` on the bit-level CI build gave the profile below.

    31.11%  Vtb_top___024root___eval_act
    22.21%  Vtb_top___024root___eval_triggers_vec__act
    10.24%  Vtb_top___024root___eval_nba
     3.20%  VlTriggerScheduler::moveToResumeQueue
     2.99%  std::vector<VlCoroutineHandle>::clear
     2.91%  VlTriggerScheduler::resume

About two thirds of the time is spent evaluating the active region and its
trigger vector once per distinct simulation time, and most of the rest in the
coroutine and delay schedulers. The design's own `nba` work is a tenth. The
bit-level links make most of those time points: eight ingress lanes, each with
its own skew and a random jitter on every edge, and the forwarded clock, give
about nine time points per 1.67 ns bit, and the egress receiver adds one per bit
edge plus its sampling delay. The builds below were timed on the same case.

| Build | Wall | CPU | Simulated per wall second |
|---|---|---|---|
| bit-level links (CI build, C++ `-Os`) | 149.9 s | 142.8 s | 27 us |
| word-level ingress, bit-level egress (`-Os`) | 58.7 s | 52.3 s | 68 us |
| word-level ingress and egress (`-Os`) | 49.8 s | 43.7 s | 80 us |
| word-level, C++ `-O3` | 34.1 s | 34.0 s | 117 us |
| word-level, C++ `-O3`, `--threads 2` | 41.7 s | 83.3 s | 96 us |
| word-level, `-O3`, ASIC view of the PLLs | 32.9 s | 25.5 s | (27.7 s CPU for the ECP5 view in the same minute) |

With both links at word level the profile keeps its shape (`eval_act` 32.3%,
triggers 17.4%, `nba` 7.9%), because the clocks of the design (300 MHz tx edge,
two 125 MHz SRAM phases, 150, 60, 50 and 25 MHz) now set the time points. A
second thread doubles the CPU time and runs slower, so the build has one. The
PLL view saved too little to leave the ECP5 view.

## Fix

`run.sh full` builds a second testbench in which the ingress clock input and
lanes and the egress lanes are testbench models (`word_ingress.v`,
`word_egress.v`), chosen by file list with no RTL change, and the far end
exchanges words with the real training, deframer and framer. The bit-level
links stay in the CI cases. The runs below are those of commit 43699f1.

## Results

`TB_JOBS=4 bash tb/top/run.sh full` ran the four scenarios side by side from 21:07
on a copy of the tree of 43699f1, with the load average of the machine between
22 and 48 from other jobs. The hot run was stopped after 6 minutes (25 ms of
simulated time), because at about 64 us/s its 1.0 s of simulated time would have
taken over four hours. Its figures come from a run of 100,000 headers of the same
scenario on the same build, with the window from event 10,000 to 90,000 and the
trigger armed after header 50,000. The scenarios are those of the generator of
43699f1: 3.6 M/s offered, bursts of 883 one period apart, the hot handler taking
every header.

| Scenario | Headers | Simulated | Wall | CPU | Checker |
|---|---|---|---|---|---|
| uniform | 1,000,000 | 289.0 ms | 5,199 s | 3,117 s | 9 of 9 pass |
| burst | 1,000,000 | 293.6 ms | 5,298 s | 3,215 s | 8 of 9, rate missed by 86/s (below) |
| burst, window from burst starts | 1,000,000 | 293.6 ms | 3,438 s | 3,344 s | 9 of 9 pass |
| fullqueue | 1,000,000 | 289.0 ms | 5,241 s | 3,164 s | 9 of 9 pass |
| hot | 100,000 | 104.0 ms | 1,964 s | 1,093 s | 7 of 9, rate and SRAM words missed |

Every event, counter, buffer offset, handler row and next pointer of each run
equals the model. The figures over the steady window (10% to 90% of the events)
are listed below.

| Figure | uniform | burst | fullqueue | hot (100,000) |
|---|---|---|---|---|
| rate (target 3.5 M/s) | 3.558 M/s | 3.4999 M/s | 3.558 M/s | 1.000 M/s |
| lowest rate in one whole ms | 3.454 M/s | 3.406 M/s | 3.099 M/s | 0.999 M/s |
| SRAM words per header (A5, at most 22) | 18.06 | 18.06 | 18.06 | 27.00 |
| USB load (A6) | 2.47 MB/s | 2.43 MB/s | 2.47 MB/s | 5.00 MB/s |
| resume share | 0 | 0 | 0 | 1.00 |
| repeat share | 0.0012 | 0.0011 | 0.0012 | 1.00 |
| core clocks per item (A10) | 12.34 | 12.55 | 12.34 | 25.00 |
| parser busy | 91.9% | 90.0% | 91.9% | 96.0% |
| items in flight (sequencer busy) | 100% | 98.9% | 100% | 100% |
| commit output valid | 7.1% | 7.0% | 7.1% | 2.0% |
| retry records | 0 | 0 | 2,691 | 0 |
| largest bridge occupancy | 512 | 512 | 512 | 512 |

The uniform offer of 3.6 M/s is above what the design takes, so the bridge fills
and header credits pace the generator. The uniform and full-queue runs therefore
measure the design's own rate, 3.558 M/s. Through fourteen 2 ms credit stalls of
queues 0 and 1 (A8) the full-queue run keeps 3.558 M/s over the window, its
lowest millisecond falls to 3.099 M/s, the stalled queues reach their 64 far-end
credits, and 3,406 retries leave every event in order.

The burst run misses by 86 headers/s. Its offer averages 3,500,010 headers/s
(883 per 252,285 ns), and the window ran from the last event of one burst to the
last event of another, 906 periods apart. The second end arrived 6.2 us later
within its period than the first, because a burst's tail is paced by the design's
own rate, and over 228.6 ms that lowers the figure to 3,499,914. The whole run,
first event to last, gives 3,500,071. The window now runs from the first event
of one burst to the first of a later one, whose headers meet an empty bridge;
that run is below. With an offer of exactly 3.5 M/s on average, a window that
ends one microsecond late still reads below the target, which the specification's
condition does not allow for.

The same burst case was run again on the same build with the window from event
99,780 to 899,778, the first events of bursts 113 and 1,019, while the CI run of
the other cases went on beside it. It passes every class:

    PASS window_rate_per_s 3500045, needs >= 3.5e+06
    PASS window_sram_words_per_header 18.06, needs <= 22
    9 passed, 0 failed

Its margin is 45 headers/s, which a late first event of 1.6 us would take, so the
burst condition stays at the edge of the measurement for as long as the offer
averages exactly 3.5 M/s. Its other figures differ from those of the first run by
at most one in the last digit given (12.54 core clocks per item, lowest
millisecond 3.387 M/s). The window rule is that of `run.sh` from 3f41569 on.

The hot scenario misses its rate as expected until the engines claim the first
live entry: every header is resumed and then repeated (resume and repeat shares
1.0, 500 ns mean from resume to commit), the core spends 25 clocks per item, and
each header takes 27 SRAM words, above the 22 of row A5.

## Results on the merged design, commit 1ba87f6

`make full-length` ran the four scenarios side by side from 00:22 on a worktree
of 1ba87f6, which holds the claims, the registered SRAM request view (dependent
read 180 ns), the registered ingress training, the host PLL C and the event
resend before its review fixes. Four place-and-route runs shared the machine.

| Scenario | Simulated | Wall | Checker |
|---|---|---|---|
| uniform | 309 ms | 4,433 s | 8 of 9: rate missed |
| burst | 309 ms | 4,386 s | 8 of 9: rate missed |
| fullqueue | 309 ms | 4,402 s | 8 of 9: rate missed |
| hot | stopped at 325 ms, 833,304 events | about 4,900 s | not checked |

Every event, counter, buffer offset, handler row and next pointer of the three
finished runs equals the model, and so does the deep trace (7,673, 7,673 and
7,350 records compared).

| Figure (window from event 100,000 to 900,000) | uniform | burst | fullqueue |
|---|---|---|---|
| rate (target 3.5 M/s) | 3.3208 M/s | 3.3208 M/s | 3.3205 M/s |
| lowest 1 ms rate | 3.210 M/s | 3.221 M/s | 2.896 M/s |
| SRAM words per header (row A5, at most 22) | 18.06 | 18.06 | 18.06 |
| USB load | 2.31 MB/s | 2.31 MB/s | 2.31 MB/s |
| resume and repeat shares | 0, 0.0005 | 0, 0.0005 | 0, 0.0005 |
| core clocks per item | 13.22 | 13.22 | 13.22 |
| parser and sequencer busy | 0.92, 1.00 | 0.92, 1.00 | 0.92, 1.00 |
| retries (row A8) | 0 | 0 | 4,117, all in order |

```
FAIL window_rate_per_s 1 difference
     window_rate_per_s is 3320779, needs >= 3.5e+06
PASS window_sram_words_per_header 18.06, needs <= 22
```

Against 43699f1 the rate fell from 3.558 to 3.321 M/s and the core clocks per
item rose from 12.3 to 13.2. The burst scenario ran at the uniform rate because
the design, not the offer, set the pace. With the parser busy 92% of the time at
13.2 clocks per item, the parser and the dependent read latency both stand close
to the limit; which one sets it was not measured.

The hot run committed events at about 3.2 M/s until 244 ms and at about
0.66 M/s from then on, to 325 ms, where it was stopped so that the routes could
finish. The change came with the first resume record of the run, which was also
the deep trace trigger (trace done at 246.1 ms). Its cause was not found, and
the run was not checked.

## Results on the release candidate, commit d07583f

`TB_JOBS=4 make full-length` ran the four scenarios side by side from 05:13 on a
worktree of d07583f, beside the four release routes, with the word-1-first
engine (held until its result is taken), the parser's edit precedence, the
sequencer's drain after a withdrawn claim and the SRAM arbiter in kept levels.

| Scenario | Simulated | Wall | CPU | Checker |
|---|---|---|---|---|
| uniform | 287 ms | 4,077 s | 3,966 s | 9 of 9 pass |
| burst | 294 ms | 4,000 s | 3,882 s | 9 of 9 pass |
| fullqueue | 287 ms | 4,010 s | 3,901 s | 9 of 9 pass |
| hot | 319 ms | 4,480 s | 4,370 s | 6 of 9: rate, SRAM words and trace missed |

Every event, counter, buffer offset, handler row and next pointer of the four
runs equals the model, and so does the deep trace of the three runs whose
trigger fired.

| Figure (window from event 100,000 to 900,000) | uniform | burst | fullqueue | hot |
|---|---|---|---|---|
| rate (target 3.5 M/s) | 3.5860 M/s | 3.5000 M/s | 3.5849 M/s | 3.1506 M/s |
| lowest 1 ms rate | 3.481 M/s | 3.404 M/s | 3.039 M/s | 3.142 M/s |
| SRAM words per header (row A5, at most 22) | 18.88 | 18.88 | 18.88 | 24.02 |
| USB load | 2.49 MB/s | 2.43 MB/s | 2.49 MB/s | 15.83 MB/s |
| resume and repeat shares | 0, 0.0004 | 0, 0.0004 | 0, 0.0005 | 0, 0 |
| core clocks per item | 12.24 | 12.54 | 12.25 | 7.94 |
| item refused, reorder buffer full | 26.8% | 25.7% | 26.8% | 0.3% |
| item refused, no idle engine | 26.2% | 25.6% | 26.2% | 36.7% |
| busy engines, mean of 8 | 6.64 | 6.48 | 6.64 | 7.60 |
| retries (row A8) | 0 | 0 | 4,651, all in order | 0 |
| mean dependent read latency | 187.4 ns | 187.4 ns | 187.4 ns | 191.4 ns |

```
uniform  PASS window_rate_per_s 3586013, needs >= 3.5e+06
burst    PASS window_rate_per_s 3500043, needs >= 3.5e+06
fullqueue PASS window_rate_per_s 3584947, needs >= 3.5e+06
hot      FAIL window_rate_per_s is 3150578, needs >= 3.5e+06
hot      FAIL window_sram_words_per_header is 24.02, needs <= 22
hot      FAIL trace.txt holds no records
```

Uniform, burst and fullqueue now meet 3.5 M headers/s and row A5. The burst
offer averages exactly 3.5 M/s, so its figure is the offer, with 43 headers/s
to spare. The hot scenario runs from its first to its last header without a
resume or a repeat, where the run of 1ba87f6 fell to 0.66 M/s at 244 ms
(`runs/hot_slowdown.md`), but it misses the rate by 10% and reads 24 words per
header. Its engines are busy 7.6 of 8 on average, and the walks that reach the
pool while the claim of the header before is live wait for it
(`runs/engine_rate.md`). Its trace trigger was still a resume record, which no
longer occurs, so the capture never started; the trigger is now a re-arm
decision (2f9aa3f), and the hot run on that trigger is below.

`TB_FULL_SCENARIOS=hot bash tb/top/run.sh full` on 2f9aa3f (RTL of d07583f)
ran alone beside the routes in 4,295 s of wall time. The trace armed at 160.2
ms, triggered on the fourth record after arming, and its 7,680 records agree
with the decision log. The rate and the SRAM words miss as before:

```
PASS trace     7680 records
FAIL window_rate_per_s is 3148567, needs >= 3.5e+06
FAIL window_sram_words_per_header is 24.02, needs <= 22
7 passed, 2 failed
```

## Results on commit 0b9c948

`TB_JOBS=4 make full-length` ran the four scenarios side by side on a worktree
of 0b9c948 (the engine's reads ahead of a claim wait, its release at hand-over
and its link image registers, hot-rate run record), beside the four routes of
that commit.

| Scenario | Simulated | Wall | CPU | Checker |
|---|---|---|---|---|
| uniform | 286 ms | 1,959 s | 1,929 s | 9 of 9 pass |
| burst | 294 ms | 2,033 s | 2,001 s | 9 of 9 pass |
| fullqueue | 286 ms | 1,999 s | 1,967 s | 9 of 9 pass |
| hot | 282 ms | 2,010 s | 1,966 s | 8 of 9: SRAM words missed |

Every event, counter, buffer offset, handler row and next pointer of the four
runs equals the model, and so does the deep trace of each run.

| Figure (window from event 100,000 to 900,000) | uniform | burst | fullqueue | hot |
|---|---|---|---|---|
| rate (target 3.5 M/s) | 3.6000 M/s | 3.5000 M/s | 3.6000 M/s | 3.6000 M/s |
| lowest 1 ms rate | 3.510 M/s | 3.433 M/s | 3.072 M/s | 3.598 M/s |
| SRAM words per header (row A5, at most 22) | 18.88 | 18.88 | 18.88 | 24.55 |
| USB load | 2.50 MB/s | 2.43 MB/s | 2.50 MB/s | 18.00 MB/s |
| resume and repeat shares | 0, 0.0004 | 0, 0.0005 | 0, 0.0005 | 0, 0 |
| core clocks per item | 12.20 | 12.54 | 12.20 | 6.94 |
| parser busy | 82.7% | 87.1% | 83.1% | 61.9% |
| item refused, reorder buffer full | 29.3% | 32.2% | 29.5% | 2.3% |
| item refused, no idle engine | 14.5% | 17.0% | 14.6% | 2.0% |
| busy engines, mean of 8 | 5.94 | 5.79 | 5.94 | 6.95 |
| retries (row A8) | 0 | 0 | 6,107 (4,815 in the window), all in order | 0 |
| mean dependent read latency | 187.6 ns | 187.8 ns | 187.6 ns | 193.6 ns |

```
uniform   PASS window_rate_per_s 3599964, needs >= 3.5e+06
burst     PASS window_rate_per_s 3500043, needs >= 3.5e+06
fullqueue PASS window_rate_per_s 3599977, needs >= 3.5e+06
hot       PASS window_rate_per_s 3599996, needs >= 3.5e+06
hot       FAIL window_sram_words_per_header is 24.55, needs <= 22
```

Every scenario now runs at its offer: 3.6 M headers/s for uniform, fullqueue
and hot, and the 3.5 M/s average of the bursts. Hot ran its 1,000,000 headers
without a resume or a repeat, and its lowest 1 ms rate is 3.598 M/s. It still
reads 24.55 SRAM words per header against the 22 of row A5, 0.53 more than on
d07583f: the early word 1 of the pool entry that a walk skips and of the entry
after its hit, and the word 1 read ahead of a wait that did not end in a skip
to it (engine datasheet, section 7). With the engines free earlier, uniform now
waits mostly on the 16-slot reorder buffer (29% of the cycles) and less on the
engines (14.5%, against 26.2% on d07583f).

The deep traces armed after header 500,000 and triggered on a repeat record
(uniform, burst, at 144.1 and 148.0 ms), a retry (fullqueue, 144.1 ms) and a
re-arm decision (hot, 140.2 ms, the first record after arming). 7,672, 7,674,
7,559 and 7,680 decision records agreed with the log.

## Results on commit 7602049

`TB_JOBS=4 make full-length` ran the four scenarios side by side on a worktree
of 7602049 (engine response FIFOs in flip-flops and the accepted-write count
registered after its decode, SRAM controller datasheet, section 3.3), beside
the four routes of that commit. The change keeps every response at the engine
in the same core clock; the registered count holds a buffered write in the
commit buffer one core clock longer.

| Scenario | Simulated | Wall | Checker |
|---|---|---|---|
| uniform | 286 ms | 1,989 s | 9 of 9 pass |
| burst | 294 ms | 2,088 s | 9 of 9 pass |
| fullqueue | 286 ms | 2,006 s | 9 of 9 pass |
| hot | 282 ms | 2,048 s | 8 of 9: SRAM words missed |

| Figure (window from event 100,000 to 900,000) | uniform | burst | fullqueue | hot |
|---|---|---|---|---|
| rate (target 3.5 M/s) | 3.6000 M/s | 3.5000 M/s | 3.6000 M/s | 3.6000 M/s |
| lowest 1 ms rate | 3.510 M/s | 3.433 M/s | 3.072 M/s | 3.599 M/s |
| SRAM words per header (row A5, at most 22) | 18.88 | 18.88 | 18.88 | 24.54 |
| USB load | 2.50 MB/s | 2.43 MB/s | 2.50 MB/s | 18.00 MB/s |
| resume and repeat shares | 0, 0.0004 | 0, 0.0005 | 0, 0.0005 | 0, 0 |
| core clocks per item | 12.20 | 12.54 | 12.20 | 6.94 |
| parser busy | 82.7% | 87.1% | 83.1% | 61.1% |
| item refused, reorder buffer full | 29.3% | 32.2% | 29.5% | 1.9% |
| item refused, no idle engine | 14.5% | 17.0% | 14.6% | 1.6% |
| busy engines, mean of 8 | 5.94 | 5.79 | 5.94 | 6.94 |
| retries (row A8) | 0 | 0 | 6,096 (4,804 in the window), all in order | 0 |
| mean dependent read latency | 187.6 ns | 187.8 ns | 187.6 ns | 193.5 ns |

```
uniform   PASS window_rate_per_s 3599964, needs >= 3.5e+06
burst     PASS window_rate_per_s 3500043, needs >= 3.5e+06
fullqueue PASS window_rate_per_s 3599977, needs >= 3.5e+06
hot       PASS window_rate_per_s 3599997, needs >= 3.5e+06
hot       FAIL window_sram_words_per_header 1 difference
               window_sram_words_per_header is 24.54, needs <= 22
```

Uniform and burst give the figures of 0b9c948 to the last digit. Fullqueue
retried 6,096 headers against 6,107 and hot read 24.54 words per header
against 24.55, the only changes that the one-clock later accepted-write count
made. Every event, counter, buffer offset, handler row and next pointer of the
four runs equals the model, and the deep traces compared 7,672, 7,674, 7,559
and 7,680 decision records with the log.

## Results on commit 5f78406

`TB_FULL_DIR=<worktree build>/tb/full_runs TB_JOBS=4 bash tb/top/run.sh full`
ran the four scenarios side by side on a worktree of 5f78406 (reads that the
engines would drop are held back, run record of the hot scenario's SRAM
words), beside the four routes of the commit, the coverage, four-state and
netlist runs and two out-of-context runs of the core.

| Scenario | Simulated | Wall | Checker |
|---|---|---|---|
| uniform | 286 ms | 2,013 s | 9 of 9 pass |
| burst | 294 ms | 2,068 s | 9 of 9 pass |
| fullqueue | 286 ms | 2,021 s | 9 of 9 pass |
| hot | 282 ms | 2,060 s | 9 of 9 pass |

| Figure (window from event 100,000 to 900,000) | uniform | burst | fullqueue | hot |
|---|---|---|---|---|
| rate (target 3.5 M/s) | 3.5993 M/s | 3.5000 M/s | 3.5995 M/s | 3.6000 M/s |
| lowest 1 ms rate | 3.505 M/s | 3.426 M/s | 3.032 M/s | 3.586 M/s |
| SRAM words per header (row A5, at most 22) | 18.76 | 18.75 | 18.76 | 22.00 |
| dropped reads per header (cancelled, ahead) | 0.699, 0 | 0.699, 0 | 0.699, 0 | 0.001, 0 |
| SRAM pin cycles with an access, dead cycles | 0.540, 0.009 | 0.525, 0.009 | 0.540, 0.009 | 0.634, 0.071 |
| USB load | 2.50 MB/s | 2.43 MB/s | 2.50 MB/s | 18.00 MB/s |
| resume and repeat shares | 0, 0.0005 | 0, 0.0005 | 0, 0.0005 | 0, 0 |
| core clocks per item | 12.20 | 12.54 | 12.20 | 6.94 |
| parser busy | 90.8% | 88.6% | 91.1% | 74.5% |
| item refused, reorder buffer full | 34.5% | 33.4% | 34.6% | 9.4% |
| item refused, no idle engine | 17.3% | 17.2% | 17.4% | 7.6% |
| busy engines, mean of 8 | 6.01 | 5.85 | 6.01 | 7.18 |
| retries (row A8) | 0 | 0 | 5,999 (4,748 in the window), all in order | 0 |
| mean dependent read latency | 188.5 ns | 188.5 ns | 188.5 ns | 195.0 ns |
| deep trace from header 500,000 | 7,673, pass | 7,674, pass | 7,545, pass | 7,680, pass |

```
hot       PASS window_rate_per_s 3599999, needs >= 3.5e+06
hot       PASS window_sram_words_per_header 22.00, needs <= 22
```

Every event, counter, buffer offset, handler row and next pointer of the four
runs equals the model. Hot reads 19,001,547 words and writes 3,000,000 for
1,000,000 headers, so it meets row A5 with no margin: the reads that it uses
are the 22 words of the row, and 0.001 dropped reads per header remain.
Against d3e6900 hot went from 3.532 to 3.600 M/s (its offer) and from 24.92 to
22.00 words, and uniform, burst and fullqueue from 18.88 to 18.76 words.

## Results on commit d3e6900

`TB_FULL_DIR=build/tb/full_runs TB_JOBS=4 bash tb/top/run.sh full` (the
command of `make full-length`) ran the four scenarios side by side on d3e6900:
a dead cycle on the SRAM pins before a write that follows a read, and the
write queue sending its writes in runs (run record of the SRAM write
turnaround, which also gives the first attempt without the runs). The machine
also ran the CI cases and, from the second minute, the four routes of the
commit.

| Scenario | Simulated | Wall | Checker |
|---|---|---|---|
| uniform | 286 ms | 2,108 s | 9 of 9 pass |
| burst | 294 ms | 2,122 s | 9 of 9 pass |
| fullqueue | 286 ms | 2,083 s | 9 of 9 pass |
| hot | 287 ms | 2,197 s | 8 of 9: SRAM words missed |

| Figure (window from event 100,000 to 900,000) | uniform | burst | fullqueue | hot |
|---|---|---|---|---|
| rate (target 3.5 M/s) | 3.6000 M/s | 3.5000 M/s | 3.6001 M/s | 3.5324 M/s |
| lowest 1 ms rate | 3.512 M/s | 3.433 M/s | 3.069 M/s | 3.516 M/s |
| SRAM words per header (row A5, at most 22) | 18.88 | 18.88 | 18.88 | 24.92 |
| SRAM pin cycles with an access, dead cycles | 0.544, 0.010 | 0.529, 0.009 | 0.544, 0.010 | 0.704, 0.076 |
| USB load | 2.50 MB/s | 2.43 MB/s | 2.50 MB/s | 17.66 MB/s |
| resume and repeat shares | 0, 0.0004 | 0, 0.0005 | 0, 0.0005 | 0, 0 |
| core clocks per item | 12.20 | 12.54 | 12.20 | 7.08 |
| parser busy | 83.9% | 87.3% | 84.1% | 85.9% |
| item refused, reorder buffer full | 29.9% | 32.2% | 30.0% | 17.6% |
| item refused, no idle engine | 15.0% | 17.2% | 15.1% | 11.8% |
| busy engines, mean of 8 | 5.96 | 5.80 | 5.96 | 7.37 |
| retries (row A8) | 0 | 0 | 6,091 (4,829 in the window), all in order | 0 |
| mean dependent read latency | 188.1 ns | 188.3 ns | 188.1 ns | 198.1 ns |
| deep trace from header 500,000 | 7,673, pass | 7,673, pass | 7,560, pass | 7,680, pass |

```
uniform   PASS window_rate_per_s 3600044, needs >= 3.5e+06
burst     PASS window_rate_per_s 3500043, needs >= 3.5e+06
fullqueue PASS window_rate_per_s 3600056, needs >= 3.5e+06
hot       PASS window_rate_per_s 3532407, needs >= 3.5e+06
hot       FAIL window_sram_words_per_header 1 difference
               window_sram_words_per_header is 24.92, needs <= 22
```

Every event, counter, buffer offset, handler row and next pointer of the four
runs equals the model. Hot lost 1.9% of its rate against 7602049 (3.600 M/s)
with 4.6 ns more mean read latency: its items in flight stay at the limit of
16, so its rate follows the latency. Its dropped reads come to 2.90 words per
header (1.98 cancelled early reads, 0.92 reads ahead), so without any it would
read 22.02 words per header.

## Trigger scenario, commit 957b424

No testbench run had fired the counter threshold trigger, and the egress
receiver failed any second event of a header, so a trigger event would have
failed the run. From 5cc9be2 the receiver takes one trigger event per header
besides its completion, and from 957b424 `run.sh full` takes the trigger
scenario with a deep trace armed on a trigger record (type 5).

| Egress receiver | before 5cc9be2 | from 5cc9be2 |
|---|---|---|
| second event of a header | fails | fails when both are completions or both trigger events |
| trigger event on the completion's queue | fails as a second event | passes directly after the completion |
| trigger event on another queue | fails as a second event | passes before or after the completion |
| trigger event without its completion at the end | not checked | fails (last phase only) |
| completions at the end of the run | one per header (events counted) | one per header (completions counted) |

`TB_FULL_SCENARIOS=trigger TB_FULL_HEADERS=<n> bash tb/top/run.sh full` ran
the scenario at 100,000 and at 1,000,000 headers (seed 11), side by side from
21:17, each in its own copy of the tree of 957b424 (RTL of 137dd40), while
CI and single-case runs of the worktree shared the machine. The host arms the trigger on the
busiest counter about 300 headers ahead, arms again after each firing, and
moves or disarms one arm in eight each.

| Figure | 100,000 headers | 1,000,000 headers |
|---|---|---|
| arms, moves and disarms in the earliest order | 380, 46, 53 | 3,803, 447, 485 |
| firings in the earliest order | 280 | 2,870 |
| firings of the run (trigger events received) | 281 | 2,872 |
| `TRG` at the end | 80000000 | 80000000 |
| window (events) | 10,000 to 90,000 | 100,000 to 900,000 |
| rate (target 3.5 M/s) | 3.6041 M/s | 3.5996 M/s |
| lowest 1 ms rate | 3.547 M/s | 3.506 M/s |
| SRAM words per header (at most 22) | 18.72 | 18.74 |
| repeats, resumes, retry records | 43, 0, 0 | 484, 0, 0 |
| deep trace: armed after header, decision and trigger records | 50,000, 7,654 and 22 | 500,000, 7,657 and 20 |
| simulated, wall (simulation alone) | 35.6 ms, 258 s | 285.7 ms, 2,233 s |
| simulated per wall second | 142.6 us | 129.5 us |

Both runs pass every checker class. The lines of the longer run are below.

```
PASS order     1139060 items (1000000 headers, 139060 edits)
PASS events    1002872 events on 16 queues
PASS counters  512 counters
PASS buffers   512 buffers
PASS handlers  512 handler rows
PASS next      8303 entries
PASS trigger   2872 firings, TRG 80000000
PASS trace     7657 records, 20 trigger records
PASS window_rate_per_s 3599630, needs >= 3.5e+06
PASS window_sram_words_per_header 18.74, needs <= 22
10 passed, 0 failed
```

Each run fired one or two more times than the earliest placement of the
trigger writes gives. Those are arms that landed later than the earliest
placement, which the checker accepts when the trigger events of the run fit
some legal placement. The window counts completions only. The rate and the SRAM
words are close to those of the uniform scenario on 5f78406 (3.5993 M/s and
18.76 words), whose traffic the trigger scenario shares.

The core statistic `RETRIES` (`reg_retries` in `stats.txt`) read 281 and 2,872,
the number of trigger events, while no retry record was seen, because the core
counts every record of the event-queue engine, trigger records included.

Not run or not checked: the scenario never fills the trigger queue (no retry
record) and has no reset. An arm that lands in the cycle of the commit that
reaches its threshold is exercised only by the CI case `trigger_arm_in_flight`.

## Results on the RTL of 30e2196

The RTL of 30e2196 adds the counter threshold trigger, the bounded edit
precedence of the parser, the owed host reads, the SRAM controller's reset
tree and the two tail image registers of the sequencer to that of 5f78406.
`TB_JOBS=4 bash tb/top/run.sh full` ran the four scenarios at 1,000,000
headers side by side in a worktree of 30e2196, and
`TB_FULL_SCENARIOS=trigger bash tb/top/run.sh full` the trigger scenario in a
worktree of de11c92 (the same RTL, with the trigger cases and the receiver of
5cc9be2), beside four routes and a CI run. Every checker class passed in every
scenario (order, events, counters, buffers, handlers, next, trace, the
scenario's window conditions, and the trigger class where it applies).

| Scenario | Rate in window | Lowest 1 ms | SRAM words per header | Dropped reads (cancelled, ahead) | Read latency | Resumes, repeats | Retries |
|---|---|---|---|---|---|---|---|
| uniform | 3.5991 M/s | 3.502 M/s | 18.75 | 0.699, 0 | 188.5 ns | 0, 446 | 0 |
| hot | 3.6000 M/s | 3.599 M/s | 21.00 | 0, 0 | 193.2 ns | 0, 0 | 0 |
| burst | 3.5000 M/s | 3.425 M/s | 18.75 | 0.699, 0 | 188.5 ns | 0, 449 | 0 |
| fullqueue | 3.5995 M/s | 3.033 M/s | 18.76 | 0.699, 0 | 188.5 ns | 0, 462 | 5,991 (register 5,991) |
| trigger | 3.5996 M/s | 3.506 M/s | 18.74 | 0.699, 0 | 188.5 ns | 0, 484 | 0 |

Hot reads 21.00 words per header against the 22 of review row A5, one word
below the 22.00 of 5f78406, because a re-arm whose tail was linked by one of
the two newest link records takes the tail's word 1 from that record's image
(sequencer datasheet). The trigger scenario fired 2,872 times (2,870 in the
earliest placement of its 3,803 arms), every trigger event and the 20 trigger
records of its deep trace equal to the model, and ended with the trigger
armed (`TRG 80000000`). The retry statistic of the core equals the retry
records seen at the host bridge in fullqueue, and reads 0 in the trigger
scenario, whose 2,872 trigger records it no longer counts. The four runs took
2,758 to 2,830 s of wall time and the trigger run 2,347 s.

The `window_` figures above are read from each run's `stats.txt`. The
summary printed by `run.sh full` of 30e2196 leaves them out, a pattern fixed in
71e9f17.

## Runs on the RTL of 818ba17

`make full-length` in a clean clone of 818ba17 (SYNC held behind a pending
edit, the reset gates and four-phase crossing ends), beside four routes, CI
and the coverage run, 4,102 to 4,298 s of wall time. Every checker class passed
in every scenario, the deep trace included. The later commit 73fd526 clears
a FIFO's read valid in the clock in which its read end masks and steps the
retrain count from a register; neither acts in a run without a reset, so these
figures stand for it and the scenarios were not run again on it.

| Scenario | Rate in window | Lowest 1 ms | SRAM words per header | Dropped reads (cancelled, ahead) | Read latency | Resumes, repeats | Retries |
|---|---|---|---|---|---|---|---|
| uniform | 3.5991 M/s | 3.502 M/s | 18.75 | 0.699, 0 | 188.5 ns | 0, 451 | 0 |
| hot | 3.6000 M/s | 3.599 M/s | 21.00 | 0, 0 | 193.2 ns | 0, 0 | 0 |
| burst | 3.5000 M/s | 3.425 M/s | 18.75 | 0.699, 0 | 188.5 ns | 0, 447 | 0 |
| fullqueue | 3.5996 M/s | 3.036 M/s | 18.76 | 0.699, 0 | 188.5 ns | 0, 456 | 5,993 (register 5,993) |
| trigger | 3.5996 M/s | 3.508 M/s | 18.74 | 0.699, 0 | 188.5 ns | 0, 481 | 0 |

The trigger scenario (`TB_FULL_SCENARIOS=trigger`, 4,502 s beside the routes)
fired 2,873 times, every trigger event and the 20 trigger records of its deep
trace equal to the model, and ended armed (`TRG 80000000`).

## Deep trace

Each run armed the trace after the event of header 500,000 (50,000 for hot), with
64 pre-trigger records, and read it back over the USB bridge at the end.

| Scenario | Trigger record | Armed at | Decision records compared | From sequence number |
|---|---|---|---|---|
| uniform | repeat | 145.7 ms | 7,670, pass | 570,005 |
| burst | repeat | 148.0 ms | 7,670, pass | 570,005 |
| fullqueue | retry | 145.7 ms | 7,526, pass | 572,904 |
| hot (100,000) | resume | 51.3 ms | 3,840, pass | 100,072 |

The uniform and burst traffic gives no resume and no retry (none in the 4,000
headers of a trial run), so those runs trigger on a repeat record.

The trace comparison was seen to fail on the hot run's `trace.txt` with every
sequence number moved by 65,536 (3,840 differences) and with one entry bit
flipped (1 difference).

## Wall time

On 43699f1 the three runs of 1,000,000 headers took 1 h 27 min to 1 h 28 min
side by side, at 54 to 56 us of simulated time per wall second on the loaded
machine (about 92 us per CPU second), and the hot scenario, then at about
1.0 M/s, would have needed about 5.3 hours. On d07583f the four scenarios took
4,000 to 4,480 s of wall time side by side, beside the four release routes, so
`make full-length` finishes well inside three hours. The hot scenario now
simulates 319 ms, about as long as the others. On 0b9c948 the four took 1,959
to 2,033 s side by side on the current machine, beside the four routes, at
about 145 us of simulated time per wall second.

## Not run or not checked

- The hot scenario reaches neither the rate nor row A5 on d07583f (see above).
  On 0b9c948 it reaches the rate and misses row A5 (24.55 words per header).
- The full-length runs exercise no lane skew, jitter, delay tap or clock phase;
  the bit-level CI cases keep those.
- The word-level models were not checked against the bit-level bench run for
  run; both builds passed the 4,000-header profiling case with 7 of 7 classes.
