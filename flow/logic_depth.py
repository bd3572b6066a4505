#!/usr/bin/env python3
# ============================================================================
# logic_depth.py
# Logic levels between named nets of a mapped netlist
# ============================================================================

import argparse
import json
import re
import sys

# A carry input reaches the outputs of its CCU2C without a LUT level.
CARRY_INPUTS = {"CIN"}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}

# A sink net driven by a flip-flop is measured at the flip-flop's data input.
FLIP_FLOP_DATA = {"TRELLIS_FF": "DI"}

# The profile ends paths at every timed flip-flop input. A LUT RAM read is
# asynchronous and counts as a level from its read address.
FLIP_FLOP_INPUTS = ("DI", "CE", "LSR")
LUT_RAM_READ = {"TRELLIS_DPR16X4": {"RAD"}}


def load(path, top):
    try:
        return json.load(open(path))["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"logic_depth: cannot read {top} from {path}: {error}")


def net_bits(module, pattern):
    expression = re.compile(pattern)
    bits = {}
    for name, net in module["netnames"].items():
        if expression.fullmatch(name):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    bits[bit] = f"{name}[{index}]"
    return bits


def net_name(module, bit):
    names = [name for name, net in module["netnames"].items() if bit in net["bits"]]
    named = sorted(names, key=lambda name: (name.count("."), len(name), name))
    leaves = [name.split(".")[-1] for name in named if name.split(".")[-1].startswith("clk_")]
    return leaves[0] if leaves else (named[0] if named else f"net {bit}")


# levels at every flip-flop, by clock
def profile(module):
    driver = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cell

    levels = {}
    visiting = set()

    def level(bit):
        pending = [bit]
        while pending:
            top = pending[-1]
            if top in levels:
                pending.pop()
                continue
            cell = driver.get(top)
            if cell is None:
                levels[top] = 0
                pending.pop()
                continue
            if cell["type"] in COMBINATIONAL:
                timed = {port for port in cell["connections"] if cell["port_directions"][port] == "input"}
            else:
                timed = LUT_RAM_READ.get(cell["type"], set())
            inputs = [(port, input_bit) for port in timed for input_bit in cell["connections"][port]
                      if isinstance(input_bit, int)]
            waiting = [input_bit for _, input_bit in inputs if input_bit not in levels]
            if waiting:
                if top in visiting or visiting.intersection(waiting):
                    sys.exit(f"logic_depth: combinational loop through {net_name(module, top)}")
                visiting.add(top)
                pending.extend(waiting)
                continue
            visiting.discard(top)
            deepest = 0
            for port, input_bit in inputs:
                step = 0 if cell["type"] == "CCU2C" and port in CARRY_INPUTS else 1
                deepest = max(deepest, levels[input_bit] + step)
            levels[top] = deepest
            pending.pop()
        return levels[bit]

    histogram = {}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = cell["connections"].get("CLK", [None])[0]
        if not isinstance(clock, int):
            sys.exit("logic_depth: flip-flop without a clock net")
        depth = max((level(bit) for port in FLIP_FLOP_INPUTS
                     for bit in cell["connections"].get(port, []) if isinstance(bit, int)), default=0)
        histogram.setdefault(clock, {}).setdefault(depth, 0)
        histogram[clock][depth] += 1
    if not histogram:
        sys.exit("logic_depth: no flip-flops in the netlist")

    deepest = max(depth for counts in histogram.values() for depth in counts)
    print("| Clock | Flip-flops | Mean | " + " | ".join(str(depth) for depth in range(deepest + 1)) + " |")
    print("|---" * (deepest + 4) + "|")
    for clock, counts in sorted(histogram.items(), key=lambda item: -sum(item[1].values())):
        total = sum(counts.values())
        mean = sum(depth * count for depth, count in counts.items()) / total
        cells = " | ".join(str(counts.get(depth, 0)) for depth in range(deepest + 1))
        print(f"| {net_name(module, clock)} | {total} | {mean:.2f} | {cells} |")


def main():
    parser = argparse.ArgumentParser(description="Logic levels from source nets to sink nets.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="figurehead_top")
    parser.add_argument("--check", nargs=3, action="append", default=[],
                        metavar=("SOURCES", "SINKS", "LEVELS"),
                        help="regular expressions of whole net names and the most levels allowed")
    parser.add_argument("--profile", action="store_true",
                        help="count the flip-flops of each clock by the levels at their inputs")
    args = parser.parse_args()
    if not args.check and not args.profile:
        parser.error("give --check or --profile")

    module = load(args.netlist, args.top)
    if args.profile:
        profile(module)

    # driver of every bit and the cell's inputs
    driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    def inputs_of(cell):
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        yield port, bit

    failed = False
    for source_pattern, sink_pattern, allowed in args.check:
        sources = net_bits(module, source_pattern)
        sinks = {}
        for bit, name in net_bits(module, sink_pattern).items():
            cell = module["cells"].get(driver.get(bit, ""))
            if cell is not None and cell["type"] in FLIP_FLOP_DATA:
                bit = cell["connections"][FLIP_FLOP_DATA[cell["type"]]][0]
                name += " (D)"
            if isinstance(bit, int):
                sinks[bit] = name
        if not sources or not sinks:
            print(f"logic_depth: no net matches {source_pattern if not sources else sink_pattern}")
            failed = True
            continue

        # levels from the nearest source, None when no source is reached
        memo = {}

        def depth(bit, stack=()):
            if bit in sources:
                return 0, [sources[bit]]
            if bit in memo:
                return memo[bit]
            result = (None, [])
            cell_name = driver.get(bit)
            cell = module["cells"].get(cell_name) if cell_name else None
            if cell is not None and cell["type"] in COMBINATIONAL and cell_name not in stack:
                for port, input_bit in inputs_of(cell):
                    levels, path = depth(input_bit, stack + (cell_name,))
                    if levels is None:
                        continue
                    levels += 0 if cell["type"] == "CCU2C" and port in CARRY_INPUTS else 1
                    if result[0] is None or levels > result[0]:
                        result = (levels, path + [cell_name])
            memo[bit] = result
            return result

        deepest = (None, [])
        unreached = 0
        for bit in sinks:
            levels, path = depth(bit)
            if levels is None:
                unreached += 1
            elif deepest[0] is None or levels > deepest[0]:
                deepest = (levels, path + [sinks[bit]])
        if deepest[0] is None:
            print(f"logic_depth: {sink_pattern} is not reached from {source_pattern}")
            failed = True
            continue
        verdict = "ok" if deepest[0] <= int(allowed) else "FAIL"
        if verdict == "FAIL":
            failed = True
        print(f"{verdict:4s} {deepest[0]} levels (at most {allowed}) from {source_pattern} to {sink_pattern}, "
              f"{len(sinks) - unreached} of {len(sinks)} sink bits reached")
        for step in deepest[1]:
            print(f"       {step}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
