#!/usr/bin/env python3
# ============================================================================
# fer_table.py
# Collects FER chunk summaries into an RST table
# ============================================================================

import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = [
    ("branch_a", "A alone"),
    ("ranked", "Better-ranked"),
    ("summed", "Summed LLRs"),
    ("policy", "Retry policy"),
]
CODE_NAMES = {0: "5/6", 1: "3/4"}
TARGET = 0.01


def wilson(errors, total, z=1.96):
    p = errors / total
    centre = (p + z * z / (2 * total)) / (1 + z * z / total)
    half = z * math.sqrt(p * (1 - p) / total + z * z / (4 * total * total)) / (1 + z * z / total)
    return max(0.0, centre - half), min(1.0, centre + half)


def cell(errors, total):
    if errors == 0:
        return f"< {3.0 / total:.1e}"
    return f"{errors / total:.2e}"


def crossing(points):
    # SNR of 1 % FER, interpolated in the log of the FER between sweep points
    for (snr0, fer0), (snr1, fer1) in zip(points, points[1:]):
        if fer0 >= TARGET > fer1 and fer1 > 0:
            step = (math.log(fer0) - math.log(TARGET)) / (math.log(fer0) - math.log(fer1))
            return snr0 + step * (snr1 - snr0)
    return None


STREAMS = {
    "wrong_a": "A's identifier wrong",
    "wrong_b": "B's identifier wrong",
    "mixed": "Mixed codes",
}
KEYS = ("codewords", "branch_a", "ranked", "summed", "policy", "undetected")


def read_totals(folder):
    # every job must have left exactly one summary line
    jobs = (folder / "jobs.txt").read_text().split("\n")
    jobs = [line.split() for line in jobs if line.strip()]
    if not jobs:
        raise ValueError(f"no jobs listed in {folder / 'jobs.txt'}")
    totals = defaultdict(lambda: defaultdict(int))
    streams = defaultdict(lambda: defaultdict(int))
    matched_seeds = {}
    stream_seeds = set()
    for job in jobs:
        if len(job) == 3:
            code, snr, seed = job
            stream = None
            path = folder / f"fer_{code}_{snr}_{seed}.sum"
        elif len(job) == 4 and job[3] in STREAMS:
            code, snr, seed, stream = job
            path = folder / f"fer_{stream}_{code}_{snr}_{seed}.sum"
        else:
            raise ValueError(f"unparsed job line {' '.join(job)}")
        if not path.exists():
            raise ValueError(f"missing summary {path}")
        fields = path.read_text().split()
        if len(fields) != 14 or fields[0] != "fer":
            raise ValueError(f"unparsed summary {path}")
        values = dict(zip(fields[2::2], (int(v) for v in fields[3::2])))
        if set(values) != set(KEYS):
            raise ValueError(f"unparsed summary {path}")
        if stream is None:
            matched_seeds[(int(code), int(snr), int(seed))] = values
            target = totals[(int(code), int(snr))]
        else:
            stream_seeds.add((int(snr), int(seed)))
            target = streams[(stream, int(code), int(snr))]
        for key in KEYS:
            target[key] += values[key]

    # the matched streams on the seeds of the other streams, for paired losses
    paired = defaultdict(lambda: defaultdict(int))
    for (code, snr, seed), values in matched_seeds.items():
        if (snr, seed) in stream_seeds:
            for key in KEYS:
                paired[(code, snr)][key] += values[key]
    for snr, seed in stream_seeds:
        for code in {c for c, _, _ in matched_seeds}:
            if (code, snr, seed) not in matched_seeds:
                raise ValueError(f"no matched rate {CODE_NAMES.get(code, code)} chunk for seed {seed} at {snr} dB")
    return totals, streams, paired


def fer(entry):
    return entry["policy"] / entry["codewords"]


def stream_lines(paired, streams, commit, mixed_run):
    # retry-policy FER of the wrong-identifier and mixed streams, and their loss at 1 %
    widths = [6, 24, 10, 11, 14, 20, 10]
    rule = "  ".join("=" * w for w in widths)
    head = ["Code", "Stream", "SNR (dB)", "Codewords", "Retry policy", "Matched, same seeds", "Undetected"]
    lines = [
        "",
        f"Streams with a wrong identifier or mixed codes, retry policy, sweep at {commit}:",
        "",
        rule,
        "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(),
        rule,
    ]
    codes = sorted({c for c, _ in paired})
    for stream, code, snr in sorted(streams, key=lambda k: (list(STREAMS).index(k[0]), k[1], k[2])):
        t = streams[(stream, code, snr)]
        if stream == "mixed":
            code_name, title = "mixed", f"Code change every {mixed_run}"
            reference = f"{sum(fer(paired[(c, snr)]) for c in codes) / len(codes):.2e}"
        else:
            code_name, title = CODE_NAMES.get(code, str(code)), STREAMS[stream]
            reference = cell(paired[(code, snr)]["policy"], paired[(code, snr)]["codewords"])
        row = [code_name, title, str(snr), f"{t['codewords']:,}", cell(t["policy"], t["codewords"]), reference,
               str(t["undetected"])]
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)

    summary = []
    matched = {}
    for code in codes:
        matched[code] = crossing([(snr, fer(paired[(c, snr)])) for c, snr in sorted(paired) if c == code])
        where = f"{matched[code]:.2f} dB" if matched[code] is not None else "not reached in the sweep"
        summary.append(f"rate {CODE_NAMES.get(code, code)}, matched retry policy on the same seeds: 1 % FER at {where}")
    for stream in STREAMS:
        for code in sorted({c for s, c, _ in streams if s == stream}):
            points = [(snr, fer(streams[(s, c, snr)])) for s, c, snr in sorted(streams) if s == stream and c == code]
            snr = crossing(points)
            name = "mixed codes" if stream == "mixed" else f"rate {CODE_NAMES.get(code, code)}, {STREAMS[stream]}"
            if snr is None:
                top = max(p[0] for p in points)
                summary.append(f"{name}: 1 % FER not reached in the sweep (above {top} dB)")
            elif stream == "mixed":
                summary.append(f"{name}: 1 % FER at {snr:.2f} dB")
            elif matched.get(code) is None:
                summary.append(f"{name}: 1 % FER at {snr:.2f} dB, matched curve not reached")
            else:
                loss = round(snr - matched[code], 2) + 0.0
                summary.append(f"{name}: 1 % FER at {snr:.2f} dB, loss {loss:.2f} dB "
                               "against the matched retry policy on the same seeds")
    return lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summaries", type=Path, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--mixed-run", type=int, default=3, help="codewords between code changes of the mixed stream")
    args = parser.parse_args()

    try:
        totals, streams, paired = read_totals(args.summaries)
    except ValueError as error:
        print(f"fer_table.py: {error}", file=sys.stderr)
        return 1

    widths = [6, 10, 11] + [20] * len(COLUMNS) + [10]
    rule = "  ".join("=" * w for w in widths)
    head = ["Code", "SNR (dB)", "Codewords"] + [title for _, title in COLUMNS] + ["Undetected"]
    lines = [
        ".. ============================================================================",
        ".. fer_table.rst",
        f".. Generated by model/fer/fer_table.py from the sweep at {args.commit}, do not edit",
        ".. ============================================================================",
        "",
        rule,
        "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(),
        rule,
    ]
    for code, snr in sorted(totals):
        t = totals[(code, snr)]
        row = [CODE_NAMES.get(code, str(code)), str(snr), f"{t['codewords']:,}"]
        row += [cell(t[key], t["codewords"]) for key, _ in COLUMNS]
        row += [str(t["undetected"])]
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    summary = []
    if streams:
        more, summary = stream_lines(paired, streams, args.commit, args.mixed_run)
        lines += more
    lines.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print("\n".join(lines[5:]))

    # widest 95 % interval and the fewest errors behind an entry
    worst = 0.0
    fewest = None
    for key_total in totals.values():
        for key, _ in COLUMNS:
            if key_total[key]:
                low, high = wilson(key_total[key], key_total["codewords"])
                worst = max(worst, high / (key_total[key] / key_total["codewords"]))
            fewest = key_total[key] if fewest is None else min(fewest, key_total[key])
    print(f"run time {args.seconds} s, largest upper 95 % bound / estimate {worst:.2f}, "
          f"fewest errors behind an entry {fewest}")

    codes = sorted({code for code, _ in totals})
    for code in codes:
        for key, title in COLUMNS:
            points = [(snr, totals[(c, snr)][key] / totals[(c, snr)]["codewords"])
                      for c, snr in sorted(totals) if c == code]
            snr = crossing(points)
            where = f"{snr:.1f} dB" if snr is not None else "not reached in the sweep"
            print(f"rate {CODE_NAMES.get(code, code)}, {title}: 1 % FER at {where}")
    for line in summary:
        print(line)

    # the rate-3/4 curve must lie below the rate-5/6 curve at every point
    if 0 not in codes or 1 not in codes:
        print("fer_table.py: the sweep lacks one of the codes, so the curves cannot be compared", file=sys.stderr)
        return 1
    above = []
    for snr in sorted({snr for _, snr in totals}):
        if (0, snr) not in totals or (1, snr) not in totals:
            above.append(f"{snr} dB swept for one code only")
            continue
        r56, r34 = totals[(0, snr)], totals[(1, snr)]
        for key, title in COLUMNS:
            if r34[key] * r56["codewords"] >= r56[key] * r34["codewords"]:
                above.append(f"{snr} dB {title}: rate 3/4 {r34[key]} errors, rate 5/6 {r56[key]}")
    for item in above:
        print(f"fer_table.py: rate 3/4 not below rate 5/6 at {item}", file=sys.stderr)
    if above:
        return 1
    print("rate 3/4 lies below rate 5/6 at every SNR and in every column")
    return 0


if __name__ == "__main__":
    sys.exit(main())
