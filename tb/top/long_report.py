#!/usr/bin/env python3
# ============================================================================
# long_report.py
# Rates and output timing of full-length testbench runs
# ============================================================================
"""Reads the timing.txt and observed.txt of each run folder and prints the
frame rate, each branch's descriptor and coded bit rate, and the output timing
errors by rule."""

import argparse
import os
import sys

CODEWORD_BITS = 2304
TICK_NS = 10.0
TIME_WRAP = 1 << 24


def fail(message):
    print(f"long_report.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_timing(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 7:
            fail(f"{path}: unparsed line: {line.strip()}")
        rows.append({"seq": int(fields[0]), "first_ns": float(fields[1]), "error_ns": float(fields[3]),
                     "rt_error_ns": float(fields[4]), "rule": fields[5], "copies": fields[6]})
    if len(rows) < 2:
        fail(f"{path}: fewer than two frames")
    return rows


def descriptor_rate(path):
    stamps = {"A": [], "B": []}
    for line in open(path):
        if line.startswith("desc "):
            fields = line.split()
            stamps[fields[1]].append(int(fields[5]))
    rates = {}
    for branch, values in stamps.items():
        if len(values) < 2:
            fail(f"{path}: fewer than two descriptors on branch {branch}")
        span = 0
        for earlier, later in zip(values, values[1:]):
            span += (later - earlier) % TIME_WRAP
        rates[branch] = (len(values) - 1) / (span * TICK_NS * 1e-9)
    return rates, {branch: len(values) for branch, values in stamps.items()}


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

    print("| Trace | Frames | Frame rate (/s) | Descriptors A, B | Codeword rate A, B (/s) | "
          "Coded rate A, B (Mb/s) | Header errors or dead A, B | Rule pin: frames, error (ns) | Rule spacing: frames | "
          "Against RT (ns) |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for folder in args.runs:
        timing = read_timing(os.path.join(folder, "timing.txt"))
        rates, counts = descriptor_rate(os.path.join(folder, "observed.txt"))
        lost = lost_frames(os.path.join(args.traces, os.path.basename(folder.rstrip("/")) + ".trace"))
        span_ns = timing[-1]["first_ns"] - timing[0]["first_ns"]
        frames = len(timing)
        frame_rate = (frames - 1) / (span_ns * 1e-9)
        pin = [row["error_ns"] for row in timing if row["rule"] == "pin"]
        spacing = [row for row in timing if row["rule"] == "spacing"]
        rt = [row["rt_error_ns"] for row in timing]
        print(f"| {os.path.basename(folder.rstrip('/'))} | {frames} | {frame_rate:,.0f} | "
              f"{counts['A']}, {counts['B']} | {rates['A']:,.0f}, {rates['B']:,.0f} | "
              f"{rates['A'] * CODEWORD_BITS / 1e6:.1f}, {rates['B'] * CODEWORD_BITS / 1e6:.1f} | "
              f"{lost['A']}, {lost['B']} | "
              f"{len(pin)}, {min(pin):+.1f} to {max(pin):+.1f} | {len(spacing)} | "
              f"{min(rt):+.3f} to {max(rt):+.3f} |")


if __name__ == "__main__":
    main()
