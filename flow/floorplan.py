# ============================================================================
# floorplan.py
# nextpnr-ecp5 pre-place script: placement regions of the two receive branches
# ============================================================================
#
# Each branch's receive path (link receiver, demapper, soft-bit bank and
# ranking) and the bin RAM copies of its statistics histogram run on the
# branch's forwarded clock and are kept in a region beside the branch's pins:
# branch A's pins are on the left edge at rows 38 to 44, branch B's on the
# right edge at the same rows. Each region holds one row of block RAM (row
# 46, 20 and 19 sites for the branch's 18) and two rows of multipliers (rows
# 34 and 58), more than the branch needs. Other logic may
# still be placed inside a region; the regions only keep the branch's own
# cells from spreading across the die, where run 5 found the ranking of
# branch A split between columns 10 and 90.
#
# Cells are chosen by name, and Yosys names a register after the net at the
# lowest level it reaches: the statistics unit's clk_sys drain requests carry
# the histograms' names. The histograms are therefore constrained by their
# bin RAM copies alone, which are all in the receive clock. With the whole
# histogram in the regions, the first probe of the restructured RTL pulled the
# drain control's clk_sys logic into both regions and lost about 30 % of
# clk_sys (68 to 73 MHz at grade 7, against 101 to 102 MHz with the branches
# alone on the earlier RTL).
#
# The output framer, its announce FIFO and the payload buffer run on clk_sys
# on the read side and are kept beside the output link's pins (left edge,
# rows 71 to 77) in a third region, which holds two block RAM rows (y = 70
# and 82, 16 sites) for the buffer's two; in run 5 and in the first
# floorplanned probe the output framer spread over x = 17 to 79 and
# y = 15 to 81.
#
# The I/O cells of the pins are fixed by the constraint file and are left
# out, and so are the global clock buffers.

REGIONS = {
    # name: (x0, y0, x1, y1, cell name prefixes)
    "branch_a": (1, 24, 46, 58, ("branch_a.", "statistics.branches[0].histogram.copies[")),
    "branch_b": (80, 24, 125, 58, ("branch_b.", "statistics.branches[1].histogram.copies[")),
    "output": (1, 62, 30, 93, ("framer.", "announce_fifo.", "payload_buffer.")),
}

SKIPPED_TYPES = {"TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG"}


def apply(ctx):
    for region, (x0, y0, x1, y1, prefixes) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        constrained = {}
        for name, cell in ctx.cells:
            if not name.startswith(prefixes) or cell.type in SKIPPED_TYPES:
                continue
            ctx.constrainCellToRegion(name, region)
            constrained[cell.type] = constrained.get(cell.type, 0) + 1
        summary = ", ".join("%s %d" % item for item in sorted(constrained.items()))
        print("floorplan: region %s (%d,%d)-(%d,%d): %s" % (region, x0, y0, x1, y1, summary))
        if not constrained:
            raise SystemExit("floorplan: region %s matched no cell" % region)


# nextpnr runs this file with its context in the globals; flow/check_floorplan.py
# imports it for the table alone.
if "ctx" in globals():
    apply(ctx)
