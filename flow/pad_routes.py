#!/usr/bin/env python3
# ============================================================================
# pad_routes.py
# Routed connections of named pads and their I/O cells
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_timing import DelayFile, RoutedNetlist, fail  # noqa: E402

TOOL = "pad_routes"


def main():
    parser = argparse.ArgumentParser(description="Routed delays into and out of pads and their I/O logic")
    parser.add_argument("sdf", help="delay file written by nextpnr-ecp5 --sdf from the routed netlist")
    parser.add_argument("placed", help="routed netlist of the same run")
    parser.add_argument("ports", nargs="+", help="port names or patterns, e.g. qspi_sclk 'qspi_io\\[\\d\\]'")
    args = parser.parse_args()

    sdf = DelayFile(args.sdf, TOOL)
    placed = RoutedNetlist(args.placed, TOOL)

    # Connections are listed from the pad and its I/O logic cell, inside the
    # I/O cell and out into the fabric alike.
    for pattern in args.ports:
        ports = sorted(port for port in placed.pads if re.fullmatch(pattern, port))
        if not ports:
            fail(TOOL, f"no pad matches {pattern}")
        for port in ports:
            cells = {placed.pad(port, TOOL), placed.pad(port, TOOL) + "$IOL"}
            found = 0
            for (source, pin), sinks in sorted(sdf.fanout.items()):
                for (cell, sink_pin), delay in sinks:
                    if source in cells or cell in cells:
                        print(f"{port:12s} {source}.{pin} -> {cell}.{sink_pin}  {delay[0]:.3f} to {delay[1]:.3f} ns")
                        found += 1
            if not found:
                fail(TOOL, f"no routed connection of {port}")


if __name__ == "__main__":
    main()
