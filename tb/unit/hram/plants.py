#!/usr/bin/env python3
# ============================================================================
# plants.py
# Runs each unit test with its planted fault
# ============================================================================

"""A test's plant is caught when a check that passed in the clean run fails
in the planted run. A plant that only fails checks that already fail in the
clean run shows nothing, so it counts as missed."""

import argparse
import subprocess
import sys
from pathlib import Path


def run(binary, arguments, results, limit):
    command = [binary, "--results", str(results)] + arguments
    try:
        subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=limit, check=False)
    except subprocess.TimeoutExpired:
        return None
    if not results.exists():
        return None
    checks = {}
    for line in results.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{results}: unparsed line {line!r}")
        checks[(fields[1], fields[2])] = fields[0]
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--limit", type=int, default=600)
    options = parser.parse_args()

    workdir = Path(options.workdir)
    workdir.mkdir(parents=True, exist_ok=True)
    listed = subprocess.run([options.binary, "--list"], capture_output=True, text=True, check=True)
    tests = listed.stdout.split()
    if not tests:
        print("plants: the bench lists no test")
        return 1

    clean = run(options.binary, [], workdir / "clean.tsv", options.limit)
    if clean is None:
        print("plants: the clean run did not finish")
        return 1

    missed = []
    for test in tests:
        planted = run(options.binary, ["--test", test, "--plant", test], workdir / f"plant-{test}.tsv", options.limit)
        if planted is None:
            print(f"MISSED {test}: the planted run did not finish")
            missed.append(test)
            continue
        caught = [check for (name, check), status in planted.items()
                  if name == test and status == "FAIL" and clean.get((name, check)) == "ok"]
        if caught:
            print(f"caught {test}: {caught[0]}")
        else:
            failing = [check for (name, check), status in planted.items() if status == "FAIL"]
            print(f"MISSED {test}: failing only where the clean run fails ({', '.join(failing) or 'none'})")
            missed.append(test)
    print(f"plants: {len(tests) - len(missed)} of {len(tests)} caught" + (f", missed: {' '.join(missed)}" if missed else ""))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
