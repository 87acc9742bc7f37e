# Logic depth of the fast units in the whole-design netlist

The SRAM clock record found that ABC maps a module against the depth of its
slowest path and lets every shallower path grow towards it, so in the flat
whole-design netlist the 125 MHz arbiter was mapped as deep as the 50 MHz
claim look-up. The arbiter was then built from kept levels. The same effect
reaches every unit of a faster clock, so the synthesis script now keeps the
SRAM controller, the ingress link, the egress link and the host bridge as
modules of their own through `synth_ecp5` and flattens the netlist afterwards.
Every later tool still reads a flat netlist.

## Runs

The RTL of commit d07583f was synthesized twice with yosys 0.69, once as
before (`synth_ecp5 -nowidelut` on the flattened design) and once with the four
units kept. In each flattened netlist the LUT levels from a flop or port into
every flop were counted, a carry chain counting one level, and the flops were
grouped by the unit whose name they carry. Flops of the core-side crossing
ends carry the name of the unit that holds them.

| Unit | Flops | Deepest, one module | 99th percentile, one module | Deepest, units kept | 99th percentile, units kept |
|---|---|---|---|---|---|
| SRAM controller | 4,924 | 15 | 14 | 15 | 5 |
| ingress link | 2,611 | 7 | 6 | 5 | 5 |
| egress link | 983 | 14 | 6 | 6 | 5 |
| host bridge | 1,026 | 15 | 14 | 12 | 12 |
| matcher core | 18,805 | 17 | 15 | 16 | 16 |

The deepest paths left under the SRAM controller's name, 13 to 15 levels, end
at `clk_core` flops of the request side of its crossings, whose logic comes
from an engine's request valid and is mapped with the core. The whole design
takes 42,069 LUT4, 2,779 CCU2C and 118 DP16KD with the units kept, against
42,147, 2,780 and 117 as one module.

## Not run

No place-and-route run compares the two netlists on one seed. The release
route of d07583f uses the kept units (`runs/pnr_d07583f.md`).
