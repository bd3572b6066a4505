# Run 9: register-bus copies, host decode cells out of the output region

`make full RUN=run9` on the netlist of commit 972c3e8 (RTL of df7cc95; the
tree also held an uncommitted change to tb/top/tb.mk, which synthesis does
not read, hence the "-dirty" in figures.md), grades 8 and 7 on seeds 1 to 4.
Changes from run 8: the QSPI target loads copies of reg_read and reg_address
for the statistics unit and the HyperRAM controller, and the output region
leaves out the cells named after the framer's dropped-frame pulses.
figures.md, critical_paths.txt, placement.png, crossings.md and units.md
were written by the flow's scripts.

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 94.3 met | 95.4 MISSED | 121.6 met | 124.4 met |
| 8 | 2 | 94.4 met | 104.2 met | 127.8 met | 122.1 met |
| 8 | 3 | 94.3 met | 101.6 met | 125.5 met | 106.6 met |
| 8 | 4 | 91.1 met | 101.8 met | 123.0 met | 123.0 met |
| 7 | 1 | 85.7 met | 87.2 MISSED | 111.5 met | 109.3 met |
| 7 | 2 | 83.2 met | 89.0 MISSED | 110.3 met | 112.7 met |
| 7 | 3 | 76.4 met | 85.3 MISSED | 112.1 met | 100.0 met |
| 7 | 4 | 79.8 met | 84.3 MISSED | 108.2 met | 111.5 met |

Every run routed, no hold violation was reported, ecppack packed every
configuration, the floorplan check passed on all eight runs, and the 55
routed crossings of grade 8 seed 1 all end in a synchronizer or a
request-and-acknowledge register (crossings.md).

## Causes

- The copies did not exist in the netlist. Yosys merged every flip-flop
  with the same inputs, keep attribute or not: reg_read and its two copies
  were one flip-flop, reg_address merged with one of its copies, the
  HyperRAM controller's reset copy of run 8 was the clk_sys reset itself,
  and the ranking's four per-row decision copies of runs 6 to 9 were one.
  The host read path no longer limited any seed, but the clk_sys reset
  flip-flop moved to x = 23 to 37, y = 62 to 65.
- clk_sys on every missed seed, and the longest clk_sys path of every
  grade-8 seed: from that reset flip-flop, 3.7 ns of routing to the
  statistics unit's drain control at y = 16, 2.3 to 2.5 ns more across it,
  and six LUT levels into the reset input of branch B's drain state
  machine, where synthesis had merged the reset with the state machine's
  returns to idle.

Run 10 replaces the copies with a register stage of the bus for the
statistics unit and the HyperRAM controller (a stage adds a cycle, so it
keeps its purpose when merged), keeps the reset out of the drain launch,
drops the reset copy and writes the ranking's decision stage once.

## Before and after

| Run | Commit | Grade 8 | Grade 7 |
|---|---|---|---|
| run 7 | d0f863e | every clock met on seeds 1 to 4 | seeds 2 and 3 met every clock; seeds 1 and 4 missed clk_sys (99.0, 92.5) |
| run 8 | 683ae5b | every clock met on seeds 1 to 4 | clk_sys missed on every seed (89.5 to 92.7) |
| run 9 | 972c3e8 | seeds 2 to 4 met, seed 1 missed clk_sys (95.4) | clk_sys missed on every seed (84.3 to 89.0) |
