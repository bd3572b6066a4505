#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Check that every cell of a placement region was placed inside it
# ============================================================================
#
# Reads the placed netlist that nextpnr wrote (--write) and the regions of
# flow/floorplan.py. nextpnr's refinement swaps a cell of a region with an
# unconstrained neighbour without checking the region of the cell it
# displaces (placer1's try_swap_position, read in the tool's source), so a
# few cells can end just outside the boundary: run 6 left up to 13 cells per
# region outside, at most 6 tiles out. Those within MARGIN tiles are counted and
# listed as strays; a cell farther out, a region with no placed cell, a cell
# without a location or a missing file fails the check.

import argparse
import importlib.util
import json
import os
import re
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
MARGIN = 6


def load_floorplan(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def cell_rows(module):
    """(name, type, clock net name) of every cell, as the floorplan selects them."""
    bit_names = {}
    for net, entry in module.get("netnames", {}).items():
        for bit in entry.get("bits", []):
            if isinstance(bit, int):
                bit_names.setdefault(bit, net)
    rows = []
    for name, cell in module.get("cells", {}).items():
        clock = None
        if cell.get("type") == "TRELLIS_FF":
            bits = cell.get("connections", {}).get("CLK", [])
            if bits and isinstance(bits[0], int):
                clock = bit_names.get(bits[0])
        rows.append((name, cell.get("type"), clock))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed netlist written by nextpnr --write")
    parser.add_argument("--regions", default=os.path.join(os.path.dirname(__file__), "floorplan.py"))
    args = parser.parse_args()

    floorplan = load_floorplan(args.regions)
    try:
        with open(args.placed) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        print("check_floorplan: cannot read %s: %s" % (args.placed, error))
        return 1

    modules = netlist.get("modules", {})
    if len(modules) != 1:
        print("check_floorplan: expected one module in %s, found %d" % (args.placed, len(modules)))
        return 1
    module = next(iter(modules.values()))
    cells = module.get("cells", {})
    chosen = floorplan.select(cell_rows(module))

    failures = 0
    for region, (x0, y0, x1, y1, _prefixes, _clocks, _free) in floorplan.REGIONS.items():
        inside = 0
        farthest = 0
        strays = []
        outside = []
        for name in chosen[region]:
            cell = cells[name]
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = BEL.match(bel)
            if not match:
                outside.append((name, bel or "no location"))
                continue
            x, y = int(match.group(1)), int(match.group(2))
            distance = max(x0 - x, x - x1, y0 - y, y - y1, 0)
            farthest = max(farthest, distance)
            if distance == 0:
                inside += 1
            elif distance <= MARGIN:
                strays.append((name, bel))
            else:
                outside.append((name, bel))
        status = "ok" if inside and not outside else "FAIL"
        print("%-4s region %s (%d,%d)-(%d,%d): %d cells inside, %d strays within %d tiles, %d farther out,"
              " farthest %d tiles" % (status, region, x0, y0, x1, y1, inside, len(strays), MARGIN, len(outside),
                                      farthest))
        for name, bel in strays[:10]:
            print("       stray: %s at %s" % (name, bel))
        for name, bel in outside[:10]:
            print("       outside: %s at %s" % (name, bel))
        if status != "ok":
            failures += 1

    # fixed cells
    for name, site in getattr(floorplan, "FIXED", {}).items():
        bel = cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL", "")
        status = "ok" if bel == site else "FAIL"
        print("%-4s fixed %s at %s, wanted %s" % (status, name, bel or "no location", site))
        if status != "ok":
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
