# SRAM turnaround behind a read and write runs

The controller drove write data onto the SRAM bus while the SRAM could still
drive the read data of the access before it: up to 1.01 ns of overlap at the
worst corner of the interface budget, on assumed figures (SRAM controller
datasheet, section 4.2). Commit d3e6900 removes it and pays for the dead cycle
by sending the write queue's writes in runs.

## Cause and fix

A write that followed a read on the pins started its data from the pad flops
3.18 ns after the next `clk_sram` edge, while the SRAM releases the bus up to
tCHZ = 3.5 ns after an edge that arrives up to *phi* + 3.94 ns after a
`clk_sram` edge. The turnaround that already held a read behind a write now
also holds a write behind a read for one cycle, with a deselect on the pins
(`rtl/sram/sram_pins.v`). The bus is then free for 6.99 ns at the worst corner
(8.09 ns typical) between the SRAM's release and the write data.

A dead cycle on each side of every write would cost the hot scenario about six
cycles per header. The write queue (`rtl/sram/sram_write_queue.v`) therefore
holds a write that is alone in it until the queue has held one write for 15
cycles, and a port 8 write entering the queue no longer makes it a candidate
in advance. With two writes or more the queue is urgent and keeps the grant
until it is empty, so its writes reach the pins in runs that pay two dead
cycles in all.

## Checks seen to fail

- The ZBT model (`tb/models/zbt_sram.v`) now reports an edge that ends a read's
  data cycle with a write behind it as bus contention, which the unit and
  top-level testbenches count as an error. The top-level testbench on the RTL
  of 1aa6f34 (hot scenario, 40,000 headers, word-level link) failed with 104
  errors, the first `bus contention, write data right behind read data` at
  1.3588 ms, 2.2 us after the host's GO.
- `tb/unit/sram/run.sh` has a fourth planted bug that removes the new
  turnaround term: caught at 0.36 us into seed 1 (`write data right behind
  read data`). The planted lone-write flag stuck low is caught by the
  candidate check at 2.2 us.
- The testbench's own copy of the read on the pins first used the
  controller's `tag1_read`, which a core reset clears while the read still
  runs; seed 3 then failed the turnaround assertion at 803 us, after the core
  reset. The assertion now keeps its own flag, reset only with the sram
  domain.

## Unit testbench

`bash tb/unit/sram/run.sh` on d3e6900: lint of both views, Verilator seeds 1
to 3, seed 4 on the ECP5 pad views, Icarus seed 5, four planted bugs, the
arbiter equivalence proof and its planted fault, both out-of-window clock
phases: all as expected, 6 min 2 s. Seed 1:

```
reads 75690, writes 41118, list writes counted 4817, boundary reads 9963
forwards: queue 5472, several matches 836, model hazards 0, queue holds 286
turnarounds 41763, read-to-write turns 0, bus contention errors 0
dependent read latency 180.0 / 180.0 / 180.0 ns (min/avg/max), saturated utilization 1.000
mixed saturation: 0.682 accesses and 1.000 slots per cycle, write share 0.510
at 0.74 utilization: read latency 259.9 ns average, 2940.0 ns maximum
```

Seeds 6 to 11 (`SEEDS="6 7 8 9 10 11" bash tb/unit/sram/run.sh`, with the
same planted bugs and phase checks) passed as well.

Mixed saturation fell from 0.80 to 0.68 accesses per cycle and the mean read
latency at 0.74 of the SRAM rate rose from 241 to 260 ns; the dependent read
stays at 180 ns.

## Rate runs

`TB_FULL_DIR=<dir> TB_JOBS=4 bash tb/top/run.sh full` (1,000,000 headers per
scenario, word-level link, window from event 100,000 to 900,000), four
scenarios side by side, each about 35 minutes of wall time. The first attempt
had the turnaround only, with the write queue of 1aa6f34 (the working tree
before d3e6900, not committed); the second is d3e6900.

| Figure | uniform | burst | fullqueue | hot |
|---|---|---|---|---|
| window rate, turnaround only (M/s) | 3.600 | 3.500 | 3.600 | 3.507 |
| window rate, d3e6900 (M/s) | 3.600 | 3.500 | 3.600 | 3.532 |
| lowest 1 ms, d3e6900 (M/s) | 3.512 | 3.433 | 3.069 | 3.516 |
| SRAM words per header, d3e6900 | 18.88 | 18.88 | 18.88 | 24.92 |
| pin cycles with an access, d3e6900 | 0.544 | 0.529 | 0.544 | 0.704 |
| dead cycles share, turnaround only | 0.017 | 0.016 | 0.017 | 0.132 |
| dead cycles share, d3e6900 | 0.010 | 0.009 | 0.010 | 0.076 |
| dead cycles per header, turnaround only / d3e6900 | 0.58 / 0.33 | 0.56 / 0.33 | 0.58 / 0.33 | 4.72 / 2.68 |
| mean dependent read latency, d3e6900 (ns) | 188.1 | 188.3 | 188.1 | 198.1 |
| retries in the window, d3e6900 | 0 | 0 | 4,829 | 0 |

On d3e6900 every check of every scenario passes (order, events, counters,
buffers, handler rows, next pointers, the deep trace from header 500,000 and
the window rate) except row A5 on hot, 24.92 words per header against 22. The
SRAM pins are busy in 0.78 of the cycles on hot (accesses and dead cycles) and
0.55 on uniform. Against 7602049, whose hot run gave 3.600 M/s at a mean read
latency of 193.5 ns, hot lost 1.9% of its rate to 4.6 ns more read latency;
its in-flight items stay at the limit of 16, so its rate follows the latency.
`hot_short` in CI gives 3.546 M/s over its window against 3.601 before, and
`uniform_short` 3.520 M/s.

## What the hot scenario reads

The new window figures of the engines' dropped reads, on hot with d3e6900:
1.979 cancelled reads per header (1.000 the early word 1 of a pool entry that
the walk then skips, 1.000 the early word 1 of the entry after the hit, less
those still in flight at the window's ends) and 0.920 reads ahead that no skip
took over. Without a single dropped read, hot would read 24.92 - 2.90 = 22.02
words per header, above row A5 on its own. Uniform drops 0.82 words per header,
all early reads after a hit.

## Place and route

See `runs/pnr_d3e6900.md`.
