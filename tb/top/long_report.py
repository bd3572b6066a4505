#!/usr/bin/env python3
# ============================================================================
# long_report.py
# Rates and output timing of full-length testbench runs
# ============================================================================
"""Reads the timing.txt and observed.txt of each run folder and prints the
frame rate, the payload rate by code and by profile, each branch's
descriptor and coded bit rate, the output timing errors by rule, and the
timing of every change of modulation."""

import argparse
import os
import sys

CODEWORD_BITS = 2304
PAYLOAD_BITS = {0: 1920, 1: 1728}
PERIOD_NS = {0: 11520.0, 1: 15360.0, 2: 23040.0, 3: 46080.0}
MODULATION_NAMES = {0: "256-QAM", 1: "64-QAM", 2: "16-QAM", 3: "QPSK"}
TICK_NS = 10.0
TIME_WRAP = 1 << 24
OUTPUT_TOLERANCE_NS = 50.0


def fail(message):
    print(f"long_report.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_timing(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 10 or "/" not in fields[8]:
            fail(f"{path}: unparsed line, the profile and change columns are missing: {line.strip()}")
        modulation, code = (int(value) for value in fields[8].split("/"))
        rows.append({"seq": int(fields[0]), "first_ns": float(fields[1]), "error_ns": float(fields[3]),
                     "rt_error_ns": float(fields[4]), "rule": fields[5], "copies": fields[6],
                     "modulation": modulation, "code": code, "change": fields[9] == "change"})
    if len(rows) < 2:
        fail(f"{path}: fewer than two frames")
    return rows


def descriptor_rate(path):
    stamps = {"A": [], "B": []}
    for line in open(path):
        if line.startswith("desc "):
            fields = line.split()
            if len(fields) != 12:
                fail(f"{path}: unparsed line: {line.strip()}")
            stamps[fields[1]].append(int(fields[6]))
    rates = {}
    for branch, values in stamps.items():
        if len(values) < 2:
            fail(f"{path}: fewer than two descriptors on branch {branch}")
        span = 0
        for earlier, later in zip(values, values[1:]):
            span += (later - earlier) % TIME_WRAP
        rates[branch] = (len(values) - 1) / (span * TICK_NS * 1e-9)
    return rates, {branch: len(values) for branch, values in stamps.items()}


def data_frames_by_code(path):
    counts = {0: 0, 1: 0}
    for line in open(path):
        if line.startswith("frame "):
            fields = line.split()
            if len(fields) != 12:
                fail(f"{path}: unparsed line: {line.strip()[:80]}")
            if fields[2] == "0":
                code = int(fields[7]) & 3
                if code not in counts:
                    fail(f"{path}: data frame of code {code}")
                counts[code] += 1
    return counts


def profile_rates(timing):
    # Each data frame that follows the codeword before it counts its own
    # period, the first-bit spacing, beside its payload.
    table = {}
    for earlier, later in zip(timing, timing[1:]):
        if (later["seq"] - earlier["seq"]) % 65536 != 1:
            continue
        entry = table.setdefault((later["modulation"], later["code"]), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += PAYLOAD_BITS[later["code"]]
        entry[2] += later["first_ns"] - earlier["first_ns"]
    return table


def change_timing(timing):
    # first-bit errors of the frames at a change of modulation, by the step
    table = {}
    for earlier, later in zip(timing, timing[1:]):
        if not later["change"]:
            continue
        entry = table.setdefault((earlier["modulation"], later["modulation"]), {"pin": [], "rt": []})
        if later["rule"] == "pin":
            entry["pin"].append(later["error_ns"])
        entry["rt"].append(later["rt_error_ns"])
    return table


def span(values):
    return f"{min(values):+.1f} to {max(values):+.1f}" if values else "none"


def lost_frames(path):
    # frames that the front-end sent with a bad header, or did not send
    lost = {"A": 0, "B": 0}
    for line in open(path):
        if line.startswith("cw "):
            fields = line.split()
            for branch, record in zip("AB", fields[4:6]):
                if record in ("herr", "dead"):
                    lost[branch] += 1
    return lost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders of the testbench")
    parser.add_argument("--traces", default="build/traces", help="folder of the traces")
    args = parser.parse_args()

    print("| Trace | Frames | Frame rate (/s) | Data frames rate 5/6, 3/4 | Payload rate at the frame rate (Mb/s) | "
          "Descriptors A, B | Codeword rate A, B (/s) | "
          "Coded rate A, B (Mb/s) | Header errors or dead A, B | Rule pin: frames, error (ns) | Rule spacing: frames | "
          "Against RT (ns) |")
    print("|---|---|---|---|---|---|---|---|---|---|---|---|")
    for folder in args.runs:
        timing = read_timing(os.path.join(folder, "timing.txt"))
        rates, counts = descriptor_rate(os.path.join(folder, "observed.txt"))
        by_code = data_frames_by_code(os.path.join(folder, "observed.txt"))
        lost = lost_frames(os.path.join(args.traces, os.path.basename(folder.rstrip("/")) + ".trace"))
        span_ns = timing[-1]["first_ns"] - timing[0]["first_ns"]
        frames = len(timing)
        # periods from the sequence numbers, so that an empty frame in the
        # span counts as a period
        periods = (timing[-1]["seq"] - timing[0]["seq"]) % 65536
        frame_rate = periods / (span_ns * 1e-9)
        pin = [row["error_ns"] for row in timing if row["rule"] == "pin"]
        spacing = [row for row in timing if row["rule"] == "spacing"]
        rt = [row["rt_error_ns"] for row in timing]
        # payload rate: the frame rate times the mean payload of a data frame
        data = sum(by_code.values())
        if data == 0:
            fail(f"{folder}: no data frame observed")
        mean_payload = sum(PAYLOAD_BITS[code] * count for code, count in by_code.items()) / data
        print(f"| {os.path.basename(folder.rstrip('/'))} | {frames} | {frame_rate:,.0f} | "
              f"{by_code[0]}, {by_code[1]} | {frame_rate * mean_payload / 1e6:.1f} | "
              f"{counts['A']}, {counts['B']} | {rates['A']:,.0f}, {rates['B']:,.0f} | "
              f"{rates['A'] * CODEWORD_BITS / 1e6:.1f}, {rates['B'] * CODEWORD_BITS / 1e6:.1f} | "
              f"{lost['A']}, {lost['B']} | "
              f"{len(pin)}, " + (f"{min(pin):+.1f} to {max(pin):+.1f}" if pin else "none") + f" | {len(spacing)} | "
              f"{min(rt):+.3f} to {max(rt):+.3f} |")

    print()
    print("| Trace | Profile | Frames after their predecessor | Payload rate (Mb/s) | Nominal (Mb/s) |")
    print("|---|---|---|---|---|")
    for folder in args.runs:
        timing = read_timing(os.path.join(folder, "timing.txt"))
        for (modulation, code), (frames, bits, elapsed) in sorted(profile_rates(timing).items()):
            nominal = PAYLOAD_BITS[code] / PERIOD_NS[modulation] * 1e3
            print(f"| {os.path.basename(folder.rstrip('/'))} | {MODULATION_NAMES[modulation]} rate "
                  f"{'5/6' if code == 0 else '3/4'} | {frames} | {bits / elapsed * 1e3:.2f} | {nominal:.2f} |")

    # A change frame more than 50 ns from its reference time fails the report.
    late = 0
    print()
    print("| Trace | Change of modulation | Frames | Rule pin: error (ns) | Against RT (ns) |")
    print("|---|---|---|---|---|")
    for folder in args.runs:
        timing = read_timing(os.path.join(folder, "timing.txt"))
        for (before, after), entry in sorted(change_timing(timing).items()):
            late += sum(abs(value) > OUTPUT_TOLERANCE_NS for value in entry["rt"])
            late += sum(abs(value) > OUTPUT_TOLERANCE_NS for value in entry["pin"])
            print(f"| {os.path.basename(folder.rstrip('/'))} | {MODULATION_NAMES[before]} to "
                  f"{MODULATION_NAMES[after]} | {len(entry['rt'])} | {len(entry['pin'])}, {span(entry['pin'])} | "
                  f"{span(entry['rt'])} |")
    if late:
        fail(f"{late} frames at a change of modulation more than {OUTPUT_TOLERANCE_NS:.0f} ns off")


if __name__ == "__main__":
    main()
