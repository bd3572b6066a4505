.. ============================================================================
.. interface.rst
.. Ports and registers of the receive image
.. ============================================================================

=====================================
figurehead-ldpc interface
=====================================

1. Design
=========

figurehead-ldpc takes two front-end links carrying the same codeword stream,
decodes every codeword once, and sends its payload on one output link a fixed
120 µs after the codeword's last symbol. Statistics and failed codewords go
to an external HyperRAM, and the board controller reads them through host
registers over QSPI. This document states what is seen at the image's ports
and registers. Section numbers of the form "specification section N" refer
to figurehead-ldpc receive image, the project's specification, which holds
every format and figure cited here.


2. Ports
========

2.1 Port list
-------------

The top-level ports of figurehead_top are listed below. The ball, bank and
I/O settings of each port are given in specification section 13.2. A
differential port exists at the top level only as its positive side, and
the complement ball is configured by the tools (specification section 13.4).

==============  =====  ========  ==========  ==================================================
Port            Dir    Bits      Standard    Function
==============  =====  ========  ==========  ==================================================
ref_clk         in     1         LVCMOS33    25 MHz board reference, source of clk_sys,
                                             clk_sys90 and clk_dec
reset_n         in     1         LVCMOS33    board reset, active low, resets every domain
rxa_clk_p       in     1         LVDS        branch A forwarded clock, 100 MHz
rxa_data_p      in     4         LVDS        branch A data lanes 0 to 3, double data rate
rxb_clk_p       in     1         LVDS        branch B forwarded clock, 100 MHz
rxb_data_p      in     4         LVDS        branch B data lanes 0 to 3, double data rate
txo_clk_p       out    1         LVDS        output link forwarded clock, 100 MHz
txo_data_p      out    2         LVDS        output link lanes 0 and 1, double data rate
hr_ck_p         out    1         LVCMOS18    HyperRAM CK, 50 MHz
hr_ck_n         out    1         LVCMOS18    HyperRAM CK#, driven in opposite phase to CK
hr_cs_n         out    1         LVCMOS18    HyperRAM chip select, active low
hr_rwds         inout  1         LVCMOS18    HyperRAM read-write data strobe
hr_dq           inout  8         LVCMOS18    HyperRAM data
hr_reset_n      out    1         LVCMOS18    HyperRAM reset, active low
qspi_sclk       in     1         LVCMOS33    QSPI clock from the board controller
qspi_cs_n       in     1         LVCMOS33    QSPI select, active low
qspi_io         inout  4         LVCMOS33    QSPI data
irq_n           inout  1         LVCMOS33    interrupt to the board controller, open drain
==============  =====  ========  ==========  ==================================================

The LVDS inputs use the on-die 100 ohm termination, so the board must not fit
its own.

2.2 Reset and start-up
----------------------

A low level on reset_n, or a loss of PLL lock, resets every clock domain
(specification section 12.3). reset_n is sampled by clk_sys through two
flip-flops, so a low level must last at least 20 ns (two clk_sys periods)
to be taken. The release is synchronous in each domain. A
front-end clock is used only after its clock monitor has seen it run, and
each link then trains on the idle pattern before any of its frames is
accepted. The output link sends 0 on both lanes until its first frame, and
no port accepts a transfer while the logic behind it is in reset.

After reset_n rises the domains leave reset in the order of specification
section 12.3.2, as listed below.

==================================  ==================================================
Time after reset_n rises            Ready at the ports and registers
==================================  ==================================================
90 ns                               QSPI target and every register, clk_sys logic
110 to 123 ns                       scheduler, decoder and output buffer (clk_dec)
410 ns                              hr_reset_n high
about 20.7 µs                       each receive domain whose forwarded clock runs,
                                    which then trains (ALIVE_A and ALIVE_B set)
0.98 ms                             HyperRAM access and capture (STATUS.HRAM_READY)
==================================  ==================================================

2.3 HyperRAM pins
-----------------

The HyperRAM pins carry the transactions of specification section 10.4, with
CK at 50 MHz and its phase at the port as specification section 10.11 gives
it. Between transactions they rest as listed below.

==============  ==============================================================
Port            Level
==============  ==============================================================
hr_ck_p         low
hr_ck_n         high
hr_cs_n         high
hr_rwds         released
hr_dq           released
hr_reset_n      low during a clk_sys reset and 32 cycles after it, high
                otherwise
==============  ==============================================================

3. Front-end links
==================

Each front-end link carries link frames as specified in specification
sections 3.1 to 3.5. The electrical figures there are assumed until the
front-end's datasheet gives them. The rules below decide what the image does
with each frame.

* The receiver trains its lane delays on the idle pattern, so a front-end
  must send idle bytes between frames, at least 16 of them (specification
  section 3.3).
* A frame is accepted by the rule of specification section 3.6, and a frame
  with an unknown code identifier is discarded.
* A frame's copy of a codeword is used only when its payload CRC is good.
* Every accepted frame is stamped at its pin time, the launch of the last bit
  of its last payload byte (specification section 3.6.5).
* The copies of one codeword are matched between branches by sequence number
  only, and a copy that arrives after the skew window is treated as absent
  (specification section 8.2).

4. Output link
==============

4.1 Format
----------

Each frame carries the result of the first successful attempt in the order
first decode, retry from the summed LLRs, retry from the other branch, or
the result of the first decode when every attempt failed (specification
sections 8.4 and 8.5). Frames leave in increasing sequence order. The lane
and bit order are given in specification section 8.10, and bits are
numbered below in the order in which they are sent, each field most
significant bit first. The frame as the network FPGA sees it is listed
below, where P is the payload length of the frame's code.

==========  ======  ============================================================
Bits        Width   Field
==========  ======  ============================================================
0           16      sync word 0xB847
16          16      sequence number
32          2       source of the result (0 A, 1 B, 2 summed, 3 none)
34          1       success
35          1       empty
36          4       iterations of the attempt whose result is sent
40          2       modulation (0 256-QAM, 1 64-QAM, 2 16-QAM, 3 QPSK)
42          2       code identifier (0 rate 5/6, 1 rate 3/4)
44          1       profile mismatch, 1 when the two copies carried different
                    code identifiers or modulations
45          1       no evidence, 1 when a mismatched codeword's profile was
                    decided without evidence
46          2       attempts run, first decode and retries (0 to 3)
48          P       payload, information bits 0 to P - 1
48 + P      16      CRC-16 (specification section 3.3 polynomial) over bits 16
                    to 47 + P
==========  ======  ============================================================

The payload length and frame length of each code are given below. The code
identifier and the payload length follow the attempt whose result is sent,
which is the first decode's when no attempt succeeded, so the network FPGA
takes the frame length from bits 42 and 43. The modulation in bits 40 and
41 is that of the decided profile and does not change the frame. A
256-QAM frame is the same as before adaptive modulation, when bits 40 to
43 held a 4-bit code identifier.

=====  =========  ============  ===========  ===================  ==============
Code   Rate       Payload bits  CRC bits     Frame bits           Time on pairs
=====  =========  ============  ===========  ===================  ==============
0      5/6        1,920         1,968-1,983  1,984                4.96 µs
1      3/4        1,728         1,776-1,791  1,792                4.48 µs
=====  =========  ============  ===========  ===================  ==============

The first bit of a frame of either code leaves at RT + 120 µs (section 4.2)
at every modulation, so a lower modulation only widens the gaps between
frames. An empty frame is a rate-5/6 frame of 1,984 bits with source 3,
empty 1 and every other header field, modulation 0 included, and the
payload zero.

The code identifier in a frame's header is that of the result it carries,
and it sets the frame's length: 1,984 bits with 1,920 payload bits for
code 0 (rate 5/6), and 1,792 bits with 1,728 payload bits for code 1
(rate 3/4). Empty frames are 1,984 bits with code 0. The frame starts at
the same time for either code. Bits 46 and 47 give the number of attempts.

Header bit 44 is set when the codeword's two copies carried different code
identifiers or different modulations. The image then decides one profile
from both copies (specification section 8.3) and decodes every attempt with
its code, so the frame's modulation and code are those of one of the two
copies and its length follows that code. Bit 45 is set when neither copy
gave evidence, and the profile was taken from the last codeword decided
with evidence, or from copy A when there was none since the last clk_dec
reset or outage. Bit 45 is never set without bit 44.

The forwarded clock runs at 100 MHz on clk_sys90, so each rising edge of
txo_clk_p lies 2.5 ns into the bit launched on it (specification section
8.18). Both lanes send 0 between frames.

4.2 Timing
----------

The first bit of the frame of codeword n leaves at its reference time RT(n)
plus 12,000 ticks of clk_sys (specification section 8.7). The guarantee at
the pins is stated in specification section 8.11. While branch A delivers
and its offset has settled, the first bit lies 120 µs after branch A's pin
time within +/-50 ns. In every other case consecutive frames are spaced by
their stamp difference within 50 ns, so a change of branch adds no step.
When the two copies of a codeword name different modulations, with or
without evidence, the frame leaves at the end of the period that the next
codeword with data shows, because that codeword starts where the air frame
ended, after the air frames of any codewords lost on both branches. When no
codeword with data is announced before the earlier of the two possible
launch times, the frame leaves at the earlier one. Specification section 8.7
gives the rule, and the reading taken when a loss and a jump of the far
end's numbering give the same start.
The 12,000 ticks are counted on the board reference, so an error of the
reference oscillator adds 1.2 ns per 10 ppm to the absolute latency.

4.3 Branch loss, rejoin and outage
----------------------------------

The behaviour at the output link when a branch or both branches fail is
listed below.

=======================================  ====================================================
Event                                    Output
=======================================  ====================================================
One branch loses codewords, its link     Every codeword is sent from the other branch, with
or its clock (dead after 1 µs without    no step in the frame timing.
an edge)
The lost branch returns                  Its first complete codeword after training, frame
                                         sync and acceptance is used, at most 756 µs
                                         at 256-QAM, 842 µs at QPSK and 934 µs on a
                                         stream that changes modulation after its clock
                                         returns (specification section 3.6.2).
A codeword is missing on both branches   An empty frame is sent at the predicted time, with
                                         the fields of specification section 8.10.
Both branches stay dead                  Empty frames continue on the predicted timeline.
                                         Because their count depends on the board
                                         oscillator, an outage of eight codewords or more
                                         may give any subset of them.
The first codeword after an outage       The timeline is re-anchored on its own stamp, and it
                                         leaves 120 µs after its pin time. An empty frame
                                         that would end less than 16 ticks before it starts
                                         is dropped (specification section 8.8).
The far end returns more than about      A codeword whose empty frame was already announced
118 µs behind the predicted timeline     is not sent with data. The empty frames leave at
                                         their predicted times, and the first codeword newer
                                         than the last of them leaves 120 µs after its pin
                                         time (specification section 8.14). No sequence
                                         number leaves twice.
A frame's launch time has passed when    The frame is dropped and counted as late. This is an
the framer takes it                      error in normal operation.
=======================================  ====================================================

A reset of one clock domain alone has the effects listed in specification
section 12.4. A reset of clk_dec loses the codewords in flight. Their frames
already announced leave with the status last written, and a frame whose
codeword had no finished attempt carries the source of its first decode,
success 0, zero iterations, zero attempts and a zero payload. After the reset
the scheduler starts on the first copy newer than the last frame announced
before it, so a late copy of a codeword already announced is not sent again
(specification section 8.20). A reset of clk_sys drops the frames whose
launch time passes during it.

5. Host registers
=================

5.1 Register map
----------------

The board controller reaches the registers through the QSPI interface of
section 6. Every register is 32 bits wide and sits at a word-aligned 16-bit
byte address. The address space is divided into the blocks below.

=================  ==============================================  ===========
Address            Block                                           Section
=================  ==============================================  ===========
0x000 to 0x0FF     device: identification, status, interrupts,     5.2 to 5.4
                   reset requests, link, timeline, scheduler and
                   output status
0x100 to 0x18F     statistics                                      5.5
0x190 to 0x1CF     capture and HyperRAM access                     5.6
0x200 to 0x2FC     HyperRAM block read buffer                      5.6
0x300 to 0xFFFC    none
=================  ==============================================  ===========

The following rules hold for every block.

* An address that holds no register reads as 0, and a write to it is
  ignored. A write to a read-only register or field is ignored.
* A read has no side effect.
* A W1C bit is cleared by writing 1 and kept by writing 0. When its event
  sets it in the cycle of the clear, the bit stays set.
* A counter marked "write clears" is cleared by a write of any value. When it
  counts in the cycle of the write, it reads 1 afterwards.
* The reset values apply after every reset of clk_sys. A register that shows
  the state of another clock domain follows that domain's own reset.

5.2 Device block
----------------

The device block is listed below. Offsets are byte addresses.

======  ====================  ======  ==========  ==================================================
Offset  Register              Access  Reset       Fields
======  ====================  ======  ==========  ==================================================
0x000   ID                    RO      0x46484C44  [31:0] device identifier
0x004   VERSION               RO      0x00020000  [31:16] register map revision 2, [15:0] zero
0x008   STATUS                RO      see text    [0] PLL_LOST, [1] ALIVE_A, [2] ALIVE_B,
                                                  [3] LINK_LOCKED_A, [4] LINK_LOCKED_B,
                                                  [5] HRAM_READY, [6] STATS_SATURATED
0x00C   TIME_NOW              RO      running     [23:0] time base, 10 ns ticks
0x010   IRQ_STATUS            W1C     0           [11:0] interrupt sources, section 5.3
0x014   IRQ_MASK              RW      0           [11:0] 1 enables the source on irq_n
0x018   RESET_REQUEST         RW      0           write: [0] clk_rx_a, [1] clk_rx_b, [2] clk_dec,
                                                  [3] clk_sys, section 5.4;
                                                  read: the same bits while held
0x020   TRAINING_A            RO      see text    [31:0] branch A trainer status, specification
                                                  section 3.6.7
0x024   TRAINING_B            RO      see text    [31:0] branch B trainer status
0x030   BRANCH_OFFSET_A       RO      0           [31:0] offset O_A in ticks, two's complement
                                                  with 8 fractional bits, sign-extended from 24
0x034   BRANCH_OFFSET_B       RO      0           [31:0] offset O_B, as BRANCH_OFFSET_A
0x038   TIMELINE_STATUS       RO      0           [0] OFFSET_VALID_A, [1] OFFSET_VALID_B,
                                                  [2] REFERENCE_BRANCH, [3] OUTAGE
0x040   SCHEDULER_ERRORS      RO      0           [7:0] error flags of specification section 8.22
0x044   CUTOFF_MISS_COUNT     RO      0           [15:0] attempts aborted or dropped at the cutoff
0x048   LATE_COUNT            RO      0           [15:0] frames dropped as late
0x04C   OUTPUT_STATUS         RO      0           [0] OUTPUT_OVERFLOW, [1] EVENT_LOST
0x050   DESCRIPTOR_DROPS      RO      0           [15:0] branch A, [31:16] branch B, saturating
0x054   READY_QUEUE           RO      0           [3:0] first decodes waiting for the decoder
0x058   FRAME_COUNT           RW      0           [31:0] frames started on the output link,
                                                  wraps, write clears
0x05C   EMPTY_DROP_COUNT      RW      0           [31:0] empty frames dropped (specification
                                                  section 8.8), saturating, write clears
0x060   OVERRULED_COUNT       RW      0           [15:0] branch A, [31:16] branch B, mismatched
                                                  codewords whose identifier on that branch
                                                  was overruled, saturating, write clears both
0x064   MOD_OVERRULED_COUNT   RW      0           [15:0] branch A, [31:16] branch B, codewords
                                                  whose copy on that branch carried a modulation
                                                  other than the decided one, saturating, write
                                                  clears both
0x068   QUALITY_CONTROL       RW      0x6         [3:0] N, quality window of 2^N accepted
                                                  frames, 0 to 12; a write whose bits 3:0
                                                  exceed 12 stores 12, and bits 31:4 of a
                                                  write are ignored
0x06C   QUALITY_WINDOWS       RO      0           [15:0] branch A, [31:16] branch B, quality
                                                  windows closed, wrapping
0x070   QUALITY_A_W           RO      0           [15:0] mean W, [31:16] minimum W of branch
                                                  A's last closed window
0x074   QUALITY_A_MIX         RO      0           [7:0] 256-QAM, [15:8] 64-QAM, [23:16]
                                                  16-QAM, [31:24] QPSK frames of that window,
                                                  each shifted right by N - 7 when N is above 7
0x078   QUALITY_B_W           RO      0           as QUALITY_A_W, branch B
0x07C   QUALITY_B_MIX         RO      0           as QUALITY_A_MIX, branch B
======  ====================  ======  ==========  ==================================================

The fields whose meaning is not evident from the table are given below.

=================  ============================================================
Field              Meaning
=================  ============================================================
PLL_LOST           the PLL has lost lock since the last board reset. The flag
                   is kept through the clk_sys reset that the loss causes,
                   and only the board reset clears it.
ALIVE_A, ALIVE_B   the clock monitor sees the branch's forwarded clock
                   (specification section 12.3)
LINK_LOCKED_A, _B  the branch's receiver has frame lock, shown only while the
                   branch's clock is alive
HRAM_READY         the HyperRAM controller has finished its power-up wait and
                   clear sweep
STATS_SATURATED    any TOTAL_SATURATED or BIN_OVERFLOW bit of STATS_STATUS is set
REFERENCE_BRANCH   branch whose stamp gave the last reference time (0 A, 1 B)
OUTAGE             the scheduler is in the outage state of specification
                   section 8.13
OUTPUT_OVERFLOW    the output buffer's column queue overflowed, held until a
                   clk_dec reset
EVENT_LOST         a statistics event found its FIFO full, held until a
                   clk_dec reset
=================  ============================================================

TRAINING_A and TRAINING_B read 0 from configuration until the branch's
clock first runs, and 0x00000010 (state 0, pass 1) while the branch's
domain is in reset.

TRAINING, BRANCH_OFFSET, TIMELINE_STATUS, SCHEDULER_ERRORS,
CUTOFF_MISS_COUNT, OUTPUT_STATUS, DESCRIPTOR_DROPS, READY_QUEUE,
OVERRULED_COUNT, MOD_OVERRULED_COUNT, QUALITY_WINDOWS and the QUALITY_x_W
and QUALITY_x_MIX registers are copies of values held in clk_dec or a
receive domain.
While its clock runs, a copy is at most 120 ns older than the value that it
shows, and while the clock is stopped it keeps its last value. A counter
among them restarts from zero with a reset of its own domain. LATE_COUNT
restarts with a reset of clk_sys.

Every codeword whose copies carried different code identifiers raises
exactly one half of OVERRULED_COUNT, that of the branch whose identifier
differs from the decided code, when the codeword is decided. A codeword
whose copies differ in modulation alone raises neither half. The sum of
both halves is therefore the number of such codewords until a half
saturates at 0xFFFF. A write of any value
clears both halves. The clear reaches clk_dec within 70 ns of the write on
the register bus, and the copy then follows within 120 ns, so a read in a
later QSPI transaction returns the counts made since the clear.

MOD_OVERRULED_COUNT follows the same rules with a clear of its own. Every
codeword whose two copies carried different modulations raises the half
of the branch whose modulation differs from the decided profile's, when
the codeword is decided, so the sum of both halves is the number of such
codewords until a half saturates. A write of either count clears that
count only.

Each branch's quality report is formed in its receive domain from the
header of every accepted frame, that is every frame whose descriptor is
pushed, whatever its payload CRC (specification section 9.8). When the
2^N-th frame of a window arrives, the branch's QUALITY_x_W and
QUALITY_x_MIX take that window's figures and its half of QUALITY_WINDOWS
advances, so a host that polls QUALITY_WINDOWS sees each new report. The
mean is the sum of W shifted right by N, and the four mix fields hold the
window's frames at each modulation, exact up to N = 7 and in units of
2^(N - 7) frames above it, truncated. The report of a branch reads 0 until
its first window closes. A write of QUALITY_CONTROL that changes N
restarts both windows from the next frame, and a reset of clk_sys restores
N = 6, which restarts them only if N was another value. The windows and reports have no reset, so a reset of a
receive domain, whose frames stop, leaves its window running.

5.3 Interrupts
--------------

Each IRQ_STATUS bit is set by the event listed below and held until the host
clears it. irq_n is driven low (open drain) while IRQ_STATUS & IRQ_MASK is
not zero, at most two clk_sys cycles after the change, and is released while
clk_sys is in reset. The board must pull irq_n up. The port is declared
inout only so that a simulation of the RTL or the netlist sees its output
enable, and the image never reads it.

===  ====================  ==========================================================
Bit  Name                  Set when
===  ====================  ==========================================================
0    SCHEDULER_ERROR       a bit of SCHEDULER_ERRORS rises
1    DESCRIPTOR_DROPPED    either branch drops a descriptor for a full FIFO
2    LATE_FRAME            the output framer drops a frame as late
3    CAPTURE_WRITTEN       a capture record is complete
4    CAPTURE_DROPPED       a failed codeword is not captured, because the staging
                           buffer was busy or the ring was full
5    STATS_SATURATED       STATUS.STATS_SATURATED rises
6    ALIVE_A_CHANGE        STATUS.ALIVE_A changes
7    ALIVE_B_CHANGE        STATUS.ALIVE_B changes
8    HRAM_COMMAND_DONE     a command of HRAM_COMMAND has finished
9    LINK_A_CHANGE         STATUS.LINK_LOCKED_A changes
10   LINK_B_CHANGE         STATUS.LINK_LOCKED_B changes
11   OUTPUT_ERROR          OUTPUT_OVERFLOW or EVENT_LOST rises
===  ====================  ==========================================================

A reset of clk_sys clears IRQ_STATUS and IRQ_MASK and restarts the clock
monitors. ALIVE_A_CHANGE and ALIVE_B_CHANGE are therefore set again when each
monitor declares its clock alive, about 21 µs after the release (256 edges of
the clock divided by 16). LINK_A_CHANGE and LINK_B_CHANGE are set later,
when each branch has trained again and regained frame lock.

5.4 Reset requests
------------------

A write of RESET_REQUEST with bit n set requests a reset of that domain
alone, held for 1 µs (100 clk_sys cycles). Several bits can be set in one
write, and a write to a domain whose request is still held restarts its
1 µs. The effect of each reset is given in specification section 12.4. The
reset lasts the hold plus the reset_sync release of the domain, four of its
clock cycles. A receive domain's request is held after its 1 µs until the
clock monitor next sees an edge of that clock (at most 0.2 µs later while
the clock runs), so a receive domain whose clock is stopped takes the
request when the clock returns.

The hold counters are cleared only by the board reset and a loss of PLL
lock, so a clk_sys request runs to its end although the register file is in
the reset that it asked for. The QSPI transaction that wrote it is cut off,
its later words are ignored, and the host must raise CS_N. A new transaction
is served when its CS_N falls after the reset has ended, 1.05 µs after the
write, and reads RESET_REQUEST bit 3 as 0.

5.5 Statistics block
--------------------

The statistics registers are listed below. Their fields and effects are
defined in specification section 9.2, and h is the histogram index of
specification section 9.1 (0 to 5).

==================  ==================  ======  ========  ==============================================
Address             Register            Access  Reset     Fields
==================  ==================  ======  ========  ==============================================
0x100 + 0x10 x h    HIST_OFFSET(h)      RW      0         [15:0] offset; reads 0 for h = 5
0x104 + 0x10 x h    HIST_SHIFT(h)       RW      table     [3:0] shift; reads 0 for h = 5
0x108 + 0x10 x h    HIST_BINS(h)        RO      table     [7:0] number of bins
0x180               STATS_CONTROL       RW      0x1       [0] ENABLE, [1] DRAIN (write 1 to start,
                                                          reads 0)
0x184               STATS_STATUS        RO/W1C  0         [0] DRAIN_BUSY (RO),
                                                          [13:8] TOTAL_SATURATED(h) (W1C),
                                                          [21:16] BIN_OVERFLOW(h) (W1C),
                                                          [25:24] RX_RESET_LOSS(A, B) (W1C)
0x188               STATS_CODE_SELECT   RW      0         [3:0] CODE, code identifier counted by the
                                                          iteration and syndrome-weight histograms
==================  ==================  ======  ========  ==============================================

The reset values marked "table" are the bin count and reset shift of each
histogram in specification section 9.1. Histogram 5 holds the per-profile
totals, which have no window, so HIST_OFFSET(5) and HIST_SHIFT(5) read 0
and ignore writes, and HIST_BINS(5) reads 32.

The iteration and syndrome-weight histograms count only the codewords whose
first decode used the code identifier in STATS_CODE_SELECT.CODE (0 rate 5/6,
1 rate 3/4), and the outcome histogram counts every codeword. A syndrome
weight is counted only for a copy whose own identifier is that code, so the
second copy of a codeword whose identifiers differ is counted in no syndrome
histogram. At the reset shift the syndrome window holds the rate-5/6 range,
and rate-3/4 weights of 504 or more share its last bin. A HIST_SHIFT(4) of 4
covers the rate-3/4 range of 0 to 576 (specification section 9.1).

The per-profile totals count every codeword with data, whatever
STATS_CODE_SELECT, in the profile of its decided modulation and code:
once as a codeword with data, and once as a first-decode success, a retry
success or a loss by its outcome. Empty frames count in none of them.

5.6 Capture and HyperRAM access block
-------------------------------------

The capture and HyperRAM access registers are listed below. Their fields and
effects are defined in specification section 10.6.

==================  =====================  ======  ========  ==============================================
Address             Register               Access  Reset     Fields
==================  =====================  ======  ========  ==============================================
0x190               CAPTURE_CONTROL        RW      0x1       [0] ENABLE
0x194               CAPTURE_WRITE_INDEX    RO      0         records written since reset
0x198               CAPTURE_READ_INDEX     RW      0         records released by the host
0x19C               CAPTURE_DROPPED_BUSY   RW      0         failures dropped with the staging buffer
                                                             busy, saturating, write clears
0x1A0               CAPTURE_DROPPED_FULL   RW      0         failures dropped with the ring full,
                                                             saturating, write clears
0x1A4               CAPTURE_STATUS         W1C     0         [0] INDEX_ERROR, [1] STROBE_ERROR
0x1B0               HRAM_ADDRESS           RW      0         [22:2] word address, [1:0] read as zero
0x1B4               HRAM_WRITE_DATA        RW      0         [31:0] data for a write
0x1B8               HRAM_READ_DATA         RO      0         [31:0] data of the last completed read
0x1BC               HRAM_COMMAND           RW      0         [2:0] write 1 read, 2 write, 3 read and
                                                             clear, 4 block read, reads the last
                                                             command taken; [8] BUSY (RO),
                                                             [9] OVERRUN (W1C)
0x1C0               HRAM_LENGTH            RW      1         [6:0] words of a block read, 1 to 64;
                                                             a write of 0 stores 1, above 64
                                                             stores 64; the clamp takes the
                                                             whole written value
0x200 + 4 x k       HRAM_BUFFER(k)         RO      0         [31:0] word k of the last block read,
                                                             k = 0 to 63
==================  =====================  ======  ========  ==============================================

A block read moves HRAM_LENGTH words from HRAM_ADDRESS upwards into
HRAM_BUFFER(0) onwards in one HyperRAM transaction. A command written while
BUSY is set is ignored and sets OVERRUN. A code of 0 or 5 to 7 starts
nothing and does not set OVERRUN.

5.7 HyperRAM contents
---------------------

The host reaches any HyperRAM word through HRAM_ADDRESS and HRAM_COMMAND, one
command at a time. The layout of the capture records and the 32-bit
histogram totals is given in specification sections 10.1 and 10.2. A record
header's CODE_ID (word 0, bits 27:24) is the code with which every attempt
ran, and its CODE_MISMATCH bit (word 2, bit 17) is set when both copies were
present with different code identifiers or modulations. Word 10 then holds both
identifiers, the decided code, the evidence flags and the cleaner copy's
branch, which was the first decode's (FIRST_SOURCE). SYNDROME_WEIGHT_A and
SYNDROME_WEIGHT_B (bits 9:0 of words 4 and 5) are counted over each copy's
own code, 0 to 384 at rate 5/6 and 0 to 576 at rate 3/4. Word 11 holds
each present copy's modulation and announced next modulation, the decided
modulation and MODULATION_MISMATCH (bit 10), set when both copies were
present with different modulations. A record
is complete once CAPTURE_WRITE_INDEX has passed it, and the host releases it
by advancing CAPTURE_READ_INDEX. The LLR totals must be read and cleared at
least every 20 s for exact counts (specification section 9.5).

The per-profile totals are the 32 words from 0x600500, four per profile
in the order codewords with data, first-decode successes, retry successes
and losses, at 0x600500 + 0x20 x M + 0x10 x C + 4 x K for modulation M,
code C and kind K. The host reads all of them with one block read: it
writes 0x600500 to HRAM_ADDRESS and 32 to HRAM_LENGTH, writes 4 to
HRAM_COMMAND, waits for BUSY to clear and reads HRAM_BUFFER(0) to
HRAM_BUFFER(31) (0x200 to 0x27C). Command 3 reads and clears one of them
without losing a flush. A profile total saturates after 13.7 hours at
256-QAM (specification section 9.5).

After a reset of clk_sys the controller clears every record header and every
total before it serves any request, and HRAM_COMMAND.BUSY stays set until it
has finished (specification section 10.8).

6. QSPI interface
=================

6.1 Transactions
----------------

The board controller is the QSPI host, and the image is the target. The
interface runs in SPI mode 0: SCLK idles low, CS_N low frames one
transaction, and each side changes IO after a falling edge of SCLK and
samples it on the rising edge. Every phase moves four bits per SCLK cycle on
IO[3:0], IO[3] most significant, and every field is sent most significant
nibble first. The target samples SCLK, CS_N and IO in clk_sys through two
flip-flops, so SCLK is not a clock inside the image.

The commands are listed below. Any other command byte makes the target
ignore the transaction until CS_N rises.

=======  =======  ==============================================================
Command  Name     Transaction
=======  =======  ==============================================================
0x02     write    address, then any number of 32-bit words written to
                  consecutive registers
0x0B     read     address, 4 dummy cycles, then any number of 32-bit words read
                  from consecutive registers
=======  =======  ==============================================================

The fields of a transaction are listed below, counted in rising edges of
SCLK from the first one after CS_N falls.

======================  ======================  ======================
Field                   Write, rising edges     Read, rising edges
======================  ======================  ======================
command                 1 to 2                  1 to 2
address [15:0]          3 to 6                  3 to 6
dummy                   none                    7 to 10
word k, 8 nibbles       7 + 8k to 14 + 8k       11 + 8k to 18 + 8k
======================  ======================  ======================

6.2 Write
---------

After the address the host sends 32-bit words, eight nibbles each. Each word
is written to the register bus when its eighth nibble has been sampled, and
the address then advances by 4. A word left incomplete when CS_N rises is
dropped. The address wraps from 0xFFFC to 0x0000. A write of RESET_REQUEST
bit 3 cuts the transaction off (section 5.4).

6.3 Read
--------

A read transaction proceeds in the following order.

1. The host sends the command and the address on rising edges 1 to 6 and
   releases IO after the falling edge that follows rising edge 6.
2. Rising edges 7 to 10 are dummy cycles. Nobody drives IO during the first
   two, and the pull-downs hold it low.
3. The target drives IO from the falling edge after rising edge 8, with 0
   until the data start.
4. The target launches nibble 7 of word 0 after the falling edge that
   follows rising edge 10, and the host samples it on rising edge 11. Each
   later nibble follows one SCLK cycle later, so word k occupies rising
   edges 11 + 8k to 18 + 8k.
5. The target releases IO when CS_N rises. The CS_N pin presets the IO
   tristate registers directly, so the release does not wait for the
   synchronizer.

Word 0 is read from its register when the address is complete, and each
later word when the word before it starts to shift out. A value can
therefore be one word time older than the rising edge that samples its first
nibble. Reads have no side effect, so the word read ahead of a transaction's
end is discarded. The address wraps as for a write.

6.4 Timing
----------

The host must meet the limits below, which are derived in specification
section 12.5 with the board figures marked assumed there. The testbench
driver runs SCLK at the highest frequency.

===================================================  ========  ========
Parameter                                            Min       Max
===================================================  ========  ========
SCLK frequency                                                 10 MHz
SCLK high time and low time                          46 ns
CS_N fall to the first SCLK rising edge              46 ns
Last SCLK rising edge to CS_N rise                   46 ns
CS_N high between transactions                       50 ns
Host IO valid after SCLK falls                                 40 ns
Host IO held after SCLK rises                        12 ns
Target IO valid after SCLK falls                               41 ns
Target IO held after the next SCLK falling edge      25 ns
Target IO released after CS_N rises                            13 ns
===================================================  ========  ========

The times are taken at the host's pins, with the board traces of
specification section 12.5. Every QSPI pin but CS_N is registered in its
own I/O cell, so they hold wherever the target's logic is placed, and every
full-size run checks them on its routed image (specification section
12.5.1).

After a reset of clk_sys the target waits for CS_N high before it serves a
transaction, and a high sample taken in the last cycle of the reset counts.
A transaction whose CS_N is first sampled low in the first clk_sys cycle
after the reset or later is served, and one already sampled low in the
reset is ignored until CS_N rises.

7. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
listed below. Where the outcome depends on an order that the image does not
fix, the table says so. The last column names the specification section that
defines the outcome, and the rows marked "this document" are defined here.

=================================  =====================================================  ===============
Requests                           Outcome                                                Defined in
=================================  =====================================================  ===============
Host, capture and statistics       One transaction at a time, granted round robin. A      10.5, rules
requests for the HyperRAM          request waits for at most one transaction of each      1 to 3
                                   other class.
Host read of a total and a         The read returns the value before or after the         10.5, rule 4
statistics RMW of that total       whole RMW, in grant order, never a value between.
Host write of a total and a        The RMW granted after the write adds to the written    10.5, rule 5
statistics RMW of that total       value, and one granted before it is overwritten.
Host read-and-clear of a total     No flush is lost between the read and the clear.       10.5, rule 5
and a statistics RMW
Host read of a record and its      Before the record's first transaction ends the read    10.5, rules
capture                            returns the previous header, then VALID = 0. Body      6 to 8
                                   data is undefined until the header transaction ends.
                                   A read issued after CAPTURE_WRITE_INDEX has passed
                                   the record returns it complete.
Host write into a record area      The later grant wins. The host must not write a        this document
and its capture                    record that it has not released.
Capture of a failure and a busy    The failure is dropped and CAPTURE_DROPPED_BUSY        10.3
staging buffer                     counts it.
Capture with the ring full         The record is discarded and CAPTURE_DROPPED_FULL       10.3
                                   counts it.
Host write of CAPTURE_READ_INDEX   A value that passes CAPTURE_WRITE_INDEX, compared in   10.6
and an advancing write index       the cycle of the write, or that moves backwards is
                                   ignored and sets INDEX_ERROR.
HRAM_COMMAND written while BUSY    The command is ignored and sets OVERRUN.               10.6
Read of HRAM_READ_DATA while a     The data of the last completed read is returned.       this document
read is in progress
Host change of a histogram         Events near the change are binned by the old or the    9.1, order free
window and the events in flight    new window, and the bins are not cleared. An event
                                   is binned 0 to 0.5 µs after it leaves the scheduler,
                                   and the new offset can apply up to 1 µs before the
                                   HIST_SHIFT write, so an event from 1.5 µs before that
                                   write to the write may take the old window, the new
                                   one, or the new offset with the old shift.
A clk_sys reset and statistics     An event binned before the reset is cleared with the   9.7, order free
events in flight                   bins. One whose binning overlaps the reset may or may
                                   not be in the totals.
Host change of STATS_CODE_SELECT   Events near the change are counted with the old or     9.1, order free
and the events in flight           the new code. An event is binned 0 to 0.5 µs after
                                   it leaves the scheduler, so one from 0.5 µs before
                                   the write to the write may take either.
DRAIN and events in flight         Every event counted before the DRAIN write is in       9.2, order free
                                   the totals when DRAIN_BUSY clears. Later events may
                                   or may not be.
W1C clear of a status bit and a    The bit stays set, so no event is lost.                this document
hardware set in the same cycle
(IRQ_STATUS, STATS_STATUS,
CAPTURE_STATUS,
HRAM_COMMAND.OVERRUN)
Write-clear of a counter and its   The counter reads 1 after the cycle.                   this document
increment in the same cycle
(CAPTURE_DROPPED_BUSY,
CAPTURE_DROPPED_FULL,
FRAME_COUNT, EMPTY_DROP_COUNT)
Clear of OVERRULED_COUNT and a     The clear acts first in clk_dec, and the codeword      this document,
mismatched codeword decided in     counts after it, so its half reads 1. A codeword       order free
the same clk_dec cycle             decided up to 70 ns after the write on the
                                   register bus may be cleared with the earlier counts
                                   or counted after the clear.
Clear of MOD_OVERRULED_COUNT and   As for OVERRULED_COUNT, with its own clear.            this document,
a codeword of two modulations                                                             order free
decided in the same clk_dec cycle
Write of QUALITY_CONTROL and       A frame in the receive cycle in which the new N        9.8, order
frames in flight                   arrives is not counted. Frames before it belong to     free
                                   the dropped window and frames after it to the new
                                   one, so a frame within about 150 ns of the write on
                                   the register bus may fall in neither.
Reads of a branch's quality        The three come from one copy of the branch's report,   9.8, this
registers and its window closing   but separate reads can straddle a close. A host that   document
                                   reads QUALITY_WINDOWS before and after the other two
                                   and finds its half unchanged has a consistent report.
Host clear of an IRQ_STATUS bit    The bit stays set, and irq_n stays low when the bit    this document
and its event in the same cycle    is enabled in IRQ_MASK, so the host sees the new
                                   event.
Host write of IRQ_MASK and an      The event sets its IRQ_STATUS bit whatever the mask,   this document
event in the same cycle            and irq_n follows IRQ_STATUS & IRQ_MASK with the new
                                   mask from the next cycle.
Host access in the first cycle     A transaction whose CS_N is first sampled low in the   this document
after a clk_sys reset              first clk_sys cycle after the reset is served in
                                   full. One already sampled low in the reset is
                                   ignored until CS_N rises. The register bus and every
                                   block accept an access in the first cycle after the
                                   reset.
RESET_REQUEST bit 3 and the QSPI   The clk_sys reset cuts the transaction off and its     this document
transaction that writes it         later words are ignored. The request is held for 1 µs
                                   whatever the transaction does.
RESET_REQUEST written while a      The hold restarts at 1 µs.                             this document
request of that domain is held
Read of a copied register          The read returns a copy at most 120 ns old, order      this document,
(section 5.2) and a change in its  free. A stopped clock leaves its last copy.            order free
domain
QSPI read of consecutive           Each word is read on the register bus when the word    this document
registers and changes of those     before it starts to shift out, so it can be one word
registers                          time older than its first nibble.
CAPTURE_CONTROL.ENABLE cleared     ENABLE is sampled when a failure is offered. A         this document
during a capture                   record already handed to the writer is completed.
A failure offered at a clk_sys     Not stored and counted in neither drop counter. A      specification
reset                              record being written or handed over is released by     10.3
                                   the reset, and a load in progress is completed and
                                   released. An offer in the first six clk_dec cycles
                                   of the reset may still be taken or dropped as busy,
                                   order free. Later offers, up to six clk_dec cycles
                                   after HRAM_READY sets, are refused with
                                   capture_dropped clear.
A failure offered in the first     Refused, and its statistics event is lost. No offer    specification
cycle of a clk_dec reset           can follow the release at once, because the            10.3
                                   scheduler restarts empty.
The copies of one codeword from    The copies are paired by sequence number, and the      6, 8.2, 8.13,
the two branches                   result depends on their stamps only, whichever         order free
                                   descriptor FIFO delivers first. Equal ranking
                                   figures choose branch A. The decided code of a
                                   mismatched codeword depends on both descriptors
                                   and on the codewords decided before it, never on
                                   the order of arrival.
=================================  =====================================================  ===============
