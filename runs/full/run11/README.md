# Run 11: run 7's RTL and regions repeated

`make full RUN=run11` on the tree that was then to be released: the RTL, flow/floorplan.py and
flow/check_floorplan.py of run 7 (commit d0f863e), with the ranking's
comments corrected. The netlist was synthesized from the tree of commit
ae4f6bb with one comment line of rtl/rank/branch_rank.sv not yet in its
final wording; figures.md was written by flow/full_report.py with that
commit given, because the netlist smoke run re-synthesized build/synth
before the report. critical_paths.txt, placement.png, crossings.md and
units.md come from the flow's scripts.

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 100.5 met | 123.9 met | 118.1 met | 120.2 met |
| 8 | 2 | 100.1 met | 112.3 met | 131.5 met | 123.4 met |
| 8 | 3 | 95.2 met | 128.1 met | 127.5 met | 126.5 met |
| 8 | 4 | 92.6 met | 116.3 met | 124.3 met | 128.0 met |
| 7 | 1 | 87.5 met | 99.0 MISSED | 111.5 met | 108.1 met |
| 7 | 2 | 87.5 met | 101.5 met | 116.8 met | 107.9 met |
| 7 | 3 | 80.9 met | 94.8 MISSED | 106.1 met | 112.5 met |
| 7 | 4 | 82.6 met | 92.5 MISSED | 102.7 met | 109.8 met |

Seven of the eight runs reproduced run 7 to the reported figure, and their
router iteration counts are the same. Grade 7 seed 3 did not: its placement
differed from run 7's from the placer's first estimates on (clk_sys 73.3
against 98.6 MHz), and it missed clk_sys at 94.8 MHz where run 7's had met
it at 102.2. The static placer runs in several threads, which is the
likely cause; it was not investigated further.

Grade 8 meets every clock on all four seeds. Grade 7 meets every clock on
seed 2 only, so its release bar (the committed seed 1 and one other) is not
met. Every run routed in 700 to 854 s of router time with eight runs side by
side, no hold violation was reported, ecppack packed every configuration,
and the 55 routed crossings of grade 8 seed 1 all end in a synchronizer or a
request-and-acknowledge register (crossings.md; slowest the two pad inputs,
5.0 and 5.6 ns).

The floorplan column fails on grade 7 and grade 8 seed 1: one LUT of
branch B's bank read address lies 10 and 15 tiles outside region B, as in
run 7.

## Causes of the grade-7 misses

- Seed 1 (99.0 MHz): from the clk_sys reset flip-flop, 3.4 ns of routing to
  the HyperRAM controller's bus logic, then eight LUT levels into
  launch_read's reset (run 7's path).
- Seed 3 (94.8 MHz) and seed 4 (92.5 MHz): the codeword histogram's bin
  RAM, from its read or bypass register through the increment's carry chain
  into the request bit, with the two ends placed far apart (run 7's seed 4
  path). The bin RAM change of run 8, which finds the result's top bit
  without the adder, addresses it, but it was not kept with the rest of
  runs 8 to 10.

## Before and after

| Run | Commit | Grade 8 | Grade 7 |
|---|---|---|---|
| run 5 | 42e0398 | seeds 2 to 4 met, seed 1 unrouted | seeds 2 to 4 missed a receive clock, seed 1 unrouted |
| run 6 | b71039a | clk_sys missed on every seed | clk_sys missed on every seed, clk_rx_b on seed 2 |
| run 7 | d0f863e | every clock met on seeds 1 to 4 | seeds 2 and 3 met; seeds 1 and 4 missed clk_sys |
| run 8 | 683ae5b | every clock met on seeds 1 to 4 | clk_sys missed on every seed |
| run 9 | 972c3e8 | seed 1 missed clk_sys | clk_sys missed on every seed |
| run 10 | eec66f3 | clk_sys missed on every finished seed | clk_sys missed on every finished seed |
| run 11 | ae4f6bb | every clock met on seeds 1 to 4 | seed 2 met; seeds 1, 3 and 4 missed clk_sys |

Run 12 then added the bin RAM request bit of run 8 and is the release (runs/full/run12).
