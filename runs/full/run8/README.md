# Run 8: HyperRAM reset copy, bin RAM request bit, branch regions by receive clock

`make full RUN=run8` on the netlist of commit 683ae5b (RTL of 4a03866),
grades 8 and 7 on seeds 1 to 4. Changes from run 7: the HyperRAM controller
takes its own copy of the clk_sys reset flip-flop, the bin RAM's request bit
is found without the increment's carry chain, and the branch regions keep
only cells on their receive clock. figures.md, critical_paths.txt,
placement.png and crossings.md were written by flow/full_report.py (given
the commit, because the run's folders were copied aside before the next
run) and flow/crossings.py. The hierarchical synthesis for units.md was
stopped to free the build folder for run 9, so run 8 has no units.md; the
per-unit figures of run 7 (runs/full/run7/units.md) were made from nearly
the same RTL.

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 90.8 met | 107.1 met | 129.2 met | 120.5 met |
| 8 | 2 | 90.8 met | 101.6 met | 129.1 met | 124.2 met |
| 8 | 3 | 89.7 met | 108.4 met | 132.3 met | 126.2 met |
| 8 | 4 | 91.1 met | 104.2 met | 137.4 met | 127.4 met |
| 7 | 1 | 80.7 met | 89.5 MISSED | 115.0 met | 103.9 met |
| 7 | 2 | 82.5 met | 92.7 MISSED | 115.9 met | 110.0 met |
| 7 | 3 | 84.9 met | 90.4 MISSED | 112.6 met | 112.5 met |
| 7 | 4 | 78.5 met | 89.7 MISSED | 116.8 met | 108.8 met |

Grade 8 met every clock on all four seeds again; grade 7 missed clk_sys on
every seed. Every run routed (267,000 to 318,000 router iterations, 10 to
15 minutes each), no hold violation was reported, ecppack packed every
configuration, and the 55 routed crossings of grade 8 seed 1 all end in a
synchronizer or a request-and-acknowledge register (slowest: the pad
inputs, 5.6 and 6.0 ns).

The floorplan column failed on every run: 33 cells named after the output
framer's empty_dropped pulse lay 9 to 16 tiles outside the output region.
They are part of the host block's address decode, which synthesis names
after that net because the host counts the pulse.

## Cause

Every grade-7 miss, and the longest clk_sys path of every grade-8 seed,
was one path: from the QSPI target's reg_address through an address decode
that synthesis had shared between the statistics unit, the device block
and the HyperRAM controller, with cells at x = 34 to 76 and 8.2 to 8.6 ns
of routing, into the HyperRAM controller's read data register (2.54 ns of
logic). The same endpoint had limited grade 7 seed 4 of run 5 at
108.5 MHz. The output region pulled the decode cells named after the
framer's pulse towards the output pins. Fixed in run 9: the statistics unit
and the HyperRAM controller decode from their own copies of reg_read and
reg_address, and the output region leaves out the cells named after the
framer's dropped-frame pulses.

## Before and after

| Run | Commit | Grade 8 | Grade 7 |
|---|---|---|---|
| run 6 | b71039a | clk_sys missed on every seed (79.2 to 94.6) | clk_sys missed on every seed, clk_rx_b on seed 2 |
| run 7 | d0f863e | every clock met on seeds 1 to 4 | seeds 2 and 3 met every clock; seeds 1 and 4 missed clk_sys (99.0, 92.5) |
| run 8 | 683ae5b | every clock met on seeds 1 to 4 | clk_sys missed on every seed (89.5 to 92.7) through the shared host address decode |
