#!/usr/bin/env python3
# ============================================================================
# check_reset_copies.py
# clk_sys reset copies present in the synthesized netlist
# ============================================================================

import argparse
import json
import sys

COPIES = {
    "clocks.sys_reset_sync.copies[1].copy_register": "hyperram.",
    "clocks.sys_reset_sync.copies[2].copy_register": "statistics.",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="figurehead_top")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_reset_copies: cannot read {args.netlist}: {error}")
    cells = module["cells"]

    # loads of every net bit, by cell name
    loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append(name)

    failed = False
    inputs = set()
    for name, prefix in COPIES.items():
        cell = cells.get(name)
        if cell is None or cell["type"] != "TRELLIS_FF":
            print(f"check_reset_copies: {name} missing")
            failed = True
            continue
        inputs.add(cell["connections"]["DI"][0])
        driven = loads.get(cell["connections"]["Q"][0], [])
        inside = sum(1 for load in driven if load.startswith(prefix))
        print(f"{name}: {len(driven)} loads, {inside} of them in {prefix}")
        # A few loads can carry a neighbour's name, because Yosys names a LUT
        # after the lowest-level net it reaches (rmw_done at the boundary).
        if inside == 0 or inside < 0.9 * len(driven):
            print(f"check_reset_copies: {name} must drive mainly {prefix}")
            failed = True

    # the first copy is the inferred register on the same input
    if len(inputs) == 1:
        source = inputs.pop()
        same = [name for name, cell in cells.items()
                if cell["type"] == "TRELLIS_FF" and cell["connections"].get("DI") == [source]]
        print(f"flip-flops on the reset input: {len(same)}")
        if len(same) != len(COPIES) + 1:
            print(f"check_reset_copies: expected {len(COPIES) + 1} flip-flops on the reset input")
            failed = True
    elif inputs:
        print("check_reset_copies: the copies have different inputs")
        failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
