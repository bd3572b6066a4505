#!/usr/bin/env python3
# ============================================================================
# full_report.py
# Figures and excerpts of the full-size runs
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

CLOCKS = [
    ("clk_dec", r"clk_dec", 200 / 3),
    ("clk_sys", r"clk_sys$", 100.0),
    ("clk_rx_a", r"rxa_clk_p", 100.0),
    ("clk_rx_b", r"rxb_clk_p", 100.0),
]

# Estimates from the requirements, compared, never targeted
BUDGET = {"LUT4": 45900, "EBR": 110, "MULT18": 8}


def fail(message):
    print(f"full_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(run_dir):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "nextpnr.log")
    if not os.path.isfile(log_path):
        fail(f"missing {log_path}")
    if not os.path.isfile(report_path):
        fail(f"missing {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    with open(log_path) as handle:
        log = handle.read()
    if "fmax" not in report or "utilization" not in report:
        fail(f"{report_path} lacks fmax or utilization")

    fmax = {}
    for label, pattern, target in CLOCKS:
        hits = [value for name, value in report["fmax"].items() if re.search(pattern, name)]
        if len(hits) != 1:
            fail(f"{run_dir}: clock {label} found {len(hits)} times in the report")
        fmax[label] = (hits[0]["achieved"], target)

    status_path = os.path.join(run_dir, "nextpnr.status")
    status = open(status_path).read().strip() if os.path.isfile(status_path) else "missing"
    pack_path = os.path.join(run_dir, "ecppack.status")
    pack = open(pack_path).read().strip() if os.path.isfile(pack_path) else "missing"
    floorplan_path = os.path.join(run_dir, "floorplan.status")
    floorplan = open(floorplan_path).read().strip() if os.path.isfile(floorplan_path) else "missing"
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    hold = [line for line in log.splitlines() if "Hold/min time violation" in line]
    if "Max frequency for clock" not in log:
        fail(f"{run_dir}: the log has no timing summary")
    return {"fmax": fmax, "util": report["utilization"], "status": status, "pack": pack, "floorplan": floorplan,
            "errors": errors, "hold": hold, "log": log, "report": report}


def critical_excerpt(log, clock_pattern, lines=10):
    blocks = log.split("Info: Critical path report for clock ")
    for block in blocks[1:]:
        header = block.splitlines()[0]
        name = header.split("'")[1] if "'" in header else header
        if not re.search(clock_pattern, name):
            continue
        body = []
        for row in block.splitlines()[1:]:
            if re.search(r"ns logic, .* ns routing", row):
                body.append(row)
                break
            if re.search(r"Info:\s+(clk-to-q|logic|routing|setup)", row):
                body.append(row if len(row) <= 120 else row[:117] + "...")
        start = [row for row in block.splitlines()[1:4] if "clk-to-q" in row or "Source" in row]
        return [f"clock {name}"] + start[:1] + body[-lines:]
    return [f"no critical path report for {clock_pattern}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", help="commit of the netlist, else the synthesis stage's record")
    args = parser.parse_args()

    runs = {}
    for entry in sorted(os.listdir(args.runs)):
        match = re.fullmatch(r"s(\d)_seed(\d+)", entry)
        if match and os.path.isfile(os.path.join(args.runs, entry, "nextpnr.log")):
            runs[(int(match.group(1)), int(match.group(2)))] = read_run(os.path.join(args.runs, entry))
    committed = (8, int(args.seed))
    if committed not in runs:
        fail(f"no run of grade 8 with the committed seed {args.seed}")

    os.makedirs(args.out, exist_ok=True)
    commit = args.commit
    if not commit:
        record = os.path.join(args.synth, "commit.txt")
        if not os.path.isfile(record):
            fail(f"missing {record}, the commit of the netlist")
        commit = open(record).read().strip()

    table = ["| Grade | Seed | " + " | ".join(f"{c[0]} (MHz)" for c in CLOCKS) + " | hold | nextpnr | floorplan | ecppack |",
             "|---|---|" + "---|" * len(CLOCKS) + "---|---|---|---|"]
    for (speed, seed), run in sorted(runs.items(), key=lambda item: (-item[0][0], item[0][1])):
        cells = []
        for label, _, target in CLOCKS:
            achieved, _ = run["fmax"][label]
            mark = "met" if achieved >= target else "MISSED"
            cells.append(f"{achieved:.1f} {mark}")
        routed = "pass" if run["status"] == "0" else f"fail ({run['status']})"
        packed = "pass" if run["pack"] == "0" else f"fail ({run['pack']})"
        regions = "pass" if run["floorplan"] == "0" else f"fail ({run['floorplan']})"
        hold = "no violation" if not run["hold"] else f"{len(run['hold'])} violation lines"
        table.append(f"| {speed} | {seed} | " + " | ".join(cells) + f" | {hold} | {routed} | {regions} | {packed} |")

    # Release bar: on each grade the committed seed and at least one other
    # seed meet every clock, route, pack and report no hold violation, and
    # every seed of both grades is reported. The floorplan check is listed
    # apart, because a stray cell does not make a run fail timing.
    def clean(run):
        return (all(achieved >= target for achieved, target in run["fmax"].values())
                and run["status"] == "0" and run["pack"] == "0" and not run["hold"])

    bar = []
    bar_met = True
    for speed in (8, 7):
        seeds = sorted(seed for grade, seed in runs if grade == speed)
        missing = [seed for seed in (1, 2, 3, 4) if seed not in seeds]
        met = [seed for seed in seeds if clean(runs[(speed, seed)])]
        committed_met = int(args.seed) in met
        others = [seed for seed in met if seed != int(args.seed)]
        ok = committed_met and bool(others) and not missing
        bar_met = bar_met and ok
        bar.append(f"- Grade {speed}: clean on seeds {', '.join(map(str, met)) or 'none'}"
                   f"{'; seeds ' + ', '.join(map(str, missing)) + ' not reported' if missing else ''}; "
                   f"release bar {'met' if ok else 'NOT MET'}"
                   f"{'' if committed_met else ' (the committed seed ' + args.seed + ' is not clean)'}.")
    floor = [f"{speed}/{seed}" for (speed, seed), run in sorted(runs.items()) if run["floorplan"] != "0"]

    util = runs[committed]["util"]

    def used(name):
        if name not in util:
            fail(f"utilization lacks {name}")
        return util[name]["used"], util[name]["available"]

    comb, comb_all = used("TRELLIS_COMB")
    ff, ff_all = used("TRELLIS_FF")
    ebr, ebr_all = used("DP16KD")
    mult, mult_all = used("MULT18X18D")
    ramw, _ = used("TRELLIS_RAMW")
    util_table = [
        "| Resource | Used | Device | Requirements' estimate |",
        "|---|---|---|---|",
        f"| LUT4 and carry logic (TRELLIS_COMB) | {comb:,} | {comb_all:,} | {BUDGET['LUT4']:,} |",
        f"| LUT RAM write ports (TRELLIS_RAMW) | {ramw:,} | | |",
        f"| Flip-flops | {ff:,} | {ff_all:,} | |",
        f"| EBR | {ebr} | {ebr_all} | {BUDGET['EBR']} |",
        f"| MULT18X18D | {mult} | {mult_all} | {BUDGET['MULT18']} |",
    ]

    excerpt = []
    for label, pattern, _ in CLOCKS:
        excerpt.append(f"--- {label}, grade 8, seed {args.seed}")
        excerpt.extend(critical_excerpt(runs[committed]["log"], pattern))
    if (7, int(args.seed)) in runs:
        for label, pattern, _ in CLOCKS:
            excerpt.append(f"--- {label}, grade 7, seed {args.seed}")
            excerpt.extend(critical_excerpt(runs[(7, int(args.seed))]["log"], pattern))

    with open(os.path.join(args.out, "figures.md"), "w") as handle:
        handle.write("<!-- Generated by flow/full_report.py from the nextpnr reports -->\n\n")
        handle.write(f"# Full-size run figures, commit {commit}\n\n")
        handle.write("Achieved frequency of every clock on each run.\n\n")
        handle.write("\n".join(table) + "\n\n")
        handle.write("Release bar: on each grade the committed seed and at least one other meet\n"
                     "every clock, route, pack and report no hold violation, with all four seeds\n"
                     "reported.\n\n")
        handle.write("\n".join(bar) + "\n")
        handle.write(f"- Floorplan check failed on grade/seed: {', '.join(floor) if floor else 'none'}.\n\n")
        handle.write(f"Utilization on grade 8, seed {args.seed}.\n\n")
        handle.write("\n".join(util_table) + "\n\n")
        handle.write("Hold is nextpnr's own check. On this device it takes the skew of the global\n"
                     "clock nets as zero, so a hold miss caused by clock skew would not be seen.\n")
    with open(os.path.join(args.out, "critical_paths.txt"), "w") as handle:
        handle.write("Generated by flow/full_report.py from the nextpnr logs\n\n")
        handle.write("\n".join(excerpt) + "\n")

    placed = os.path.join(args.runs, f"s8_seed{args.seed}", "placed.json")
    if not os.path.isfile(placed):
        fail(f"missing {placed}")
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "placement_png.py"),
                    placed, os.path.join(args.out, "placement.png")], check=True)
    print("\n".join(table))
    print("\n".join(bar))
    if not bar_met:
        fail("release bar not met")


if __name__ == "__main__":
    main()
