<!--
============================================================================
README.md
Host block out-of-context runs and their outcome
============================================================================
-->

# Host block, out of context

## Setup

flow/ooc/host.sh at commit e7b2be5 (RTL of commit 80aefc6) synthesized the
QSPI target and the device register block with Yosys 0.69 (read_slang,
synth_ecp5 -nowidelut) and placed and routed them with nextpnr-ecp5 0.11.1
out of context (--85k --package CABGA554 --placer static) on seeds 1 to 4 at
grades 8 and 7. clk_sys and both receive clocks were constrained at 133 MHz
and clk_dec at 100 MHz, a third above their targets. The statistics and
HyperRAM read data enter through registers that stand for those blocks'
output registers. The IO tristate buffers are replaced by plain connections,
because nextpnr places them only on pads. A second netlist, host_pads, holds
the same block with clock_reset on the image's bank 1 balls and was routed
once per grade, so that nextpnr gives the pad-to-synchronizer and
register-to-pad routes. Every figure below is in figures.txt beside this
record.

## Result

Every clock met its constraint on every seed at both grades. The figures are
listed below.

| Clock | Constraint | Grade 8, seeds 1 to 4 (MHz) | Grade 7, seeds 1 to 4 (MHz) |
|---|---|---|---|
| clk_sys | 133 MHz | 230.2, 223.3, 224.9, 225.0 | 184.6, 183.1, 197.6, 190.9 |
| clk_dec | 100 MHz | 391.5, 385.2, 364.6, 399.8 | 310.7, 317.7, 330.4, 334.2 |
| clk_rx_a | 133 MHz | 341.1, 529.9, 414.8, 473.3 | 331.6, 292.3, 337.0, 288.4 |
| clk_rx_b | 133 MHz | 455.4, 436.7, 430.3, 454.3 | 345.8, 389.0, 385.4, 365.6 |

The longest clk_sys path runs from the target's address register through the
offset decode into the clear of FRAME_COUNT (5.46 ns at grade 7, seed 2).

    Info: 1.65 ns logic, 3.81 ns routing

The block takes 429 LUT4, 39 CCU2C and 757 TRELLIS_FF in synthesis, 521
TRELLIS_COMB after packing, and no EBR. Of the flip-flops, 360 are the
snapshot words (held and captured copies of 82 clk_dec bits and twice 49 rx
bits). The hold counters added to clock_reset take a further 36 LUT4, 16
CCU2C and 28 TRELLIS_FF (clock_reset alone, 106 LUT4 before and 142 after).

## Changes made on the way

The first netlist took 660 LUT4, 213 PFUMX and 103 L6MUX21 for the register
block alone (synth_ecp5 with wide LUTs allowed), because Yosys built the registered read case statement as a mux
tree on the offset bits. The offset is now decoded into a registered one-hot
select, and the read data are an AND-OR of it, which brought the block to
403 LUT4, 61 PFUMX and 13 L6MUX21 with the same read latency.

| Read path | LUT4 | PFUMX | L6MUX21 |
|---|---|---|---|
| case statement, registered | 660 | 213 | 103 |
| AND-OR of decoded offsets, registered | 570 | 164 | 69 |
| registered one-hot select, AND-OR | 403 | 61 | 13 |

## Pad routes

The routed delays from the bank 1 pads to the first synchronizer stage and
from the IO output registers to the pads are listed below. They enter the
QSPI budget of the specification.

| Net | Grade 8 (ns) | Grade 7 (ns) |
|---|---|---|
| qspi_sclk pad to synchronizer | 0.913 | 1.125 |
| qspi_cs_n pad to synchronizer | 0.891 | 0.852 |
| qspi_io pads to synchronizer | 0.747 to 0.838 | 0.852 to 1.005 |
| io_out registers to qspi_io pads | 1.135 to 1.197 | 1.290 to 1.437 |
| output enable to qspi_io pads | 2.751 to 3.326 | 2.303 to 3.663 |

nextpnr does not report the route from the qspi_cs_n pad to the LUT that
gates the output enable, because that path has no clocked end.

## Failed or unchecked

The routed-crossing check (flow/crossings.py) fails on both grades with 180
problems. Every problem is one bit of a snapshot word, a captured register
loaded from its held copy by request and acknowledge, which the check counts
as unsynchronized because only registers named stage1 are recognized. The
words settle in at most 1.37 ns at grade 8 and 1.61 ns at grade 7 against
the 10 ns bound, and every single-bit crossing ends in a synchronizer.

    grade 8 crossing | clk_dec | clk_sys | registers.dec_snapshot.captured | 82 | 1.20 | 10.0 |
    grade 8 crossings: 11 crossings, 180 problems

The check needs a rule for request and acknowledge words before it can pass.
Hold time is not reported by nextpnr-ecp5 and was not checked. The hold
counters of clock_reset are not in host_ooc, and the pad build ties the
receive and decoder status inputs off, so its own timing figures do not
stand for the block.
