# Run 21: failed, output region without the framer's drop pulses

`make full RUN=run21` from a fresh clone of 0a0396c: run 20's RTL with the
output framer's drop rule split over two cycles, and the output region of
flow/floorplan.py leaving cells named framer.empty_dropped and
framer.late_dropped free. figures.md, critical_paths.txt and placement.png
come from the flow's scripts; the other report files were not kept.

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 91.8 met | 93.4 MISSED | 126.5 met | 120.1 met |
| 8 | 2 | 95.1 met | 92.6 MISSED | 143.3 met | 134.9 met |
| 8 | 3 | 96.5 met | 91.9 MISSED | 141.6 met | 130.7 met |
| 8 | 4 | 92.6 met | 100.0 MISSED | 147.1 met | 132.2 met |
| 7 | 1 | 78.7 met | 90.9 MISSED | 122.1 met | 113.2 met |
| 7 | 2 | 82.0 met | 88.4 MISSED | 116.2 met | 114.4 met |
| 7 | 3 | 81.9 met | 88.5 MISSED | 123.3 met | 117.4 met |
| 7 | 4 | 75.3 met | 88.0 MISSED | 116.1 met | 112.9 met |

clk_sys missed on every run, so the release bar was not met on either
grade. The floorplan check, the 66 routed crossings and 12 memory paths of
every run and ecppack passed.

## Cause and fix

Every clk_sys critical path starts at the statistics unit's copy of the
clk_sys reset and reaches the codeword statistics through 5.2 ns or more of
routing (grade 8 seed 1: 1.12 ns logic, 9.59 ns routing). Synthesis names
about 200 cells of the register block's drop counters and write decode
after the two framer pulses, so the changed region freed them: the framer's
region held 776 cells against 974 in run 20, the register block's median
moved from x = 29 to x = 58, and the codeword statistics moved from
(76, 86) beside the reset copy to (27, 16). The same move on all eight runs
points to the region, not to the seed. The region was restored in f91d135,
whose RTL is 0a0396c's; run 22 repeats the release run on it.
