# Run 26: the release run of commit 5691336

`make full RUN=run26` from a fresh clone of commit 5691336, whose RTL,
constraints and flow mend four faults of release 1.3 (the frame time of
copies of two modulations decided without evidence, long jumps of the
sequence number, a late misread copy inside a short gap, and clk_dec
missing a one-cycle board reset), with build/ on an empty folder and the
crossing check bounding Gray-coded buses by the shorter of their two
periods. It ran beside the scheduler's out-of-context runs, line coverage
and the long traces, and took 35 min 49 s. figures.md, critical_paths.txt,
the crossings files, budgets.md, units.md and placement.png come from the
flow's scripts; this record is written from them and from the nextpnr-ecp5
logs (not kept).

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 93.8 met | 112.2 met | 137.0 met | 139.9 met |
| 8 | 2 | 87.9 met | 115.0 met | 133.9 met | 132.7 met |
| 8 | 3 | 90.7 met | 118.3 met | 141.7 met | 119.4 met |
| 8 | 4 | 90.9 met | 118.8 met | 146.7 met | 115.8 met |
| 7 | 1 | 76.5 met | 104.9 met | 115.4 met | 111.0 met |
| 7 | 2 | 77.1 met | 100.1 met | 119.4 met | 117.1 met |
| 7 | 3 | 82.0 met | 111.6 met | 122.3 met | 110.4 met |
| 7 | 4 | 82.8 met | 101.0 met | 116.3 met | 123.0 met |

Every clock is met on all four seeds of both grades. No hold violation was
reported, every configuration packed, and the floorplan check passes on all
eight. On grade 7 the committed seed keeps 14.8 % on clk_dec, 4.9 % on
clk_sys, 15.4 % on clk_rx_a and 11.0 % on clk_rx_b, so both aims hold:
every clock on every seed, and 3 % or more on every clock of the committed
seed. Grade 7 seed 2 keeps only 0.1 % on clk_sys (100.1 MHz) and seed 4
1.0 %. Each run has 73 synchronized crossings and 12 dual-clock memory
paths with no problem under the Gray-bus bound of specification 14.2, and
the interface budgets keep 0.450 ns or more. Grade 8 seed 1 uses 51,539
TRELLIS_COMB (50,922 in run 25) and 33,138 flip-flops (32,973).

## Critical paths of the committed grade-7 seed

| Clock | Path | Logic, routing |
|---|---|---|
| clk_dec (76.5) | the clk_dec reset copy into the scheduler's decision registers' reset (act_timeout) | 1.86, 11.21 ns |
| clk_sys (104.9) | the register bus address through the statistics unit's address decode, which synthesis shares with the framer's late pulse, into IRQ_STATUS | 2.12, 7.41 ns |
| clk_rx_a (115.4) | statistics histogram copy's older value into its take flag | 2.33, 6.33 ns |
| clk_rx_b (111.0) | the same in branch B's histogram | 2.33, 6.68 ns |

Against run 25, grade-7 clk_sys came down from 105.9 to 111.2 MHz to 100.1
to 111.6 MHz. The committed seed's path is the register decode into
IRQ_STATUS, of the same kind as run 24's miss into FRAME_COUNT's reset;
none of its cells is in the scheduler or the framer's period move. The
scheduler's own logic grew by about 210 LUT4 and 150 flip-flops (runs/ooc/
timeline), and out of context it keeps 95.3 MHz or more at grade 7.

## Not checked here

The placer's estimates of grade 7 seed 1 (clk_dec 54.1 MHz, clk_sys 77.8)
were far below the routed figures, as in earlier runs; only the routed
figures are used. nextpnr's hold check takes the skew of the global clock
nets as zero.
