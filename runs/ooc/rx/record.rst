.. ============================================================================
.. record.rst
.. Receive path out-of-context runs and their outcome
.. ============================================================================

=================================
Receive path out-of-context runs
=================================

1. Setup
========

The receive path was synthesized with Yosys 0.69 (synth_ecp5) and placed and
routed out of context with nextpnr-ecp5 0.11.1 for the LFE5U-85F in the
CABGA554 package, static placer, seeds 1 to 4, by flow/ooc/rx.sh, one
nextpnr run at a time. rx_clk was constrained at 133 MHz and clk_dec at
100 MHz, a third above the 100 MHz and 75 MHz targets, on both grades. The
lane DELAYF and IDDRX1F cells are replaced by fabric registers for place and
route, because the packer refuses them without a pad. The combiner has no
register-to-register path of its own, so it is timed in rx_read_path together
with both banks' read sides and a request register that stands for the
decoder's output register. The figures of the final runs, on the RTL of
commit a8bbc85, are in figures_grade8.txt and figures_grade7.txt beside this
record.

The device delays at the lanes for the receive budget come from a separate
run, flow/ooc/rx.insertion.sh, which places both links' lane cells on their
own pins and prints nextpnr's routed clock and data delays with the Trellis
figures of IDDRX1F and the LVDS buffer (insertion_grade8.txt and
insertion_grade7.txt).

2. Result
=========

Every final run met its constraint on all four seeds, on both grades. The
final figures are listed below.

=============  =======  ===========================  ===========================
Netlist        Clock    Grade 8, seeds 1 to 4 (MHz)  Grade 7, seeds 1 to 4 (MHz)
=============  =======  ===========================  ===========================
rx_branch      rx_clk   160.6, 155.4, 157.5, 153.8   138.8, 138.3, 137.0, 135.1
rx_branch      clk_dec  179.6, 180.9, 187.5, 179.5   159.5, 154.8, 161.7, 149.6
rx_read_path   clk_dec  178.4, 160.6, 159.1, 144.0   141.2, 154.5, 151.5, 150.1
=============  =======  ===========================  ===========================

The earlier runs of this record were made before commit af9bea8 pipelined the
ranking and the link receiver, and were not repeated then. Against them the
table below gives the figures of the previous record, of the RTL at commit
5ae92d1 (Yosys only) and of the final RTL.

=======================  ================  ==============  ================
Figure                   previous runs     commit 5ae92d1  commit a8bbc85
=======================  ================  ==============  ================
link_rx LUT4             899               890             1,140
link_rx CCU2C            148               160             225
link_rx FF               933               935             1,026
branch_rank LUT4         1,061             1,808           1,808
rx_branch LUT4           2,143             2,957           3,229
rx_branch FF             3,049             3,448           3,556
rx_clk, grade 8, seed 1  158.4 MHz         not run         160.6 MHz
rx_clk, grade 7, seed 1  127.9 MHz at 100  not run         138.8 MHz at 133
=======================  ================  ==============  ================

3. Runs that changed the design
===============================

The first rx_branch netlist reached 139.1 MHz on rx_clk (seed 1). The path
ran from the trainer's timer through a 32-to-1 selection of the good map into
the run-length comparison. The map is now shifted down during the scan so that
bit 0 is always the step under test, and the comparison uses the old run
length instead of an incremented one. This gave 151.8 MHz.

::

   Info: Max frequency for clock  'rx_clk': 139.12 MHz (PASS at 133.01 MHz)
   Info: 2.36 ns logic, 4.83 ns routing   (timer to best_length LSR, 7.19 ns)

The combiner alone took 964 LUT4, 288 CCU2C and 288 PFUMX, because each of
the 96 positions chose between A, B, their sum and zero. The bank output
register is now cleared after a cycle without a read, so that one adder per
position serves every source, and the combiner dropped to 2 LUT4 and 288
CCU2C. That left it without an internal path, and the read-path netlist was
added to time it.

The unit test found the descriptor 36 ticks after its stamp, against the path
bound of 32 ticks that the scheduler relies on. The ranking now counts its 384
checks in four cycles instead of twelve, the demapper was cut from nine
cycles to seven, and the framer pushes the descriptor in the cycle after the
ranking result instead of two cycles later. The path fell to 27 ticks. The new
twelve-group sum in the ranking then limited rx_clk to 142.8 MHz, and summing
it in two halves restored 152.7 MHz.

Writing the trainer's good map by step index cost about 190 LUT4, and it is
now shifted in from the top. In the next full run the demapper's third
distance term was the longest path, at 137.4 to 148.5 MHz over the seeds,
from the magnitude m of y through three comparisons into the final subtraction. The range
of m is now found from y in the first stage. A first version wrote the range
constant as (4k + 2)A, which Yosys mapped to a fifth MULT18X18D and which
failed at 128.2 MHz. A case table for the constant gave 158.4 MHz.

The changes are summarized in the following table (seed 1, grade 8).

=========================================  =========  ===============
Change                                     rx_clk     Descriptor path
=========================================  =========  ===============
first netlist                              139.1 MHz  36 ticks
shifted good-map scan                      151.8 MHz  36 ticks
ranking in four cycles, demapper in seven  142.8 MHz  27 ticks
ranking sum in two halves                  152.7 MHz  27 ticks
good map shifted in                        137.4 MHz  27 ticks
range of m from y, constant as a product   128.2 MHz  27 ticks
range of m from y, constant from a table   158.4 MHz  27 ticks
=========================================  =========  ===============

The training rework first put the status margin, a chain of eight
comparisons over the four lanes, on one cycle, and rx_branch reached only
49.5 MHz on rx_clk at grade 8 (seed 1). Each lane's distance is now
registered and the smallest folded a pair per cycle in CENTRE_LOAD, and the
scan keeps each run's last step so that the tap rule needs no addition of
the run length. The next run gave 139.5 MHz with the tap rule's additions as
the longest path, and with the last step kept 160.6 MHz. The first grade-7
run lost seed 2 of rx_branch, whose log ends after placement without an
error line, and a rerun of the same command finished normally at 138.3 MHz,
so grade 7 was run again whole.

::

   ERROR: Max frequency for clock  'rx_clk': 49.53 MHz (FAIL at 133.01 MHz)
   Info: Max frequency for clock  'rx_clk': 139.47 MHz (PASS at 133.01 MHz)

After the four-cycle hold of the trainer (commit b8041a9) only seed 1 of
rx_branch was run again, on both grades. The hold moved the placement, and
the longest rx_clk path became the demapper's multiplier, from
operand_weight through the MULT18X18D into the product register, with
3.3 ns to 3.9 ns of routing. Grade 8 gave 147.2 MHz and grade 7 127.4 MHz,
which misses the 133 MHz aim but meets the 100 MHz target. The other seeds
were not run on this RTL.

::

   Info: Max frequency for clock  'rx_clk': 147.17 MHz (PASS at 133.01 MHz)
   ERROR: Max frequency for clock  'rx_clk': 127.39 MHz (FAIL at 133.01 MHz)
   Info: 3.96 ns logic, 3.89 ns routing

4. Not checked
==============

The input timing of the lanes (pin, DELAYF and IDDRX1F) is not covered,
because those cells were replaced. It is budgeted by hand in specification
section 3.7, from the insertion run and the Trellis figures, because
nextpnr takes the global clock network as zero and does not time a
source-synchronous input against its forwarded clock. nextpnr reports only the first synchronizer stage of the Gray
pointers as a cross-domain path, and the block RAM crossing from the rx_clk
write port to the clk_dec read port is not timed at all. It is safe by
construction, because a word is written long before its descriptor can reach
clk_dec. The out-of-context placement also leaves the banks free to sit
together, which the full image will not allow.

5. Stamp decode and trainer enables
===================================

Run 15 (runs/full/run15) missed clk_rx_a at grade 7 on two seeds of a
netlist whose receive logic had not changed. On seed 4 the longest path was
the time base's Gray-to-binary conversion, which the RTL wrote as one
reduction per bit and the mapper built as a ripple from bit 23 down to bit
2. flow/logic_depth.py gives 9, 10 and 9 LUT levels for the three
conversions of the release netlist (branch A, branch B, clk_dec). The
mapper relaxes any path that is shorter than the longest one of the whole
netlist (10 to 11 levels in the image) to save LUTs, and the overlapping
reductions give it room. A tree of kept nets did not stop it: the whole
image still gave 6 levels. The receive domains now keep the time base in
Gray code, and the framer decodes the stamp alone over three registers,
which the synthesized image maps in 2, 2 and 3 levels (`make rx-depth`,
specification section 3.6.5). The stamps keep their values and cycles.

On seed 1 the longest path ran from the trainer's timer through the clock
enables of the margin and aligned registers into the timer, nine LUT
levels. The comparisons that feed the sequencer (lane_good, the timeout,
the idle cycle of VERIFY, the taps-set test, the deskew offsets) are now
registered from the next values of their inputs, the short waits compare
only the timer bits they reach, and the lane margin takes one more register
in CENTRE_LOAD. The sequencer keeps every cycle, which simulation
assertions check against the direct forms.

The table below gives rx_branch out of context on seed 1, with rx_clk
constrained at the 133 MHz aim (`make -f flow/ooc/ooc.mk ooc-rx`). The
release figures are those of runs/ooc/README.md at commit 91e5d23. The
second row was made by flow/ooc/rx.sh on the working tree before the deskew
offsets were registered, and its reports are not committed. Commit e99e969
added the restart after short gaps, and 01d16fd requires two lanes for it;
the reports beside this record are those of 01d16fd.

======================================  ===========  ===========  ==============================
RTL                                     rx_clk, g8   rx_clk, g7   Longest rx_clk path, grade 7
======================================  ===========  ===========  ==============================
release (91e5d23)                       149.7 MHz    131.6 MHz    best_start to lane_margin
stamp decode, trainer registers         not run      147.0 MHz    demapper multiplier
short-gap restart, one lane (e99e969)   170.9 MHz    148.7 MHz    trainer timer to timer
two lanes for the restart (01d16fd)     174.4 MHz    154.8 MHz    demapper multiplier
======================================  ===========  ===========  ==============================

::

   Info: Max frequency for clock  'rx_clk': 154.75 MHz (PASS at 133.01 MHz)
   Info: Max frequency for clock  'rx_clk': 174.37 MHz (PASS at 133.01 MHz)

On 01d16fd dec_clk reaches 160.6 and 193.9 MHz, and rx_branch takes 4,730
TRELLIS_COMB and 3,745 TRELLIS_FF, against 4,728 and 3,567 at the release.
The timer path that led at e99e969 is one of many trainer and demapper
paths of similar length, and which one leads moves with the placement.
Seeds 2 to 4 were not run out of context. The full-size runs on this RTL
(runs/full/receive_paths) meet clk_rx_a on all four seeds of both grades,
and the longest path of both receive clocks there is the statistics unit's
LLR histogram. The clk_dec conversion (gray_time_sync in clock_reset) is
unchanged and keeps its nine levels.
