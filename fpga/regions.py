# ============================================================================
# regions.py
# nextpnr pre-place regions of the crossing memories
# ============================================================================
# Coordinates are tiles, X 0 to 126 from the left, Y 0 to 95 from the top, both
# corners inclusive. Block RAM rows lie at Y 22, 46, 70 and 82.
#
# Two block RAM memories cross from a 150 MHz link clock to or from the 50 MHz
# core clock. Each is bound to the block RAM sites beside its link-side logic,
# so that the long route, where there is one, falls on the core side with two
# thirds more time. Every other cell stays free.
#
# The egress event memory, eight block RAMs of 36 bits, is read on clk_tx with
# the read enable and address from the egress framer beside the tx pins on the
# right edge. Left free on 0b9c948 the placer spread it along row 70 from X 35
# to X 120, and the read enable to the farthest missed clk_tx by 0.35 ns
# (seed 2). Its region holds 36 block RAM sites on rows 46 and 70.
#
# The ingress header memory, sixteen block RAMs in two banks, is written on
# clk_rx from the deframer at the left edge. On 7602049, whose only region was
# the egress one, the placer put it at X 51 to X 111, took the bridge and the
# deframer's frame fit test after it, and the deframer missed clk_rx by 0.61
# and 0.75 ns (seeds 1 and 3) on a route from X 14 to X 74 and back. On
# 0b9c948 it sat at X 26 to 64 of row 46 and clk_rx met on every seed. Its
# region holds about 50 block RAM sites on rows 46 and 70.

# name               x0  y0   x1  y1  cell prefix                  block RAMs
REGIONS = (
    ("egress_events",  80, 44, 124, 72, "u_egress.bridge.events.",   8),
    ("ingress_banks",   2, 44,  66, 72, "u_ingress.bridge.banks[",  16),
)


# The pybind iterators of nextpnr 0.11 have no __iter__, so they are stepped
# by hand.
def each(sequence):
    iterator = sequence.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


block_rams = [(cell_name, cell) for cell_name, cell in each(ctx.cells) if cell.type == "DP16KD"]

for name, x0, y0, x1, y1, prefix, expected in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, cell in block_rams:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    # Any other count means the cell names have moved, and the region would
    # not hold the memory it was drawn for.
    if count != expected:
        raise RuntimeError(f"regions.py: {count} block RAMs under {prefix}, {expected} expected")
    print(f"regions.py: region {name} holds {count} block RAMs")
