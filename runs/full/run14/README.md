# Run 14: decoder block RAMs with both output registers

`make full RUN=run14` from a fresh clone of commit 8e45ced, with build/ on
an empty folder. figures.md, critical_paths.txt, crossings.md,
crossings_grade7.md, budgets.md, units.md and placement.png come from the
flow's scripts; this record is written by hand from them and from the
nextpnr-ecp5 logs, which were not kept.

## Change since run 13 (commit 9166c31)

The decoder's 52 DP16KD instances set REGMODE_A to OUTREG with OCEA tied
high, like port B (runs/bram, section 5; design review R19). Nothing else in
rtl/ changed.

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 93.7 met | 122.3 met | 126.7 met | 123.6 met |
| 8 | 2 | 90.8 met | 128.7 met | 125.4 met | 120.4 met |
| 8 | 3 | 94.3 met | 126.8 met | 116.8 met | 125.0 met |
| 8 | 4 | 93.0 met | 127.3 met | 121.2 met | 124.3 met |
| 7 | 1 | 76.7 met | 111.9 met | 113.4 met | 113.0 met |
| 7 | 2 | 76.6 met | 109.9 met | 113.1 met | 115.0 met |
| 7 | 3 | 79.6 met | 106.2 met | 112.5 met | 109.6 met |
| 7 | 4 | 85.4 met | 107.0 met | 111.8 met | 116.1 met |

Every clock is met on all eight runs, hold included, the floorplan check
passes on all eight and ecppack packed every configuration. The grade-7
committed seed keeps 2.3 % on clk_dec (76.74 MHz against 75), short of the
3 % aim; its longest path is the scheduler's deadline check, from branch B's
head stamp through the 24-bit elapsed-time subtraction and comparison into
the launch-expired flag, 2.73 ns of logic and 10.30 ns of routing. The same
check limits clk_dec on grade 8 seed 1. Router1 took 300 to 392 s a run,
eight runs side by side on an otherwise idle machine, and the whole
`make full` took 1,171 s.

Utilization on grade 8 seed 1: 43,678 TRELLIS_COMB, 28,025 flip-flops, 96
EBR and 8 MULT18X18D, as in run 13.

Crossings: 56 synchronized crossings and 12 dual-clock memory data paths
on each grade, none over its bound. Budgets: every margin positive, the
least the HyperRAM DQ write setup, 0.70 ns on grade 8.

## Why it is not the release

The four-state run of this commit stopped at compilation on this machine's
Icarus 13: a whole-array assignment in the LLR histogram and an array
slice on a port of the codeword histograms. Commit 1b888d5 writes both
element by element. The netlist then changed (22 fewer LUT4, one fewer
CCU2C, flip-flops and block RAMs unchanged, cell names moved across every
unit), so run 15 was made on it.
