#!/usr/bin/env python3
# ============================================================================
# gray_bounds.py
# Crafted routed reports for the clock-crossing check
# ============================================================================

import subprocess
import sys
from pathlib import Path

cases = Path(__file__).resolve().parent
root = cases.parents[2]
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

TIME_BIT = "clocks.time_gray[7] into clocks.time_to_dec.gray_synchronizer.stage1_TRELLIS_FF_Q_7"
READ_POINTER = "announce_fifo.read_pointer[2] into announce_fifo.read_pointer_synchronizer.stage1_TRELLIS_FF_Q_2"
WRITE_POINTER = ("branch_a.descriptor_fifo.write_pointer[1] into "
                 "branch_a.descriptor_fifo.write_pointer_synchronizer.stage1_TRELLIS_FF_Q_1")

# report, exit status, every problem, table rows that must appear
checks = [
    ("time_base_slow", 1,
     [f"{TIME_BIT}: 12.40 ns exceeds 10.00 ns"],
     ["| clk_sys | clk_dec | capture_enable_to_dec.stage1 | 1 | 13.02 | 15.00 |"]),
    ("pointer_slow", 1,
     [f"{READ_POINTER}: 11.20 ns exceeds 10.00 ns", f"{WRITE_POINTER}: 10.90 ns exceeds 10.00 ns"],
     ["| clk_sys | clk_dec | clocks.dec_reset_sync.request_synchronizer.stage1 | 1 | 14.00 | 15.00 |"]),
    ("within_tick", 0, [],
     ["| clk_sys | clk_dec | clocks.time_to_dec.gray_synchronizer.stage1 | 1 | 9.60 | 10.00 |",
      "| clk_sys | rxa_clk_p | branch_a.time_synchronizer.stage1 | 1 | 9.78 | 10.00 |",
      "| clk_sys | clk_dec | announce_fifo.read_pointer_synchronizer.stage1 | 1 | 9.80 | 10.00 |",
      "| clk_dec | clk_sys | statistics.event_fifo.write_pointer_synchronizer.stage1 | 1 | 9.70 | 10.00 |",
      "| rxa_clk_p | clk_dec | branch_a.descriptor_fifo.write_pointer_synchronizer.stage1 | 1 | 9.90 | 10.00 |",
      "| clk_sys | clk_dec | capture_enable_to_dec.stage1 | 1 | 13.02 | 15.00 |",
      "| clk_sys | clk_dec | clocks.dec_reset_sync.request_synchronizer.stage1 | 1 | 14.00 | 15.00 |"]),
]

failed = 0
for name, status, problems, rows in checks:
    table = out / f"{name}.md"
    table.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(root / "flow" / "crossings.py"), str(cases / f"{name}.json"),
                             "--out", str(table)], capture_output=True, text=True)
    reported = [line[len("crossings: "):] for line in result.stderr.splitlines() if line.startswith("crossings: ")]
    written = table.read_text().splitlines() if table.exists() else []
    faults = []
    if result.returncode != status:
        faults.append(f"exit status {result.returncode}, expected {status}")
    if sorted(reported) != sorted(problems):
        faults.append(f"problems {reported}, expected {problems}")
    faults += [f"no table row {row}" for row in rows if row not in written]
    if faults:
        failed += 1
        print(f"gray_bounds: {name}: " + "; ".join(faults))
        print(result.stdout + result.stderr, end="")
    else:
        print(f"gray_bounds: {name}: {'refused' if status else 'passed'} as expected")
sys.exit(1 if failed else 0)
