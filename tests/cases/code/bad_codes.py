#!/usr/bin/env python3
# ============================================================================
# bad_codes.py
# Faulty rate-3/4 headers that the code check must refuse
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

root = Path(sys.argv[1])
out = Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
good = (root / "model" / "src" / "code_r34.h").read_text()


def table(text, name):
    start = text.index(f"constexpr int {name}")
    body = text[text.index("{", start) + 1:text.index("};", start)]
    return [[int(v) for v in row.split(",")] for row in re.findall(r"\{([^{}]*)\}", body)]


def replace(text, name, rows):
    start = text.index(f"constexpr int {name}")
    open_brace = text.index("{", start)
    close = text.index("};", start)
    body = ",\n".join("    {" + ", ".join(f"{v:3d}" for v in row) + "}" for row in rows)
    return text[:open_brace + 1] + "\n" + body + "\n" + text[close:]


# 4-cycle through rows 0 and 1, columns 0 and 1
shift = table(good, "SHIFT")
shift[0][1] = (shift[0][0] - shift[1][0] + shift[1][1]) % 96
four_cycle = replace(good, "SHIFT", shift)

# layer 1 reads layer 0's last column five positions early, a stall of 15
order = table(good, "ENGINE_ORDER")
last = order[0][len([c for c in order[0] if c >= 0]) - 1]
row = [c for c in order[1] if c >= 0]
row.remove(last)
row.insert(len([c for c in order[0] if c >= 0]) - 1 - 5, last)
order[1] = row + [-1] * (len(order[1]) - len(row))
stall = replace(good, "ENGINE_ORDER", order)

# every stall within 14, but only 5 cycles from layer 5 to layer 0 against a
# speculative-start floor of 7 (a local search over the column orders)
speculative = replace(good, "ENGINE_ORDER", [
    [14, 9, 10, 16, 19, 2, 0, 4, 18, 7, 5, 6, 3, 13, 1],
    [9, 11, 15, 20, 19, 4, 0, 2, 3, 6, 1, 5, 7, 17, 13],
    [12, 4, 11, 9, 2, 21, 3, 20, 0, 5, 15, 16, 1, 6, -1],
    [4, 10, 21, 22, 0, 2, 14, 8, 3, 6, 5, 12, 17, 1, 18],
    [0, 2, 23, 8, 4, 6, 10, 5, 16, 14, 3, 12, 22, 1, -1],
    [2, 0, 4, 18, 7, 5, 6, 3, 13, 1, 23, 15, 8, 17, 11]])

cases = [("four_cycle_r34.h", four_cycle, "4-cycles"),
         ("stall_r34.h", stall, "stall 15"),
         ("speculative_r34.h", speculative, "speculative-start floor of 7")]
failed = 0
for name, text, expected in cases:
    path = out / name
    path.write_text(text)
    result = subprocess.run([sys.executable, str(root / "tools" / "gen_code.py"),
                             "--root", str(root), "--check", str(path)],
                            capture_output=True, text=True)
    if result.returncode != 0 and expected in result.stderr:
        print(f"pass {name} refused: {result.stderr.strip()}")
    else:
        print(f"FAIL {name} not refused as expected (rc {result.returncode}): "
              f"{result.stdout.strip()} {result.stderr.strip()}")
        failed += 1
sys.exit(1 if failed else 0)
