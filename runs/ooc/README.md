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
| decoder | ldpc_decoder        | clk       | 8     | 75           | 100       | 130.9                        | 130.9                     | target met, aim met    |
| decoder | ldpc_decoder        | clk       | 7     | 75           | 100       | 119.8                        | 119.8                     | target met, aim met    |
| rx      | rx_branch           | dec_clk   | 8     | 75           | 100       | 183.5                        | 183.5                     | target met, aim met    |
| rx      | rx_branch           | rx_clk    | 8     | 100          | 133       | 159.6                        | 159.6                     | target met, aim met    |
| rx      | rx_branch           | dec_clk   | 7     | 75           | 100       | 152.6                        | 152.6                     | target met, aim met    |
| rx      | rx_branch           | rx_clk    | 7     | 100          | 133       | 133.6                        | 133.6                     | target met, aim met    |
| rx      | rx_read_path        | dec_clk   | 8     | 75           | 100       | 154.4                        | 154.4                     | target met, aim met    |
| rx      | rx_read_path        | rx_a_clk  | 8     | 100          | 133       | 293.3                        | 293.3                     | target met, aim met    |
| rx      | rx_read_path        | rx_b_clk  | 8     | 100          | 133       | 305.4                        | 305.4                     | target met, aim met    |
| rx      | rx_read_path        | dec_clk   | 7     | 75           | 100       | 145.2                        | 145.2                     | target met, aim met    |
| rx      | rx_read_path        | rx_a_clk  | 7     | 100          | 133       | 238.5                        | 238.5                     | target met, aim met    |
| rx      | rx_read_path        | rx_b_clk  | 7     | 100          | 133       | 248.0                        | 248.0                     | target met, aim met    |
| sched   | scheduler           | clk_dec   | 8     | 75           | 100       | 109.7                        | 109.7                     | target met, aim met    |
| sched   | scheduler           | clk_dec   | 7     | 75           | 100       | 93.0                         | 93.0                      | target met, aim missed |
| sched   | output              | clk_dec   | 8     | 75           | 100       | 126.0                        | 126.0                     | target met, aim met    |
| sched   | output              | clk_sys   | 8     | 100          | 133       | 156.6                        | 156.6                     | target met, aim met    |
| sched   | output              | clk_sys90 | 8     | 100          | 133       | 1154.7                       | 1154.7                    | target met, aim met    |
| sched   | output              | clk_dec   | 7     | 75           | 100       | 107.5                        | 107.5                     | target met, aim met    |
| sched   | output              | clk_sys   | 7     | 100          | 133       | 124.1                        | 124.1                     | target met, aim missed |
| sched   | output              | clk_sys90 | 7     | 100          | 133       | 1009.1                       | 1009.1                    | target met, aim met    |
| capture | capture             | clk_dec   | 8     | 75           | 100       | 201.6                        | 201.6                     | target met, aim met    |
| capture | capture             | clk_sys   | 8     | 100          | 133       | 178.9                        | 178.9                     | target met, aim met    |
| capture | capture             | clk_dec   | 7     | 75           | 100       | 172.6                        | 172.6                     | target met, aim met    |
| capture | capture             | clk_sys   | 7     | 100          | 133       | 153.7                        | 153.7                     | target met, aim met    |
| host    | host_ooc            | clk_dec   | 8     | 75           | 100       | 424.3                        | 424.3                     | target met, aim met    |
| host    | host_ooc            | clk_rx_a  | 8     | 100          | 133       | 387.1                        | 387.1                     | target met, aim met    |
| host    | host_ooc            | clk_rx_b  | 8     | 100          | 133       | 473.5                        | 473.5                     | target met, aim met    |
| host    | host_ooc            | clk_sys   | 8     | 100          | 133       | 227.6                        | 227.6                     | target met, aim met    |
| host    | host_ooc            | clk_dec   | 7     | 75           | 100       | 352.4                        | 352.4                     | target met, aim met    |
| host    | host_ooc            | clk_rx_a  | 7     | 100          | 133       | 368.1                        | 368.1                     | target met, aim met    |
| host    | host_ooc            | clk_rx_b  | 7     | 100          | 133       | 411.0                        | 411.0                     | target met, aim met    |
| host    | host_ooc            | clk_sys   | 7     | 100          | 133       | 189.7                        | 189.7                     | target met, aim met    |
| host    | host_pads           | clk_sys   | 8     | 100          | none      | 225.4                        | on the pads               | target met             |
| host    | host_pads           | clk_sys   | 7     | 100          | none      | 207.3                        | on the pads               | target met             |
| hram    | hyperram_controller | clk_sys   | 8     | 100          | 133       | 138.3                        | 138.3                     | target met, aim met    |
| hram    | hyperram_controller | clk_sys90 | 8     | 100          | 133       | 453.7                        | 453.7                     | target met, aim met    |
| hram    | hyperram_controller | clk_sys   | 7     | 100          | 133       | 133.2                        | 133.2                     | target met, aim met    |
| hram    | hyperram_controller | clk_sys90 | 7     | 100          | 133       | 412.2                        | 412.2                     | target met, aim met    |
| hram    | hram_pads           | clk_sys   | 8     | 100          | none      | 140.9                        | on the pads               | target met             |
| hram    | hram_pads           | clk_sys90 | 8     | 100          | none      | 334.0                        | on the pads               | target met             |
| hram    | hram_pads           | clk_sys   | 7     | 100          | none      | 119.5                        | on the pads               | target met             |
| hram    | hram_pads           | clk_sys90 | 7     | 100          | none      | 225.9                        | on the pads               | target met             |
| stats   | statistics          | clk_dec   | 8     | 75           | 100       | 217.4                        | 217.4                     | target met, aim met    |
| stats   | statistics          | clk_rx_a  | 8     | 100          | 133       | 159.9                        | 159.9                     | target met, aim met    |
| stats   | statistics          | clk_rx_b  | 8     | 100          | 133       | 159.5                        | 159.5                     | target met, aim met    |
| stats   | statistics          | clk_sys   | 8     | 100          | 133       | 171.9                        | 171.9                     | target met, aim met    |
| stats   | statistics          | clk_dec   | 7     | 75           | 100       | 177.9                        | 177.9                     | target met, aim met    |
| stats   | statistics          | clk_rx_a  | 7     | 100          | 133       | 143.2                        | 143.2                     | target met, aim met    |
| stats   | statistics          | clk_rx_b  | 7     | 100          | 133       | 133.5                        | 133.5                     | target met, aim met    |
| stats   | statistics          | clk_sys   | 7     | 100          | 133       | 129.6                        | 129.6                     | target met, aim missed |

Generated by flow/ooc/ooc_summary.py from the nextpnr-ecp5 reports, seed 1: 50 rows, 3 aims missed, 0 errors.

<!-- ooc_summary.py table end -->

## 2. Result

The table above comes from one `make ooc` on the tree of this commit, with
the RTL of the release commit da95a70. Every unit meets its own clocks on
both grades, both pad runs included. Three aims are missed, all on
grade 7, where the margin above the target is still 23 % or more.

| Unit and clock | Grade 7 (MHz) | Longest path at grade 7 |
|---|---|---|
| scheduler, clk_dec | 93.0 against 100 | the deadline checker's slot read, subtraction and comparison into timed_out (3.27 ns logic, 7.48 ns routing) |
| output framer, clk_sys | 124.1 against 133 | the frame position count into the reset of the word counter (3.18 ns logic, 4.88 ns routing) |
| statistics, clk_sys | 129.6 against 133 | the codeword histogram's registered bin RAM data through the increment back into the RAM (1.84 ns logic, 5.87 ns routing) |

The other checks of the unit scripts passed on both grades. The routed
crossings of host_ooc (flow/crossings.py) are 11, with no problem, and the
HyperRAM controller's step from clk_sys to the falling edge of clk_sys90
takes 0.85 to 1.05 ns against its 5.0 ns budget, on its own pads too.

In every pair of runs the figures at the aims agree with those at the
targets to the last digit, so for these netlists the constraint did not
change what the placer and router built. The runs at the targets are kept,
because the targets are what a unit must meet.

## 3. Against the earlier runs

The earlier out-of-context records of each unit, in the folders beside
this one, were made on older RTL and mostly on seeds 1 to 4 at the aims.
Their seed-1 figures and this run's are compared below.

| Unit and clock | Earlier, grade 8 | Now, grade 8 | Earlier, grade 7 | Now, grade 7 |
|---|---|---|---|---|
| decoder, clk_dec | 131.9 | 130.9 | 106.7 | 119.8 |
| rx_branch, rx_clk | 160.6 | 159.6 | 138.8 | 133.6 |
| rx_branch, dec_clk | 179.6 | 183.5 | 159.5 | 152.6 |
| rx_read_path, dec_clk | 178.4 | 154.4 | 141.2 | 145.2 |
| scheduler, clk_dec | 109.7 | 109.7 | 93.0 | 93.0 |
| output path, clk_sys | 171.0 | 156.6 | 137.0 | 124.1 |
| capture, clk_dec | 201.6 | 201.6 | 172.6 | 172.6 |
| capture, clk_sys | 178.9 | 178.9 | 153.7 | 153.7 |
| host_ooc, clk_sys | 230.2 | 227.6 | 184.6 | 189.7 |
| HyperRAM controller, clk_sys | 127.9 | 138.3 | 110.7 | 133.2 |
| statistics, clk_rx_b | 130.4 | 159.5 | 118.4 | 133.5 |
| statistics, clk_sys | 152.6 | 171.9 | 129.2 | 129.6 |

The scheduler and the capture staging give the same figures as before, so
their netlists did not change. rx_read_path now also holds the capture read
port of the combiner, which was left undriven in its wrapper after the
capture read was added, so the bank address selection between decoder and
capture reads is timed again. Its clk_dec figure fell from 178.4 to 154.4 MHz
at grade 8, and the longest path now runs from the decoder's slot register
through that selection into a block RAM address of branch A (1.97 ns logic,
4.50 ns routing). The output path lost 14 to 15 MHz on both
grades with the output framer's changes since the earlier run, and the
HyperRAM controller and the statistics unit gained on clk_sys and the
receive clocks.

## 4. Not covered

Each unit was run on seed 1 alone, so the seed spread of this RTL is not
known. The earlier records saw up to 13 MHz between seeds of one netlist.
The statistics, HyperRAM, host and scheduler units are expected to change
before the release, and `make ooc` reruns only those whose inputs change.
Tool versions are not part of a stage's key, so a new Yosys or nextpnr-ecp5
needs the stages cleared by hand (build/ooc). Hold time is not reported out
of context, and the crossing data paths, the pads and the global clock
skew are not timed, as the per-unit records say. The receive lanes'
insertion delays come from flow/ooc/rx.insertion.sh, which `make ooc` does
not run.
