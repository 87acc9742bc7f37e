# ============================================================================
# regions.py
# nextpnr pre-place region of the egress event memory
# ============================================================================
# Coordinates are tiles, X 0 to 126 from the left, Y 0 to 95 from the top, both
# corners inclusive. Block RAM rows lie at Y 22, 46, 70 and 82.
#
# The egress bridge reads its event memory, eight block RAMs of 36 bits, on
# clk_tx at 150 MHz, with the read enable and address from the egress framer
# beside the tx pins on the right edge. Left free, the placer spread the eight
# tiles along row 70 from X 35 to X 120, and the read enable to the farthest
# missed clk_tx by 0.35 ns (run record of 0b9c948, seed 2). The region keeps
# them on rows 46 and 70 right of X 80, where about 32 block RAM sites lie.

REGION = ("egress_events", 80, 44, 124, 72)
PREFIX = "u_egress.bridge.events."


# The pybind iterators of nextpnr 0.11 have no __iter__, so they are stepped
# by hand.
def each(sequence):
    iterator = sequence.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


name, x0, y0, x1, y1 = REGION
ctx.createRectangularRegion(name, x0, y0, x1, y1)

count = 0
for cell_name, cell in each(ctx.cells):
    if cell.type == "DP16KD" and cell_name.startswith(PREFIX):
        ctx.constrainCellToRegion(cell_name, name)
        count += 1

# The memory is 260 bits wide, eight tiles. Any other count means the cell
# names have moved, and the region would hold nothing.
if count != 8:
    raise RuntimeError(f"regions.py: {count} event memory block RAMs found, 8 expected")
print(f"regions.py: region {name} holds {count} block RAMs")
