#!/usr/bin/env python3
# ============================================================================
# plant.py
# Planted host bench and driver faults, each caught by its check
# ============================================================================

import argparse
import subprocess
import sys

# plant, case, text of the failure that must appear, bench arguments
PLANTS = [
    ("contention",    "identity",       "contention", []),
    ("drive_outside", "identity",       "outside the read data phase", []),
    ("undriven",      "identity",       "not driven by the target", []),
    ("hold",          "identity",       "after the sampling edge", []),
    ("slow_board",    "identity",       "after SCLK fell at the host's pins", ["+board_delay_ns=16"]),
    ("read_flip",     "identity",       "ID reads", []),
    ("bus_drop",      "burst",          "register writes for a burst", []),
    ("reset_stretch", "reset_requests", "held", []),
    ("irq",           "irq_mask",       "irq_n", []),
    ("hram_data",     "hram_helpers",   "hram_read gave", []),
]


def run(binary, case, plant=None, extra=()):
    command = [binary, "+case=" + case, "+seed=1"] + list(extra)
    if plant and plant != "slow_board":
        command.append("+plant=" + plant)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    arguments = parser.parse_args()

    baseline = {}
    missed = 0
    print(f"{'plant':<11} {'case':<28} result")
    for plant, case, text, extra in PLANTS:
        if case not in baseline:
            baseline[case] = run(arguments.binary, case)
        base_status, base_log = baseline[case]
        status, log = run(arguments.binary, case, plant, extra)
        failed = status != 0 and any(line.startswith("FAIL " + case) for line in log.splitlines())
        if not failed or text not in log:
            result = "not caught"
            missed += 1
        elif base_status != 0 and text in base_log:
            result = "inconclusive, the case fails the same way without the plant"
            missed += 1
        elif base_status != 0:
            result = "caught (the case also fails without the plant, for another reason)"
        else:
            result = "caught"
        print(f"{plant:<11} {case:<28} {result}")
    print(f"host-unit-plant: {len(PLANTS) - missed} of {len(PLANTS)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
