.. ============================================================================
.. record.rst
.. Out-of-context runs of the decoder
.. ============================================================================

Decoder, out of context
=======================

1. Runs
-------

Every run used flow/ooc/decoder.sh. It synthesizes ldpc_decoder with Yosys
0.69 (read_slang, synth_ecp5, once with -nowidelut and once without), then
places and routes the -nowidelut netlist with nextpnr-ecp5 0.11.1 (--85k
--package CABGA554 --out-of-context --placer static) on seeds 1 to 4 at speed
grade 8, and on seed 1 at grade 7 and with the wide-LUT netlist. clk is
constrained at 100 MHz, a third above clk_dec. figures.txt beside this record
holds the figures of the final run, and its JSON reports are kept with it.
Hold time is not reported by nextpnr-ecp5 and was not checked.

2. Area
-------

The first synthesis of the complete engine gave 17,472 LUT4, 4,774 CCU2C and
2 MULT18X18D. Yosys had turned every comparison and saturation of the
check-node unit into a carry chain (51 CCU2C per unit), and the code store's
index layer x 20 + position into multipliers. The comparisons, saturations
and the decrement of f(m) were rewritten as plain logic, and the code store
tables were laid out 32 entries per layer so that {layer, position} indexes
them. The unit fell to 10 CCU2C and 96 LUT4, and the engine to the figures of
the first run below.

3. Speed
--------

The first run met 100 MHz on every seed, but its grade-8 critical paths all
ran from a layer-loop FIFO block to the write-back adder of a check-node unit
at the far side of the die, with 5 to 6 ns of routing in 7.7 to 8.6 ns.

::

   clk-to-q  0.72  0.72 Source datapath.layer_fifo.block[5].ebr.DOB3
   routing   2.73  3.44 Net datapath.fifo_read_data[183] (98,46) -> (38,48)
   2.59 ns logic, 5.99 ns routing

At grade 7 the critical path was the sequencer's choice of the next context,
eight LUT levels from the context state to the stage-0 registers (9.56 ns).
The FIFO output got a fabric register, with its read one cycle earlier, and
the next phase is now chosen one cycle ahead into a register. The third run
met 100 MHz with a new worst path on seed 1, from the FIFO write counter
through the read-address subtractor to blocks on both sides of the die
(7.97 ns of routing). The read address became a register of its own, reset
with the write counter. Run 4 was made on that RTL, and the final run on the
same logic after internal signals of the control were renamed. In both the
worst paths of most seeds are in the job acceptance logic, from the context
states through the in-flight count to the context registers, and on one seed
of the final run in the first-column flag of the minimum search. The two runs
differ by up to 13 MHz on the same seed, which is the spread to expect from
synthesis and placement alone.

::

   clk-to-q  0.40  0.40 Source control.state[0]_TRELLIS_FF_Q_1.Q
   logic     0.18  1.29 Source control.reported[0]_LUT4_D.F
   2.83 ns logic, 5.06 ns routing

The figures of the runs are listed below.

==========================  ============  ============  ============  ============
Figure                      Run 1         Run 3         Run 4         Final run
==========================  ============  ============  ============  ============
LUT4, logic                 16,541        16,582        16,534        16,574
CCU2C                       992           992           992           992
TRELLIS_DPR16X4             360           360           360           360
Flip-flops                  12,327        13,215        13,236        13,236
PDPW16KD                    52            52            52            52
Fmax grade 8, seed 1        128.4 MHz     106.4 MHz     139.7 MHz     131.9 MHz
Fmax grade 8, seed 2        116.6 MHz     124.7 MHz     132.3 MHz     119.4 MHz
Fmax grade 8, seed 3        124.6 MHz     132.2 MHz     126.5 MHz     126.8 MHz
Fmax grade 8, seed 4        130.0 MHz     138.0 MHz     135.9 MHz     124.2 MHz
Fmax grade 7, seed 1        104.7 MHz     not run       114.3 MHz     106.7 MHz
Fmax grade 8, wide LUTs     122.9 MHz     not run       135.1 MHz     127.8 MHz
==========================  ============  ============  ============  ============

Run 2 was stopped during placement, because the result fields were changed
to read zero outside their valid cycles. Run 3 was stopped after its grade-8
seeds, when the read address was registered.

4. Wide LUTs
------------

Without -nowidelut the final design maps to 16,630 LUT4 with 748 PFUMX and 45
L6MUX21, so the wide multiplexers save no LUT4. Its seed-1 result at grade 8
is in the table above, and -nowidelut is kept.

5. Checks
---------

The smoke bench (tb/unit/decoder_smoke) and the unit test
(tb/unit/decoder) passed on the final RTL, and Verilator lint with -Wall was
clean with the waivers in flow/ooc/decoder.vlt. To show that the smoke bench
sees a column-order hazard, the stall table was built for a loop latency one
cycle short (P = 9) in a copy of the RTL, and the bench reported 45 failures
in its first seed, against none for the real table. With P = 7 it reported
42.

6. Two codes
------------

The engine was extended to the rate-3/4 code (specification 7.5) and clk_dec
lowered to 66.7 MHz (specification 7.6), so the aim became 88.9 MHz, a third
above it. Both runs used flow/ooc/decoder.sh through ``make -f
flow/ooc/ooc.mk ooc-decoder-8-aim ooc-decoder-7-aim DEC_MHZ_aim=88.9`` on
seed 1 of each grade. On the netlist of run 2, seeds 2 to 4 of grade 7 and
seed 2 of grade 8 were then placed and routed by calling flow/ooc/decoder.sh
pnr with the same settings. The reports and figures are in two_codes/run1 and
two_codes/run2. Runs at the 66.7 MHz target, and seeds 3 and 4 of grade 8,
were not made.

Run 1 was made on commit f02718f. Grade 8 met the aim at 96.9 MHz and grade 7
missed it at 83.3 MHz. On both grades the worst path was the write-back hold
of the sequencer, from the last-position compare through the cut check, the
backlog decrement, the hold subtraction and the new backlog of 2d + h into its
register, two carry chains in series behind eight LUT levels.

::

   clk-to-q  0.46  0.46 Source control.last_position_s0_TRELLIS_FF_Q_4.Q
   logic     0.21  1.50 Source control.last_read_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
   ...
             Sink control.backlog_TRELLIS_FF_Q_5.DI
   3.97 ns logic, 8.04 ns routing

The weight of a context's next phase now comes from a per-context register
set at the end of its previous phase, and the booking is made in the cycle
after the start, when nothing else depends on it (commit 1cbd5b9). Run 2 met
the aim on both grades. At grade 8 the worst path runs from the stage-0
position through the code store's first-read table to the reset of the
channel read fields, and at grade 7 from a group's first-position flag
through the minimum search to the held-result select of a check unit.

::

   clk-to-q  0.46  0.46 Source datapath.check[40].unit.first_s9_TRELLIS_FF_Q.Q
   ...
             Sink datapath.check[45].unit.final_index_TRELLIS_FF_Q_4.M
   1.92 ns logic, 7.64 ns routing

The figures are listed below beside the rate-5/6 engine's final run at its
own aim of 100 MHz.

==========================  ==============  ============  ============
Figure                      Rate 5/6 only   Run 1         Run 2
==========================  ==============  ============  ============
LUT4, logic                 16,574          18,374        18,544
CCU2C                       992             1,013         1,018
TRELLIS_DPR16X4             360             360           360
Flip-flops                  13,236          15,096        15,127
DP16KD                      52              55            55
Aim                         100 MHz         88.9 MHz      88.9 MHz
Fmax grade 8, seed 1        131.9 MHz       96.9 MHz      124.1 MHz
Fmax grade 7, seed 1        106.7 MHz       83.3 MHz      104.6 MHz
Fmax grade 8, seed 2        119.4 MHz       not run       134.2 MHz
Fmax grade 7, seeds 2-4     not run         not run       108.3, 118.9,
                                                          112.9 MHz
==========================  ==============  ============  ============

Most of the 1,970 added LUT4 and 1,891 flip-flops are the held result of
every check unit (17 bits each) and its select. Yosys mapped three of the code
store's tables to ROM blocks, which gives the three added DP16KD. Hold time
was not checked, as before.

On the RTL of run 2, three faults were put into copies and the smoke bench
of commit 3969361 (seed 1, 150 jobs of both codes) run on each. With every
hold forced to zero, the assertion against a write-back launched over a
running one stopped the run. With the stall table built for a loop latency of
9 it reported 117 failures, and with 20 readout columns for the rate-3/4 code
132. The unchanged RTL passed.
