<!--
============================================================================
README.md
HyperRAM controller out-of-context runs and their outcome
============================================================================
-->

# HyperRAM controller out-of-context runs

## 1. Setup

The controller (rtl/hyperram) was synthesized with Yosys 0.69 (synth_ecp5
-nowidelut) and placed and routed out of context with nextpnr-ecp5 0.11.1 for
the LFE5U-85F in the CABGA554 package, static placer, seeds 1 to 4 on grade 8
and on grade 7, by flow/ooc/hram.sh. clk_sys and clk_sys90 were both
constrained at 133 MHz, a third above the 100 MHz target. A ninth run
places the controller on its own bank-4 balls from constraints/figurehead.lpf
(flow/ooc/hram.pads.sv, grade 8 seed 1, clocks from the project PLL at
100 MHz). The final figures are in figures.txt beside this record, with the
nextpnr-ecp5 reports of the nine runs, all at commit 2967616. Section 5
records the rerun after the transaction timing and register bus changes,
grade 8 and grade 7 on seed 1 and the pad run, at commit a26babf. Its
figures.txt, grade8.seed1, grade7.seed1 and pads reports replace those of
commit 2967616, and the seed 2 to 4 reports are still those of 2967616.

The packer refuses ODDRX1F and IDDRX1F cells without a pad, so for these runs
each becomes a fabric register on its own clock, a tristate driver becomes an
AND with its enable, and the input registers are fed from two extra input
ports. Without that last step the stub tristates fed the read path from the
controller's own outputs, RWDS was a constant 0, and Yosys removed the whole
read capture (558 flip-flops instead of 802).

The script also reads the routed delay of the clk_sys to clk_sys90
falling-edge step from the cross-domain report of each log, since nextpnr
does not time it, and fails a run above 5.0 ns. The check was run once with
a budget of 0.5 ns on grade 8 seed 1 and failed as intended.

    grade8.seed1: clk_sys to negedge clk_sys90  0.91 ns against 0.50 ns FAIL

## 2. Result

Every run met its clocks, and the phase step stayed within 0.88 to 1.05 ns
against its 5.0 ns budget. The figures are listed below.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | clk_sys90 step |
|---|---|---|---|---|---|
| grade 8, out of context | 154.70 | 173.76 | 160.49 | 161.37 MHz | 0.91 to 0.92 ns |
| grade 7, out of context | 145.37 | 156.13 | 143.64 | 142.43 MHz | 0.88 to 1.05 ns |
| grade 8, on the pads | 164.61 MHz | | | | 0.91 ns |

Synthesis gives 955 LUT4, 202 CCU2C, 871 TRELLIS_FF, 32 TRELLIS_DPR16X4
(the block read buffer), 12 ODDRX1F and 9 IDDRX1F, and no EBR. Placement
reports 1,710 TRELLIS_COMB. The estimate for the controller and capture is
2,100 LUT and 4 EBR. On the pads nextpnr-ecp5 packs each DQ and RWDS
output and input register pair into one SIOLOGIC (mode IDDRX1_ODDRX1), 12
SIOLOGIC in all, and places the clk_sys90 falling-edge register beside the
CK pad.

## 3. Runs that changed the design

The first synthesis mapped the record slot address (slot × 768 words) and
the sweep addresses to two MULT18X18D blocks. Both are now two shifted
copies of the slot number, with an elaboration check on the record stride.

The first timing netlist reached 127.91 MHz at grade 8 seed 1. The path ran
from the write index through the ring-full subtraction, the discard decision
and a saturating drop counter whose overflow was found by a second
comparison. The counters now take their limit from the carry out of the sum,
count one cycle after the drop, and the ring check uses 12-bit indexes.

    ERROR: Max frequency for clock   'clk_sys': 127.91 MHz (FAIL at 133.01 MHz)
    Info: Max frequency for clock   'clk_sys': 143.66 MHz (PASS at 133.01 MHz)

With grade 7 run on all four seeds, seeds 2 and 3 missed the aim at 132.96
and 130.23 MHz, on the read-index check (two subtractions and a comparison
into the read index enables). The distance between the indexes is now a
register of its own. Seed 1 then missed at 129.13 MHz on the one remaining
subtraction and comparison, so the read-index write is now checked and
applied in the cycle after the write, against both indexes as they were in
the write's cycle. Host commands also latch their address, data and length
when written, which added 60 flip-flops.

The first run on the pads, with the block read buffer in a DP16KD, reached
116.6 MHz on clk_sys. Its worst path left the block RAM output (4.26 ns clock
to output) through the read-data selection, which the host block would have
to carry further. The buffer is now distributed RAM behind one output
register, and the same run reached 146.2 MHz. That cost 32 TRELLIS_DPR16X4
and put grade 7 seed 3 at 132.47 MHz, on the sequencer's magnitude
comparisons of its slot count in front of write_next. The phase windows now
open and close on equalities with the count.

    Info:      logic  0.00  4.44 Source sequencer.count_TRELLIS_FF_Q_DI_..._CCU2C_COUT$CCU2_COMB1.FCO
    Info:      setup  0.36  7.55 Source sequencer.write_next_TRELLIS_FF_Q.LSR

| Change | Grade 8 seeds 1 to 4 (MHz) | Grade 7 seeds 1 to 4 (MHz) |
|---|---|---|
| counters off the index chains | 143.66, 154.42, 153.12, 157.73 | 134.30, 132.96, 130.23, 134.95 |
| distance register | 149.95, 142.31, 143.60, 150.29 | 129.13, 133.19, 133.89, 133.39 |
| two-cycle read-index check | 169.00, 170.82, 170.88, 159.24 | 151.24, 141.28, 137.87, 144.74 |
| buffer in distributed RAM | 151.10, 162.95, 153.75, 167.73 | 138.73, 137.25, 132.47, 139.14 |
| phase windows on equalities | 154.70, 173.76, 160.49, 161.37 | 145.37, 156.13, 143.64, 142.43 |

## 4. Not covered

The out-of-context runs time the fabric only. The pad run places the real
cells, but nextpnr-ecp5 times no path through a pad and takes the skew of the
global clock networks as zero, so the clock skew between clk_sys and
clk_sys90 at the I/O cells is not covered. The interface budget of
specification section 10.11 rests on the database cell figures and assumed
clock and board terms instead. nextpnr's timing model has one corner per
grade, so no process, voltage or temperature spread is covered. The pad run
was made on grade 8 seed 1 only.

## 5. Rerun after the transaction and register bus changes

The controller now takes CS# low and high on the falling clk_sys edge
(ODDRX1F with D0 and D1 apart), holds CS# high 5 cycles after a write, and
registers the register bus before any decode, so that the QSPI target's
write data no longer reaches the read-index check in the same cycle. The
read-index check now uses two parallel differences whose high bits must be
zero. A read in the cycle after a write returns the written register's new
value through a bypass, because the unit bench reads back in that cycle.
The OOC stub now registers both ODDRX1F inputs, since the CS# cell uses
D1. The runs were made with SEEDS=1 GRADE7_SEEDS=1.

    grade8.seed1: clk_sys    127.88 MHz at 133.01 MHz FAIL
    grade7.seed1: clk_sys    110.71 MHz at 133.01 MHz FAIL
    pads: $glbnet$clk_sys  135.24 MHz at 100.00 MHz PASS
    grade7.seed1: clk_sys to negedge clk_sys90  0.88 ns against 5.00 ns PASS

Both out-of-context runs miss the 133 MHz aim and meet the 100 MHz target.
The worst grade-7 path starts at write_index, runs through the 32-bit
difference of the read-index check, its high-bit zero test and the bypass
into reg_read_data (3.52 ns logic, 5.51 ns routing). The worst grade-8 path
is the bypass's address decode into reg_read_data. Both exist only because
a read in the cycle after a write must see it. The register-bus changes
were made in three steps, listed below with the grade-8 and grade-7 seed-1
figures.

| Step | Grade 8 (MHz) | Grade 7 (MHz) | Pads, grade 8 (MHz) |
|---|---|---|---|
| before, commit 2967616 | 154.70 | 145.37 | 164.61 |
| bus registered, reads of next values | 124.01 | 107.64 | 105.10 |
| current values, bypass for the cycle after a write | 119.47 | 105.14 | 123.61 |
| sums from registers, late selects, commit a26babf | 127.88 | 110.71 | 135.24 |

Synthesis now gives 1,233 LUT4, 212 CCU2C, 832 TRELLIS_FF, 32
TRELLIS_DPR16X4, 12 ODDRX1F and 9 IDDRX1F, and placement 1,975
TRELLIS_COMB. Grade 8 and grade 7 were run on seed 1 only, so the seed
spread of this netlist is not known, and the whole image has not been
placed with it.

