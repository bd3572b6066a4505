# Full-size runs

Each folder is one `make full` run of the whole image, with its figures,
critical path excerpts, a picture of the placement and a short record.

| Run | Commit | Outcome |
|---|---|---|
| run1 | 73ae197 | grade 8 met on seeds 1 to 4; grade 7 missed clk_sys (98.0 MHz) and clk_rx_a (95.1 MHz) |
| run2 | af9bea8 | every clock met on grade 8 seeds 1 to 4 and on grade 7 seed 1 |
| run3_probe | 12475ec | grade 8 and 7 seed 1: the receive clocks at 50 MHz (trainer), clk_sys and clk_dec short |
| run3 | f5e14b8 | four runs finished, all missed a clock; four stopped after the causes were found |
| run4 | 7ffac5e | grade 8 met on seeds 2 to 4; grade 7 missed clk_sys on every seed |
| run5 | 42e0398 | grade 8 met on seeds 2 to 4; grade 7 missed a receive clock on seeds 2 to 4; seed 1 unfinished on both grades |
