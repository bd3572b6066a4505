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
# Cells are chosen by name prefix and then by clock. Yosys names a register
# after the net at the lowest level it reaches, so the statistics unit's
# clk_sys drain and window requests carry the histograms' names; with the
# whole histograms in the regions by name alone, the first probe of the
# restructured RTL pulled that clk_sys logic into both regions and lost
# about 30 % of clk_sys (68 to 73 MHz at grade 7, against 101 to 102 MHz with
# the branches alone on the earlier RTL). A flip-flop whose clock is not one
# of its region's clocks is therefore left out, and so is every cell named
# after it (its enable and reset logic). Run 6, which took the histograms'
# bin RAM copies alone, drew the rest of branch B's histogram out of the
# region and missed clk_rx_b on one seed through it.
#
# The bank's read address and read enable are left free by name. They are
# combinational clk_dec logic between the combiner, outside the region, and
# the block RAMs inside it, and in runs 7, 11 and 12 the refinement pushed
# one of their LUTs 9 to 15 tiles out of its region. The block RAMs and the
# read data registers stay in the region.
#
# The output framer runs on clk_sys and is kept beside the output link's pins
# (left edge, rows 71 to 77) in a third region: in run 5 and in the first
# floorplanned probe it spread over x = 17 to 79 and y = 15 to 81. Its
# announce FIFO and payload buffer are left free, because their write sides
# belong to the scheduler and the decoder: with both in the region, run 6
# drew the scheduler's launch check towards it and lengthened clk_dec's
# longest path to 9 to 10 ns of routing.
#
# The HyperRAM controller's copy of the clk_sys reset is fixed at the
# controller's bus logic. Without it the static placer left the copy beside
# the original flip-flop, about 40 tiles from the median of its 252 loads,
# and the route from there into the bus logic was the longest clk_sys path
# of grade 7. A region did not serve here: with regions for this copy and
# for the QSPI target, all six probe runs stalled in the static placer's
# strict legalisation for more than 15 minutes and were stopped. Its
# legaliser searches around a cell's position in the global solution, which
# ignores regions, so a cell placed far from its region may never be put
# back into it.
#
# The QSPI target has no region. Alone, a region beside its pins (x 56 to
# 95, y 1 to 20) legalised at once, but the statistics unit's clk_sys logic
# followed the register bus to the top of the die, away from the HyperRAM
# controller, and clk_sys lost 10 MHz on grade 7. The target's pad paths are
# short in logic instead, so it can stay among its bus loads.
#
# Synthesis names about 200 cells of the register block's drop counters and
# write decode after the framer's empty_dropped and late_dropped pulses, so
# they are in the output region. In run19_timing one of them lay 8 tiles out
# of it on two of eight runs. Leaving them free (run 21) moved the statistics
# unit's codeword logic across the die from its reset copy and cost clk_sys
# 25 to 35 MHz on every run, so they stay in the region.
#
# The I/O cells of the pins are fixed by the constraint file and are left
# out, and so are the global clock buffers.

REGIONS = {
    # name: (x0, y0, x1, y1, cell name prefixes, clock net name parts, name prefixes left free)
    "branch_a": (1, 24, 46, 58, ("branch_a.", "statistics.branches[0].histogram."), ("rxa_clk", "clk_dec"),
                 ("branch_a.bank.read_address", "branch_a.bank.read_enable")),
    "branch_b": (80, 24, 125, 58, ("branch_b.", "statistics.branches[1].histogram."), ("rxb_clk", "clk_dec"),
                 ("branch_b.bank.read_address", "branch_b.bank.read_enable")),
    "output": (1, 62, 30, 93, ("framer.",), ("clk_sys",), ()),
}

# Cells fixed to one site: name, site (X/Y/slice.FF)
FIXED = {
    "clocks.sys_reset_sync.copies[1].copy_register": "X72/Y84/SLICEA.FF0",
}

SKIPPED_TYPES = {"TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG"}


def select(cells):
    """Cells of each region from (name, type, clock net name or None) rows."""
    chosen = {}
    for region, (_x0, _y0, _x1, _y1, prefixes, clocks, free) in REGIONS.items():
        rows = [row for row in cells if row[0].startswith(prefixes) and row[1] not in SKIPPED_TYPES
                and not (free and row[0].startswith(free))]
        stems = []
        for name, kind, clock in rows:
            if kind == "TRELLIS_FF" and clock is not None and not any(part in clock for part in clocks):
                stems.append(name.split("_TRELLIS_FF_Q")[0])
        stems = tuple(stems)
        chosen[region] = {name: kind for name, kind, _clock in rows
                          if not (stems and name.startswith(stems))}
    return chosen


def apply(ctx):
    rows = []
    for name, cell in ctx.cells:
        clock = None
        if cell.type == "TRELLIS_FF" and "CLK" in cell.ports and cell.ports["CLK"].net is not None:
            clock = cell.ports["CLK"].net.name
        rows.append((name, cell.type, clock))
    for name, site in FIXED.items():
        try:
            cell = ctx.cells[name]
        except (KeyError, IndexError):
            raise SystemExit("floorplan: fixed cell %s not in the netlist" % name)
        cell.setAttr("BEL", site)
        print("floorplan: %s fixed at %s" % (name, site))
    chosen = select(rows)
    for region, (x0, y0, x1, y1, _prefixes, _clocks, _free) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        constrained = {}
        for name, kind in chosen[region].items():
            ctx.constrainCellToRegion(name, region)
            constrained[kind] = constrained.get(kind, 0) + 1
        summary = ", ".join("%s %d" % item for item in sorted(constrained.items()))
        print("floorplan: region %s (%d,%d)-(%d,%d): %s" % (region, x0, y0, x1, y1, summary))
        if not constrained:
            raise SystemExit("floorplan: region %s matched no cell" % region)


# nextpnr runs this file with its context in the globals; flow/check_floorplan.py
# imports it for the table and the selection alone.
if "ctx" in globals():
    apply(ctx)
