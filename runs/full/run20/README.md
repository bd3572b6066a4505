# Run 20: release 1.2 RTL with the grade-7 fixes

`make full RUN=run19` in a work tree whose synthesis recorded commit
74be752 (RTL of e77ba5e), with the code decision and every statistics,
register-bus, HyperRAM and QSPI change of run19_timing. The folder was
renamed run20 afterwards, because run19_timing already records that
branch's own run. The build folder held earlier builds, but every flow stage
is keyed on its inputs' content, and synthesis ran anew. figures.md,
critical_paths.txt, the crossings files, budgets.md, units.md and
placement.png come from the flow's scripts. The run took 37 min 46 s beside
another eight-run place and route on the same machine.

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 91.4 met | 128.9 met | 139.4 met | 134.0 met |
| 8 | 2 | 89.9 met | 127.9 met | 143.6 met | 138.4 met |
| 8 | 3 | 90.3 met | 125.2 met | 134.1 met | 134.7 met |
| 8 | 4 | 87.4 met | 130.5 met | 143.8 met | 136.8 met |
| 7 | 1 | 77.5 met | 102.0 met | 124.1 met | 113.9 met |
| 7 | 2 | 78.9 met | 113.6 met | 129.1 met | 117.6 met |
| 7 | 3 | 77.3 met | 111.4 met | 116.0 met | 118.4 met |
| 7 | 4 | 81.0 met | 112.2 met | 115.4 met | 118.0 met |

Every clock is met on all four seeds of both grades, with no hold violation,
every configuration packed and the floorplan check passing on all eight.
Each run has 66 synchronized crossings (the OVERRULED_COUNT clear is the new
one) and 12 dual-clock memory paths with no problem, and the interface
budgets keep 0.450 ns or more. The aim of 3 % on every grade-7 clock of the
committed seed is missed by clk_sys on seed 1, at 2.0 %.

## Cause and fix

The grade-7 seed-1 clk_sys path is the output framer's drop rule for empty
frames: the distance from the last frame with data, a 24-bit subtraction on
a carry chain, and its window comparison through nine LUT levels in the
same cycle (3.10 ns logic, 6.70 ns routing). The mapper deepened the
comparison, as for every path shorter than the image's longest. The fix,
in the commit that follows this record, takes the subtraction in the cycle
in which the framer takes the frame and the comparison in the next, so the
decision is still ready in the first waiting cycle (specification 8.18).

The same commit leaves the framer's empty_dropped and late_dropped cells out
of the output region, because run19_timing found a cell of the register
block's write decode under that name 8 tiles outside the region on two of
its eight runs; this run did not show it.

Not run on this netlist: the netlist smoke test, the four-state run and the
long traces; the release run repeats them on the fixed RTL.
