.. ============================================================================
.. record.rst
.. Out-of-context runs of the capture staging
.. ============================================================================

Capture staging, out of context
===============================

1. Runs
-------

Every run used flow/ooc/capture.sh on the RTL of commit f242676, which
synthesizes with Yosys 0.69 (read_slang, synth_ecp5 -nowidelut) and places
and routes with nextpnr-ecp5 0.11.1 (--85k --package CABGA554
--out-of-context --placer static). The wrapper in flow/ooc/capture.sv holds
the combiner and capture_stage, so the held capture words feed the loader's
word selection as in the image, and it registers the clk_sys read request
and data as the writer will. Clocks were constrained a third above the
image's, clk_dec at 100 MHz and clk_sys at 133 MHz, through
SCHED_DEC_MHZ=100 and SCHED_SYS_MHZ=133. At most two runs ran at a time. The
reports of seed 1 on each grade are kept beside this record.

2. Results
----------

The achieved frequencies are listed below in MHz.

=====  =====  =========  =========
Grade  Seed   clk_dec    clk_sys
=====  =====  =========  =========
8      1      201.57     178.89
8      2      203.87     179.50
8      3      191.94     181.59
7      1      172.56     153.73
=====  =====  =========  =========

Every clock passes on every run, with 73 % margin on clk_dec and 16 % on
clk_sys at grade 7 against the constraints. On grade 7 the clk_dec path runs
from the header word counter through the header selection into the
registered write data (5.80 ns). The clk_sys path runs from the block RAM
output through the selection between the two blocks into the wrapper's
register, and the block RAM's clock-to-output delay of 5.05 ns is most of
it.

::

   Info: Max frequency for clock 'clk_sys': 153.73 MHz (PASS at 133.01 MHz)
   Info: Max frequency for clock 'clk_dec': 172.56 MHz (PASS at 100.00 MHz)
   Info:         TRELLIS_COMB:    2007/  83640     2%

3. Area
-------

The first loader selected the 32-bit word of each bank word with an index
(a 15-to-1 multiplexer per bit), which took 1,089 LUT4 for capture_stage
after synthesis. A one-hot word register with an AND-OR selection took
960 LUT4, so it was kept. Gating the selection itself with the copy's
presence or folding the header into the same OR took 1,086 and 1,131 LUT4
and was dropped. The figures of the kept version are listed below. The
combiner's figures are its growth over the version without the capture
port.

==============  ======  ======  ===========  ===
Module          LUT4    CCU2C   TRELLIS_FF   EBR
==============  ======  ======  ===========  ===
capture_stage   960     19      325          2
combiner        +16     0       +963         0
==============  ======  ======  ===========  ===

The word selection of both branches takes about 700 LUT4 of the 960, and
the held 480-bit words of the combiner take the 963 flip-flops. The
requirements' estimate for the HyperRAM controller and the capture together
is 2,100 LUT4 and 4 EBR.

4. Not checked
--------------

The staging RAM's crossing from clk_dec to clk_sys is not timed, because the
writer reads only between a handover and its release. Hold time and the
routed delay of the two toggle synchronizers belong to the top-level run.
The capture read port's effect on the decoder-side bank address path was
timed here only from the wrapper's ports, not from the decoder's registers.
