# Run 16: the release 1.0 run

`make full RUN=run16` from a fresh clone of commit 91e5d23, the code of
release 1.0, with build/ on an empty folder. figures.md (with the release
bar), critical_paths.txt, crossings.md, crossings_grade7.md, budgets.md,
units.md and placement.png come from the flow's scripts; this record is
written by hand from them, from the nextpnr-ecp5 logs (not kept) and from
flow/compare_runs.py.

## Same as run 14

The RTL of 91e5d23 differs from run 14's (8e45ced) only by statistics
statements that are compiled by Icarus alone. Synthesis gave the same cells,
parameters, connections, nets and ports as run 14's netlist, only the source
positions in the attributes differing, and every one of the eight runs is
the same as run 14's:

    flow/compare_runs.py netlists <run 14 netlist> build/synth/figurehead_top.json
    same cells, parameters, connections, nets and ports; only attributes differ
    flow/compare_runs.py runs <run 14>/sG_seedS build/full/sG_seedS   (each of the eight)
    same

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

Every clock is met on all eight runs, no hold violation was reported, every
configuration packed and the floorplan check passes on all eight, with the
HyperRAM reset copy at its fixed site. The release bar of
flow/full_report.py is met on both grades. On grade 7 the committed seed
keeps 2.3 % on clk_dec, short of the 3 % aim (README, known issue 1); its
other clocks keep 11.9 % or more.

Router1 took 256 to 337 s a run, eight runs side by side, one thread each,
with the CI run, the netlist smoke run and the long traces on the same
machine; `make full` took 1,169 s.

Crossings (seed 1): 56 synchronized crossings and 12 dual-clock memory data
paths on each grade, none over its bound; the slowest synchronized ones are
the board pin inputs (5.80 ns at grade 8, 7.01 ns at grade 7, bound 10 ns),
and the CK step takes 0.77 and 1.06 ns against 5.0 ns. Budgets: every
margin positive, the least the HyperRAM DQ write setup, 0.70 ns on grade 8;
read capture setup slack 1.23 and 0.89 ns; output link 1.344 ns at the
receiver on both grades.

## Before and after

| Run | Commit | Grade 8 | Grade 7 |
|---|---|---|---|
| run 12 | da95a70 | every clock met on seeds 1 to 4 | seeds 1, 2 and 4 met; seed 3 missed clk_sys (98.3) |
| run 13 | 9166c31 | every clock met on seeds 1 to 4 | seeds 1 and 2 met; seed 3 missed clk_dec (72.7), seed 4 clk_rx_a (100.0) |
| run 14 | 8e45ced | every clock met on seeds 1 to 4 | every clock met on seeds 1 to 4 |
| run 15 | 65a0c74 | every clock met on seeds 1 to 4; floorplan check failed on seed 2 | seeds 2 and 3 met; seeds 1 and 4 missed clk_rx_a (97.2, 91.7) |
| run 16 | 91e5d23 | the same as run 14 | the same as run 14 |
