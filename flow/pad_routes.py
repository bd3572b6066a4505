#!/usr/bin/env python3
# ============================================================================
# pad_routes.py
# Routed delays between named pads and their registers
# ============================================================================

import argparse
import json
import sys


def kind(driver, cell):
    if driver.endswith("$tr_io"):
        return "pad to " + cell.split("_TRELLIS_FF")[0]
    if driver.endswith("$invert_T"):
        return "output enable"
    if cell.endswith("$tr_io"):
        return "register to pad"
    return None


def main():
    parser = argparse.ArgumentParser(description="Routed delays of pad nets from a nextpnr report")
    parser.add_argument("report", help="nextpnr --report written with --detailed-timing-report")
    parser.add_argument("pads", nargs="+", help="port names, e.g. qspi_sclk qspi_io")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit(f"pad_routes.py: no net timings in {args.report}")

    routes = {}
    for net in nets:
        for endpoint in net["endpoints"]:
            driver, cell = net["driver"], endpoint["cell"]
            pad = next((name for name in args.pads
                        if driver.startswith(name + "$") or driver.startswith(name + "[")
                        or cell.startswith(name + "$") or cell.startswith(name + "[")), None)
            route = kind(driver, cell)
            if pad is None or route is None:
                continue
            routes.setdefault((pad, route), []).append(endpoint["delay"][1])
    missing = [pad for pad in args.pads if not any(key[0] == pad for key in routes)]
    if missing:
        sys.exit(f"pad_routes.py: no routed net of {' '.join(missing)} in {args.report}")

    for (pad, route), delays in sorted(routes.items()):
        print(f"{pad:12s} {route:48s} {min(delays):7.3f} to {max(delays):7.3f} ns ({len(delays)})")


if __name__ == "__main__":
    main()
