<!--
============================================================================
README.md
Full-size runs of the receive stamp and trainer changes
============================================================================
-->

# Full-size runs of the receive path changes

The netlist was synthesized by `make synth` from a working tree whose RTL is
that of commit 01d16fd (the two-lane rule was not yet committed, hence the
`30492c7-dirty` in figures.md). The eight place-and-route runs are those of
`make full-pnr`, made two at a time instead of eight
(`flow/stage.sh build/full/sG_seedS ... flow/pnr.sh`), followed by `make
synth-units` and `make full-report RUN=receive_paths`. Run 15 had missed
clk_rx_a at grade 7 on seeds 1 and 4, on branch A's trainer and on its time
base's Gray-to-binary ripple. Both paths are gone from the top of every
receive clock: on all eight runs the longest clk_rx_a and clk_rx_b path is
the statistics unit's LLR histogram, from a bin RAM's update stage through
the sweep, credit and issue logic into another copy's operation bin and
read stage, ten to eleven LUT levels.

| Grade | Seed | clk_rx_a, run 15 | clk_rx_a, run 16 | clk_rx_a, here | clk_rx_b, run 16 | clk_rx_b, here |
|---|---|---|---|---|---|---|
| 8 | 1 | 117.0 | 126.7 | 140.1 | 123.6 | 130.5 |
| 8 | 2 | 123.7 | 125.4 | 126.8 | 120.4 | 118.5 |
| 8 | 3 | 126.4 | 116.8 | 122.1 | 125.0 | 128.8 |
| 8 | 4 | 126.7 | 121.2 | 129.5 | 124.3 | 128.5 |
| 7 | 1 | 97.2 missed | 113.4 | 107.2 | 113.0 | 107.7 |
| 7 | 2 | 104.0 | 113.1 | 120.6 | 115.0 | 98.2 missed |
| 7 | 3 | 110.1 | 112.5 | 116.3 | 109.6 | 108.1 |
| 7 | 4 | 91.7 missed | 111.8 | 111.0 | 116.1 | 105.9 |

All figures are in MHz. The run 15 and run 16 columns are read from
runs/full/run15/README.md and runs/full/run16/figures.md. Grade 8 meets
every clock on every seed. Grade 7 meets every clock on seeds 1, 3 and 4,
so flow/full_report.py reports the release bar met on both grades, but seed
2 misses clk_rx_b at 98.2 MHz on the statistics path above:

```
Info:   clk-to-q  0.46  0.46 Source statistics.branches[1].histogram.copies[2].bin_ram.update_stage_TRELLIS_FF_Q_3.Q
Info:      logic  0.21  7.29 Source statistics.branches[1].histogram.copies[1].bin_ram.operation_bin_LUT4_Z_2_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z
Info:      logic  0.21 10.07 Source statistics.branches[1].histogram.copies[1].bin_ram.operation_bin_LUT4_Z
```

The routed crossing check finds 56 synchronized crossings and 12 memory
paths on each grade with no problem, and the interface budgets keep a worst
margin of 0.703 ns (crossings.md, crossings_grade7.md, budgets.md).

The floorplan check fails on all eight runs, on the output region alone:
cells of the output framer's empty-frame drop logic (framer.empty_dropped)
lie 9 to 13 tiles outside the region, against the margin of 6. Run 15 had
failed it once on the same logic. The regions were not changed, and `make
full` would fail on this check.

Not run: seeds other than 1 to 4, the netlist smoke test on this netlist,
and a fresh clone. Grade-7 results moved by up to 17 MHz against run 16
although the receive changes add 212 flip-flops and remove 45 LUT4s, so the
statistics path is now the one that a netlist change can push below 100 MHz.
