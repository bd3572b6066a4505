# Run 27: the release run of commit f61b3f8

`make full RUN=run27` from a fresh clone of commit f61b3f8, whose RTL
mends two faults of release 1.3.1 (the frame time of a codeword whose
copies name two modulations, and sequence jumps of 6 to 15), with build/ on
an empty folder. It ran beside CI, the scheduler's out-of-context runs and,
at its end, the long traces and line coverage, and took about 32 minutes.
figures.md, critical_paths.txt, the crossings files, budgets.md, units.md
and placement.png come from the flow's scripts; this record is written
from them and from the nextpnr-ecp5 logs (not kept).

A first run of commit 6c5cd2c was stopped during placement, after about
ten minutes, when seq_jump_short showed that a jump of 8 to 15 stepped the
output timeline (runs/release_1_3_1_faults). Its figures were not read.

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 93.7 met | 113.6 met | 134.9 met | 119.6 met |
| 8 | 2 | 94.8 met | 119.4 met | 142.7 met | 132.7 met |
| 8 | 3 | 88.5 met | 124.5 met | 133.0 met | 132.4 met |
| 8 | 4 | 87.7 met | 121.8 met | 133.5 met | 128.7 met |
| 7 | 1 | 78.1 met | 103.8 met | 117.6 met | 110.5 met |
| 7 | 2 | 78.2 met | 107.7 met | 119.7 met | 108.4 met |
| 7 | 3 | 76.3 met | 107.8 met | 118.9 met | 110.2 met |
| 7 | 4 | 74.7 met | 98.7 MISSED | 119.9 met | 117.5 met |

The release bar holds on both grades: grade 8 is clean on all four seeds,
grade 7 on seeds 1, 2 and 3. Grade 7 seed 4 misses clk_sys by 1.3 %, so
the aim of every clock on every seed is not met on this run. On grade 7
the committed seed keeps 17.2 % on clk_dec, 3.8 % on clk_sys, 17.6 % on
clk_rx_a and 10.5 % on clk_rx_b, so the aim of 3 % on every clock of the
committed seed holds. No hold violation was reported, every configuration
packed, and the floorplan check passes on all eight. Each run has 73
synchronized crossings and 12 dual-clock memory paths with no problem, and
the interface budgets keep 0.450 ns or more on every seed. Grade 8 seed 1
uses 51,598 TRELLIS_COMB (51,539 in run 26) and 33,325 flip-flops (33,138).

## Critical paths

| Clock | Run | Path | Logic, routing |
|---|---|---|---|
| clk_sys (98.7) | grade 7 seed 4 | the statistics unit's codeword-bin request, a chain of ten LUTs from group_any into request_bin | 2.54, 7.59 ns |
| clk_dec (78.1) | grade 7 seed 1 | the descriptor head's sequence offset into the gap length of a decision (act_length) | 2.77, 10.04 ns |
| clk_sys (103.8) | grade 7 seed 1 | the clk_sys reset copy through the HyperRAM controller's host completion into launch_read's reset | 2.48, 7.15 ns |
| clk_rx_a (117.6) | grade 7 seed 1 | the link trainer's phase offset into earliest_offset | 2.33, 6.17 ns |

The missed path of grade 7 seed 4 lies in the statistics unit, which did
not change. The same chain is the clk_sys path of grade 8 seed 1 at 8.80
ns. The scheduler's paths that changed (the resolution compare, the flush
discard count and the local number) are not among the reported critical
paths. Out of context at grade 7 the scheduler keeps 90.2 and 89.1 MHz on
seeds 1 and 2 against an aim of 88.9 MHz (runs/ooc/two_periods).

## Not checked here

The placer's estimates were not read; only the routed figures are used.
nextpnr's hold check takes the skew of the global clock nets as zero. The
seed-4 miss was not worked on: it is in an unchanged unit and seed
dependent, and a new layout for it alone was not run.
