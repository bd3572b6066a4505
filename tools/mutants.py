#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Draw, plant and check faults in copies of the design
# ============================================================================

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

# ----------------------------------------------------------------------------
# fixed operator list
# ----------------------------------------------------------------------------
def op_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_logic(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def op_constant(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match:
        return None
    value = int(match.group(1))
    return line[:match.start(1)] + str(value + 1) + line[match.end(1):]


def op_bit_literal(line):
    if "1'b0" in line:
        return line.replace("1'b0", "1'b1", 1)
    if "1'b1" in line:
        return line.replace("1'b1", "1'b0", 1)
    return None


# A nonblocking assignment's "<=" is not a comparison.
NONBLOCKING = re.compile(r"^\s*[\w.\[\]:+\-*' ]+?\s*<=")


def op_compare(line):
    code = line.split("//")[0]
    for old, new in (("<=", "<"), (">=", ">"), (" < ", " <= "), (" > ", " >= ")):
        start = 0
        if old == "<=" and NONBLOCKING.match(code):
            start = NONBLOCKING.match(code).end()
        at = code.find(old, start)
        if at >= 0:
            return line[:at] + new + line[at + len(old):]
    return None


def op_lpf_frequency(line):
    match = re.match(r'(FREQUENCY PORT\s+"\S+"\s+)(\d+)(\s+MHZ;.*)', line)
    return f"{match.group(1)}{int(match.group(2)) // 2}{match.group(3)}" if match else None


def op_lpf_site(line):
    match = re.match(r'(LOCATE COMP\s+"\S+"\s+SITE\s+")(\w+)(";.*)', line)
    if not match:
        return None
    return f"{match.group(1)}A3{match.group(3)}" if match.group(2) != "A3" else None


def op_lpf_standard(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


RTL_OPERATORS = {"equality": op_equality, "logic": op_logic, "constant": op_constant,
                 "bit_literal": op_bit_literal, "compare": op_compare}
LPF_OPERATORS = {"lpf_frequency": op_lpf_frequency, "lpf_site": op_lpf_site,
                 "lpf_standard": op_lpf_standard}

# ----------------------------------------------------------------------------
# areas within a file
# ----------------------------------------------------------------------------
# The reset area holds every line that names the reset and every statement
# of an "if (reset)" branch, down to its "end" or "else".
def area_reset(lines):
    chosen = set()
    depth = None
    for number, text in enumerate(lines, start=1):
        code = text.split("//")[0]
        if depth is not None:
            chosen.add(number)
            depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
            if depth <= 0 or (depth == 1 and re.match(r"^\s*end\s+else\b", code)):
                depth = None
        if re.search(r"\breset\b", code):
            chosen.add(number)
            if re.search(r"\bif\s*\(\s*reset\s*\)", code):
                depth = 1 if re.search(r"\bbegin\b", code) else 0
                if depth == 0:
                    chosen.add(number + 1)
                    depth = None
    return chosen


AREAS = {"": None, "reset": area_reset}

# Each target names the check that must catch a fault planted in it, and
# optionally the area of the file that its lines are drawn from.
TARGETS = [
    ("rtl/decoder/decoder_check_unit.sv", RTL_OPERATORS, "make -s decoder-unit", ""),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", ""),
    ("constraints/figurehead.lpf", LPF_OPERATORS, "python3 tools/pinplan.py check", ""),
    ("rtl/host/host_registers.sv", RTL_OPERATORS, "make -s host-unit", ""),
    ("rtl/stats/stats_llr_histogram.sv", RTL_OPERATORS, "make -s stats-unit", ""),
    ("rtl/hyperram/hyperram_controller.sv", RTL_OPERATORS, "make -s hram-unit", ""),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "reset"),
    ("rtl/link/link_trainer.sv", RTL_OPERATORS, "make -s rx-unit", ""),
    ("rtl/hyperram/capture_writer.sv", RTL_OPERATORS, "make -s hram-unit", ""),
    ("rtl/capture/capture_stage.sv", RTL_OPERATORS, "make -s capture-unit", ""),
]

FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "area"]


def code_part(line):
    return line.split("//")[0].split("#")[0] if line.strip() else ""


def candidates(path, operators, area=""):
    with open(path) as handle:
        lines = handle.read().split("\n")
    chosen = AREAS[area](lines) if AREAS[area] else None
    found = []
    for number, text in enumerate(lines, start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "/*", "*")):
            continue
        if chosen is not None and number not in chosen:
            continue
        for name, operator in operators.items():
            mutated = operator(text)
            if mutated is not None and mutated != text and code_part(mutated) != code_part(text):
                found.append((number, name, text, mutated))
    return found


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        row["area"] = row.get("area") or ""
    return rows


def draw(args):
    rows = read_table(args.table) if os.path.exists(args.table) else []
    taken = {(row["file"], row["original"], row["operator"]) for row in rows}
    generator = random.Random(args.seed + len(rows))
    next_id = len(rows) + 1
    for path, operators, check, area in TARGETS:
        name = f"{path}:{area}" if area else path
        if args.target and not re.search(args.target, name):
            continue
        live = [row for row in rows
                if row["file"] == path and row["area"] == area and row["status"] != "equivalent"]
        if live and not args.extra:
            continue
        pool = [c for c in candidates(path, operators, area) if (path, c[2], c[1]) not in taken]
        if not pool:
            raise SystemExit(f"mutants: no candidate line in {name}")
        number, operator, original, mutated = generator.choice(pool)
        rows.append({"id": f"M{next_id}", "file": path, "line": str(number), "operator": operator,
                     "original": original, "mutated": mutated, "check": check, "status": "live",
                     "area": area})
        taken.add((path, original, operator))
        next_id += 1
        print(f"mutants: M{next_id - 1} drawn in {name} line {number} ({operator})")
    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"mutants: {len(rows)} rows in {args.table}")


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, text in enumerate(lines) if text == row["original"]]
    if not matches:
        return f"line not found in {row['file']}"
    # The fault follows its line when the line has moved.
    target = min(matches, key=lambda index: abs(index + 1 - int(row["line"])))
    lines[target] = row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run(args):
    rows = read_table(args.table)
    if not rows:
        raise SystemExit("mutants: empty table")
    caught = missed = 0

    # Every check must pass on an unmodified copy first, or a fault would be
    # counted as caught by a check that fails anyway.
    baseline = os.path.abspath(os.path.join(args.workdir, "baseline"))
    copy_tree(baseline)
    for check in sorted({row["check"] for row in rows if row["status"] != "equivalent"}):
        with open(os.path.join(baseline, "baseline.log"), "a") as log:
            result = subprocess.run(check, shell=True, cwd=baseline, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.limit)
        if result.returncode != 0:
            print(f"baseline: '{check}' fails on the unmodified tree")
            print("0 passed, 1 failed")
            return 1
        print(f"baseline: '{check}' passes on the unmodified tree")

    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['id']}: listed as equivalent, not run")
            continue
        tree = os.path.abspath(os.path.join(args.workdir, row["id"]))
        copy_tree(tree)
        problem = plant(row, tree)
        if problem:
            print(f"{row['id']}: {problem}")
            missed += 1
            continue
        environment = dict(os.environ)
        os.makedirs(os.path.join(tree, "build"), exist_ok=True)
        with open(os.path.join(tree, "mutant.log"), "w") as log:
            result = subprocess.run(row["check"], shell=True, cwd=tree, stdout=log,
                                    stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.limit)
        if result.returncode != 0:
            caught += 1
            print(f"{row['id']}: caught by '{row['check']}' ({row['file']}:{row['line']} {row['operator']})")
        else:
            missed += 1
            print(f"{row['id']}: NOT CAUGHT by '{row['check']}' ({row['file']}:{row['line']} {row['operator']})")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["draw", "run"])
    parser.add_argument("--table", default="tests/mutants/table.csv")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--extra", action="store_true", help="draw one more row per target")
    parser.add_argument("--target", default=None,
                        help="draw only for targets whose file, or file:area, matches this expression")
    parser.add_argument("--workdir", default="build/mutants")
    parser.add_argument("--limit", type=int, default=900)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
