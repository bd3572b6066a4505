# Run 22: the release 1.2 run

`make full RUN=run22` from a fresh clone of commit f91d135, the RTL,
constraints and flow of release 1.2, with build/ on an empty folder. The
RTL is that of run 21 (0a0396c), with the output region of run 20 restored.
figures.md, critical_paths.txt, the crossings files, budgets.md, units.md
and placement.png come from the flow's scripts; this record is written from
them and from the nextpnr-ecp5 logs (not kept). The run took 30 min 0 s
beside the long traces, the planted-fault table and the out-of-context runs
on the same machine.

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 89.9 met | 128.0 met | 134.2 met | 138.4 met |
| 8 | 2 | 91.4 met | 126.8 met | 143.1 met | 137.7 met |
| 8 | 3 | 88.7 met | 116.5 met | 132.7 met | 133.2 met |
| 8 | 4 | 87.6 met | 127.9 met | 143.5 met | 133.5 met |
| 7 | 1 | 78.9 met | 107.6 met | 125.3 met | 119.4 met |
| 7 | 2 | 78.3 met | 104.8 met | 119.8 met | 116.0 met |
| 7 | 3 | 76.4 met | 114.3 met | 121.6 met | 110.9 met |
| 7 | 4 | 80.7 met | 108.0 met | 112.6 met | 112.8 met |

Every clock is met on all four seeds of both grades. No hold violation was
reported, every configuration packed, and the floorplan check passes on all
eight. On grade 7 the committed seed keeps 18.3 % on clk_dec, 7.6 % on
clk_sys, 25.3 % on clk_rx_a and 19.4 % on clk_rx_b, so both aims hold:
every clock on every seed, and 3 % or more on every clock of the committed
seed. Each run has 66 synchronized crossings and 12 dual-clock memory paths
with no problem, and the interface budgets keep 0.450 ns or more (QSPI SCLK
up to 10.49 and 10.38 MHz, IO released 8.47 and 8.66 ns after CS_N rises).
Grade 8 seed 1 uses 48,539 TRELLIS_COMB, 31,417 flip-flops, 99 DP16KD and
8 MULT18X18D.

## Critical paths of the committed grade-7 seed

| Clock | Path | Logic, routing |
|---|---|---|
| clk_sys (107.6) | the HyperRAM controller's copy of the clk_sys reset into its bus logic | 2.69, 6.60 ns |
| clk_dec (78.9) | the scheduler's head descriptor of branch B into the code decision | 2.91, 9.76 ns |
| clk_rx_a (125.3) | receive path of branch A | 2.33, 5.65 ns |
| clk_rx_b (119.4) | receive path of branch B | 2.12, 6.25 ns |

## Before and after

| Run | Grade 7 clk_sys, seeds 1 to 4 | Committed seed, least margin | Outcome |
|---|---|---|---|
| run 17 (release 1.1) | 103.8, 99.3, 104.8, 103.3 | 3.8 % (clk_sys) | seed 2 missed |
| run 20 | 102.0, 113.6, 111.4, 112.2 | 2.0 % (clk_sys) | all met, aim of 3 % missed |
| run 21 | 90.9, 88.4, 88.5, 88.0 | none | clk_sys missed on all eight runs |
| run 22 | 107.6, 104.8, 114.3, 108.0 | 7.6 % (clk_sys) | all met, both aims held |
