#!/usr/bin/env python3
# ============================================================================
# compare_runs.py
# Compare two place-and-route runs or two netlists
# ============================================================================

import argparse
import hashlib
import json
import sys


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit("compare_runs: cannot read %s: %s" % (path, error))


def only_module(netlist, path):
    """The top module: the only one of a placed netlist, the one marked top in Yosys's."""
    modules = netlist.get("modules", {})
    tops = [module for module in modules.values() if int(module.get("attributes", {}).get("top", 0) or 0)]
    if len(modules) == 1:
        return next(iter(modules.values()))
    if len(tops) != 1:
        raise SystemExit("compare_runs: expected one top module in %s, found %d" % (path, len(tops)))
    return tops[0]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# ----------------------------------------------------------------------------
# routed runs: timing figures and cell locations
# ----------------------------------------------------------------------------
def compare_runs(first, second):
    differences = 0

    reports = [load("%s/report.json" % folder) for folder in (first, second)]
    for report, folder in zip(reports, (first, second)):
        if "fmax" not in report:
            raise SystemExit("compare_runs: %s/report.json has no fmax section" % folder)
    clocks = sorted(set(reports[0]["fmax"]) | set(reports[1]["fmax"]))
    print("%-36s %12s %12s %10s" % ("clock", "first MHz", "second MHz", "change"))
    for clock in clocks:
        values = [report["fmax"].get(clock, {}).get("achieved") for report in reports]
        if None in values:
            print("%-36s %12s %12s %10s" % (clock, values[0], values[1], "missing"))
            differences += 1
            continue
        change = values[1] - values[0]
        differences += change != 0
        print("%-36s %12.2f %12.2f %+10.2f" % (clock, values[0], values[1], change))

    placements = []
    for folder in (first, second):
        module = only_module(load("%s/placed.json" % folder), "%s/placed.json" % folder)
        placements.append({name: cell.get("attributes", {}).get("NEXTPNR_BEL")
                           for name, cell in module.get("cells", {}).items()})
    names = set(placements[0]) | set(placements[1])
    unplaced = sum(1 for name in names if not placements[0].get(name) or not placements[1].get(name))
    moved = sorted(name for name in names if placements[0].get(name) != placements[1].get(name))
    print("cells %d, at another location %d, without a location in either run %d"
          % (len(names), len(moved), unplaced))
    for name in moved[:5]:
        print("  %s: %s -> %s" % (name, placements[0].get(name), placements[1].get(name)))
    if unplaced or not names:
        differences += 1
    differences += len(moved)

    routes = [digest("%s/figurehead.config" % folder) for folder in (first, second)]
    print("configuration %s" % ("identical" if routes[0] == routes[1] else "different"))
    differences += routes[0] != routes[1]
    return differences


# ----------------------------------------------------------------------------
# synthesized netlists: cells, their types, parameters and connections
# ----------------------------------------------------------------------------
def compare_netlists(first, second):
    if digest(first) == digest(second):
        print("netlists identical byte for byte")
        return 0
    modules = [only_module(load(path), path) for path in (first, second)]
    cells = [module.get("cells", {}) for module in modules]
    names = set(cells[0]) | set(cells[1])
    missing = sorted(name for name in names if name not in cells[0] or name not in cells[1])
    changed = sorted(name for name in names if name in cells[0] and name in cells[1]
                     and any(cells[0][name].get(key) != cells[1][name].get(key)
                             for key in ("type", "parameters", "connections")))
    print("cells %d, in one netlist only %d, with another type, parameter or connection %d"
          % (len(names), len(missing), len(changed)))
    for name in (missing + changed)[:5]:
        print("  %s" % name)
    if missing or changed:
        return len(missing) + len(changed)
    # Same cells: the nets must carry the same names and bits as well, and
    # only attributes (source positions) may differ.
    nets = [{name: net.get("bits") for name, net in module.get("netnames", {}).items()} for module in modules]
    ports = [{name: (port.get("direction"), port.get("bits")) for name, port in module.get("ports", {}).items()}
             for module in modules]
    if nets[0] != nets[1] or ports[0] != ports[1]:
        print("netlists differ in their net names, port list or net bits")
        return 1
    print("same cells, parameters, connections, nets and ports; only attributes differ")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("runs", "netlists"))
    parser.add_argument("first", help="run folder (flow/pnr.sh) or netlist")
    parser.add_argument("second")
    args = parser.parse_args()
    if args.kind == "runs":
        differences = compare_runs(args.first, args.second)
    else:
        differences = compare_netlists(args.first, args.second)
    print("same" if differences == 0 else "DIFFERENT")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
