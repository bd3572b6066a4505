.. ============================================================================
.. record.rst
.. Out-of-context runs of the scheduler and output path
.. ============================================================================

Scheduler and output path, out of context
=========================================

1. Runs
-------

Every run used flow/ooc/sched.sh, which synthesizes with Yosys 0.69
(read_slang, synth_ecp5 -nowidelut) and places and routes with nextpnr-ecp5
0.11.1 (--85k --package CABGA554 --speed 8 --out-of-context --placer
static). Clocks were constrained at the required frequencies, clk_dec at
75 MHz and clk_sys and clk_sys90 at 100 MHz, and the achieved figures are
compared with the aims of 100 MHz and 133 MHz. The framer was built with
USE_ODDR = 0, because the ODDRX1F cells need pads. The reports of the final
run on seed 1 are kept beside this record.

2. Area and speed
-----------------

The first complete version kept the codeword table in flip-flops with a
16-to-1 multiplexer per field and read port, and computed every time
comparison and offset update in its own carry chain. It closed at 75 MHz
but used 4,159 LUT4 in the scheduler alone.

The table moved to distributed RAM with one read port for the ledger,
whose reads of m, m - 2 and m - 3 were serialized, and one for completions.
The hard-decision gate became a single register, because the decoder sends
a job's columns straight after its done. That saved about 1,000 LUT4. The
timeline then took all its steps through one adder, the six time
comparisons took turns on one comparator, comparisons with constants were
written as gates, and the gap mask was replaced by whole sequence numbers
in the table. The scheduler fell to 2,275 LUT4, and its Fmax fell to
78 MHz. The critical path ran from the ledger queue's head through the
table read and the sequence compare into the queue's read pointer.

The ledger address and event were moved into registers, and the readiness
differences were registered with a two-cycle settle before each decision.
The last critical path ran through the multiply-add of a gap's predicted
time, which moved one cycle later. The final critical path is the deadline
checker's operand selection, subtraction and comparison (9.3 ns).

::

   Info: Max frequency for clock 'clk_dec': 107.57 MHz (PASS at 75.00 MHz)
   Info:         TRELLIS_COMB:    2279/  83640     2%
   Info: Max frequency for clock   'clk_sys': 155.04 MHz (PASS at 100.00 MHz)

The scheduler's figures at each step, on seed 1, are shown below.

==============================  ============  ===========  ==========  =====
Version                         TRELLIS_COMB  TRELLIS_FF   RAMW        Fmax
==============================  ============  ===========  ==========  =====
Table in flip-flops             4,159         1,222        44          80.7
Table in distributed RAM        3,141         905          43          91.2
One adder and one comparator    2,275         963          47          78.2
Ledger address registered       2,246         983          47          89.4
Readiness registered (final)    2,279         1,078        47          107.6
==============================  ============  ===========  ==========  =====

The final design on three seeds is shown below, in MHz. Seeds 2 and 3 ran
before a last edit that changed no logic.

=====  ================  ================  ================
Seed   scheduler         output, clk_dec   output, clk_sys
=====  ================  ================  ================
1      107.57            129.79            155.04
2      111.83            123.40            158.50
3      111.31            127.36            149.93
=====  ================  ================  ================

3. Budget
---------

The customer's estimate for the scheduler and fixed-delay output is 2,500
LUT4 and 6 EBR. The final figures after packing are shown below.

================  ============  ===========  ======  ====
Module            TRELLIS_COMB  TRELLIS_FF   RAMW    EBR
================  ============  ===========  ======  ====
scheduler         2,279         1,078        47      0
output_buffer     560           114          31      2
output_framer     454           278          0       0
================  ============  ===========  ======  ====

The scheduler and output buffer together use 2,839 LUT4, 14 % above the
estimate, and 2 of the 6 EBR. The framer belongs to the output link and
counts against that line of the estimate. The largest parts left are the
timeline's operand selection (about 330 LUT4), the descriptor handling
and readiness logic, and the buffer's column queue and 96-to-72 repacking,
which the two-EBR layout of section 8.9 requires.

4. Not checked
--------------

Hold time and the routed delay of the quasi-static crossings were not
checked here, because they belong to the top-level run. The ODDRX1F outputs
and their pads were not placed.

5. Statistics events, capture offer and timeline outputs
--------------------------------------------------------

The scheduler gained the statistics events, the cutoff queue, the capture
offer with each copy's descriptor fields, and the timeline outputs. These
runs used the RTL of commit 4279b50, with clk_dec constrained at 100 MHz and
clk_sys and clk_sys90 at 133 MHz (SCHED_DEC_MHZ=100, SCHED_SYS_MHZ=133), a
third above the image's clocks, on grades 8 and 7 through SPEED. The version
before these changes (commit 5ae92d1) was run again at the same constraints
for comparison. The reports of seed 1 on each grade are kept beside this
record as s8_seed1_* and s7_seed1_*.

The first version stored every descriptor field of an absent copy as zero
and read the slots and reference time through a second port of the
placement memory, which took 1,695 LUT4 and 112 distributed RAM cells after
synthesis. Zeroing an absent copy in the loader instead, and keeping the
slots beside the copy and the reference time beside the cutoff, brought it
to 1,564 LUT4 and 105 cells. The scheduler before and after is shown below,
on grade 8 seed 1 after packing.

================  ============  ===========  ======  ==============
Version           TRELLIS_COMB  TRELLIS_FF   RAMW    Fmax, clk_dec
================  ============  ===========  ======  ==============
commit 5ae92d1    2,269         1,078        47      107.26
commit 4279b50    2,890         1,278        105     109.66
================  ============  ===========  ======  ==============

The growth of 621 TRELLIS_COMB is mostly distributed RAM: the two copy
memories of 71 bits, the wider result memory with its second read port, a
third read port of the static memory and the cutoff queue. The figures on
every run are listed below in MHz.

=====  =====  ===============  ================  ================
Grade  Seed   scheduler        output, clk_dec   output, clk_sys
=====  =====  ===============  ================  ================
8      1      109.66           123.53            171.00
8      2      112.63           127.94            165.51
8      3      112.47           129.43            160.13
7      1      93.04 (fail)     106.97            137.01
=====  =====  ===============  ================  ================

On grade 7 the scheduler misses the 100 MHz aim and meets the 75 MHz of
clk_dec with 24 % margin. The version before these changes gives 92.93 MHz
there, so the miss is not caused by them. Its critical path is the deadline
checker's running-slot read, subtraction and comparison into timed_out.

::

   ERROR: Max frequency for clock 'clk_dec': 93.04 MHz (FAIL at 100.00 MHz)
   Info: Max frequency for clock 'clk_dec': 109.66 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock   'clk_sys': 137.01 MHz (PASS at 133.01 MHz)

The new logic is off every reported critical path. sched.sh now runs the
output path after a scheduler timing failure and exits with a failure at
the end, so the grade-7 output figures above come from the same script run.

6. Two codes at clk_dec 66.67 MHz
---------------------------------

The scheduler gained the cycle ledger's grant table, the code of each
attempt, the code-mismatch rule and the per-copy code, and the framer the
rate-3/4 frame length. clk_dec moved to 600 MHz / 9, so the targets are
66.67 MHz for clk_dec and 100 MHz for clk_sys, and the aims a third above
them 88.9 and 133 MHz. The runs below are `make -f flow/ooc/ooc.mk -j2
ooc-sched-7-aim ooc-sched-7-target ooc-sched-8-aim ooc-sched-8-target` on
the RTL of commit 62628fb, seed 1, with Yosys 0.69 and nextpnr-ecp5 0.11.1.
Their reports are kept in two_codes/, one folder per grade and clock set.
The figures in MHz are listed below.

=====  ===========  ==================  ================  ================
Grade  Clock set    scheduler, clk_dec  output, clk_dec   output, clk_sys
=====  ===========  ==================  ================  ================
8      target       113.21              124.67            179.31
8      aim          113.21              124.67            179.31
7      target       98.19               107.07            152.39
7      aim          98.19               107.07            152.39
=====  ===========  ==================  ================  ================

Every target and every aim is met. On grade 7 the scheduler keeps 10.4 %
above the 88.9 MHz aim and 47 % above the 66.67 MHz target, where the
release code missed the former aim of 100 MHz at 97.4 MHz. The deadline
check is no longer the longest path. The grade-7 critical path now runs
through the timeline's single adder into the reset of its step register,
10.18 ns of which 3.06 ns is logic and 7.13 ns routing.

::

   Info:   clk-to-q  0.46  0.46 Source timeline.op_TRELLIS_FF_Q_11.Q
   Info:      setup  0.36  10.18 Source timeline.step_TRELLIS_FF_Q_18.LSR
   Info: 3.06 ns logic, 7.13 ns routing
   Info: Max frequency for clock 'clk_dec': 98.19 MHz (PASS at 88.90 MHz)

The ledger's arithmetic is a table of 64 four-bit grants built at
elaboration, so it adds one LUT level behind the table reads and is on no
reported path. The use after packing on grade 8, against the release runs
of section 2 of runs/ooc/README.md, is listed below.

================  ============  ===========  ======  ====  ==============
Netlist           TRELLIS_COMB  TRELLIS_FF   RAMW    EBR   Fmax, clk_dec
================  ============  ===========  ======  ====  ==============
scheduler, 1.0    2,905         1,300        105     0     107.71
scheduler         2,971         1,322        112     0     113.21
output, 1.0       999           411          31      2     131.75
output            1,002         413          31      2     124.67
================  ============  ===========  ======  ====  ==============

The scheduler grew by 66 TRELLIS_COMB and 22 flip-flops, mostly the second
code and the mismatch flag in the table entries and each copy's code. In
each pair of runs the figures at the aim equal those at the target, as in
the release runs. Seeds 2 to 4 were not run, and runs/ooc/README.md still
gives the release set at the former 75 MHz target, because the other units
were not run again here.

7. Code decided from both copies
--------------------------------

The scheduler gained the code decision for copies of different codes: a
registered threshold look-up and syndrome-weight compare per copy, the
magnitude-sum compare that picks the cleaner copy, the last decided code
with its set flag, the no-evidence and consistency flags in each table
entry, and the two 16-bit overruled counters. The code per attempt and the
other copy's code left the table, because every attempt now decodes with
the decided code. The runs below are `make -f flow/ooc/ooc.mk -j2
ooc-sched-8-aim ooc-sched-7-aim` on the RTL of commit af3c6c7 (scheduler
and the generated evidence_pkg of the first table), seed 1, with Yosys 0.69
and nextpnr-ecp5 0.11.1, clk_dec constrained at the aim of 88.9 MHz. Their
reports are kept in code_decision/. The figures in MHz are listed below
beside those of section 6.

=====  ==================  ==================  ================  ================
Grade  scheduler, 1.1      scheduler           output, clk_dec   output, clk_sys
=====  ==================  ==================  ================  ================
8      113.21              109.08              124.67            179.31
7      98.19               94.80               107.07            152.39
=====  ==================  ==================  ================  ================

Both grades meet the aim on seed 1, so seeds 2 to 4 were not run. Grade 7
keeps 6.6 % above the aim and 42 % above the 66.67 MHz target. The new
logic is on no reported critical path. On both grades the critical path now
ends at the deadline checker's launch_expired, 10.55 ns at grade 7, of
which 2.94 ns is logic and 7.61 ns routing.

::

   Info:   clk-to-q  0.46  0.46 Source check_TRELLIS_FF_Q.Q
   Info:      setup  0.00  10.55 Source launch_expired_TRELLIS_FF_Q.M
   Info: 2.94 ns logic, 7.61 ns routing
   Info: Max frequency for clock 'clk_dec': 94.80 MHz (PASS at 88.90 MHz)

The use after packing on grade 8 is listed below.

================  ============  ===========  ======  ====  ==============
Netlist           TRELLIS_COMB  TRELLIS_FF   RAMW    EBR   Fmax, clk_dec
================  ============  ===========  ======  ====  ==============
scheduler, 1.1    2,971         1,322        112     0     113.21
scheduler         3,157         1,372        110     0     109.08
output            1,002         413          31      2     124.67
================  ============  ===========  ======  ====  ==============

The scheduler grew by 186 TRELLIS_COMB and 50 flip-flops, which brings the
scheduler and output buffer to 3,717 LUT4 against the estimate of 2,500.
The output netlist is unchanged, since bit 45 of the status word only
changes its source. The target clock set was not run, and neither was the
hold check, which belongs to the top-level run. The evidence table is
expected to change when the model's measured fractions replace the
formula, and these figures hold for the first table only.
