<!--
============================================================================
README.md
Out-of-context runs of every unit on both grades
============================================================================
-->

# Out-of-context runs

## 1. Setup

`make ooc` synthesizes each unit once with Yosys (read_slang, synth_ecp5)
and places and routes it with nextpnr-ecp5 0.11.1 out of context (--85k
--package CABGA554 --placer static, seed 1) on grades 8 and 7, each time at
the image's clocks (the targets) and again with every clock a third faster
(the aims). The targets are 100 MHz for clk_sys and the receive clocks and
75 MHz for clk_dec, and the aims 133 and 100 MHz. The unit scripts are
flow/ooc/*.sh, and flow/ooc/ooc.mk runs them through flow/stage.sh, keyed on
the content of each unit's scripts and wrappers and of every file that they
name, so a unit whose inputs did not change is not run again. Tool versions
are not part of the key. A second `make ooc` kept all 35 stages. With a
blank line added to flow/ooc/capture.sv the capture synthesis ran again,
and with it removed it ran once more, after which `make ooc` again kept all
35 stages.

The host block and the HyperRAM controller are also placed on their own
balls of the constraint file with the image's PLL (host_pads, hram_pads).
Those runs have only the targets. flow/ooc/ooc_summary.py reads every
nextpnr-ecp5 report and writes the table below. It fails when a report is
missing or has no timing, when a run was constrained at the wrong
frequency, or when a run at the targets misses a clock. A missed aim is
listed and does not fail. Checked on a made-up set of reports, it failed
on a target run at 98.3 MHz against 100 and on a target run constrained at
100 MHz instead of 75, and listed an aim run at 120 MHz against 133 as
missed without failing. The reports are copied beside this record, one
folder per unit, grade and clock set.

<!-- ooc_summary.py table start -->

| Unit    | Netlist             | Clock     | Grade | Target (MHz) | Aim (MHz) | Achieved at the target (MHz) | Achieved at the aim (MHz) | Result                 |
|---------|---------------------|-----------|-------|--------------|-----------|------------------------------|---------------------------|------------------------|
| decoder | ldpc_decoder        | clk       | 8     | 75           | 100       | 144.7                        | 144.7                     | target met, aim met    |
| decoder | ldpc_decoder        | clk       | 7     | 75           | 100       | 115.9                        | 115.9                     | target met, aim met    |
| rx      | rx_branch           | dec_clk   | 8     | 75           | 100       | 193.9                        | 193.9                     | target met, aim met    |
| rx      | rx_branch           | rx_clk    | 8     | 100          | 133       | 174.4                        | 174.4                     | target met, aim met    |
| rx      | rx_branch           | dec_clk   | 7     | 75           | 100       | 160.6                        | 160.6                     | target met, aim met    |
| rx      | rx_branch           | rx_clk    | 7     | 100          | 133       | 154.8                        | 154.8                     | target met, aim met    |
| rx      | rx_read_path        | dec_clk   | 8     | 75           | 100       | 154.4                        | 154.4                     | target met, aim met    |
| rx      | rx_read_path        | rx_a_clk  | 8     | 100          | 133       | 293.3                        | 293.3                     | target met, aim met    |
| rx      | rx_read_path        | rx_b_clk  | 8     | 100          | 133       | 305.4                        | 305.4                     | target met, aim met    |
| rx      | rx_read_path        | dec_clk   | 7     | 75           | 100       | 145.2                        | 145.2                     | target met, aim met    |
| rx      | rx_read_path        | rx_a_clk  | 7     | 100          | 133       | 238.5                        | 238.5                     | target met, aim met    |
| rx      | rx_read_path        | rx_b_clk  | 7     | 100          | 133       | 248.0                        | 248.0                     | target met, aim met    |
| sched   | scheduler           | clk_dec   | 8     | 75           | 100       | 107.7                        | 107.7                     | target met, aim met    |
| sched   | scheduler           | clk_dec   | 7     | 75           | 100       | 97.4                         | 97.4                      | target met, aim missed |
| sched   | output              | clk_dec   | 8     | 75           | 100       | 131.8                        | 131.8                     | target met, aim met    |
| sched   | output              | clk_sys   | 8     | 100          | 133       | 181.8                        | 181.8                     | target met, aim met    |
| sched   | output              | clk_sys90 | 8     | 100          | 133       | 1154.7                       | 1154.7                    | target met, aim met    |
| sched   | output              | clk_dec   | 7     | 75           | 100       | 111.5                        | 111.5                     | target met, aim met    |
| sched   | output              | clk_sys   | 7     | 100          | 133       | 150.2                        | 150.2                     | target met, aim met    |
| sched   | output              | clk_sys90 | 7     | 100          | 133       | 1009.1                       | 1009.1                    | target met, aim met    |
| capture | capture             | clk_dec   | 8     | 75           | 100       | 201.6                        | 201.6                     | target met, aim met    |
| capture | capture             | clk_sys   | 8     | 100          | 133       | 178.9                        | 178.9                     | target met, aim met    |
| capture | capture             | clk_dec   | 7     | 75           | 100       | 172.6                        | 172.6                     | target met, aim met    |
| capture | capture             | clk_sys   | 7     | 100          | 133       | 153.7                        | 153.7                     | target met, aim met    |
| host    | host_ooc            | clk_dec   | 8     | 75           | 100       | 390.5                        | 390.5                     | target met, aim met    |
| host    | host_ooc            | clk_rx_a  | 8     | 100          | 133       | 427.0                        | 427.0                     | target met, aim met    |
| host    | host_ooc            | clk_rx_b  | 8     | 100          | 133       | 406.7                        | 406.7                     | target met, aim met    |
| host    | host_ooc            | clk_sys   | 8     | 100          | 133       | 225.2                        | 225.2                     | target met, aim met    |
| host    | host_ooc            | clk_dec   | 7     | 75           | 100       | 314.2                        | 314.2                     | target met, aim met    |
| host    | host_ooc            | clk_rx_a  | 7     | 100          | 133       | 339.1                        | 339.1                     | target met, aim met    |
| host    | host_ooc            | clk_rx_b  | 7     | 100          | 133       | 375.7                        | 375.7                     | target met, aim met    |
| host    | host_ooc            | clk_sys   | 7     | 100          | 133       | 191.3                        | 191.3                     | target met, aim met    |
| host    | host_pads           | clk_sys   | 8     | 100          | none      | 259.2                        | on the pads               | target met             |
| host    | host_pads           | clk_sys   | 7     | 100          | none      | 211.3                        | on the pads               | target met             |
| hram    | hyperram_controller | clk_sys   | 8     | 100          | 133       | 138.3                        | 138.3                     | target met, aim met    |
| hram    | hyperram_controller | clk_sys90 | 8     | 100          | 133       | 453.7                        | 453.7                     | target met, aim met    |
| hram    | hyperram_controller | clk_sys   | 7     | 100          | 133       | 133.2                        | 133.2                     | target met, aim met    |
| hram    | hyperram_controller | clk_sys90 | 7     | 100          | 133       | 412.2                        | 412.2                     | target met, aim met    |
| hram    | hram_pads           | clk_sys   | 8     | 100          | none      | 148.3                        | on the pads               | target met             |
| hram    | hram_pads           | clk_sys90 | 8     | 100          | none      | 285.1                        | on the pads               | target met             |
| hram    | hram_pads           | clk_sys   | 7     | 100          | none      | 123.2                        | on the pads               | target met             |
| hram    | hram_pads           | clk_sys90 | 7     | 100          | none      | 253.5                        | on the pads               | target met             |
| stats   | statistics          | clk_dec   | 8     | 75           | 100       | 196.2                        | 196.2                     | target met, aim met    |
| stats   | statistics          | clk_rx_a  | 8     | 100          | 133       | 161.6                        | 161.6                     | target met, aim met    |
| stats   | statistics          | clk_rx_b  | 8     | 100          | 133       | 165.3                        | 165.3                     | target met, aim met    |
| stats   | statistics          | clk_sys   | 8     | 100          | 133       | 174.7                        | 174.7                     | target met, aim met    |
| stats   | statistics          | clk_dec   | 7     | 75           | 100       | 167.3                        | 167.3                     | target met, aim met    |
| stats   | statistics          | clk_rx_a  | 7     | 100          | 133       | 144.1                        | 144.1                     | target met, aim met    |
| stats   | statistics          | clk_rx_b  | 7     | 100          | 133       | 136.3                        | 136.3                     | target met, aim met    |
| stats   | statistics          | clk_sys   | 7     | 100          | 133       | 143.0                        | 143.0                     | target met, aim met    |

Generated by flow/ooc/ooc_summary.py from the nextpnr-ecp5 reports, seed 1: 50 rows, 1 aims missed, 0 errors.

<!-- ooc_summary.py table end -->

## 2. Result

The table above comes from `make ooc` in a fresh clone of commit 65a0c74
(every unit), repeated after that clone was moved to commit 91e5d23, the
release 1.0 code, where only the statistics unit's stages ran again because
only its inputs had changed; the other units' RTL is the same in both
commits. The receive path's rows were made again by `make -f
flow/ooc/ooc.mk ooc-rx` on commit 01d16fd, after the stamp decode moved to
the framer and the trainer's comparisons were registered (rx/record.rst,
section 5). The summary was then written from those reports and the
committed reports of the other units, which were not run again. Every unit
meets its own clocks on both grades, both pad runs included. One aim is
missed, on grade 7:

| Unit and clock | Grade 7 (MHz) | Longest path at grade 7 |
|---|---|---|
| scheduler, clk_dec | 97.4 against 100 | the deadline check: the selected deadline through the 24-bit elapsed-time subtraction and comparison into its flag, as in the full-size runs |

At the release rx_branch missed its grade-7 aim at 131.6 MHz, with the
trainer's lane margin arithmetic (from best_start through target into
lane_margin) as its longest rx_clk path. On 01d16fd it reaches 154.8 MHz at
grade 7 and 174.4 MHz at grade 8, and its longest rx_clk path on both grades
is the demapper's multiplier into its product register (6.46 ns at grade 7,
of which 3.96 ns is the cells' own delay).

The other checks of the unit scripts passed on both grades. In every pair
of runs the figures at the aims agree with those at the targets, so for
these netlists the constraint did not change what the placer and router
built.

## 3. Against the earlier runs

The previous record gave the figures of the RTL of da95a70. The changes
since are the decoder block RAMs' port A output register (runs/bram,
section 5), the statistics unit's register and reset changes and the
HyperRAM controller's reset copy.

| Unit and clock | da95a70, grade 8 | Release, grade 8 | da95a70, grade 7 | Release, grade 7 |
|---|---|---|---|---|
| decoder, clk | 130.9 | 144.7 | 119.8 | 115.9 |
| rx_branch, rx_clk | 159.6 | 149.7 | 133.6 | 131.6 |
| scheduler, clk_dec | 109.7 | 107.7 | 93.0 | 97.4 |
| output path, clk_sys | 156.6 | 181.8 | 124.1 | 150.2 |
| HyperRAM controller, clk_sys | 138.3 | 138.3 | 133.2 | 133.2 |
| statistics, clk_sys | 171.9 | 174.7 | 129.6 | 143.0 |

At commit 9166c31, before the block RAM change, the decoder reached 93.1
MHz at grade 7, its longest path starting at the hard-decision memory's
unregistered DOA clock-to-out of 4.85 ns; with both output registers set it
reaches 115.9 MHz.

## 4. Not covered

Each unit was run on seed 1 alone, so the seed spread of this RTL out of
context is not known; the full-size runs saw up to 20 MHz on one clock
between seeds of one netlist. Tool versions are not part of a stage's key,
so a new Yosys or nextpnr-ecp5 needs the stages cleared by hand
(build/ooc). Hold time is not reported out of context, and the crossing
data paths, the pads and the global clock skew are not timed, as the
per-unit records say. The receive lanes' insertion delays come from
flow/ooc/rx.insertion.sh, which `make ooc` does not run.
