# Run 23: adaptive modulation, first full-size run

`make full RUN=run23` from a fresh clone of commit 2a2dd78, the first
integration of adaptive modulation: the receive path with the header's
modulation and the regrouping stage, the scheduler with matching on start
times, the profile decision, the ledger by period and targets by age, the
per-profile totals, the quality windows, MOD_OVERRULED_COUNT and record
word 11. It ran beside unit benches and the frame error rate sweep and took
30 min 21 s. figures.md, critical_paths.txt, the crossings files,
budgets.md, units.md and placement.png come from the flow's scripts. The
RTL is not the release's: the receive path's descriptor push cycle, its
hunt restart on idle cycles and the scheduler's ledger debt came later.

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 99.4 met | 111.9 met | 141.8 met | 131.8 met |
| 8 | 2 | 96.9 met | 128.2 met | 133.4 met | 144.8 met |
| 8 | 3 | 88.8 met | 120.1 met | 136.8 met | 136.4 met |
| 8 | 4 | 98.0 met | 130.0 met | 133.3 met | 136.4 met |
| 7 | 1 | 84.4 met | 111.6 met | 118.3 met | 116.6 met |
| 7 | 2 | 81.9 met | 100.2 met | 122.2 met | 116.3 met |
| 7 | 3 | 85.9 met | 110.6 met | 114.8 met | 114.8 met |
| 7 | 4 | 86.1 met | 106.9 met | 113.7 met | 123.5 met |

Every clock is met on all four seeds of both grades, with no hold
violation, every configuration packed and the floorplan check passing on
all eight. The committed grade-7 seed keeps 26.6 % on clk_dec, 11.6 % on
clk_sys, 18.3 % on clk_rx_a and 16.6 % on clk_rx_b. Grade 7 seed 2 keeps
only 0.2 % on clk_sys. Each run has 73 synchronized crossings (66 at
release 1.2; the new ones are the quality windows' snapshots and size
crossings and the MOD_OVERRULED_COUNT clear) and 12 dual-clock memory
paths, none over its bound, and the interface budgets keep 0.450 ns or more.
Grade 8 seed 1 uses 50,713 TRELLIS_COMB (48,539 in run 22), 32,918
flip-flops, 99 DP16KD and 8 MULT18X18D.

## Critical paths of the committed grade-7 seed

| Clock | Path | Logic, routing |
|---|---|---|
| clk_dec (84.4) | decoder results read stage into the control's clean flags | 2.48, 9.36 ns |
| clk_sys (111.6) | statistics codeword group into its request bin | 2.54, 6.42 ns |
| clk_rx_a (118.3) | LLR histogram bin copy result into its request flags | 2.33, 6.12 ns |
| clk_rx_b (116.6) | LLR histogram bin copy result into its request flags | 2.33, 6.24 ns |

## Before and after

| Run | Grade 7 clk_sys, seeds 1 to 4 | Grade 7 clk_dec, seeds 1 to 4 | Committed seed, least margin |
|---|---|---|---|
| run 22 (release 1.2) | 107.6, 104.8, 114.3, 108.0 | 78.9, 78.3, 76.4, 80.7 | 7.6 % (clk_sys) |
| run 23 | 111.6, 100.2, 110.6, 106.9 | 84.4, 81.9, 85.9, 86.1 | 11.6 % (clk_sys) |

The scheduler's head path, the limit of run 22's clk_dec, is now split
(the start-time difference and the wait are registered), so clk_dec rose
on every grade-7 seed. Grade 7 seed 2's clk_sys path was not read.
