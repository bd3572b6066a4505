# Run 25: the release 1.3 run

`make full RUN=run25` from a fresh clone of commit 11c5824, the RTL,
constraints and flow of release 1.3, with build/ on an empty folder. It
ran beside the long traces and the netlist smoke run and took 25 min 56 s.
figures.md, critical_paths.txt, the crossings files, budgets.md, units.md
and placement.png come from the flow's scripts; this record is written from
them and from the nextpnr-ecp5 logs (not kept).

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 93.8 met | 125.3 met | 141.4 met | 131.5 met |
| 8 | 2 | 94.0 met | 124.2 met | 136.1 met | 129.0 met |
| 8 | 3 | 92.9 met | 127.4 met | 133.8 met | 130.1 met |
| 8 | 4 | 93.9 met | 130.1 met | 132.5 met | 134.6 met |
| 7 | 1 | 77.5 met | 111.2 met | 119.9 met | 114.1 met |
| 7 | 2 | 80.6 met | 108.5 met | 120.9 met | 118.0 met |
| 7 | 3 | 78.8 met | 105.9 met | 120.3 met | 114.4 met |
| 7 | 4 | 80.0 met | 106.8 met | 118.3 met | 117.0 met |

Every clock is met on all four seeds of both grades. No hold violation was
reported, every configuration packed, and the floorplan check passes on all
eight. On grade 7 the committed seed keeps 16.2 % on clk_dec, 11.2 % on
clk_sys, 19.9 % on clk_rx_a and 14.1 % on clk_rx_b, so both aims hold:
every clock on every seed, and 3 % or more on every clock of the committed
seed. Each run has 73 synchronized crossings (66 at release 1.2; the new
ones are the quality windows' snapshots and size crossings and the
MOD_OVERRULED_COUNT clear) and 12 dual-clock memory paths with no problem,
and the interface budgets keep 0.450 ns or more. Grade 8 seed 1 uses 50,922
TRELLIS_COMB against 48,539 at release 1.2.

## Critical paths of the committed grade-7 seed

| Clock | Path | Logic, routing |
|---|---|---|
| clk_dec (77.5) | the clk_dec reset copy into the scheduler's descriptor drop decision | 1.86, 11.05 ns |
| clk_sys (111.2) | statistics codeword group flag into its request bin's reset input | 2.54, 6.45 ns |
| clk_rx_a (119.9) | branch A's trainer best run into its after-bad-step enable | 2.12, 6.22 ns |
| clk_rx_b (114.1) | branch B's quality window modulation into its mix counters | 2.12, 6.64 ns |

## Before and after

| Run | Grade 7 clk_sys, seeds 1 to 4 | Grade 7 clk_dec, seeds 1 to 4 | Committed seed, least margin | Outcome |
|---|---|---|---|---|
| run 22 (release 1.2) | 107.6, 104.8, 114.3, 108.0 | 78.9, 78.3, 76.4, 80.7 | 7.6 % (clk_sys) | all met |
| run 23 (2a2dd78) | 111.6, 100.2, 110.6, 106.9 | 84.4, 81.9, 85.9, 86.1 | 11.6 % (clk_sys) | all met |
| run 24 (5debf98) | 99.4, 106.1, 104.9, 104.6 | 78.0, 82.4, 84.3, 86.5 | missed | seed 1 missed clk_sys |
| run 25 (11c5824) | 111.2, 108.5, 105.9, 106.8 | 77.5, 80.6, 78.8, 80.0 | 11.2 % (clk_sys) | all met |

Grade-7 clk_dec moved by up to 8 MHz between runs 23 and 25 with no change
of the clk_dec logic but the ledger debt, and its committed-seed path is
11.05 ns of routing from a reset copy, so the margin still moves with the
placement.
