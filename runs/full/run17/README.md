# Run 17: the release 1.1 run

`make full RUN=run17` from a fresh clone of commit 90d7382, the RTL,
constraints and flow of release 1.1, with build/ on an empty folder. The
first report stage failed on the routed crossing check, which took the three
code-store ROMs that Yosys maps to one port of a DP16KD (the second clock
unconnected) for unknown dual-clock memories. crossings.py was corrected in
e405386 and `make full-report RUN=run17` was run again in the same clone at
that commit; the synthesized netlist, the constraints and the place-and-route
inputs are those of 90d7382, so the routed runs were reused. figures.md,
critical_paths.txt, the crossings files, budgets.md, units.md and
placement.png come from the flow's scripts; this record is written by hand
from them and from the nextpnr-ecp5 logs (not kept).

## Figures (MHz, nextpnr-ecp5 0.11.1)

clk_dec is now 66.67 MHz (600 MHz / 9); the other targets are 100 MHz.

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 88.4 met | 120.5 met | 124.5 met | 136.3 met |
| 8 | 2 | 92.4 met | 116.6 met | 131.5 met | 123.4 met |
| 8 | 3 | 94.7 met | 117.4 met | 133.1 met | 136.3 met |
| 8 | 4 | 88.3 met | 116.4 met | 128.6 met | 136.9 met |
| 7 | 1 | 77.2 met | 103.8 met | 122.8 met | 107.9 met |
| 7 | 2 | 72.4 met | 99.3 MISSED | 124.8 met | 111.1 met |
| 7 | 3 | 72.5 met | 104.8 met | 107.2 met | 118.0 met |
| 7 | 4 | 74.8 met | 103.3 met | 112.7 met | 107.9 met |

Grade 8 meets every clock on all four seeds. Grade 7 meets every clock on
seeds 1, 3 and 4 and misses clk_sys on seed 2 by 0.7 %. No hold violation
was reported, every configuration packed, and the floorplan check passes on
all eight. The release bar of flow/full_report.py is met on both grades. On
grade 7 the committed seed keeps 3.8 % on clk_sys, 15.9 % on clk_dec, 7.9 %
on clk_rx_b and 22.8 % on clk_rx_a, so the 3 % aim holds for the committed
seed; the aim of every clock on every seed is missed by seed 2.

## Critical paths

Every grade-7 path that sets a receive clock or clk_sys is in the statistics
unit, and all are routing-dominated.

| Clock | Grade 7 seed | Path | Logic, routing |
|---|---|---|---|
| clk_sys | 2 (99.3) | drain launch through the settle count into the branch drain register's reset | 2.06, 8.01 ns |
| clk_sys | 1 (103.8) | flush engine state into the codeword queue flag | 2.25, 7.38 ns |
| clk_rx_b | 1 (107.9) | one bin copy's update stage into another copy's read stage | 2.54, 6.73 ns |
| clk_dec | 1 (77.2) | the timeline's operation register into its step register's reset | 3.54, 9.41 ns |

The scheduler's deadline check, which set clk_dec at 75 MHz in release 1.0,
is no longer the longest clk_dec path; at 66.67 MHz the clk_dec clock keeps
8.6 % or more on every grade-7 seed.

## Crossings and budgets

Every seed of both grades is checked. Each grade has 65 synchronized
crossings (the QSPI pins now enter through the I/O cells' input registers,
and the CS_N presets are listed) and 12 dual-clock memory data paths, none
over its bound. The budgets pass on all eight runs, the least margin
0.450 ns (the QSPI target's IO hold at grade 8). From seed 1: QSPI SCLK up to
10.49 MHz (grade 8) and 10.38 MHz (grade 7) against 10 MHz, IO released 8.48
and 8.96 ns after CS_N rises against 13 ns; HyperRAM DQ write setup slack
0.70 and 0.72 ns, DQ released 1.64 ns before the part may drive.

## Utilization

Grade 8, seed 1: 48,244 TRELLIS_COMB (the requirements estimate 45,900
LUT4), 31,110 flip-flops, 99 EBR (estimate 110), 599 LUT RAM write ports and
8 MULT18X18D. The decoder's three code-store tables went into inferred EBR,
and the two-code ranking takes about 6,200 LUT4 against the 3,600 estimate.

## Before and after

| Run | Commit | clk_dec target | Grade 8 | Grade 7 |
|---|---|---|---|---|
| run 16 | 91e5d23 | 75 MHz | every clock met on seeds 1 to 4 | every clock met on seeds 1 to 4, committed seed 2.3 % on clk_dec |
| run 17 | 90d7382 | 66.67 MHz | every clock met on seeds 1 to 4 | seeds 1, 3 and 4 met, seed 2 missed clk_sys (99.3); committed seed 3.8 % or more on every clock |

## Not checked

nextpnr's hold check takes the global clock skew as zero. Only seed 1 of
each grade gives the budgets' detailed tables; the other seeds give the
margins in budgets.md's summary.

## clk_dec before and after

The one rule of specification 7.6 moved clk_dec from 75 to 66.67 MHz. The
cycles that a period keeps for retries after a first decode at its limit
are N - 2J - 8E with J = 18, and the frame error rates are the retry
policy's 1 % points from the model's sweeps (runs/fer).

| clk_dec | N at the slow corner | Cycles left after a rate-5/6 / rate-3/4 first decode at 8 iterations | Retry policy, 1 % FER, rate 5/6 / 3/4 | Sweep |
|---|---|---|---|---|
| 75 MHz | 863.83 | 187.83 / 123.83 | 31.0 / 29.4 dB | ec17a04, iteration ledger R = 10 |
| 66.67 MHz | 767.85 | 91.85 / 27.85 | 31.0 / 29.6 dB | 91aaab3, cycle ledger N = 767, J = 18 |

At 66.67 MHz a rate-5/6 event at its limit grants one retry iteration and a
rate-3/4 event none, which costs the rate-3/4 retry curve 0.2 dB; the
75 MHz row's sweep used the release 1.0 ledger rather than the cycle ledger
at 75 MHz, which was not swept.
