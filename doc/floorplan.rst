==========================================
Dispatch Matcher Prototype, Floorplan
==========================================

1. Die
======

The LFE5U-85F is a grid of 127 by 96 tile positions, addressed as X 0 to 126
from the left and Y 0 to 95 from the top, as nextpnr and the pin plan use them.
The I/O cells form the ring at X 0, X 126, Y 0 and Y 95. Logic tiles span X 2
to 124 and Y 2 to 93, each with eight LUT4 and eight flip-flops. Seven rows of
that span hold hard blocks instead of logic, as listed below.

.. list-table:: Hard block rows
   :header-rows: 1

   * - Rows (Y)
     - Block
     - Per row
     - Columns (X)
   * - 22, 46, 70, 82
     - DP16KD block RAM
     - 52
     - 4 to 120, in groups of four two tiles apart
   * - 10, 34, 58
     - MULT18X18D
     - 52
     - 4 to 119

No block RAM lies above Y 22, so a unit at the top edge that needs block RAM
reaches down to that row. The design uses no multiplier.

The pins fix the interfaces around the edge (pin plan, section 5). The ZBT
SRAM occupies the whole top edge, address and control pins from X 4 to X 60
and the clock and data pins from X 63 to X 121. The ingress link enters at X 0 between Y 20 and Y 44, the
USB FIFO at X 0 between Y 47 and Y 56, and the egress link leaves at X 126
between Y 29 and Y 44. PLL A sits in the lower right corner and PLL B in the
upper right corner.

2. Regions
==========

The architecture places the SRAM controller and arbiter at the top edge beside
the SRAM banks, the engines in a band across the middle of the die, the ingress
link at the upper left, the event path toward the egress link at the upper
right and the host bridge at the lower left. ``fpga/floorplan.py`` turns this
into the rectangular regions below, corners inclusive. Each unit is bound to
its region by the prefix of its cell names.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Units (cell prefix)
     - X
     - Y
     - Logic tiles
     - Block RAMs
   * - sram
     - ``u_sram.`` except ``u_sram.pins.``
     - 17 to 112
     - 2 to 23
     - 1,920
     - 42 (row 22)
   * - ingress
     - ``u_ingress.``
     - 2 to 30
     - 12 to 47
     - 957
     - 24 (rows 22, 46)
   * - parser
     - ``u_core.u_parser.``
     - 20 to 60
     - 24 to 47
     - 902
     - 18 (row 46)
   * - commit
     - ``u_core.u_sequencer.``
     - 42 to 90
     - 24 to 57
     - 1,568
     - 21 (row 46)
   * - engines
     - ``u_core.g_engine[``
     - 2 to 124
     - 47 to 57
     - 1,353
     - none
   * - event
     - ``u_core.u_binding.``, ``u_core.u_eventq.``
     - 84 to 124
     - 24 to 71
     - 1,804
     - 34 (rows 46, 70)
   * - egress
     - ``u_egress.``
     - 96 to 124
     - 24 to 47
     - 638
     - 12 (row 46)
   * - host
     - ``u_host.`` except the USB pin side
     - 2 to 48
     - 59 to 93
     - 1,551
     - 40 (rows 70, 82)

The SRAM pin registers (``u_sram.pins.``) and the USB side of the host bridge
(``u_host.usb.`` and its pad cells) are left free, so that each register can
sit next to its pad. The clock and reset controller and the few cells that
synthesis names after top-level nets are free as well. Regions overlap where
units meet. nextpnr binds a cell to its region but keeps no other cell out, so
an overlap is shared capacity, not a conflict.

3. Derivation
=============

The resources of each unit were counted in the synthesized netlist
(``build/synth/dm_top.json``) by the hierarchical prefix of the cell names. A
CCU2C carry cell counts as two LUT4. The counts and the use of each region are
listed below.

.. list-table:: Unit resources and region use
   :header-rows: 1

   * - Region
     - LUT4
     - Flip-flops
     - Block RAMs
     - LUT4 use
     - Flip-flop use
     - Block RAM use
   * - sram
     - 2,156
     - 2,605
     - 29
     - 14%
     - 17%
     - 69%
   * - ingress
     - 2,448
     - 2,015
     - 16
     - 32%
     - 26%
     - 67%
   * - parser
     - 1,192
     - 2,297
     - 4
     - 17%
     - 32%
     - 22%
   * - commit
     - 4,842
     - 4,118
     - 8
     - 39%
     - 33%
     - 38%
   * - engines (8)
     - 4,044
     - 2,477
     - 0
     - 37%
     - 23%
     - \-
   * - event
     - 4,703
     - 3,130
     - 19
     - 33%
     - 22%
     - 56%
   * - egress
     - 923
     - 1,083
     - 8
     - 18%
     - 21%
     - 67%
   * - host
     - 1,333
     - 942
     - 32
     - 11%
     - 8%
     - 80%

A region holds eight LUT4 and eight flip-flops per logic tile. The regions
were sized so that no unit fills more than 40% of the LUT4 or flip-flops of its
own region, which leaves room for the free cells and for a neighbour in an
overlap, and no more than 80% of its block RAMs. The SRAM region is wider than
its logic needs, because its 29 block RAMs must come from row 22 and its
request FIFOs face engines along the whole band. The engine band is the 11
logic rows between the block RAM row at Y 46 and the multiplier row at Y 58,
across the full width. The host region is mostly sized by its 32 block RAMs,
30 of them the trace buffer. The counts come from cell names, which synthesis
derives from net names, so a cell at a unit boundary can be counted in the
neighbour. About 3,800 cells carry the name of a top-level net and are not
counted in any unit.

The packer keeps a flip-flop in the slice of the LUT that drives its DI pin,
and a carry chain in consecutive slices. When the names in such a group point
to two units, the group cannot be placed in two regions, and nextpnr stops
with "Unable to find legal placement" (HeAP placer). The static placer spent
28 minutes in its legalisation on such a netlist and ended without a result. The script therefore joins the cells of each
group and gives the whole group the region that most of its cells name. In
the netlist of the placement run 130 cells moved to another region this way,
and 6,099 cells stayed free.

4. Use
======

``fpga/pnr.sh route`` passes the script to nextpnr with ``--pre-place`` when
``FLOORPLAN=1`` is set, and leaves it out by default (section 5). nextpnr runs
a pre-place script only when it places, so ``fpga/pnr.sh pack`` cannot
exercise it. The script was checked instead by a nextpnr ``--run`` script that
packs the design and then runs it, and by the placement run below.

5. Result
=========

The floorplan was judged by one placement-only run (``--no-route``) of the full
design with the settings of ``fpga/pnr.sh route`` (static placer, seed 1,
``--threads 1``), against the placement stage of the first full place and
route without regions on the same synthesized netlist. The placer's timing
estimates are listed below.

.. list-table:: Placement estimate, seed 1, static placer
   :header-rows: 1

   * - Figure
     - No regions
     - Regions
     - Target
   * - ``clk_core``
     - 38.78 MHz
     - 37.24 MHz
     - 50.00 MHz
   * - ``clk_sram``
     - 105.49 MHz
     - 113.57 MHz
     - 125.00 MHz
   * - ``clk_rx``
     - 118.86 MHz
     - 123.58 MHz
     - 150.01 MHz
   * - ``clk_tx``
     - 118.69 MHz
     - 156.47 MHz
     - 150.01 MHz
   * - ``clk_usb``
     - 75.73 MHz
     - 97.22 MHz
     - 60.00 MHz
   * - wire length after placement
     - 272,078
     - 263,238
     -
   * - longest core to rx crossing (bound 6.67 ns)
     - 5.57 ns
     - 9.23 ns
     -
   * - longest core to sram crossing (bound 8.00 ns)
     - 8.12 ns
     - 7.75 ns
     -
   * - SA refinement time
     - 169 s
     - 342 s
     -

The regions raise the estimate of four clocks, by 8% for ``clk_sram``, 4% for
``clk_rx``, 32% for ``clk_tx`` and 28% for ``clk_usb``, and shorten the wire
length by 3%. They lower
the core clock by 4%, and the core clock is the one furthest from its target.
They also lengthen the longest core to rx crossing estimate beyond its bound.
The floorplan therefore stays off in ``fpga/pnr.sh``. Placement estimates of
crossing delays run high (the first run's core to sram estimate of 8.12 ns
routed at 5.39 ns), so the crossing figure shows a direction, not a violation.

The run does not show which core path lost, because nextpnr writes no critical
path without routing. The first routed run's core critical path joined the
host bridge's list edit to the parser's handler table across the die, and the
architecture places the host bridge at the lower left, below the engine band,
apart from the parser. The regions were not tuned further, because the parser
and host RTL changed after that run.

5.1 Second experiment
---------------------

A second set of regions was tried on the netlist of commit bbf8714, with the
engines in a band right under block RAM row 22 and the sequencer and parser
below them (regions and figures in the run record of that commit). The wire
demand map of ``fpga/congestion.py`` showed a lower peak than without regions
(221.6 against 291.6 tracks per tile), but the placement estimate of the core
clock fell to 33.9 and 33.5 MHz on seeds 1 and 3, against 45.3 and 50.4 MHz
without regions, and routing had not converged after 6,609 s. Without regions
the hot spot sits on the sequencer and on the engines under the SRAM crossing
FIFOs, which a floorplan can move but not remove. The release flow therefore
places without regions until the sequencer's forwarding path is registered,
and the engines have since grown to 2,260 LUT4 each with claims, beyond the
656 LUT4 that the regions above were sized for.

5.2 Regions of the crossing memories
------------------------------------

``fpga/regions.py`` is passed to every route without ``FLOORPLAN=1``. It binds
only the block RAMs of the two memories that cross between a 150 MHz link
clock and the core clock, each beside its link-side logic, so that a long
route, where there is one, falls on the core side with two thirds more time.
It stops the route if it does not find the expected number of cells, and every
other cell stays free.

* The egress event memory, eight DP16KD read on ``clk_tx``, goes to X 80 to 124
  on rows 46 and 70 (36 sites). On 0b9c948, seed 2 missed ``clk_tx`` by
  0.35 ns because the placer spread the memory along row 70 from X 35 to X 120,
  and the read enable from the egress framer at the right edge ran 4.23 ns to
  the farthest tile.
* The ingress header memory, sixteen DP16KD written on ``clk_rx``, goes to X 2
  to 66 on rows 46 and 70 (about 50 sites). On 7602049, with only the egress
  region, the placer put it at X 51 to 111, took the ingress bridge and the
  deframer's frame fit test after it, and seeds 1 and 3 missed ``clk_rx`` by
  0.61 and 0.75 ns on a route from the deframer at X 14 to X 74 and back. On
  0b9c948 it sat at X 26 to 64 of row 46 and ``clk_rx`` met on every seed.

The routed results are in the run records of 7602049 and of the commit that
added the second region. With ``FLOORPLAN=1`` the full floorplan replaces both.

6. Limits
=========

* The result rests on one placement estimate of one seed on the netlist of the
  first full run. No routed run with the floorplan was made.
* Regions bind units but keep no other cell out, so the free cells and
  overlaps are placed as the placer likes.
* The static placer applies regions in legalisation and refinement, not in its
  global placement, so bound cells are moved to the nearest legal tile of
  their region. Its refinement took twice as long with regions.
