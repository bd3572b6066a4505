#!/usr/bin/env python3
# ============================================================================
# long_report.py
# Rates and output timing of full-length testbench runs
# ============================================================================
"""Reads the timing.txt and observed.txt of each run folder and prints the
frame rate, the payload rate by code, each branch's descriptor and coded bit
rate, and the output timing errors by rule."""

import argparse
import os
import sys

CODEWORD_BITS = 2304
PAYLOAD_BITS = {0: 1920, 1: 1728}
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
                code = int(fields[7])
                if code not in counts:
                    fail(f"{path}: data frame of code {code}")
                counts[code] += 1
    return counts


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


if __name__ == "__main__":
    main()
