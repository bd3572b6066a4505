# Run 7: statistics drain launch registered, regions chosen by clock

`make full RUN=run7` on the netlist of commit d0f863e (RTL of 642d59f),
grades 8 and 7 on seeds 1 to 4. Changes from run 6: the statistics drain
launch reaches the drain state machines through a register and the flush
FIFO's taken count is a register; each branch region takes the branch and
its whole statistics histogram, less the clk_sys flip-flops named after the
histogram and their logic; the output region holds the output framer
alone. figures.md, critical_paths.txt, placement.png, crossings.md and
units.md were written by the flow's scripts.

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 100.5 met | 123.9 met | 118.1 met | 120.2 met |
| 8 | 2 | 100.1 met | 112.3 met | 131.5 met | 123.4 met |
| 8 | 3 | 95.2 met | 128.1 met | 127.5 met | 126.5 met |
| 8 | 4 | 92.6 met | 116.3 met | 124.3 met | 128.0 met |
| 7 | 1 | 87.5 met | 99.0 MISSED | 111.5 met | 108.1 met |
| 7 | 2 | 87.5 met | 101.5 met | 116.8 met | 107.9 met |
| 7 | 3 | 85.2 met | 102.2 met | 109.2 met | 100.0 met |
| 7 | 4 | 82.6 met | 92.5 MISSED | 102.7 met | 109.8 met |

Grade 8 met every clock on all four seeds, the committed seed 1 included.
Grade 7 met every clock on seeds 2 and 3 and missed clk_sys on seeds 1 and
4. Every run routed, in 258,000 to 287,000 router iterations and 11 to 13
minutes of routing with eight runs side by side. No hold violation was
reported and ecppack packed every configuration. The 55 routed crossings of
grade 8 seed 1 all end in a synchronizer or a request-and-acknowledge
register (crossings.md); the slowest are the pad inputs into their
synchronizers, at 5.6 ns.

The floorplan column failed on grade 8 seed 1 and grade 7 seed 1: one LUT
of branch B's bank read address, on clk_dec and with no flip-flop of its
own, lay 10 and 15 tiles outside region B. Every other selected cell was
inside or within eight tiles.

## Causes

- clk_sys, grade 7 seed 1 (and the longest clk_sys path of seed 2, which
  met at 101.5 MHz): from the clk_sys reset flip-flop, placed at the bottom
  left, 2.8 to 3.4 ns of routing to the HyperRAM controller's bus logic at
  x = 85 to 91, then eight LUT levels into launch_read's reset. Fixed in run
  8: the controller takes a second flip-flop of the same reset
  synchronizer stage, which asserts and releases in the same cycles.
- clk_sys, grade 7 seed 4: the codeword histogram's bin RAM, from a bypass
  register through the increment's carry chain to the request bit, with
  4.7 ns of routing through two LUTs placed far apart. Fixed in run 8: the
  result's top bit is found from the operand without the adder, with a
  simulation assertion against the adder's bit.
- clk_rx_b, grade 7 seed 3, met at 100.04 MHz: the link trainer's lane
  counters through its judging and grace logic into the tap timer, twelve
  LUT levels inside region B. Not changed.
- The bank read-address LUT outside region B: the branch regions keep only
  cells on their receive clock from run 8 on, and the bank's read side is
  left out by name as well.

## Before and after

| Run | Commit | Grade 8 | Grade 7 |
|---|---|---|---|
| run 5 | 42e0398 | seeds 2 to 4 met, seed 1 unrouted | seeds 2 to 4 missed a receive clock, seed 1 unrouted |
| run 6 | b71039a | clk_sys missed on every seed (79.2 to 94.6) | clk_sys missed on every seed (72.5 to 80.4), clk_rx_b on seed 2 |
| run 7 | d0f863e | every clock met on seeds 1 to 4 | seeds 2 and 3 met every clock; seeds 1 and 4 missed clk_sys (99.0, 92.5) |
