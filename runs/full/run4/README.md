# Run 4: the fixes of run 3

`make full RUN=run4` on the netlist of commit 7ffac5e (RTL of dd0b1f9), grades
8 and 7 on seeds 1 to 4. The achieved frequencies are listed below, in MHz.
Grade 8 seed 1 was stopped while still routing, after more than 320,000
router iterations, once the other seven had shown the causes; the figures in
its row are its placement estimate, not a result.

| Grade | Seed | clk_sys90 | clk_sys (100) | clk_dec (75) | clk_rx_b (100) | clk_rx_a (100) | nextpnr |
|---|---|---|---|---|---|---|---|
| 8 | 1 | stopped | | | | | |
| 8 | 2 | 323.62 met | 112.70 met | 100.85 met | 118.51 met | 115.07 met | 0 |
| 8 | 3 | 282.33 met | 107.31 met | 102.76 met | 119.93 met | 112.20 met | 0 |
| 8 | 4 | 319.28 met | 117.14 met | 103.52 met | 123.99 met | 114.14 met | 0 |
| 7 | 1 | 278.55 met | 97.32 MISSED | 91.32 met | 85.39 MISSED | 101.06 met | 1 |
| 7 | 2 | 244.62 met | 98.15 MISSED | 83.87 met | 102.94 met | 95.79 MISSED | 1 |
| 7 | 3 | 251.00 met | 93.88 MISSED | 83.46 met | 103.77 met | 101.47 met | 1 |
| 7 | 4 | 252.91 met | 97.50 MISSED | 91.59 met | 104.49 met | 105.56 met | 1 |

Grade 8 met every clock on seeds 2 to 4 with the receive clocks at 112 to
124 MHz (run 3: 92.6 MHz on seed 2). Grade 7 missed clk_sys on every seed.

## Causes

The fixes of run 3 had added registers with the same inputs as others, and
Yosys merged them. The top level's copy of branch B's reset for the
statistics, the ranking's local copy and the trainer's local copy became one
flip-flop, placed by the statistics, so the ranking's reset path came back:

    stats_b_reset_TRELLIS_FF_Q.Q -> branch_b.rank.erased[1]_TRELLIS_FF_Q_84.DI
      1.71 ns logic, 10.00 ns routing (grade 7, seed 1)

The same happened to the statistics' registered copy of the register bus,
which was merged with the HyperRAM block's copy:

    hyperram.bus_address_TRELLIS_FF_Q_8.Q -> statistics.branch_drain[0]_TRELLIS_FF_Q.CE
      2.54 ns logic, 8.11 ns routing (grade 7, seed 3)

The third path was inside the statistics flush engine, from the heads of the
flush FIFOs through the round-robin choice to the pop of the codeword queue:

    statistics.branches[0].flush_fifo.head_valid_TRELLIS_FF_Q.Q -> statistics.codeword.queue_not_empty_TRELLIS_FF_Q.DI
      2.67 ns logic, 7.52 ns routing (grade 7, seed 2)

## Fixes, in run 5

| Path | Fix |
|---|---|
| merged reset and symbol copies | the copies' processes carry the keep attribute, which stops Yosys merging them (a two-register test module showed one flip-flop without it and two with it) |
| merged register bus copy | the statistics' bus registers load only on its own decoded writes, so they differ from the HyperRAM block's |
| flush engine | the source is chosen in one cycle and taken in the next (a new engine state), since one RMW takes at least 38 CK |

The statistics unit bench and all ten CI traces passed with the flush-engine
and bus changes before run 5 started.

Not checked in this run: the crossing table and the placement picture, which
come with the release run.
