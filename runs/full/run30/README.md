# Run 30: the release run of commit 7c7740d

`make full RUN=run30` from a fresh clone of commit 7c7740d, whose RTL
mends the bank slot counter and the period resolution of release 1.3.3
(runs/release_1_3_3_faults) and takes the reset out of the HyperRAM bus's
done (runs/full/run29), with build/ on an empty folder. It ran beside the
long traces, coverage and the netlist smoke run of the same commit and took
about 30 minutes. figures.md, critical_paths.txt, the crossings files,
budgets.md, units.md and placement.png come from the flow's scripts; this
record is written from them and from the nextpnr-ecp5 logs (not kept).

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 91.8 met | 108.4 met | 131.1 met | 132.3 met |
| 8 | 2 | 87.7 met | 108.3 met | 137.7 met | 129.1 met |
| 8 | 3 | 93.0 met | 121.3 met | 135.0 met | 124.3 met |
| 8 | 4 | 91.7 met | 130.0 met | 128.3 met | 119.5 met |
| 7 | 1 | 77.9 met | 106.3 met | 122.9 met | 113.6 met |
| 7 | 2 | 73.4 met | 102.4 met | 119.9 met | 107.0 met |
| 7 | 3 | 79.3 met | 112.9 met | 121.9 met | 114.8 met |
| 7 | 4 | 80.8 met | 105.9 met | 117.5 met | 105.2 met |

Every clock is met on all eight runs, so the release bar holds on both
grades with four clean seeds each. On grade 7 the committed seed keeps
16.8 % on clk_dec, 6.3 % on clk_sys, 22.9 % on clk_rx_a and 13.6 % on
clk_rx_b, above the aim of 3 %. The least margin of any grade-7 run is
seed 2's 2.4 % on clk_sys. No hold violation was reported, every
configuration packed, and the floorplan check passes on all eight. Each
run has 73 synchronized crossings and 12 dual-clock memory paths with no
problem, and the interface budgets keep 0.450 ns or more on every seed.
Grade 8 seed 1 uses 51,728 TRELLIS_COMB (51,608 in run 28) and 33,407
flip-flops (33,326).

The grade-7 clk_sys path of run 29, the HyperRAM reset copy through the
bus's done into launch_read, is not on a reported critical path.

## Critical paths

| Clock | Run | Path | Logic, routing |
|---|---|---|---|
| clk_dec (77.9) | grade 7 seed 1 | the clk_dec reset through the scheduler's decision flags into act_timeout's reset | 1.86, 10.98 ns |
| clk_sys (106.3) | grade 7 seed 1 | the statistics codeword queue's fill count into queue_not_empty | 2.29, 7.12 ns |
| clk_rx_a (122.9) | grade 7 seed 1 | the LLR histogram's bin RAM older value into take_ready | 2.33, 5.80 ns |
| clk_rx_b (113.6) | grade 7 seed 1 | the LLR histogram's bin RAM read data into take_ready | 2.12, 6.68 ns |
| clk_dec (91.8) | grade 8 seed 1 | the clk_dec reset into act_timeout's reset | 1.58, 9.32 ns |

The resolution loop and the slot counter are not on a reported critical
path.

## Not checked here

The placer's estimates were not read; only the routed figures are used.
nextpnr's hold check takes the skew of the global clock nets as zero.
