# Run 12: the release

`make full RUN=run12` on the RTL of commit da95a70: run 11's RTL and
regions with the statistics bin RAM's request bit found from the operand
without the adder (first tried in run 8). The netlist was synthesized from
the tree of 4d92c45 with that one file changed, before it was committed as
da95a70, so figures.md was written with that commit given.
critical_paths.txt, placement.png, crossings.md and units.md come from the
flow's scripts.

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 96.4 met | 122.7 met | 135.4 met | 122.4 met |
| 8 | 2 | 92.5 met | 116.4 met | 126.7 met | 129.8 met |
| 8 | 3 | 94.6 met | 115.6 met | 128.4 met | 120.6 met |
| 8 | 4 | 85.1 met | 117.1 met | 112.4 met | 129.5 met |
| 7 | 1 | 80.6 met | 100.3 met | 114.1 met | 109.1 met |
| 7 | 2 | 80.1 met | 108.3 met | 113.9 met | 107.6 met |
| 7 | 3 | 82.1 met | 98.3 MISSED | 107.6 met | 105.3 met |
| 7 | 4 | 85.2 met | 105.1 met | 106.9 met | 105.7 met |

Grade 8 meets every clock on all four seeds. Grade 7 meets every clock on
seeds 1, 2 and 4, the committed seed 1 included, and misses clk_sys on seed
3 (98.3 MHz). The release bar of the committed seed and one other is met on
both grades. Seed 1's grade-7 clk_sys margin is 0.3 % (100.29 MHz), so a
change of the netlist can lose it: the grade-7 results have moved by up to
8 MHz between runs of nearly the same RTL (runs 7 to 11).

Every run routed (566 to 1,041 s of router time), no hold violation was
reported, ecppack packed every configuration, and the 55 routed crossings
of grade 8 seed 1 all end in a synchronizer or a request-and-acknowledge
register (crossings.md; slowest the two pad inputs, 5.5 and 6.2 ns). The
floorplan column fails on grade 8 seed 1 and grade 7 seeds 1 and 3: one LUT
of a bank's read address (branch B's, and on grade 7 seed 3 branch A's)
lies 9 tiles outside its region, as in runs 7 and 11 (10 to 15 tiles).

The longest clk_sys path of grade 7 seeds 1 and 3 still runs from the
codeword histogram's bin RAM through its increment into the request
register (7.6 to 8.1 ns of routing): the path of the result bit remains in
the netlist beside the new one, and the gain of this run over run 11 comes
from the placement as much as from the change.

## Before and after

| Run | Commit | Grade 8 | Grade 7 |
|---|---|---|---|
| run 5 | 42e0398 | seeds 2 to 4 met, seed 1 unrouted | seeds 2 to 4 missed a receive clock, seed 1 unrouted |
| run 7 | d0f863e | every clock met on seeds 1 to 4 | seeds 2 and 3 met; seeds 1 and 4 missed clk_sys |
| run 11 | ae4f6bb | every clock met on seeds 1 to 4 | seed 2 met; seeds 1, 3 and 4 missed clk_sys |
| run 12 | da95a70 | every clock met on seeds 1 to 4 | seeds 1, 2 and 4 met; seed 3 missed clk_sys (98.3) |
