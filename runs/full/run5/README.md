# Run 5: the release set

`make full RUN=run5` on the netlist of commit 42e0398, grades 8 and 7 on seeds
1 to 4, with the fixes of runs 3 and 4. figures.md, critical_paths.txt,
placement.png and crossings.md were written by flow/full_report.py and
flow/crossings.py from the six runs that finished, with seed 2 standing in
for the committed seed 1. The seed-1 runs of both grades were stopped while
still routing and reported no figures. units.md comes from the hierarchical
synthesis of the same commit.

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) | nextpnr |
|---|---|---|---|---|---|---|
| 8 | 1 | stopped while routing, no figures | | | | |
| 8 | 2 | 93.8 met | 118.9 met | 105.8 met | 119.6 met | pass |
| 8 | 3 | 99.3 met | 119.3 met | 113.4 met | 104.8 met | pass |
| 8 | 4 | 103.9 met | 121.5 met | 119.3 met | 121.5 met | pass |
| 7 | 1 | stopped while routing, no figures | | | | |
| 7 | 2 | 83.4 met | 93.8 MISSED | 93.2 MISSED | 101.6 met | fail |
| 7 | 3 | 87.3 met | 103.8 met | 97.8 MISSED | 93.9 MISSED | fail |
| 7 | 4 | 87.1 met | 108.5 met | 94.0 MISSED | 108.8 met | fail |

nextpnr reported no hold violation on any finished run, and ecppack packed
every configuration. The 55 routed crossings of grade 8 seed 2 all end in a
synchronizer or a request-and-acknowledge register and settle in at most
3.81 ns (crossings.md). The check was seen to fail on run 3's report, where
capture_enable reached its synchronizer from a gate, which led to the
register now in front of it.

## Grade 7

The grade-7 misses of run 5 are spread over three places: inside the
ranking, from its input register to the erasure flags; from the trainer and
byte aligner into the framer's symbol phase; and from the announce FIFO's
synchronized pointer into the output framer. Each is a path of 1.5 to 3.1 ns
of logic and 7.3 to 9.2 ns of routing:

    branch_a.rank.llr_TRELLIS_FF_Q_9.Q -> branch_a.rank.erased[0]_TRELLIS_FF_Q_88.DI
      1.71 ns logic, 9.02 ns routing (seed 2)
    branch_a.link.aligned_byte_staged_TRELLIS_FF_Q_6.Q -> branch_a.link.framer.symbol_phase_TRELLIS_FF_Q_1.LSR
      2.90 ns logic, 7.74 ns routing (seed 4)
    announce_fifo.write_pointer_synchronizer.stage2_TRELLIS_FF_Q_4.Q -> framer.frame_held_TRELLIS_FF_Q.CE
      3.08 ns logic, 7.58 ns routing (seed 2)
    branch_b.rank.llr_TRELLIS_FF_Q_22.Q -> branch_b.rank.erased[0]_TRELLIS_FF_Q_37.DI
      1.50 ns logic, 9.15 ns routing (seed 3)

The ranking of branch A spreads over a wide area (placement.png), and
routing stayed congested: the two seed-1 runs were past 180,000 router
iterations when they were stopped, against about 60,000 in run 2. The
fixes that followed in run 6 are a floorplan region that keeps branch A's
receive path and ranking near its pins and a registered stage inside the
ranking's syndrome tree.

## Before and after

| Run | Commit | Grade 8 | Grade 7 |
|---|---|---|---|
| run 3 | e6461a8 | seed 2 missed clk_rx_b (92.6) | seeds 2 to 4 missed clk_sys (89.4 to 93.6) and a receive clock |
| run 4 | dd0b1f9 | seeds 2 to 4 met | seeds 1 to 4 missed clk_sys (93.9 to 98.2) |
| run 5 | 42e0398 | seeds 2 to 4 met, seed 1 stopped while routing | seeds 2 to 4 missed a receive clock (93.2 to 97.8), seed 2 also clk_sys (93.8); seed 1 stopped while routing |
