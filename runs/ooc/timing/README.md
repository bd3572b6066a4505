<!--
============================================================================
README.md
Out-of-context runs of the statistics, HyperRAM and host units
============================================================================
-->

# Out-of-context runs of the timing changes

## 1. Setup

The statistics unit, the HyperRAM controller and the host block were run
out of context with the setup of runs/ooc (section 1 there), on grades 8
and 7, at the targets and at the aims a third above them, on seeds 1 and 2
side by side:

    make ooc OOC_UNITS="stats hram host" OOC_SEEDS="1 2" OOC_RECORD=runs/ooc/timing/README.md

The other units were not run. Their RTL did not change.

<!-- ooc_summary.py table start -->

| Unit  | Netlist             | Clock     | Grade | Target (MHz) | Aim (MHz) | Achieved at the target (MHz) | Achieved at the aim (MHz) | Result              |
|-------|---------------------|-----------|-------|--------------|-----------|------------------------------|---------------------------|---------------------|
| host  | host_ooc            | clk_dec   | 8     | 66.67        | 88.9      | 361.5, 462.3                 | 361.5, 462.3              | target met, aim met |
| host  | host_ooc            | clk_rx_a  | 8     | 100          | 133       | 546.4, 324.6                 | 546.4, 324.6              | target met, aim met |
| host  | host_ooc            | clk_rx_b  | 8     | 100          | 133       | 469.3, 492.9                 | 469.3, 492.9              | target met, aim met |
| host  | host_ooc            | clk_sys   | 8     | 100          | 133       | 224.2, 212.0                 | 224.2, 212.0              | target met, aim met |
| host  | host_ooc            | clk_dec   | 7     | 66.67        | 88.9      | 357.0, 319.7                 | 357.0, 319.7              | target met, aim met |
| host  | host_ooc            | clk_rx_a  | 7     | 100          | 133       | 361.3, 300.9                 | 361.3, 300.9              | target met, aim met |
| host  | host_ooc            | clk_rx_b  | 7     | 100          | 133       | 452.7, 513.1                 | 452.7, 513.1              | target met, aim met |
| host  | host_ooc            | clk_sys   | 7     | 100          | 133       | 183.1, 197.7                 | 183.1, 197.7              | target met, aim met |
| host  | host_pads           | clk_sys   | 8     | 100          | none      | 247.6                        | on the pads               | target met          |
| host  | host_pads           | clk_sys   | 7     | 100          | none      | 223.8                        | on the pads               | target met          |
| hram  | hyperram_controller | clk_sys   | 8     | 100          | 133       | 172.1, 166.6                 | 172.1, 166.6              | target met, aim met |
| hram  | hyperram_controller | clk_sys90 | 8     | 100          | 133       | 403.9, 468.2                 | 403.9, 468.2              | target met, aim met |
| hram  | hyperram_controller | clk_sys   | 7     | 100          | 133       | 145.1, 154.1                 | 145.1, 154.1              | target met, aim met |
| hram  | hyperram_controller | clk_sys90 | 7     | 100          | 133       | 359.5, 412.2                 | 359.5, 412.2              | target met, aim met |
| hram  | hram_pads           | clk_sys   | 8     | 100          | none      | 153.4                        | on the pads               | target met          |
| hram  | hram_pads           | clk_sys90 | 8     | 100          | none      | 323.6                        | on the pads               | target met          |
| hram  | hram_pads           | clk_sys   | 7     | 100          | none      | 147.5                        | on the pads               | target met          |
| hram  | hram_pads           | clk_sys90 | 7     | 100          | none      | 278.6                        | on the pads               | target met          |
| stats | statistics          | clk_dec   | 8     | 66.67        | 88.9      | 204.0, 213.3                 | 204.0, 213.3              | target met, aim met |
| stats | statistics          | clk_rx_a  | 8     | 100          | 133       | 161.3, 164.4                 | 161.3, 164.4              | target met, aim met |
| stats | statistics          | clk_rx_b  | 8     | 100          | 133       | 160.3, 166.5                 | 160.3, 166.5              | target met, aim met |
| stats | statistics          | clk_sys   | 8     | 100          | 133       | 179.5, 174.0                 | 179.5, 174.0              | target met, aim met |
| stats | statistics          | clk_dec   | 7     | 66.67        | 88.9      | 182.4, 185.9                 | 182.4, 185.9              | target met, aim met |
| stats | statistics          | clk_rx_a  | 7     | 100          | 133       | 141.8, 139.1                 | 141.8, 139.1              | target met, aim met |
| stats | statistics          | clk_rx_b  | 7     | 100          | 133       | 149.1, 145.4                 | 149.1, 145.4              | target met, aim met |
| stats | statistics          | clk_sys   | 7     | 100          | 133       | 158.3, 159.1                 | 158.3, 159.1              | target met, aim met |

Generated by flow/ooc/ooc_summary.py from the nextpnr-ecp5 reports, seeds 1, 2: 26 rows, 0 aims missed, 0 errors.

<!-- ooc_summary.py table end -->

## 2. Result

The table above comes from the working tree at commit d54f2b0. The
statistics and HyperRAM stages were run at commit f901b07 and kept, because
their inputs did not change after it (the stage keys are the content of
every input), and the host stages were run at d54f2b0. Every unit meets its clocks on
both grades and both seeds, and every aim is met. The two grade-7 aims that
release 1.1 missed are now met on both seeds.

The figures at 91aaab3 (runs/ooc, seed 1) and here are listed below, in MHz.

| Unit and clock | 91aaab3, grade 8 | Here, grade 8 | 91aaab3, grade 7 | Here, grade 7 |
|---|---|---|---|---|
| statistics, clk_rx_a | 158.1 | 161.3, 164.4 | 138.3 | 141.8, 139.1 |
| statistics, clk_rx_b | 156.2 | 160.3, 166.5 | 132.8 | 149.1, 145.4 |
| statistics, clk_sys | 170.8 | 179.5, 174.0 | 142.0 | 158.3, 159.1 |
| HyperRAM controller, clk_sys | 140.7 | 172.1, 166.6 | 119.1 | 145.1, 154.1 |
| HyperRAM controller on its pads, clk_sys | 141.3 | 153.4 | 128.4 | 147.5 |

## 3. Causes and paths

The HyperRAM controller's grade-7 limit at 91aaab3 was the CAPTURE_READ_INDEX
check: the bus data register through two 32-bit differences and their zero
test into the read index (8.4 ns, 2.6 ns of it logic, on grade 7 seed 1 at
the aim). The check now lands in a register and the index is applied a
cycle later. The longest grade-7 clk_sys paths are now the register read
decode from the controller's own bus address register (seed 1, 1.50 ns of
logic and 5.39 ns of routing) and the ring's outstanding count (seed 2, 2.57
and 3.91 ns).

At 91aaab3 the statistics unit's grade-7 clk_rx_b limit (seed 1) was not
the take path of known issue 2 but a path inside one bin copy, from a
bypass register through the increment into the block RAM's write data (five
cells, 1.70 ns of logic and 5.83 ns of routing). The same kind of path is
still the longest on both receive clocks (clk_rx_b seed 1, 2.59 ns of logic
and 4.12 ns of routing), so that aim is met by a shorter route, not by a
change at its cause. The grade-7 clk_sys limit at 91aaab3 was the flush
FIFO's block RAM output into the RMW addend (5.21 ns clock to output and
logic, 1.83 ns of routing), which the head register removes. The longest
clk_sys path of seed 2 is now the codeword bin RAM's output into its own
read data register (5.05 ns clock to output, 1.24 ns of routing).

## 4. Not covered

Two seeds per unit were run, so the seed spread is known only from these
two. The other units were not run again, because their RTL did not change.
Hold time, the crossings' data paths and the global clock skew are not
timed out of context, as in runs/ooc.
