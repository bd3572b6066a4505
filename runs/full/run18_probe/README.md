# Run 18: statistics path probe after release 1.1

Run 17 left every grade-7 path that sets clk_sys or a receive clock in the
statistics unit. Two changes to the statistics unit were made on top of the
release and run through `make full-pnr` (grades 8 and 7, seeds 1 to 4, the
release's flow) from their own tree:

- the flush FIFOs' and the event FIFO's block RAM read ends at a head
  register next to the block, so the 5.05 ns clock to output no longer
  leads through two LUTs into the RMW address registers (one cycle more of
  read latency, the same words in the same order);
- each bin copy keeps its take flag in two registers and picks its take bin
  from its own requests, and the window write strobes are decoded from the
  bus address ahead of the bus register, cutting the copy-to-copy path from
  8 to 5 LUT levels and the window-enable path from 5 to 2 in the unit's
  netlist.

Both passed the statistics bench, its planted faults, the HyperRAM bench and
the CI traces against the model.

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 95.0 met | 114.9 met | 147.3 met | 135.8 met |
| 8 | 2 | 87.1 met | 121.1 met | 146.4 met | 142.8 met |
| 8 | 3 | 88.5 met | 122.3 met | 137.6 met | 125.4 met |
| 8 | 4 | 85.9 met | 114.1 met | 138.2 met | 139.4 met |
| 7 | 1 | 82.5 met | 101.3 met | 126.0 met | 121.3 met |
| 7 | 2 | 86.4 met | 104.1 met | 123.9 met | 108.9 met |
| 7 | 3 | 79.4 met | 102.1 met | 123.2 met | 121.7 met |
| 7 | 4 | 84.1 met | 95.1 MISSED | 123.1 met | 117.9 met |

The receive clocks gained 10 to 20 MHz on grade 7, but clk_sys did not:
seed 4 missed it on the register bus, from the QSPI target's address
register to the HyperRAM controller's register read data (1.92 ns of logic,
8.60 ns of routing), and the committed seed kept only 1.3 % on the flush
engine's state into the codeword queue flag. The changes were not kept in
release 1.1, whose run 17 meets the release bar with 3.8 % or more on every
clock of the committed grade-7 seed; the grade-7 clk_sys paths of both runs
are routing across the die between units that the placement regions do not
hold together (README, known issue 1). The routed crossing and budget
checks and the floorplan check were not run on this probe.
