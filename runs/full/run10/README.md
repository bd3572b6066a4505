# Run 10: register-bus stage (not kept)

`make full RUN=run10` on the netlist of commit eec66f3, grades 8 and 7 on
seeds 1 to 4. Changes from run 9: the statistics unit and the HyperRAM
controller took the register bus through a register stage in the QSPI
target, with their read data one cycle later and the device block's
delayed to meet it; the reset copy was removed; the drain launch no longer
took sys_reset; the ranking's decision stage was written once. The run was
stopped with grade 7 seed 4 and grade 8 seed 1 still routing (290,000 and
301,000 router iterations, 541 and 752 arcs left), so flow/full_report.py,
which needs every report, was not run; the figures below are nextpnr's log
lines after routing, and critical_paths.txt holds the longest clk_sys path
of each finished run, cut from the logs.

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | stopped while routing | | | |
| 8 | 2 | 94.5 met | 87.7 MISSED | 128.7 met | 129.4 met |
| 8 | 3 | 95.6 met | 99.5 MISSED | 122.3 met | 117.0 met |
| 8 | 4 | 92.0 met | 97.3 MISSED | 129.0 met | 125.1 met |
| 7 | 1 | 82.2 met | 79.2 MISSED | 104.2 met | 114.0 met |
| 7 | 2 | 85.0 met | 79.8 MISSED | 108.4 met | 111.1 met |
| 7 | 3 | 81.0 met | 92.3 MISSED | 109.7 met | 109.8 met |
| 7 | 4 | stopped while routing | | | |

clk_sys was slower than in runs 7 to 9 on both grades. Its longest paths
ran from the clk_sys reset flip-flop with 4.2 to 6.2 ns of routing into the
HyperRAM controller's bus logic or the statistics drain control, and from
the statistics unit's staged address copy through its bus decode, with the
statistics unit's cells spread from x = 38 to x = 106 and 8.3 to 10.3 ns of
routing. The stage did not shorten the decode paths, because the decode
sits after it.

Four single runs of a further variant (the statistics drain control on a
registered copy of the reset, on top of run 10's RTL, grades 7 and 8 on
seeds 1 and 2) were stopped unrouted when this run was read; their
placement estimates of clk_sys (63 to 68 MHz) were no better than run 10's.

Neither change was kept: the release returns to the RTL and regions of
run 7, and run 11 repeats that run on the release commit.
