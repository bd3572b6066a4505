#!/usr/bin/env python3
# ============================================================================
# budgets.py
# HyperRAM and output link margins from the routed runs
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_timing import CellTiming, DelayFile, RoutedNetlist, fail  # noqa: E402

TOOL = "budgets"

# ----------------------------------------------------------------------------
# assumed figures (ns), not given by the Trellis database or nextpnr
# ----------------------------------------------------------------------------
HRAM_CLOCK_TERMS  = 0.6    # skew 0.2, phase step 0.1, duty cycle 0.2, jitter 0.1
HRAM_WRITE_TERMS  = 0.5    # trace mismatch 0.1, skew 0.2, phase step 0.1, jitter 0.1
HRAM_DUTY         = 0.2
HRAM_JITTER       = 0.1
HRAM_SETUP        = 1.0    # part's DQ setup to CK
HRAM_HOLD         = 1.0    # part's DQ hold after CK
HRAM_CS_SETUP     = 3.0
HRAM_CS_HOLD      = 0.0
HRAM_CS_HIGH      = 40.0
HRAM_FLIGHT       = (0.1, 0.5)
HRAM_CK_TO_VALID  = 5.5    # latest CK-to-valid of the part
HRAM_HOLD_OUT     = 0.5    # part's output hold after the next CK edge
HRAM_SAMPLE       = 15.0   # falling clk_sys edge of the next slot
LINK_TERMS        = 0.65   # PLL phase 0.15, skew 0.2, jitter 0.05, duty 0.1, pins 0.1, board 0.05
LINK_RECEIVER     = 0.5    # receiver setup and hold, each

PERIOD = 10.0
QUARTER = PERIOD / 4


def io_type(placed, port):
    cell = placed.cells.get(f"{port}$tr_io")
    if cell is None:
        fail(TOOL, f"no pad cell for {port}")
    value = cell["attributes"].get("IO_TYPE")
    if value is None:
        fail(TOOL, f"{port} has no IO_TYPE")
    return value


def clock_of(placed, port, expected):
    name = f"{port}$tr_io$IOL"
    if name not in placed.cells:
        fail(TOOL, f"{port} is not registered in its I/O cell")
    net = placed.pin_net(name, "CLK")
    if net != f"$glbnet${expected}":
        fail(TOOL, f"{port}'s I/O register is clocked by {net}, not {expected}")


def output_path(placed, sdf, timing, port, clock):
    """Clock edge to pad: ODDRX1F, the routed pad connection and the buffer."""
    clock_of(placed, port, clock)
    oddr = timing.iopath("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    route = sdf.route((f"{port}$tr_io", "IOLDO"))
    if route is None:
        fail(TOOL, f"no routed pad connection from {port}'s ODDRX1F")
    buffer = timing.iopath(f"PIO:IOTYPE={io_type(placed, port)}", "PADDO", "PAD")
    return (oddr[0] + route[0] + buffer[0], oddr[1] + route[1] + buffer[1]), route


def input_path(placed, sdf, timing, port):
    """Pad to IDDRX1F input, and the register's setup and hold."""
    clock_of(placed, port, "clk_sys")
    buffer = timing.iopath(f"PIO:IOTYPE={io_type(placed, port)}", "PAD", "PADDI")
    route = sdf.route((f"{port}$tr_io$IOL", "PADDI"))
    if route is None:
        fail(TOOL, f"no routed pad connection into {port}'s IDDRX1F")
    setup, hold = timing.setuphold("IOLOGIC:MODE=IDDRX1F", "DI")
    return (buffer[0] + route[0], buffer[1] + route[1]), route, setup, hold


def ports(placed, pattern, count):
    found = sorted(name[:-len("$tr_io")] for name in placed.cells
                   if name.endswith("$tr_io") and re.fullmatch(pattern, name[:-len("$tr_io")]))
    if len(found) != count:
        fail(TOOL, f"expected {count} ports matching {pattern}, found {len(found)}")
    return found


def spread(paths):
    return min(path[0] for path in paths), max(path[1] for path in paths)


def grade_budget(grade, report_path, sdf_path, placed_path, database):
    for path in (report_path,):
        if not os.path.isfile(path):
            fail(TOOL, f"missing {path}")
    with open(report_path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        fail(TOOL, f"{report_path} has no detailed net timings")
    sdf = DelayFile(sdf_path, TOOL)
    placed = RoutedNetlist(placed_path, TOOL)
    timing = CellTiming(database, grade, TOOL)
    rows = []

    def row(section, item, value, note=""):
        rows.append((section, item, value, note))

    # ========================================================================
    # CK level, clk_sys to the falling clk_sys90 edge and on to the ODDRX1F
    # ========================================================================
    step = []
    half = []
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if net["event"] == "posedge $glbnet$clk_sys" and endpoint["event"].endswith("$glbnet$clk_sys90"):
                step.append((endpoint, net))
            if net["event"] == "negedge $glbnet$clk_sys90" and endpoint["event"] == "posedge $glbnet$clk_sys90":
                half.append((endpoint, net))
    if not step:
        fail(TOOL, f"{report_path}: no clk_sys to clk_sys90 path")
    if not half:
        fail(TOOL, f"{report_path}: no path from the falling to the rising clk_sys90 edge")
    margins = []
    for endpoint, net in step:
        falling = endpoint["event"].startswith("negedge")
        check = sdf.checks.get((endpoint["cell"], endpoint["port"]))
        if check is None:
            fail(TOOL, f"no setup check on {endpoint['cell']}.{endpoint['port']}")
        available = 3 * QUARTER if falling else QUARTER
        setup_margin = available - HRAM_CLOCK_TERMS - endpoint["delay"][1] - check[1]
        hold_margin = (PERIOD - available) + endpoint["delay"][0] - check[2] - HRAM_CLOCK_TERMS
        margins.append((setup_margin, hold_margin, endpoint, net, available))
    setup_margin, hold_margin, endpoint, net, available = min(margins, key=lambda item: item[0])
    row("ck", "Routed delay, clk_sys register to the clk_sys90 register",
        f"{endpoint['delay'][0]:.2f} to {endpoint['delay'][1]:.2f}", f"{net['driver']} to {endpoint['cell']}")
    row("ck", "Time to the capturing edge", f"{available:.2f}")
    row("ck", "Setup margin after the clock terms", f"{setup_margin:.2f}")
    row("ck", "Hold margin after the clock terms", f"{min(item[1] for item in margins):.2f}")
    half_delay = max(endpoint["delay"][1] for endpoint, _ in half)
    half_min = min(endpoint["delay"][0] for endpoint, _ in half)
    half_checks = [sdf.checks.get((endpoint["cell"], endpoint["port"])) for endpoint, _ in half]
    if None in half_checks:
        fail(TOOL, "no setup check on a CK ODDRX1F input")
    half_setup = max(check[1] for check in half_checks)
    half_setup_margin = QUARTER * 2 - HRAM_DUTY - HRAM_JITTER - half_delay - half_setup
    half_hold_margin = QUARTER * 2 + half_min - HRAM_DUTY - HRAM_JITTER
    row("ck", "Routed delay, falling clk_sys90 register to the CK ODDRX1F", f"{half_min:.2f} to {half_delay:.2f}")
    row("ck", "Setup margin of the half period", f"{half_setup_margin:.2f}")
    row("ck", "Hold margin of the half period", f"{half_hold_margin:.2f}")
    checks = [("CK step setup", setup_margin), ("CK step hold", min(item[1] for item in margins)),
              ("CK half period setup", half_setup_margin), ("CK half period hold", half_hold_margin)]

    # ========================================================================
    # HyperRAM write at the part
    # ========================================================================
    data_ports = ports(placed, r"hr_dq\[\d\]", 8) + ports(placed, r"hr_rwds", 1)
    data_out = [output_path(placed, sdf, timing, port, "clk_sys")[0] for port in data_ports]
    ck_ports = ports(placed, r"hr_ck_[pn]", 2)
    ck_out = [output_path(placed, sdf, timing, port, "clk_sys90")[0] for port in ck_ports]
    cs_out = [output_path(placed, sdf, timing, port, "clk_sys")[0] for port in ports(placed, r"hr_cs_n", 1)]
    data_min, data_max = spread(data_out)
    ck_min, ck_max = spread(ck_out)
    cs_min, cs_max = spread(cs_out)
    row("write", "DQ and RWDS, clk_sys to pad", f"{data_min:.2f} to {data_max:.2f}")
    row("write", "CK and CK#, clk_sys90 to pad", f"{ck_min:.2f} to {ck_max:.2f}")
    row("write", "CS#, clk_sys to pad", f"{cs_min:.2f} to {cs_max:.2f}")
    write_setup = QUARTER + ck_min - data_max - HRAM_WRITE_TERMS - HRAM_SETUP
    write_hold = 3 * QUARTER + data_min - ck_max - HRAM_WRITE_TERMS - HRAM_HOLD
    cs_terms = HRAM_WRITE_TERMS + HRAM_DUTY
    cs_setup = 3 * QUARTER + ck_min - cs_max - cs_terms - HRAM_CS_SETUP
    cs_hold = QUARTER + cs_min - ck_max - cs_terms - HRAM_CS_HOLD
    cs_high = 5 * PERIOD - (cs_max - cs_min) - HRAM_JITTER - HRAM_CS_HIGH
    row("write", "DQ setup slack at the part", f"{write_setup:.2f}")
    row("write", "DQ hold slack at the part", f"{write_hold:.2f}")
    row("write", "CS# setup slack to the first CK edge", f"{cs_setup:.2f}")
    row("write", "CS# hold slack after the last CK edge", f"{cs_hold:.2f}")
    row("write", "CS# high slack (5 cycles)", f"{cs_high:.2f}")
    checks += [("write setup", write_setup), ("write hold", write_hold), ("CS# setup", cs_setup),
               ("CS# hold", cs_hold), ("CS# high", cs_high)]

    # ========================================================================
    # HyperRAM read capture at the IDDRX1F
    # ========================================================================
    inputs = [input_path(placed, sdf, timing, port) for port in data_ports]
    in_min = min(item[0][0] for item in inputs)
    in_max = max(item[0][1] for item in inputs)
    in_setup = max(item[2] for item in inputs)
    in_hold = max(item[3] for item in inputs)
    latest = QUARTER + ck_max + HRAM_FLIGHT[1] + HRAM_CK_TO_VALID + HRAM_FLIGHT[1] + in_max + in_setup
    earliest = 5 * QUARTER + ck_min + HRAM_FLIGHT[0] + HRAM_HOLD_OUT + HRAM_FLIGHT[0] + in_min - in_hold
    read_setup = HRAM_SAMPLE - latest - HRAM_CLOCK_TERMS
    read_hold = earliest - HRAM_SAMPLE - HRAM_CLOCK_TERMS
    row("read", "Pad to IDDRX1F", f"{in_min:.2f} to {in_max:.2f}")
    row("read", "IDDRX1F setup, hold", f"{in_setup:.2f}, {in_hold:.2f}")
    row("read", "Latest valid", f"{latest:.2f}")
    row("read", "Earliest invalid", f"{earliest:.2f}")
    row("read", "Setup slack after the clock terms", f"{read_setup:.2f}")
    row("read", "Hold slack after the clock terms", f"{read_hold:.2f}")
    checks += [("read setup", read_setup), ("read hold", read_hold)]

    # ========================================================================
    # output link, data against the forwarded clock
    # ========================================================================
    link_data = [output_path(placed, sdf, timing, port, "clk_sys")[0]
                 for port in ports(placed, r"txo_data_p\[\d\]", 2)]
    link_clock = [output_path(placed, sdf, timing, port, "clk_sys90")[0] for port in ports(placed, r"txo_clk_p", 1)]
    link_data_min, link_data_max = spread(link_data)
    link_clock_min, link_clock_max = spread(link_clock)
    early = link_clock_min - link_data_max
    late = link_clock_max - link_data_min
    link_setup = QUARTER + early - LINK_TERMS - LINK_RECEIVER
    link_hold = QUARTER - late - LINK_TERMS - LINK_RECEIVER
    row("link", "Data, clk_sys to pad", f"{link_data_min:.3f} to {link_data_max:.3f}")
    row("link", "Clock, clk_sys90 to pad", f"{link_clock_min:.3f} to {link_clock_max:.3f}")
    row("link", "Clock against data, routed", f"{early:+.3f} to {late:+.3f}")
    row("link", "Setup margin at the receiver", f"{link_setup:.3f}")
    row("link", "Hold margin at the receiver", f"{link_hold:.3f}")
    checks += [("link setup", link_setup), ("link hold", link_hold)]
    return rows, checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, nargs=4,
                        metavar=("GRADE", "REPORT", "SDF", "PLACED"),
                        help="one routed run: speed grade, report.json, delay file, routed netlist")
    parser.add_argument("--database", required=True, help="Trellis database folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = []
    for grade, report, sdf, placed in args.run:
        if grade not in ("6", "7", "8"):
            fail(TOOL, f"unknown speed grade {grade}")
        results.append((grade,) + grade_budget(grade, report, sdf, placed, args.database))

    sections = {"ck": "CK level from clk_sys to clk_sys90 (ns)", "write": "HyperRAM write at the part (ns)",
                "read": "HyperRAM read at the IDDRX1F (ns)", "link": "Output link at the receiver (ns)"}
    grades = [grade for grade, _, _ in results]
    lines = ["<!-- Generated by flow/budgets.py from the routed runs and the Trellis database -->", ""]
    for section, title in sections.items():
        lines += [f"| {title} | " + " | ".join(f"Grade {grade}" for grade in grades) + " |",
                  "|---|" + "---|" * len(grades)]
        items = [(item, note) for rowsection, item, _, note in results[0][1] if rowsection == section]
        for index, (item, _) in enumerate(items):
            values = [[value for rowsection, _, value, _ in rows if rowsection == section][index]
                      for _, rows, _ in results]
            lines.append(f"| {item} | " + " | ".join(values) + " |")
        lines.append("")
    problems = [f"grade {grade}: {name} margin {value:.3f} ns is negative"
                for grade, _, checks in results for name, value in checks if value < 0]
    lines += [f"- {problem}" for problem in problems] or ["Every margin is positive."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"{TOOL}: {problem}", file=sys.stderr)
    worst = min(value for _, _, checks in results for _, value in checks)
    print(f"{len(results)} grades, worst margin {worst:.3f} ns, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
