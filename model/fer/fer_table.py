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
MODULATION_NAMES = {0: "256-QAM", 1: "64-QAM", 2: "16-QAM", 3: "QPSK"}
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
    "misread_a": "A's modulation misread",
    "wrong_a": "A's identifier wrong",
    "wrong_b": "B's identifier wrong",
    "mixed": "Mixed codes",
}
KEYS = ("codewords", "branch_a", "ranked", "summed", "policy", "undetected")


def summary_path(folder, code, snr, seed, stream, modulation):
    name = f"fer_{code}_{snr}_{seed}" if stream == "matched" else f"fer_{stream}_{code}_{snr}_{seed}"
    if modulation != 0:
        name += f"_m{modulation}"
    return folder / f"{name}.sum"


def read_totals(folder):
    # every job must have left exactly one summary line; a job line is
    # code, SNR, seed and optionally the stream and the modulation
    jobs = (folder / "jobs.txt").read_text().split("\n")
    jobs = [line.split() for line in jobs if line.strip()]
    if not jobs:
        raise ValueError(f"no jobs listed in {folder / 'jobs.txt'}")
    totals = defaultdict(lambda: defaultdict(int))
    streams = defaultdict(lambda: defaultdict(int))
    matched_seeds = {}
    stream_seeds = set()
    for job in jobs:
        if len(job) not in (3, 4, 5):
            raise ValueError(f"unparsed job line {' '.join(job)}")
        stream = job[3] if len(job) > 3 else "matched"
        if stream != "matched" and stream not in STREAMS:
            raise ValueError(f"unparsed job line {' '.join(job)}")
        try:
            code, snr, seed = (int(v) for v in job[:3])
            modulation = int(job[4]) if len(job) == 5 else 0
        except ValueError:
            raise ValueError(f"unparsed job line {' '.join(job)}") from None
        if modulation not in MODULATION_NAMES:
            raise ValueError(f"unparsed job line {' '.join(job)}")
        path = summary_path(folder, code, snr, seed, stream, modulation)
        if not path.exists():
            raise ValueError(f"missing summary {path}")
        fields = path.read_text().split()
        if len(fields) != 14 or fields[0] != "fer":
            raise ValueError(f"unparsed summary {path}")
        values = dict(zip(fields[2::2], (int(v) for v in fields[3::2])))
        if set(values) != set(KEYS):
            raise ValueError(f"unparsed summary {path}")
        if stream == "matched":
            matched_seeds[(modulation, code, snr, seed)] = values
            target = totals[(modulation, code, snr)]
        else:
            stream_seeds.add((modulation, snr, seed))
            target = streams[(stream, modulation, code, snr)]
        for key in KEYS:
            target[key] += values[key]

    # the matched streams on the seeds of the other streams, for paired losses
    paired = defaultdict(lambda: defaultdict(int))
    for (modulation, code, snr, seed), values in matched_seeds.items():
        if (modulation, snr, seed) in stream_seeds:
            for key in KEYS:
                paired[(modulation, code, snr)][key] += values[key]
    codes = {c for _, c, _, _ in matched_seeds}
    for modulation, snr, seed in stream_seeds:
        for code in codes:
            if (modulation, code, snr, seed) not in matched_seeds:
                raise ValueError(f"no matched {MODULATION_NAMES[modulation]} rate {CODE_NAMES.get(code, code)} "
                                 f"chunk for seed {seed} at {snr} dB")
    return totals, streams, paired


def fer(entry):
    return entry["policy"] / entry["codewords"]


def stream_lines(paired, streams, commit, mixed_run):
    # retry-policy FER of the misread, wrong-identifier and mixed streams, and their loss at 1 %
    widths = [10, 6, 24, 10, 11, 14, 20, 10]
    rule = "  ".join("=" * w for w in widths)
    head = ["Modulation", "Code", "Stream", "SNR (dB)", "Codewords", "Retry policy", "Matched, same seeds",
            "Undetected"]
    lines = [
        "",
        f"Streams with a misread modulation, a wrong identifier or mixed codes, retry policy, sweep at {commit}:",
        "",
        rule,
        "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(),
        rule,
    ]
    codes = sorted({c for _, c, _ in paired})
    order = list(STREAMS)
    for stream, modulation, code, snr in sorted(streams, key=lambda k: (k[1], order.index(k[0]), k[2], k[3])):
        t = streams[(stream, modulation, code, snr)]
        if stream == "mixed":
            code_name, title = "mixed", f"Code change every {mixed_run}"
            reference = f"{sum(fer(paired[(modulation, c, snr)]) for c in codes) / len(codes):.2e}"
        else:
            code_name, title = CODE_NAMES.get(code, str(code)), STREAMS[stream]
            reference = cell(paired[(modulation, code, snr)]["policy"], paired[(modulation, code, snr)]["codewords"])
        row = [MODULATION_NAMES[modulation], code_name, title, str(snr), f"{t['codewords']:,}",
               cell(t["policy"], t["codewords"]), reference, str(t["undetected"])]
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)

    summary = []
    matched = {}
    for modulation, code in sorted({(m, c) for m, c, _ in paired}):
        points = [(snr, fer(paired[(m, c, snr)])) for m, c, snr in sorted(paired) if (m, c) == (modulation, code)]
        matched[(modulation, code)] = crossing(points)
        snr = matched[(modulation, code)]
        where = f"{snr:.2f} dB" if snr is not None else "not reached in the sweep"
        summary.append(f"{MODULATION_NAMES[modulation]} rate {CODE_NAMES.get(code, code)}, matched retry policy "
                       f"on the same seeds: 1 % FER at {where}")
    for stream in STREAMS:
        for modulation, code in sorted({(m, c) for s, m, c, _ in streams if s == stream}):
            points = [(snr, fer(streams[(s, m, c, snr)])) for s, m, c, snr in sorted(streams)
                      if (s, m, c) == (stream, modulation, code)]
            snr = crossing(points)
            profile = MODULATION_NAMES[modulation]
            name = f"{profile} mixed codes" if stream == "mixed" else \
                f"{profile} rate {CODE_NAMES.get(code, code)}, {STREAMS[stream]}"
            if snr is None:
                top = max(p[0] for p in points)
                summary.append(f"{name}: 1 % FER not reached in the sweep (above {top} dB)")
            elif stream == "mixed":
                summary.append(f"{name}: 1 % FER at {snr:.2f} dB")
            elif matched.get((modulation, code)) is None:
                summary.append(f"{name}: 1 % FER at {snr:.2f} dB, matched curve not reached")
            else:
                loss = round(snr - matched[(modulation, code)], 2) + 0.0
                summary.append(f"{name}: 1 % FER at {snr:.2f} dB, loss {loss:.2f} dB "
                               "against the matched retry policy on the same seeds")
    return lines, summary


def crossing_lines(totals):
    # SNR of 1 % FER per profile and column
    widths = [10, 6] + [14] * len(COLUMNS)
    rule = "  ".join("=" * w for w in widths)
    head = ["Modulation", "Code"] + [title for _, title in COLUMNS]
    lines = ["", "SNR of 1 % FER per profile (dB):", "", rule,
             "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    for modulation, code in sorted({(m, c) for m, c, _ in totals}):
        row = [MODULATION_NAMES[modulation], CODE_NAMES.get(code, str(code))]
        for key, _ in COLUMNS:
            points = [(snr, totals[(m, c, snr)][key] / totals[(m, c, snr)]["codewords"])
                      for m, c, snr in sorted(totals) if (m, c) == (modulation, code)]
            snr = crossing(points)
            row.append(f"{snr:.1f}" if snr is not None else "--")
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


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

    widths = [10, 6, 10, 11] + [20] * len(COLUMNS) + [10]
    rule = "  ".join("=" * w for w in widths)
    head = ["Modulation", "Code", "SNR (dB)", "Codewords"] + [title for _, title in COLUMNS] + ["Undetected"]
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
    for modulation, code, snr in sorted(totals):
        t = totals[(modulation, code, snr)]
        row = [MODULATION_NAMES[modulation], CODE_NAMES.get(code, str(code)), str(snr), f"{t['codewords']:,}"]
        row += [cell(t[key], t["codewords"]) for key, _ in COLUMNS]
        row += [str(t["undetected"])]
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    lines += crossing_lines(totals)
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

    for modulation, code in sorted({(m, c) for m, c, _ in totals}):
        for key, title in COLUMNS:
            points = [(snr, totals[(m, c, snr)][key] / totals[(m, c, snr)]["codewords"])
                      for m, c, snr in sorted(totals) if (m, c) == (modulation, code)]
            snr = crossing(points)
            where = f"{snr:.1f} dB" if snr is not None else "not reached in the sweep"
            print(f"{MODULATION_NAMES[modulation]} rate {CODE_NAMES.get(code, code)}, {title}: 1 % FER at {where}")
    for line in summary:
        print(line)

    # at every modulation the rate-3/4 curve must lie below the rate-5/6 curve at every point
    above = []
    for modulation in sorted({m for m, _, _ in totals}):
        profile = MODULATION_NAMES[modulation]
        codes = {c for m, c, _ in totals if m == modulation}
        if codes != {0, 1}:
            print(f"fer_table.py: the {profile} sweep lacks one of the codes, so the curves cannot be compared",
                  file=sys.stderr)
            return 1
        for snr in sorted({snr for m, _, snr in totals if m == modulation}):
            if (modulation, 0, snr) not in totals or (modulation, 1, snr) not in totals:
                above.append(f"{profile} {snr} dB swept for one code only")
                continue
            r56, r34 = totals[(modulation, 0, snr)], totals[(modulation, 1, snr)]
            for key, title in COLUMNS:
                if r34[key] * r56["codewords"] >= r56[key] * r34["codewords"]:
                    above.append(f"{profile} {snr} dB {title}: rate 3/4 {r34[key]} errors, rate 5/6 {r56[key]}")
    for item in above:
        print(f"fer_table.py: rate 3/4 not below rate 5/6 at {item}", file=sys.stderr)
    if above:
        return 1
    print("rate 3/4 lies below rate 5/6 at every modulation, SNR and column")
    return 0

if __name__ == "__main__":
    sys.exit(main())
