#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py
# Out-of-context results table from the nextpnr reports
# ============================================================================

import argparse
import json
import pathlib
import shutil
import sys

# ----------------------------------------------------------------------------
# Units, their netlists and clock names
# ----------------------------------------------------------------------------
# A pad netlist is placed on the image's balls with the image's PLL, so it is
# run at the targets only.
UNITS = {
    "decoder": [("nowidelut", False)],
    "rx": [("rx_branch", False), ("rx_read_path", False)],
    "sched": [("scheduler", False), ("output", False)],
    "capture": [("capture", False)],
    "host": [("host_ooc", False), ("host_pads", True)],
    "hram": [("hyperram_controller", False), ("hram_pads", True)],
    "stats": [("statistics", False)],
}

# The decoder's own clock port is called clk, and rx_branch holds one branch.
DOMAIN = {
    "clk": "dec", "clk_dec": "dec", "dec_clk": "dec",
    "clk_sys": "sys", "clk_sys90": "sys",
    "clk_rx_a": "rx", "clk_rx_b": "rx", "rx_clk": "rx", "rx_a_clk": "rx", "rx_b_clk": "rx",
}
TARGET = {"rx": 100.0, "dec": 66.67, "sys": 100.0}
AIM = {"rx": 133.0, "dec": 88.9, "sys": 133.0}
GRADES = ("8", "7")

# The decoder's reports carry the name of its synthesis option.
SHOWN = {"nowidelut": "ldpc_decoder"}
# Figures of the unit scripts copied with the reports
EXTRAS = ("figures*.txt", "crossings.md")

TABLE_START = "<!-- ooc_summary.py table start -->"
TABLE_END = "<!-- ooc_summary.py table end -->"


def clock_domain(name):
    bare = name.replace("$glbnet$", "")
    return bare, DOMAIN.get(bare)


def read_report(path, errors):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        errors.append(f"{path}: no report ({error})")
        return None
    if not report.get("fmax"):
        errors.append(f"{path}: no timing in the report")
        return None
    return report


def figures(report, path, point, errors):
    """Achieved and constrained MHz per clock, with the constraint checked."""
    result = {}
    for name, figure in report["fmax"].items():
        clock, domain = clock_domain(name)
        if domain is None:
            errors.append(f"{path}: clock {name} has no domain")
            continue
        wanted = (TARGET if point == "target" else AIM)[domain]
        if abs(figure["constraint"] - wanted) > 0.05:
            errors.append(f"{path}: {clock} constrained at {figure['constraint']:.2f} MHz, "
                          f"not the {point} of {wanted:g} MHz")
        result[clock] = (figure["achieved"], figure["constraint"], domain)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder of the ooc stages")
    parser.add_argument("--seeds", default="1")
    parser.add_argument("--units", default=" ".join(UNITS), help="units to collect, all by default")
    parser.add_argument("--out", required=True, help="record to write the table into")
    parser.add_argument("--copy", action="store_true", help="copy the reports beside the record")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    out = pathlib.Path(args.out)
    seeds = args.seeds.split()
    units = args.units.split()
    errors = [f"unknown unit {unit}" for unit in units if unit not in UNITS]
    rows = []
    copies = []

    # ------------------------------------------------------------------------
    # Collect every run
    # ------------------------------------------------------------------------
    for unit, netlists in UNITS.items():
        if unit not in units:
            continue
        for netlist, pads in netlists:
            for grade in GRADES:
                runs = {}
                for point in ("target",) if pads else ("target", "aim"):
                    for seed in seeds:
                        if pads and seed != "1":
                            continue
                        path = build / unit / f"grade{grade}_{point}" / f"{netlist}.grade{grade}.seed{seed}.report.json"
                        report = read_report(path, errors)
                        if report is None:
                            continue
                        copies.append((path, out.parent / unit / f"grade{grade}_{point}" / path.name))
                        for pattern in EXTRAS:
                            for extra in path.parent.glob(pattern):
                                copies.append((extra, out.parent / unit / f"grade{grade}_{point}" / extra.name))
                        for clock, figure in figures(report, path, point, errors).items():
                            runs.setdefault(clock, {}).setdefault(point, []).append(figure)
                if not runs:
                    rows.append((unit, SHOWN.get(netlist, netlist), "none", grade, "", "", "no report", "no report", "not run"))
                for clock in sorted(runs):
                    at_target = runs[clock].get("target", [])
                    at_aim = runs[clock].get("aim", [])
                    domain = (at_target or at_aim)[0][2]
                    if not at_target:
                        errors.append(f"{unit} {netlist} grade {grade}: {clock} has no run at the target")
                    target_met = bool(at_target) and all(a >= c for a, c, _ in at_target)
                    aim_met = bool(at_aim) and all(a >= c for a, c, _ in at_aim)
                    if at_target and not target_met:
                        errors.append(f"{unit} {netlist} grade {grade}: {clock} misses its target")
                    if not at_target:
                        result = "not run"
                    elif not target_met:
                        result = "target missed"
                    elif pads:
                        result = "target met"
                    elif not at_aim:
                        result = "target met, aim not run"
                    else:
                        result = "target met, aim " + ("met" if aim_met else "missed")
                    achieved = lambda runs: ", ".join(f"{a:.1f}" for a, _, _ in runs) or "not run"
                    rows.append((unit, SHOWN.get(netlist, netlist), clock, grade, f"{TARGET[domain]:g}",
                                 "none" if pads else f"{AIM[domain]:g}",
                                 achieved(at_target), "on the pads" if pads else achieved(at_aim), result))

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    header = ("Unit", "Netlist", "Clock", "Grade", "Target (MHz)", "Aim (MHz)",
              "Achieved at the target (MHz)", "Achieved at the aim (MHz)", "Result")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = lambda cells: "| " + " | ".join(str(c).ljust(w) for c, w in zip(cells, widths)) + " |"
    table = [line(header), "|" + "|".join("-" * (w + 2) for w in widths) + "|"]
    table += [line(row) for row in rows]
    missed = sum(1 for row in rows if row[-1].endswith("aim missed"))
    seed_text = ("seed " if len(seeds) == 1 else "seeds ") + ", ".join(seeds)
    table += ["", f"Generated by flow/ooc/ooc_summary.py from the nextpnr-ecp5 reports, {seed_text}: "
              f"{len(rows)} rows, {missed} aims missed, {len(errors)} errors."]
    if errors:
        table += ["", "Errors:", ""] + [f"- {error}" for error in errors]

    # ------------------------------------------------------------------------
    # Record: the table replaces the one between the markers
    # ------------------------------------------------------------------------
    text = out.read_text() if out.exists() else ""
    if TABLE_START in text and TABLE_END in text:
        head, rest = text.split(TABLE_START, 1)
        tail = rest.split(TABLE_END, 1)[1]
    else:
        head, tail = text + "\n" if text else "", "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(head + TABLE_START + "\n\n" + "\n".join(table) + "\n\n" + TABLE_END + tail)

    if args.copy:
        for source, destination in copies:
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, destination)

    print("\n".join(table))
    if errors:
        sys.exit(f"ooc_summary.py: {len(errors)} errors")


if __name__ == "__main__":
    main()
