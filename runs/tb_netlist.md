# Top-level testbench, smoke case on the synthesized netlist

`run.sh netlist` writes `build/synth/dm_top.json` back as Verilog with yosys
(`read_json; write_verilog -noattr`), and runs `tests/cases/smoke` on it. The
netlist of 17:27 (yosys `synth_ecp5`: 29,013 LUT4, 2,211 CCU2C, 23,022 TRELLIS_FF,
116 DP16KD) passes:

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 7 passed, 0 failed, 69 s
    1 passed, 0 failed

The netlist has no hierarchy, so the testbench runs with `NETLIST` defined: its
own 50 MHz clock for the pin checks, a fixed 20 us start-up, and `order.txt`
rebuilt from the 20 decision records read back over the host bridge. Every class
of the checker was compared, trace included. Timing is not simulated (no SDF).

## Getting there

| Attempt | Simulator and cells | Result |
|---|---|---|
| 1 | Verilator, `cells_sim.v` | does not build: the cells' `TRELLIS_IO` tests `T === 1'bz` (tristate on top-level IO unsupported), and input pins drive an inout pad port (`ASSIGNIN`) |
| 2 | Icarus, `cells_sim.v` through `common_sim.vh` and `ccu2c_sim.vh` | builds in 10 to 20 min; every output pad unknown from the start |
| 3 | Icarus, output pads with `T` tied to 0 | no unknown pin through 40 us, but about 0.1 us/s, two hours for the case; stopped |
| 4 | Verilator, `common_sim.vh` less `TRELLIS_IO`, `tb/top/trellis_io.v` | builds in 12 min, smoke case passes in 69 s |

`cells_sim.v` of this yosys declares `DP16KD` only as a black box, so its two
include files are read directly, with `NO_INCLUDES` defined, and `tb/ecp5`
supplies `DP16KD` and the primitives it lacks. Attempt 2 failed on the cell
model: an output pad leaves `T` open, which the device takes as enabled, but the
model decodes `T` in an `always @(*)` that Icarus never starts for an input that
never changes, so the pad stays unknown. `run.sh` ties the open `T` of the 32
output pads to 0 in the written-back netlist. For Verilator the copy of
`common_sim.vh` in `build/tb/netlist` has its `TRELLIS_IO` taken out, and
`tb/top/trellis_io.v` (input, output and bidirectional pad, no strength or
pull) stands in; `TB_NETLIST_SIM=icarus` keeps the cells as they are.

An earlier netlist (16:29) passed the same way. On the netlist of 17:27 the first
run stopped at 6 us: the host model's check "RD# or WR# low while the usb domain
is in reset" fired from 3.8 us on, because in `NETLIST` mode the testbench cannot
see the design's usb reset and takes the first 20 us as reset, while the design
leaves its power-on reset at about 3.8 us. The check now applies only to RTL
runs. Why a strobe is low that early on this netlist was not looked into; the
FIFO bus rules are checked from the start of the host on, and no rule failed
there.

## Netlist of the merged design, commit fe79d39

The smoke case passes on the netlist that `make synth` wrote for fe79d39 (the
claims, the registered SRAM request view, the registered ingress training, the
host PLL C, the core reset buffer and the event resend with its review fixes),
Verilator build as in attempt 4, 1,175 s of wall time for build and run on a
loaded machine:

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 7 passed, 0 failed, 97 s
    1 passed, 0 failed

## Netlist of the release candidate, commit 74b1d9e

The netlist came from `make synth` on 74b1d9e, whose RTL and synthesis script are
those of d07583f, with the sram, ingress, egress and host units mapped as
modules of their own and flattened after. It is byte for byte the netlist that
the release routes of d07583f read (same MD5 sum). The smoke case passes on it:

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 7 passed, 0 failed, 92 s
    1 passed, 0 failed

## Netlist of commit 0b9c948

The netlist came from the `make seeds` synthesis of 0b9c948 (44,308 LUT4,
2,780 CCU2C, 28,690 flip-flops, 118 DP16KD), the netlist that its release
routes read. The smoke case passes on it:

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 7 passed, 0 failed, 58 s
    1 passed, 0 failed

On the netlist of 7602049 (synthesized in its worktree for its routes):

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 7 passed, 0 failed, 44 s
    1 passed, 0 failed

On the netlist of d3e6900 (synthesized in its worktree for its routes, MD5
c5da74bcd7f5f43d9c037aabf40e6722):

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 7 passed, 0 failed, 40 s
    1 passed, 0 failed

On the netlist of 5f78406 (synthesized in its worktree for its routes, MD5
11ec985bb678d1af7a37a5377c81464f):

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 7 passed, 0 failed, 49 s
    1 passed, 0 failed

On the netlist of 30e2196 (synthesized in its worktree for its routes, MD5
993f0add987de40e3a007e1af887bbbe):

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 8 passed, 0 failed, 47 s
    1 passed, 0 failed

On the netlist of 818ba17 (synthesized in a clean clone for its routes, MD5
099f674f450b761af1017d8b83a5f69e), beside four routes and the full-length
runs, 1,160 s of wall time for build and run:

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 8 passed, 0 failed, 70 s
    1 passed, 0 failed

On the netlist of 73fd526 (the netlist of its routes, MD5
48195a5a4f962d87738f589ace888835), in a clean clone beside four routes:

    $ bash tb/top/run.sh netlist
    output pads with T tied to 0: 32
    PASS smoke: testbench PASS, checker 8 passed, 0 failed, 105 s
    1 passed, 0 failed
