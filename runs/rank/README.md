<!--
============================================================================
README.md
Ranking, statistics and capture for two codes, out of context
============================================================================
-->

# Ranking, statistics and capture for two codes, out of context

## 1. Runs

The ranking now keeps six row blocks of parity registers (576 checks) and
takes each codeword's shift table from the frame's code. The RTL of commit
9c7d410 was synthesized with Yosys 0.69 and placed and routed with
nextpnr-ecp5 0.11.1, static placer, seed 1, at the aims of 133 MHz for
rx_clk and 100 MHz for clk_dec:

    make -f flow/ooc/ooc.mk ooc-rx-7-aim ooc-rx-8-aim

The files figures_grade7.txt and figures_grade8.txt and the rx_branch reports
beside this record are copies of that run's output. branch_rank has no
timing run of its own in flow/ooc/rx.sh, so its synthesized netlist from the
same run was placed alone with its clock at 133 MHz, once per grade:

    echo 'ctx.addClock("clk", 133)' > clocks.py
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
      --seed 1 --json build/ooc/rx/synth/branch_rank.json --pre-pack clocks.py \
      --report branch_rank.grade7.seed1.report.json

## 2. Result

The figures are listed below against the release RTL (runs/ooc, commit
91e5d23).

| Figure | Release 1.0 | Commit 9c7d410 |
|---|---|---|
| branch_rank LUT4 / CCU2C / FF | 1,808 / 29 / 935 | 3,051 / 36 / 1,471 |
| rx_branch LUT4 / FF | 3,229 / 3,556 | 4,576 / 4,105 |
| rx_branch placed TRELLIS_COMB | 4,728 | 6,011 |
| rx_branch rx_clk, grade 8 | 149.7 MHz | 151.6 MHz |
| rx_branch rx_clk, grade 7 | 131.6 MHz | 131.5 MHz |
| rx_branch dec_clk, grade 8 / 7 | 188.4 / 161.8 MHz | 183.4 / 160.7 MHz |
| branch_rank alone, grade 8 / 7 | not run | 161.0 / 154.5 MHz |

    rx_branch seed 1: rx_clk     131.51 MHz at 133.01 MHz FAIL
    rx_branch seed 1: rx_clk     151.61 MHz at 133.01 MHz PASS
    Info: 1.29 ns logic, 5.18 ns routing    (branch_rank alone, grade 7)

The rx_clk figure of rx_branch on grade 7 is the release's within 0.1 MHz
and still misses the aim. Its longest path is the link trainer's margin
arithmetic (best_end through the target comparison's carry chains into
lane_margin, 2.68 ns of logic and 4.92 ns of routing), not the ranking. The
ranking alone keeps 154.5 MHz on grade 7, and its longest path runs from a
column-select copy through its fan-out to a parity register, mostly routing.
The ranking's LUTs grow by 69 %, because every parity input now ORs the
taps of both shift tables (168 block edges of eight bits instead of 80).

## 3. Statistics and capture

The statistics (10-bit syndrome weights, STATS_CODE_SELECT) and the capture
staging (CODE_MISMATCH) were run at the aims on the RTL of commit ae9a606,
seed 1, with `make -f flow/ooc/ooc.mk ooc-stats-7-aim ooc-stats-8-aim
ooc-capture-7-aim`. The statistics figures are copied to stats/, and the
capture run's figures are quoted from its log.

| Netlist | Clock | Release 1.0, grade 8 / 7 | Commit ae9a606, grade 8 / 7 |
|---|---|---|---|
| statistics | clk_sys | 174.7 / 143.0 MHz | 170.8 / 142.1 MHz |
| statistics | clk_rx_a | 161.6 / 144.1 MHz | 158.1 / 138.3 MHz |
| statistics | clk_rx_b | 165.3 / 136.3 MHz | 156.2 / 132.8 MHz |
| statistics | clk_dec | 196.2 / 167.3 MHz | 183.1 / 181.3 MHz |
| capture | clk_sys | 178.9 / 153.7 MHz | not run / 152.9 MHz |
| capture | clk_dec | 201.6 / 172.6 MHz | not run / 176.9 MHz |

    seed 1: clk_rx_b   132.80 MHz at 133.01 MHz FAIL    (statistics, grade 7)

The statistics' clk_rx_b on grade 7 misses the aim by 0.2 MHz. Its longest
path starts at branch B's bin-RAM bypass register in the LLR histogram,
which this change does not touch, so the loss comes from the new placement
of an otherwise unchanged receive-side netlist. It was not run on another
seed. The statistics keep 12 DP16KD, so the 36-bit event still fits one
block RAM word.

## 4. Not run

The target runs (100 and 75 MHz), seeds 2 to 4, rx_read_path's
change-free figures beyond seed 1 and the full-size runs of both grades
were not made on this RTL. The ranking's own timing comes from a netlist
placed alone, without the demapper and framer around it.
