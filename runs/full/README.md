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
| run5 | 42e0398 | grade 8 met on seeds 2 to 4; grade 7 missed a receive clock on seeds 2 to 4; seed 1 stopped while routing on both grades |
| run6 | b71039a | clk_sys missed on every seed of both grades; every seed routed with the placement regions |
| run7 | d0f863e | every clock met on grade 8 seeds 1 to 4; grade 7 seeds 2 and 3 met, seeds 1 and 4 missed clk_sys |
| run8 | 683ae5b | grade 8 met on seeds 1 to 4; grade 7 missed clk_sys on every seed (register copies merged by synthesis) |
| run9 | 972c3e8 with changes | grade 8 seed 1 and grade 7 every seed missed clk_sys |
| run10 | eec66f3 | register-bus stage: clk_sys missed on every finished seed, two runs stopped while routing; not kept |
| run11 | ae4f6bb | run 7's RTL again: grade 8 met on seeds 1 to 4, grade 7 met on seed 2 only |
| run12 | da95a70 | grade 8 met on seeds 1 to 4; grade 7 met on seeds 1, 2 and 4, seed 3 missed clk_sys; floorplan check failed on three runs |
| run13_probes | d447e72 to 3f2d003 | grade-7 clk_sys probes: the clk_sys reset copies and the codeword bin RAM's request stage |
| repeat | da95a70 | repeat runs: the static placer made repeatable with one thread, the bank read side left out of the regions |
| run13 | 9166c31 | grade 8 met on seeds 1 to 4; grade 7 seed 3 missed clk_dec and seed 4 clk_rx_a; replaced for the decoder block RAMs' output register |
| run14 | 8e45ced | every clock met on all eight runs; replaced because the four-state fix changed the netlist |
| run15 | 65a0c74 | element-wise statistics netlist: grade 7 seeds 1 and 4 missed clk_rx_a, release bar not met; not kept |
| run16 | 91e5d23 | release 1.0: every clock met on all eight runs, the same as run 14 cell for cell |
| receive_paths | 01d16fd | receive time-base decode in register stages and the trainer's registered enables on release 1.0: grade 8 met on seeds 1 to 4, grade 7 seed 2 missed clk_rx_b (statistics path), floorplan check failed on all eight |
| io_registers | dc9820a | QSPI and HyperRAM pins in their I/O cells on release 1.0: grade 8 met on seeds 1 to 4, grade 7 missed clk_sys on every seed (statistics flush FIFO read) |
| run17 | 90d7382 | release 1.1 (both codes, clk_dec 66.67 MHz): grade 8 met on seeds 1 to 4, grade 7 met on seeds 1, 3 and 4, seed 2 missed clk_sys (99.3) |
| run18_probe | after 1.1 | statistics head register and take path on top of release 1.1: grade 8 met on seeds 1 to 4, grade 7 seed 4 missed clk_sys (95.1) on the register bus; not kept |
| run19_timing | d54f2b0 | statistics, register bus and QSPI pad paths at their causes: every clock met on all eight runs, grade 7 clk_sys 107.7 to 117.9; floorplan check failed on grade 8 seed 3 and grade 7 seed 1 (output region, 8 tiles) |
| run20 | 74be752 (RTL of e77ba5e) | release 1.2 RTL with the code decision and run19_timing's fixes: every clock met on all eight runs, floorplan check passed on all eight; the committed grade-7 seed kept 2.0 % on clk_sys (output framer's drop rule), fixed in dfafb0f |
| run21 | 0a0396c | framer's drop-rule split and the output region without the framer's drop pulses: clk_sys missed on all eight runs (88.0 to 100.0), the statistics codeword logic placed across the die from its reset copy; region restored |
| run22 | f91d135 | release 1.2: every clock met on all eight runs, grade 7 clk_sys 104.8 to 114.3, the committed grade-7 seed 7.6 % or more on every clock; floorplan, crossings and budgets pass on all eight |
| run23 | 2a2dd78 | adaptive modulation, first integration: every clock met on all eight runs, the committed grade-7 seed 11.6 % or more on every clock, grade 7 seed 2 clk_sys 100.2; floorplan, 73 crossings and budgets pass on all eight |
| run24 | 5debf98 | grade 7 seed 1 missed clk_sys (99.4) on the register decode shared with the statistics unit into FRAME_COUNT's reset; release bar not met on grade 7; fixed in 11c5824 |
| run25 | 11c5824 | release 1.3: every clock met on all eight runs, the committed grade-7 seed 11.2 % or more on every clock; floorplan, 73 crossings and budgets pass on all eight |
| run26 | 5691336 | release run after the mend of four release-1.3 faults: every clock met on all eight runs, the committed grade-7 seed 4.9 % or more on every clock, grade 7 seed 2 clk_sys 100.1; floorplan, 73 crossings under the Gray-bus bound and budgets pass on all eight |
