#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Draw, plant and check faults in copies of the design
# ============================================================================

import argparse
import concurrent.futures
import csv
import importlib.util
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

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


# The other areas hold every line whose code, outside its string literals,
# names one of a few identifiers.
def area_naming(pattern):
    expression = re.compile(pattern)

    def area(lines):
        return {number for number, text in enumerate(lines, start=1)
                if expression.search(re.sub(r'"[^"]*"', '""', text.split("//")[0]))}
    return area


AREAS = {
    "": None,
    "reset": area_reset,
    "ledger": area_naming(r"\b(CYCLES_PER_PERIOD|JOB_SWITCH_CYCLES|ITERATION_CYCLES|iteration_cycles|GRANTS|grant|cycles)\b"),
    "mismatch": area_naming(r"\b\w*mismatch\b|\bother_code\b"),
    "code": area_naming(r"\b(rate_34|code_columns|code_shift|frame_code|CODE_R34)\b"),
    "rate_34": area_naming(r"\bcode_r34_pkg\b"),
    "decision": area_naming(r"\b(consistent\w*|cleaner\w*|decided_\w+|\w*no_evidence|mismatch_code|quality_bin|evidence)\b"),
    "overruled": area_naming(r"\b\w*overruled\w*\b"),
    "modulation": area_naming(r"\b(modulation\w*|MOD_\w+)\b"),
    "start": area_naming(r"\b(start_(a|b|difference)|waited\w*|wait_from_\w+|extra_wait|waits?)\b"),
    "target": area_naming(r"\b(\w*credit\w*|\w*target\w*|\w+_age|age_floor|ages?|\w*debt\w*)\b"),
    "profile": area_naming(r"\b(\w*profile\w*|decided_modulation)\b"),
    "defer": area_naming(r"\b\w*defer\w*\b"),
    "local": area_naming(r"\b(local_\w+|\w+_local_seq|jumped_since_data|copy_index)\b"),
    "stale": area_naming(r"\b(stale_\w+|after_data_\w+|since_data_\w+)\b"),
}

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
    ("rtl/decoder/decoder_code_store.sv", RTL_OPERATORS, "make -s decoder-unit", "rate_34"),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "ledger"),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "mismatch"),
    ("rtl/rank/branch_rank.sv", RTL_OPERATORS, "make -s rx-unit", "code"),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "decision"),
    ("rtl/sched/evidence_pkg.sv", RTL_OPERATORS, "make -s sched-test", ""),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "overruled"),
    ("rtl/demap/soft_demapper.sv", RTL_OPERATORS, "make -s rx-unit", "modulation"),
    ("rtl/demap/llr_regroup.sv", RTL_OPERATORS, "make -s rx-unit", ""),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "start"),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "target"),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "profile"),
    ("rtl/output/output_framer.sv", RTL_OPERATORS, "make -s sched-test", "defer"),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s sched-test", "defer"),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s tb-short TB_CI_LIST=tests/cases/mutant_traces.txt", "local"),
    ("rtl/sched/scheduler.sv", RTL_OPERATORS, "make -s tb-short TB_CI_LIST=tests/cases/mutant_traces.txt", "stale"),
]

FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "area", "replaces", "ci"]

# A row is live, equivalent (its fault cannot change an output) or invalid
# (its mutated tree does not build or lint). Only live rows count. Each
# equivalent or invalid row is replaced by a later row that names it in
# "replaces", and "ci" marks the rows that make mutants plants.
COUNTED = "live"
RETIRED = ("equivalent", "invalid")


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
        for field in ("area", "replaces", "ci"):
            row[field] = row.get(field) or ""
    return rows


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def target_name(path, area):
    return f"{path}:{area}" if area else path


def at_target(row, path, area):
    return row["file"] == path and row["area"] == area


# equivalent and invalid rows that no later row replaces yet
def unreplaced(rows):
    replaced = {row["replaces"] for row in rows if row["replaces"]}
    return [row for row in rows if row["status"] in RETIRED and row["id"] not in replaced]


def draw(args):
    rows = read_table(args.table) if os.path.exists(args.table) else []
    taken = {(row["file"], row["original"], row["operator"]) for row in rows}
    generator = random.Random(args.seed + len(rows))
    open_rows = unreplaced(rows)
    for path, operators, check, area in TARGETS:
        name = target_name(path, area)
        if args.target and not re.search(args.target, name):
            continue

        # one row for each retired row of the target, one for a target
        # without a live row, and one more with --extra
        wanted = [row["id"] for row in open_rows if at_target(row, path, area)]
        live = [row for row in rows if at_target(row, path, area) and row["status"] == COUNTED]
        if not live and not wanted:
            wanted.append("")
        if args.extra:
            wanted.append("")

        for replaced in wanted:
            pool = [c for c in candidates(path, operators, area) if (path, c[2], c[1]) not in taken]
            if not pool:
                raise SystemExit(f"mutants: no candidate line left in {name}")
            number, operator, original, mutated = generator.choice(pool)
            row_id = f"M{max((int(row['id'][1:]) for row in rows), default=0) + 1}"
            rows.append({"id": row_id, "file": path, "line": str(number), "operator": operator,
                         "original": original, "mutated": mutated, "check": check, "status": "live",
                         "area": area, "replaces": replaced, "ci": args.ci})
            taken.add((path, original, operator))
            note = f", replaces {replaced}" if replaced else ""
            print(f"mutants: {row_id} drawn in {name} line {number} ({operator}{note})")
    write_table(args.table, rows)
    print(f"mutants: {len(rows)} rows in {args.table}")


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, text in enumerate(lines) if text == row["original"]]
    if not matches:
        return f"line not found in {row['file']}; a rewritten line needs its row rewritten to the same fault"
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


def step(command, tree, log, limit):
    """Exit status of one shell command in the tree, or None on time-out."""
    log.write(f"$ {command}\n")
    log.flush()
    process = subprocess.Popen(command, shell=True, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                               executable="/bin/bash", start_new_session=True)
    try:
        return process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


# ----------------------------------------------------------------------------
# build and lint of a mutated tree
# ----------------------------------------------------------------------------
# The compile and lint commands of a check are taken from make's dry run, so
# that they follow the makefiles. Running the benches is left to the check.
BUILD_TOOLS = ("mkdir", "verilator", "iverilog", "g++", "ar", "yosys")
LINT = "make -s lint"
NEXTPNR = "nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only"


def build_commands(check, tree):
    words = check.split()
    if words[0] != "make":
        return []
    targets = [word for word in words[1:] if not word.startswith("-")]
    result = subprocess.run(["make", "-n", *targets], cwd=tree, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make -n {' '.join(targets)} failed: {result.stderr.strip()[-300:]}")
    commands = [line.strip() for line in result.stdout.replace("\\\n", " ").split("\n")]
    commands = [line for line in commands if line.split(" ", 1)[0] in BUILD_TOOLS]
    if not commands:
        raise RuntimeError(f"make -n {' '.join(targets)} lists no compile command")
    return commands


def lpf_statement_errors(tree, path):
    spec = importlib.util.spec_from_file_location("pinplan_copy", os.path.join(tree, "tools", "pinplan.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    with open(path) as handle:
        return module.parse_lpf(handle.read())[3]


def last_message(log):
    log.flush()
    with open(log.name, errors="replace") as handle:
        text = "\n" + handle.read()
    for line in text[text.rfind("\n$ "):].split("\n")[2:]:
        if re.match(r"\s*(%Warning|%Error|ERROR|Error|error)", line):
            return line.strip()[:160]
    return ""


def build_and_lint(row, tree, log, args, netlist):
    """None when the mutated tree builds and lints, else the reason."""
    path = os.path.join(tree, row["file"])
    if row["file"].endswith(".lpf"):
        errors = lpf_statement_errors(tree, path)
        if errors:
            return f"lint: {errors[0]}"
        if not netlist or not os.path.exists(netlist):
            return "build: no baseline netlist to pack against"
        status = step(f"{NEXTPNR} --json {netlist} --lpf {path} --log {tree}/pack.log", tree, log, args.limit)
        return None if status == 0 else f"build: nextpnr exit status {status}: {last_message(log)}"

    status = step(LINT, tree, log, args.limit)
    if status != 0:
        return f"lint: exit status {status}: {last_message(log)}"
    for command in build_commands(row["check"], tree):
        status = step(command, tree, log, args.limit)
        if status != 0:
            return f"build: {command.split(' ', 1)[0]} exit status {status}: {last_message(log)}"
    return None


# ----------------------------------------------------------------------------
# one row
# ----------------------------------------------------------------------------
FAILURE = re.compile(r"FAIL|[Ff]ailed|[Ee]rror|miss|\bNOT\b|differs|[Aa]ssert|not caught|pinplan: ")


def first_failure(log_path, marker):
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    text = text[text.rfind(marker):] if marker in text else text
    for line in text.split("\n")[1:]:
        if FAILURE.search(line) and " 0 failed" not in line and not line.startswith("ok "):
            return line.strip()[:160]
    return ""


def run_row(row, args, netlist):
    start = time.time()
    result = {"id": row["id"], "listed": row["status"], "outcome": "", "stage": "", "seconds": "", "detail": ""}
    tree = os.path.abspath(os.path.join(args.workdir, row["id"]))
    copy_tree(tree)
    problem = plant(row, tree)
    if problem:
        result.update(outcome="unplanted", stage="plant", detail=problem)
    else:
        os.makedirs(os.path.join(tree, "build"), exist_ok=True)
        log_path = os.path.join(tree, "mutant.log")
        with open(log_path, "w") as log:
            try:
                reason = build_and_lint(row, tree, log, args, netlist)
            except RuntimeError as error:
                reason = f"build: {error}"
            if reason:
                result.update(outcome="invalid", stage=reason.split(":")[0], detail=reason)
            else:
                marker = f"$ {row['check']}"
                status = step(row["check"], tree, log, args.limit)
        if not reason:
            if status is None:
                result.update(outcome="undecided", stage="check", detail=f"no result within {args.limit} s")
            elif status == 0:
                result.update(outcome="missed", stage="check", detail="the check passed")
            else:
                result.update(outcome="caught", stage="check", detail=first_failure(log_path, marker))
    result["seconds"] = str(int(time.time() - start))
    return result


# A row decides the run only when it is live. Under --all the other rows are
# run as well, and a listed equivalent row must still build and pass.
def judge(row, result):
    listed, outcome = row["status"], result["outcome"]
    if listed == COUNTED:
        return outcome == "caught"
    if listed == "equivalent":
        return outcome == "missed"
    return True


def run(args):
    rows = read_table(args.table)
    if not rows:
        raise SystemExit("mutants: empty table")
    started = time.time()
    failures = []

    # every target needs a live row, and every retired row a replacement
    for path, _, _, area in TARGETS:
        if not any(at_target(row, path, area) and row["status"] == COUNTED for row in rows):
            failures.append(f"{target_name(path, area)} has no live row; draw one with tools/mutants.py redraw")
    for row in unreplaced(rows):
        failures.append(f"{row['id']} is {row['status']} and no row replaces it; draw one with tools/mutants.py draw")

    if args.all:
        chosen = rows
    else:
        chosen = [row for row in rows if row["status"] == COUNTED and (args.live or row["ci"] == "yes")]
    if args.rows:
        chosen = [row for row in chosen if re.fullmatch(args.rows, row["id"])]

    # The unmodified tree must lint, and every check must pass on it, or a
    # fault would be counted as caught by a check that fails anyway. The
    # netlist that constraint rows are packed against is built beside them.
    baseline = os.path.abspath(os.path.join(args.workdir, "baseline"))
    copy_tree(baseline)
    os.makedirs(os.path.join(baseline, "build"), exist_ok=True)
    netlist = None
    synthesis = None
    synthesis_log = open(os.path.join(baseline, "synth.log"), "w")
    if any(row["file"].endswith(".lpf") for row in chosen):
        netlist = os.path.join(baseline, "build", "synth", "figurehead_top.json")
        synthesis = subprocess.Popen("make -s synth", shell=True, cwd=baseline, stdout=synthesis_log,
                                     stderr=subprocess.STDOUT, start_new_session=True)
    # The checks build into folders of their own, so they can run side by side.
    def baseline_check(index, check):
        with open(os.path.join(baseline, f"baseline_{index}.log"), "w") as log:
            return check, step(check, baseline, log, args.limit)

    checks = [LINT] + sorted({row["check"] for row in chosen})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for check, status in pool.map(baseline_check, range(len(checks)), checks):
            if status != 0:
                failures.append(f"baseline: '{check}' fails on the unmodified tree (exit status {status})")
            print(f"baseline: '{check}' {'passes' if status == 0 else 'FAILS'} on the unmodified tree", flush=True)
    if synthesis:
        try:
            status = synthesis.wait(timeout=args.limit)
        except subprocess.TimeoutExpired:
            os.killpg(synthesis.pid, signal.SIGKILL)
            status = None
        if status != 0 or not os.path.exists(netlist):
            failures.append(f"baseline: synthesis for the constraint rows failed (exit status {status})")
            netlist = None
        print(f"baseline: synthesis {'done' if netlist else 'FAILED'}", flush=True)
    synthesis_log.close()

    results = {}
    if not any(text.startswith("baseline") for text in failures):
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(run_row, row, args, netlist): row for row in chosen}
            for future in concurrent.futures.as_completed(futures):
                row = futures[future]
                result = future.result()
                results[row["id"]] = result
                print(f"{row['id']}: {result['outcome']} ({row['status']}, {result['seconds']} s) "
                      f"{row['file']}:{row['line']} {row['operator']}: {result['detail']}", flush=True)

    # table of outcomes in row order
    os.makedirs(args.workdir, exist_ok=True)
    with open(os.path.join(args.workdir, "results.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["id", "listed", "outcome", "stage", "seconds", "detail"])
        writer.writeheader()
        for row in chosen:
            if row["id"] in results:
                writer.writerow(results[row["id"]])
    print(f"{'row':<5} {'listed':<11} {'outcome':<10} {'s':>5}  check")
    caught = 0
    for row in chosen:
        result = results.get(row["id"])
        if result is None:
            failures.append(f"{row['id']}: not run")
            continue
        print(f"{row['id']:<5} {row['status']:<11} {result['outcome']:<10} {result['seconds']:>5}  {row['check']}")
        if row["status"] == COUNTED and result["outcome"] == "caught":
            caught += 1
        elif not judge(row, result):
            failures.append(f"{row['id']}: {result['outcome']}, listed as {row['status']}: {result['detail']}")
    for text in failures:
        print(f"mutants: {text}")
    print(f"mutants: {len(chosen)} rows run in {int(time.time() - started)} s")
    print(f"{caught} passed, {len(failures)} failed")
    return 0 if not failures else 1


# Rows that the last run found invalid are marked so, and each of them, like
# each target left without a live row, gets a new draw.
def redraw(args):
    results_path = os.path.join(args.workdir, "results.csv")
    if not os.path.exists(results_path):
        raise SystemExit(f"mutants: no {results_path}; run the rows first")
    with open(results_path, newline="") as handle:
        invalid = {result["id"] for result in csv.DictReader(handle) if result["outcome"] == "invalid"}
    rows = read_table(args.table)
    for row in rows:
        if row["id"] in invalid and row["status"] != "invalid":
            row["status"] = "invalid"
            print(f"mutants: {row['id']} marked invalid")
    write_table(args.table, rows)
    args.extra = False
    draw(args)


# ----------------------------------------------------------------------------
# netlist of a row against the unmodified tree
# ----------------------------------------------------------------------------
# Both trees are elaborated and optimized by the same Yosys script, with the
# internal names hidden, so an identical netlist shows that the fault cannot
# change any output of the module.
def netlist_text(tree, top, log, limit):
    with open(os.path.join(tree, "rtl", "files.f")) as handle:
        files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    output = os.path.join(tree, "build", f"{top}_netlist.v")
    script = (f"read_slang {' '.join(files)} --top {top}; proc; opt -full; opt_clean -purge; "
              f"rename -hide; write_verilog -noattr {output}")
    os.makedirs(os.path.dirname(output), exist_ok=True)
    status = step(f"yosys -q -p '{script}'", tree, log, limit)
    if status != 0 or not os.path.exists(output):
        return None
    with open(output) as handle:
        return handle.read()


def netlist(args):
    rows = [row for row in read_table(args.table) if re.fullmatch(args.rows or "", row["id"])]
    if not rows:
        raise SystemExit("mutants: no row matches --rows")
    baseline = os.path.abspath(os.path.join(args.workdir, "netlist_baseline"))
    copy_tree(baseline)
    with open(os.path.join(baseline, "netlist.log"), "w") as log:
        reference = netlist_text(baseline, args.top, log, args.limit)
    if reference is None:
        print(f"mutants: the unmodified tree's {args.top} netlist failed, see {baseline}/netlist.log")
        return 1
    failed = 0
    for row in rows:
        tree = os.path.abspath(os.path.join(args.workdir, f"netlist_{row['id']}"))
        copy_tree(tree)
        problem = plant(row, tree)
        text = None
        if not problem:
            with open(os.path.join(tree, "netlist.log"), "w") as log:
                text = netlist_text(tree, args.top, log, args.limit)
            if text is None:
                problem = f"synthesis failed, see {tree}/netlist.log"
        if problem:
            print(f"{row['id']}: {problem}")
            failed += 1
        elif text == reference:
            print(f"{row['id']}: {args.top} netlist identical to the unmodified tree's")
        else:
            print(f"{row['id']}: {args.top} netlist differs from the unmodified tree's")
            failed += 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["draw", "run", "redraw", "netlist"])
    parser.add_argument("--table", default="tests/mutants/table.csv")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--extra", action="store_true", help="draw one more row per target")
    parser.add_argument("--target", default=None,
                        help="draw only for targets whose file, or file:area, matches this expression")
    parser.add_argument("--workdir", default="build/mutants")
    parser.add_argument("--limit", type=int, default=900, help="seconds for each step of a row")
    parser.add_argument("--jobs", type=int, default=2, help="rows run side by side")
    parser.add_argument("--all", action="store_true", help="run equivalent and invalid rows too")
    parser.add_argument("--live", action="store_true", help="run every live row, not only those marked for CI")
    parser.add_argument("--outside-ci", action="store_true", help="draw rows that make mutants leaves out")
    parser.add_argument("--top", default=None, help="netlist: the module whose netlist is compared")
    parser.add_argument("--rows", default=None, help="run only the rows whose id matches this expression")
    args = parser.parse_args()
    args.ci = "no" if args.outside_ci else "yes"
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "redraw":
        redraw(args)
        return 0
    if args.command == "netlist":
        if not args.top:
            raise SystemExit("mutants: netlist needs --top")
        return netlist(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
