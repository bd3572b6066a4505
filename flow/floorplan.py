# ============================================================================
# floorplan.py
# nextpnr-ecp5 pre-place script: placement regions of the two receive branches
# ============================================================================
#
# Each branch's receive path (link receiver, demapper, soft-bit bank and
# ranking) and its statistics histogram run on the branch's forwarded clock
# and are kept in a region beside the branch's pins: branch A's pins are on
# the left edge at rows 38 to 44, branch B's on the right edge at the same
# rows. Each region holds one row of block RAM (row 46, 20 sites) and two rows
# of multipliers (rows 34 and 58), more than the branch needs. Other logic may
# still be placed inside a region; the regions only keep the branch's own
# cells from spreading across the die, where run 5 found the ranking of
# branch A split between columns 10 and 90.
#
# The I/O cells of the pins are fixed by the constraint file and are left
# out, and so are the global clock buffers.

REGIONS = {
    # name: (x0, y0, x1, y1, cell name prefixes)
    "branch_a": (1, 24, 46, 58, ("branch_a.", "statistics.branches[0].")),
    "branch_b": (80, 24, 125, 58, ("branch_b.", "statistics.branches[1].")),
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
