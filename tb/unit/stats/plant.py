#!/usr/bin/env python3
# ============================================================================
# plant.py
# Planted statistics bench faults, each caught by its check
# ============================================================================

import argparse
import subprocess
import sys

# plant, case, text of the failure that must appear
PLANTS = [
    ("total",     "stats_bypass_back_to_back",   "differ from the events sent"),
    ("count",     "stats_bypass_back_to_back",   "differ from the events sent"),
    ("rmw",       "stats_take_behind_increment", "differ from the events sent"),
    ("event",     "codeword_histograms",         "differ from the events sent"),
    ("pulses",    "codeword_histograms",         "capture_dropped_busy pulsed"),
    ("addend",    "bin_flush_threshold",         "expected histogram 0 bin 5 amount"),
    ("read",      "total_saturation",            "STATS_STATUS"),
    ("irq",       "total_saturation",            "irq_saturated"),
    ("drain",     "drain",                       "DRAIN_BUSY clear in the first read"),
    ("lost",      "event_fifo_full",             "event_lost"),
    ("stable",    "stats_flush_credit",          "RMW request changed before it was accepted"),
    ("take_wait", "stats_take_latency",          "after the last pop before it"),
    ("outstanding", "soak",                      "second RMW accepted before the first one's done"),
    ("code_select", "stats_code_select",         "differ from the events sent"),
]


def run(binary, case, plant=None):
    command = [binary, "+case=" + case, "+seed=1"]
    if plant:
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
    for plant, case, text in PLANTS:
        if case not in baseline:
            baseline[case] = run(arguments.binary, case)
        base_status, base_log = baseline[case]
        status, log = run(arguments.binary, case, plant)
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
    print(f"stats-unit-plant: {len(PLANTS) - missed} of {len(PLANTS)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
