# Probes before run 6

Single place-and-route runs made to decide the fixes of run 6, each with
flow/pnr.sh's nextpnr-ecp5 options unless a change is named. Figures are
nextpnr's achieved frequencies after routing, in MHz; grade 7 unless
marked. The targets are clk_dec 75, clk_sys 100 and both receive clocks 100.

## Router (netlist of commit 42e0398, no floorplan)

| Run | clk_dec | clk_sys | clk_rx_a | clk_rx_b | Outcome |
|---|---|---|---|---|---|
| run 5, seed 2, router1 | 83.4 | 93.8 | 93.2 | 101.6 | routed in 268,000 iterations |
| seed 2, router2 | 75.6 | 88.4 | 80.7 | 89.9 | routed in 285 s, every clock slower |
| seed 1, router2 | | | | | 8,700 nodes still overused after 13 iterations (about 25 minutes), stopped |
| seed 1, router2 --tmg-ripup | | | | | 8,600 nodes still overused after 13 iterations, stopped |

Router2 converged quickly on seed 2 but lost 5 to 13 % on every clock, and
it did not converge on seed 1 either. Router1 was kept, and the congestion
of seed 1 was taken to its placement: seed 1's placement had a wirelength
estimate of 370,500 against 321,600 to 347,400 for seeds 2 to 4 of run 5.

## Floorplan (netlist of commit 42e0398)

The two branch regions of flow/floorplan.py with branch_a.*, branch_b.* and
the whole statistics histograms of each branch.

| Run | clk_dec | clk_sys | clk_rx_a | clk_rx_b | Router1 |
|---|---|---|---|---|---|
| seed 1 | 85.5 | 101.2 | 107.5 | 112.6 | 251,200 iterations, 499 s |
| seed 2 | 91.1 | 102.3 | 106.1 | 109.1 | 251,400 iterations, 583 s |

Seed 1 routed, which it had not done in runs 4 and 5 within two and a half
hours, and its placement wirelength fell to 331,400. Every clock was met on
both seeds. The regions left 7 and 4 cells up to four tiles outside their
boundaries, which led to the strays rule of flow/check_floorplan.py. The
longest clk_sys path of seed 1 ran through the output framer, spread over
x = 17 to 79 and y = 15 to 81 with 8.2 ns of routing, which led to the
output region. A HeAP placement with the same regions took 120 s per
placer iteration and was stopped.

## Restructured RTL with the same floorplan (commit 9cf97c6)

| Run | clk_dec | clk_sys | clk_rx_a | clk_rx_b |
|---|---|---|---|---|
| seed 1 | 87.9 | 73.3 | 106.2 | 117.4 |
| seed 2 | 86.0 | 72.0 | 117.3 | 115.4 |
| seed 3 | 88.7 | 68.5 | 113.1 | 107.4 |
| grade 8, seed 1 | 98.0 | 73.0 | 130.7 | 132.6 |

The receive clocks gained up to 11 MHz, and their longest paths moved to the
link trainer's timers. clk_sys lost about 30 %: its longest path ran from
the statistics bus decode through the drain control into the histograms'
drain request registers and back, 3.7 ns of logic and 10 ns of routing
between x = 44 and x = 80. Those registers run on clk_sys but are named
after the histogram nets they feed, so the name prefix of the whole
histogram had pulled them into both branch regions. Run 6 constrains only
the histograms' bin RAM copies, which run on the receive clock alone.
