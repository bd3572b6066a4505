# Run 28: the release run of commit ba450be

`make full RUN=run28` from a fresh clone of commit ba450be, whose RTL
mends the period resolution of a codeword of two possible periods behind
a jump of the far end's numbering and the timeout flag after such a
codeword's creation (runs/release_1_3_2_faults), with build/ on an empty
folder. It ran beside CI and took about 35 minutes. figures.md,
critical_paths.txt, the crossings files, budgets.md, units.md and
placement.png come from the flow's scripts; this record is written from
them and from the nextpnr-ecp5 logs (not kept).

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 90.0 met | 122.7 met | 143.6 met | 129.6 met |
| 8 | 2 | 94.5 met | 126.0 met | 133.4 met | 124.4 met |
| 8 | 3 | 86.5 met | 123.2 met | 136.1 met | 138.1 met |
| 8 | 4 | 91.8 met | 116.7 met | 128.6 met | 141.7 met |
| 7 | 1 | 80.8 met | 104.8 met | 119.2 met | 110.0 met |
| 7 | 2 | 75.2 met | 110.7 met | 111.4 met | 115.5 met |
| 7 | 3 | 81.0 met | 106.1 met | 115.5 met | 114.7 met |
| 7 | 4 | 80.0 met | 101.2 met | 115.6 met | 109.4 met |

Every clock is met on all eight runs, so the release bar holds on both
grades with four clean seeds each. On grade 7 the committed seed keeps
21.2 % on clk_dec, 4.8 % on clk_sys, 19.2 % on clk_rx_a and 10.0 % on
clk_rx_b, above the aim of 3 %. No hold violation was reported, every
configuration packed, and the floorplan check passes on all eight. Each
run has 73 synchronized crossings and 12 dual-clock memory paths with no
problem, and the interface budgets keep 0.450 ns or more on every seed
(the QSPI target's hold). Grade 8 seed 1 uses 51,608 TRELLIS_COMB (51,598
in run 27) and 33,326 flip-flops (33,325).

Grade 7 seed 4, which missed clk_sys at 98.7 MHz in run 27 on the
unchanged statistics request chain, meets it at 101.2 MHz here. The
statistics unit did not change, so the difference is the placement's.
That seed keeps 1.2 % on clk_sys, and its critical path was not read.

## Critical paths

| Clock | Run | Path | Logic, routing |
|---|---|---|---|
| clk_dec (80.8) | grade 7 seed 1 | descriptor head A (head_a) through the extra_a adder into late_limit_a | 2.70, 9.67 ns |
| clk_sys (104.8) | grade 7 seed 1 | the clk_sys reset copy through the HyperRAM controller's saturation flag into the statistics total_saturated | 1.71, 7.84 ns |
| clk_rx_a (119.2) | grade 7 seed 1 | the link trainer's lane_good into its timer | 2.33, 6.06 ns |
| clk_rx_b (110.0) | grade 7 seed 1 | the LLR histogram's bin RAM older value into take_ready | 2.33, 6.76 ns |
| clk_dec (90.0) | grade 8 seed 1 | the decoder's done tag through the scheduler's final flag and long_jump into entry_final | 2.19, 8.91 ns |

The scheduler's changed logic (the boundary register and the timeout
flag's clear) is not on a reported critical path.

## Not checked here

The placer's estimates were not read; only the routed figures are used.
nextpnr's hold check takes the skew of the global clock nets as zero.
