.. ============================================================================
.. specification.rst
.. figurehead-ldpc receive baseband image specification
.. ============================================================================

=====================================
figurehead-ldpc receive image
=====================================

1. Design
=========

figurehead-ldpc is the receive baseband image of a space-diversity microwave
backhaul modem, built on one LFE5U-85F in the CABGA554 package. Two front-end
demodulators deliver the same stream of equalized 256-QAM symbols, one per
antenna, each over four LVDS data pairs with its own forwarded 100 MHz clock.
The image demaps both branches to soft bits, keeps both copies of every
codeword, ranks the branches, decodes each codeword once on the better branch
with one layered min-sum LDPC decoder for both branches, retries a failure
from the summed soft bits or from the other branch, and sends the payload to
the network FPGA over two LVDS pairs exactly 120 µs after the codeword's last
symbol. Statistics and failed codewords are written to an external HyperRAM,
and the board controller reaches every register over QSPI.

The device is the LFE5U-85F (83,640 LUT4, 208 EBR of 18 Kbit, 156 MULT18). The
image is closed on speed grade 8, and the same RTL, pinout, clocks and latency
are then closed on speed grade 7.

The receive path is shown below in the order in which data passes through it.

::

   branch A pins -> link receiver -> soft demapper -> soft-bit bank A --+
                                  \-> branch ranking -> descriptor A --+ |
                                                                       v v
                                      scheduler <-> decoder <- combiner
                                          |            |
   branch B pins -> (the same) ----------+             v
                                       output descriptors, output buffer
                                                       |
                                             output framer -> output pins

2. Rates and sizes
==================

The main sizes follow from the symbol rate and the code, as listed in the
following table.

====================================  ===============  ==========================================
Quantity                              Value            Derivation
====================================  ===============  ==========================================
Symbol rate per branch                25 Msym/s        front-end
Coded rate per branch                 200 Mb/s         25 Msym/s x 8 bits
Codeword length                       2,304 bits       24 block columns of 96
Symbols per codeword                  288              2,304 / 8
Codeword period T                     11.52 µs         288 / 25 Msym/s
Codeword rate                         86,806 /s        1 / T
Information bits, rate 5/6            1,920            20 block columns of 96
Payload rate, rate 5/6                166.7 Mb/s       1,920 / T
Information bits, rate 3/4            1,728            18 block columns of 96
Payload rate, rate 3/4                150.0 Mb/s       1,728 / T
Output latency                        120 µs           10.42 T, fixed by the customer
Decode cutoff                         118 µs           output latency less 2 µs
Soft-bit bank depth                   21 codewords     21 x 24 = 504 words of a 512-word EBR
Soft-bit slot lifetime                12 codewords     section 5.3
Link bytes per codeword period        1,152            11.52 µs x 100 MHz
Link frame                            874 bytes        76 % of 1,152, section 3.3
Output frame                          1,984 bits       rate 5/6 and empty frames, section 8.10
Output frame, rate 3/4                1,792 bits       1,728 payload bits, section 8.10
Output frame time                     4.96 µs          1,984 bits on two pairs at 200 Mb/s
Time base tick                        10 ns            clk_sys, section 12.2
Output latency in ticks               12,000           120 µs / 10 ns
====================================  ===============  ==========================================

The two branches carry the same codewords, so 86,806 codewords per second are
decoded in total. Codewords are matched between branches by the 16-bit sequence
number that each front-end copies from the air frame into its link frame.

The figures above are those of 256-QAM, the highest modulation and the
one that sets every rate and clock of the image. Section 2.1 gives the other
modulations.

2.1 Profiles
------------

The far end chooses the modulation of every air frame (adaptive modulation)
from 256-QAM, 64-QAM, 16-QAM and QPSK, and the code of every codeword from
the two codes of section 7.1. A profile is a modulation and a code, so there
are eight. The symbol rate is 25 Msym/s at every modulation, and a codeword
is 2,304 bits at every modulation, so a lower modulation stretches the
codeword period as listed in the following table.

==========  ====  ==========  ========  ========  ==========  ===========  ============  ============
Modulation  Code  Bits per    Symbols   Period    Period in   Link frame   Payload,      Payload,
            (M)   symbol (b)  per word            ticks                    rate 5/6      rate 3/4
==========  ====  ==========  ========  ========  ==========  ===========  ============  ============
256-QAM     0     8           288       11.52 µs  1,152       874 bytes    166.7 Mb/s    150.0 Mb/s
64-QAM      1     6           384       15.36 µs  1,536       1,162 bytes  125.0 Mb/s    112.5 Mb/s
16-QAM      2     4           576       23.04 µs  2,304       1,738 bytes  83.3 Mb/s     75.0 Mb/s
QPSK        3     2           1,152     46.08 µs  4,608       3,466 bytes  41.7 Mb/s     37.5 Mb/s
==========  ====  ==========  ========  ========  ==========  ===========  ============  ============

The symbols per codeword are 2,304 / b, the period is 40 ticks per symbol,
and the link frame holds 10 bytes of header and CRC and three bytes per
symbol. A link frame therefore fills 76 % of its codeword period at every
modulation, and the idle gap after it grows with the period. Codewords,
not symbols, are the unit of every stage after the demapper (section 4.4),
so the soft-bit banks, the ranking, the decoder and the code store work
alike at every modulation. The output latency of 120 µs and the decode
cutoff of 118 µs hold at every profile, so a QPSK codeword has 2.6 periods
before its cutoff where a 256-QAM codeword has 10.2.

3. Front-end link
=================

3.1 Electrical and timing contract
----------------------------------

Each front-end drives four LVDS data lanes and a forwarded clock. Data is
double data rate and edge aligned with the forwarded clock, so one byte is
carried per clock period. The figures below are the front-end's and are
assumed until its datasheet gives them. The receiver of section 3.6 relies on
them, and section 3.7 builds the receive timing budget on them.

=======================================  =====================  =========
Parameter                                Value                  Status
=======================================  =====================  =========
Forwarded clock                          100 MHz                assumed
Clock tolerance                          +/-100 ppm             assumed
Clock drift rate                         1 ppm/s                assumed
Data to clock skew, per lane             +/-0.6 ns              assumed
Lane to lane skew                        within one bit (5 ns)  assumed
Jitter at the receiver, peak to peak     0.2 ns                 assumed
Inter-branch skew of the last symbol     at most 2 µs           assumed
Front-end latency variation              +/-20 ns               assumed
Glitches of a returning clock            at most 100 µs         assumed
=======================================  =====================  =========

The jitter figure includes the forwarded clock's duty-cycle error. The data
to clock skew is the front-end's own, and the lane to lane skew includes the
board's routing as well. A clock that returns after a stop may glitch for up
to 100 µs, so that its edges slip against the data, and the front-end sends
only idle bytes until its clock is clean.

3.2 Lane and bit order
----------------------

A byte is sent in one clock period, MSB first. On the rising edge lanes 0 to 3
carry byte bits 7, 6, 5 and 4. On the falling edge lanes 0 to 3 carry bits 3,
2, 1 and 0. Multi-byte fields are sent most significant byte first.

3.3 Frame format
----------------

A link frame of S symbols is 3S + 10 bytes, laid out as in the following
table, with S given by the modulation in the header (section 2.1). A
256-QAM frame is 874 bytes, and a QPSK frame 3,466. Frames are separated by
at least 16 idle bytes.

=========  ======  ==============================================================
Offset     Bytes   Content
=========  ======  ==============================================================
0          2       sync word 0x47, 0xB8
2          2       sequence number, 16 bits
4          1       code identifier in bits 7:4, modulation M of this codeword
                   in bits 1:0, announced modulation of the next codeword in
                   bits 3:2
5          2       noise weight W, 16 bits unsigned (section 4.2)
7          1       header CRC-8 over bytes 2 to 6
8          3S      S symbols of three bytes (section 3.4)
3S + 8     2       payload CRC-16 over bytes 8 to 3S + 7
=========  ======  ==============================================================

The modulation codes are those of section 2.1 (0 256-QAM, 1 64-QAM,
2 16-QAM, 3 QPSK). The far end announces the modulation of each air frame
one frame ahead, and the front-end copies the announcement into bits 3:2.
Bits 3:0 were sent as 0 before adaptive modulation, so a stream of that
form is an all-256-QAM stream with every announcement 256-QAM. The header
CRC covers both fields, and the frame parser takes the frame length from
bits 1:0 (section 3.6.3).

The header CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value
of 0xFF, no reflection and no final XOR. The payload CRC-16 uses the polynomial
0x1021, an initial value of 0xFFFF, no reflection and no final XOR. Both are
computed MSB first over the bytes in link order.

Code identifier 0 is the rate-5/6 code and identifier 1 the rate-3/4 code
(section 7.1). A frame with any other identifier is discarded.

3.4 Symbol format
-----------------

Each symbol carries a 12-bit two's complement I and Q sample, packed into three
bytes as I[11:4], {I[3:0], Q[11:8]} and Q[7:0]. Each axis carries k = b / 2
bits as Gray-coded 2^k-PAM, with the levels (2m - (2^k - 1)) A for m = 0 to
2^k - 1 and A = 96 at every modulation. The level spacing is therefore 2A
at every modulation, and the outermost level is 1,440 at 256-QAM, 672 at
64-QAM, 288 at 16-QAM and 96 at QPSK. The remainder of the 12-bit range is
headroom for noise.

Codeword bit j (0 to 2,303) is carried by symbol j / b. Bits 0 to k - 1 of a
symbol are the I axis bits b0 to b(k-1), and bits k to b - 1 are the Q axis
bits b0 to b(k-1). At 256-QAM a symbol carries bits 8s to 8s + 7, as before
adaptive modulation. Codeword bit j lies in block column j / 96 at position
j mod 96.

3.5 Idle and training pattern
-----------------------------

Between frames the front-end sends the idle bytes 0xF0, 0xFF, 0x00, 0xF0 in a
repeating four-byte cycle. Every lane then carries the same eight-bit pattern
1, 0, 1, 1, 0, 0, 1, 0 in time order. The eight rotations of that pattern are
all different, so each lane can find its bit phase from the pattern alone, and
the pattern has six transitions in eight bits for eye training. The sync word
never occurs in the idle cycle at any byte phase.

3.6 Receiver
------------

Each data lane passes through a DELAYF and an IDDRX1F clocked by the forwarded
clock on the branch's primary clock pin. The receiver works in the following
order.

1. Eye training. All four DELAYF taps move together in steps of four taps
   from 0 to 124. At each step a lane is good when it matches the idle
   pattern exactly for 16 clock periods, and bad when another lane matched
   and it did not follow within eight periods. A step at which no lane
   matches is bad for every lane after three timeouts of 1,280 clock
   periods, which span the longest frame and the gap after it, or after
   one timeout when the step before it was bad in the same way. Each lane's
   tap is then chosen from its longest good run by the rule of section
   3.6.2.
2. Lane deskew and byte alignment. Each lane's bit stream is delayed by 0 to 7
   bit times so that all lanes show the pattern at the same phase and the
   pattern's first bit falls on a rising edge. The delays follow from each
   lane's pattern phase, because a lane to lane skew within one bit is
   assumed.
3. Frame sync. The byte stream is searched for the sync word, and the header
   CRC-8 is checked. The link is locked after the first good header, and the
   frame's length follows from the modulation in its header. Four header CRC
   failures in a row, or 8,192 bytes with neither a sync word nor the idle
   cycle, return the receiver to eye training. The hunt limit covers the longest period and a
   frame, so that a header error at QPSK costs one codeword and not a
   retraining.
4. Frame acceptance. A frame is accepted when its header CRC is good, its code
   identifier is known, and its sequence number is newer than the last
   accepted one (a signed 16-bit difference from 1 to 32,767). The first frame
   after lock, and any frame after 36,864 clock periods (32 codeword periods
   at 256-QAM, 8 at QPSK) without an accepted frame, is accepted whatever its
   sequence number.
   Payload bytes of an accepted frame are written to the bank as they arrive,
   and the payload CRC decides at the end of the frame whether the copy is
   usable.

A returning branch is used again within the 1 ms rejoin limit, with the
bounds of 755.9 µs at 256-QAM, 842.0 µs at QPSK and 934.2 µs for a stream
that changes its modulation derived in section 3.6.2.
Every accepted frame carries a last-symbol stamp taken from the time base
(section 12.2) as given in section 3.6.5.

3.6.1 Receiver structure
~~~~~~~~~~~~~~~~~~~~~~~~

Each branch is one rx_branch instance. Its four lanes pass through DELAYF and
IDDRX1F cells clocked by the forwarded clock. The trainer owns the delay taps,
the lane deskew and the byte alignment, and hands one byte per clock period to
the framer. The framer finds frames, checks both CRCs, applies the acceptance
rule, keeps the slot counter, and passes accepted symbols to the demapper,
with the frame's noise weight and modulation at frame_begin. The regrouping
stage gathers the demapper's LLRs into groups of eight (section 4.4), which
go to the bank write side, the ranking and the LLR histograms at the same
time, and the framer pushes one descriptor per accepted frame into an
eight-entry dual-clock FIFO read in clk_dec (section 3.6.6).

IDDRX1F output Q0 carries the rising-edge bit and Q1 the falling-edge bit that
follows it, so Q0 is the earlier bit of a lane. The DELAYF cells keep their
default mode and a reload value of 0, and DIRECTION is tied low, so every MOVE
pulse adds one tap of about 25 ps.

3.6.2 Training sequencer
~~~~~~~~~~~~~~~~~~~~~~~~

A lane's window is good in a clock period when its last eight bits are a
rotation of the idle pattern and equal the eight bits before them. A lane
matches at a tap setting after 16 good periods in a row. The sequencer states
are listed in the following table, in the order in which they normally run.
The code is the value of the state field of the training status (section
3.6.7).

====  ================  ==============  ==========================================
Code  State             Cycles          Action
====  ================  ==============  ==========================================
0     TRAIN_LOAD        4               LOADN low, every tap to 0
1     TRAIN_SETTLE      16              history refilled at the new taps
2     TRAIN_MEASURE     20 to 3,840     ends when the step is judged, see below
3     TRAIN_STEP        8               four MOVE pulses on every lane
4     TRAIN_SCAN        34              longest good run of each lane
5     CENTRE_LOAD       4               LOADN low
6     CENTRE_MOVE       2 per tap       each lane pulses MOVE up to its own tap
7     LOCK_SETTLE       16              history refilled at the chosen taps
8     LOCK_WAIT         up to 3,840     all four lanes match in the same period
9     DESKEW_APPLY      1               bit delays applied
10    VERIFY            up to 3,840     F0 FF 00 F0 seen at the aligner output
11    ALIGNED           --              bytes handed to the framer
====  ================  ==============  ==========================================

TRAIN_SETTLE, TRAIN_MEASURE and TRAIN_STEP repeat for taps 0 to 124 in steps
of four. A lane can only match in an idle gap, so a step is judged as soon as
the gap shows itself. The lanes matching when every lane matches, or eight
cycles after the first lane matched, are good and the others bad. The result
is held for four more cycles and dropped when every lane judged good loses
the pattern in that time, because the lanes see the end of a gap one or two
cycles apart. When every matching lane loses the pattern before the result
is kept, the gap has ended (or the clock has glitched), and the measurement
starts again. Only a step at which no lane matches waits for a timeout of
1,280 cycles.

A 256-QAM or 64-QAM frame (874 or 1,162 bytes) ends within one timeout, but
a 16-QAM or QPSK frame (1,738 or 3,466 bytes) can fill it, so a timeout
alone does not show a closed eye. A step that times out with no lane
matching is therefore left unjudged and measured again, and it is bad for
all lanes after its third timeout. The three timeouts (3,840 cycles) cover
the longest frame, the jitter of its start and the 29 cycles of gap that a
judgement needs. A step that follows a step found bad in this way is judged
after one timeout, unless a lane matches during it, because the steps at
which no lane matches lie together: each lane's bad window covers at most
ten steps (section 3.7), and the sweep holds at most one window per lane.
Only the first step of a bad run therefore pays for the longest frame. A
good step that meets a long frame right after the bad run is judged bad too.
That happens at most once at 16-QAM and twice at QPSK, because the second
and third such steps end 2,608 and 3,912 cycles after the first began, past
a 16-QAM or QPSK frame and the 29 cycles of its gap. These steps extend the
bad run by up to 200 ps on its far side, which moves a tap placed from that
run away from the bad window, and leaves at least 1.8 ns (25 ps tap)
and 1.4 ns (30 ps tap) to the next window a bit away. LOCK_WAIT and VERIFY
also measure up to three timeouts before they give up on the pass, because
both need an idle gap.

A gap of 16 to about 24 idle bytes, which a far-end timing step can leave, is
too short for any lane to match, although the pattern shows for a few
windows. A step that met such a gap would time out in the next frame and be
judged bad on every lane. The sequencer therefore starts the timer of
TRAIN_MEASURE and of LOCK_WAIT again when a gap that began after the step
shows four good windows in a row on two lanes at once and ends with no lane
matching. This is done once per step, so that the timeout still spans a whole
gap and a step in every lane's bad window cannot wait indefinitely. The tail
of a normal gap in which a step starts is not taken for a short gap, because
the gap began before the step. One lane is not enough, because random payload
shows four good windows on a lane about once in 150 frames and would use up
the step's restart. The restart adds at most one timeout to either state.

The tap of each lane follows from its longest good run, of n steps starting
at step s, as listed below. The centre of a run that reaches one end of the
sweep lies closer to the transition that bounds it than the eye needs, so
such a run is measured from its other end instead. The 84 taps are 2.1 ns,
which places the tap close to half a bit from the transition when the sweep
allows it. Section 3.7 derives the margin this leaves.

==========================================  ================================
Longest good run                            Tap
==========================================  ================================
reaches step 31 but not step 0              min(4s + 84, 124)
reaches step 0 but not step 31              max(4(s + n - 1) - 84, 0)
reaches both ends, or neither               4s + 2(n - 1), its centre
==========================================  ================================

The sequencer returns to TRAIN_LOAD when a lane has no good step, when
LOCK_WAIT or VERIFY times out, when a computed bit delay exceeds seven, and
when the framer requests retraining.

In LOCK_WAIT every lane's pattern phase p (the rotation index, 0 to 7) is
taken in the same period. Each lane's offset from lane 0 is read as a signed
3-bit value, and the earliest lane sets the common phase. The offsets are
registered one cycle and their earliest two cycles before the period in
which all four lanes are seen matching. In those cycles every lane already
had a good window and each phase advances by two bits per cycle, so the
offsets are those of that period, and a window that ends in that period is
not used. A lane's bit delay
is its offset from that phase, 0 to 7 bits, and when the common phase is odd
every lane is delayed by one more bit, so that the pattern's first bit falls
on a rising edge. This resolves lane to lane skew up to three bits either
way, which covers the one-bit skew of section 3.1 plus the 3.1 ns tap range.

The length of one pass is bounded as follows, in receive clock cycles, for
a stream of one modulation M with frames of F bytes, periods of P bytes and
gaps of G = P - F bytes. A step at which no lane matches costs 3,864 cycles
when it opens the bad run and 1,304 cycles after that, with its settling and
stepping. Such a step needs every lane's bad window (section 3.7) to cover
the same tap, and a window of at most 0.77 ns holds at most eight sweep
points at 100 ps, or ten at the 80 ps of a 20 ps tap, so the bad run costs at
most 3,864 + 9 x 1,304 = 15,600 cycles. Every other step needs 53 cycles of
which at most 29 must lie in an idle gap, so a gap of G - 5 cycles (less the
latency variation and the clock offsets of section 3.1) judges at least
s = floor((G - 34) / 53) + 1 steps, and the frame that ends a gap costs at
most one step's work. The 22 other steps form two runs of r1 and r2 steps
around the bad run. A run waits at most F + 128 cycles for its first gap
(the frame, a judgement and the settling of the steps that meet the frame),
and then needs ceil(r / s) gaps one period apart, the last of them at most G
long. The two runs therefore take at most 2 (F + 128 + G) + (n - 2) P, where
n is the largest ceil(r1 / s) + ceil(r2 / s) with r1 + r2 = 22. The figures
are listed in the following table, with 4 cycles of TRAIN_LOAD, 34 of
TRAIN_SCAN, 254 to load and move the taps, 16 of LOCK_SETTLE, one of
DESKEW_APPLY and three timeouts each of LOCK_WAIT and VERIFY (7,680), which
add 7,989 cycles to every pass.

=========  =====  =====  =====  ==  ==  ==============  ============  ==========
M          F      P      G      s   n   two runs        bad run       pass
=========  =====  =====  =====  ==  ==  ==============  ============  ==========
256-QAM    874    1,152  278    5   6   7,168           15,600        307.6 µs
64-QAM     1,162  1,536  374    7   4   6,400           15,600        299.9 µs
16-QAM     1,738  2,304  566    11  3   7,168           15,600        307.6 µs
QPSK       3,466  4,608  1,142  21  2   9,472           15,600        330.6 µs
changing   --     --     --     --  --  14,080          15,600        376.7 µs
=========  =====  =====  =====  ==  ==  ==============  ============  ==========

A stream that changes its modulation has gaps of every length. A gap begins
one period of the frame before it after the previous gap began, and judges s
steps of that frame's modulation, so whole gaps cost at most P / s = 230.4
cycles per step (256-QAM's ratio, the largest). A run then takes at most
F + 128 + G with the QPSK figures, plus 230.4 cycles for each of its other
steps, 2 x 4,736 + 20 x 230.4 = 14,080 cycles for both runs, which is the
last row. A far-end timing step can shorten one gap to 16 bytes (section
3.3). The step or the LOCK_WAIT that meets it starts its timer again when the
gap ends and is decided in the next gap, so the short gap costs at most one
more timeout, which stays within the margin below. The bound takes no such
restart for a step at which no lane matches. Random data shows four good
windows on two lanes at once about once in 10^10 cycles, and a lane that
samples in its bad window is assumed to do no better, which is not measured.
Such a restart would add at most one timeout to its step. A short gap at a
step where three lanes lie in their bad windows shows the pattern on one
lane only and gives no restart, so the remaining lane can be judged bad at
that step. The release-1.2 sequencer bounded a pass at 23,973 cycles
(240 µs) for 256-QAM alone, and judged steps and lock waits that met a
16-QAM or QPSK frame as a closed eye.

A pass may fail while a returning clock glitches. A glitch slips every lane by
one bit against the clock. One that comes after LOCK_WAIT leaves VERIFY
without the idle cycle, so it times out, and one that comes after ALIGNED
leaves the framer without a sync word and without the idle cycle, so it
requests retraining after 8,192 bytes (81.9 µs). A slip of two bits on every
lane delays the byte stream by a whole byte and breaks no alignment. A glitch before LOCK_WAIT moves no eye against the clock,
and the lane phases are taken after it. A false sync word in payload data
only restarts the hunt count at the cost of a header failure, and the fourth
failure retrains, so the framer finds a slipped link within
3 x (8,191 + 8) + 8,192 = 32,789 cycles (327.9 µs). The pass running at the
last glitch therefore fails within the larger of a pass and that time. The
rejoin bound, from the clock's return to the push of the branch's first
descriptor, is built up in the following table for each modulation. The
last step waits at most a period for the next sync word and takes the frame
and nine cycles of ranking and descriptor.

=============================================  ========  ========  ========  ========  ========  ===========
Step                                           256-QAM   64-QAM    16-QAM    QPSK      changing  Rule
=============================================  ========  ========  ========  ========  ========  ===========
glitches, with the clock monitor's release     100 µs    100 µs    100 µs    100 µs    100 µs    sections 3.1, 12.3
pass running at the last glitch, which fails   327.9 µs  327.9 µs  327.9 µs  330.6 µs  376.7 µs  above
full pass on the clean clock                   307.6 µs  299.9 µs  307.6 µs  330.6 µs  376.7 µs  above
next sync word, frame and descriptor push      20.4 µs   27.1 µs   40.5 µs   80.8 µs   80.8 µs   P + F + 9
total                                          755.9 µs  754.9 µs  776.0 µs  842.0 µs  934.2 µs  limit 1 ms
=============================================  ========  ========  ========  ========  ========  ===========

The bound at 256-QAM grows from the 600.4 µs of release 1.2, by the longer
hunt limit and by the three timeouts of the first bad step, LOCK_WAIT and
VERIFY, and every column stays within the 1 ms limit. A link whose clock
keeps running while the front-end sends idle bytes and no frames stays
locked, and is used again from the first frame that returns.

The unit testbench of rx_branch measured 76 µs to 92 µs at 256-QAM from a
domain reset or a loss of lock to the next lock, and fails on any relock
slower than 250 µs there. Three domain resets during QPSK streams and three
during 16-QAM streams relocked in 84 µs to 90 µs and 75 µs to 81 µs, against
limits of 377.8 µs and 331.7 µs (the pass bound above, a period to the next
header and the reset hold), and 18 training steps and 3 lock waits met a
frame longer than their timeout and were measured again. With a single
timeout per step (release 1.2) the same bench judged steps bad up to 2.4 ns
from a lane's transition at QPSK and 16-QAM and trained lanes 700 ps to
1,150 ps from a transition, failing both its sweep and its eye checks. The
bench also fails on a false bad step,
that is a step judged bad although its sampling point lies at least 0.2 ns
from the lane's transition. Branch A trains at power-up through 30 frames
only 30 idle bytes apart, where most steps must restart, and a first version
without the four-cycle hold judged five good steps bad there. Eight domain
resets of branch A then each train through one far-end timing step that
shortens a gap to 22 to 29 bytes while a step's timer stands near 900
cycles, and a ninth reset trains through one gap of 16 bytes after the third
frame, where no lane can match. Without the restart for short gaps that pass
judged step 17 bad on three lanes 250 ps to 700 ps from their transitions,
because the step timed out in the following frame. With it the pass relocks
in 87.7 µs, within the spread of the other eight. Gaps that alternate with
short ones of 16 to 30 bytes throughout training are outside the contract
above. Before the restart the trainer judged good steps bad with them, and
with it the bench passes them with relocks up to 133 µs (bench option
+alternate_gaps, not part of the unit run).

A second unit testbench (tb_trainer_guard) drives the trainer's lane inputs
directly, with no jitter. Lane 3 never shows the pattern, so each step is
decided by the grace, and lanes 0 to 2 see a gap of 24 to 48 cycles whose
end lane 0 sees one or two cycles before the others. In 50 trials it
requires the first recorded step to show lanes 0 to 2 good, and it requires
at least one trial in which every judged lane loses the pattern during the
hold. With the hold cut to one cycle, lane 0 is recorded bad in the trial
with a 32-cycle gap ending two cycles early.

The same testbench then runs 32 whole passes in which no lane can see the
pattern at ten consecutive steps (from step 2 or step 11), under frames of
each modulation at four phases. It requires those ten steps bad on every
lane, every other step good except at most one step after the run at 16-QAM
and two at QPSK, and the pass aligned within the pass bound of its
modulation. The passes aligned within 21,648, 22,704, 22,512 and 23,028
cycles (256-QAM to QPSK), against bounds of 30,757, 29,989, 30,757 and
33,061, and the run was extended by exactly two steps in each QPSK pass and
by none at 16-QAM. With one timeout per step these passes judged good steps
bad at 16-QAM and QPSK, and with three timeouts at every step they missed
the bound on every modulation (about 40,000 cycles).

The top-level trace rejoin_glitch returns branch A's clock after a 50 µs stop
with 16 glitches over 105 µs, at the largest skews and jitter of section 3.1.
The first pass aligns between glitches and is lost to the next one, the
second runs past the last glitch, meets a step that is bad on every lane and
takes 38 µs, and the branch's first descriptor follows the return by
130.9 µs. The top-level testbench asserts
the 1 ms from every clock return to the first descriptor with payload_ok of
that branch. The descriptor is taken rather than an output frame, because a
frame shows the branch only when the ranking prefers it.

3.6.3 Frame parser
~~~~~~~~~~~~~~~~~~

The framer states are listed in the following table.

=======  ===================================================================
State    Action
=======  ===================================================================
HUNT     search for 0x47, 0xB8 in consecutive bytes
HEADER   bytes 2 to 7, header CRC-8 checked against byte 7
PAYLOAD  bytes 8 to 3S + 9 of an accepted frame, symbols to the demapper;
         byte 8 also carries the decision on the header
SKIP     bytes 9 to 3S + 9 of a frame with a good header that is not
         accepted
=======  ===================================================================

The modulation and the announced modulation are taken from byte 4 with the
code identifier, and the frame's last payload byte (3S + 7), first CRC byte
and last byte are registered from the modulation at byte 5, so the parser
compares its byte count with registers. A header that fails its CRC is left
at byte 8, before any of them is used, so a corrupted modulation field never
sets a frame length. The descriptor carries both fields, and the demapper and
the regrouping take the modulation at frame_begin (section 4.4).

The comparison of byte 7 with the header CRC and the acceptance rule are
evaluated as byte 7 arrives and registered, and the parser enters PAYLOAD
unconditionally. The decision is taken on byte 8 from those two registers:
a bad header returns to HUNT with byte 8 as the first candidate sync byte and
a hunt count of one, a good header that is not accepted goes to SKIP, and an
accepted frame stays in PAYLOAD with its acceptance timer at one. These are
the values that a decision on byte 7 would have reached one byte later, so
the parser's results and the acceptance timer are those of a decision on the
CRC byte; the lock, the failure count and a retraining request take effect
one receive cycle later. The payload work on byte 8 of a frame that is then
left reaches no output. The split keeps the comparison, the acceptance rule
and the parser's next state in different cycles, where run 5 found a path of
nine LUT levels through them (runs/full/run5).

A good header sets the lock and clears the failure count. A bad header adds
one failure and returns to HUNT, and the fourth failure in a row requests
retraining. HUNT requests retraining after 8,192 bytes without a sync word,
counted from the end of the last frame, from the start of the hunt or from
the last idle cycle (F0 FF 00 F0) seen whole at the aligner output. The
limit covers the longest period and a frame (4,608 + 3,466 = 8,074 bytes).
The idle cycle shows that the byte alignment holds, so a link whose
front-end sends idle bytes and no frames stays locked and takes the first
frame that returns, where release 1.2 retrained it after every hunt timeout.
A header error returns to HUNT at the header's byte 8, and the next frame
starts at most a QPSK frame and a QPSK gap after this one (4,600 bytes from
byte 8), so a header error costs one codeword at every modulation and does
not retrain the link. The
acceptance timer counts receive clock periods from the last acceptance and
saturates at 36,864, so a frame is accepted on timeout when at least 36,865
periods lie between its header CRC byte and that of the last accepted frame.

The slot counter of section 5.2 and the last accepted sequence number are
written in the cycle after the acceptance, long before the first bank word
of the frame. The counter also keeps the slot of the last descriptor pushed,
which a reset of the receive domain loads back. None of these registers has
a reset of its own.

3.6.4 Receive domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the receive domain alone acts as listed in the following table.
The request passes through reset_sync, so the reset asserts and releases on
receive clock edges only. While the forwarded clock is stopped the request
takes effect at the first edges after it returns.

=================================  ================================================
Logic                              Behaviour in reset
=================================  ================================================
trainer, framer, demapper,         return to their initial state, taps reloaded,
regrouping, rank                   no LLR held
slot counter                       back to the last descriptor's slot
last sequence                      kept
bank write                         no write in any reset cycle
descriptor FIFO write side         no push accepted, pointers kept
desc_dropped_count                 cleared
training status                    shows state 0 and pass 1
activity toggle                    keeps toggling, it has no reset
time base synchronizer             keeps running, it has no reset
=================================  ================================================

A frame cut by the reset gives no descriptor. A push that the framer
registered in the cycle before the reset rose is refused by the FIFO and is
also removed from descriptor_push, so no descriptor is seen pushed in a
reset cycle. The first frame after the new lock is accepted whatever its
sequence number, and its slot follows from the kept counter.

3.6.5 Latency and stamp
~~~~~~~~~~~~~~~~~~~~~~~

The stamp reference point of a frame is the falling clock edge at the pins
that launches the last bit of its last payload byte (frame byte 3S + 7, 871
at 256-QAM and 3,463 at QPSK). This instant is the frame's pin time. The
framer samples the time base one cycle after that byte leaves the byte
aligner and subtracts a compensation of 2 ticks, which covers the register
stages from the pins to the framer less the age of the synchronized time
base. The compensation is the same at every modulation, because only the
byte's position in the frame changes.

The receive domain keeps the time base in Gray code, one register after its
two-flip-flop synchronizer, which is the register that held the binary value
before. The framer samples the Gray value and decodes it over the following
cycles in the registers listed below, so the stamp keeps the value and the
sampling cycle that a binary time base gave, and no stamp moved. A
conversion of the whole time base in one cycle had been mapped as a ripple
of nine and ten LUTs in the image, and run 15 missed clk_rx_a at grade 7 on
it. The folds are kept apart by registers, because the mapper shares
overlapping reductions wherever the design's longest path leaves it room.
The levels are measured in the synthesized netlist by make rx-depth, which
fails above those listed. The top bits of a fold share a LUT with their
neighbours, hence two levels.

==================  ======================================  ========  ======
Register            Contents                                Written   Levels
==================  ======================================  ========  ======
frame_stamp         time base in Gray code                  3S + 7    --
stamp_span4         XOR of Gray bits i to i + 3             3S + 8    2
stamp_span16        XOR of Gray bits i to i + 15            3S + 9    2
descriptor stamp    binary time base less the compensation  push      3
==================  ======================================  ========  ======

Against the pin time counted in whole time base ticks, the stamp of every
descriptor lies within one tick. The unit testbench of rx_branch fails on any
other stamp, and it measured 0 to +1 ticks on both branches, with different
clock insertion delays, lane skews and clock offsets per branch.

The latencies behind the descriptor are listed in the following table, in
receive clock cycles unless marked.

================================================  ======================
Step                                              Latency
================================================  ======================
third byte of a symbol to symbol_valid            1
symbol_valid to the demapper's LLRs               7
demapper's LLRs to llr_valid (regrouping)         1
twelfth llr_valid of a column to the bank write   2
last llr_valid of a codeword to rank_valid        8
rank_valid to descriptor_push                     1
descriptor_push to desc_valid                     1, then 2 to 3 clk_dec
stamp to desc_valid                               at most 29 ticks
================================================  ======================

The ranking's cycles are counted from the RTL (section 6.1). It takes each
group from the regrouping stage a cycle ahead of llr_valid, into its own
input register, so the regrouping adds no cycle to the descriptor. The
latencies are the same at every modulation, because the codeword's last
group is complete at its last symbol. The last figure is the rx_branch unit
bench's measurement on both branches with clk_dec at 66.67 MHz, at every
modulation, so the scheduler's descriptor path bound of 32 ticks (section
8.2) holds with three ticks to spare.

3.6.6 Descriptor FIFO
~~~~~~~~~~~~~~~~~~~~~

The descriptor FIFO is an async_fifo of eight entries in distributed RAM,
written in the receive clock and read in clk_dec. A descriptor is pushed
after its frame's last byte, so two pushes are at least the later frame and
16 idle bytes apart. That is 890 byte periods at 256-QAM and more at every
other modulation, so descriptors are pushed at least 8.9 µs apart whatever
the modulations of the two frames. The scheduler pops a descriptor whenever
its head register for that branch is free, and frees the head when it decides
the codeword, no later than 432 ticks after the codeword's first stamp
(section 8.2) plus a few clk_dec cycles. A jump of the sequence number, of
any length up to the 32,767 that section 3.6 accepts, is passed as one gap
in one decision (section 8.13), so it adds only a few cycles. A descriptor reaches clk_dec within
32 ticks of its stamp, so it has left the FIFO about 4.4 µs after its stamp
at the latest, well before the next push. The FIFO therefore holds no other
descriptor when one is pushed. A simulation assertion in rx_branch (under
FIGUREHEAD_SIM, so in the top-level testbench) fails when a push finds more
than one descriptor waiting, which leaves one for a clk_dec reset that holds
the pops back. The other entries cover a stop of the pops of about 60 µs.

A push onto a full FIFO is refused and the descriptor is lost. This is never
silent, because desc_dropped pulses for one receive clock cycle and
desc_dropped_count counts the loss, and the host block raises an error flag
and an interrupt from the pulse. The codeword's copy on this branch is then
absent for the scheduler, exactly as if the frame had not been received. It
is decoded from the other branch's copy, or sent as an empty frame when that
copy is absent too. Its soft bits stay unread in the bank, and the slot
counter has already advanced, so the following descriptors address their own
slots. The unit testbench holds branch B's pops for twelve codeword periods
and checks that the four descriptors refused are flagged, counted and
missing, and that every other descriptor arrives intact.

3.6.7 Branch outputs and training status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the bank read port and the descriptors, rx_branch drives the outputs
below for the statistics and the host registers. All are in the branch's
receive clock.

==================  =====  ===================================================
Port                Bits   Meaning
==================  =====  ===================================================
rx_reset            1      the domain's synchronous reset, from reset_sync
llr_valid           1      one group of eight LLRs (section 4.4), at most one
                           cycle in three
llr                 40     LLR t (0 to 7) of group g, codeword bit 8g + t, in
                           bits 5t + 4 to 5t, 5-bit two's complement, after
                           noise scaling (section 4)
desc_dropped        1      pulse, a descriptor was refused by a full FIFO
desc_dropped_count  16     descriptors refused since the domain's reset,
                           saturating at 65,535
link_locked         1      the framer has seen a good header (section 3.6.3)
training_status     32     the trainer's state, below
==================  =====  ===================================================

The fields of training_status are listed below. The word is registered in the
receive clock, so the host block's snapshot takes it whole.

=======  =================================================================
Bits     Field
=======  =================================================================
3:0      state, coded as in section 3.6.2
7:4      number of the current pass since the domain's reset, 1 to 15,
         saturating
19:8     bit delay of lane k (0 to 7) in bits 3k + 10 to 3k + 8
26:20    tap of lane 0
31:27    smallest distance from a lane's tap to a bad step of that lane's
         last sweep, in steps of four taps (100 ps), 31 when no lane had a
         bad step
=======  =================================================================

3.7 Receive timing budget
-------------------------

Each lane passes through its own DELAYF into an IDDRX1F that samples on both
edges of the forwarded clock, and the trainer moves each lane's sampling
point into its eye (section 3.6.2). The budget below therefore does not
depend on where the eye lies against the clock, only on its width and on how
far the trainer's choice lies from its edges. It holds for both links, which
share the structure and the I/O type, and for both speed grades with their
own device figures. The inputs are listed in the following table. Device
figures come from the Trellis timing database for the LFE5U-85F and from
nextpnr-ecp5's routed delays (runs/ooc/rx/insertion_grade8.txt and
insertion_grade7.txt, made by flow/ooc/rx.insertion.sh), and a figure that
neither gives is marked assumed.

=============================================  ========  ========  ==========================
Input                                          Grade 8   Grade 7   Source
=============================================  ========  ========  ==========================
bit time, double data rate at 100 MHz          5.000 ns  5.000 ns  section 3.1
jitter at the receiver, peak to peak           0.200 ns  0.200 ns  section 3.1, assumed
data to clock skew per lane, front-end         0.6 ns    0.6 ns    section 3.1, assumed, +/-
lane to lane skew, board included              < 5 ns    < 5 ns    section 3.1, assumed
IDDRX1F setup of D to the clock                0.305 ns  0.353 ns  Trellis, IDDRX1F
IDDRX1F hold of D after the clock              0.197 ns  0.215 ns  Trellis, IDDRX1F
LVDS input buffer, pad to fabric               0.437 ns  0.466 ns  Trellis, PIO LVDS
clock pad buffer to its DCC, routed            0.250 ns  0.250 ns  nextpnr-ecp5
DCC through the global network to the IDDR     0 ns      0 ns      nextpnr-ecp5, not modelled
DELAYF output to the IDDR, routed              0.050 ns  0.050 ns  nextpnr-ecp5
DELAYF tap                                     25 ps     25 ps     assumed
sampling point drift after training            0.25 ns   0.25 ns   assumed, +/-
=============================================  ========  ========  ==========================

The clock and the data pass through the same LVDS input buffer, so its delay
cancels. What remains between them is the global clock network, which
nextpnr takes as zero, against the DELAYF, whose own delay neither source
gives. Training absorbs the difference, whatever it is, so only its change
after training counts. That change with voltage and temperature is assumed
to stay within 0.25 ns, and the forwarded clock's frequency offset and drift
do not move the sampling point, because data and clock come from the same
source. The DELAYF tap of 25 ps is the step of the vendor's simulation model,
not a datasheet figure, so the budget is also worked at 20 ps and 30 ps.

A lane samples wrongly when a data transition, widened by the jitter, falls
inside the IDDR's setup and hold window. This bad window W is 0.702 ns wide at
grade 8 and 0.768 ns at grade 7, and it repeats every bit. The sweep covers
124 taps (3.1 ns), less than a bit, so it holds one bad window at most. The
worst case for the tap rule of section 3.6.2 is a window in the middle of the
sweep, which leaves two runs of (3.1 - W) / 2. The rule chooses the longer
one, which reaches an end of the sweep, and places the tap at that end, at
most 2.1 ns from the run's first step. The steps are 100 ps apart, so a run's
first step can lie up to one step inside the true window edge. The margins
that follow are listed below, from the chosen tap to the nearest edge of the
bad window.

=============================================  ========  ========  ========  ========
Step                                           Grade 8   Grade 7   20 ps     30 ps
                                                                   tap, g7   tap, g7
=============================================  ========  ========  ========  ========
bad window W, jitter plus setup plus hold      0.702 ns  0.768 ns  0.768 ns  0.768 ns
eye, one bit less W                            4.298 ns  4.232 ns  4.232 ns  4.232 ns
sweep range, 124 taps                          3.100 ns  3.100 ns  2.480 ns  3.720 ns
longer run with W in the middle of the sweep   1.199 ns  1.166 ns  0.856 ns  1.476 ns
less one sweep step                            1.099 ns  1.066 ns  0.776 ns  1.356 ns
less the drift after training                  0.849 ns  0.816 ns  0.526 ns  1.106 ns
margin with the old centre rule, after drift   0.250 ns  0.233 ns  0.098 ns  0.368 ns
=============================================  ========  ========  ========  ========

The old rule placed the tap at the centre of the longer run, (3.1 - W) / 4
from the window, less one step and the drift. That is the case of a tap about
0.8 ns from a transition, and it kept as little as 0.10 ns after drift with a
20 ps tap. The edge rule keeps at least 0.5 ns in every case of the table. On
the other side the next bad window lies a bit away, and the tap is at most
W plus 84 taps and one step past the window it was placed from, so at least
2.0 ns remain there with a 25 ps tap and 1.6 ns with a 30 ps tap. When the
sweep holds no bad step, the centre tap lies at least half the sweep range
(1.55 ns) from the window outside it.

Lane deskew must cover the lane to lane skew of up to one bit plus the
spread of the chosen taps, at most 3.1 ns, which is 1.6 bits. The bit delays
resolve three bits either way.

The primitive models used in simulation have no setup or hold window, so
there W is the testbench's jitter of 0.2 ns alone. The worst case then leaves
(3.1 - 0.2) / 2 - 0.1 = 1.35 ns from the window, or 1.45 ns from the
transition itself, and the unit testbench fails on any trained lane that
samples closer than 1.4 ns to a transition. It measured 1.65 ns at the
least.

4. Soft demapper
================

4.1 Equations
-------------

Each axis is Gray-coded 2^k-PAM, with k = 4, 3, 2 or 1 at 256-QAM, 64-QAM,
16-QAM and QPSK. With y the received sample of one axis in LSB units and
A = 96, the k distance terms are the max-log expressions of the nearest
decision boundary, listed below for 256-QAM and for k in general.

::

   D0 = -y
   D1 = |y| - 8A                          |y| - 2^(k-1) A
   D2 = ||y| - 8A| - 4A                   ||y| - 2^(k-1) A| - 2^(k-2) A
   D3 = |||y| - 8A| - 4A| - 2A            |||y| - 2^(k-1) A| - 2^(k-2) A| - 2^(k-3) A

A modulation with k bits per axis uses D0 to D(k-1) only.

A positive LLR favours bit value 0, and the hard decision of an LLR L is 1 when
L < 0. The labels are those of the binary reflected Gray code of the level
index m, with b0 as its most significant bit.

4.2 Noise scaling and quantization
----------------------------------

The header's noise weight W is the front-end's estimate of 2A / sigma^2,
expressed in LLR steps per LSB with 16 fractional bits, so one LLR step is
2^16 / W LSB of distance. Each channel LLR is formed from the 14-bit product
term as follows.

::

   P  = D_k * W                      (signed 14-bit by unsigned 16-bit)
   L  = (P + 2^15) >> 16             (arithmetic shift, rounding half up)
   Lq = min(max(L, -15), 15)         (5-bit channel LLR)

The products use MULT18X18D blocks, four per demapper. A symbol gives b
LLRs (8, 6, 4 or 2), and symbols arrive at most once every three receive
clock periods, so the demapper produces at most 2.67 LLRs per period at the
burst rate, at 256-QAM, and 2.0, 1.33 and 0.67 at the lower modulations.

4.3 Demapper pipeline
---------------------

The nested magnitudes of section 4.1 are evaluated in two stages. The first
stage forms the magnitude m of y, D0 and the range of m, found from y against
the boundaries 4A, 8A and 12A. The second stage forms D1, D2 and D3 as one
addition each on m. At 256-QAM the terms are those of the following table.

===============  ========  =========  ==========
Range of m       D1        D2         D3
===============  ========  =========  ==========
below 4A         m - 8A    4A - m     2A - m
4A to 8A         m - 8A    4A - m     m - 6A
8A to 12A        m - 8A    m - 12A    10A - m
12A and above    m - 8A    m - 12A    m - 14A
===============  ========  =========  ==========

The lower modulations use the terms of the following table, with the
boundary H = 2^(k-1) A of section 4.1 (4A at 64-QAM and 2A at 16-QAM).

==========  =====  ================  ==========  ==========================
Modulation  k      Range of m        D1          D2
==========  =====  ================  ==========  ==========================
64-QAM      3      below 4A          m - 4A      2A - m
64-QAM      3      4A and above      m - 4A      m - 6A
16-QAM      2      any               m - 2A      not used
QPSK        1      any               not used    not used
==========  =====  ================  ==========  ==========================

The second stage therefore forms D1 = m - H and D2 = m - 3H/2 above H or
H/2 - m below it, with H, H/2 and 3H/2 held in registers that are loaded
with the noise weight at frame_begin. Above H is range 2 or 3 at 256-QAM and
any range but 0 at 64-QAM, so the comparison adds no logic to the first
stage. D3 keeps its 256-QAM form. These equal the nested form at every m, and
the unit test checks every 12-bit sample at each k at two weights against
the nested form computed in the testbench, on the positions that the
modulation uses.

The four MULT18X18D blocks take the I terms in one cycle and the Q terms in
the next, with the distance sign-extended to 18 bits and W zero-extended. The
product's bits 35 to 16 plus its bit 15 give the rounded LLR of section 4.2,
and a last stage saturates it to -15 to +15. The demapper accepts a symbol in
any cycle at least three cycles after the previous one, and W and the
modulation are loaded when the framer accepts a frame. Its output holds the
I terms D0 to D3 in LLR positions 0 to 3 and the Q terms in positions 4 to
7, of which a modulation uses the first k of each axis.

4.4 Regrouping
--------------

The demapper gives b LLRs per symbol in codeword bit order. A regrouping
stage after it gathers them into groups of eight, so that group g carries
codeword bits 8g to 8g + 7 with bit 8g + t in LLR position t. A codeword
gives 288 groups at every modulation, 12 per block column, and the ranking,
the bank writer and the LLR histograms take one group as they took one
256-QAM symbol before adaptive modulation. At 256-QAM every symbol is one
group, at 64-QAM four symbols give three groups, at 16-QAM two symbols and
at QPSK four symbols give one group. A group is complete at the symbol that
supplies its last LLR, so groups arrive at most once every three receive
cycles at every modulation, one every 3, 4, 6 or 12 cycles on average.

The stage (llr_regroup) takes the first k LLRs of each axis from the
demapper's output, I before Q, and places them behind the LLRs it holds from
earlier symbols. It holds at most six, because the count held is 0 at
256-QAM, 0, 6, 4 and 2 in turn at 64-QAM, 0 and 4 at 16-QAM and 0, 2, 4 and 6
at QPSK. When eight or more are present, the first eight are registered as
the group with llr_valid, one cycle after the demapper's output, and the
rest are held. The ranking takes the same selection a cycle earlier into
its own input register (section 6.1). A codeword of 2,304 bits leaves nothing held, and the count
is also cleared at frame_begin and by the domain reset, so a frame cut by a
retraining leaves nothing for the next one.

The modulation is taken at frame_begin, as the ranking takes the code
(section 6.1), by the demapper with the noise weight and by the regrouping
stage. The previous frame's last symbol is registered as symbol_valid one
cycle after its last payload byte, uses the modulation in the demapper's
first two stages up to two cycles after that byte, and reaches the
regrouping stage eight cycles after it. The framer accepts the next frame on
its first payload byte, at least eleven bytes later (two CRC bytes and eight
header bytes with no idle byte), frame_begin follows one cycle later, and
the new modulation is in use from the thirteenth cycle. That leaves ten
cycles of margin in the demapper and four in the regrouping stage with no
idle bytes, and sixteen more with the sixteen idle bytes of the link
contract (section 3.3). The new frame's first symbol is registered as
symbol_valid three cycles after its first payload byte, fourteen cycles
after the old last byte, so its first stage sees the new modulation with a
cycle to spare. The rx_branch unit bench changes the modulation at every
frame, with the shortest gap of 16 idle bytes among them, and checks every
group against its reference.

5. Soft-bit banks and combiner
==============================

5.1 Organization
----------------

Each branch has a soft-bit bank of 14 DP16KD blocks in 512 x 36 mode, used
as 512 words of 480 bits. A word holds one block column of 96 channel LLRs,
with the LLR of position j in bits 5j + 4 to 5j. The bank address is
slot x 24 + column. The write side runs on the branch's receive clock and the
read side on clk_dec.

5.2 Slot counter
----------------

Each branch keeps its own modulo-21 slot counter in its receive domain. The
first accepted frame of a branch after power-up takes slot 0, and every later
accepted frame takes the next slot, whatever its sequence number.

::

   slot = (slot_previous + 1) mod 21

Rule 4 of section 3.6 accepts each air frame at most once, and a branch
delivers them in air order, so a slot is written again only by the 21st
frame accepted after it, at least 21 air frames later. A jump of the far
end's numbering therefore moves no slot. A frame cut by a reset of the
receive domain gives no descriptor, and nothing reads its slot, so the reset
returns the counter to the slot of the last descriptor pushed, or to its
power-up state when there is none. The next frame then takes the cut
frame's slot. The counter and the last accepted sequence number are kept
through the reset otherwise. The two branches' counters are independent and
differ for the same sequence number after a frame that only one branch
accepted, so every descriptor carries its own branch's slot and the two
banks are always addressed separately.

5.3 Slot lifetime
-----------------

A slot is first written when the first group of its frame is complete,
8.7 µs before the last symbol at 256-QAM and 34.6 µs at QPSK, and is last
read by the capture of a failed codeword after its decode cutoff, 118 µs
after the last symbol plus up to 4 µs of inter-branch skew and the 5.6 µs of
the staging load (section 10.3). That is 136.3 µs, or 11.84 periods, at
256-QAM, so a slot must live 12 air frames, and the 21-slot bank leaves nine
of margin. At QPSK it is 162.2 µs, 3.52 periods. In time, the shortest reuse
follows a run of any modulation with 256-QAM air frames: the frame accepted
21 frames later ends at least 21 x 11.52 = 241.9 µs after the slot's own last
symbol and writes its first group 8.7 µs before that, 233.2 µs after it,
which leaves 105.6 µs after the last read of 127.6 µs. Frames lost on a
branch, jumps of the numbering and receive-domain resets only lengthen this.

5.4 Combiner
------------

The combiner reads the words of one block column from both banks in the same
clk_dec cycle, each at its own branch's slot, and forms 96 six-bit LLRs. For a
summed source each LLR is the sum of the two channel LLRs. The sum lies within
-30 to +30, so the saturation to -31 to +31 never takes effect. For a single
source the branch's 5-bit LLR is sign-extended to six bits.

5.5 Bank write and read
-----------------------

The write side shifts each group's 40 bits into a 480-bit register from the
top, so that after twelve groups position j of the column lies in bits
5j + 4 to 5j, and writes the word at slot x 24 + column in the next cycle.
The column count restarts at every accepted frame. The bank sees 288 groups
per codeword at every modulation.

The read side adds slot x 24 + column in the cycle of bank_rd_en, reads the
block RAM at the next edge and registers the word at the edge after. The
output register is cleared after a cycle without bank_rd_en, so bank_rd_data
is zero two cycles after such a cycle. The combiner relies on this. It enables
bank A for sources A and summed, bank B for sources B and summed, adds the two
sign-extended words position by position and registers the sum, which gives
the read latency of section 11.2 for every source, and zero for source 3.

6. Branch ranking
=================

Each branch accumulates two figures of merit over a codeword as it arrives.

1. The syndrome weight of the channel hard decisions, the number of parity
   checks of the frame's own code that fail: 0 to 384 for the 384 checks of
   rate 5/6 (code identifier 0), 0 to 576 for the 576 checks of rate 3/4
   (code identifier 1). A check counts as failed when any of its inputs has
   a zero channel LLR, because a branch in a deep fade rounds every LLR to
   zero and would otherwise rank best. Lower is better.
2. The sum of the channel LLR magnitudes over the 2,304 bits (0 to 34,560).
   Higher is better.

The first decode uses the branch with the lower syndrome weight. Equal weights
are decided by the higher magnitude sum, and a complete tie chooses branch A.
A branch whose copy is absent or failed its payload CRC is not ranked. Weights
of different codes do not compare, so when both copies are present with
different code identifiers the ranking is not used (section 8.3).

6.1 Ranking pipeline
--------------------

The ranking takes the groups of eight LLRs of section 4.4, so it works
alike at every modulation. Each of the six row blocks has a 96-bit parity
register that rotates by eight positions per group. Bit t of a group in
column c toggles position (t - SHIFT[r][c]) mod 96 of row r, where SHIFT is
the shift table of the frame's code, because the rotation moves check
(p + 8q) mod 96 to position p during the q-th group of a column. Twelve
groups make a whole turn, so after the last column position i holds check
i. A rate-5/6 codeword feeds row blocks 0 to 3 only, and blocks 4 and 5 stay
at zero. The registers are then counted in four cycles, three windows of
eight positions per row per cycle, and cleared. The magnitude sum adds the
eight magnitudes of each group.

The code identifier is taken from the frame header when the framer accepts
the frame (frame_begin), and is not carried with the symbols. The column
select is held as one copy per code, with the other code's copy at zero, so
each parity input is an OR of column-select and hard-decision terms of both
shift tables and the code adds no logic level. The ranking's input register
takes each group from the regrouping stage's selection, in the cycle in
which the stage registers it for the bank. The previous frame's last group
therefore updates the parity registers ten receive cycles after its last
payload byte (symbol assembly, demapper, input register, decision stage),
as before the regrouping. The framer accepts the next frame on its first
payload byte, at least eleven bytes later, and the new code reaches the
column selects two cycles after that, which leaves three cycles of margin
with no idle bytes and nineteen with the sixteen idle bytes of the link
contract (section 3.3). The new frame's first group arrives later still. A simulation
assertion checks that every group of a codeword is ranked with one code.

The symbols are registered at the ranking's input, and the hard decisions
and zero flags of each symbol are registered once more, with the parity
registers' enable, rotate and clear, so the 768 parity and erasure
flip-flops are fed from registers through one or two LUT levels; in run 5
the zero flags' comparison and its fan-out were the longest path of both
receive clocks. The RTL writes one copy of this stage per row block, but
synthesis merges identical flip-flops whatever their keep attribute, so
the netlist holds one copy (runs 6 to 11). The codeword position counters
run on the decision stage, so every row sees the symbol and its column in
the same cycle. The eighteen group counts of a counting cycle are summed in
three sums of six, as the twelve of the rate-5/6 ranking were summed in two,
and the three sums are added in a cycle of their own. Both figures reach the
framer ten cycles after the codeword's last LLRs: the input register, the
decision stage, four counting cycles, and the group counts, the sums of six,
their sum and the totals.

6.2 Receive path resources
--------------------------

The figures below come from Yosys 0.69 synth_ecp5 for each unit alone
(flow/ooc/rx.sh, RTL of commit 441a6a8). LUT4 counts the logic LUTs, a CCU2C
carry cell holds two more, and the wide multiplexers (PFUMX, L6MUX21) are
left out. The counts are per branch except for the combiner, which serves
both branches.

=============  =====  =====  =====  ===  ========  ======================
Unit           LUT4   CCU2C  FF     EBR  MULT18    Estimate, both branches
=============  =====  =====  =====  ===  ========  ======================
link_rx        1,202  231    1,177  0    0         1,800 LUT, 2 EBR
soft_demapper  234    199    498    0    4         2,800 LUT, 8 MULT18
llr_regroup    370    0      75     0    0         (with the demappers)
softbit_bank   32     13     980    14   0         2,800 LUT, 28 EBR
combiner       18     288    1,539  0    0         (with the banks)
branch_rank    3,051  36     1,471  0    0         3,600 LUT
rx_branch      4,751  485    4,325  14   4         --
=============  =====  =====  =====  ===  ========  ======================

Adaptive modulation added the following to each branch, against the same
synthesis of the release-1.2 receive path (commit 6d8b6a1): 108 LUT4, 48
PFUMX and 32 flip-flops to link_rx for the frame length, the wider byte and
hunt counts, the idle cycle of the hunt and the fields of the descriptor, 16
LUT4 to the demapper for the boundaries of each modulation, and the
regrouping stage with 370 LUT4, 131 PFUMX and 51 L6MUX21. Synthesized whole,
rx_branch grew from 4,490 to 4,751 LUT4 and from 4,211 to 4,325 flip-flops,
inside the 600 LUT4 per branch that the change was estimated at. A first version took the frame
length, the demapper's boundaries and the regrouping's positions from
arithmetic on the modulation, which Yosys mapped to seven more MULT18X18D
and a regrouping stage of 1,104 LUT4, so these are now written as tables of
constants.

Out-of-context place and route with nextpnr-ecp5 0.11.1 (make ooc targets
ooc-rx-8-aim and ooc-rx-7-aim, seeds 1 and 2) gave the maximum frequencies
below, with rx_clk constrained at 133 MHz and clk_dec at 88.9 MHz, a third
above the 100 MHz and 66.67 MHz targets, on both grades, on the RTL of
commit 441a6a8. The lane primitives are replaced by fabric registers for
this run only, because an out-of-context netlist has no pads. The combiner
has no register-to-register path of its own and is timed with both banks'
read sides and a request register in front of it (rx_read_path). The last
two columns give the release-1.2 figures of the same runs (commit f91d135,
seed 1).

=============  =======  ==============  ==============  ========  ========
Netlist        Clock    Grade 8, seeds  Grade 7, seeds  1.2,      1.2,
                        1 and 2 (MHz)   1 and 2 (MHz)   grade 8   grade 7
=============  =======  ==============  ==============  ========  ========
rx_branch      rx_clk   168.5, 166.6    149.8, 147.5    169.9     148.5
rx_branch      clk_dec  190.4, 184.8    153.3, 156.7    172.7     141.8
rx_read_path   clk_dec  154.4, 135.7    145.2, 132.1    154.4     145.2
=============  =======  ==============  ==============  ========  ========

Every run meets its aim. The placed rx_branch uses 6,267 TRELLIS_COMB cells,
4,336 flip-flops, 14 EBR, 4 MULT18X18D and 24 distributed RAM cells. The
bank and combiner RTL did not change, and rx_read_path repeats its
release-1.2 figures on seed 1. The runs at the targets and seeds 3 and 4
were not made.

7. Decoder
==========

7.1 Code
--------

The rate-5/6 code is the team's own quasi-cyclic code with a 4 x 24 base
matrix and lifting Z = 96. An entry s of 0 to 95 at row r and column c stands
for the 96 x 96 identity cyclically shifted by s, in which check i of row block
r connects to bit c x 96 + ((i + s) mod 96). An entry of -1 is the zero block.
Columns 0 to 19 carry the information bits and columns 20 to 23 the parity.

The parity part is encodable in linear time. Column 20 has the entries x, -1,
0, x in rows 0 to 3, and columns 21, 22 and 23 form a dual diagonal with
shift 0 in rows (0, 1), (1, 2) and (2, 3). With lambda_r the row-block sums of
the shifted information blocks, the parity blocks are as follows.

::

   p0 = lambda_0 + lambda_1 + lambda_2 + lambda_3
   p1 = lambda_0 + P^x p0
   p2 = lambda_1 + p1
   p3 = lambda_2 + p0 + p2

Every row has weight 20, so an iteration has 80 block edges. The matrix has
no 4-cycles. It is written by tools/gen_code.py into model/src/code_r56.h and
rtl/decoder/code_r56_pkg.sv, and both files say that they are generated. The
column weights, the value of x and the generator's checks are given in
section 16.5.

The rate-3/4 code is the team's own quasi-cyclic code with a 6 x 24 base
matrix at the same lifting Z = 96. Columns 0 to 17 carry the 1,728
information bits and columns 18 to 23 the parity, in the same linear-time
form. Column 18 has the entries x, -1, -1, 0, -1, x in rows 0 to 5 with
x = 63, and columns 19 to 23 form a dual diagonal with shift 0 in rows
(0, 1) to (4, 5). The parity blocks follow from the row-block sums lambda_r
as listed below.

::

   p18 = lambda_0 + lambda_1 + ... + lambda_5
   p19 = lambda_0 + P^x p18
   p20 = lambda_1 + p19
   p21 = lambda_2 + p20
   p22 = lambda_3 + p18 + p21
   p23 = lambda_4 + p22

Columns 0 to 6 have weight 6 and columns 7 to 17 weight 3. The rows have
weights 15, 15, 14, 15, 14 and 15, so an iteration has 88 block edges. The
matrix has no 4-cycles and 57 base 6-cycles. It is written by the same
generator into model/src/code_r34.h and rtl/decoder/code_r34_pkg.sv, which
list each row in the decoder's column order (ascending for this matrix) and
say that they are generated. The generator also checks the engine condition
of section 7.5.4 on both codes.

7.2 Quantization
----------------

The decoder's numbers are listed below. All saturations are symmetric.

==============================  =======  ===============
Quantity                        Bits     Range
==============================  =======  ===============
Channel LLR, one branch         5        -15 to +15
Channel LLR, summed             6        -30 to +30
Posterior Q                     8        -127 to +127
Variable-to-check T             8        -127 to +127
Check message R                 6        -31 to +31
Offset beta                     --       1
==============================  =======  ===============

7.3 Algorithm
-------------

The decoder runs layered offset min-sum, one row block per layer, layers in
ascending order (0 to 3 for rate 5/6, 0 to 5 for rate 3/4). Within a layer the
engine reads the block columns in its own order (section 7.5.4), which changes
no result, because every R' below depends on the set of the row's inputs and
every Q' on its own column only. The
posterior of every bit starts at its channel LLR and every check message starts
at zero. For each layer and each check i of the layer, with the row's columns
c_1 to c_d in ascending order, the update is the following.

::

   T_j   = sat127(Q_j - R_j)              for each column j of the row
   m_j   = min(|T_j|, 31)
   min1  = smallest m_j, idx = first j in column order with m_j = min1
   min2  = smallest m_j over j != idx
   S     = product of sgn(T_j), with sgn(0) = +1
   R'_j  = S * sgn(T_j) * max((j == idx ? min2 : min1) - 1, 0)
   Q'_j  = sat127(T_j + R'_j)

The hard decision of a posterior is 1 when it is negative.

7.4 Stopping rule
-----------------

An iteration is one pass over every layer of the job's code, four for rate 5/6 and six for rate 3/4. A decode stops after iteration
k, as converged, when during that iteration every check's inputs Q_j (as
read, before the update) were all non-zero with hard decisions of even parity,
and no update changed the hard decision of a posterior. A zero posterior is
treated as undecided, so an all-zero input never converges on the all-zero
codeword. A zero posterior fails the non-zero condition of its checks, and
its hard decision is 0, so an update changes a hard decision only when the
sign changes. The hard decisions were then constant for the
whole iteration and satisfy every check. A decode that has not converged
after its iteration limit stops as failed. The iteration count reported is the
number of iterations run, 1 to the limit, and the decoded bits are the hard
decisions of the posteriors when the decode stops.

7.5 Engine
----------

7.5.1 Engine structure
~~~~~~~~~~~~~~~~~~~~~~

The decoder is one engine, ldpc_decoder, with 96 check-node units. In every
cycle it reads one block column of 96 posteriors (768 bits) for one edge of one
layer, and every edge of a layer is read in consecutive cycles, so a layer of
weight d occupies the read port for d cycles. This run of reads is called a
phase. Phases of different jobs are interleaved layer by layer, and a job's
results depend only on its own phases.

Bit 0 of job_code selects the code of a job (0 rate 5/6, 1 rate 3/4), and bits
3 to 1 are ignored. The code store holds the tables of both codes, addressed
by code, a three-bit layer index and the position in the layer, so every job
runs its own matrix, layer count, row weights and stalls. A job of either code
can be in flight beside a job of the other.

A posterior is stored in the rotation of the layer that last wrote it, so the
write-back needs no rotator and the read side rotates by the difference between
the reading layer's shift and the writer's. The code store gives that
difference for every edge, with the writer of a column's first layer taken from
the previous iteration. The first read of a column in a job is taken from
chan_rd_llr in natural order and rotated by the full shift. Which read is the
first follows from the matrix alone, because every job starts at layer 0 of
iteration 1, so no load phase and no per-context bitmap is needed. Hard
decisions are captured at write-back in the rotation of the column's last layer
and rotated back when they are read out.

The engine has four job contexts. At most two jobs are in flight, from the
accepting job_valid cycle to their done_valid, and the other two contexts hold
jobs whose hard decisions are still being read out. job_ready is high when
fewer than two jobs are in flight, a context is free and reset is low.

Check-node state is kept per job in flight and layer as min1, min2 and idx of
each check (15 bits), in one of two slots of eight layer words that a job takes
when it is accepted. The sign of every edge's R (one bit per edge) is kept per
context and edge index within the iteration. The minimum search works on
f(m) = max(m - 1, 0) rather than on m. Because f is monotone, every R' equals
f of the smallest m over the row's other columns, exactly as the min1/idx/min2
rule of section 7.3 gives, and the stored values are already the magnitudes of
R. The stored idx can differ from the rule's when m values of 0 and 1 tie, with
no effect on any R. Column order within a layer changes no result, so the
engine may read a layer in any order that the code's package lists.

7.5.2 Pipeline and loop latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer starts one position of a phase per cycle, the first in cycle t.
The stages of one position are listed below. The write-back of a layer starts
when its minimum search is complete, ten cycles after the layer's last read
address, unless it is held behind the write-back of a longer layer (section
7.5.4), and then writes one position per cycle.

======  ===================  ================================================
Stage   Cycle                Work
======  ===================  ================================================
s0      t                    sequencer gives context, code, layer and
                             position
s1      t + 1                code store gives column, edge index and
                             rotation, chan_rd_en when the read is the
                             column's first
s2      t + 2                posterior memory read address
s4      t + 4                memory output register, chan_rd_llr arrives
s5      t + 5                channel or memory word selected
s6      t + 6                rotation by the amount's bits 0 to 3, check
                             state and edge signs available, write-back
                             launched or held at the last position
s7      t + 7                rotation by bits 4 to 6, old R selected
s8      t + 8                T = sat127(Q - R) into the layer-loop FIFO
s9      t + 9                f(min(abs(T), 31))
s10     t + 10               minimum search, sign product, parity and zero
                             flags
wm3     e + 7 + h + p        layer-loop FIFO read address
wm2     e + 8 + h + p        write-back committed at position 0
wm1     e + 9 + h + p        result of the minimum search taken for the
                             write-back at position 0, code store gives
                             column and edge index
w0      e + 10 + h + p       check state of the layer written to its store
w1      e + 11 + h + p       R' magnitude, T and the sign of Q back from the
                             FIFO through a fabric register
w2      e + 12 + h + p       Q' = sat127(T + R') written, R' sign and hard
                             decision stored
w3, w4  e + 13 + h + p       stopping-rule flags reduced over the 96 checks
======  ===================  ================================================

Here e is the cycle in which the layer's last position (d - 1) is in s0, p is
the position in write-back and h is the layer's write-back hold. The built
loop latency, from the last read address (s2, cycle e + 2) to the first
write-back address (w2 of position 0, cycle e + 12) without a hold, is
P = 10 cycles. The FIFO returns the T of a position d + h cycles after it was
written, so its read address is formed per phase.

A read address in cycle c returns the word written in cycle c - 1 or earlier.
A column read in the next layer of the same job at position p' in a phase
starting at t' therefore needs t' + p' + 2 > e + 12 + h + p, where p is the
column's position in the layer that last wrote it.

7.5.3 Memories
~~~~~~~~~~~~~~

The memories that were built are listed below. The EBR count is 55 of the 56
in the estimate. Every block that the RTL instantiates is a DP16KD in 36-bit
pseudo-dual-port mode, instantiated with the pin order that Yosys gives an
inferred memory (bits 17:0 on DIA and DOA), because nextpnr lowers a PDPW16KD
with its read halves exchanged. Both ports are set to OUTREG with OCEA and OCEB
tied high: in this form the low half leaves on DOA under port A's output
register setting and the high half on DOB under port B's, so the two settings
must agree for the word to arrive whole two cycles after its address. A
PDPW16KD has a single REGMODE, which nextpnr copies to both ports.

=====================  ==========================================  ========================  ====
Memory                 Organization                                Cells                     EBR
=====================  ==========================================  ========================  ====
Posterior memory       768-bit words, 4 contexts of 32 words       22 DP16KD x36, OUTREG     22
Layer-loop FIFO        864-bit words, T and the sign of Q as       24 DP16KD x36, OUTREG     24
                       read, read back d + h cycles after writing
Edge signs             96-bit words, 4 contexts of 128 edges       3 DP16KD x36, OUTREG      3
Hard decisions         96-bit words, context and block column      3 DP16KD x36, OUTREG      3
Check state            2 jobs of 8 layer words of 1,440 bits       360 TRELLIS_DPR16X4       0
                       (min1, min2, idx), 12 of 16 words used
Code store             edge, stall and readout tables of both      3 DP16KD as ROM and LUT   3
                       codes                                       logic
=====================  ==========================================  ========================  ====

The FIFO needs two EBR more than T alone (22) because it also carries the hard
decision of every Q as read, which the stopping rule compares with the hard
decision of Q'. The check state is in distributed RAM because the whole
layer's min1, min2 and idx are needed at the layer's first column, and a
1,440-bit EBR word would take 40 blocks. Kept per context, the six layers of
the rate-3/4 code would need 24 words and double the LUT RAM, so it is kept
per job in flight. The edge signs are addressed by context and edge index
within the iteration (at most 88), because 16 positions per layer cannot hold
a rate-5/6 layer of 20. Yosys maps three of the code store's tables to ROM
blocks, the edge index of the read side and the column and edge index of the
write side, because each is read into a register. The hard decisions of
parity columns are stored as well and never read.

7.5.4 Layer sequencing
~~~~~~~~~~~~~~~~~~~~~~

At the end of a phase the sequencer starts the next one in the following
cycle. The next phase is chosen one cycle ahead, in round-robin order from the
context after the last one started, among the running contexts whose
column-order stall will have elapsed. A context's next layer may start no
earlier than S + h + 1 cycles after the context's last position was in s0,
with S taken per code and layer from the matrix as P plus the largest amount
by which a common column's position in the earlier layer exceeds its position
in the later one. A column whose last writer lies two or more layers back
counts the weights of the layers in between. The values are listed below.

===========  ==========  ==========  ================  =============================
Code         Layer pair  Stall S     Decisive column   Positions (earlier, later)
===========  ==========  ==========  ================  =============================
Rate 5/6     0 to 1      11          21                19, 18
Rate 5/6     1 to 2      11          18                16, 15
Rate 5/6     2 to 3      10          0                 0, 0
Rate 5/6     3 to 0      12          13                13, 11
Rate 3/4     0 to 1      11          19                14, 13
Rate 3/4     1 to 2      12          20                14, 12
Rate 3/4     2 to 3      10          0                 0, 0
Rate 3/4     3 to 4      12          22                14, 12
Rate 3/4     4 to 5      10          0                 0, 0
Rate 3/4     5 to 0      10          0                 0, 0
===========  ==========  ==========  ================  =============================

The write-back port takes one position per cycle, so a phase shorter than the
one before it would start its write-back before the earlier one has ended. Its
write-back is held for h cycles instead, and the held result of its minimum
search is kept in a second register set of every check unit until then. With
phases back to back h = max(0, h' + d' - d), where d' and h' belong to the
phase before, and every idle read cycle in between lowers it by one. The sum
h + d therefore never exceeds the longest phase read since the port was last
idle, and h is at most 20 - d. The holds that occur are listed below. A phase
that is cut short (see below) books no write-back.

==============================================  ======  ===============
Phase                                           Hold    Stall with hold
==============================================  ======  ===============
Rate 5/6 layer, beside either code              0       10 to 12
Rate 3/4 layer of 15, beside a rate-3/4 job     0       10 to 12
Rate 3/4 layer of 14, beside a rate-3/4 job     0 or 1  10 or 11
Rate 3/4 layer after a rate-5/6 phase           5 or 6  15 to 17
==============================================  ======  ===============

With two jobs the other job's phase covers every stall, so the engine reads
in every cycle: a rate-5/6 stall of at most 12 is covered by a rate-3/4 phase
of 14, a rate-3/4 stall with hold of at most 12 beside a rate-3/4 job by its
phase of 14 or 15, and at most 17 beside a rate-5/6 job by its phase of 20.
The smoke bench saw no idle read cycle while two jobs were between their start
and their last layer in any stream at the iteration limit (section 7.6.2). When
a rate-5/6 job leaves a mixed pair, the two rate-3/4 jobs that follow can
inherit h + d = 20 until an idle cycle, and a stall of 12 with a hold of 5 then
waits up to 3 cycles. A job alone waits S + h after each of its layers. The
code generator checks on both codes that every S is at most 14, the shortest
phase of either code, and the engine stays correct, only slower, when a stall
is not covered.

The stop decision of iteration k is known 15 + d + h cycles after the last
position of its last layer was in s0, 35 cycles for the rate-5/6 code and
30 + h for the rate-3/4 code. The job does not wait for it. Its layer 0 of
iteration k + 1 may start as soon as its stall allows, but no later layer. A
phase's write-back is committed only if its context is still running the same
job when the write-back's first position reaches wm2, which is stage 8 of the
phase's last position when h = 0. For layer 0 of iteration k + 1 that is at
least S + d0 + 8 + h cycles after the last layer's final position, where d0
is the weight of layer 0, so the decision has always changed the context's
state first when S is at least 7 + d(last) - d0. The code store raises the
stall from the last layer to layer 0 to that floor where needed. Both codes
meet it without a raise (12 against 7, and 10 against 7), and the code
generator refuses a column order that does not (section 16.5), so a stopped job
writes nothing of iteration k + 1. A phase whose context stops while it runs
is cut short, and the sequencer moves to the next phase. A job that reached
its iteration limit starts nothing after its last layer.

Two testbench assertions in decoder_control check that no write-back is
launched while another is running and that no held write-back is replaced by
another. The decoder benches are built with them enabled.

7.5.5 Results and aborts
~~~~~~~~~~~~~~~~~~~~~~~~

Every layer's write-back reports whether any check of the layer had an odd
parity or a zero among its inputs, or any update changed a hard decision. At
the end of iteration k the job stops as converged if no layer of the
iteration reported either, and as failed if k is the iteration limit.
done_valid follows 5 cycles after the decision, and the hard decisions
follow it as given in section 11.1, one hd_valid cycle per information column
of the job's code (20 for rate 5/6, 18 for rate 3/4). Two readouts are
separated by at least one idle cycle. The context is freed after its last
hard-decision read.

Finished jobs are read out lowest context first, one readout every 21 cycles
for rate 5/6 and 19 for rate 3/4. A job that finishes while others wait or
are being read out therefore reports its done_valid 5 cycles after its
decision plus one readout for each job ahead of it. With four contexts at
most three can be ahead.

abort_valid stops the running job whose tag equals abort_tag, unless the job
finishes in the same cycle. The context stops at the end of the abort_valid
cycle, and its done_valid follows as for a decision in that cycle. The
aborted job reports done_aborted 1, done_success 0 and the iterations
completed before the abort, followed by 20 or 18 hd_valid cycles by its code
with zero bits. An abort of a tag that is not running is ignored.

An iteration limit of 0 is taken as 1.

7.5.6 Implementation results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder was synthesized alone with Yosys 0.69 (read_slang, synth_ecp5
-nowidelut) and placed and routed out of context with nextpnr-ecp5 0.11.1
(--85k --package CABGA554 --placer static), with clk constrained to
88.9 MHz, a third above the 66.7 MHz of clk_dec. The results are listed
below.

===========================  ===================================================
Quantity                     Result
===========================  ===================================================
LUT4, logic                  18,544
LUT4, carry (1,018 CCU2C)    2,036
LUT4, distributed RAM        2,160 (360 TRELLIS_DPR16X4 with their RAMW)
LUT4 total                   22,740 of the 27,000 estimate
Flip-flops                   15,127
EBR                          55 DP16KD
MULT18X18D                   0
Fmax, grade 8, seeds 1-2     124.1 and 134.2 MHz
Fmax, grade 7, seeds 1-4     104.6, 108.3, 118.9 and 112.9 MHz
===========================  ===================================================

The second code added 1,970 LUT4 of logic and 1,891 flip-flops to the
rate-5/6 engine, most of them in the held result registers of the 96 check
units and their select, and three EBR for the code store. The figures are
those of run 2 on commit 1cbd5b9, and the runs and their critical paths are
recorded in runs/ooc/decoder. Runs at the 66.7 MHz target and on seeds 3 and
4 of grade 8 were not made.

7.6 Cycle model and clk_dec
---------------------------

7.6.1 Cycles per layer
~~~~~~~~~~~~~~~~~~~~~~

The engine cost of one layer is its weight d in read cycles. When two jobs are
in flight the other job's phase covers every stall, and an iteration costs its
edge count E in engine cycles, 80 for the rate-5/6 code and 88 for the
rate-3/4 code, whatever the code of the other job. A job alone costs d + S per
layer, as listed below.

=====================  =========================  ==========================
Layer                  Rate 5/6, paired / alone   Rate 3/4, paired / alone
=====================  =========================  ==========================
0                      20 / 31                    15 / 26
1                      20 / 31                    15 / 27
2                      20 / 30                    14 / 24
3                      20 / 32                    15 / 27
4                      --                         14 / 24
5                      --                         15 / 25
Iteration              80 / 124                   88 / 153
=====================  =========================  ==========================

A job alone runs in 124 n + 28 cycles (rate 5/6) or 153 n + 25 cycles (rate
3/4) from its accepting cycle to done_valid for n iterations, as fitted by the
unit bench (``make decoder-unit``, commit 3969361).

7.6.2 Per-attempt overheads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overheads of one attempt are listed below. Only the job switch takes
engine cycles from other work.

=================  ===============  ==============================================
Overhead           Figure           Engine cycles lost
=================  ===============  ==============================================
Start-up           3 cycles         none, job_valid cycle to the first position
                                    in s0, and the first reads take chan_rd_llr
                                    directly
Tail               19 + d + h       none, last position of the last layer in s0
                   cycles           to done_valid, 39 for rate 5/6 and 34 + h
                                    for rate 3/4
Readout            20 or 18         none, hd_valid after done_valid, from the
                   cycles           hard-decision memory
Job switch J       11.0 to 17.9     see below
                   cycles
=================  ===============  ==============================================

The job switch costs engine cycles because the next job can be accepted only
after done_valid, the tail after the ending job's last position. Meanwhile the
remaining job runs alone and waits its stalls. A job that converges has also
started its next iteration's layer 0, which is cut at the decision. In a mixed
pair the two jobs end at different times, because an iteration costs 80 or 88
cycles, and a rate-3/4 job's tail includes its hold.

J was measured with the smoke bench in back-to-back streams of 160 jobs, a job
offered in every cycle, as the engine cycles without a committed write-back
position per attempt between the done_valid of the 10th job and that of the
150th (``make -f tb/unit/decoder_smoke/decoder_smoke.mk decoder-cycles`` on
commit 3969361, whose RTL is that of 1cbd5b9). Every stream was also checked
bit for bit against the model. The worst figure of each case is listed below.
Both codes in turn covers the code orders 0,1 / 1,0 / 0,0,1 / 0,1,1, and
sigma is the noise of the bench's BPSK-like copies (amplitude 4).

=====================================  ========  ========  ===================
Stream (iterations per attempt)        Rate 5/6  Rate 3/4  Both codes in turn
=====================================  ========  ========  ===================
At the limit, 8                        11.5      13.0      15.0
8, then retries of 1                   11.0      12.0      15.0
8, then retries of 2                   11.0      12.0      15.0
Converging, sigma 2                    13.2      15.0      15.5
Converging, sigma 1.5                  15.6      15.0      17.9
Converging, sigma 1                    16.4      15.0      17.8
One iteration each                     11.5      13.0      15.0
=====================================  ========  ========  ===================

The worst case is 17.9 cycles, both codes in turn with attempts that converge
after 2.3 iterations on average, so J = 18 holds for every stream that was
run. The same streams averaged from the first accept to the last done_valid,
start and drain included, gave up to 16.6 (rate 5/6), 16.8 (rate 3/4) and
18.9 cycles (both codes). Those averages carry the one-time cost of starting
and draining a stream, which the ledger does not see in steady operation. The
streams offer the next job in every cycle, so a scheduler that offers it later
adds the delay to J.

7.6.3 Cycle model
~~~~~~~~~~~~~~~~~

With two codes an iteration count no longer measures capacity, so the ledger
of section 8.5 counts engine cycles. An attempt of f iterations of a code with
E edges per iteration costs f x E + J cycles. A period holds at most two
attempts, a first decode and a retry, so with N cycles of clk_dec in a period
the capacity left for iterations is

::

   C = N - 2 x J

and the first-decode rule needs 8 x E of at most C for both codes, 640 cycles
for rate 5/6 and 704 for rate 3/4. A mix of codes needs nothing more, because
each attempt is charged with its own E and every stall of a mixed pair is
covered (section 7.5.4).

7.6.4 clk_dec
~~~~~~~~~~~~~

clk_dec is 600 MHz / n from the PLL. The codeword period comes from the far
end's symbol clock and clk_dec from the board reference, each within
+/-100 ppm, so the fewest cycles per period are N = 11.52 µs x 600 MHz / n x
(1 - 100 ppm) / (1 + 100 ppm). The candidates with J = 18 are listed below.

=====  =========  ==========  ==========  ================  ================  =============
n      clk_dec    N           C           Rate 5/6, 640     Rate 3/4, 704     Cycles left
=====  =========  ==========  ==========  ================  ================  =============
8      75.0 MHz   863.83      827.83      holds             holds             123.83
9      66.7 MHz   767.85      731.85      holds             holds             27.85
10     60.0 MHz   691.06      655.06      holds             fails by 48.94    none
=====  =========  ==========  ==========  ================  ================  =============

Cycles left is C - 704, the capacity that a period keeps for retries when its
first decode is a rate-3/4 word at its limit, and it is 91.85 cycles with a
rate-5/6 word. The lowest PLL output that meets the rule is therefore
66.7 MHz (n = 9). J = 20, above every figure of section 7.6.2 including the
start-and-drain averages, gives C = 727.85 at 66.7 MHz and still leaves 23.85
cycles, so the choice of clk_dec does not depend on which measure of J is
used.

7.6.5 Three jobs
~~~~~~~~~~~~~~~~

Both codes keep every stall at 12 or less, so two jobs cover each other and
MAX_JOBS stays 2. A third job in flight would need 18 check-state words
against the 16 of the LUT RAM, so the check state would grow to 32 words
(360 more TRELLIS_DPR16X4, about 2,200 LUT4) or move to EBR. The address width
of the check state follows MAX_JOBS in the RTL, but no three-job build of the
two-code engine was made or run.

8. Scheduler and output timeline
================================

8.1 Descriptors
---------------

At the end of every accepted frame the receive domain pushes a descriptor into
its branch's descriptor FIFO. The fields are listed below.

=====================  =====  ====================================================
Field                  Bits   Meaning
=====================  =====  ====================================================
seq                    16     sequence number
slot                   5      bank slot of this branch
code                   4      code identifier
modulation             2      modulation M of this copy, header bits 1:0
next_modulation        2      modulation announced for the next codeword,
                              header bits 3:2
payload_ok             1      payload CRC good
stamp                  24     last-symbol stamp, time base ticks (section 3.6)
syndrome_weight        10     ranking figure 1
magnitude_sum          16     ranking figure 2
noise_weight           16     W from the header
=====================  =====  ====================================================

A copy's profile is its modulation and its code identifier. Its period P(M)
is 1,152, 1,536, 2,304 or 4,608 ticks (section 2.1), and its start time is
stamp - P(M), modulo 2^24. Both copies of a sequence number come from one air
frame, so their start times agree within the inter-branch skew whatever
modulation each front-end read, while a copy whose front-end misread the
modulation ends earlier or later by the difference of the two periods.

A copy is present for the scheduler when its descriptor has payload_ok set
and the matching rule of section 8.2 admits it.

8.2 Readiness
-------------

Copies are matched on their start times, and the skew window of 400 ticks
(4 µs) is applied to start times. Among the copies of codeword n with
payload_ok set, the first copy is the one with the earlier stamp, A on equal
stamps, with modulation M1 and start time S1. The decision time is

::

   T(n) = S1 + max(P(M1), P(E(n))) + 400 + 32

where E(n) is the announcement of codeword n defined below, 400 ticks are the
skew window and 32 ticks the descriptor path bound. The other copy is
present when its start time lies within 400 ticks of S1, earlier or later,
and its stamp is at most T(n) - 32. Otherwise it is absent. Codeword n becomes
ready when both copies are present, or at T(n). The scheduler takes the
decision at T(n) unless both branches are known earlier (section 8.13), so
the outcome depends on the stamps and modulations only and not on the
crossing latency. A copy of a later sequence number on the other branch also
ends the wait, because a branch delivers in sequence order.

When the first copy's modulation is the announcement, or has the longer
period, T(n) is the first copy's stamp plus 432 ticks and the rule is that of
copies that agree: the other copy is present when its stamp is at most 400
ticks later. When the first copy's modulation differs from the announcement
and has the shorter period, the scheduler waits for the other copy until a
copy of the announced modulation whose start time lies in the window has
arrived, which is up to P(E(n)) - P(M1) ticks (at most 3,456) beyond the
window. A front-end that misreads towards a higher modulation therefore does
not take the other copy's place. A copy misread towards a lower modulation
has a period at least 384 ticks longer than the right copy's, so its stamp
falls at least 384 ticks less the skew after the right copy's. It is present
only when that still lies within 400 ticks, and otherwise the codeword is
decided from the right copy alone. A copy of a third modulation with a
still longer period is absent.

The announcement E(n) is the modulation that the scheduler expects for
codeword n, as listed below.

====================================  =========================================
Codeword n - 1                        E(n)
====================================  =========================================
decided as data                       next_modulation of the copy of n - 1
                                      that took its first decode (section 8.3)
absent on both branches (a gap or a   E(n - 1), so the announcement of the
timeout, section 8.13)                last codeword with data
none with data since power-up or      modulation of n's first copy
the last reset of clk_dec
====================================  =========================================

E(n) also sets the predicted period of codeword n (section 8.8). After a gap
of several codewords every codeword of the gap and the one after it take the
last announcement seen, because the far end changes modulation only where
it has announced it. The plan predicted the codewords after the first of a
gap with the last data codeword's own modulation instead. When codeword m
announces a shorter period and m + 1 and m + 2 are lost on both branches,
that rule predicts m + 2 one period difference late, its empty frame breaks
the spacing rule of section 8.8 against m + 3 and is dropped (trace
loss_change), so the built design carries the announcement.

Readiness lies at most 632 ticks after RT(n) when the first copy's modulation
is the announcement or has the longer period (copy B alone with its offset at
the assumed inter-branch skew of 2 µs, section 3.1), and at most 632 + 3,456 =
4,088 ticks after RT(n) otherwise, which is 431 and 2,736 clk_dec cycles with
the ten cycles of decision (section 8.6).

Ready codewords are handled in sequence order for every decision in this
section. A codeword delayed by the skew window therefore holds back the
codewords behind it by up to 4.3 µs, and one that waits for a copy of the
announced modulation by up to 38.9 µs (3,888 ticks after its first stamp).
The ready queue holds them meanwhile (section 8.16), and each branch's
descriptor FIFO holds up to four descriptors behind its head.

8.3 Profile decision and first decode
-------------------------------------

Each present copy carries its profile, the modulation and the code identifier
of its descriptor. The scheduler first fixes the decided profile of the
codeword, its modulation M* and its code c*, and every attempt of the codeword
then decodes with c*. The first decode is chosen as listed below.

==============================  ========================  ==========================
Copies present                  Decided profile           First decode
==============================  ========================  ==========================
one                             that copy's profile       that copy
both, equal profiles            the common profile        the better-ranked copy
                                                          (section 6)
both, equal modulations,        the common modulation,    the cleaner copy X
identifiers differ              c* by the code rule
both, modulations differ        by the modulation rule    the decided copy
==============================  ========================  ==========================

The iteration limit of a first decode is eight. Presence follows section
8.2, so a copy that is absent or has payload_ok clear never causes a
mismatch. A codeword whose copies are both present with different profiles
carries the profile-mismatch flag (section 8.15).

A copy is consistent with its profile when

::

   syndrome_weight < THRESHOLD(code, modulation, qbin),   qbin = min(15, magnitude_sum >> 11)

with its own code identifier and modulation and the table of section 8.3.1.
Its syndrome_weight is the descriptor's, counted over the checks of its own
code on LLRs demapped with its own modulation. The magnitude sum of a copy
depends on its constellation, so the table has a row per modulation.

Both copies carry the same transmitted codeword, so when their modulations
are equal and their identifiers differ, at most one identifier is right. Syndrome weights over two different
codes do not compare, and a copy near its decoding limit fails about half
the checks even of its right code, so each copy is judged on its own. The
cleaner copy X is the one with the larger magnitude_sum, A on a tie, and Y
is the other copy. Both copies have the same constellation, so their
magnitude sums compare. The decided code then follows the table below, and
M* is the common modulation.

===================  ===================  =======================  ==========
X consistent         Y consistent         c*                       Evidence
===================  ===================  =======================  ==========
yes                  no                   X's identifier           yes
no                   yes or no            Y's identifier           yes
yes                  yes                  the code of the last     no
                                          decided profile
===================  ===================  =======================  ==========

The quality figure is the magnitude sum because it is measured from the
copy's own LLRs after the demapper's scaling and rounding. It therefore
counts the zero LLRs that raise the fraction of failed checks, and it does
not rest on the front-end's noise estimate W.

The last decided profile is one codeword-level register of the scheduler,
a modulation and a code. Only the rows with evidence of this table and of the
modulation rule below write it, with the decided profile, in the sequence
order of the decisions. It is unset after power-up, after a reset of clk_dec
and whenever the scheduler enters its outage state by a timeout (section
8.13). While it is unset, the row without evidence takes A's identifier of
that codeword and leaves the register unset. Codewords whose copies have
equal profiles, or that have one copy, neither read nor write it. A codeword
decided without evidence carries the no-evidence flag (section 8.15).

A word that is a codeword of both codes, such as the all-zero word, fails no
check of either code. Both copies are then consistent, so the word carries
no evidence and takes the last decided profile's code. A rate-5/6 word with one or two
information ones fails only a few of the rate-3/4 checks and is usually
decided the same way.

A front-end whose identifier is stuck at the other code gives a copy that
fails about half the checks of the code it names. The table of section 8.3.1
can refute that only in the quality bins where the two fractions separate,
bin 15 (about 24.6 dB of copy SNR and above) for either code and bin 14 for
a copy that names rate 3/4. When the stuck copy is the cleaner one and lies
in such a bin it is not consistent, so c* is the other copy's identifier and
the clean copy is decoded first with the right code. In a lower bin every
copy is consistent, so the codeword carries no evidence and takes the last
decided profile's code, which is right while the identifier has been stuck since the
last evidence and wrong while the register is unset and A is the stuck
branch. When the copy with the right identifier is the cleaner one, c* is
right whenever that copy is consistent and the other copy is refuted. Only
when the cleaner copy with the right identifier is not consistent does c*
follow the stuck identifier, and that codeword is then decoded with the
wrong code on every attempt. Such a decision also sets the last decided
profile to the stuck identifier for the words without evidence that follow. A
codeword with the right c* is decoded and retried like one whose copies
agree.

Copies of different modulations come from one air frame whose header one
front-end misread, usually in a fade. The misread copy's LLRs come from the
wrong constellation and fail about half the checks of any code, but magnitude
sums of two constellations do not compare, so there is no cleaner copy. Each
copy is judged against its own profile, and the decided profile follows the
table below.

===================  ===================  ==============================  ==========
A consistent         B consistent         Decided profile                 Evidence
===================  ===================  ==============================  ==========
yes                  no                   A's profile                     yes
no                   yes                  B's profile                     yes
yes                  yes                  the copy whose profile equals   no
                                          the last decided profile, or
                                          A's when neither does or the
                                          register is unset
no                   no                   as the row above                no
===================  ===================  ==============================  ==========

The decided copy is the copy whose profile was decided. It takes the first
decode with its own code, and the other copy is the only retry, decoded with
c* (section 8.4). The two copies are never summed. RT(n) comes from the copy
of the shorter period, whichever copy is decided or succeeds and with or
without evidence (section 8.7).
The announcement of codeword n + 1 is the decided copy's next_modulation
(section 8.2). A copy whose modulation is not M* is overruled (section
8.15).

A copy carries evidence only in the quality bins of its profile that
separate the fractions (section 8.3.1), the top two or three bins of each
modulation. Below them every copy is consistent, and a codeword whose
modulations differ takes the copy of the last decided profile. In a run of
codewords whose announced modulation changes, a copy misread at the old
modulation then wins over the right copy until a codeword with evidence
sets the register. The thresholds were measured with copies of the other
code, and a copy demapped with the wrong constellation is taken to fail
about half the checks like them, which was not measured.

The decision is taken when the codeword is decided as data (section 8.13),
from the fields of both descriptors (payload_ok, stamp, code, modulation,
next_modulation and the ranking figures) and the announcement of section
8.2. It never depends on which descriptor reached clk_dec first,
because that order moves with the phase of the descriptor FIFOs'
synchronizers and the reference model cannot reproduce it.

8.3.1 Evidence for a code
~~~~~~~~~~~~~~~~~~~~~~~~~

THRESHOLD(code, modulation, qbin) is a table of 2 by 4 by 16 unsigned
10-bit counts of failed checks, one row per profile and one column per
quality bin. It is generated by tools/gen_evidence.py from the model's
measured fractions in runs/evidence, and written into
model/src/evidence_table.h for the model and into the package evidence_pkg
(rtl/sched/evidence_pkg.sv) for the scheduler, whose function
threshold(code, modulation, qbin) reads entry {code, modulation, qbin}. The
generated values are listed below, the 256-QAM rows from the measurement at
commit 9d4d508 and the others from the measurement of runs/evidence at each
modulation's SNR grid. A row whose fractions are not measured is M + 1 in
every bin.

==========  ========  ==============  ===================
Modulation  Code      Bins 0 to 12    Bins 13, 14 and 15
==========  ========  ==============  ===================
256-QAM     0 (5/6)   385             385, 385, 147
256-QAM     1 (3/4)   577             577, 246, 203
64-QAM      0 (5/6)   385             385, 178, 146
64-QAM      1 (3/4)   577             278, 242, 202
16-QAM      0 (5/6)   385             385, 174, 143
16-QAM      1 (3/4)   577             271, 238, 199
QPSK        0 (5/6)   385             385, 171, 143
QPSK        1 (3/4)   577             266, 233, 198
==========  ========  ==============  ===================

An entry of M + 1 (385 and 577, one more than the 384 and 576 checks of
the two codes) makes every copy of that bin consistent, and the largest
entry fits 10 bits. A bin of 2,048 in the magnitude sum is about 1.2 dB wide
between 22 and 25 dB, and bin 15 holds every copy above about 24.6 dB,
because there most LLRs of a copy saturate at 15.

A check of row weight d fails when one of its input LLRs is zero or when
the signs of its inputs have odd parity. With z the fraction of zero LLRs
and p the fraction of wrong signs among the others, a copy fails a check of
its right code with probability

::

   f_right = 1 - (1 - z)^d (1 + (1 - 2p)^d) / 2

and a check of the other code with

::

   f_other = 1 - (1 - z)^d / 2

because the two codes' stacked checks have full rank, so the parity of a
check of the other code is even for half the words. The row weight d is 20
for rate 5/6 and 14 or 15 for rate 3/4. The four bits of one 16-PAM axis
differ widely in reliability, so z and p are those of a check that draws its
inputs from all four bit positions, taken from the averages of 1 - z and
(1 - z)(1 - 2p) over the positions.

The fractions were measured by fhevidence (``make evidence``) over the
traces of the FER sweep (section 16.6), at its eleven SNR points from 18 to
38 dB, for both codes and the first 50 of its 150 chunk seeds per point,
which gives 4.4 million copies with payload_ok. Each copy's magnitude sum and
syndrome weights come from the ranking's own function, so the zero LLRs are
counted as in the descriptor. Some bins are compared with the formula below,
as means in checks with the standard deviation in parentheses.

========  ====  =======  =================  =================  =============
Code      Bin   z        Right, measured    Other, measured    Formula
========  ====  =======  =================  =================  =============
0 (5/6)   10    0.0277   266.7 (12.7)       274.6 (11.7)       267.0, 274.9
0 (5/6)   12    0.0156   215.7 (16.0)       243.6 (12.2)       217.9, 245.5
0 (5/6)   14    0.0064   133.2 (20.9)       215.2 (11.6)       135.8, 217.2
0 (5/6)   15    0.0006   15.0 (27.9)        194.2 (10.7)       --
1 (3/4)   10    0.0277   355.6 (18.3)       385.0 (15.4)       357.9, 385.7
1 (3/4)   12    0.0156   275.9 (23.1)       347.0 (15.3)       279.9, 349.3
1 (3/4)   14    0.0064   159.4 (27.6)       313.9 (14.2)       162.7, 316.2
1 (3/4)   15    0.0006   17.2 (32.3)        290.4 (13.0)       --
========  ====  =======  =================  =================  =============

The formula, with z and p of each bin's centre derived from the demapper
and the trace channel, stays within 5 checks of the measured means below
bin 15. Bin 15 has no single centre, and its mean is dominated by clean
copies that fail almost no check.

Each entry is set from the worst quarter of its bin. The bin's right-code
fraction is the largest mean among its quarters of 512 (bin 15 has eight),
its other-code fraction the smallest, and each takes the largest standard
deviation among those quarters. T is the midpoint of the two fractions,
rounded to a count, when it lies at least two standard deviations from both.
Otherwise the fractions overlap, T is M + 1, and a copy in that bin is
never judged inconsistent. Its codeword then carries evidence only when the
other copy is judged inconsistent, and otherwise takes the last decided
code. A quarter with fewer than
200 copies of either word is left out, and a bin with no quarter left takes
the formula's fractions at its centre with binomial deviations. The sweep
left no bin without data. The worst quarter holds the threshold at the
lower edge of bin 15, where the plain mean of the bin would have rejected
1.6 % of the right rate-5/6 copies.

The quality figure is the magnitude sum rather than the noise weight W.
Split into bins of equal population, the two figures misjudge almost the
same share of copies at each bin's midpoint (0.1465 and 0.1467 at rate 5/6,
0.1156 and 0.1157 at rate 3/4), and the magnitude sum is the better of the
two in every bin where they differ. The misdecision rates of the table,
from the measured histograms, are listed below for the bins that carry
evidence.

========  ====  ===  ==========================  ===========================
Code      Bin   T    Right judged inconsistent   Other judged consistent
========  ====  ===  ==========================  ===========================
0 (5/6)   15    147  4.1e-05                     0 of 1,207,397
1 (3/4)   14    246  2.8e-04                     0 of 123,099
1 (3/4)   15    203  8.3e-07                     0 of 1,207,383
========  ====  ===  ==========================  ===========================

The thresholds hold for the sweep's channel only (Rayleigh fading, LLR step
0.5, a noise-estimate error of 5 %). Other LLR steps move the relation
between the magnitude sum and the fractions and were not measured. A
rate-5/6 copy between about 23.3 and 24.6 dB (bin 14) carries no evidence,
because its right-code fraction changes by a third across the bin, and the
quantization does not resolve it.

8.4 Retries
-----------

A codeword whose first decode failed has up to two retry sources, listed
below in the order in which they are granted. Each retry starts from the
channel LLRs of its source, like a first decode, and decodes with c*.

==============================  ========================  ========================
Copies present                  First retry               Second retry
==============================  ========================  ========================
one                             none                      none
both, equal modulations         summed LLRs               the copy not used for
                                                          the first decode
both, modulations differ        the copy not used for     none
                                the first decode
==============================  ========================  ========================

A codeword whose identifiers differ is retried like one whose copies agree,
because c* is fixed before its first decode. Its summed LLRs add two copies
of the same transmitted codeword, so they are used although the identifiers
differ. Copies of different modulations are never summed, because the LLRs of
a copy demapped with the wrong constellation would corrupt the sum. The
other copy is still tried once, because a decision without evidence can be
wrong. The ledger's target code of each retry is c* (section 8.5). The
attempts take the job slots 0 (first decode), 1 (summed LLRs) and 2 (the
other copy), so the only retry of a codeword whose modulations differ takes
slot 2.

8.5 Cycle ledger
----------------

Retry iterations are granted from the engine cycles that first decodes
leave, by codeword-level rules only, so that the reference model reproduces
every grant. Iteration counts no longer measure capacity once two codes with
different iteration costs share the engine, so the ledger counts engine
cycles. Its parameters are listed below, with the same names in the RTL and
in the model.

==================  =================  ===========================================
Parameter           Value              Meaning
==================  =================  ===========================================
CYCLES_PER_PERIOD   767, 1,023,        N(M), whole clk_dec cycles in a codeword
                    1,535, 3,071       period of modulation M (256-QAM, 64-QAM,
                                       16-QAM, QPSK) at the slow corner, section
                                       8.6
JOB_SWITCH_CYCLES   18                 J, engine cycles lost per attempt (section
                                       7.6.2), the rate-5/6 figure until the
                                       decoder's worst figure for either code and
                                       mixed pairs replaces it
ITERATION_CYCLES    80, 88             E(c), engine cycles of one iteration of
                                       code c, its block edges (80 for code 0, 88
                                       for code 1)
TARGET_AGE_TICKS    4,032              largest age of a retry target at its event
NEXT_AGE_TICKS      3,264              smallest age of a retry target at the
                                       next event
==================  =================  ===========================================

The interval between two codewords' last symbols is the later codeword's
period, so the engine time that follows codeword m is the period of m + 1,
which m's header announces. The ledger processes one event per codeword m
with a first decode, in sequence order, once the first decodes of m and of
every codeword that meets rules 1, 3 and 4 below have finished (m, m - 2 and
m - 3 at 256-QAM, as before). With f_m the iteration count of
m's first decode and c_m its code, the event's credit is

::

   credit = N(A_m) - J - f_m x E(c_m)

where A_m is the next_modulation of m's present copies, or the one with the
shorter period when the two copies announce different modulations. The
credit therefore never spends engine time that has already passed, as a
fixed N of the longest period would after a change up from QPSK. An
announcement that proves too long leaves a debt, which later credits repay
as given below.

The candidates are earlier codewords whose retry can still finish before
their cutoff, chosen by their age rather than by their sequence distance.
With RT(t) the reference time of codeword t (section 8.7), its age at the
event of m is a(t) = RT(m) - RT(t), and its age at the next event is about
a(t) + P(A_m). Codeword t is a candidate when all of the following hold:

1. t is one of m - 3, m - 2, m - 1 and m,
2. t failed its first decode and has a retry source not yet granted,
3. a(t) <= TARGET_AGE_TICKS,
4. a(t) + P(A_m) >= NEXT_AGE_TICKS.

Times are in ticks, and a(t) is a signed 24-bit difference. The event spends
its credit as follows.

1. The first candidate in the order m - 2, m - 3, m - 1, m is the target,
   with its next retry source (section 8.4). Without a candidate the credit
   is discarded.
2. With c_t the code of the target source, the target is granted

   ::

      g = min(8, floor((credit - J) / E(c_t)))

   iterations, and the credit left is credit - J - g x E(c_t).
3. The first candidate in the same order that still has a source left, the
   target of step 2 included, is a second target, granted from the credit
   left by the same formula. An event grants at most twice.

A grant g of 0 or less is no grant: the credit left is discarded, the
target source stays ungranted, and no later candidate is tried in its place.
Equivalently, there is a grant exactly when credit - J >= E(c_t), and g is
the largest k of 1 to 8 with k x E(c_t) <= credit - J. The arithmetic is
signed, so a J larger than the credit also gives no grant.

The candidates of every steady profile are listed below, from the ages of a
stream of one period T at every codeword (a(m - k) = k x T).

==========  ======  ============================  ===============================
Modulation  T       Candidates, in order          Excluded
==========  ======  ============================  ===============================
256-QAM     1,152   m - 2, m - 3                  m - 1 and m, next age 2,304 and
                                                  1,152
64-QAM      1,536   m - 2                         m - 3, age 4,608; m - 1 and m,
                                                  next age 3,072 and 1,536
16-QAM      2,304   m - 1                         m - 2, age 4,608; m, next age
                                                  2,304
QPSK        4,608   m                             m - 1, age 4,608
==========  ======  ============================  ===============================

TARGET_AGE_TICKS lies halfway between the age of m - 3 at 256-QAM (3,456)
and the age of one QPSK period, two 16-QAM periods or three 64-QAM periods
(4,608), and NEXT_AGE_TICKS halfway between the next ages of m - 1 at 64-QAM
(3,072) and m - 2 at 256-QAM (3,456), so jitter of a few ticks in the
reference times never moves a target. A target of age 4,608 leaves 4,795
cycles from RT(m) to its cutoff, which a 16-QAM stream of random codes with
every first decode failing does not hold: with TARGET_AGE_TICKS at 4,800 the
engine accounting of section 16.1 finished seven of its grants up to 114
cycles after their cutoffs (runs/ledger). At 4,032 the oldest target leaves
at least 5,178.7 cycles. Each failed codeword then gets its grants from one
event, that of m + 2 at 256-QAM and 64-QAM, of m + 1 at 16-QAM and its own
at QPSK, and at 256-QAM the event of m + 3 grants its second source when the
event of m + 2 had none left for m + 1. At 256-QAM the
candidates, their order and the credit are those of release 1.2 (m - 2, then
m - 3 only when m - 2 has no source left, and N = 767), and no second grant
is possible, because the credit left after a grant is less than J + E(c)
whatever the grant. The grants at 256-QAM for every iteration count of the
first decode are listed below, with the credit left after J (credit - J =
731 - f_m x E(c_m)).

=====  ==========  =========  =========  ==========  =========  =========
c_m    0                                 1
-----  --------------------------------  --------------------------------
f_m    credit - J  g, c_t 0   g, c_t 1   credit - J  g, c_t 0   g, c_t 1
=====  ==========  =========  =========  ==========  =========  =========
1      651         8          7          643         8          7
2      571         7          6          555         6          6
3      491         6          5          467         5          5
4      411         5          4          379         4          4
5      331         4          3          291         3          3
6      251         3          2          203         2          2
7      171         2          1          115         1          1
8      91          1          1          27          0          0
=====  ==========  =========  =========  ==========  =========  =========

The grants of an event whose first decode ran eight iterations are listed
below for every announced modulation. At 16-QAM and QPSK the second grant
takes the second source of the first target.

==========  ====  ======  ==================  ==================
A_m         N     c_m     g, c_t 0            g, c_t 1
==========  ====  ======  ==================  ==================
256-QAM     767   0       1                   1
256-QAM     767   1       none                none
64-QAM      1023  0       4                   3
64-QAM      1023  1       3                   3
16-QAM      1535  0       8, then 2           8, then 1
16-QAM      1535  1       8, then 1           8
QPSK        3071  0       8, then 8           8, then 8
QPSK        3071  1       8, then 8           8, then 8
==========  ====  ======  ==================  ==================

An event therefore commits at most N(A_m) cycles of the engine: J + f_m x
E(c_m) to its first decode and J + g x E(c_t) to each grant. It also commits
at most 3 x (J + 8 x 88) = 2,166 cycles, a first decode and two grants. A
rate-3/4 first decode that runs eight iterations under a 256-QAM
announcement leaves 27 cycles after J, so it grants nothing, and a rate-5/6
one leaves 91, one iteration of either code.

An announcement proves wrong when codeword m + 1 is decided with a modulation
whose period is shorter than A_m, for example when a front-end misread the
next_modulation field and the other copy was absent, or both copies carry
the same wrong announcement. The event of m has then committed up to
min(N(A_m), 2,166) cycles into an interval of at least 767.85, an overdraw
of at most 1,398 cycles (21.0 µs). The ledger repays it from the events that
follow. At the event of m + 1, before its credit is formed, the difference
N(A_m) - N(M*) of the two periods is added to a debt register, M* being
m + 1's decided modulation, and every event subtracts the debt from its
credit:

::

   credit = N(A_m) - J - f_m x E(c_m) - debt

When that credit is negative the event grants nothing and the debt becomes
-credit, and otherwise the debt becomes 0. The difference is added only when
m + 1 follows m directly, so a wrong announcement before a codeword absent
on both branches is not repaid. An announcement that proves too short adds
nothing. The debt is 0 after a reset of clk_dec and whenever the ledger's
grants are withdrawn (section 8.15). While the announcements are right the
debt stays 0, so the rule changes no grant of a stream without a wrong
announcement.

Both charges of J are needed. Without them a rate-3/4 first decode of four
or five iterations grants a rate-5/6 source one iteration more than the
table, and so does a rate-5/6 first decode of four to seven iterations for a
rate-3/4 source. The ledger's state is the number of retry sources left, and
their code, for codewords m - 2, m - 1 and m, so every 256-QAM stream of
codewords whose copies agree is a walk through 125 states, and the heaviest one follows
from the graph's maximum mean cycle. With J charged it asks the engine for
760 cycles per codeword, 7.85 below the shortest period. Without J the
heaviest stream alternates a rate-5/6 codeword that fails every attempt with
a rate-3/4 codeword decoded in five iterations. Their events ask 756 and 796
cycles, 776 per codeword, so the backlog grows without limit whenever the
engine spends more than 13.9 cycles per job switch. The trace job_switch_long
carries this stream. On the RTL it passes with J removed from the scheduler
and the model, and its least retry margin falls from 57.8 to 40.7 µs and
then holds, so the decoder spends less than 13.9 cycles per job switch on
it. J is therefore needed by the ledger's cost model, with the decoder's
worst measured figure, and has not been shown needed by a failing RTL run.
The figures are those of runs/ledger (fhledger at commit 0f51808, the
testbench at commit 5e51af1).

Credit is never carried from one event to another, so the ledger never grants
decoder time that has already passed. Sequence distances are taken modulo
2^16, and a codeword that was absent on both branches makes no event. A first
decode that is dropped at its cutoff counts as eight iterations of its code
(section 8.15). A granted retry runs even when an earlier retry of the same
codeword has already succeeded, and the output keeps the result of the first
successful attempt in the order first decode, first retry, second retry.

8.6 Decode cutoff
-----------------

Every attempt of codeword n must finish by its cutoff, RT(n) + 11,800 ticks
(section 8.7). An attempt still running at the cutoff is aborted, up to 26
clk_dec cycles late (see below), and counted as a cutoff miss, which is an
error. The top-level testbench asserts that no
attempt is aborted.

clk_dec is 600 MHz / 9 = 66.67 MHz from the board reference. The slow corner
has the front-end symbol clocks 100 ppm fast and the board reference 100 ppm
slow, and then a codeword period of P ticks holds

::

   P x 10 ns x 66.667 MHz x (1 - 100 ppm) / (1 + 100 ppm)

clk_dec cycles, 767.85, 1,023.80, 1,535.69 and 3,071.39 for the four
modulations, of which the ledger counts N(M) = 767, 1,023, 1,535 and 3,071.
The time base and clk_dec come from the same reference, so the cutoff lies
118 µs x 66.667 MHz = 7,866.7 clk_dec cycles after RT(n) at every corner.

While the announcements are right, every event commits at most N(A_m) of
the cycles of the interval that follows codeword m (section 8.5), whatever the
codes, profiles and iteration counts, so the ledger never asks the engine for
more cycles than an interval holds. The scheduler checks N(256-QAM) - 2J >=
8 x 88 at elaboration, so that a first decode of either code and one job
switch for each of two attempts fit the shortest period.

The finish of a first decode is bounded as follows for a 256-QAM stream in
which every first decode runs eight iterations, with any mix of codes. The engine
takes jobs in queue order, two at a time, and while two are in flight every
cycle is a read or a job switch, because every stall (10 to 12 cycles for
either code) is covered by the other job's phase of 14 cycles or more. In
such a stream a rate-5/6 period brings at most 658 + 106 = 764 cycles (its
first decode and a grant of one iteration) and a rate-3/4 period 722. The
terms are listed below in clk_dec cycles at the slow corner.

========================  =======  ==================================================
Term                      Bound    Reason
========================  =======  ==================================================
Readiness after RT(n)     431      copy B alone with its offset at the assumed
                                   inter-branch skew of 2 µs (section 3.1), 632 ticks,
                                   and ten cycles of decision
Work ahead at readiness   1,789    the rest of the one job in flight when the engine
                                   last held fewer than two (722), the one-iteration
                                   grants of at most six events pending then (636),
                                   and the readiness spread (431), because each later
                                   period brings at most 764 cycles and lasts 767.85
In flight                 1,955    J, its own 704 reads, a partner phase of at most
                                   20 cycles after each of its 48 phases, a job switch
                                   for each of at most 13 partners, and the tail of
                                   39 cycles
First decode done         4,175    the sum, against the cutoff at 7,866.7
========================  =======  ==================================================

Six pending events follow from the bound itself. An event waits for first
decodes of its own and earlier codewords only, which are done within 4,175
cycles of their RT, and that span holds at most six periods. Every first
decode of such a stream is therefore done 3,691 cycles (55 µs) before its
cutoff, so it gets its eight iterations for either code and any mix. The
model's engine accounting gives at most 2,502 cycles after RT(n) for the same
streams (runs/ledger, commit 2e32798).

The same terms bound the other profiles, with the grants of an event from the
table of section 8.5 and the number of events pending at the last instant
with fewer than two jobs in flight. Those events belong to the job in flight
and to the codewords whose first decodes passed it, which its in-flight time
of at most 1,955 cycles and the readiness spread of 431 cover, so their
number falls as the period grows. The bounds are listed below in clk_dec
cycles for a stream of one modulation in which every first decode runs
eight iterations.

==========  =========  ===============  ===============  =========  ============
Modulation  Readiness  Events pending,  Work ahead at    In flight  First decode
                       grant cycles     readiness                   done
==========  =========  ===============  ===============  =========  ============
256-QAM     431        6, 106           1,789            1,955      4,175
64-QAM      431        4, 338           2,505            1,955      4,891
16-QAM      431        3, 836           3,661            1,955      6,047
QPSK        431        2, 1,444         4,041            1,955      6,427
==========  =========  ===============  ===============  =========  ============

Every first decode of such a stream is therefore done at least 1,439 cycles
(21.6 µs) before its cutoff. At a change of modulation every event is
credited the interval that follows it, so the work ahead is that of the
heavier of the two profiles, and the bound is the larger of their two rows.

A codeword whose first copy differs from the announcement and has the
shorter period waits up to P(E) - P(M1) ticks longer (section 8.2), at most
768, 1,536 and 2,304 cycles for an announcement of 64-QAM, 16-QAM and QPSK.
The engine keeps working on the queue meanwhile and the codewords behind it
are held, so the work ahead stays within the row of the announced profile,
and the first decode is done by 5,659, 7,583 and 8,731 cycles after RT(n).
The last lies beyond the cutoff by 865 cycles with every term at its worst,
a QPSK announcement whose right copy is absent, a 256-QAM copy first, every
first decode at eight iterations and two full grants pending. The codeword
then decodes a copy from the wrong constellation, which fails, and a first
decode still running at its cutoff is aborted and counted (bit 0 of section
8.22). The model's engine accounting shows that case with its measured work
ahead (section 16.1).

A wrong announcement adds its overdraw to the work ahead of the first
decodes that follow. The overdraw is at most 2,166 cycles less the interval
that the true period holds, 1,398, 1,142 and 630 cycles for a true period of
256-QAM, 64-QAM and 16-QAM, and none at QPSK. With one such overdraw in
flight the first decode is done by 5,573 cycles at 256-QAM, 6,033 at
64-QAM and 6,677 at 16-QAM, within the cutoff. The debt of section 8.5 holds
the events that follow to the true periods until the overdraw is repaid, so
a further wrong announcement finds at most the one before it unpaid, and a
copy whose next_modulation is stuck at a wrong value overdraws once and then
is held to the true period at every event. Without the debt, a 256-QAM
stream with every first decode failing and both copies announcing QPSK at
every twentieth codeword builds a backlog without limit in the engine
accounting, and its first decodes miss their cutoffs.

A grant is bounded for every stream as follows. Let s be the last instant
before a grant of event m is taken at which the engine held fewer than two
jobs. The launch register offers the queue's head to a free context after its
cutoff check, within about eight cycles, and that delay is taken as part of
J (section 7.6.2), so the queue was empty at s and at most one job was in
flight. From s until the grant is
taken both contexts are busy, every engine cycle is a read or a job switch,
and the grant is taken once the work queued ahead of it is done. That work is
listed below, with e_m the time of event m and lambda = e_m - RT(m).

==================================  ============================  ==========================================
Work ahead of the grant             Bound in cycles               Reason
==================================  ============================  ==========================================
Held back at s                      H                             the job in flight at s and the grants of
                                                                  events that wait for it, because events
                                                                  run in sequence order and each waits for
                                                                  the first decodes of m and its candidates
Codewords up to m ready after s     RT(m) - s + R + N(A_m) - W    at most the interval after each (section
                                                                  8.5), after readiness of at most R cycles
                                                                  after RT (431, or 2,736 for a codeword
                                                                  that waits, section 8.2), less the
                                                                  grant's own work W
First decodes after m ready before  0.94 x (lambda + 6)           J + 8 x 88 = 722 each, one per period
the grant                                                         of at least 767.85 cycles
==================================  ============================  ==========================================

The grant is therefore taken by RT(m) + max(lambda + 6, H + N(A_m) - W + R
+ 0.94 x (lambda + 6)). Both grants of an event lie inside the interval
credited to it, so a second grant needs no term of its own. A grant then holds a context for its own reads, a partner phase of
at most 20 cycles after each of its phases, a job switch for each partner
(one per four of its phases, and one more) and the tail of 39 cycles, which
is 253 cycles for a grant of one rate-5/6 iteration and 1,955 for eight
rate-3/4 iterations. The cutoff of a target lies at least 11,800 -
TARGET_AGE_TICKS = 7,768 ticks (5,178.7 cycles) after RT(m), and at 256-QAM,
where the oldest target is m - 3, at least RT(m) + 5,562 (three periods of at
most 768.15 cycles). The same argument applied to a first decode gives lambda
at most H' + R + 1,955 cycles, with H' the largest work held back ahead of a
first decode up to m.

The job in flight at s and the grants of its own event take at most the
interval after it, so H is at most N(A) while no later event waits for that
job. Each later event that waits adds up to 658 cycles at 256-QAM (a grant of
eight rate-5/6 iterations) and up to 1,444 at QPSK (two grants of eight
rate-3/4 iterations), and how many wait depends on the age of the job in
flight, which depends in turn on the work ahead of it when it was ready. A
bound of H from the ledger's invariant alone therefore feeds back on itself
with a gain of 658 / 767.85 at 256-QAM and lies far beyond the cutoff. fhledger checks every grant
of its streams against the bound with H and lambda measured in the run, and
no grant starts or finishes after it. With the measured H and lambda the
bound finishes every grant before its cutoff, by 2,160 to 2,536 cycles on
the streams with every first decode failing (H at most 870, lambda at most
2,116) and by 518 to 853 cycles on the random streams, where several events
wait behind one first decode and H reaches 1,592 (runs/ledger, commit
d2ad06d). H has no closed form, so no bound that finishes every grant before
its cutoff was derived for every stream, and the grants' margin still
rests on the model's engine accounting (section 16.1), which
runs the ledger's decisions on a two-job engine with the figures above. On
the rate-3/4 stream with every first decode at eight iterations, on mixed
streams with every first decode failing, and on random streams of both codes,
with readiness anywhere from 0 to 431 cycles after RT(n), no first decode is
cut and no grant misses its cutoff, and the least grant margin is 2,606
cycles (39 µs, runs/ledger, commit 2e32798). What the invariant does bound
for every stream is the load. No stream asks the engine for more than 760
cycles per codeword (section 8.5), 7.85 below the shortest period, so no
stream makes the backlog grow without limit.

The same rests on fhledger for the other profiles and for changes of
modulation (runs/ledger, commit c8c1d11). It runs streams with every first
decode failing at each modulation, a run of QPSK followed by 256-QAM, a
change of modulation at every codeword, modulations drawn per codeword,
QPSK announced on a 256-QAM stream at every twentieth and at every
codeword, and a lone copy misread as 256-QAM at every twentieth codeword of
a 64-QAM, 16-QAM or QPSK stream. No attempt misses its cutoff and no grant
starts or finishes after the bound above with H and lambda measured. The
least grant margin is 2,377 cycles (35.7 µs) for a stream of one modulation,
869 cycles (13.0 µs) with modulations drawn per codeword, and 1,114 cycles
(16.7 µs) with the lone misread copies, and the latest first decode is done
4,278 cycles after RT(n). The bound itself finishes every grant before its
cutoff only at 256-QAM, 64-QAM and QPSK and for QPSK followed by 256-QAM. At
16-QAM and across changes its term of a whole credited interval lies up to
3,194 cycles beyond the cutoff, so there the grants' margins rest on the
accounting alone. The target rule of release 1.2 (m - 2, then m - 3)
planted on a QPSK stream with every first decode failing misses the cutoff
of every grant: codeword m's retry is granted by event m + 2, which comes
about 6,143 cycles after RT(m), so its grant ends past RT(m) + 7,866.7.

A rate-5/6 first decode that runs eight iterations grants one rate-3/4
iteration only while J is 19 or less, and one rate-5/6 iteration while J is
23 or less. A measured J above these figures leaves such codewords without a
retry in a fade where every first decode fails, and the grant table of
section 8.5 then changes with it.

The abort of an attempt that is still running at its cutoff comes late. The
steps from the time base reaching the cutoff to the last write into the
output buffer are listed below, in clk_dec cycles.

=============================  ==================  =================================================
Step                           Cycles              Reason
=============================  ==================  =================================================
time_now passes the cutoff     3 and one tick      gray_time_sync (section 8.12), 55 ns at most
Running slot compared          0 to 23             one slot every 6 cycles, four slots in turn
abort_valid high               2                   scan_expired, then abort_valid, both registered,
                                                   and the context stops at the end of that cycle
done_valid                     5, plus 21 or 19    section 7.5.5
                               per readout ahead
Status written                 1                   registered from done_valid
Last payload word              about 29, plus 6    20 columns repacked into 27 words through the
                               per readout ahead   column queue (section 8.17)
=============================  ==================  =================================================

The decoder therefore stops an attempt at most 26 cycles after the first
cycle in which time_now has passed the cutoff, 445 ns after the cutoff at
66.67 MHz. An attempt whose stop decision comes in the abort_valid cycle or
earlier ends normally. Its status is written, its result is kept when it succeeded and no
earlier attempt did, and the frame carries it as if it had finished in time.
The codeword is finalized a few cycles after its cutoff (section 8.23), so
its statistics event and capture offer do not see a result that comes
later. A cutoff miss
is counted only when the slot's comparison still finds the attempt in its
running slot, so an attempt whose done_valid came before that comparison is
late without any flag, and only the testbench's checks of section 17.3 see it.

With no readout ahead, the last write for the codeword comes about 60 cycles
(0.95 µs) after its cutoff, and each readout ahead adds about 27 cycles. The
framer reads the status slot about 1.95 µs after the cutoff, which only three
readouts ahead would reach. A write after that read would change a frame
already being sent, so the testbench assertion tb_output_order fails on any
write to a codeword's status or payload after the framer has read its status
slot, until the next codeword of that index is announced.

8.7 Output timeline
-------------------

The output timeline is kept as a reference time RT(n) per codeword and an
offset O_A and O_B per branch, in ticks with eight fractional bits. Branch A
is the nominated branch, whose target offset is zero. Each branch also has an
offset-valid flag. The rules below are applied per ready codeword in sequence
order, with D = stamp_B - stamp_A when both copies are present and s the slew
limit of 1/8 tick per codeword (1.25 ns, about 108 ppm of the period).

=====================  ===============  ==============================================
Copies present         Offsets valid    Action
=====================  ===============  ==============================================
A and B                both             O_B moves towards O_A + D by at most s, then
                                        both offsets move towards O_A = 0 by at most
                                        s
A and B                A only           O_B = O_A + D, B valid
A and B                B only           O_A = O_B - D, A valid
A and B                neither          O_A = 0, O_B = D, both valid
A only                 A                O_A and O_B move towards O_A = 0 by at most s
A only                 not A            O_A = 0, A valid
B only                 any              O_B is kept, B valid
neither                --               empty frame, section 8.8
=====================  ===============  ==============================================

A codeword whose two copies have different modulations is applied as one
copy alone, in the row A only or B only, and the other branch counts a miss.
Its stamps end periods of different lengths, so their difference would load
a wrong offset. Both copies start with the air frame, and only the copy read
at the air frame's modulation ends with its last symbol. Neither the
decision nor its evidence shows which copy that is, because a misread copy
can be consistent with its own profile while the right copy is not (section
8.3.1). The copy of the shorter period is therefore applied, with or without
evidence. Its stamp is the earlier of the two possible last symbols, so the
codeword's cutoff is the earlier one and a misread copy of a longer period
never moves the frame into the next codeword's place.

The frame of such a codeword n is announced with its period difference
P(M_long) - P(M_short), and leaves at RT(n) plus that difference when a
later codeword shows that the longer period was right. Every copy starts
with its air frame, whatever modulation its front-end read, and air frames
follow each other without a break. The next codeword with data, m,
therefore starts where n ended plus the periods of the air frames between,
which are those of the codewords lost on both branches. A lost codeword is
passed by a timeout (section 8.8) or, when m's copy comes first, in one
decision with m's gap, and the sequence numbers of a jump of the far end's
numbering are passed the same way but had no air frame (section 8.13).
Neither the timeouts nor the numbers passed therefore give the count, and
it is read from m's start time S, its RT less the period of its applied
copy. With P = P(E(n + 1)) and D = P(M_long) - P(M_short), the readings are

::

   S = RT(n) + L x P + d x D,   L = 0, 1, ..., min(m - n - 1, 31),   d = 0 or 1

with L the air frames lost between and d = 1 for the longer period, and
the reading nearest S is taken. The readings are at least 384 ticks apart
unless two of them coincide, which happens when D is a whole number j of
periods P, because (L, 1) and (L + j, 0) then give the same start. Only the
announcement E(n) tells those two apart, and the longer period is taken when
E(n) is M_long, the reading with more lost air frames otherwise. For
example, a 16-QAM air frame read as 256-QAM by one front-end and followed by
a jump of 2 ends where a 256-QAM air frame read as 16-QAM and followed by
one lost 256-QAM codeword would, and E(n) = 16-QAM gives the first reading.
The rule assumes every lost air frame at the announced period, so a wrong
announcement E(n + 1), or a lost air frame that changed the modulation, can
make a wrong reading the nearest. The scheduler tries one value of L per
clk_dec cycle, so codeword m is announced and dispatched up to 35 cycles
(0.53 µs) later than other codewords, within the margins of section 8.6. A
copy of m that re-anchors the timeline after timeouts of its own or later
numbers (section 8.8) resolves n in the same way.

When the longer period is taken, the held empty frames of the sequence
numbers between move on by the difference with n, and the first frame
announced after n, empty or with data, carries a mark of the longer period.
The framer moves n's launch by the difference when that announcement is in
its FIFO before n's launch (section 8.18). A codeword of the 256-QAM stream
reaches readiness within 4,088 ticks of its reference time, so the next
codeword with data is announced before n's launch unless about ten
codewords are missing on both branches (two at QPSK), or it waits for a
copy of an announced QPSK. In those cases n leaves at the shorter period,
up to 3,456 ticks (34.56 µs) early if its air frame had the longer one. The
frame's time follows the air frame, not the decode, so it is the same
whichever copy was decoded first or succeeded.

After the offsets are updated, RT(n) = stamp_A - O_A when A is applied, and
stamp_B - O_B otherwise, rounded half up to a whole tick. A branch's offset
becomes invalid when the branch misses eight codewords in a row, or when its
receive domain is reset. A joining branch's offset is therefore loaded from
the measured difference on the first codeword that both branches deliver, the
timeline does not step on a rejoin or a switch, and the nominated branch pulls
the timeline back to its own stamps at the slew rate, so offset errors never
accumulate over reference changes.

8.8 Empty frames and re-anchoring
---------------------------------

A codeword absent on both branches is sent as a flagged empty frame at its
predicted time. From the last codeword j with a reference time, each
codeword adds its own period, P(E(k)) with the announcement E(k) of section
8.2:

::

   RT(k) = RT(k - 1) + P(E(k)),   k = j + 1, j + 2, ...

Codeword j + 1 and every later codeword of the gap therefore take the
period that j announced, because no announcement of theirs was seen. At 256-QAM throughout this is RT(j) + (k -
j) x 1,152 ticks. An empty frame is decided when a later codeword shows the
gap, or when RT(k) + 832 ticks pass with no copy of k or of a later
codeword, at every modulation, and it is announced as given in section 8.14.
While the last codeword with data is one of two possible periods (section
8.7) and no frame has been announced after it, the timeout waits its period
difference longer, because RT(k) is then predicted from the shorter period.
The longer wait is registered a cycle after the codeword's table entry is
created, so the timeout flag is held clear for that cycle. Without it, a
codeword whose decision waited for its longer copy could time out its
successor at the shorter period.

A copy that arrives later than its predicted time, because its modulation
changed while no announcement of it was seen, is at most 4,608 - 1,152 =
3,456 ticks (34.56 µs) late. Its codeword may then have timed out, which puts
the scheduler in its outage state, and the copy re-anchors the timeline as
a returning codeword (section 8.13). When the last codeword with data is
one of two possible periods, the copy still resolves it (section 8.7), and
the timeouts of its own and later numbers count no air frame. Its held
empty frame is discarded,
because a frame with data of its own sequence number is decided first, well
inside the hold until RT(k) + 11,800 ticks (section 8.14), so every codeword
still gets exactly one frame.

After an interval in which neither branch delivered, the first returning
codeword's reference time comes from its own stamp, so the timeline is
re-anchored on it. An empty frame k is sent only when it ends at least 16
ticks before the next data frame n starts, that is RT(k) + 512 <= RT(n), and
it never follows a data frame of a later sequence number. Any other empty
frame is dropped.

8.9 Output buffer and status
----------------------------

The output buffer holds 16 codewords of payload, at the codeword's local index (section 8.15), in two
DP16KD blocks used as 512 words of 72 bits (27 words per codeword, of which a
rate-3/4 payload fills 24). The first decode's hard decisions are always
written, and a retry's only when it succeeds and no earlier attempt in the
order of section 8.5 succeeded. Each codeword's status is written into a
status memory beside the payload. It carries the decided modulation and the
code of the attempt whose result is kept (section 8.15), which sets the
length of the output frame.

The scheduler announces each codeword to the output side at its readiness, in
sequence order, with seq, RT and the empty flag, and with the period difference and the mark of section 8.7
(section 8.18). The output side reads the
status and payload at the send time, 2 µs after the cutoff, when both are
stable (section 8.19).

8.10 Output frame
-----------------

The output frame is sent on two LVDS pairs, double data rate at 100 MHz,
with a forwarded clock. Each clock period carries four bits: lane 0 bit 4k
and lane 1 bit 4k + 1 on the rising edge, lane 0 bit 4k + 2 and lane 1 bit
4k + 3 on the falling edge. Fields are sent MSB first. Between frames both
lanes send 0. The payload holds the information bits of the code in the
frame's code identifier, which is the code of the result sent, so the frame
length follows that code as listed below. The modulation does not change
the frame, because the output link carries payload only.

====  ===================  ============  ==========  ==========  ============
Code  Information columns  Payload bits  Frame bits  Frame time  Payload rate
====  ===================  ============  ==========  ==========  ============
0     0 to 19              1,920         1,984       4.96 µs     166.7 Mb/s
1     0 to 17              1,728         1,792       4.48 µs     150.0 Mb/s
====  ===================  ============  ==========  ==========  ============

The fields are listed below, with P the number of payload bits.

==========  ======  ===========================================================
Bits        Width   Field
==========  ======  ===========================================================
0           16      sync word 0xB847
16          16      sequence number
32          2       source of the result (0 A, 1 B, 2 summed, 3 none)
34          1       success
35          1       empty
36          4       iterations of the attempt whose result is sent
40          2       decided modulation M* (section 8.3)
42          2       code identifier of the attempt whose result is sent
44          1       profile mismatch, both copies present with different code
                    identifiers or modulations
45          1       no evidence, the profile of a mismatched codeword was
                    decided without evidence (section 8.3)
46          2       attempts run (first decode and retries, 0 to 3)
48          P       payload, information bits 0 to P - 1
48 + P      16      CRC-16 (section 3.3 polynomial) over bits 16 to 47 + P
==========  ======  ===========================================================

When no attempt has succeeded, the result sent is the first decode's, so the
frame carries the first decode's code. Every attempt of a codeword decodes
with the same code, so a mismatched codeword's frame carries its decided
profile whichever attempt is kept. Bit 45 is set only together with bit 44.
The payload length follows the code alone, so frames of every modulation
with the same code have the same length. An empty frame carries source 3,
success 0, empty 1, zero iterations, modulation 0, code identifier 0, no
mismatch, no evidence flag, zero attempts and a zero payload of 1,920 bits.
A frame with data whose status shows zero attempts also carries a zero
payload of its code's length (section 8.20). The first bit of a frame leaves the output pins at RT(n)
plus 12,000 ticks for every profile, within the tolerance of section 8.11,
and a frame of two possible periods that a later codeword shows at the
longer one leaves the period difference later (section 8.7).

8.11 Output timing tolerance
----------------------------

Relative to the nominated branch's pin time (section 3.6.5), the first bit of
a frame leaves 120 µs later within +/-50 ns while branch A delivers and its
offset is settled. The tolerance covers the 10 ns stamp resolution, the two
flip-flop sampling of the time base, and the front-end latency variation.
While the timeline is carried by branch B, or slews back after a reload, the
error is bounded by the measured inter-branch offset, and consecutive frames
are spaced by the stamp difference within the same 50 ns, so a branch switch
adds no step.

8.12 Scheduler structure
------------------------

The scheduler runs in clk_dec and decides codewords one at a time in
sequence order. Each decision is taken from registered flags and only after
three cycles in which nothing else changed. The figures of the two heads are
registered in two stages, the first holding each copy's start time, its
consistency with its own profile, the ranking comparison and the wait beyond
the window that its announcement asks for, and the second the difference of
the two start times and the comparison of the stamps against that wait, so
both stages are current when a decision is taken. The blocks are listed below
in the order in which a codeword passes through them.

=====================  =====================================================
Block                  Function
=====================  =====================================================
Descriptor heads       one register per branch holding the next descriptor
                       not yet consumed
Resolution             decides the head codeword as data, gap or timeout,
                       and decides its profile (section 8.3)
Timeline               applies section 8.7 to the applied copies with a
                       single 24-bit adder in at most ten cycles and
                       returns RT(n)
Announcement           pushes held empty frames, then the codeword, and
                       keeps the last sequence number announced and the
                       announcement E(n) of section 8.2
Codeword table         16 entries at local index, in distributed RAM
Job queue              first decodes at readiness, retries at their grant
Launch register        holds the job offered to the decoder and checks its
                       cutoff
Running slots          four jobs taken by the decoder, aborted at the cutoff
Ledger                 events of section 8.5, one table read per cycle and
                       one subtraction per cycle
Completion             result, status write and the hard-decision gate
Deadline checker       one 24-bit time comparison per cycle, six deadlines
                       in turn
Cutoff queue           created codewords in order, the head compared with
                       its cutoff on a comparator of its own
Finalization           one entry per cycle, the statistics event and the
                       capture offer (sections 8.23 and 8.24)
=====================  =====================================================

The announcement is held as the next_modulation of the last codeword with
data, the sequence number after it and that codeword's decided modulation,
so the wait of a head beyond the skew window is a table of the 16 pairs of
its own modulation and its announcement. A head's decision time, its stamp
plus that wait, is registered two cycles after the head or the announcement
moves, and its flag in the deadline checker is held clear for those cycles.

The cycle ledger of section 8.5 works on one event at a time. An event
reads the table entry of m, waits for its first decode and takes its code,
iteration count, credited modulation A_m and RT(m). It also registers
N(A) - N(M*) from a table of the 16 pairs of the previous event's credited
modulation A and m's decided modulation M*, so no subtractor is built. In
the next step, which forms the product f_m x E(c_m) as shifts and adds, the
debt of section 8.5 is raised by that difference, cleared or kept, by the
two flags of m's entry (section 8.15). The credit less J and the debt,
N(A_m) - 2 x JOB_SWITCH_CYCLES - f_m x E(c_m) - debt, is then formed in two
more registered steps. While the candidates are read and before any grant,
the debt left is registered from the remaining credit r as -(r + J) when
that is positive, and as 0 otherwise. The debt is held in 12 bits. It never
exceeds the largest N(A) - N(M*), 2,304 cycles, because every event with a
debt repays at least N(M*) - J - 8 x 88 of it. The event then reads the
entries of m - 2, m - 3, m - 1 and m in turn, two cycles each, registering
the entry's fields and its age in the first cycle and comparing the age
with TARGET_AGE_TICKS and NEXT_AGE_TICKS - P(A_m) in the second. A live
entry of the right age whose first decode has not finished is read again
until it has. The first candidate with a source left is registered as the
target, and its grant is counted out one iteration per cycle, each cycle
subtracting E(c_t) from the remaining credit while it stays at zero or above
and the count is below eight, so a grant takes at most eight cycles. A grant
of zero returns the ledger to its idle state without a job. A grant is
pushed into the job queue with the slot of section 8.4, J is taken from the
remaining credit, and the first candidate that still has a source is
granted in the same way once more. The per-modulation periods N(M) are the
parameters CYCLES_PER_PERIOD (256-QAM), CYCLES_PER_PERIOD_QAM64,
CYCLES_PER_PERIOD_QAM16 and CYCLES_PER_PERIOD_QPSK. The scheduler stops
elaboration unless CYCLES_PER_PERIOD - 2 x JOB_SWITCH_CYCLES is at least
8 x 88.

The time base reaches clk_dec through two flip-flops and a registered Gray
to binary conversion. At 66.67 MHz a clk_dec cycle lasts 1.5 ticks, so
time_now advances by one or two ticks per cycle and lags the clk_sys counter
by at most three cycles and one tick (55 ns). Every deadline is a comparison
of elapsed time against a number of ticks, never an equality, so a skipped
tick delays a flag by one cycle and never loses it. The deadline checker
compares each of its six deadlines every six cycles (90 ns) and each running
slot every 24 cycles (360 ns). These delays only postpone decisions that the
ledger and the cutoffs already allow for.

8.12.1 Out-of-context results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler was synthesized with Yosys (read_slang, synth_ecp5
-nowidelut) and placed and routed out of context with nextpnr-ecp5 0.11.1
at the aim of 88.9 MHz, a third above clk_dec, from commit 808dd37
(runs/ooc/modulation). The results are listed below.

=====  ====  ==========  ===============================================
Grade  Seed  clk_dec     Longest path
=====  ====  ==========  ===============================================
8      1     109.9 MHz   deadline checker into a flag register
8      2     110.8 MHz   start-time difference into act_code
7      1     100.5 MHz   deadline checker, 2.61 ns logic, 6.90 ns routing
7      2     99.8 MHz    start-time difference into act_code, 2.10 ns
                         logic, 7.47 ns routing
=====  ====  ==========  ===============================================

Synthesis gives 2,086 LUT4, 452 CCU2C, 117 TRELLIS_DPR16X4 and 1,737
flip-flops, 392 LUT4 and 367 flip-flops more than the release 1.2
scheduler with the same tools. The ledger's debt accounts for 97 LUT4 and
35 flip-flops of that. Every new comparison and sum starts and ends at a
register, and no longest path runs through the ledger. The release 1.2
limit, the timeline's adder into the slew clamp and the step register's
reset, is removed by clamping the registered difference a cycle later in
the same number of steps.

The scheduler of commit 64d908a, with the resolution of section 8.7 and the
local number of section 8.15, keeps 97.3 and 98.4 MHz at grade 7 on seeds 1
and 2 (runs/ooc/period_reading). The longest paths are the deadline
checker's compare into timed_out on seed 1 (2.9 ns of logic, 7.3 ns of
routing) and a running slot's cutoff compare into launch_expired on seed 2
(3.1 ns, 7.0 ns).

8.13 Resolution
---------------

A branch is known for the head codeword n when its head holds a present copy
of n or of a later codeword, or when it has already delivered a descriptor of
n or a later sequence number. A descriptor with payload_ok clear is consumed
at once and makes its branch known up to its own sequence number. The codeword
is decided as data as soon as both branches are known, or at the decision time
of section 8.2, whichever comes first. Both give the same copies, because a
copy's presence depends on the stamps and modulations only.

A codeword with no present copy is passed as a gap when both branches are
known for it, or when a present copy of a later codeword on one branch has
reached its own decision time while the other branch is not known. Its copies
would have arrived by then. A gap of any length is passed in one decision,
up to the present copy or one past the last sequence number delivered, so a
jump of the far end's numbering by up to 32,767 holds the head for a few
cycles only. The held empty frames of such a gap are one range (section
8.14), and those that a codeword with data follows too closely are
discarded. Only when neither branch shows a later copy does the timeout of
section 8.8 apply, and a timeout sets the outage state.

In the outage state a present copy behind the head sequence number, but
newer than the last frame announced, re-anchors the head on it. Its branch
delivered it after the predicted timeline had already timed it out, which
happens when the board oscillator runs fast against the far end. A copy
that is not newer than the last frame announced but is newer than the last
codeword decided as data is stale, and section 8.14 gives its outcome. A
copy of the last codeword with data or of an earlier one is the late copy
of a codeword already decided, for instance one whose front-end read a
longer modulation, and is discarded like any copy behind the head. A codeword decided as data also ends the outage state,
and so does a reset of clk_dec. Outside the outage state a copy behind the head is
discarded. Before the first codeword with data, and after a reset of
clk_dec, the first present copy newer than the last frame announced sets
the head.

The sequence number of the last frame announced, with data or empty, is
kept through a reset of clk_dec, so no sequence number is announced twice.
It lapses 15 steps of time base bit 19 after the announcement (73.4 to
78.6 ms), because a far end that returns after that time has moved on by
thousands of sequence numbers. Before the first announcement after power-up,
and once it has lapsed, every copy counts as newer. Newer means a signed
16-bit difference of 1 to 32,767.

At the decision time the scheduler uses every descriptor already at the FIFO
outputs, so the whole descriptor path bound is left to the receive path and
the crossing. Its own decision takes up to ten clk_dec cycles (150 ns) after
the condition holds, which delays the first decode but changes no result.

The announcement of section 8.2 is kept in two codeword-level registers:
the next_modulation of the decided copy of the last codeword decided as data,
valid for the sequence number after it, and that codeword's announcement,
for every later codeword until the next codeword with data. Both
are cleared by a reset of clk_dec and kept through gaps, timeouts, the
outage state and a late return.

The offsets of section 8.7 are held as 24-bit two's complement numbers, so
the slew limit is 32 units of 1/256 tick.

8.14 Empty frames in the scheduler
----------------------------------

An empty frame is held in the scheduler from its decision until its cutoff,
RT(k) + 11,800 ticks, and is then pushed into the announce FIFO. Held frames
form one range of sequence numbers. When a codeword with data is decided
first, the held frames before it are pushed at once, in sequence order, up to
the first one that breaks the spacing rule of section 8.8 against the
codeword's frame. That frame and all later ones are discarded, and so is every
held frame with the codeword's own or a later sequence number. Frames
therefore reach the framer in time order, which it needs because it sends them
in the order received.

A far end that returns more than about 118 µs behind the predicted timeline
delivers copies whose empty frames have already been pushed at their cutoffs.
Such a copy is stale: newer than the last codeword decided as data, and not
newer than the last frame announced. A copy of the last codeword with data,
or an earlier one, arrives late because its front-end read a longer
modulation, not because the far end is behind, and is discarded without
touching the held frames or the outage state, so the empty frames of a gap
behind it are still sent. The first stale copy in the outage state discards every
held empty frame, leaves the outage state and clears the head, and no
timeout is taken until the head is set again. Every copy that is not newer
than the last frame announced is discarded, and the first present copy newer
than it sets the head and re-anchors the timeline on its own stamp. The
output therefore carries the empty frames up to the last one announced, at
their predicted times, then no frame until the first codeword newer than
that, and no sequence number twice. The codewords of the stale copies are
lost although their copies arrived, because their empty frames were already
sent. Without this rule the timeouts would keep announcing each sequence
number just before the far end delivers it.

8.15 Table, ledger and grants
-----------------------------

Table entries, job tags and output buffer slots are addressed by a local
sequence number, the sequence number less a local offset, of which the entry
index is bits 3:0 and the job tag bits 5:0. The offset is zero after a reset
of clk_dec. Every held empty frame before a codeword with data that the
codeword's frame discards (section 8.14) raises it by one, so the local
number counts the frames announced, with data or empty. A jump of the far
end's numbering by J is passed as a gap of J sequence numbers whose empty
frames all lie in the next codeword's place, so the codeword after the jump
takes the next local number, while the ten or so codewords before it still
await their frames on their own entries and buffer slots. Empty frames
that are sent keep the local number in step with the sequence number, and
every frame occupies at least 1,152 ticks of the timeline, so the 16 entries
cover the 12,432 ticks from creation to send time at any jump. The
announcement of a frame with data carries its local index for the framer's
reads, and the ledger's candidates m - 3 to m of section 8.5 are local
numbers. The offsets of section 8.7 count a miss per sequence number passed,
except those of a gap of eight or more passed in one decision. Such a gap is
taken as a jump, because a loss on both branches is passed one sequence
number per timeout, and counted it would reload both offsets and step the
timeline. A jump of up to seven is counted, which invalidates an offset only
together with earlier misses of its branch.

A codeword's table entry holds its whole sequence number and its local one,
and the ledger and the done path match entries on the local one. Grants are
withdrawn from every entry when 16 or more sequence numbers have passed
since the last codeword with data, by gaps or by timeouts, so that no entry
can match a candidate of section 8.5 across a long outage and the sequence
wrap, and the ledger's debt is cleared with them. Each entry also holds RT(t)
and the credited announcement A_t for the ages and the debt of section 8.5,
and two flags set when it is created: that the codeword directly follows the
last codeword with data, and that the grants were withdrawn. The event of
the entry raises the debt only with the first flag and clears it with the
second. Earlier events can still be waiting in the ledger queue when a later
codeword is created, so the debt is never cleared at the withdrawal itself.
A first decode that is still queued at its cutoff is dropped and counts as
eight failed iterations of its code for the ledger's event. A target whose
grant comes out as 0 keeps its place, so a later event can still grant it.

The status of each codeword is written when it is ready (source, modulation
and code of the first decode, both flags below, success 0, iterations 0,
attempts 0) and
again when each attempt finishes. The flags are set at readiness from the
decision of section 8.3 and never change afterwards. They are listed below
with their bits in the output frame header (section 8.10).

================  ==========  ===============================================
Flag              Header bit  Set when
================  ==========  ===============================================
PROFILE_MISMATCH  44          both copies are present with different
                              identifiers or different modulations
NO_EVIDENCE       45          PROFILE_MISMATCH is set and the profile was
                              decided by a row without evidence of section
                              8.3, from the last decided profile or from A
                              while that is unset
================  ==========  ===============================================

PROFILE_MISMATCH is carried in the status field code_mismatch of
frame_status_t, whose name predates the modulation.

The attempts (0 to 3) are carried in header bits 46 and 47. The code in the
status, and with it the output frame's code identifier and payload length,
is that of the attempt whose result is kept, or of the first decode while no
attempt has succeeded. Both are c*, and the modulation is M*. The hard decisions of a job are written
only when that job's result is kept, and a later success of an earlier
attempt overwrites them.

A present copy whose identifier differs from c* is overruled in its code,
and one whose modulation differs from M* is overruled in its modulation. On
a codeword with PROFILE_MISMATCH exactly one copy is overruled, in its code,
its modulation or both, and no other codeword has an overruled copy. The
scheduler counts overruled
copies per branch at the decision, identifiers in OVERRULED_COUNT and
modulations in MOD_OVERRULED_COUNT, each in two 16-bit halves (branch A in
bits 15:0, branch B in 31:16) saturating at 0xFFFF. A copy overruled in both
counts in both registers. Any host write to a register clears both its
halves, and so does a reset of clk_dec.

8.16 Queues and the ready-queue bound
-------------------------------------

The queues of the scheduler and the output path are listed below with their
sizes and the check that covers each bound.

======================  =====  ===========  ====================================
Queue                   Depth  Bound        Check
======================  =====  ===========  ====================================
Ready queue             --     6            assertion, error_flags bit 1
Job queue               8      8            error_flags bit 2 when full
Running slots           4      4            job_valid low while none is free
Ledger queue            16     16           assertion, error_flags bit 3
Cutoff queue            16     11           assertion, error_flags bit 3
Announce FIFO           16     12           error_flags bit 5 when full
Column queue (buffer)   16     10           assertion, overflow output
======================  =====  ===========  ====================================

The ready queue holds first decodes that are ready and not yet taken by the
decoder, in the job queue and the launch register. A first decode waits only
while both contexts hold older work. Readiness lies 0 to 431 clk_dec cycles
after RT(n) (section 8.6), and the codeword period is at least 767.85 cycles,
so any three consecutive readiness intervals span at least
3 x 767.85 - 431 = 1,872 cycles. An eight-iteration first decode holds a
context for at most 1,706 cycles: a rate-3/4 job paired with a rate-5/6 job
runs an iteration in 88 + 6 x 20 = 208 cycles, and the start-up and the tail
add 42. That is less than three readiness intervals, so at most two first
decodes can wait at once. The bound is the parameter READY_QUEUE_BOUND and is
asserted in simulation. The unit testbench reaches a peak of 1 with every
first decode at eight failed iterations and every third codeword held for the
whole window, both at rate 5/6 (case window_stress) and at rate 3/4 (case
rate34_stress).

A codeword that waits for a copy of the announced modulation (section 8.2)
is ready up to 2,736 cycles after RT(n), and the codewords behind it are
held until it is decided. At 256-QAM that releases it and up to three more
first decodes at once, while both contexts may hold older work that they
keep for up to 1,706 cycles. Within those 1,706 cycles at most two further
codewords become ready, so at most six first decodes wait at once, and
READY_QUEUE_BOUND is 6. The same release holds the job queue below its depth
of 8: six first decodes and the one-iteration grants of the events that
waited with them. Outside such a wait the bound of two above holds, and a
ready-queue fill of three to six marks a codeword that waited.

The announce FIFO holds at most the codewords between readiness and send
time, 120 µs / 11.52 µs, so 11 frames with data plus one held empty frame.
Longer periods and a wait for a copy only announce codewords later, so
neither raises it.
The cutoff queue holds a codeword from its creation, at most 4.3 µs before
RT(n), to its cutoff 118 µs after RT(n), which is 122.3 µs or 10.6 periods,
so at most 11 entries.

8.17 Output buffer
------------------

Word w of codeword index i lies at address 27 i + w and holds information
bits 72 w to 72 w + 71, with bit k of the word being information bit
72 w + k. At rate 5/6 word 26 holds bits 1,872 to 1,919 in its low 48 bits.
At rate 3/4 words 0 to 23 hold bits 0 to 1,727, and words 24 to 26 keep
whatever was written before, which the framer never reads. The decoder
delivers 96 bits per cycle and the array takes 72, so the columns wait in a
16-entry column queue and are repacked, three columns into four words. A
codeword's 20 columns are written in 27 cycles and 18 columns in 24. The
partial word after column 19 is written when that column is repacked, and
column 17 fills word 23 exactly, so the buffer needs no code of its own.
Yosys places the 512 x 72 array in two DP16KD blocks in 36-bit
pseudo-dual-port mode. The status memory holds 16 frame_status_t entries in
distributed RAM.

8.18 Output framer
------------------

The framer takes one announcement at a time. A frame with data is launched
when time_now equals RT(n) + 12,000 - 5, and its first bit is driven at the
clk_sys edge on which the time base steps to RT(n) + 12,000. The five cycles
are the launch compare, the status read, the header load, the nibble
register and ODDRX1F. The model in sim/primitives drives D0 from the edge
that samples it. The count holds only when time_now is the time base
register itself. The forwarded clock is an ODDRX1F on clk_sys90 with
D0 = 1 and D1 = 0, so each rising edge of txo_clk lies 2.5 ns into the bit
driven from D0, at the centre of the data eye.

The header load also sets the frame's length from the status read: a frame
with data whose code identifier (status bits 1:0, header bits 42 and 43)
is 1 ends after 448 nibbles, with its CRC
from nibble 444, and reads payload words 0 to 23. Every other frame,
empty frames included, ends after 496 nibbles.

An empty frame is dropped when it starts less than 496 ticks before or less
than 512 ticks after the start of the last frame with data (overlap, or a
start less than 16 ticks after that frame ends). The rule takes the
rate-5/6 length for every frame with data, so a rate-3/4 frame keeps 64
ticks more than its own length. The scheduler's spacing rule of section 8.8
uses the same figures. It is also dropped when the
next announcement in the FIFO is a frame with data that starts less than 512
ticks after it (section 8.8). A frame whose launch time has passed when the
framer takes it is dropped and counted in late_count. Both are errors in
normal operation.

An announcement with data carries a period difference (defer_ticks) when
the codeword's copies named two modulations, and the first announcement
after it, empty or with data, carries defer_previous when the next codeword
with data showed the longer period (section 8.7). While such a frame waits
for its launch, a next announcement in the FIFO with defer_previous set
moves the launch time and the frame's reference time on by the difference,
once. The flag is registered from the FIFO head, which only
the framer's own pop moves, and the move takes precedence over the launch
compare, so an announcement that is in the FIFO one cycle before the launch
moves it.

Both distances of the drop rule are registered differences, and each is
compared in the next cycle. The distance to the last frame with data is
taken in the cycle in which the framer takes the frame and compared in the
cycle that checks its launch time, so the decision is ready in the first
waiting cycle. In the first grade-7 run of release 1.2 (run 20, seed 1,
synthesized from commit 74be752 with the grade-7 changes of
runs/full/run19_timing, runs/full/run20) the subtraction and its comparison
in one cycle were the longest clk_sys path, 3.10 ns of logic and 6.70 ns of
routing through nine LUT levels and a carry chain.

8.19 Clock crossings of the output path
---------------------------------------

Every crossing of the scheduler and the output path is listed below.

==================  ========  ========  ===============================================
Crossing            From      To        Structure and bound
==================  ========  ========  ===============================================
Descriptor FIFOs    clk_rx    clk_dec   async_fifo of the receive path
Time base           clk_sys   clk_dec   gray_time_sync
Branch status       clk_sys   clk_dec   sync_bits at the top level
Announce FIFO       clk_dec   clk_sys   async_fifo, ANNOUNCE_BITS wide, 16 deep
Payload array       clk_dec   clk_sys   dual-clock EBR, quasi-static
Status memory       clk_dec   clk_sys   distributed RAM read by clk_sys, quasi-static
==================  ========  ========  ===============================================

The payload array and the status memory are read without synchronization.
The last write for codeword n comes at most about 0.95 µs after its cutoff,
RT(n) + 11,800 ticks, with the late abort of section 8.6, plus about 27
clk_dec cycles (0.40 µs at 66.67 MHz) for each readout ahead of it in the
decoder. The first read is at RT(n) + 12,000 less five clk_sys cycles, 1.95 µs
after the cutoff, so with two readouts ahead the separation is at least
0.2 µs, and three readouts ahead would reach the read. Only the testbench
assertion tb_output_order (section 8.6) checks that no write comes after the
read. The next write to the same
index belongs to codeword n + 16 and comes about 60 µs after the frame
ends. A simulation assertion in output_buffer also fails when a write to an
index falls within 1 µs of a read of that index. Any routed delay of these paths
is far below that margin.

8.20 Domain resets
------------------

A reset of clk_dec discards the scheduler's codewords in flight, its
timeline, its ledger, its held empty frames, the announcement and the last
decided profile. No descriptor, done or hard
decision is taken while it lasts. The sequence number of the last frame
announced is kept (section 8.13). Afterwards the first present copy newer
than it sets the head, and a copy that is not newer, such as a late copy of
a codeword already announced, is discarded. Frames already announced are
still sent with the status last written. A codeword's first status is
written in the cycle in which it is announced, so no announced frame reads
the status of the codeword 16 sequence numbers earlier.

A codeword announced before the reset whose attempts had not finished leaves
with the status of its announcement: the source of its first decode, its
decided modulation and code, its profile-mismatch and no-evidence flags,
success 0, iterations 0 and attempts 0. The framer sends a zero
payload for every frame whose status shows attempts 0, because the buffer
may still hold the payload of an older codeword. A frame whose kept attempt
finished less than 2 µs before the reset has the status of that attempt, but
its hard decisions may have been cut by the reset, so its payload is
undefined.

A reset of clk_sys stops the frame being sent, and both lanes return to 0.
The framer keeps the frame that it has already taken from the announce FIFO
and sends it if its launch time is still ahead, and otherwise drops it as
late. Announcements wait in the FIFO meanwhile.

A branch whose receive domain is held in reset has branch_alive low, which
clears its offset-valid flag for as long as it lasts.

8.21 Ports
----------

The scheduler's ports other than the decoder job interface of section 11.1
are listed below. All are in clk_dec.

=====================  ===  =====  ==================================================
Port                   Dir  Bits   Meaning
=====================  ===  =====  ==================================================
reset                  in   1      synchronous reset of clk_dec
desc_valid_a, _b       in   1      descriptor FIFO not empty
desc_pop_a, _b         out  1      descriptor taken (show-ahead FIFO)
desc_data_a, _b        in   96     descriptor_t
time_now               in   24     time base in clk_dec
branch_alive_a, _b     in   1      branch clock present and out of reset
payload_write_valid    out  1      one column of kept hard decisions
payload_write_index    out  4      local index
payload_write_column   out  5      column 0 to 19, or 0 to 17 at rate 3/4
payload_write_bits     out  96     bit j is position j of the column
status_write_enable    out  1      status write
status_write_index     out  4      local index
status_write_data      out  15     frame_status_t
announce_push          out  1      write into the announce FIFO, only when not full
announce_data          out  41     announce_t
announce_full          in   1      announce FIFO full
cutoff_miss_count      out  16     attempts aborted or dropped at the cutoff
overruled_clear        in   1      one-cycle clear of both overruled counts
overruled_count_a, _b  out  16     codewords whose identifier on that branch was
                                   overruled, saturating at 0xFFFF
mod_overruled_clear    in   1      one-cycle clear of both modulation counts
mod_overruled_count_a  out  16     codewords whose modulation on branch A was
                                   overruled, saturating at 0xFFFF
mod_overruled_count_b  out  16     the same for branch B
error_flags            out  8      sticky until reset, section 8.22
ready_queue_fill       out  4      first decodes waiting for the decoder
stats_event_valid      out  1      push one statistics event, section 8.23
stats_event            out  36     stats_event_t
capture_enable         in   1      CAPTURE_CONTROL.ENABLE, synchronized to clk_dec
stage_busy             in   1      staging buffer busy, section 11.4
capture_offer_valid    out  1      failed codeword offered for capture, section 8.24
capture_offer          out  228    capture_offer_t
timeline_offset_a, _b  out  24     O_A and O_B, two's complement in 1/256 tick
timeline_valid         out  2      offset-valid flags, bit 0 A and bit 1 B
timeline_reference     out  1      branch of the last reference time (0 A, 1 B)
timeline_outage        out  1      outage state of section 8.13
=====================  ===  =====  ==================================================

The status word frame_status_t holds, from its most significant bit, source
(2 bits), success, iterations (4), modulation (2), code (2), code_mismatch
(the profile-mismatch flag), no_evidence and attempts (2). Its low eight bits
are header bits 40 to 47 of the output frame.

The overruled counts are updated when a codeword whose copies have different
profiles is decided as data (section 8.15). A branch whose identifier
differs from c* has its identifier count raised by one, and a branch whose
modulation differs from M* its modulation count. The counts are cleared by
reset, by overruled_clear and by mod_overruled_clear, which come from host
writes of OVERRULED_COUNT and MOD_OVERRULED_COUNT through toggle_sync
(section 14). A clear and a count in the same cycle leave that branch at 1.

The timeline outputs are registered copies taken when the timeline of
section 8.7 finishes a codeword, except the valid flags, which also fall
with branch_alive and with reset. A snapshot by the host block therefore
never sees an update half done.

The output buffer's ports are listed below.

=====================  ===  =====  ==========  ======================================
Port                   Dir  Bits   Clock       Meaning
=====================  ===  =====  ==========  ======================================
reset_dec              in   1      clk_dec     clears the column queue and repacking
payload_write_*        in          clk_dec     as the scheduler's outputs
status_write_*         in          clk_dec     as the scheduler's outputs
overflow               out  1      clk_dec     column queue overflow, sticky
payload_read_enable    in   1      clk_sys     read, data one cycle later
payload_read_index     in   4      clk_sys     local index
payload_read_word      in   5      clk_sys     word 0 to 26
payload_read_data      out  72     clk_sys     word as in section 8.17
status_read_enable     in   1      clk_sys     read, data one cycle later
status_read_index      in   4      clk_sys     local index
status_read_data       out  15     clk_sys     frame_status_t
=====================  ===  =====  ==========  ======================================

The output framer's ports are listed below. USE_ODDR is 1 in the image and
0 only in the out-of-context build, which has no pads.

=====================  ===  =====  ==========  ======================================
Port                   Dir  Bits   Clock       Meaning
=====================  ===  =====  ==========  ======================================
reset                  in   1      clk_sys     synchronous reset of clk_sys
time_now               in   24     clk_sys     the time base counter register
announce_valid         in   1      clk_sys     announce FIFO not empty
announce_data          in   41     clk_sys     head of the FIFO, also the look-ahead
announce_pop           out  1      clk_sys     announcement taken
status_read_*          out         clk_sys     to the output buffer
payload_read_*         out         clk_sys     to the output buffer
txo_clk                out  1      clk_sys90   forwarded clock, positive LVDS output
txo_data               out  2      clk_sys     lanes 0 and 1, positive LVDS outputs
frame_started          out  1      clk_sys     pulse two cycles before the first bit
empty_dropped          out  1      clk_sys     pulse, empty frame dropped
late_dropped           out  1      clk_sys     pulse, frame dropped as late
late_count             out  16     clk_sys     frames dropped as late
=====================  ===  =====  ==========  ======================================

8.22 Error flags
----------------

The scheduler's error flags are listed below. Every one is an error in
normal operation and is held until reset.

===  ======================================================================
Bit  Condition
===  ======================================================================
0    an attempt aborted at its cutoff, or a queued job dropped there
1    more first decodes wait than READY_QUEUE_BOUND
2    a job was due while the job queue was full
3    ledger queue overflow, or a ledger event without its table entry
4    done for a tag with no table entry
5    an announcement was due while the announce FIFO was full
6    done for a tag that the decoder was not running
7    hard decisions outside the job that was last reported done
===  ======================================================================

Bit 3 also covers an overflow of the cutoff queue of section 8.23, which
holds the same codewords as the ledger queue for longer.

8.23 Statistics events
----------------------

The scheduler pushes one statistics event (stats_event_t) for every codeword
that it announces to the output side, with data or empty. stats_event_valid
is high for one cycle per event and never while reset is high, and the
statistics event FIFO takes it without back-pressure.

The attempts of a codeword are ordered first decode, retry from the summed
LLRs, retry from the other branch, as in section 8.5. An attempt has finished
when the decoder has reported its done_valid, aborted or not, and it has
succeeded when done_success is 1 and done_aborted is 0. The kept attempt is
the earliest successful attempt in that order, which is also the attempt
whose result the output frame carries.

The event of a codeword with data is pushed when its result is final, which
is at the first of these two points:

1. the done of an attempt after which some attempt has succeeded and every
   attempt before the earliest successful one has finished,
2. the decode cutoff RT(n) + 11,800 ticks.

A first decode or a summed retry that succeeds therefore makes the result
final at its own done. A retry from the other branch that succeeds while the
summed retry still runs makes it final at the summed retry's done. A codeword
without a success is final at its cutoff. The event leaves two cycles after
the done, or a few cycles after the cutoff. The fields are listed below.

=================  ====  ====================================================
Field              Bits  Value for a codeword with data
=================  ====  ====================================================
code               1     decided code c* (0 rate 5/6, 1 rate 3/4), the code
                         of every attempt (section 8.3)
modulation         2     decided modulation M* (section 8.3)
outcome            3     the kept attempt (0 first decode, 1 summed LLRs,
                         2 other branch), or 3 when no finished attempt has
                         succeeded
decoded            1     1 when at least one attempt has finished
iterations         6     sum of the iterations reported by the finished
                         attempts up to and including the kept one, or by
                         every finished attempt for outcome 3, 0 to 24
syndrome_a_valid   1     copy A present (section 8.2) with the decided
                         profile, its code identifier equal to c* and its
                         modulation equal to M*
syndrome_a         10    syndrome_weight of copy A's descriptor, 0 when
                         syndrome_a_valid is 0
syndrome_b_valid   1     copy B present with the decided profile
syndrome_b         10    syndrome_weight of copy B's descriptor, 0 when
                         syndrome_b_valid is 0
capture_dropped    1     1 when the outcome is 3 and both capture_enable and
                         stage_busy are high in the cycle of the capture
                         offer (section 8.24)
=================  ====  ====================================================

In normal operation every attempt finishes before its cutoff, so the fields
follow from codeword-level facts alone. For a kept attempt k the iterations
are those of attempts 0 to k, and for a failed codeword those of every
attempt granted by section 8.5. A retry granted after the result became final
still runs, and its iterations are not counted. A first decode dropped at its
cutoff (section 8.15) has not run, so that codeword has decoded 0 and
iterations 0, although the ledger counts it as eight failed iterations. An
attempt that finishes after its codeword's event, which only a cutoff miss
allows, changes neither the event nor the capture offer.

The event of an empty frame has outcome 4 and every other field 0. It is owed
from the cycle in which the frame is pushed into the announce FIFO and is
pushed in the next cycle without a data event, so it can trail that push by
a few cycles. A held empty frame that is discarded (section 8.14) is never
announced and has no event. An empty frame that the framer drops later
(section 8.18) has its event.

Events are pushed in the order in which the results become final, not in
sequence order, so a codeword that succeeds can pass a failed one that waits
for its cutoff. The cutoffs are taken from a 16-entry cutoff queue in the
order in which the codewords were created in the table, and only the head is
compared with the time base. A reset of clk_dec discards the events of
codewords that were not yet final and the owed events of empty frames, so a
codeword announced before the reset can lack its event.

8.24 Capture offer
------------------

In the cycle in which the event of a codeword with outcome 3 is formed at its
cutoff, the scheduler raises capture_offer_valid for one cycle with the
fields of capture_offer_t. capture_stage takes the offer when capture_enable
is high and stage_busy is low in that cycle (section 10.3). The scheduler
sets the event's capture_dropped from the same two signals in the same
cycle, so the two units never disagree. While capture_enable is low an offer
is ignored and counted nowhere. A codeword whose outcome is 0, 1 or 2 at its
cutoff, which a cutoff miss allows, is not offered.

The fields of the offer are listed below with the record header field that
each one fills (section 10.2). The per-copy fields of an absent copy carry
whatever its descriptor held, or stale values when it had none, and the
loader writes that copy's header fields and area as zero.

===================  ====  =============================================  ======================
Field                Bits  Contents                                       Header field
===================  ====  =============================================  ======================
seq                  16    sequence number                                SEQUENCE
code                 4     decided code, the code of every attempt        CODE_ID,
                           (section 8.3)                                  DECIDED_CODE
present              2     copies present, bit 0 A and bit 1 B            SOURCES
first_source         1     branch of the first decode (0 A, 1 B)          FIRST_SOURCE
retries              2     retries finished by the cutoff, bit 0 summed   RETRIES
                           and bit 1 other branch
reference_branch     1     0 when RT(n) came from copy A, 1 from copy B   REFERENCE_BRANCH
code_mismatch        1     the codeword's profile-mismatch status flag    CODE_MISMATCH
code_a               4     code identifier of copy A                      CODE_ID_A
code_b               4     code identifier of copy B                      CODE_ID_B
no_evidence          1     the codeword's no-evidence status flag         NO_EVIDENCE
consistent_a         1     copy A consistent with its own profile, 0      CONSISTENT_A
                           unless code_mismatch is set
consistent_b         1     copy B consistent with its own profile, 0      CONSISTENT_B
                           unless code_mismatch is set
cleaner              1     branch of the cleaner copy (0 A, 1 B), 0       CLEANER
                           unless the identifiers differ with equal
                           modulations
modulation_a         2     modulation of copy A                           MODULATION_A
modulation_b         2     modulation of copy B                           MODULATION_B
next_modulation_a    2     next_modulation of copy A                      NEXT_MODULATION_A
next_modulation_b    2     next_modulation of copy B                      NEXT_MODULATION_B
decided_modulation   2     decided modulation M*                          DECIDED_MODULATION
modulation_mismatch  1     both copies present with different             MODULATION_MISMATCH
                           modulations
first_iterations     4     iterations of the first decode, 0 when it      FIRST_ITERATIONS
                           has not finished
summed_iterations    4     iterations of the summed retry, 0 when it has  SUMMED_ITERATIONS
                           not finished
other_iterations     4     iterations of the other-branch retry, 0 when   OTHER_ITERATIONS
                           it has not finished
syndrome_weight_a    10    ranking figure 1 of copy A                     SYNDROME_WEIGHT_A
magnitude_sum_a      16    ranking figure 2 of copy A                     LLR_MAGNITUDE_SUM_A
syndrome_weight_b    10    ranking figure 1 of copy B                     SYNDROME_WEIGHT_B
magnitude_sum_b      16    ranking figure 2 of copy B                     LLR_MAGNITUDE_SUM_B
noise_weight_a       16    W of copy A                                    NOISE_WEIGHT_A
noise_weight_b       16    W of copy B                                    NOISE_WEIGHT_B
stamp_a              24    last-symbol stamp of copy A                    LAST_SYMBOL_TIME_A
stamp_b              24    last-symbol stamp of copy B                    LAST_SYMBOL_TIME_B
reference_time       24    RT(n)                                          REFERENCE_TIME
slot_a               5     bank slot of copy A                            body, branch A
slot_b               5     bank slot of copy B                            body, branch B
===================  ====  =============================================  ======================

The per-copy fields are written into the codeword table when the codeword is
decided as data, because the descriptor heads move on before the entry is
created.

8.25 Output link timing budget
------------------------------

The output link is source-synchronous. Each data lane and the forwarded clock
leave through the same cells, an ODDRX1F and a true LVDS output buffer in
bank 6, so their cell delays cancel. The data is launched by clk_sys and the
clock by clk_sys90, so the clock's edges lie a quarter period (2.5 ns) into
each 5 ns bit. The budget below gives the errors that move a clock edge
against its data at the receiver's pins. Figures marked assumed are not given
by the Trellis database or by nextpnr's timing model and must be confirmed
against the device datasheet and the board. The routed figures come from
run 22, the release run (commit f91d135, seed 1, both grades), read by
flow/budgets.py, which fails the run on a negative margin or a pin it cannot
find.

=============================================  ================  ===========================
Item                                           Value             Source
=============================================  ================  ===========================
Unit interval                                  5.000 ns          100 MHz, double data rate
Nominal clock edge in the bit                  2.500 ns          clk_sys90
ODDRX1F clock to output, grade 8 (grade 7)     0.739 to 0.743    Trellis database
                                               (0.861 to 0.865)
                                               ns
Pad connection, ODDRX1F to buffer              0.100 ns, every   nextpnr, routed run 22
                                               pin
LVDS output buffer, grade 8 (grade 7)          0.957 to 0.959    Trellis database
                                               (1.011 to 1.013)
                                               ns
Clock edge to pin, data and clock, grade 8     1.796 to 1.802    sum of the three above
(grade 7)                                      (1.972 to 1.978)
                                               ns
Clock against data at the pins                 +/-0.006 ns       routed run 22, both grades
PLL phase error, CLKOS against CLKOP           +/-0.150 ns       assumed
Global clock skew, clk_sys90 against clk_sys   +/-0.200 ns       assumed (nextpnr takes zero)
PLL jitter not common to clock and data        +/-0.050 ns       assumed
Clock duty-cycle distortion                    +/-0.100 ns       assumed
Output skew between pins of bank 6             +/-0.100 ns       assumed
Board length mismatch (7 mm)                   +/-0.050 ns       assumed
Sum of the errors                              +/-0.656 ns
Receiver setup and hold time                   0.500 ns each     assumed
Setup margin                                   1.344 ns          2.500 - 0.656 - 0.500
Hold margin                                    1.344 ns          2.500 - 0.656 - 0.500
=============================================  ================  ===========================

Both margins exceed a quarter of the bit, so the link needs no training at
the receiver. The budget does not depend on the grade, because the grade-7
cells are slower for clock and data alike.

9. Statistics
=============

Every histogram counts events in narrow bins held in EBR. A bin requests a
flush when it reaches half of its range, and the flush moves its count into a
32-bit total in HyperRAM by a read-modify-write (RMW). The LLR magnitude
histograms are binned in their own receive domain, the codeword histograms in
clk_sys. All flushes and every HyperRAM access run in clk_sys.

9.1 Histograms
--------------

The six histograms are listed below. An LLR magnitude is the absolute value
of a 5-bit channel LLR after noise scaling (0 to 15). The syndrome weight is
taken once per received copy of a codeword, from the branch ranking over
the copy's own code (0 to 384 at rate 5/6, 0 to 576 at rate 3/4).

=====  ==================  ==========  ===========  ====  =============
Index  Histogram           Domain      Value bits   Bins  Reset shift
=====  ==================  ==========  ===========  ====  =============
0      LLR magnitude, A    clk_rx_a    4            16    0
1      LLR magnitude, B    clk_rx_b    4            16    0
2      Iterations          clk_sys     6            16    0
3      Outcome             clk_sys     3            8     0
4      Syndrome weight     clk_sys     10           64    3
5      Profile totals      clk_sys     5            32    no window
=====  ==================  ==========  ===========  ====  =============

The iteration value is the total number of iterations spent on a decoded
codeword, first decode and retries together, at most 24. The outcome codes are given in
the following table, and every codeword announced to the output side produces
exactly one outcome event. Section 8.23 gives the exact rule for every field
of the event and the moment at which it is pushed.

====  ==========================================
Code  Outcome
====  ==========================================
0     First decode passed
1     Retry from the summed LLRs passed
2     Retry from the other branch passed
3     Failed (captured or dropped)
4     Empty frame, missing on both branches
====  ==========================================

Histogram 5 keeps four counts for each of the eight profiles of section
2.1, taken from the event's code and modulation, which are those of the
decided profile. Its bin is 4 × (2M + C) + K for modulation M, code C and
the kind K below, so a profile's four counts are consecutive. Every event
of a codeword with data counts once in kind 0 and once in the kind of its
outcome, and an empty frame's event counts in neither, so kind 0 equals
the sum of kinds 1 to 3.

====  ==========================  ===============
Kind  Count                       Outcome counted
====  ==========================  ===============
0     codewords with data         0 to 3
1     first-decode successes      0
2     retry successes             1 and 2
3     losses                      3
====  ==========================  ===============

Each of histograms 0 to 4 chooses its window with an offset and a shift::

    bin = clamp((value - offset) >> shift, 0, bins - 1)

The subtraction is signed, so a value below the offset lands in bin 0.
The syndrome window takes the whole 10-bit weight. At its reset shift of 3
it covers 0 to 511 in bins of eight, which holds every rate-5/6 weight,
while a rate-3/4 weight of 504 or more lands in bin 63. A shift of 4 gives
bins of 16 over 0 to 1,023, so the rate-3/4 range fills bins 0 to 36.

The iteration and syndrome-weight histograms count the events of one code,
chosen by STATS_CODE_SELECT (section 9.2). Every statistics event carries
the code of its codeword's first decode (section 8.23). Its iterations are
counted only when that code equals CODE, and the syndrome weight of a copy
only when, in addition, the copy's valid bit is set. The scheduler sets a
copy's valid bit only for a present copy whose own code identifier is the
event's code, so when the two copies of a codeword carry different
identifiers, the copy that was not used for the first decode is counted in
no syndrome histogram. The outcome histogram and the profile totals count
every event whatever its code. A CODE other than 0 or 1 counts no
iterations and no syndrome weights.
Window changes reach the receive domains by request and acknowledge and do not
clear the bins. A drain followed by a read-and-clear of the totals should
therefore come before a window change when clean counts are needed.

A write of HIST_OFFSET(h), HIST_SHIFT(h) or STATS_CONTROL sends the window of
each LLR histogram to its receive domain, together with ENABLE. The request is
sent when no earlier request of that branch is outstanding, so a window
written while one is in flight follows when the acknowledge returns, and the
host's last values always arrive. The offset and the shift of one histogram
are written separately, so events can be binned with the new offset and the
old shift for up to one register write. The codeword windows and
STATS_CODE_SELECT take effect in the cycle after their write.

While ENABLE is 0 no event is counted. Symbols and statistics events are
discarded, and capture_dropped_busy still pulses. Flushes and drains go on, so
a drain with ENABLE at 0 empties the bins into the totals.

Each LLR histogram is kept as four interleaved copies, so that every copy
receives at most 0.67 events per rx cycle at the burst rate. The eight LLR
magnitudes of a symbol are registered, and copy k receives LLRs k and k + 4 in
the two cycles that follow. Symbols arrive at most every third rx cycle, so
every copy has one event-free cycle in every three. The four copies of a
branch add into the same 16 totals. The codeword histograms share one bin RAM
of 128 bins in clk_sys, fed from the statistics event FIFO (one entry per
codeword, up to six increments). The syndrome bins lie at RAM addresses 0 to
63, the iteration bins at 64 to 79, the outcome bins at 80 to 87 and the
profile totals at 96 to 127, so that every address is a concatenation of
the histogram's prefix and its bin. Addresses 88 to 95 are never
incremented.

Statistics use 12 EBR: eight LLR bin copies, the codeword bin RAM, the two
LLR flush FIFOs and the statistics event FIFO. The profile totals add 32
bins to the codeword bin RAM, whose 128 bins of 18 bits still fit one EBR,
so the count is that of release 1.2. The read data of an EBR leaves
the block 4.26 ns after the clock (grade 8), which left no time in one cycle
for the increment and the write back, so every bin RAM's read data is
registered once more before stage U (section 9.3).

9.2 Statistics registers
------------------------

The statistics registers sit in the statistics and capture register block of
the host register map, at the offsets below. The index h is the histogram
index of section 9.1.

==================  ==================  ======  ========  ==========================================
Offset              Register            Access  Reset     Fields
==================  ==================  ======  ========  ==========================================
0x000 + 0x10 × h    HIST_OFFSET(h)      RW      0         [15:0] offset
0x004 + 0x10 × h    HIST_SHIFT(h)       RW      see 9.1   [3:0] shift
0x008 + 0x10 × h    HIST_BINS(h)        RO      see 9.1   [7:0] number of bins
0x080               STATS_CONTROL       RW      0x1       [0] ENABLE, [1] DRAIN (write 1 to start)
0x084               STATS_STATUS        RO/W1C  0         [0] DRAIN_BUSY (RO)
                                                          [13:8] TOTAL_SATURATED(h) (W1C)
                                                          [21:16] BIN_OVERFLOW(h) (W1C)
                                                          [25:24] RX_RESET_LOSS(A, B) (W1C)
0x088               STATS_CODE_SELECT   RW      0         [3:0] CODE, the code identifier whose
                                                          events the iteration and syndrome-weight
                                                          histograms count
==================  ==================  ======  ========  ==========================================

HIST_OFFSET(5) and HIST_SHIFT(5) read as 0 and ignore writes, because the
profile totals have no window, and HIST_BINS(5) reads 32.

DRAIN reads as 0. A write of STATS_CONTROL sets ENABLE from bit 0 in the same
write, so the host writes 0x3 to drain while counting. A drain takes every bin
of every copy once. DRAIN_BUSY is set from the write of DRAIN until the last
take of the sweep has been added to its total. Every event that reached a bin
before the write of DRAIN is then in the totals, and later events may or may
not be. An event still in the statistics event FIFO at the write has not
reached a bin. A DRAIN written while DRAIN_BUSY is set starts one more drain
when the current one ends, and DRAIN_BUSY stays set until then.

TOTAL_SATURATED(h) is set by an RMW of histogram h that saturates (section
9.5), and BIN_OVERFLOW(h) by an increment that finds a bin of histogram h at
its limit. RX_RESET_LOSS(b) is set when the reset of branch b's receive domain
is released, except for the first release after configuration, because
events of the branch may have been lost in the reset (section 9.7). A clk_sys
reset therefore sets both flags once the clock monitors release the receive
domains. A hardware set and a host clear in the same cycle leave a flag set.
irq_saturated is high while any TOTAL_SATURATED or BIN_OVERFLOW bit is set.

9.3 Bin update pipeline
-----------------------

Every bin copy is one EBR of 18-bit bins with a read port and a write port,
and a four-stage pipeline. Two operations use it. An increment adds one to a
bin. A take reads a bin, writes zero and sends the value read to the flush
FIFO. The stages are given cycle by cycle in the table below.

=====  =====  =========================================  =========================================
Cycle  Stage  Increment                                  Take
=====  =====  =========================================  =========================================
0      W      bin from the window of section 9.1         bin chosen by the flusher
1      R      bin RAM read address = bin                 bin RAM read address = bin
2      R2     RAM output registered                      RAM output registered
3      U      write operand + 1, request a flush when    write 0, push (copy, bin, operand) when
              the result reaches 2^17                    the operand is not zero, clear the request
=====  =====  =========================================  =========================================

A read of the address that the U stage writes in the same cycle returns stale
data, and a write in the cycle after the read also comes too late for it. To
avoid using either, two bypass registers hold the bin and the value of the
U-stage writes of the previous cycle and of the cycle before, from increments
and takes alike. The U stage takes its operand from the more recent bypass
register that holds the same bin, and from the RAM otherwise. No other bypass
is needed, because a write three or more cycles old has reached the RAM
before the read.

The pipeline never stalls an increment. A take is issued only when all of the
following hold:

* the copy has no event in that cycle,
* no other take of the same copy is in stage R, R2 or U,
* no other take of the same branch issues in that cycle,
* the branch's flush FIFO has a free entry after counting every take of the
  branch in flight, as seen through the synchronized read pointer.

Bins with a pending request are taken before drain takes, lowest bin first,
with the copies of a branch served in turn. An increment that finds a bin at
2^18 - 1 leaves it there and sets BIN_OVERFLOW(h). The bound of section 9.6
keeps this from happening.

The implementation fixes the following points that the rules above leave
open.

* The push of a take is registered and reaches the FIFO one cycle after stage
  U. At most three takes (stages R, R2 and U) and one push are then in flight
  in a branch, so the FIFO credit reserves four entries. A take issues only
  while the FIFO, as seen through the synchronized read pointer, holds fewer
  than 508 entries.
* A request is set by every increment whose result is 2^17 or more, not only
  by the one that reaches 2^17, and is cleared by the take of its bin.
* The request flags are registered, and a take reads them in the cycle after
  their last change, so a take never chooses a bin whose request its own
  copy's previous take has just cleared.
* Each copy registers its own take-in-flight flag, and a ready flag (a
  request and no take in flight), from the next values of its stages, so
  the choice among the copies starts from four registers. The copy that
  issues takes its bin from its own registered requests, or from the sweep
  index when it has none, because a request take and a sweep take never
  issue in the same cycle. No path from one copy's pipeline then reaches
  another copy's read address. In run 17 that path set clk_rx_b on grade 7
  (107.9 MHz on seed 1, 8 LUT levels and 6.7 ns of routing).
* Drain takes run bin by bin over the copies (bin 0 of copies 0 to 3, then
  bin 1), so consecutive takes fall on different copies.

The codeword bin RAM is one EBR of 128 bins with the same pipeline, except
that its request set is registered once more after stage U. A flag is then
set two cycles after the U stage of the increment that reaches 2^17, and a
take of the bin in the cycle after that increment still clears it, because
the take's clear overrides the registered set. The register keeps the route
from the bin RAM's data path to the 88 request flags, which feed the take
selection, out of one clk_sys cycle (grade 7 of run 12).
Increments have priority over takes, and a take issues at least six cycles
after the previous one, which is the time its request flag takes to clear and
pass the two registered steps that find the lowest requested bin. After a
clk_sys reset the 128 bins are cleared by one write each, and events wait in
the statistics event FIFO until the clear is done. A statistics event gives
its increments one per cycle, in the order outcome, iterations (when decoded
is 1), the syndrome weight of copy A and copy B (when their valid bits are
set), and, for a codeword with data, its profile's kind 0 and the kind of
its outcome. Takes issue only in cycles without an increment, and an
event's six increments take six of the 1,152 or more clk_sys cycles of a
codeword period, so the take wait of section 9.6 is unchanged.

The model of section 10.9 checks this pipeline with its four stages, both
bypass registers, the registered requests and the registered FIFO credit.

9.4 Flush path
--------------

Each receive domain has a flush FIFO of 512 entries of 24 bits (copy 2, bin 4,
amount 18) in one dual-clock EBR with Gray pointers. The codeword bin RAM uses
a 16-entry flush queue in clk_sys. The statistics flush in clk_sys takes
entries from FIFO A, FIFO B and the codeword queue in turn and keeps one RMW
outstanding. The entry's amount is added to the total of its histogram and
bin, at the address of section 10.1. The four copies of a branch share that
branch's totals.

The flush takes an entry only while hram_ready is high. It presents the RMW
with rmw_valid until rmw_ready, and takes the next entry only after
rmw_done, so an rmw_ready that stays high while an RMW is outstanding starts
nothing. The rmw_saturated of that rmw_done sets TOTAL_SATURATED of the
entry's histogram. Each side of a flush FIFO decodes the other side's Gray
pointer into a register, so the crossing takes three cycles of the receiving
clock.

The read side of each flush FIFO and of the statistics event FIFO passes
the EBR's output into a head register in the fabric before any logic. The
EBR output appears 4.9 to 5.1 ns after the clock at grade 7, and in runs 13
and 17 it reached the RMW address and addend registers through two LUTs and
a route across the die. The EBR stage is refilled in the cycle after it
moves to the head, and the head in the cycle after a pop, so an entry
reaches the head one cycle later than through a single register.
The engine chooses its source one cycle before it pops, and each source's
pop is a register loaded with that choice, so neither the engine's state
nor its round robin reaches the FIFOs or the codeword queue in the cycle of
the pop.

A drain runs as follows. It starts one clk_sys cycle after DRAIN_BUSY
rises. The codeword sweep takes the launch from one register, and each
branch from a register of its own that is loaded only while the branch's
clock monitor reports it alive, so a dead branch does not start. DRAIN_BUSY
cannot clear in the cycle between. Each branch keeps its REQUEST, WAIT,
SETTLE and FLUSH states in one flag each, cleared by the clk_sys reset
alone. In run 17 one launch register fed both branches, and synthesis
folded the launch, the settle count and the flush comparison into the reset
input of the state registers, through cells on both sides of the die
(grade 7, seed 2, 99.3 MHz). The codeword bins are swept in clk_sys. For
each started branch the sys side toggles a drain request, which reaches the
receive domain through two flip-flops. The
receive side starts a sweep when the request differs from its acknowledge,
and five cycles after the sweep's last take, when that take's entry is in the
FIFO, it returns the request value seen at the start of the sweep as its
acknowledge. A request that arrives during a sweep is served by another
sweep. The sys side then waits four cycles more, because the write pointer
crosses on its own synchronizer, reads the FIFO's write pointer, and ends the
branch's part of the drain when every entry up to that pointer has had its
RMW done. The drain ends when both branches and the codeword bins are done.
A branch whose clock monitor reports it dead, before or during its part, is
not waited for, so a stopped receive clock never holds DRAIN_BUSY. Its bins
are swept after the receive reset that follows the clock's return.

9.5 Totals at their limit
-------------------------

An RMW whose sum exceeds 2^32 - 1 writes 2^32 - 1 and sets
TOTAL_SATURATED(h). A saturated total holds that value until the host writes
it or reads and clears it. An LLR total that receives every event of its
branch (200.0 million per second, 2,304 per codeword) saturates after 21.5 s,
so the host must read and clear the LLR totals at least every 20 s for exact
counts. A codeword total reaches its limit after 6.9 hours at two events per
codeword (a syndrome bin fed by both copies). A profile total receives at
most one event per codeword, so at 256-QAM, 86,806 codewords per second, it
saturates after 13.7 hours, at 64-QAM after 18.3 hours, at 16-QAM after
27.5 hours and at QPSK after 55.0 hours.

9.6 Saturation and flush service
--------------------------------

The margin is set by the LLR copies with every event in one bin, treated as a
continuous burst of two events in every three rx cycles. This overstates the
real load, in which idle bytes separate frames. The bound is counted in rx
cycles, so it holds at any front-end clock, and the times below are at
100 MHz (a clock 100 ppm off moves them by 0.01 %). The HyperRAM figures come
from section 10.4.

=====================================  =================  ============================================
Quantity                               Value              Derivation
=====================================  =================  ============================================
Headroom after the flush request       131,071 events     2^18 - 1 - 2^17
Time to saturate, one bin, burst rate  1.966 ms           131,071 × 1.5 rx cycles
Take wait, worst                       1.96 µs            64 bins of the branch × 3 cycles + 4
RMW service, request to done           6.67 µs            section 10.4, 667 cycles
Flush FIFO entry served within         20.0 µs            three sources in turn × 6.67 µs
Flush FIFO occupancy, worst            133 entries        64 requests + 64 drain takes + 1, and one
                                                          refill of one bin per copy (4)
Flush service of the full FIFO         2.66 ms            133 × 20.0 µs
Take issue limit of the FIFO credit    507 entries        512 - 4 in flight - 1
=====================================  =================  ============================================

The take wait counts one cycle for the registered request flag, one free
cycle in three for each of the 64 bins of the branch, and stages R, R2 and U
of the last take. A bin is emptied by its take, so its own limit depends only
on the take wait, which is 1,000 times shorter than the 1.966 ms needed to
saturate. Finding R5 of Design review findings (section 1) rests on this.

The flush service of a full FIFO is now longer than the time in which a bin
can refill to half scale. With 129 entries it takes 2.58 ms, which exceeds
the 1.966 ms by 0.61 ms, so the earlier rule that a bin never has two
threshold entries in the FIFO at once does not hold. A bin taken early in
the queue can reach half scale again and be taken while the last 31 entries
(those later than 1.966 ms / 20.0 µs = 98.3 entries) still wait. A second
refill needs 262,144 events in one copy, or 3.93 ms at the burst rate, and a
copy sends its events to one bin at a time. In the 2.66 ms that 133 entries
take, every copy can therefore add at most one threshold entry, which gives
the bound of 133 entries. This is a quarter of the FIFO's depth and far below
the credit limit of 507, so a take never waits for a FIFO credit and the take
wait above holds.

The bound assumes one sweep of the branch at a time. A drain and a sweep
after a receive reset can follow each other before the first sweep's entries
are served, and every further sweep adds up to 64 entries. The FIFO reaches
the credit limit only when seven sweeps are queued at once. Takes then wait
for credit, and a bin at half scale can saturate, because 507 entries take
10.1 ms to serve. The statistics unit case stats_queued_sweeps stalls the
RMW port and queues ten sweeps of branch A with two events in every bin
before each. It sees 512 flushes of two events and 64 of four: the credit
stops the takes at 507 entries with four in flight and one held by the
flush, so eight sweeps fit, the ninth waits, and the bins keep every event
until the port returns. The saturation of a waiting bin is not run.

A total lags its bin by up to 2.66 ms of flush service. The codeword
histograms receive at most two events per codeword in one bin, which gives
0.75 s to saturate against a take wait of 120 × 20.0 µs = 2.40 ms, with
every bin in use requesting at once. The figures of the profile totals at
full load (256-QAM, every first decode passing) are listed below.

=========================================  ==============  =====================================
Quantity                                   Value           Derivation
=========================================  ==============  =====================================
Bins                                       32              8 profiles × 4 kinds
Block RAM                                  none added      bins 96 to 127 of the codeword bin RAM
Events per bin, most                       86,806 /s       one per codeword, kinds 0 and 1
Flush request interval of one bin          1.51 s          2^17 / 86,806
RMWs for the profile totals                1.32 /s         two bins at 0.66 /s
Time from request to saturation of a bin   1.51 s          131,071 / 86,806, against 2.40 ms
Time for a 32-bit total to saturate        13.7 hours      2^32 / 86,806
=========================================  ==============  =====================================

9.7 Resets
----------

A reset of one domain alone has the effects listed below. The flush FIFO
pointers are kept out of one-sided resets, and pushes are gated while the
source domain is in reset.

==============  ==================================================================
Reset           Effect on the statistics
==============  ==================================================================
clk_rx_a or     The branch's pipelines and flush requests clear, and its bins keep
clk_rx_b        their contents. Increments in flight, at most 16 LLRs, are lost. A
                take in flight is abandoned before its write, so its bin keeps the
                count, and a push registered before the reset still reaches the
                FIFO. The window last acknowledged is kept. RX_RESET_LOSS of the
                branch is set at the release. After the release a sweep takes
                every bin of the branch once, which restores a request for any bin
                at half scale or above, and also serves a drain request that was
                outstanding.
clk_dec         Codeword events of the reset interval are lost, and event_lost
                clears. The codeword bins in clk_sys are unaffected.
clk_sys         The codeword bins clear (section 9.3), and the flush, the drain
                and the registers return to their reset values. An event taken
                from the statistics event FIFO and not yet counted is lost, and so
                is the entry of an RMW in progress, while the entries in the
                FIFOs are kept. The controller clears every total (section 10.8).
                The windows are sent again with their reset values. The clock
                monitors restart, so both receive domains are then reset as well,
                with the effects above. The LLR bins keep their counts, and the
                sweeps after the release flush them into the cleared totals once
                hram_ready is high.
==============  ==================================================================

9.8 Quality report
------------------

Each branch reports the quality of its link for the board controller's
adaptation loop. A window of 2^n accepted frames (n from QUALITY_CONTROL,
0 to 12, reset value 6) is kept in the branch's receive domain by
quality_window, from the noise weight W and the modulation M in the header
of every frame whose descriptor rx_branch pushes, whatever its payload
CRC. After the window's last frame the window is divided, by shifting the
sum right one bit per receive cycle for n cycles and the mix counts for the
first n - 7 of them, which needs no barrel shifter. The report is then
loaded with the values below, n + 2 receive cycles after the last frame,
and the next window starts empty. The report crosses to
clk_sys with the branch's training status (section 11.6), so it is read at
most 120 ns after it changed while the clock runs.

==============  =====  ==========================================================
Field           Bits   Value
==============  =====  ==========================================================
windows         16     windows closed since configuration, wrapping
mean W          16     sum of W over the window, shifted right by n (truncated)
minimum W       16     least W of the window
mix, M = 0..3   4 × 8  frames of modulation M in the window, shifted right by
                       n - 7 when n is above 7
==============  =====  ==========================================================

The mix is exact up to n = 7 (128 frames), and above that it counts in
units of 2^(n - 7) frames, truncated, so four fields of 8 bits hold it at
every n. A window of 2^12 frames lasts 47.2 ms at 256-QAM and 189 ms at
QPSK. The sum needs 28 bits (4,096 × 65,535).

No register of the window has a reset. A reset of the receive domain stops
its frames but leaves the window running, so frames before and after the
reset share a window and the report never depends on where the reset fell.
A reset of clk_sys returns n to 6 and keeps the reports. n reaches the
receive domain by a snapshot crossing, and a change of n restarts the
window, so the frames of the open window are dropped and the next report
covers 2^n frames from the change. A frame in the receive cycle in which
the new n arrives, or in the n + 1 cycles in which a window is divided, is
not counted. Frames are at least 874 receive cycles apart and n + 1 is at
most 13, so the second case cannot arise, and the first makes the frames
around a write of QUALITY_CONTROL order free.

10. HyperRAM controller and capture
===================================

The controller drives one 64 Mbit HyperRAM with 8-bit DDR at CK = 50 MHz from
clk_sys. It serves three requesters: the capture writer, the statistics flush
and the host, which reaches HyperRAM through the registers of section 10.6.

10.1 Memory map
---------------

The part holds the capture records and the totals at the byte addresses
below.

=====================  ================  ===================================================
Byte address           Size              Contents
=====================  ================  ===================================================
0x000000 to 0x5FFFFF   6 MiB             2,048 capture records, record n at n × 0xC00
0x600000 to 0x6005FF   1,536 bytes       totals, histogram h at 0x600000 + 0x100 × h
0x600600 to 0x7FFFFF   2,095,616 bytes   not used by the image, free for host access
=====================  ================  ===================================================

Within a histogram the total of bin b is the 32-bit word at
0x600000 + 0x100 × h + 4 × b. Words are little-endian. The totals of the
six histograms therefore occupy 64, 64, 64, 32, 256 and 128 bytes, and the
rest of each 256-byte window is not written. The profile totals of
modulation M and code C lie at 0x600500 + 0x20 × M + 0x10 × C, four words
in the order of the kinds of section 9.1, as listed below. The host reads
them with one block read of 32 words (section 10.6).

==========  ===========  ===========  =================  ===============  ===========
Modulation  Code         Data         First-decode       Retry            Losses
                                      successes          successes
==========  ===========  ===========  =================  ===============  ===========
256-QAM     0, rate 5/6  0x600500     0x600504           0x600508         0x60050C
256-QAM     1, rate 3/4  0x600510     0x600514           0x600518         0x60051C
64-QAM      0, rate 5/6  0x600520     0x600524           0x600528         0x60052C
64-QAM      1, rate 3/4  0x600530     0x600534           0x600538         0x60053C
16-QAM      0, rate 5/6  0x600540     0x600544           0x600548         0x60054C
16-QAM      1, rate 3/4  0x600550     0x600554           0x600558         0x60055C
QPSK        0, rate 5/6  0x600560     0x600564           0x600568         0x60056C
QPSK        1, rate 3/4  0x600570     0x600574           0x600578         0x60057C
==========  ===========  ===========  =================  ===============  ===========

10.2 Capture record
-------------------

A record holds a 64-byte header and the 2,304 channel LLRs of each branch. Its
layout is given below.

=======  ===========  =============================================
Offset   Size         Contents
=======  ===========  =============================================
0x000    64 bytes     header
0x040    1,440 bytes  branch A LLRs
0x5E0    1,440 bytes  branch B LLRs
0xB80    128 bytes    not written
=======  ===========  =============================================

LLR k of a branch (codeword bit order) is the 5-bit two's complement value at
bits 5k to 5k + 4 of that branch's area, least significant bit first. A branch
whose copy was absent is written as zeros. The header words are listed in the
following table.

=====  =======  ===========================  ==============================================
Word   Bits     Field                        Contents
=====  =======  ===========================  ==============================================
0      31       VALID                        1 when the record is complete
0      27:24    CODE_ID                      decided code, with which every attempt ran
0      15:0     SEQUENCE                     air-frame sequence number
1      31:0     RECORD_NUMBER                CAPTURE_WRITE_INDEX when the record was written
2      1:0      SOURCES                      copies present (bit 0 A, bit 1 B)
2      2        FIRST_SOURCE                 branch of the first decode (0 A, 1 B)
2      5:4      RETRIES                      retries run (bit 4 summed, bit 5 other branch)
2      10:8     OUTCOME                      section 9.1, always 3
2      16       REFERENCE_BRANCH             reference branch of the output timeline
2      17       CODE_MISMATCH                1 when both copies were present with
                                             different code identifiers or modulations
3      7:0      FIRST_ITERATIONS             iterations of the first decode
3      15:8     SUMMED_ITERATIONS            iterations of the retry from the summed LLRs
3      23:16    OTHER_ITERATIONS             iterations of the retry from the other branch
4      9:0      SYNDROME_WEIGHT_A            ranking metric, channel hard decisions
4      31:16    LLR_MAGNITUDE_SUM_A          ranking metric
5      9:0      SYNDROME_WEIGHT_B            ranking metric, channel hard decisions
5      31:16    LLR_MAGNITUDE_SUM_B          ranking metric
6      15:0     NOISE_WEIGHT_A               from the link frame header
6      31:16    NOISE_WEIGHT_B               from the link frame header
7      23:0     LAST_SYMBOL_TIME_A           time base, 10 ns ticks
8      23:0     LAST_SYMBOL_TIME_B           time base, 10 ns ticks
9      23:0     REFERENCE_TIME               output timeline reference time
10     3:0      CODE_ID_A                    code identifier of copy A
10     7:4      CODE_ID_B                    code identifier of copy B
10     11:8     DECIDED_CODE                 equal to CODE_ID
10     12       NO_EVIDENCE                  the code was decided without evidence
                                             (section 8.3)
10     13       CONSISTENT_A                 copy A consistent with its own code
10     14       CONSISTENT_B                 copy B consistent with its own code
10     15       CLEANER                      branch of the cleaner copy (0 A, 1 B)
11     1:0      MODULATION_A                 modulation of copy A
11     3:2      MODULATION_B                 modulation of copy B
11     5:4      NEXT_MODULATION_A            announcement of the next modulation in copy A
11     7:6      NEXT_MODULATION_B            announcement of the next modulation in copy B
11     9:8      DECIDED_MODULATION           modulation of the decided profile
11     10       MODULATION_MISMATCH          1 when both copies were present with
                                             different modulations
12-15           reserved                     zero
=====  =======  ===========================  ==============================================

Words 0 and 2 to 11 are filled from the capture offer of section 8.24, where
each field's exact value is defined, and every bit not listed is zero. The
fields of a branch whose copy was absent (its syndrome weight, magnitude sum,
noise weight, last-symbol time, code identifier, modulation and
announcement) are zero. Bits 12 to 15
of word 10 are set only in a record with CODE_MISMATCH set, and a record
whose copies agree holds the common code in CODE_ID_A, CODE_ID_B (of the
present copies) and DECIDED_CODE. The loader writes VALID and
RECORD_NUMBER as zero, and the capture writer sets them in the header
transaction.

10.3 Capture and drop rule
--------------------------

A codeword whose statistics event has outcome 3 is offered for capture at its
decode cutoff (section 8.24). When CAPTURE_CONTROL.ENABLE is set and the
staging buffer is free, capture_stage takes the offer and loads the record
into the staging RAM. When ENABLE is set and the buffer is busy, the codeword
is dropped, and its statistics event carries capture_dropped, which
increments CAPTURE_DROPPED_BUSY. The capture writer writes a record handed
to it at slot CAPTURE_WRITE_INDEX mod 2,048. When the ring is full
(CAPTURE_WRITE_INDEX - CAPTURE_READ_INDEX = 2,048) it discards the record
instead and increments CAPTURE_DROPPED_FULL. Both counters saturate at
2^32 - 1.

The staging RAM holds one record of 736 words of 32 bits. Word i holds record
bytes 4i to 4i + 3, with byte 4i in bits 7 to 0. Words 0 to 15 are the
header, words 16 to 375 branch A's area and words 376 to 735 branch B's. Block
column c of a branch fills its words 15c to 15c + 14 within the area, with
bits 32w + 31 to 32w of the bank word in word 15c + w, which gives the LLR
order of section 10.2. A branch whose copy was absent is written as zeros.

The loader writes the 16 header words and then one word of each branch per
cycle, so a load takes 376 clk_dec cycles (5.64 µs) when its bank reads are
granted at once. Each cycle in which chan_rd_en holds back a capture read
that is due adds at most one cycle. The load reads the banks through the
capture port of section 11.2, so the decoder's reads are never delayed.

The buffer passes between the two domains by two toggles, neither of which
is reset. The loader toggles stage_handover in clk_dec when the whole record
is in the RAM. The writer synchronizes it through two flip-flops, writes or
discards the record, and toggles stage_release in clk_sys when the record's
header transaction has ended or the record was discarded. The loader
synchronizes stage_release through two flip-flops. stage_busy is high from
the cycle after the loader takes an offer until the synchronized
stage_release equals stage_handover again, so the loader never loads while a
handover is pending. Both toggles start at 0 after configuration.

The resets of the two domains affect the buffer as listed below.

=========  =================================================================
Reset      Effect on the staging buffer
=========  =================================================================
clk_dec    A load in progress is abandoned and stage_handover is not
           toggled, so the writer never reads the partial record. The
           buffer is free after the reset unless a handover was already
           pending, which the writer still completes and releases.
clk_sys    The writer toggles stage_release once for a handover that it has
           seen and not released, which frees the buffer. The state that
           records the handovers it has seen is kept out of the reset. A
           handover that it sees after the reset is a new record, which is
           discarded while the sweep of section 10.8 runs.
=========  =================================================================

A failed codeword offered near a reset has the outcome listed below for its
offer cycle. capture_enable falls in clk_sys one cycle after the reset
starts and reaches clk_dec through a register and two flip-flops, so it is
still high for up to six clk_dec cycles of the reset, and it rises again
within six clk_dec cycles after hram_ready.

=================================  ==========================================================
Offer                              Outcome
=================================  ==========================================================
Before a clk_sys reset, with the   Not stored. A record being written is cut, a pending
record loading or handed over      handover is released by the reset, and a load in progress
when the reset starts              is completed and released uncounted. The drop counters and
                                   indexes are cleared by the reset.
In a clk_sys reset while           Taken and released uncounted, or dropped as busy with
capture_enable is still high in    capture_dropped set if the buffer is busy. The order
clk_dec                            against the reset is free.
From the fall of capture_enable    Refused. Nothing is loaded, capture_dropped is clear, and
in clk_dec to its rise after       neither counter counts it. This covers the rest of the
hram_ready                         reset, the first cycle after it and the 0.98 ms wait.
In the first cycle of a clk_dec    Refused, and its statistics event is lost with the reset.
reset
=================================  ==========================================================

No offer can come in the first clk_dec cycle after a clk_dec reset. The
scheduler restarts empty, and a codeword is offered only at its decode
cutoff, about 118 µs after its reference time, so the first offer after the
release belongs to the first codeword that the scheduler takes after it.
Frames announced before the reset are sent with their last status and are
never offered.

10.4 Transactions and timing
----------------------------

The controller runs one transaction at a time on the HyperRAM bus. CK runs at
50 MHz, one clk_sys cycle per CK half period, so one byte moves per clk_sys
cycle. Each cycle of a transaction is one byte slot, and CK has one edge in
each slot. The part's figures that the timing rests on are assumed from a
typical 1.8 V 64 Mbit part and must be confirmed against the chosen part's
datasheet. They are listed below.

=============================================  ==============  =========
Part figure (assumed)                          Value           CK
=============================================  ==============  =========
Initial latency, fixed double, latency code 6  240 ns          12
CS# high between transactions, minimum         40 ns           2
CS# low, maximum                               4 µs            200
CS# setup to the first CK edge, minimum        3 ns
CS# hold after the last CK edge, minimum       0 ns
DQ and RWDS setup and hold at CK, minimum      1.0 ns
CK edge to read DQ and RWDS valid              1.0 to 5.5 ns
CK edge to previous read DQ invalid, minimum   0.5 ns
RESET# low, minimum                            200 ns
Power-up delay before the first access         150 µs
=============================================  ==============  =========

The controller never writes the part's configuration registers, so it relies
on the part's reset defaults for the latency code and the fixed double
latency. It also takes as assumed that a linear burst may cross a page or row
boundary without added latency, and that in a read the part holds RWDS low,
or leaves it to the pull-down, from the end of the command until the first
data byte.

A transaction is built from the slots below, counted from 0. CS# falls
halfway through slot 0, with CK held low, which gives 7.5 ns of CS# setup
before the first CK edge. It rises halfway through the last slot, 2.5 ns
after the last CK edge. The part counts its initial latency from the end of
the third command clock, so data starts in slot 31, on a rising CK edge.

=========  =====================================================================
Slots      Content
=========  =====================================================================
0          CS# low from the middle of the slot, CK low, DQ driven
1 to 6     command and address bytes CA[47:40] to CA[7:0], CK rising in slot 1
7 to 30    initial latency, 12 CK; a read releases DQ from slot 7, a write
           drives RWDS low from slot 29
31 to      data, one byte per slot in ascending byte address, the even byte on
30 + B     the rising CK edge; a write drives RWDS low (no byte masked)
31 + B,    read only: CS# stays low with CK low until the middle of slot
32 + B     32 + B, so that the last byte is still driven when it is sampled
=========  =====================================================================

The command and address word CA[47:0] is formed as follows, where the word
address W is the byte address divided by 2 (16-bit words of the part).

=========  ==================================================
Bits       Content
=========  ==================================================
47         1 read, 0 write
46         0, memory space
45         1, linear burst
44:16      W[31:3]
15:3       0
2:0        W[2:0]
=========  ==================================================

A byte at an even byte address is the first byte of a part word, on the
rising CK edge. The part itself names that byte D15 to D8 of its word, which
matters only to a tool that reads the part outside the image.

A write of B bytes therefore holds CS# low for 30 + B cycles and a read for
32 + B cycles. After a write CS# stays high for at least 5 cycles (50 ns).
After a read the controller waits for the last byte to be assembled, so CS#
stays high for 6 cycles before the write of a locked RMW and 7 cycles before
any other transaction. Four cycles would meet the part's 40 ns only at zero
margin, and the budget of section 10.11 shows that the output buffer spread
and the clock jitter then leave it 0.39 ns short, so the fifth cycle is
kept. The transactions that the controller issues are listed below. The
period is the time from the start of one transaction to the start of the
next when another request is waiting. A body burst keeps CS# low for
2.86 µs, within the 4 µs maximum.

==============================================  ==========  ========  ========  ========
Transaction                                     Data bytes  Cycles    Period    CS# low
==============================================  ==========  ========  ========  ========
Host or capture word write, header clear        4           39        0.39 µs   0.34 µs
Host word read                                  4           43        0.43 µs   0.36 µs
Locked RMW (statistics, host read-and-clear)    4 + 4       81        0.81 µs   0.36 µs
Capture body burst                              256         291       2.91 µs   2.86 µs
Capture last body burst or header               64          99        0.99 µs   0.94 µs
Host block read of 64 words                     256         295       2.95 µs   2.88 µs
Capture record (clear, 12 bursts, header)       2,948       3,438     34.38 µs
==============================================  ==========  ========  ========  ========

The read periods hold for a part whose CK-to-output delay lies between 3.0
and 12.0 ns, and a faster part shortens each read by one cycle (section
10.11). The record time exceeds the 34.24 µs of a 40 ns CS# high time by
14 cycles, one per transaction.

An RMW accepted by the controller (rmw_valid and rmw_ready high) completes,
with rmw_done, within 6.67 µs (667 cycles). The worst case is a host block
read granted in the cycle of the acceptance, then a capture body burst,
because round robin serves capture before statistics after a host grant,
and then the RMW itself. That is 2 cycles to the host's first slot, 295 for
the block read, 291 for the burst, 42 from the RMW's read to its write and
37 from the write's first slot to rmw_done. The statistics unit's flush
service (section 9.6) rests on this figure.

Reads are sampled at the falling edge of clk_sys by IDDRX1F cells, one sample
per byte. Bank 4 has no DQS-capable or clock-capable pin, so RWDS cannot clock
the capture. Instead RWDS marks the bytes in the sample stream. The first
sample with RWDS high after the latency is byte 0, every later sample is the
next byte, and RWDS must alternate, high on even bytes. The strobe is
searched in the ten samples that begin two slots before the first data slot.
A read whose strobe is not found there, or whose RWDS fails to alternate,
sets CAPTURE_STATUS.STROBE_ERROR. The fixed sample phase is justified by the
budget of section 10.11. Marking the bytes by RWDS also keeps the capture
correct when the round trip moves by whole cycles, so only the position of
the sample within the byte must be budgeted.

10.5 Arbitration and ordering
-----------------------------

The controller obeys the following rules. They define the outcome wherever
two requests meet on one address.

1. Exactly one transaction is on the bus at a time, and no transaction is
   preempted.
2. Grants go round robin over the classes with a pending request (capture,
   statistics, host), starting after the class granted last. A grant covers
   one transaction, except that a locked RMW holds the grant from its read to
   its write. A host block read is one transaction.
3. Each class has one request outstanding, so its transactions take effect in
   issue order. A request waits for at most one transaction of each other
   class.
4. A locked RMW is atomic with respect to every other access. A host read of
   a total returns the value left by the last RMW or host write granted
   before it, never a value between the RMW's read and write.
5. A host write replaces a total. RMWs granted after it add to the written
   value, and RMWs granted before it are overwritten. A host read-and-clear
   returns what a read would and leaves zero, so a flush is never lost
   between the host's read and its clear.
6. The first transaction of a record writes header word 0 with VALID = 0.
   The body bursts follow in address order, and the last transaction writes
   the full header with VALID = 1 and RECORD_NUMBER.
7. CAPTURE_WRITE_INDEX advances in the cycle that the header transaction
   ends. A host read issued after the host has seen the index pass n, or
   after it has read VALID = 1 and RECORD_NUMBER = n in record n's header,
   therefore returns record n complete.
8. A host read of a record in progress returns VALID = 0 in header word 0
   once the first transaction has ended, and the previous record's header
   before that. Its body data is undefined. A record stays unchanged from the
   end of its header transaction until the host releases it by advancing
   CAPTURE_READ_INDEX.
9. A locked RMW whose read sets STROBE_ERROR skips its write, so a total is
   never replaced by a sum formed from bad data. The statistics request still
   completes, and its amount is lost. A read-and-clear likewise leaves the
   word in place.

The host learns of a complete record from CAPTURE_WRITE_INDEX or by polling
the header of the next slot for VALID = 1 and the expected RECORD_NUMBER.
Either way it can release the record as soon as it has read it.

10.6 Capture and host access registers
--------------------------------------

The capture and host access registers follow the statistics registers in the
same block, at the offsets below from the block's base. The host reaches any
HyperRAM word through HRAM_ADDRESS and HRAM_COMMAND, one command at a time,
and up to 64 consecutive words with one block read.

================  =====================  ======  =====  ==============================================
Offset            Register               Access  Reset  Fields
================  =====================  ======  =====  ==============================================
0x090             CAPTURE_CONTROL        RW      0x1    [0] ENABLE
0x094             CAPTURE_WRITE_INDEX    RO      0      records written since reset
0x098             CAPTURE_READ_INDEX     RW      0      records released by the host
0x09C             CAPTURE_DROPPED_BUSY   RW      0      failures that found the staging buffer busy,
                                                        write clears
0x0A0             CAPTURE_DROPPED_FULL   RW      0      failures discarded with the ring full,
                                                        write clears
0x0A4             CAPTURE_STATUS         W1C     0      [0] INDEX_ERROR, [1] STROBE_ERROR
0x0B0             HRAM_ADDRESS           RW      0      [22:2] word address, [1:0] read as zero
0x0B4             HRAM_WRITE_DATA        RW      0      [31:0] data for a write
0x0B8             HRAM_READ_DATA         RO      0      [31:0] data of the last word read
0x0BC             HRAM_COMMAND           RW      0      [2:0] write 1 read, 2 write, 3 read and clear,
                                                        4 block read, [8] BUSY (RO), [9] OVERRUN (W1C)
0x0C0             HRAM_LENGTH            RW      1      [6:0] words of a block read, 1 to 64
0x100 + 4 × i     HRAM_BUFFER(i)         RO      --     word i of the last block read, i = 0 to 63
================  =====================  ======  =====  ==============================================

The rules below complete the table.

* CAPTURE_CONTROL.ENABLE reaches the dec side as capture_enable only while
  the controller is ready (section 10.8), so no failure is loaded during the
  power-up wait and the sweep.
* The block registers the register bus before it decodes a write or a
  read, so every write takes effect at the end of the cycle after its
  strobe, and read data leaves its register two cycles after the strobe.
  The QSPI target never reads within 16 cycles of a write (section 11.6),
  so a read always sees it.
* A write of CAPTURE_READ_INDEX that would pass CAPTURE_WRITE_INDEX or move
  backwards is ignored and sets INDEX_ERROR. The check uses both indexes as
  they are in the cycle after the write, and the new index or INDEX_ERROR
  takes effect one cycle later. A write index that advances in between only
  adds room.
* The drop counters count one cycle after the drop, and both saturate at
  2^32 - 1. CAPTURE_DROPPED_BUSY counts the failures that found the staging
  buffer busy and CAPTURE_DROPPED_FULL the records discarded with the ring
  full. A record handed over during the power-up wait or the sweep of
  section 10.8 was loaded before a clk_sys reset. It is released without
  being written and counted in neither counter, and capture_dropped does not
  pulse for it.
* Commands 1 and 3 put their word in HRAM_READ_DATA. Command 4 reads
  HRAM_LENGTH words from HRAM_ADDRESS into HRAM_BUFFER(0) upward in one
  transaction and leaves HRAM_READ_DATA unchanged. A write of 0 to
  HRAM_LENGTH stores 1, and a value above 64 stores 64; the clamp takes the
  whole written value.
* BUSY is set from the write of a command until it completes, and while the
  controller is not ready. A command written while BUSY is set is ignored
  and sets OVERRUN. A write with a code of 0 or 5 to 7 starts nothing.
* HRAM_BUFFER holds undefined data after a reset until the first block read.
  A read of HRAM_BUFFER(i) while a block read is in progress returns word i
  of either the previous or the current block read.

10.7 Capture throughput
-----------------------

A record takes 34.38 µs on an otherwise idle bus (section 10.4). The
staging load of section 10.3 takes 5.64 µs from the cutoff, and the handover
and release cross in at most 3 clk_sys and 3 clk_dec cycles (75 ns). The
buffer is therefore free again 40.1 µs after the cutoff, before the cutoff
four codewords later (46.08 µs), so capture keeps up with one failure in four
codewords.

When the statistics and host classes request without pause, each of the
record's 14 transactions can wait for one transaction of each. The cases
are listed below, each with the 5.64 µs load and the crossings.

==========================================  ==============  =============  ==========================
Other traffic                               Record          Cutoff to      Keeps up with
                                                            free buffer
==========================================  ==============  =============  ==========================
none                                        34.38 µs        40.1 µs        one failure in 4 (46.08)
RMWs and host word accesses (0.81 µs each)  57.06 µs        62.8 µs        one failure in 6 (69.12)
RMWs and host block reads (2.95 µs)         87.02 µs        92.7 µs        one failure in 9 (103.68)
==========================================  ==============  =============  ==========================

The record under load is 34.38 µs plus 14 waits of 1.62 µs or 3.76 µs.
Neither loaded case reaches one failure in five codewords (57.60 µs). With
block reads the buffer is free 92.7 µs after the cutoff, 0.6 µs after the
cutoff eight codewords later, because the load at clk_dec 66.67 MHz takes
0.63 µs longer than at 75 MHz, so a failure in eight codewords finds the
buffer busy and capture keeps up with one failure in nine.

Statistics flushes use under 1 % of the bus. A bin requests a flush every
2^17 events, so both LLR histograms at the full rate of 200 million events a
second each give 3,052 RMWs a second, which occupy the bus for 2.5 ms in
every second.

10.8 Resets
-----------

A reset of clk_sys alone takes CS# high within two cycles, clears both
capture indexes and the drop counters, and releases any record that the
capture writer has seen but not yet released, so the dec side sees the
staging buffer free again. Every clk_sys reset, the one at configuration
included, pulses RESET# low for the length of the reset and 32 cycles
(320 ns) more, so that even a one-cycle reset meets the part's 200 ns
minimum. The part is then reset, so the power-up delay of 150 µs (15,000
cycles) is waited again from the rise of RESET# after every clk_sys reset,
and the HyperRAM device model of the testbenches expects that wait. The
controller then clears every total and header word 0 of every record. The
totals are cleared by six 64-word bursts and the headers by 2,048 word
writes, which take 83,671 cycles (0.84 ms) in all. The controller is ready
0.98 ms after the release, and only then does it accept statistics requests
and host commands. HRAM_COMMAND.BUSY is set and capture_enable is low until
then.

A reset of clk_dec alone aborts a staging load, which is then never handed to
the capture writer. A reset of an rx domain alone does not affect the
controller.

10.9 Model checks
-----------------

The rules of sections 9.3, 9.4 and 10.5 were model-checked in Murphi before
the RTL was written, at the smallest sizes at which requests collide. The
first model contains the request and response messages between the three
requesters and the controller, with one total and one record slot. A message
that its receiver's state does not expect is an error. The model checks one
transaction on the bus, totals against the order of rules 4 and 5 (including
the saturation flag), records below the write index complete, the round-robin
wait bound and that every requester can return to idle.

The second model runs one LLR bin copy cycle by cycle as section 9.3 gives
it: the symbol phase that leaves one event-free cycle in three, stages W, R,
R2 and U, the bin RAM read before the write of the same edge, both bypass
registers with their hits decided a cycle ahead, the registered request
flags, the registered credit against a limit of the depth less 4 in flight
less 1, the registered push, and a flush FIFO with its head register and
both pointers crossing in three cycles. It checks that every event is
counted exactly once (bins and increments in flight against the amounts
pushed), that a bin at half scale has a request, that no push finds the FIFO
full, that no bin saturates and that no request waits 23 cycles or more
while the FIFO head is popped in the cycle it is loaded. The first model also
runs with deadlock detection on. In the second, every cycle changes the
state, so its progress is checked by the take-wait bound instead.

The models leave out the following, which the testbench must cover:

* the other three copies of a branch, whose takes share the issue slot and
  the FIFO, the window stage and the codeword bins,
* real sizes, since bins are 5 bits with the request at 16, the FIFO holds
  six entries (the fewest that the credit limit lets a take into) and the RMW
  is a pop of the head,
* the ratio of the rx and sys clocks, as both sides step on one clock and the
  sys side may pop in any cycle within its bound,
* transaction timing, the 12 body bursts, the drop counters and the sweep of
  section 10.8,
* every reset,
* the flush FIFO's EBR output stage in front of its head register (section
  9.4), which holds an entry that has left the RAM and so adds to the room
  that the credit counts, and the registered take-in-flight and take-ready
  flags of section 9.3, which equal the decoded flags that the model keeps.

The second model is run again with SET_STAGE set to 1, the registered
request set of the codeword bin RAM (section 9.3), under the same LLR event
pattern. The codeword bin RAM's own issue rules (increments first, a take
gap of six cycles) are not modelled.

The models are run by ``make model``, which also plants one fault per test
below in a copy of a model and fails unless each is caught.

10.10 Test plan
---------------

Each fault that the models caught gave a counterexample, and each
counterexample is a test of the RTL. The tests are listed below.

================================  ==================================================  ==============================================
Test                              Stimulus                                            Expected
================================  ==================================================  ==============================================
stats_bypass_back_to_back         two increments of one bin in consecutive cycles     bin advances by two
stats_no_second_bypass            two increments of one bin two cycles apart          bin advances by two
stats_take_behind_increment       an increment, then a take of that bin in the next   the FIFO entry includes the increment
                                  cycle
stats_increment_behind_take       a take, then an increment of that bin in the next   bin reads 1, the entry holds the old value
                                  cycle
stats_flush_credit                sys side stalled, takes repeated on one bin          no push beyond the FIFO depth, counts exact
stats_take_latency                a bin reaches half scale with the FIFO full and     take within the bound of section 9.6
                                  the head held
stats_bin_saturation              every LLR in one bin at the slowest front-end       no BIN_OVERFLOW, bins plus totals equal 2,304
                                  clock, bus loaded by capture and host               per codeword per branch
hram_rmw_atomic                   host write of a total while its RMW is granted      total equals the value given by grant order
hram_round_robin                  all three classes requesting without pause          no request waits past one transaction of each
                                                                                      other class
hram_ring_full_host_access        capture ring full, flush and host requests pending  both are granted and complete
capture_header_last               host polls the header of a record in progress       VALID = 0 until the body is written
capture_index_at_header_end       host polls the header and releases on VALID         no INDEX_ERROR, index never passes the write
                                                                                      index
stats_rx_reset_sweep              clk_rx_a reset alone in mid-traffic                 RX_RESET_LOSS(A), sweep, branch B exact
hram_sys_reset_sweep              clk_sys reset alone during a capture burst          VALID = 0 everywhere, totals zero, BUSY until
                                                                                      the sweep ends
capture_dec_reset_staging         clk_dec reset alone during a staging load           no record written from the aborted load
stats_request_set_lost            outcome bin 2 reaches half scale (the               one flush of exactly half scale
                                  bin_flush_threshold case at 8-bit bins)
================================  ==================================================  ==============================================

10.11 HyperRAM timing budget
----------------------------

The HyperRAM port is clocked by CK, the 50 MHz clock divided from clk_sys,
and every pin of the port is registered in its own I/O cell. DQ and RWDS
are launched by ODDRX1F cells on clk_sys with D0 = D1, CS# by an ODDRX1F on
clk_sys whose D1 differs from D0 in the first and the last slot, CK and CK#
by ODDRX1F cells on clk_sys90, and DQ and RWDS are sampled by IDDRX1F cells
on clk_sys. The output enables of DQ and RWDS are taken by the tristate
registers of their cells on the clk_sys edge that enters the same slot's
data into the ODDRX1F, so the pads drive and release with their data. The
budget is therefore taken at the pins against CK's edges.

CK changes 2.5 ns after DQ and RWDS for the same byte, a quarter of the
10 ns byte, and CS# changes on the falling clk_sys edge, 5 ns into its slot. The edges of clk_sys90 fall a quarter and three quarters into
every clk_sys cycle, so no clk_sys90 edge lies in the middle of a byte. The
quarter position leaves 0.7 ns of write setup slack at the part, and it puts
the read sample at a falling clk_sys edge near the middle of the read window.

The device figures come from the Trellis timing database used by
nextpnr-ecp5, which gives one corner per speed grade, so they carry no
process, voltage or temperature spread beyond the range listed. The pad
connections are nextpnr's delays of the routed run 22 (commit f91d135,
seed 1, both grades). The board and clock figures are assumed. All are
listed below.
flow/budgets.py computes every margin of this section from the routed
netlist of every run of `make full`, all four seeds of both grades, and
fails the run on a negative margin or a pin, cell setting or path that it
cannot find. The write and read margins of run 22 equal those of run 17,
the release 1.1 run.

===============================================  ==============  ==============  ==========
Figure                                           Grade 8         Grade 7         Source
===============================================  ==============  ==============  ==========
ODDRX1F clock to output                          0.74 ns         0.86 ns         database
Pad connection, ODDRX1F to output buffer         0.10 ns         0.10 ns         run 22
LVCMOS18 output buffer                           1.44 to 1.73    1.52 to 1.79    database
LVCMOS18 input buffer                            1.15 to 1.24    1.23 to 1.35    database
Pad connection, input buffer to IDDRX1F          0.05 ns         0.05 ns         run 22
IDDRX1F setup, hold                              0.31, 0.20      0.35, 0.22      database
Board flight, each way                           0.1 to 0.5 ns   0.1 to 0.5 ns   assumed
CK to DQ trace mismatch                          ±0.1 ns         ±0.1 ns         assumed
clk_sys to clk_sys90 skew at the I/O cells       ±0.2 ns         ±0.2 ns         assumed
PLL phase step error of clk_sys90                ±0.1 ns         ±0.1 ns         assumed
clk_sys falling edge position (duty cycle)       ±0.2 ns         ±0.2 ns         assumed
Clock jitter                                     0.1 ns          0.1 ns          assumed
===============================================  ==============  ==============  ==========

The write direction is budgeted at the part. DQ and CK pass the same cells
and pad connections, so only the spread of the ODDRX1F and the output
buffer, the trace mismatch and the clock terms reduce the 2.5 ns and 7.5 ns
offsets. RWDS follows DQ. The CS# edges come from the falling clk_sys edge,
so the duty-cycle term (0.2 ns) also applies to CS# setup and hold. Both
edges of the CS# high time come from falling edges, so there only the
buffer spread and the jitter apply.

========================================  ========  ========
Write path at the part (ns)               Grade 8   Grade 7
========================================  ========  ========
DQ before CK, nominal                     2.50      2.50
ODDRX1F and output buffer spread          -0.30     -0.28
Trace mismatch, skew, phase, jitter       -0.50     -0.50
Setup available                           1.70      1.72
Setup required (assumed)                  1.00      1.00
Setup slack                               0.70      0.72
DQ after CK, nominal                      7.50      7.50
Hold available                            6.70      6.72
Hold slack                                5.70      5.72
CS# setup to the first CK edge, nominal   7.50      7.50
CS# setup slack (3.0 ns required)         3.50      3.52
CS# hold after the last CK edge, nominal  2.50      2.50
CS# hold slack (0 ns required)            1.50      1.52
CS# high, nominal (5 cycles)              50.00     50.00
CS# high slack (40 ns required)           9.60      9.62
CS# high slack with 4 cycles              -0.40     -0.38
========================================  ========  ========

The read direction is budgeted at the IDDRX1F. Times are counted from the
clk_sys edge that starts the slot whose CK edge launches the byte. The byte
is valid from its CK edge plus the part's CK-to-valid delay until the next CK
edge, 10 ns later, plus the part's hold, both carried out to the pad and back
and through the input buffer and the pad connections. It is sampled at the falling clk_sys edge of
the next slot, at 15.0 ns. The clock terms (skew, phase step, duty cycle and
jitter, 0.6 ns) apply to both sides.

==============================================  ========  ========
Read path at the IDDRX1F (ns)                   Grade 8   Grade 7
==============================================  ========  ========
Latest valid: 2.5 + CK out + 0.5 + 5.5 + 0.5    13.17     13.51
+ input + setup
Earliest invalid: 12.5 + CK out + 0.1 + 0.5     16.48     16.74
+ 0.1 + input - hold
Sample                                          15.00     15.00
Setup slack after 0.6 ns of clock terms         1.23      0.89
Hold slack after 0.6 ns of clock terms          0.88      1.14
==============================================  ========  ========

CK out and input include the pad connections. The window at the part is
5.0 ns wide with the assumed CK-to-valid range, and the FPGA and board take
1.7 ns of it. A part with a CK-to-valid delay above 6.7 ns would leave no
setup slack at grade 8, or above 6.4 ns at grade 7, so this figure must be
confirmed before a part is chosen. Because RWDS marks the bytes, a round trip
longer by whole cycles needs no change. RWDS is sampled with DQ and must meet
the same window.

In a simulation without pad delays CK changes exactly 2.5 ns after clk_sys.
A device model whose CK-to-output delay is below 2.0 ns then has each byte
sampled 2.5 ns after its CK edge, and one whose delay lies between 3.0 and
12.0 ns has it sampled 12.5 ns after. Both are accepted, because RWDS marks
the bytes. A delay from 2.0 to 3.0 ns puts the change within 0.5 ns of the
sample and is not a valid model.

The bus turns around between the controller and the part. DQ is driven
from slot 0, one slot before the first command byte, RWDS in a write from
two slots before the first data byte, and in a read DQ is released from
slot 7, whose CK edge is the first after the command. The part's drive
after the command is taken to start no sooner than that edge (assumed, with
no delay of its own), because it may drive RWDS from the end of the command
(section 10.4). The enable path is the tristate register's clock-to-output
delay, its pad connection and the LVCMOS18 buffer's enable or disable delay,
and the trace mismatch, skew, phase and jitter terms of the write path
apply. flow/budgets.py computes the margins below on every run, and they
are listed for seed 1 of run 22, the release run (the netlist of commit
f91d135), and equal those of run 17 and of runs/full/io_registers.

==============================================  ========  ========
Bus turnaround (ns)                             Grade 8   Grade 7
==============================================  ========  ========
Enable, clk_sys to pad driven or released       2.56 to   2.75 to
                                                2.84      3.04
DQ driven, slack to the first command CK edge   10.44     10.44
(1.0 ns setup)
RWDS driven, slack to the first write data CK   20.44     20.44
edge (1.0 ns setup)
Earliest drive by the part, at the pins         4.98      5.18
DQ released, slack to that drive                1.64      1.64
==============================================  ========  ========

Before the enables moved into the tristate registers they reached the pads
from a fabric register through about 2.8 ns of routing and an inverter at
grade 8 (3.2 ns at grade 7). The same check on the grade-8 delay file with
the enable's pad connection set to 2.8 ns leaves -1.11 ns for the read
release, so the earlier placement depended on the part driving later than
the first CK edge after the command.

The step from clk_sys to clk_sys90 has its own budget, because nextpnr-ecp5
does not model the PLL phase and reports the path only as a cross-domain
delay. The CK level is taken from clk_sys by a fabric register on the
falling edge of clk_sys90, 7.5 ns after its launch, and the ODDRX1F on the
rising edge of clk_sys90 takes it 5 ns later, a half-period path of one clock
that nextpnr times. The routed delay of the step, from the clk_sys register
to the falling-edge register, is held to 5.0 ns, which leaves 2.5 ns for
setup and the 0.6 ns of clock terms. Its hold side is 2.5 ns plus the path
delay, because the next clk_sys launch comes 2.5 ns after the capture edge.
flow/crossings.py fails a full run above 5.0 ns, and flow/ooc/hram.sh an
out-of-context run. The margins of run 22, the release run (commit f91d135,
seed 1), are listed below.

==============================================  ============  ============
CK level step (ns)                              Grade 8       Grade 7
==============================================  ============  ============
clk_sys register to the falling-edge register   0.84 to 0.91  0.98 to 1.06
Setup margin, 7.5 less clock terms and setup    5.99          5.84
Hold margin, 2.5 plus the path less hold        2.51          2.61
and clock terms
Falling-edge register to the CK ODDRX1F cells   0.46 to 1.67  0.51 to 1.87
Setup margin of that half period                2.93          2.73
==============================================  ============  ============

The out-of-context runs had measured 0.79 ns at grade 8 and 0.88 ns at
grade 7 on seed 1, and the controller placed on its own bank-4 pads
0.91 ns (runs/ooc/hram/figures.txt, commit a26babf).

11. Unit interfaces
===================

11.1 Decoder job interface
--------------------------

The scheduler and the decoder exchange jobs in clk_dec through the ports
below. A job is accepted in a cycle with job_valid and job_ready both high.

=====================  =====  ====  ==================================================
Port                   Dir    Bits  Meaning
=====================  =====  ====  ==================================================
job_valid              in     1     job request
job_ready              out    1     a job can be accepted (section 7.5.1)
job_tag                in     8     scheduler's handle, returned with the result
job_source             in     2     0 branch A, 1 branch B, 2 summed
job_slot_a             in     5     bank slot of branch A
job_slot_b             in     5     bank slot of branch B
job_iter_limit         in     4     iteration limit, 1 to 8
job_code               in     4     code identifier
abort_valid            in     1     abort the job with abort_tag (decode cutoff)
abort_tag              in     8
chan_rd_en             out    1     channel read of one block column
chan_rd_source         out    2     source of the read
chan_rd_slot_a         out    5
chan_rd_slot_b         out    5
chan_rd_column         out    5     block column 0 to 23
chan_rd_llr            in     576   96 six-bit LLRs, timed as in section 11.2
done_valid             out    1     a job has finished
done_tag               out    8
done_success           out    1     converged
done_aborted           out    1     stopped by abort
done_iterations        out    4     iterations run
hd_valid               out    1     hard decisions of one information column
hd_tag                 out    8
hd_column              out    5     0 to 19 (rate 5/6), 0 to 17 (rate 3/4)
hd_bits                out    96    bit j is position j of the column
=====================  =====  ====  ==================================================

The hard decisions of a job follow its done_valid as 20 consecutive hd_valid
cycles, columns in ascending order, with no back-pressure. The channel LLR of
position j lies in chan_rd_llr bits 6j + 5 to 6j.

11.2 Bank and combiner read
---------------------------

The bank pair answers chan_rd_en with chan_rd_llr exactly three clk_dec cycles
later, one read per cycle with no back-pressure. The two banks are read at
their own slots in the same cycle, and the combiner forms the word as in
section 5.4.

The combiner also has a capture port, which has a lower priority than
chan_rd_en. capture_rd_grant is capture_rd_request while chan_rd_en is low,
in the same cycle, and a granted read enables both banks at
capture_rd_slot_a, capture_rd_slot_b and capture_rd_column. Three cycles
after the grant capture_rd_valid is high for one cycle, and
capture_rd_data_a and capture_rd_data_b hold the raw 480-bit words of banks
A and B. They keep them until the next capture read arrives. A capture read
changes neither the latency nor the data of a decoder read, because a bank's
output depends only on its own enable two cycles before, and the decoder
takes chan_rd_llr only three cycles after each of its reads. The ports are
listed below.

===================  ===  =====  ==================================================
Port                 Dir  Bits   Meaning
===================  ===  =====  ==================================================
capture_rd_request   in   1      read of one block column of both banks
capture_rd_slot_a    in   5      bank slot of branch A
capture_rd_slot_b    in   5      bank slot of branch B
capture_rd_column    in   5      block column 0 to 23
capture_rd_grant     out  1      the read is taken in this cycle
capture_rd_valid     out  1      data of the read granted three cycles before
capture_rd_data_a    out  480    bank A word, position j in bits 5j + 4 to 5j
capture_rd_data_b    out  480    bank B word
===================  ===  =====  ==================================================

11.3 Statistics
---------------

The statistics unit (statistics) spans the four clock domains. Each port is
listed below with its clock. The parameter BIN_WIDTH sets the width of the bin
RAMs and is 18 in the image. A unit testbench may lower it to reach half scale
sooner, and the request then lies at 2^(BIN_WIDTH - 1).

======================  ===  =============  ==========  ==============================================
Port                    Dir  Bits           Clock       Meaning
======================  ===  =============  ==========  ==============================================
clk_rx_a, rx_a_reset    in   1              clk_rx_a    branch A's clock and domain reset
llr_a_valid             in   1              clk_rx_a    eight LLRs of one symbol, at most one cycle
                                                        in three
llr_a                   in   40             clk_rx_a    LLR k in bits 5k + 4 to 5k
clk_rx_b, rx_b_reset,   in                  clk_rx_b    the same for branch B
llr_b_valid, llr_b
clk_dec, dec_reset      in   1              clk_dec
event_valid             in   1              clk_dec     push one statistics event (section 8.23)
event_data              in   36             clk_dec     stats_event_t
event_lost              out  1              clk_dec     an event found the FIFO full, sticky until
                                                        dec_reset
clk_sys, sys_reset      in   1              clk_sys
rmw_valid               out  1              clk_sys     RMW request, taken when rmw_ready is high
rmw_ready               in   1              clk_sys
rmw_address             out  21             clk_sys     word address [22:2] of the total
rmw_addend              out  32             clk_sys     amount to add
rmw_done                in   1              clk_sys     the RMW's write has completed
rmw_saturated           in   1              clk_sys     with rmw_done, the sum was clipped
reg_write, reg_read,    in   1, 1, 16, 32   clk_sys     register bus, block 0x100 to 0x18F
reg_address,
reg_write_data
reg_read_data           out  32             clk_sys     two cycles after reg_read, zero outside
                                                        the block
capture_dropped_busy    out  1              clk_sys     one pulse per event with capture_dropped set
hram_ready              in   1              clk_sys     the flush takes entries only while high
rx_a_alive, rx_b_alive  in   1              clk_sys     clock monitor status, section 9.4
irq_saturated           out  1              clk_sys     any TOTAL_SATURATED or BIN_OVERFLOW bit set
======================  ===  =============  ==========  ==============================================

An event on event_valid is accepted in every cycle outside dec_reset while
the FIFO has room, and the FIFO holds 512 events. rmw_address and rmw_addend
hold their value from rmw_valid to rmw_done. capture_dropped_busy pulses when
the event is counted in clk_sys, with ENABLE set or not, and not for an event
lost to a reset.

11.4 Capture staging
--------------------

capture_stage holds the staging RAM of section 10.3 in two EBR with the write
port in clk_dec and the read port in clk_sys. Words 0 to 375 lie in the first
block at their own address, and words 376 to 735 in the second block at
address i - 360, so that both branches' words of a column are written in the
same cycle at the same address. Its ports are listed below.

=====================  ===  =====  ==========  ==========================================
Port                   Dir  Bits   Clock       Meaning
=====================  ===  =====  ==========  ==========================================
dec_reset              in   1      clk_dec     abandons a load in progress
capture_offer_valid    in   1      clk_dec     offer from the scheduler, section 8.24
capture_offer          in   216    clk_dec     capture_offer_t
capture_enable         in   1      clk_dec     CAPTURE_CONTROL.ENABLE, synchronized
stage_busy             out  1      clk_dec     a load or a handover is in progress
capture_rd_request     out  1      clk_dec     to the combiner's capture port
capture_rd_slot_a, _b  out  5      clk_dec     the offer's bank slots
capture_rd_column      out  5      clk_dec     block column 0 to 23
capture_rd_grant       in   1      clk_dec     from the combiner's capture port
capture_rd_valid       in   1      clk_dec     from the combiner's capture port
capture_rd_data_a, _b  in   480    clk_dec     from the combiner's capture port
stage_handover         out  1      clk_dec     toggle, the record is loaded
stage_release          in   1      clk_sys     toggle, the record is written or discarded
stage_read_enable      in   1      clk_sys     read of one word
stage_read_address     in   10     clk_sys     word 0 to 735
stage_read_data        out  32     clk_sys     the word, valid the cycle after the read
=====================  ===  =====  ==========  ==========================================

An offer is taken in a cycle with capture_offer_valid and capture_enable high
and stage_busy low. stage_read_data holds the last word read until the next
read, and a read of an address from 736 to 1,023 returns zero. The RAM is
read without synchronization, because the writer reads it only between a
handover and its release, while the loader does not write.

11.5 HyperRAM controller
------------------------

The module hyperram_controller contains the pad cells (hyperram_io), the
transaction sequencer (hyperram_bus), the capture writer (capture_writer),
and the arbiter, the power-up wait, the clear sweep, the host command logic
and the registers of section 10.6. Everything runs on clk_sys except the CK
stage of section 10.11 on clk_sys90. The statistics requests are held in one
register, so a request is accepted when the class is idle and the
controller is ready. The block read buffer is distributed RAM, so that
reg_read_data leaves a plain register. The ports are listed below.

=====================  ===  =====  =========  ===============================================
Port                   Dir  Bits   Clock      Meaning
=====================  ===  =====  =========  ===============================================
clk_sys                in   1                 100 MHz
clk_sys90              in   1                 clk_sys delayed by 2.5 ns, for CK and CK#
sys_reset              in   1      clk_sys    synchronous, active high
hr_ck_p, hr_ck_n       out  1, 1   CK         HyperRAM CK and CK#, 50 MHz while CS# is low
hr_cs_n                out  1      CK         chip select
hr_rwds                io   1      CK         read strobe, write mask
hr_dq                  io   8      CK         data
hr_reset_n             out  1      clk_sys    low during a clk_sys reset and 32 cycles more
rmw_valid, rmw_ready   in,  1      clk_sys    RMW request, accepted when both are high
                       out
rmw_address            in   21     clk_sys    word address [22:2] of the total
rmw_addend             in   32     clk_sys    amount to add
rmw_done               out  1      clk_sys    pulse when the RMW's write has ended
rmw_saturated          out  1      clk_sys    with rmw_done, the sum was clipped
stage_handover         in   1      clk_dec    toggle, a record is loaded
stage_release          out  1      clk_sys    toggle, the record is written or discarded
stage_read_enable      out  1      clk_sys    staging read, data in the next cycle
stage_read_address     out  10     clk_sys    staging word
stage_read_data        in   32     clk_sys
capture_dropped_busy   in   1      clk_sys    pulse, an event's capture_dropped flag
reg_write, reg_read    in   1, 1   clk_sys    register bus strobes
reg_address            in   16     clk_sys    byte address
reg_write_data         in   32     clk_sys
reg_read_data          out  32     clk_sys    two cycles after reg_read, zero off the block
hram_ready             out  1      clk_sys    power-up wait and sweep done
hram_command_done      out  1      clk_sys    pulse, a host command has completed
capture_written        out  1      clk_sys    pulse, CAPTURE_WRITE_INDEX advanced
capture_dropped        out  1      clk_sys    pulse, a drop counter advanced
capture_enable         out  1      clk_sys    CAPTURE_CONTROL.ENABLE while ready
=====================  ===  =====  =========  ===============================================

The interfaces behave as follows.

* rmw_done follows the write of an accepted RMW, at most 6.67 µs after the
  acceptance (section 10.4), and rmw_ready rises again in the same cycle. An
  RMW whose read lost its strobe completes without a write (section 10.5,
  rule 9).
* stage_handover passes two flip-flops in clk_sys. A record is pending while
  the synchronized level differs from stage_release. The writer sets
  stage_release to the synchronized level in the cycle that the header
  transaction ends or the record is discarded, and during a clk_sys reset.
* The writer asks for staging word w three cycles before the sequencer needs
  it. stage_read_data must hold the word in the cycle after
  stage_read_enable.
* The register bus passes one register before any decode, so a write takes
  effect at the end of the cycle after its strobe. reg_read_data is one
  register, loaded at the end of the cycle after reg_read from the
  registered address and zero in every other cycle. A read comes at least
  16 cycles after a write (section 11.6), so it never needs the value of a
  write still in flight.
* capture_written pulses in the first cycle in which CAPTURE_WRITE_INDEX
  shows the new record, after CS# of the header transaction has risen.

The resources after synthesis are 1,233 LUT4, 212 CCU2C, 832 flip-flops,
32 TRELLIS_DPR16X4 for the block read buffer, 12 ODDRX1F and 9 IDDRX1F,
and 1,975 TRELLIS_COMB after placement, against the estimate of 2,100 LUT
and 4 EBR for the controller and capture together. The controller uses no
EBR, and the staging RAM is counted with capture_stage. Out of context at
commit 71c53cb, clk_sys reaches 172.1 and 166.6 MHz at grade 8 and 145.1
and 154.1 MHz at grade 7 on seeds 1 and 2, above the 133 MHz aim, and 147.5
MHz at grade 7 on its own pads (runs/ooc/timing). The release 1.1 netlist
reached 119.1 MHz at grade 7 on seed 1, limited by the CAPTURE_READ_INDEX
check (section 10.6), which is now registered. The longest grade-7 paths
are now the register read from the block's own bus address register (6.9 ns)
and the ring's outstanding count (6.5 ns).

11.6 Host interface
-------------------

The QSPI target (qspi_target) turns host transactions into accesses on the
register bus, and the device register block (host_registers) answers the
device block of the register map, ORs the read data of every block and
drives the interrupt. Both run in clk_sys. The register bus is listed below.

===============  =====  ====  ===========================================================
Signal           Dir    Bits  Meaning
===============  =====  ====  ===========================================================
reg_write        out    1     one-cycle write strobe
reg_read         out    1     one-cycle read strobe, at least 16 cycles after a write
reg_address      out    16    byte address, word aligned
reg_write_data   out    32    write data
reg_read_data    in     32    from each block, registered and zero when the address
                              is not the block's: the device block's in the cycle after
                              reg_read, the statistics and HyperRAM blocks' two cycles
                              after it
===============  =====  ====  ===========================================================

The target takes the word it sends as the OR of reg_read_data in the two
cycles after reg_read, so a block whose data are not zero in the other
cycle corrupts the word. The statistics and HyperRAM blocks sit far from
the target on the die, and each registers the strobes and the address
before its decode, so no path from the target's address register reaches
their read data registers in one cycle. The margin that the extra cycle leaves in
the read is given in section 12.5.

The target's ports are listed below. The pins are the top-level ports of
the same names, and the IO and irq_n tristate buffers are inside the target.

===============  =====  ====  ===========================================================
Port             Dir    Bits  Meaning
===============  =====  ====  ===========================================================
clk_sys          in     1
reset            in     1     sys_reset, synchronous
qspi_sclk        in     1     pin, sampled through two flip-flops, the first in its
                              I/O cell
qspi_cs_n        in     1     pin, sampled through two flip-flops, and presets the IO
                              tristate registers asynchronously
qspi_io          inout  4     pins, sampled through two flip-flops, the first in its
                              I/O cell, and driven from output and tristate registers
                              in the I/O cell
irq_n            out    1     pin, driven low while irq_active is high, else released
irq_active       in     1     from host_registers
reg_*            out          register bus, reg_read_data in
===============  =====  ====  ===========================================================

After a reset of clk_sys the target serves a transaction only once it has
sampled CS_N high, and the last sample taken in reset counts. A transaction
whose CS_N is first sampled low at the first clk_sys edge after the reset is
therefore served in full, and one whose CS_N was sampled low at the last edge
in reset or earlier is ignored until CS_N rises. The two cases are one
clk_sys cycle apart at the synchronizer output.

The register block's ports are listed below. Every status input in clk_sys
is a register output of its unit. The clk_dec and receive-domain inputs are
copied into clk_sys by request and acknowledge (snapshot_sync), and a
descriptor drop pulse crosses as a toggle (toggle_sync).

=======================  ===  ====  =========  ===========================================
Port                     Dir  Bits  Clock      Meaning
=======================  ===  ====  =========  ===========================================
clk_sys, sys_reset       in   1
reg_*                    in         clk_sys    register bus, reg_read_data out (the OR
                                               of every block)
stats_read_data          in   32    clk_sys    read data of the statistics block
hram_read_data           in   32    clk_sys    read data of the HyperRAM block
irq_active               out  1     clk_sys    IRQ_STATUS & IRQ_MASK is not zero
reset_pulse              out  4     clk_sys    RESET_REQUEST write, to clock_reset
reset_active             in   4     clk_sys    requests being held, from clock_reset
pll_lost                 in   1     clk_sys    lost-lock flag, from clock_reset
alive_a, alive_b         in   1     clk_sys    clock monitor status
time_now                 in   24    clk_sys    time base
hram_ready               in   1     clk_sys    level, from the HyperRAM controller
hram_command_done        in   1     clk_sys    pulse
capture_written          in   1     clk_sys    pulse
capture_dropped          in   1     clk_sys    pulse, staging buffer busy or ring full
stats_saturated          in   1     clk_sys    level, irq_saturated of the statistics
frame_started            in   1     clk_sys    pulse, from the output framer
empty_dropped            in   1     clk_sys    pulse
late_dropped             in   1     clk_sys    pulse
late_count               in   16    clk_sys
clk_dec                  in   1
scheduler_errors         in   8     clk_dec    error_flags of the scheduler
cutoff_miss_count        in   16    clk_dec
overruled_count_a, _b    in   16    clk_dec    OVERRULED_COUNT halves, kept by the
                                               scheduler
overruled_clear          out  1     clk_dec    pulse, a write of OVERRULED_COUNT
mod_overruled_count_a,   in   16    clk_dec    MOD_OVERRULED_COUNT halves, kept by the
_b                                             scheduler
mod_overruled_clear      out  1     clk_dec    pulse, a write of MOD_OVERRULED_COUNT
ready_queue_fill         in   4     clk_dec
output_overflow          in   1     clk_dec    from the output buffer
event_lost               in   1     clk_dec    from the statistics
timeline_offset_a, _b    in   24    clk_dec    O_A and O_B of section 8.7
timeline_valid_a, _b     in   1     clk_dec    offset-valid flags
timeline_reference       in   1     clk_dec    branch of the last reference time (0 A, 1 B)
timeline_outage          in   1     clk_dec    outage state of section 8.13
clk_rx_a                 in   1
training_status_a        in   32    clk_rx_a   from rx_branch A
desc_dropped_count_a     in   16    clk_rx_a
desc_dropped_a           in   1     clk_rx_a   pulse
link_locked_a            in   1     clk_rx_a
frame_accepted_a         in   1     clk_rx_a   pulse, rx_branch A pushes a descriptor
frame_weight_a           in   16    clk_rx_a   W of that frame
frame_modulation_a       in   2     clk_rx_a   modulation M of that frame
clk_rx_b, ..._b          in         clk_rx_b   the same for branch B
=======================  ===  ====  =========  ===========================================

A snapshot crossing copies a word from its source clock into a held
register when a request toggle arrives, and toggles an acknowledge, which
loads the copy in its destination clock and starts the next request at
once. No register
of the crossing has a reset, so the request and acknowledge stay paired
across a reset of either side, and a stopped source leaves the last copy in
place. The held word is stable for the two synchronizer cycles before it is
loaded, so its routed delay is bounded by one period of the destination
clock. QUALITY_CONTROL.N reaches each receive domain by the same crossing in
the other direction (section 9.8).

clock_reset gains the ports below. A request holds that domain's reset
request for 100 clk_sys cycles, and the hold counters are cleared by the
board reset and a loss of PLL lock only. A receive domain's request is held
after the 100 cycles until its clock monitor next sees an edge of the
divided clock, so it reaches a domain whose clock is stopped when the clock
returns. Without this, a clock that stopped in the cycle of the request and
returned after 0.99 to 1.01 µs, just before the monitor declared it dead,
missed the request (host unit case rx_request_while_stopped). The flag
pll_lost is set when the synchronized lock falls and is cleared by the board
reset alone, because the loss of lock also resets clk_sys.

=================  ===  ====  =======  ================================================
Port               Dir  Bits  Clock    Meaning
=================  ===  ====  =======  ================================================
host_reset_pulse   in   4     clk_sys  bit 0 clk_rx_a, 1 clk_rx_b, 2 clk_dec, 3 clk_sys
host_reset_active  out  4     clk_sys  the requests being held
pll_lost           out  1     clk_sys  lock lost since the board reset
=================  ===  ====  =======  ================================================

12. Clocks, time base and resets
================================

12.1 Clocks
-----------

The image has four clock domains. They are listed below with their sources,
together with clk_sys90, which is the quarter-period phase of clk_sys.

==========  ============================================  =========  ==========================================
Clock       Source                                        Frequency  Contents
==========  ============================================  =========  ==========================================
clk_rx_a    branch A forwarded clock, primary clock pin   100 MHz    link receiver, demapper, bank write,
                                                                     ranking, branch A LLR histogram
clk_rx_b    branch B forwarded clock, primary clock pin   100 MHz    the same for branch B
clk_dec     PLL from the 25 MHz reference (section 13.6)  66.67 MHz  bank read, combiner, scheduler, decoder,
                                                                     output buffer write
clk_sys     PLL from the 25 MHz reference                 100 MHz    time base, output link, clock monitors,
                                                                     reset sequencer, HyperRAM, QSPI,
                                                                     statistics flush, capture
clk_sys90   PLL, clk_sys at 90 degrees                    100 MHz    output link forwarded clock, HyperRAM
                                                                     clock phase
==========  ============================================  =========  ==========================================

The frequency of clk_dec is derived in section 7.6.4.

One EHXPLLL (clock_reset.pll) makes clk_sys, clk_sys90 and clk_dec from
ref_clk. The feedback is taken from CLKOP, so with CLKI_DIV = 1, CLKFB_DIV = 4
and CLKOP_DIV = 6 the VCO runs at 25 MHz × 4 × 6 = 600 MHz, and CLKOP, CLKOS
and CLKOS2 divide it by 6, 6 and 9, so clk_dec is 600 MHz / 9 = 66.67 MHz
(15.0 ns). Its reset, standby, phase-step and
clock-enable inputs are tied to constants, so the PLL runs from
configuration and only its LOCK output reaches the logic. Section 13.6
gives the full parameter set, the output phases and the loop filter
attributes, and the netlist check of tools/pinplan.py compares the
synthesized instance with it. The three clocks drive global clock
networks, and the receive clocks enter the primary clock network straight
from their PCLK pins (section 13.5). No clock is gated or switched in the
fabric.

12.2 Time base
--------------

A free-running 24-bit counter in clk_sys counts 10 ns ticks and wraps every
167.8 ms. It is never reset after configuration. It is carried Gray-coded
through two flip-flops into each other domain. clk_dec converts it back to
binary in every cycle (gray_time_sync). The receive domains keep it in Gray
code and the framer converts only the stamp, over three registers (section
3.6.5). All time arithmetic is modulo 2^24.

12.3 Resets
-----------

The board reset (reset_n low) and a loss of PLL lock reset every domain. Every
domain reset is asserted and released synchronously to its own clock, from a
request passed through two flip-flops in that domain.

The clk_sys reset flip-flop has two copies with the same input, one for the
HyperRAM controller and one for the statistics unit, so the three assert and
release in the same cycle and the release order of the domain is that of a
single reset. The copies are instantiated as TRELLIS_FF cells in synthesis,
because Yosys merges inferred flip-flops with the same inputs. They shorten
the reset routes into the controller's bus logic and the statistics drain,
which limited clk_sys at grade 7 in runs 9 to 11. A clock monitor in
clk_sys declares a forwarded clock dead after 100 clk_sys periods (1 µs)
without an edge and then holds that receive domain in reset until the clock
has shown 256 clean edges. A domain whose clock has stopped is frozen, and the
other domains ignore its outputs through the status of its clock monitor.

The pointers of every dual-clock FIFO and the time base are kept out of
one-sided resets, and a bank slot counter only returns to its last
descriptor's slot (section 5.2). Writes into a crossing are gated while
the writing domain is in reset, and no port accepts a transfer while the
logic behind it is in reset.

12.3.1 Reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain reset leaves a reset_sync instance in its own domain. The
request passes two flip-flops (sync_bits) and then a hold counter of four
cycles, so the reset rises three clock edges after its request and falls
seven edges after the request ends, and a request of any length gives a
reset of at least five cycles. Every request is formed in clk_sys, and
the board inputs enter clk_sys through board_synchronizer, a two flip-flop
synchronizer of reset_n and the PLL's LOCK output. The global request is
reset_n low or LOCK low, and each RESET_REQUEST bit adds a request of
100 clk_sys cycles (1 µs) for its domain alone. A request must last until
an edge of its destination clock has sampled it. A board reset or lock loss
taken on one clk_sys edge gives a global request of 10 ns, which falls
between two clk_dec edges when it starts on an edge that both clocks share
(every 30 ns), so the clk_dec request holds the global request for three
more clk_sys cycles (40 ns in all). The receive requests come from sys_reset,
which is at least five clk_sys cycles long. The synchronizers are listed in
the following table.

=========  ============================  ==========================================  ======================
Domain     Reset (instance)              Request                                     Request register
=========  ============================  ==========================================  ======================
clk_sys    sys_reset                     global request or RESET_REQUEST bit 3       none, sys_reset_sync
           (clocks.sys_reset_sync)                                                   takes it directly
clk_dec    dec_reset                     global request held for three more clk_sys  clocks.dec_request,
           (clocks.dec_reset_sync)       cycles, or RESET_REQUEST bit 2              clk_sys
clk_rx_a   branch_a.rx_reset             sys_reset, clock monitor A not alive, or    clocks.rx_a_request,
           (rx_reset_synchronizer        RESET_REQUEST bit 0                         clk_sys, set at
           in branch_a)                                                              configuration
clk_rx_b   branch_b.rx_reset             sys_reset, clock monitor B not alive, or    clocks.rx_b_request,
           (rx_reset_synchronizer        RESET_REQUEST bit 1                         clk_sys, set at
           in branch_b)                                                              configuration
=========  ============================  ==========================================  ======================

The statistics unit takes each receive reset one receive clock later, from
a register beside its histogram (stats_a_reset, stats_b_reset), so that its
copy stays apart from the ranking's. The HyperRAM's RESET# pin is driven
from clk_sys and is low during every clk_sys reset and 32 cycles after it
(section 10.8). clk_sys90 has no reset of its own. It clocks only the
output link's forwarded clock cell, which sends constants, and the HyperRAM
CK stage, which is loaded from clk_sys logic. The hold counters of the
RESET_REQUEST bits are cleared by the global request alone, so a clk_sys
request runs to its end while the register file is in the reset it asked
for.

12.3.2 Release order
~~~~~~~~~~~~~~~~~~~~

After configuration, or after reset_n rises with the PLL locked, the
domains leave reset in the order below. Times are counted from the rise of
reset_n at the pin, or from the rise of LOCK when the PLL locks later, and
the PLL's own lock time is not included.

====  ============================================  ===========================
Step  Event                                         Time
====  ============================================  ===========================
1     global request ends in clk_sys                2 clk_sys cycles, 20 ns
2     clk_sys leaves reset; clock monitors,         9 clk_sys cycles, 90 ns
      QSPI target and register file run
3     clk_dec leaves reset                          3 clk_sys cycles and 7
                                                    clk_dec edges, 110 to 123 ns
4     HyperRAM RESET# rises                         32 cycles after step 2
5     each clock monitor declares its clock alive   257 edges of the clock
      after 256 clean edges of the divided clock    divided by 16, 20.6 µs at
                                                    100 MHz after step 2
6     that receive domain leaves reset and starts   1 clk_sys cycle and 7
      training (section 3.6.2)                      receive edges after step 5
7     HRAM_READY rises (section 10.8)               0.98 ms after step 2
====  ============================================  ===========================

The two receive domains leave reset independently, each when its own clock
has been seen, and a domain whose clock never runs stays in reset. A reset
of one domain alone (section 12.4) follows the same steps from its own
request, and a clk_sys reset also repeats steps 4 to 7, because the clock
monitors restart with it.

12.4 Reset of one domain alone
------------------------------

The table below states what a reset of each domain alone does. Each is
tested in mid-traffic, and the accesses placed in the first cycle after the
reset ends are listed in section 17.4.

=========  =================================================================
Domain     Effect of its reset alone
=========  =================================================================
clk_rx_a   Branch A's receiver restarts as given in section 3.6.4, and the
           bank contents and the descriptor FIFO pointers are kept, and the
           slot counter returns to the last descriptor's slot. The scheduler sees branch A as absent, drops its
           offset-valid flag, and decodes from branch B. Branch A is used
           again from its first complete codeword after training, frame
           sync and acceptance. The statistics lose the events of the
           interval (section 9.7).
clk_rx_b   The same for branch B.
clk_dec    The scheduler, the decoder and the output buffer's write side
           restart empty, and the timeline is re-anchored on the next
           codeword delivered. Codewords in flight are lost, and frames
           already announced to the output side are sent with the status
           last written, with a zero payload when no attempt had finished
           (section 8.20). The descriptors that the scheduler had taken for
           codewords not yet announced are lost, and those still in the
           descriptor FIFOs are decoded after the reset from the first
           present one newer than the last frame announced. Statistics
           events of codewords whose result was not final are lost, and a
           capture load in progress is abandoned (section 10.8). The receive
           domains and the output link continue.
clk_sys    The output framer, the clock monitors, the statistics flush, and
           the HyperRAM and QSPI logic restart. The time base is not reset.
           A frame whose launch time has passed during the reset is dropped
           as late, so the output link resumes with the next frame that can
           leave on time (section 8.20). The HyperRAM totals and capture
           indexes are cleared (sections 9.7 and 10.8), and the codeword
           events binned before the reset are lost with the bins. Failed
           codewords offered until the HyperRAM is ready again are
           refused (section 10.3). The clock
           monitors restart, so both receive domains are held in reset until
           their clocks pass the release count of section 12.3 again.
=========  =================================================================

12.5 QSPI interface timing budget
---------------------------------

The QSPI target oversamples SCLK, CS_N and IO in clk_sys, so the interface
has no clock of its own and nextpnr does not time its pads. Every QSPI pin
except CS_N is registered in its own I/O cell: the input register of the
SCLK and IO cells is the first stage of their synchronizers, and each IO pin
is launched by the output register and enabled by the tristate register of
its cell. No fabric route therefore lies between a QSPI pad and its
register, and the pad connections are fixed by the cell (0.05 ns into the
input register, 0.10 ns from the output register and 0.05 ns from the
tristate register in the routed image). flow/budgets.py computes this budget
on the routed image of every run of `make full`, checks that each of these
registers sits in its I/O cell with the settings listed in section 12.5.2,
and fails the run on a negative margin, a missing pad, cell or setting, or a
path that it cannot find. Device figures come from the Trellis database
(LVCMOS33, one corner per speed grade), the pad connections from the delay
file of the routed run, and the board controller's figures and the board
traces are assumed, because no controller has been chosen. The database
gives one output delay per I/O standard whatever DRIVE and SLEWRATE, so the
slower edge of SLEWRATE=SLOW is covered by an assumed allowance.

A falling edge of SCLK is taken by the first clk_sys edge at least one
setup time after it reaches the input register, passes the second
synchronizer stage, and the output register launches the next nibble on
the edge after. The path from a falling edge at the controller's pins to
valid IO there is listed below for seed 1 of run 22, the release run (the
netlist of commit f91d135).

==============================================  =========  =========  ==========
Step                                            Grade 8    Grade 7    Source
==============================================  =========  =========  ==========
SCLK trace, controller to image                 1.000 ns   1.000 ns   assumed
Input buffer and pad connection                 1.020 ns   1.105 ns   database, routed
Input register setup                            0.317 ns   0.378 ns   database
Wait for the sampling edge, one clk_sys period  10.000 ns  10.000 ns  clk_sys
clk_sys jitter                                  0.200 ns   0.200 ns   assumed
Second stage and output register, two periods   20.000 ns  20.000 ns  clk_sys
Output register, pad connection, output buffer  3.311 ns   3.642 ns   database, routed
Slow-slew allowance, 8 mA into 15 pF            2.000 ns   2.000 ns   assumed
IO trace, image to controller                   1.000 ns   1.000 ns   assumed
IO valid after SCLK falls                       38.848 ns  39.325 ns
Controller input setup                          5.000 ns   5.000 ns   assumed
SCLK low time needed                            43.848 ns  44.325 ns
==============================================  =========  =========  ==========

SCLK must therefore stay low for 44.4 ns, which allows 10.38 MHz when the
shorter SCLK phase is 46 % of the period (assumed). The highest SCLK is set
at 10 MHz, so that a controller whose duty cycle lies between 46 % and 54 %
still gives 46 ns in each phase. The high time needs the same 46 ns, because
the target's data phase follows the same path from either edge. The
shortest path, with the sampling edge falling one hold time before the edge
arrives, no slow-slew allowance and the minimum buffer delays, leaves the
previous nibble on IO for 25.45 ns after the next falling edge (25.63 ns at
grade 7), against the 25 ns of section 6.4 of figurehead-ldpc interface and
an assumed controller hold time of 2 ns.

Data driven by the controller is taken from the IO samples of the clk_sys
edge that first sees SCLK high. SCLK and IO reach their input registers
through the same buffer and pad connection, so with an assumed board skew
of 0.5 ns between SCLK and IO, IO must be valid 1.32 ns before SCLK rises
(1.46 ns at grade 7) and held 11.32 ns after it (11.46 ns), which the 6 ns
left by a host that drives IO within 40 ns of the falling edge and the
12 ns hold of the interface limits cover. Each SCLK level lasts more than
four clk_sys periods, so it is sampled at least four times.

CS_N is sampled in the fabric, because its pad also drives the presets of
the IO registers (below) and an input register in the I/O cell must be the
pad's only load. In run 22 (seed 1) its pad connection into the
synchronizer is 4.06 to 4.70 ns at grade 8 and 4.39 to 5.41 ns at grade 7,
so CS_N must fall 15.9 ns (16.6 ns) before the first rising SCLK edge and
rise 7.5 ns (7.3 ns) after the last, both well within the interface's
46 ns.

The bus turns around twice in a read. At the start the controller releases
IO after the falling edge that follows rising edge 6, and the target drives
it only after the falling edge that follows rising edge 8, which leaves two
SCLK periods and the target's shortest response between them, 185 ns at
10 MHz after a controller that takes 40 ns to let go.

Word 0 is read on the register bus when rising edge 6 is seen, and its
first nibble is launched when the falling edge after rising edge 10 is
seen. Both edges pass the same synchronizer, so the target has four SCLK
periods and one high time, less one clk_sys period of sampling, between
them. The later words have eight SCLK periods from the read to their first
nibble. The read path needs four clk_sys cycles (the strobe, the blocks' bus
register, their read data register and the target's word register). The
margins are listed below at the highest SCLK.

=================  ==================  =========  =========
Read               Time available      Read path  Margin
=================  ==================  =========  =========
Word 0             436 ns, 43 cycles   4 cycles   39 cycles
Words 1 and later  790 ns, 79 cycles   4 cycles   75 cycles
=================  ==================  =========  =========

The available times are 4 × 100 + 46 - 10 ns and 8 × 100 - 10 ns.

At the end, IO must be released within 13 ns of CS_N rising at the
controller's pins. A release through the synchronizer cannot meet that:
CS_N rising is first sampled up to one clk_sys period and a setup time
after it arrives, and the tristate register would take the release on the
edge after, so even with CS_N sampled in its own I/O cell IO would let go up to 26.9 ns
after CS_N rises at grade 8 (1.0 + 0.97 + 0.05 + 0.32 + 10.0 + 0.2 + 10.0 +
0.76 + 0.05 + 2.54 + 1.0 ns). The CS_N pad
therefore presets the four IO tristate registers asynchronously. The I/O
cell has one set and reset input for its output and tristate registers, so
the output registers are preset with them. The input registers have that
input switched off separately and are not preset. The release path is
listed below with the figures of seed 1 of run 22 (commit f91d135).

==============================================  =========  =========  ==========
Step                                            Grade 8    Grade 7    Source
==============================================  =========  =========  ==========
CS_N trace, controller to image                 1.000 ns   1.000 ns   assumed
Input buffer, PAD to PADDI                      0.970 ns   1.055 ns   database
Route, CS_N pad to the IO cells' preset input   0.912 ns   0.775 ns   routed
Preset to output of the tristate register       2.000 ns   2.000 ns   assumed
Pad connection and output buffer disable        2.592 ns   2.833 ns   database, routed
IO trace, image to controller                   1.000 ns   1.000 ns   assumed
IO released after CS_N rises                    8.474 ns   8.663 ns
==============================================  =========  =========  ==========

The database gives no preset-to-output delay for any register, so 2.0 ns,
about two and a half times the tristate register's clock-to-output delay,
is assumed. While CS_N is seen high by the synchronizer the target holds
both registers' data inputs at their preset values (IO released, all ones),
and it keeps them there for the two clk_sys cycles that CS_N takes to pass
the synchronizer after it falls, so a preset that ends close to a clk_sys
edge cannot start driving IO. A clk_sys reset releases IO through the
tristate registers one clk_sys cycle after the reset begins.

The resulting limits for the controller are given in section 6.4 of
figurehead-ldpc interface.

12.5.1 Margins of the routed image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/budgets.py writes the figures above into runs/full/RUN/budgets.md for
the committed seed of both grades and the margin of every check on every
seed. The margins of seed 1 of run 22, the release run (commit f91d135),
against the limits of section 6.4 of figurehead-ldpc interface are listed
below.

===============================================  ========  ========  ========
Check (ns)                                       Limit     Grade 8   Grade 7
===============================================  ========  ========  ========
Target IO valid after SCLK falls                 41.0      2.152     1.675
Target IO held after the next SCLK falling edge  25.0      0.450     0.633
Host IO held after SCLK rises                    12.0      0.676     0.538
Host IO valid before SCLK rises                  6.0       4.676     4.538
Target IO released after CS_N rises              13.0      4.526     4.337
CS_N fall to the first SCLK rising edge          46.0      30.141    29.357
Last SCLK rising edge to CS_N rise               46.0      38.513    38.696
===============================================  ========  ========  ========

In run 16, the release 1.0 run, before the registers moved into the I/O cells, the
QSPI target was placed far from bank 1 and its pad routes took 4.1 to
11.5 ns, which limited SCLK to about 8.6 MHz and released IO 16.9 to 17.8 ns
after CS_N rose. The pad connections are now the same wherever the placer
puts the target's logic. The routes from the input registers into the
second synchronizer stage (3.5 to 4.0 ns for SCLK at grade 8) and from the
logic into the output and tristate registers are clk_sys paths that
nextpnr times.

12.5.2 I/O cell settings
~~~~~~~~~~~~~~~~~~~~~~~~

flow/budgets.py reads the settings below from the routed netlist of every
run, because a register that the packer leaves in the fabric, or a cell
whose set and reset input is wired otherwise, would leave the budget
without failing timing.

==============  ===========================================================
Pins            Settings checked
==============  ===========================================================
qspi_sclk       input register used (FF.INREGMODE = FF), clocked by clk_sys,
                driving one flip-flop (checked by flow/crossings.py)
qspi_io         input, output and tristate registers used, clocked by
                clk_sys, the pad's data and tristate taken from them
                (DATAMUX_OREG, TRIMUX_TSREG), the set and reset input of
                the output side wired to the CS_N pad, asynchronous, the
                tristate register setting to released
hr_dq, hr_rwds  tristate register used, clocked by clk_sys, setting to
                released, the pad's tristate taken from it
==============  ===========================================================

.. include:: pinplan.rst

13.8 Placement regions
----------------------

Each branch's receive logic and the output framer are kept in placement
regions, which flow/floorplan.py gives nextpnr-ecp5 before placement
(--pre-place), and one flip-flop is fixed to a site. The regions are listed
in the following table in tile coordinates of the device, x from 0 at the
left edge to 126 at the right, y from 0 at the top to 95 at the bottom.
Branch A's link pins sit at x = 0 and branch B's at x = 126, both on rows 38
to 44, the output link's at x = 0 on rows 71 to 77, and the QSPI pins at
y = 0 on columns 71 to 80 (the Trellis I/O database).

========  ========================  ==================================  ===================
Region    Tiles                     Cells by name                       Clocks kept
========  ========================  ==================================  ===================
branch_a  x 1 to 46, y 24 to 58     branch_a (link receiver, demapper,  clk_rx_a, clk_dec
                                    soft-bit bank, ranking, descriptor
                                    FIFO), statistics.branches[0]
                                    .histogram
branch_b  x 80 to 125, y 24 to 58   branch_b, statistics.branches[1]    clk_rx_b, clk_dec
                                    .histogram
output    x 1 to 30, y 62 to 93     framer (the output framer)          clk_sys
========  ========================  ==================================  ===================

Cells are chosen by name prefix and then by clock: a flip-flop on a clock
outside the region's list is left out, and so is every cell named after it.
The bank's read address and read enable (branch_a.bank.read_address,
branch_a.bank.read_enable and the same in branch_b) are left out by name.
Yosys names a flip-flop after the net at the lowest level of the hierarchy
that it reaches, so the statistics unit's clk_sys drain and window requests
carry the histograms' names. A region over the histograms by name alone
pulled that clk_sys logic into both branch regions (clk_sys 68 to 73 MHz at
grade 7 in a probe); a region over the histograms' bin RAM copies alone left
the rest of each histogram outside, and run 6 missed clk_rx_b on one seed on
a path between the two (runs/full/run6). The pads, their I/O logic and delay
cells and the clock buffers are placed by the constraint file and are not
constrained.

Each branch region holds the block RAM row at y = 46 (20 sites in
branch_a, 19 in branch_b, of which each branch uses 18) and the multiplier
rows at y = 34 and y = 58. The output framer's announce FIFO and payload
buffer are not constrained, because their write sides belong to the
scheduler and the decoder: with both in the output region, run 6 drew the
scheduler's launch check towards it and lengthened clk_dec's longest path
to 9 to 10 ns of routing. A region only binds the cells listed; other logic
may be placed inside it.

The static placer applies regions during legalisation and refinement but
not in its global solution, and its refinement swaps a region's cell with
an unconstrained neighbour without checking the region of the cell it
displaces (placer1's try_swap_position in the tool's source), so a few
cells can end just outside a boundary. flow/check_floorplan.py therefore
reads the placed netlist after every full-size run, with the same selection
as the placer's script, lists the cells within six tiles of a region as
strays, and fails the run's floorplan column if any selected cell lies
farther out.

The bank's read address is combinational clk_dec logic with no flip-flop of
its own. Its inputs come from the combiner, which is not constrained, and
its outputs drive the address ports of the bank's 14 block RAMs inside the
region, so the placer pulls it towards the decoder. In runs 7, 11 and 12 the
refinement pushed one of its LUTs 9 to 15 tiles out of its branch region on
two or three of each run's eight placements, which failed their floorplan
column (runs/full/run7, run11, run12). These cells and the read enable,
which also comes from the combiner, are therefore not constrained, and the
placer puts them on the route between the combiner and the block RAMs. The block RAMs and the
clk_dec read data registers stay in the region. A flip-flop on the read
address would also hold the LUTs in place but adds a cycle to the channel
read of section 7.5.2, so it was not used.

The HyperRAM controller's copy of the clk_sys reset (section 12.3,
clocks.sys_reset_sync.copies[1].copy_register) is fixed at site
X72/Y84/SLICEA.FF0, beside the controller's bus logic. It drives 252 loads
inside the controller, but the static placer left it beside the original
reset flip-flop, about 40 tiles from the median of its loads, and the route
from there into the bus logic was the longest clk_sys path of grade 7; with
the copy at that site grade 7 seeds 1 and 3 kept clk_sys at 108.3 and 110.8
MHz (runs/full/run13_probes). flow/check_floorplan.py checks that the copy
was placed at its site. In run 22, the release run (commit f91d135), the
route from the copy into the controller's bus logic is still the longest
clk_sys path of grade 7, seed 1 (2.69 ns of logic and 6.60 ns of routing,
107.6 MHz).

Regions for that copy with the controller, and for the QSPI target beside
bank 1, were tried together before release 1.1 and dropped: all six probe
runs stalled in the static placer's strict legalisation for more than 15
minutes and were stopped. The legaliser searches around a cell's position in
the global solution, which ignores regions, so a cell placed far from its
region may never be put back into it. The reset copy is therefore fixed to
its site rather than held in a region.

The QSPI target is not constrained either. Its pins are registered in their
own I/O cells (section 12.5), but the next values of the output and tristate
registers come from the target's logic in the same cycle. In run 17 the
target's logic lay 79 tiles from its pins (median y = 79), among the loads of
the register bus, and its routes into the I/O cells (4.5 to 5.0 ns of
routing after four LUT levels) set clk_sys on grade 7 seeds 3 and 4. A
region over x = 56 to 95 and y = 1 to 20 held the target beside its pins in
two probe runs (grade 7, seeds 2 and 4, netlist of commit dbda4cf), but the
statistics unit's clk_sys logic followed the register bus to rows 14 to 21
while the HyperRAM controller stayed at rows 78 to 92, and clk_sys fell to
90.4 and 88.6 MHz on the read decode and the flush engine's source choice.
The target therefore stays among its bus loads. Both values that its I/O
cell registers can take next, on a falling edge of SCLK and without one, are
registered a cycle ahead, so their inputs are formed from five registers
over two LUT levels: the two values, SCLK's second sampling stage and the
stage after it, and the reset. The sampling stage is placed by the SCLK pad,
so the falling-edge detection no longer crosses the die and back in one
cycle, as it did in four probe runs of commit 10346da (grade 7, 85.7 to
99.7 MHz). In run 19 (commit d54f2b0) no path into the QSPI I/O cells is
the longest clk_sys path of any seed, and grade 7 keeps clk_sys at 107.7 to
117.9 MHz (runs/full/run19_timing). In run 22 grade 7 keeps clk_sys at
104.8 to 114.3 MHz, and neither grade's seed-1 path ends in a QSPI I/O cell.
The other seeds' paths of run 22 were not kept.

The margin of six tiles is the largest distance seen. With the read address
left free, the branch regions had no cell more than two tiles out and the
output region none more than six, over the placements of runs 7 and 11 read
again with this selection and the runs of runs/full/repeat. Six is set by
the output region, whose selection did not change. The check fails on run
5's placement, which was made without regions, with cells up to 94 tiles
out (runs/full/repeat).

The placer is run on one thread (--threads 1), so one netlist and seed give
one placement. On several threads the static placer fills a shared table in
its first density step from parallel threads, and run 7's grade-7 seed 3
departed from run 11's placement of the same netlist at that step; one
thread gave the same placement as eight on the release netlist
(runs/full/repeat).

Runs 8 to 10 kept only cells on the receive clock in the branch regions,
left the bank's read side and the host decode cells named after the output
framer's dropped-frame pulses out by name, and tried copies and a register
stage of the register bus. Their clk_sys results were worse than run 7's on
grade 7 and on grade 8 (runs/full/run8 to run10), so the release keeps the
regions and RTL of run 7, with run 8's statistics bin RAM request bit
(run 12).

Run 5, without regions, placed branch A's framer at x = 86 to 98 and both
rankings' parity registers at x = 3 to 13, so the receive clocks' longest
paths crossed most of the die with 7.3 to 9.2 ns of routing
(runs/full/run5). With the two branch regions alone, the output framer
spread over x = 17 to 79 and y = 15 to 81, and its longest clk_sys path had
8.2 ns of routing (runs/full/run6, probes).

13.8.1 Placement of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed figures of the interface budgets in sections 8.25, 10.11 and
12.5 are those of run 22, the release 1.2 run. Run 30, the release run of
commit 7c7740d, was read by the same flow/budgets.py on every seed of both
grades with no problem and a least margin of 0.450 ns, as in runs 22 and
28. Its CS_N synchronizer routes span 4.15 to 5.07 ns, and the CS_N fall
needed before the first SCLK rise is 16.31 ns at grade 7, in
runs/full/run30/budgets.md, which the text was not rewritten for.

The placement of the release run on grade 8, seed 1 (run 30, commit
7c7740d, runs/full/run30) is shown in the figure below.
flow/placement_png.py draws it from nextpnr-ecp5's placed netlist: each
tile takes the colour of the unit that owns most of its cells, by
top-level instance name as the legend gives, and the three regions of the
table above are outlined and named.

.. figure:: ../runs/full/run30/placement.png
   :alt: Placement of the release run, grade 8, seed 1, coloured by unit

   Placement of the release run on grade 8, seed 1, with the placement
   regions outlined.

The decoder fills the upper half and the centre of the die around the
combiner. Each branch region holds its branch and its statistics
histogram, with decoder cells placed between them, because a region binds
only the cells that it lists. The output region holds the framer and the
payload buffer, and the scheduler lies along the bottom edge to the right
of it. The HyperRAM controller is placed at the right edge in the lower
half, towards the bank-4 balls, and the host registers lie above the
scheduler, just right of the output region. Other logic (olive) is mostly
the I/O cells at the die's edges. The picture was drawn by the run itself,
whose figures on this grade and seed are 91.8 (clk_dec), 108.4 (clk_sys),
131.1 (clk_rx_a) and 132.3 MHz (clk_rx_b).

14. Clock crossings
===================

Every signal that crosses between clock domains goes through one of the
instances below, and the step from clk_sys to its own quarter-period phase
clk_sys90 is listed with them because nextpnr-ecp5 does not time it. Each row gives the structure, the bound on its routed delay,
and the behaviour when either side alone is reset. The output path rows
repeat section 8.19, which derives their margins.

===================  ====================================  ==============================  ===================================================
Crossing             Structure                             Routed delay bound              One-sided reset
===================  ====================================  ==============================  ===================================================
rx to dec,           dual-clock DP16KD x36 per branch      read at least three clk_dec     rx reset gates writes, dec reset stops reads, and
soft-bit bank                                              periods after the write, once   the contents are kept
                                                           its descriptor has crossed
                                                           (14.1)
rx to dec,           async_fifo, Gray pointers, depth 8,   pointer bits within one rx      rx reset gates pushes, dec reset stops pops, and
descriptors          LUT RAM                               period (10 ns) both ways, data  the pointers are kept
                                                           within one clk_dec period
                                                           (14.1)
sys to rx and dec,   gray_time_sync, Gray counter through  within one tick (10 ns), so a   never reset
time base            two flip-flops                        sample is off by at most one
                                                           tick
sys to rx and dec,   reset_sync, two flip-flops            one destination period          the request itself
reset requests
rx to sys, clock     activity_divider (no reset) through   one clk_sys period              none, by construction
activity             two flip-flops
sys to dec, branch   sync_bits, two flip-flops             one clk_dec period              level, sampled again after either reset
status
dec to sys,          async_fifo, Gray pointers, 16 deep    pointer bits within one         dec reset gates pushes, sys reset stops pops, and
announcements                                              clk_sys period (10 ns), data    the pointers are kept
                                                           within one (14.1)
dec to sys,          dual-clock EBR, quasi-static          read at least 1 µs after the    written entries are kept, and the next codeword at
payload                                                    last write, asserted in         the same index overwrites them
                                                           simulation (8.19)
dec to sys, status   distributed RAM read by clk_sys,      as for the payload              as for the payload
                     quasi-static
rx to sys, LLR       stats_dual_clock_fifo per branch,     pointer bits within one         rx reset gates pushes after its first cycle, sys
flush                dual-clock EBR of 512 x 24, Gray      destination period (10 ns),     reset stops pops, and the pointers are kept
                     pointers through two flip-flops       entry read three after its      (section 9.7)
                                                           write (14.1)
sys to rx,           request and acknowledge toggles,      toggles and the window word     an rx reset keeps the window last acknowledged, and
histogram window     each through two flip-flops, window   within one destination period;  a sys reset sends the reset values again
                     and ENABLE held                       the word is held from the
                                                           request to the acknowledge
                                                           (asserted in simulation)
sys to rx, drain     request and acknowledge toggles,      one destination period          an rx reset keeps the acknowledge and its sweep
request              each through two flip-flops                                           serves the request, and a sys reset keeps the
                                                                                           request toggle
rx to sys,           stats_flag_sync, one toggle through   one clk_sys period              not reset, and a flag that arrives during a sys
statistics flags     two flip-flops, moved at most every                                   reset is cleared with the register
                     eight source cycles
dec to sys,          stats_dual_clock_fifo, Gray           pointer bits within one         dec reset gates pushes, sys reset stops pops, and
statistics events    pointers, one EBR                     clk_sys period (10 ns) both     the pointers are kept
                                                           ways, entry read three after
                                                           its write (14.1)
dec to sys, capture  dual-clock EBR holding one record,    read at least three clk_sys     dec reset abandons a load before its handover, and
staging              handed over by two toggles, each      periods after the last write,   sys reset frees the buffer (section 10.3)
                     through two flip-flops                once the handover has crossed
                                                           (14.1)
dec and rx to sys,   snapshot_sync, request and            data word within one clk_sys    none, the copy is refreshed after either reset, and
status snapshots     acknowledge toggles through two       period (10 ns), held from the   a stopped rx clock leaves the last copy
and quality reports  flip-flops, data word held            request to the acknowledge
rx to sys,           toggle_sync, one toggle through two   one clk_sys period              an rx reset loses a pulse in flight
descriptor drops     flip-flops
sys to dec,          toggle_sync, one toggle through two   one clk_dec period              a pulse in flight at a dec reset meets counts that
OVERRULED_COUNT and  flip-flops each                                                       the reset clears, and a sys reset leaves the toggle
MOD_OVERRULED_COUNT                                                                        as it is, so it makes no pulse
clears
sys to rx, quality   snapshot_sync per branch, as the      data word within one rx period  none, the window in the rx domain has no reset and
window size          status snapshots in the other         (10 ns), held from the request  a sys reset sends N = 6 again (section 9.8)
                     direction                             to the acknowledge
sys to dec, capture  sync_bits, two flip-flops             one clk_dec period              level, sampled again after either reset
enable
board to sys, QSPI   two flip-flops on SCLK, CS_N and IO,  not timed, asynchronous pins    sys reset makes the target wait for CS_N high
pins                 the first in the I/O cell except for  (section 12.5)
                     CS_N, which presets the IO registers
sys to sys90,        fabric register on the falling edge   routed delay at most 5.0 ns     none, the CK level is reset with the sequencer in
HyperRAM CK level    of clk_sys90, then the CK and CK#     (section 10.11)                 clk_sys, and the register has no reset of its own
                     ODDRX1F cells on its rising edge
===================  ====================================  ==============================  ===================================================

14.1 Memory data paths
----------------------

The data of a dual-clock memory passes no synchronizer. It is written on
the write clock and read later, once a Gray pointer or a handover toggle
has crossed through two flip-flops, so its bound is the least time from the
write edge of an entry to the first read-side edge that uses it. In the
derivations below the first synchronizer stage samples the new pointer or
toggle no earlier than the first destination edge after the write edge
(D1). This drops the pointer's clock-to-output and routed delay, which only
add to the separation. Edges are taken at the cells, and the receive clocks
at their 10 ns period.

The separation of each structure is derived below.

=========================  ===============================  ==========  =========================================
Structure                  Memories                         Separation  Derivation
=========================  ===============================  ==========  =========================================
async_fifo, LUT RAM        descriptor FIFOs, announce FIFO  1 period    the pointer moves on the write edge, and
                                                                        read_valid follows the second stage
                                                                        without a register, so the entry is
                                                                        valid after D1 + 1. A read-side register
                                                                        without an enable takes it on that edge
                                                                        (before_next of the output framer), a
                                                                        popping one at D1 + 2
stats_dual_clock_fifo,     LLR flush FIFOs, statistics      3 periods   the pointer is decoded into a register
EBR                        event FIFO                                   after the second stage, and fetch reads
                                                                        the block on the edge after, at D1 + 3
softbit_bank, EBR          soft-bit banks                   3 clk_dec   the descriptor is pushed nine receive
                                                            periods     cycles after the codeword's last LLRs
                                                                        (section 6.1), seven after the last column
                                                                        write, and reaches the scheduler's head
                                                                        register at D1 + 2 through its
                                                                        async_fifo. The bank is read only after
                                                                        that register holds it, at D1 + 3 at the
                                                                        earliest
capture_stage, EBR         capture staging, both blocks     3 clk_sys   the handover toggles on the edge of the
                                                            periods     last write, the writer's busy register is
                                                                        set at D1 + 2, and every staging read
                                                                        follows busy
output_buffer, EBR and     payload array, status memory     1 µs        quasi-static, section 8.19
LUT RAM
=========================  ===============================  ==========  =========================================

A LUT RAM's read output follows its write clock by the write clock to
output delay of the Trellis database (0.717 ns at grade 8, 0.823 ns at
grade 7). The path then runs through routed nets and logic to the setup of
a read-side register, and these are added from the delay file that
nextpnr-ecp5 writes from the routed netlist. An EBR crossing has no routed
segment, because the block registers both the write and the read. The
database gives no time that a written word needs before the other port can
read it, so the block's clock-to-output delay (4.263 ns at grade 8,
5.046 ns at grade 7) is taken for it (assumed).

14.2 Routed check
-----------------

flow/crossings.py checks every crossing on the routed image of every run of
`make full`, all four seeds of both grades, and the run fails if any of the
eight checks fails. A register input reached from another clock must be the
first stage of a synchronizer fed by a flip-flop or a pad, a held
request-and-acknowledge word fed by a flip-flop, the CK level register, the
preset of a QSPI IO register from the CS_N pad, or the read side of a memory
whose structure is listed in section 14.1. The input registers in the I/O
cells of SCLK and IO, which nextpnr's report does not list, are found in the
routed netlist, and each must feed exactly one flip-flop, the second stage.
The memories are found in the routed netlist, and each is matched to its
structure by the RTL file of its parent instance. A synchronizer is bounded
by its destination period, and the first stage of a Gray-coded bus (the
time base, and the pointers of async_fifo and stats_dual_clock_fifo in
either direction) by the shorter of its source and destination periods.
Such a bus moves one step every source cycle, and a sample stays within one
step only while the delays of its bits differ by less than a source period.
The script knows these buses by their synchronizer instances
(gray_synchronizer in gray_time_sync, time_synchronizer in rx_branch, and
read_pointer_synchronizer and write_pointer_synchronizer in the two FIFOs).
`make crossings-test`, in CI, feeds it crafted reports in tests/cases, of
which a time-base bit at 12.40 ns and pointer bits at 10.90 and 11.20 ns into
clk_dec must fail and bits below 10 ns must pass. A crossing over its
bound, a memory of another structure and a path that the script cannot
follow fail the run. The presets are bounded by the release budget of
section 12.5, which flow/budgets.py checks.

In run 22, the release run (the netlist of commit f91d135), each of the
eight placements has 66 synchronized crossings and 12 dual-clock memory
paths, all within their bounds. The worst figures over the eight are
listed below.
flow/crossings.py writes them per run into crossings.md (grade 8) and
crossings_grade7.md for the committed seed and into files named after the
seed for the others.

=============================================  ========  ========  ==============
Crossing (ns)                                  Grade 8   Grade 7   Bound
=============================================  ========  ========  ==============
Pad input into a fabric synchronizer           6.65      7.27      10.00
(reset_n, qspi_cs_n)
Pad into its I/O cell input register           0.05      0.05      10.00
(qspi_sclk, qspi_io)
CS_N pad to the preset of the IO registers     1.06      1.29      section 12.5
Fabric flip-flop into a synchronizer           3.51      3.99      10.00
clk_sys to the falling clk_sys90 register      0.91      1.06      5.00
Announce FIFO, write edge to read register     4.97      5.63      10.00
Descriptor FIFOs                               0.83      0.94      15.00
Status memory                                  0.83      0.94      1,000
EBR array, every dual-clock block              4.26      5.05      30.00
=============================================  ========  ========  ==============

Global clock nets are given no delay in nextpnr's model, so the skew
between two clock trees is in none of these figures.

15. Verification interfaces
===========================

15.1 Trace file
---------------

A trace is a text file written by the trace generator from a settings file in
tests/cases/. Lines starting with # are comments. The header lines come first,
then one codeword record per line, in sequence order.

::

   trace <name>
   seed <integer>
   codewords <N>
   first_seq <0..65535>
   code <code identifier, 0 or 1>
   clock A <ppm at t=0> <ppm per second>
   clock B <ppm at t=0> <ppm per second>
   clock REF <ppm at t=0> <ppm per second>
   latency A <ns>
   latency B <ns>
   event <time ns> <kind> <arguments>
   ...
   cw <seq> <t_air ns> <info hex> <A record> <B record> [code=<c>] [mod=<m>] [id_a=<c>] [id_b=<c>]

Every codeword is encoded with the code of the header's code line (0 rate
5/6, 1 rate 3/4) unless its record ends in code=<c>. The info field holds
the codeword's information bits, bit 0 as the most significant bit of the
first digit: 480 hexadecimal digits (bits 0 to 1,919) at rate 5/6, 432 digits
(bits 0 to 1,727) at rate 3/4. The code identifier of a branch's link frame
(section 3.3) is the codeword's code, unless id_a=<c> or id_b=<c> gives the
other code for a frame that is sent. Such a frame carries the codeword's
symbols under a wrong identifier. The far end's modulation of the codeword
(section 2.1) is 256-QAM unless the record carries mod=<m> (1 64-QAM,
2 16-QAM, 3 QPSK). Each of these fields is written only when it differs
from the value it replaces, and in the order shown, and a reader rejects a
record that breaks either rule, so a trace has exactly one form.

A branch record is one of the words dead (no frame is sent), herr (a frame
with a corrupted header CRC), or a frame written as <status>:<W hex4>:<symbols
hex>, where status is ok or perr (payload CRC corrupted). The status of a
frame, herr included, is followed by /MN when its header's modulation M
(bits 1:0 of byte 4) or announcement N (bits 3:2) is not 0, so ok/21 is a
16-QAM frame that announces 64-QAM. The symbols are S(M) groups of six
hexadecimal digits (288, 384, 576 or 1,152), each the three link bytes of a
symbol, and a herr frame is 3S(M) + 10 bytes long on the link. A trace
written before adaptive modulation has neither field and reads as an
all-256-QAM stream with every announcement 256-QAM.

The pin time (section 3.6.5) of codeword n on branch b is t_air(n) +
latency_b + P(M_b) - P(M) + jitter, where t_air(n) is the air time of the
codeword's last symbol, P(M) the period of the air frame's modulation and
P(M_b) that of the frame's own modulation, and the jitter is up to the
front-end's latency variation. A frame whose modulation differs from the air
frame's (a misread header, section 16.4) starts with the air frame and ends
earlier or later by the difference of the two periods.

The events are clock_stop and clock_start with argument A or B (the forwarded
clock of that branch stops or starts), reset with argument rx_a, rx_b, dec
or sys (a reset request of that domain alone, held for 1 µs), window with the
arguments h, offset and shift (the host writes HIST_OFFSET(h) and
HIST_SHIFT(h)), select with a code identifier of 0 to 15 (the host writes
STATS_CODE_SELECT), and drain with no argument (the host writes DRAIN).

15.2 Observation and expectation files
--------------------------------------

The top-level testbench writes what it sees into an observation file, and
fhmodel writes what it expects into an expectation file. Both hold one record
per line with fields separated by spaces, and lines starting with # are
comments. Times are whole nanoseconds of simulation time, on the scale of the
trace's event times. A figure written as ``*`` is not compared.

Four line kinds appear in both files.

::

   desc     <A|B> <seq> <slot> <code> <payload_ok> <stamp> <syndrome_weight> <magnitude_sum> <W> <modulation> <next_modulation>
   job      <seq> <attempt 0..2> <source> <limit> <iterations> <success> <code>
   frame    <seq> <empty> <source> <success> <iterations> <attempts> <code> <mismatch> <no_evidence> <payload hex> <modulation>
   event    <seq> <outcome> <decoded> <iterations> <syndrome A> <syndrome B> <capture_dropped> <code> <time>

The attempt of a job line is its slot: 0 the first decode, 1 the retry from
the summed LLRs and 2 the retry from the other copy, for every codeword. The code of a desc
line is the code identifier of the link frame, that of a job line the
decoder's job_code, and that of an event line the code of the
codeword's first decode. The modulation, code, mismatch, no_evidence and attempts of a
frame line are header bits 40 to 41, 42 to 43, 44, 45 and 46 to 47 (section 8.10).
The modulation and next_modulation of a desc line are the descriptor's, and a
reader takes a desc or frame line without them as modulation 0. The payload holds
the information bits of that code, 480 hexadecimal digits at rate 5/6 and
432 at rate 3/4. Syndrome weights lie in 0 to 576. An event line holds the
fields of one statistics event (stats_event_t). A syndrome weight whose valid
bit is clear is written as ``-``, and the time is that of the push. The testbench writes a frame line only for a frame whose
CRC is good, so a frame cut by a clk_sys reset gives none.

The observation also carries the lines below. The first group records the
host's actions and the timing of the scheduler, which the model uses only to
partition (section 16.2). The second group is read over QSPI at the end of
the run.

::

   reset    <time> <rx_a|rx_b|dec|sys>
   window   <time> <histogram> <offset> <shift>
   select   <time> <code>
   drain    <time>
   ready    <time>
   pop      <time> <A|B> <seq>
   announce <time> <seq> <empty>
   done     <time> <seq> <attempt>
   readout  <time>
   llrframe <A|B> <seq> <count> <first time> <last time>

   total    <histogram> <bin> <value>
   register <name> <value>
   record   <slot> <words>

Each observation line is written as listed below.

==========  ===================================================================
Line        Written
==========  ===================================================================
reset       when the request of a domain reset starts
window      when the testbench has written HIST_OFFSET(h) and then
            HIST_SHIFT(h) in one transaction, at the second write
select      at the write of STATS_CODE_SELECT, with the code written
drain       at the write of STATS_CONTROL with DRAIN set
readout     at the read of OVERRULED_COUNT that starts the readout
ready       when hram_ready rises
pop         per descriptor taken by the scheduler (desc_pop_a or desc_pop_b)
announce    per announce_push of the scheduler
done        per done_valid of the decoder, for the job line of that attempt
event       per stats_event_valid of the scheduler
llrframe    per frame whose LLRs reach the llr_a or llr_b port of the
            statistics unit, with the sequence number of the frame's header,
            the number of LLRs and the times of the first and last llr_valid
total       per bin of every histogram, the total of section 10.1 in decimal
register    per register of sections 9.2 and 10.6, for OVERRULED_COUNT,
            MOD_OVERRULED_COUNT, VERSION, QUALITY_CONTROL, QUALITY_WINDOWS and
            the QUALITY_x_W and QUALITY_x_MIX registers, named as there with
            its index in parentheses (HIST_SHIFT(4)), the value as 0x and
            eight hexadecimal digits
record      per capture slot from 0 to CAPTURE_WRITE_INDEX - 1, the 736
            words of section 10.2 as 5,888 hexadecimal digits, word 0 first
            and each word most significant digit first
==========  ===================================================================

At the end of the run the testbench reads OVERRULED_COUNT and
MOD_OVERRULED_COUNT, which a clk_dec reset clears, and then requests a
reset of clk_dec, so that no further statistics event arises, waits until STATUS shows hram_ready, writes
DRAIN, waits until DRAIN_BUSY clears, and then reads the totals, the
registers and the records. The reset and the drain of the readout are logged
like any others.

The expectation carries the following lines besides the four shared kinds,
with total and register lines in the observation's format and llrframe lines
with their times written as ``*``.

::

   maybe    <frame|event|llrA|llrB> <seq>
   exact    <first seq> <last seq>
   capture  <seq> <must|may> <words>
   loss     <histogram> <events>
   error    <text>

==========  ===================================================================
Line        Meaning
==========  ===================================================================
maybe       the observation may lack that frame, event or llrframe line, and
            a line that is present is compared
exact       the empty frames of a late return (section 8.14) in that range of
            sequence numbers are compared exactly, whatever the gap's length
capture     the record expected for a failed codeword, with VALID set and
            RECORD_NUMBER zero and its words written as in a record line.
            must when the codeword has to be stored unless its event reports
            the staging buffer busy, may when a reset or the HyperRAM's
            readiness leaves its capture open
loss        the totals of an LLR histogram may lack up to this many events
            in all, and never exceed the expectation
error       an observation that breaks a rule of section 16.2, or a partition
            that the model cannot make, which fhcompare counts as a failure
==========  ===================================================================

16. Reference model
===================

16.1 Model
----------

The reference model is a C++17 library with three command-line tools. It
computes every decision that changes a result from codeword-level state, so
its expectations never depend on decode timing. The demapper, ranking,
combiner and decoder are written directly from sections 4 to 7 in integer
arithmetic. The demapper works at the modulation of each frame's own header
and writes its LLRs in codeword order, bit j from symbol j / b, which is the
order that the regrouping of section 4.4 gives the later stages, so the
model needs no regrouping step. The scheduler takes the receive descriptors that the top-level
testbench observed, recomputes their slots and ranking figures from the trace
symbols, and derives readiness, the decided code, the first decode source,
the retries, the cycle ledger, the reference times, the empty frames and the output frames.

The tools are listed below. They are built by ``make model`` into
build/model/bin/.

===========  ==============================================================
Tool         Function
===========  ==============================================================
fhtrace      Writes a trace (section 15.1) from a settings file in
             tests/cases/.
fhmodel      Expect mode (``--trace T --observed O --out E``) recomputes the
             observed descriptors and writes the expected job, frame,
             statistics and capture lines. Standalone mode (``--trace T
             --out E``) first makes its own descriptors with ideal stamps,
             and ``--observe O`` then also writes the observation of an
             ideal image with nominal times, which the model's self-check
             reads back. ``--job-switch J`` sets JOB_SWITCH_CYCLES
             (default 18) and ``--fer F`` writes frame error counts against
             the trace's information bits.
fhcompare    Compares an observation with an expectation by the rules of
             section 16.3, prints each mismatch and a final line
             ``N passed, N failed``, and exits non-zero on any mismatch or
             unparsed line.
fhledger     Prints the ledger's grant table and runs the worst-case and
             random streams of section 8.6 through the engine accounting
             (``--job-switch J``, ``--cycles-per-period N``,
             ``--codewords C``), checking each grant against the bound of
             section 8.6. ``--trace T`` instead accounts the standalone
             model's decisions on a trace, ``--pattern P`` one periodic
             stream, and ``--search L`` the heaviest streams of section 8.5.
             ``--engine-job-switch J`` gives the engine a job switch other
             than the ledger's, and ``--release-1-2-targets`` runs the QPSK
             streams with the targets of release 1.2. It exits non-zero
             when any attempt misses its cutoff or any grant goes beyond
             the bound, and ``make model-test`` runs it on the streams and
             on the CI traces and requires the release-1.2 targets to miss.
===========  ==============================================================

The engine accounting runs codeword-level decisions on a two-job engine at
the slow corner of section 8.6, in clk_dec cycles. Each codeword's RT follows
the last by its own period, and its event waits for the first decodes that
the ledger names (section 8.5). Jobs leave the job queue
in the order in which they entered it, first decodes at readiness and
retries 6 cycles after their event. Each attempt charges J at its start and
then one phase per layer of its code's row weight. A layer waits 14 cycles
after its job's previous phase, which the partner's phase covers, and an
attempt is done 39 cycles after its last read. It checks the ledger's
decisions against the engine's time, not the decoder's cycle figures.

The rules below are easy to get wrong, and each is covered by a unit test in
model/tests/.

=========================  =====================================================
Subject                    Rule
=========================  =====================================================
Demapper terms             section 4.1 at every modulation, every 12-bit
                           sample at W of 8,063 and 65,535 against the signed
                           distance to the nearest boundary of each Gray label
                           bit, and each modulation's bit order through the
                           generator and back
Zero LLR in ranking        section 6
Zero posterior             section 7.4, where a sign change is a change of hard
                           decision
Grant of zero              section 8.5, the credit is discarded, the source
                           stays pending and m - 3 is not tried in its place
Code decision              section 8.3, each row of the rule, A as the cleaner
                           copy on a tie, the unset state after power-up, a
                           clk_dec reset and a timeout, and OVERRULED_COUNT,
                           whatever the order in which the descriptors arrive
Profile decision           section 8.3, a copy consistent alone deciding two
                           modulations, the last decided profile or A without
                           evidence, the other copy as the only retry in slot 2
Matching on start times    section 8.2, a copy misread towards a higher
                           modulation kept, one towards a longer period absent
Targets by age             section 8.5, the candidates of every profile, two
                           grants per event, release 1.2's targets at 256-QAM
                           and the debt of an announcement that proved too long
Predicted period           section 8.8, the announced period after the last
                           codeword with data and its own period after that
Reference time rounding    section 8.7, floor(x + 1/2)
Empty frame timing         section 8.8
Empty frame fields         section 8.10
Histogram bin              section 9.1, a value below the offset in bin 0
Event iterations           section 16.7, the attempts up to the kept one
Record layout              section 10.2, LLR k at bit 5k of its branch's area
clk_dec reset partition    section 16.2, the descriptors taken before the
                           reset and the restart on a first present copy newer
                           than the last announcement
Late return                section 16.2, a copy taken after its empty frame's
                           announcement is stale
=========================  =====================================================

``make model-plant`` plants one fault in a copy of the model for each of
these rules and for the window, loss and capture rules of section 16.7, and
fails unless a unit test catches every one. It runs outside CI.

16.2 Decisions taken from the observation
-----------------------------------------

The model maps each descriptor to its trace codeword by the signed 16-bit
sequence difference to the previous descriptor of the same branch. The slot of
a descriptor comes from the model's own slot counter, one slot per observed
descriptor of the branch. The expected payload_ok is the trace's frame status, except
for a frame that overlaps a clock or reset event, where the observed value is
copied and, when it is 0, the ranking figures are written as ``*`` and not
compared. The stamp is always copied.

A copy is present by the rule of section 8.2, with the observed payload_ok.
Reference times and the offset table follow section 8.7. A receive-domain
reset, a stop of a branch clock of 1 µs or longer, or a clk_sys reset (which
holds both receive domains in reset through the clock monitors) makes the
branch's offset invalid from its first copy whose last symbol reaches the pins
after the event. Because the offset table reads a branch's flag only when that
branch delivers, this gives the same reference times as an immediate
invalidation.

The code, modulation and next_modulation of each copy are those of its frame
in the trace, as the branch's front-end read them. The
decided code, the first decode, the retry sources and the grants follow
sections 8.3 to 8.5 from the copies' presence, stamps, codes and ranking
figures and from the iteration counts of the attempts, with codewords taken
in sequence order. The ranking figures are the model's own, so a wrong
observed figure fails its desc line and cannot move the decision.
The descriptors of the two branches are matched to codewords separately, so
the order in which the observation interleaves them changes no decision
(unit test scheduler_decisions_ignore_arrival_order). Observed times are
used only for the partitions below.

A domain reset is placed at the time of its reset line, except a reset of
clk_dec, which takes effect at its first reset cycle. The reset line gives
the end of the RESET_REQUEST write, when CS_N rises 48 ns after the last
rising SCLK. The first reset cycle follows that SCLK edge by six clk_sys
edges through the QSPI target, the register file and the request register,
and four clk_dec edges through reset_sync (section 12.3.1), so it lies 47 to
72 ns after the reset line. From that cycle until
the release, more than 1 µs after the line, the scheduler and the decoder
pop, announce and finish nothing. The model therefore places a clk_dec
reset 200 ns after its reset line, and every observed time then falls on
the same side of it as of the first reset cycle. Around a reset of
clk_dec or clk_sys, section 12.4 allows more than one outcome, depending on
the reset's phase against the traffic. The model then uses the observed
times below to decide which of those outcomes applies, and never takes an
expected figure from the observation. It converts a reference time into
simulation time through the pin time of the branch that gave it, as
t(RT) = pin time - 10 ns x (stamp - RT), and an empty frame's from the last
data frame at 11,520 ns per codeword. A codeword's cutoff then lies at
t(RT) + 118 µs and its launch at t(RT) + 120 µs.

A reset of clk_dec at time t divides the codewords as listed below.

==========================================  ===================================================
Codewords                                   Expectation
==========================================  ===================================================
announced before t                          the attempts with a done line before t, and every
                                            attempt when the cutoff lies before t; the frame
                                            with the status that those attempts leave (section
                                            8.15), its payload compared only when the kept
                                            attempt was done at least 2 µs before t, and zero
                                            when no attempt was done; an event only when the
                                            result was final before t
with a descriptor popped before t and not   lost, with no job, frame or event
announced before t, and any later one
before s0
from s0, the first data codeword            as at power-up, from the descriptors popped after
announced after t                           t, with both offsets invalid and an empty ledger
==========================================  ===================================================

The result of a codeword is final at the last done of the attempts up to its
first successful one, and at its cutoff when none succeeded. s0 must be the
sequence number of the first present descriptor popped after t on branch A
or on branch B that is newer than the last codeword announced before t, data
or empty, and any other value fails. A descriptor popped after t that is not
newer is discarded while that announcement is less than 73.4 ms old. One
popped 73.4 to 78.6 ms after it is an error of the model, because the lapse
of section 8.13 falls in that interval. Empty frames held in the
scheduler at t are lost, and those announced before t are sent.

A present codeword n that follows codewords absent on both branches, after
the last data codeword j, is tested for a late return (section 8.14). The
empty frame of codeword k is announced at t(RT(j)) + (k - j) x 11,520 ns +
118 µs, and the announcements stop at a clk_dec reset. When an empty frame
of n or a later codeword is announced before the first pop of n's copies,
the copies of every codeword up to the last such frame L are discarded, the
empty frames from j + 1 to L are expected with their events, and an exact
line names that range. The codewords after L that are absent on both
branches have no frame until the next present codeword, which is handled as
after an outage, and the exact line extends over them. A pop within 0.5 µs
of an announcement is an error of the model.

The last decided code is unset at every clk_dec reset, at every late
return, and when the scheduler takes a timeout after data codeword j and up
to the next data codeword n. Codeword k, from j + 1 to n, times out when at
t(RT(j)) + (k - j) x 11,520 ns + 8.32 µs neither branch has delivered a
present copy of k or a later codeword, and not both branches have delivered
a descriptor of k or later, payload_ok set or clear (section 8.13). A
timeout of n itself means that its copies came late, and the scheduler then
re-anchors on them. Delivered means popped, from the
pop lines, or 300 ns after the pin time in standalone mode. When a pop lies
within 0.5 µs of that deadline and a later codeword is decided without
evidence while the register holds a code other than A's identifier, the
model writes an error line, because the code of that codeword is not
decided.

A reset of clk_sys at time t leaves the jobs and events unchanged. A frame
whose launch lies from t - 5.06 µs to t + 1.1 µs may be cut or dropped as
late and is given as maybe. Every other frame is expected as usual.

Wherever an outcome turns on a time within 0.5 µs of a boundary above, the
item is given as maybe. The statistics and capture expectation of section
16.7 follows the same partition.

16.3 Comparison rules
---------------------

Descriptor lines are matched by branch and sequence number, job lines by
sequence number and attempt, in any order. Data frames are matched in output
order and must agree in every field and payload bit. The code identifier and
the payload length are those of the attempt whose result is sent (section
8.15), which is c* for every attempt, and the code-mismatch and no-evidence
flags are those of the model's decision. Frames must leave in
increasing sequence order (signed 16-bit difference). An expected frame or
event that is not observed fails unless a maybe line names it, and an
observed one that is not expected fails.

An observed empty frame must be blank (source 3, success 0, iterations 0,
attempts 0, zero payload) and must lie in a sequence gap between two expected
data frames or after the last one. In a gap of fewer than eight codewords the
empty frames must match the expectation exactly, because both offsets stay
valid and the prediction cannot drift. In a longer gap any subset of the gap's
sequence numbers is accepted, because their number depends on the board
oscillator, and the events of the gap's empty frames are maybe. So are the
events of the empty frames that timeouts send after the last codeword with
data, up to the last time of the observation. Inside the range of an exact
line the observed empty frames must be exactly the expected ones, because a
late return fixes them by its announcement times.

Event lines are matched by sequence number and must agree in every field but
the time. llrframe lines are matched by branch and sequence number, and their
counts must agree.

Every expected total must be observed with the same value. Under a loss line
each total of that histogram must be at most the expected value, and the
shortfalls added over its bins must be at most the line's figure. An LLR
leaves the demapper, passes the register in front of the statistics unit
(which carries the domain reset along with it), is registered with its
symbol, reaches its copy's stage W one or two cycles later and is written at
the end of stage U (section 9.3), so it is in flight for at most seven rx
cycles. Symbols arrive at most every third cycle, so a reset finds at most
three symbols, 24 LLRs, in flight. The loss figure is therefore 24 events per
reset of the branch's statistics. A take in flight would lose a whole bin, so the figure holds only
when no drain line lies within the 2 ms before the reset and the model counts
no bin copy at 2^17 or above. Otherwise the figure is 2^32 - 1 and only the
upper bound is checked.

Every expected register must be observed with the same value. In addition,
CAPTURE_WRITE_INDEX must equal the number of record lines, and
CAPTURE_DROPPED_BUSY the number of observed events with capture_dropped set
after the last clk_sys reset.

Each record line must have VALID set, RECORD_NUMBER equal to its slot modulo
2,048 and below CAPTURE_WRITE_INDEX, and a SEQUENCE that a capture line
names. All its other bits, words 10 to 15 included, must equal that capture
line. No sequence number may be stored twice, and the sequence numbers must
increase with the slot. A failed codeword offered after the last ready line
is stored, dropped as busy or dropped as full, so for these codewords
failed = stored + CAPTURE_DROPPED_BUSY + CAPTURE_DROPPED_FULL. One offered
during the power-up wait or the clear sweep of section 10.8 is refused and
counted nowhere, and its event must have capture_dropped clear (section
16.7). The rule is checked per codeword, as follows.

1. An event with capture_dropped set must have outcome 3.
2. A must capture whose event has capture_dropped clear must be stored,
   unless CAPTURE_DROPPED_FULL is not zero.
3. A must capture whose event has capture_dropped set must follow a stored
   record of a codeword 1 to 3 sequence numbers earlier, because the writer
   keeps up with one failure in four codewords on an idle bus (section
   10.7). The distance may be 4 when a drain line lies within the 200 µs
   before the event, because the drain's flushes share the bus.
4. No codeword may be both stored and reported busy.

A comparison that checks nothing fails.

16.4 Trace generator
--------------------

The generator draws random information bits, encodes them with the
codeword's code, and maps each symbol to the Gray 2^k-PAM levels
(2m - (2^k - 1)) A with A = 96 on both axes, in the bit order of section 3.4.
The SNR is the channel's Es/N0 per symbol, which the far end's constant
transmit power keeps equal at every modulation. The front-end scales every
constellation to the spacing 2A, so the noise per axis is
sigma^2 = E_k A^2 / (Es/N0), with E_k = (4^k - 1) / 3 the mean energy per
axis in units of A^2, as listed below. The noise weight W therefore keeps
its meaning, and a lower modulation sees less noise per level at the same
SNR.

==========  ==  ===  ================================
Modulation  k   E_k  sigma^2 at Es/N0 = 30 dB (LSB^2)
==========  ==  ===  ================================
256-QAM     4   85   783.4
64-QAM      3   21   193.5
16-QAM      2   5    46.1
QPSK        1   1    9.2
==========  ==  ===  ================================

Each branch has a complex gain h per codeword, and
the equalized sample is y = round(x + n / \|h\|), saturated to 12 bits. The
noise weight is written as

::

   W = round(2^16 x 2A / (q x sigma_est^2)),   clamped to 1 .. 65,535

where sigma_est^2 is the codeword's noise variance sigma^2 / \|h\|^2 times
(1 + e), with e drawn per frame from the noise-estimate error. The LLR step q
is 0.5 natural LLR units. Among the steps 0.25, 0.35, 0.5, 0.75 and 1.0, it
gave the lowest frame error rate of a single branch without fading at 22.5 and
23 dB (300 codewords per point), where the code's threshold lies, and the
weakest bits then sit near nine steps, well inside the 5-bit range.

Every codeword draws 1,920 information bits and every frame 1,152 symbols of
noise, whatever its code, modulation or fate, and a rate-3/4 codeword keeps
its first 1,728 bits. The first 288 symbols of noise come from the branch's
noise stream and the rest from a stream of their own. A code or modulation
change therefore moves no bit and no noise sample of any other codeword,
and a settings file without code or modulation keys gives the same trace as
before the rate-3/4 code and adaptive modulation were added. W reaches its
clamp of 65,535 where sigma_est^2 falls to 384 LSB^2, at about 33.1 dB at
256-QAM, 27.0 dB at 64-QAM, 20.8 dB at 16-QAM and 13.8 dB at QPSK. Above
that one LLR step stays one LSB of distance, and the LLRs are smaller than
the channel's but still saturate 15 LSB from a decision boundary.

The last symbols of two consecutive codewords lie the later codeword's
period apart (section 2.1), so t_air(n) = first_t_ns + round((P(1) + ... +
P(n)) (1 + far_ppm 10^-6)) plus any air_shift. At 256-QAM this is the
former 11,520 ns per codeword exactly.

The gain follows a first-order Gauss-Markov process per branch with
correlation exp(-1 / coherence) between codewords, under a line-of-sight term
for Rician fading. A deep fade starts with a set probability per codeword and
attenuates the branch for a set number of codewords. The settings are listed
below. Keys ending in _a or _b apply to one branch.

================================  ===============================================
Key                               Meaning
================================  ===============================================
name, seed, codewords             trace name, random seed, number of codewords
first_seq                         sequence number of the first codeword
first_t_ns                        t_air of the first codeword (default 40,000)
far_ppm                           far-end symbol clock error
air_shift                         ``<codeword> <ns>``, step of t_air from that
                                  codeword on
snr_db, snr_offset_db_a/b         mean Es/N0 and per-branch offset
fading, rician_k_db               none, rayleigh or rician, and the Rician K
coherence                         correlation time in codewords (0 independent)
deep_fade_probability,            deep fades per branch
deep_fade_db, deep_fade_length
noise_error_percent               standard deviation of e
target_iterations                 first-decode iterations per codeword, cycled;
                                  each copy's SNR is raised from snr_db in
                                  0.1 dB steps until the model decodes it in
                                  that many iterations or fewer (0 keeps
                                  snr_db)
llr_step                          q (default 0.5)
jitter_ns                         latency variation for the testbench, 0 to 20
clock_a/b, clock_ref              ppm at t = 0 and ppm per second
latency_ns_a/b                    front-end latency, at most 2 µs apart
dead_a/b                          codeword ranges with no frame
glitch_a/b                        ``<time> <duration> <spacing>``, clock
                                  glitches of a running clock, an even number
damaged_a/b                       codeword ranges whose frames may be sent
                                  across a glitch; any other frame that
                                  crosses one fails the generator
herr_a/b, perr_a/b                codewords with a header or payload CRC error
herr_probability_a/b,             the same errors drawn per frame
perr_probability_a/b
fade_a/b                          codeword ranges in a deep fade of
                                  deep_fade_db
event                             ``<time> <kind> <arguments>``, the time in ns
                                  or as cw<N>+<ns> from t_air of codeword N
code                              code of codeword 0 (0 rate 5/6, the default,
                                  or 1 rate 3/4)
code_switch                       N, the code changes every N codewords from
                                  codeword 0 (0, the default, for never)
rate56, rate34                    codeword ranges set to that code after
                                  code_switch; the two must not overlap
wrong_code_a/b                    codeword ranges whose frame on that branch
                                  names the other code
stuck56_a/b, stuck34_a/b          codeword ranges whose frame on that branch
                                  names rate 5/6 (or rate 3/4) whatever the
                                  codeword's code
fade_db_a/b                       depth of that branch's fade_a/b ranges
                                  (deep_fade_db when not given)
zero_words                        codeword ranges whose information bits are
                                  all 0
low_weight_words                  codeword ranges with one or two information
                                  ones at positions drawn from a stream of
                                  their own
modulation                        modulation of every codeword without a range
                                  or cycle entry (0 256-QAM, the default, 1
                                  64-QAM, 2 16-QAM, 3 QPSK)
qam256, qam64, qam16, qpsk        codeword ranges set to that modulation, after
                                  profile_cycle; the four must not overlap
profile_cycle                     ``M/C M/C ...``, profiles of modulation M and
                                  code C taken in turn
profile_cycle_range               ``a-b``, codeword n of the range takes entry
                                  (n - a) mod length of profile_cycle, which
                                  sets its code ahead of rate56 and rate34
adapt                             1 for the far end's adaptation below, which
                                  then sets every modulation from modulation
                                  as its start, with no range or cycle
adapt_down_db                     ``d3 d2 d1``, SNR below which the far end
                                  leaves 256-QAM, 64-QAM and 16-QAM
adapt_up_db                       ``u3 u2 u1``, SNR above which it returns to
                                  256-QAM, 64-QAM and 16-QAM; each u must lie
                                  above its d, and both lists must fall
adapt_delay                       codewords from the decision to the first
                                  codeword sent with it (default 2, at least 1)
misread_a/b                       ``n:M, ...``, that branch's front-end reads
                                  codeword n as modulation M (n may be a range
                                  a-b); M must differ from the air frame's
stuck_mod_a/b                     ``a-b:M, ...``, the same over a run, where
                                  codewords of modulation M are read right
wrong_announce_a/b                ``n:M, ...``, that branch's frame of codeword
                                  n announces M for the next codeword, which
                                  must differ from the far end's announcement
misread_valid_a/b                 ranges of misread codewords whose frame on
                                  that branch carries the codeword modulated
                                  at the modulation read
sign_errors_a/b                   ``n:K, ...``, that branch's frame of codeword
                                  n has both axes of K symbols negated (K from
                                  1 to the frame's symbols), the symbols drawn
                                  from a stream of their own
================================  ===============================================

The far end's adaptation follows the rule below. T is its last decision,
which starts at modulation, and q(n) = snr_db + max over both branches of
(snr_offset_db + 10 log10 \|h(n)\|^2) is the SNR of the better branch for
codeword n, deep fades and fade_a/b included and target_iterations left out.
The far end learns q(n) without error or delay.

1. When T is not QPSK and q(n) is below the down threshold of T, T steps
   down by one modulation.
2. Otherwise, when T is not 256-QAM and q(n) is above the up threshold of
   the next higher modulation, T steps up by one modulation.
3. Codeword n + adapt_delay is sent with the T decided at codeword n, and
   codewords 0 to adapt_delay - 1 with modulation.

T moves by at most one modulation per codeword, and a codeword's frame
announces the modulation of the next codeword, which is known adapt_delay -
1 codewords ahead. The last codeword's announcement is the modulation that
codeword N would have.

Each branch's frame carries the air frame's announcement and the modulation
its front-end read, normally the air frame's own. A front-end that misreads
(misread_a/b, stuck_mod_a/b) sends a frame of its own modulation M_b that
starts with the air frame. It carries the first S(M_b) samples of the air
frame. When M_b is the lower modulation, the frame holds more symbols than
the air frame, and the front-end sends the sample 0 on both axes for the
symbols it never received. Its pin time moves by P(M_b) - P(M), earlier for
a higher and later for a lower modulation. With misread_valid the frame
carries the codeword modulated at M_b instead, as if the far end had sent
it so, and a clean copy then demaps into the transmitted codeword and is
consistent with its profile (section 8.3.1). A front-end that reads a lower
modulation is still collecting symbols when the following air frames start,
so the generator writes that branch dead for every codeword whose air frame
starts before its own frame ends (with 100 ns allowed for the far-end
clock). A QPSK reading of a 256-QAM frame thus costs the branch the next
three codewords. A dead or header-error frame has no symbols, and a dead
branch record takes the codeword's modulation. The target_iterations search
leaves a misread frame at snr_db. Afterwards the generator checks that
consecutive frames of one branch leave at least 16 idle bytes on the link
(pin times at least 30 S + 260 ns apart, S of the later frame) and fails
otherwise.

A negated symbol of sign_errors moves each axis to its mirror level, which
under the Gray map of section 3.4 changes bit b0 of each axis only. Every
LLR keeps its magnitude, so the copy keeps its magnitude sum and quality
bin while its syndrome weight rises. The key is applied to the frame as
sent, after the target_iterations search, and a frame with no symbols
(dead or with a header error) fails the generator.

An example of a settings file that steps the far end down through a joint
fade and up again, with one misread and one wrong announcement, is given
below.

::

   name          = adapt_fade
   seed          = 77
   codewords     = 40
   snr_db        = 30
   fading        = rayleigh
   coherence     = 6
   deep_fade_db  = 20
   fade_a        = 10-25
   fade_b        = 12-22
   adapt         = 1
   adapt_down_db = 24 17 10
   adapt_up_db   = 27 20 13
   adapt_delay   = 2
   misread_a     = 30:3
   wrong_announce_b = 5:2

The CI traces are listed below. Each runs in expect mode in the top-level
testbench, and ``make traces`` writes them to build/traces/.

======================  =========  =======================================================
Trace                   Codewords  Content
======================  =========  =======================================================
clean                   40         both branches clean
fading                  56         Rayleigh fading, failed first decodes, retries
dead_a                  48         A dead for 12 codewords, then its clock stops for 5 µs
crc                     44         header and payload CRC errors, both branches at once
wrap                    50         sequence wrap with failures and a gap just before it
drift                   48         opposite clock drift, reference frames dropped
resets                  60         rx_a, rx_b, sys and dec reset alone in mid-traffic
outage                  48         both links dead for 14 codewords, far end returns
                                   7 µs early
late_return             40         both links dead for 14 codewords, far end returns
                                   125 µs late, after the empty frame of its first
                                   codeword was announced
dec_late                40         as late_return, with a clk_dec reset between that
                                   announcement and the first late copy
capture                 56         starts after the HyperRAM is ready, six failures in a
                                   row, then one in four, windows set at the start and
                                   changed in a 14-codeword outage, a drain
reset_edges             158        accesses at the release of two dec, one rx_a, one rx_b
                                   and two sys resets, a capture load cut by a dec reset
capture_resets          222        capture offers inside and just after clk_sys resets,
                                   at a clk_dec reset and at a record hand-over
rejoin_glitch           60         A's clock stops and returns glitching at the edge of
                                   the front-end contract
rejoin_damaged          60         A's clock stops for 50 µs and returns with 16
                                   glitches over 105 µs while A sends every frame, each
                                   crossing a glitch; two glitches on locked B cut the
                                   payload of one frame
code_switch             60         the code changes every five codewords, codewords 30
                                   to 37 at rate 3/4, B's frames of 41 to 43 name the
                                   other code with A dead at 43, and STATS_CODE_SELECT
                                   set to rate 3/4 at codeword 20
switch_fast             64         the code changes every three codewords, and at every
                                   codeword from 40 to 47
switch_fade             60         A in a deep fade over 20 to 29 and B over 23 to 26,
                                   the code changing at 24, 27 and 28
switch_outage           76         both links dead over 16 to 29 with the code changing
                                   at 22, the far end 5 µs late, A's clock stopped for
                                   30 µs at the change back at 46
switch_dec_reset        64         the code changes every six codewords, clk_dec resets
                                   at the changes at 30 and 36
wrong_identifier        72         A names the other code over 12 to 27 and B over 40 to
                                   55, A dead over 18 to 21 and 46 to 49
stuck_a                 112        A names rate 3/4 over 6 to 55 and rate 5/6 over
                                   60 to 107, B 8 dB down over 14 to 25 and 68 to
                                   79, A 20 dB down over 30 to 37 and 84 to 89, A
                                   dead over 42 to 45 and 92 to 94, rate 3/4 over
                                   52 to 99
stuck_b                 96         B names rate 3/4 over 4 to 45 and rate 5/6 over
                                   48 to 81 in Rician fading, A 8 dB down over 10
                                   to 21 and 52 to 61, B 20 dB down over 26 to 31,
                                   A dead over 34 to 37 and 64 to 66, rate 3/4 over
                                   40 to 69, the sequence wrapping at 56
stuck_words             112        all-zero and low-weight codewords with A naming
                                   rate 3/4 after evidence for rate 5/6, and with
                                   B naming rate 3/4 after a clk_dec reset at 48 and
                                   after an outage over 78 to 91 that follow
                                   evidence for rate 3/4
worst_r34               100        rate 3/4 at the slow corner, every first decode
                                   failing, B 2 µs behind A and three codewords late
worst_mixed             100        as worst_r34 with the code changing every two
                                   codewords, rate 5/6 alone over 40 to 79
profile_steps           44         two codewords of each profile down from 256-QAM
                                   rate 5/6 to QPSK rate 3/4 and back, then 256-QAM
                                   to QPSK and back directly, twice
profile_cycle           40         a profile change at every codeword over 4 to 35
                                   through all eight, Rayleigh fading, the
                                   sequence wrapping at 26
adapt_fade              56         both branches 14 dB down over 12 to 39 in
                                   Rayleigh fading, the far end adapting (down at
                                   24, 17, 10 dB, up at 27, 20, 13 dB)
misread_mod             40         single frames read at a higher (16, 18, 31 on A,
                                   11, 20, 28 on B) and a lower modulation (8, 34 on
                                   A, 4 on B), several at a change, a wrong
                                   announcement on B at 25
stuck_mod               40         A stuck at a higher modulation over 6 to 13 and
                                   21 to 25, B at a lower one over 14 to 18 and 29
                                   to 31
joint_loss              40         both copies lost of 6 to 7 (256-QAM), 17 to 18
                                   (QPSK) and of 12 and 28, the first codewords of
                                   announced changes
loss_change             28         both copies lost of the two codewords after an
                                   announced change, to QPSK at 8 and to 256-QAM
                                   at 20
outage_mod              134        1 ms lost on both branches at 256-QAM (87
                                   codewords, far end 7 µs early) and at QPSK (22,
                                   far end 20 µs late), clocks at +/-100 ppm
rejoin_mod              68         B dead across a change at 6, B's clock stopped
                                   at 16-QAM and A's at QPSK, header errors on B at
                                   QPSK alone and three in a row
reset_change            48         rx_a, rx_b, dec and sys reset at the first
                                   codeword of a new modulation, with +first_cycle
retry_rescue            40         every first decode failing at 16-QAM (10 dB) and
                                   QPSK (3.5 dB), the summed retries rescuing, with
                                   +rescued
worst_qpsk              46         every first decode failing at 256-QAM in pairs of
                                   each code after runs of QPSK, slow corner
misread_blind           40         A reads 20 as 64-QAM (a longer period), both
                                   copies below the separating bins
misread_announced       40         as misread_blind at 16-QAM under a wrong
                                   announcement
misread_short           40         B reads 20 of a 64-QAM stream as 256-QAM, the
                                   frame moved to the longer period by 21
seq_jump                60         jumps of 10,000, 16,000, 24,000 and 32,767
misread_gap             40         a late misread QPSK copy before a three-codeword
                                   gap
misread_next_missing    56         a longer-period air frame at 8, 16, 24, 32, 40 and
                                   48 read by A at each shorter period (by B in
                                   misread_next_missing_b, 56 codewords),
                                   no evidence, the next codeword lost on both
                                   branches
misread_consistent      40         A's misread copy of 12 (16-QAM) and 28 (64-QAM)
                                   consistent in bin 15, B's right copy with 128
                                   sign errors, a wrong announcement for 12
seq_jump_short          156        jumps of 5 to 15 every 13 codewords, the code
                                   changing at each
misread_jump            108        a longer-period air frame at 10, 22, 34, 46, 58, 71,
                                   83 and 96 read at a shorter period by A or B (all
                                   six pairs), no evidence, the next air frame's
                                   number jumping by 2, 3, 9, 17 or 1,000, at 59 and
                                   84 after a codeword lost on both branches
misread_loss            114        a 256-QAM air frame at 10, 23, 36, 49, 62, 75, 88
                                   and 101 read as 64-QAM by A or B, with and
                                   without evidence, the next one or two codewords
                                   lost on both branches
misread_loss_change     116        a 64-QAM air frame at 10, 24, 36, 50, 62, 76, 88
                                   and 102 read as 256-QAM by A or B, with and
                                   without evidence, the next codeword lost on both
                                   branches and announcing a run of 16-QAM or QPSK
capture_jump            137        seven failed codewords captured, each followed by
                                   0 to 2 clean codewords and a jump of 12, 15, 17,
                                   20, 21, 34 or 1,000, rate 3/4 around three of them
======================  =========  =======================================================

Every trace above is listed in tests/cases/ci_traces.txt and run by the
top-level testbench in CI.

``make traces-long`` writes fading_long (3,000 codewords), events_long
(1,500 codewords with outages, clock stops and resets), rate34_long and
mixed_long (fading_long at rate 3/4, and with the code changing every seven
codewords), and worst_r34_long and worst_mixed_long (the worst-case traces
over 800 codewords). stuck_a_long (1,200 codewords), stuck_b_long and
stuck_words_long (1,000 each) repeat the stuck-identifier traces in fading,
with the code changing every nine or 13 codewords, clk_dec resets and
outages. profile_cycle_long (1,200 codewords), adapt_long (3,000),
misread_long (1,000), loss_long (900), rescue_long (604), worst_qpsk_long
(800) and events_mod_long (1,200) repeat the adaptive-modulation traces at
length, events_mod_long with every domain reset, clock stops and header
errors under modulation changes.

16.5 Code
---------

tools/gen_code.py writes both codes of the code store from fixed seeds into
model/src/code_r56.h, model/src/code_r34.h and their RTL packages. The two
base matrices are summarized below.

=======================  ==========================  ==========================
Figure                   Rate 5/6 (identifier 0)     Rate 3/4 (identifier 1)
=======================  ==========================  ==========================
Base matrix              4 x 24                      6 x 24
Information columns      0 to 19, 1,920 bits         0 to 17, 1,728 bits
Parity columns           20 to 23                    18 to 23
Column weights           11 of 4, 9 of 3             7 of 6, 11 of 3
Row weights              20                          15, 15, 14, 15, 14, 15
Block edges, checks      80, 384                     88, 576
x                        47                          63
Seed                     5611                        3407
Base 6-cycles            58                          57
=======================  ==========================  ==========================

Both parity parts have the form of section 7.1: the first parity column
holds x in two rows and 0 in a third, and the others form a dual diagonal of
shift 0. The sum of all rows cancels the two x entries, so with lambda_r the
row-block sums of the shifted information blocks and s the third entry,
P^s p0 is the sum of every lambda_r. Each later parity block then follows
from one row, with t_r the term P^x p0 or p0 of a row r that holds the first
parity column and zero elsewhere::

   p1 = lambda_0 + t_0
   p(r+1) = lambda_r + t_r + p_r,   r = 1 .. rows - 2

The model's encoder works from these equations for either code and stops at
start-up when a table lacks the form.

The generator checks each matrix's parity structure, the rank of the parity
part, the row and column weights, the 4-cycle rule on every pair of rows and
columns, the encoder against every parity check, and the engine condition
over both codes: with a loop latency P of 10, the stall after every layer,
the last to the first included, is at most 14 cycles, the shortest phase of
either code, and the stall from the last layer to layer 0 is at least the
speculative-start floor 7 + d(last) - d0 of section 7.5.4 (7 cycles for
both codes). It fails if any of them does not hold, and model-test shows it
refusing three faulty rate-3/4 headers (tests/cases/code/bad_codes.py): a
4-cycle, a stall of 15 and a column order whose every stall is within 14 but
whose stall from layer 5 to layer 0 is 5. A hill climb minimizes
the 6-cycles but does not remove them, so both girths are 6. The rate-3/4
header also lists each layer in the decoder's column order, chosen for the
engine condition, and its stalls (11, 12, 10, 12, 10 and 10 cycles). The
model keeps every layer in ascending column order, which gives the same
decisions, because the min-sum magnitudes and every posterior update are
independent of the order of a row's edges. The unit test
decode_rate34_column_order_is_free compares the two orders bit for bit on 24
noisy codewords.

16.6 Frame error rates
----------------------

The frame error rates below come from the standalone model on Rayleigh traces
(coherence 2 codewords, noise-estimate error 5 %) of each code, and were
produced by the FER sweep at commit 0397b43 recorded in runs/fer/ (``make
fer``). Both codes use the same chunk seeds, so at each SNR the two codes see
the same fading and noise. A frame is in error when its information bits
differ from the transmitted ones. The columns give the first decode on branch
A alone, the first decode on the better-ranked branch, the first decode on
the summed LLRs, and the frame sent after retries under the cycle ledger of
section 8.15. Undetected counts sent frames that claimed success with wrong
information bits. Every rate-5/6 entry rests on at least 99 errors, the
rate-3/4 entries at 38 dB on 44 to 74, and the widest 95 % interval reaches
1.34 times its estimate.

======  ==========  ===========  ====================  ====================  ====================  ====================  ==========
Code    SNR (dB)    Codewords    A alone               Better-ranked         Summed LLRs           Retry policy          Undetected
======  ==========  ===========  ====================  ====================  ====================  ====================  ==========
5/6     18          300,000      9.37e-01              8.78e-01              7.77e-01              8.70e-01              0
5/6     20          300,000      8.25e-01              6.82e-01              5.38e-01              6.51e-01              0
5/6     22          300,000      6.70e-01              4.49e-01              3.16e-01              3.96e-01              0
5/6     24          300,000      5.01e-01              2.54e-01              1.64e-01              2.00e-01              0
5/6     26          300,000      3.56e-01              1.27e-01              7.62e-02              8.93e-02              0
5/6     28          300,000      2.43e-01              5.93e-02              3.39e-02              3.77e-02              1
5/6     30          300,000      1.61e-01              2.66e-02              1.48e-02              1.61e-02              0
5/6     32          300,000      1.06e-01              1.11e-02              6.03e-03              6.32e-03              0
5/6     34          300,000      6.72e-02              4.46e-03              2.43e-03              2.52e-03              0
5/6     36          300,000      4.31e-02              1.86e-03              9.83e-04              1.04e-03              0
5/6     38          300,000      2.68e-02              6.17e-04              3.30e-04              3.57e-04              0
3/4     18          300,000      8.39e-01              7.06e-01              5.78e-01              6.96e-01              0
3/4     20          300,000      6.86e-01              4.71e-01              3.46e-01              4.45e-01              0
3/4     22          300,000      5.20e-01              2.71e-01              1.83e-01              2.38e-01              0
3/4     24          300,000      3.69e-01              1.39e-01              8.77e-02              1.11e-01              0
3/4     26          300,000      2.52e-01              6.37e-02              3.82e-02              4.69e-02              0
3/4     28          300,000      1.68e-01              2.85e-02              1.64e-02              1.96e-02              0
3/4     30          300,000      1.10e-01              1.24e-02              7.17e-03              8.25e-03              0
3/4     32          300,000      7.15e-02              5.12e-03              2.88e-03              3.28e-03              0
3/4     34          300,000      4.53e-02              2.01e-03              1.04e-03              1.16e-03              0
3/4     36          300,000      2.86e-02              8.77e-04              5.37e-04              5.90e-04              0
3/4     38          300,000      1.79e-02              2.47e-04              1.47e-04              1.63e-04              0
======  ==========  ===========  ====================  ====================  ====================  ====================  ==========

At every SNR and in every column the rate-3/4 curve lies below the rate-5/6
curve, which fer_table.py checks and fails on otherwise. At 1 % FER the
better-ranked branch needs 32.2 dB at rate 5/6 and 30.5 dB at rate 3/4, the
summed LLRs 30.9 and 29.2 dB, and the frame sent after retries 31.0 and
29.6 dB.

The same sweep runs three further streams on the first 50 chunk seeds of
each point (100,000 codewords): one with A's identifier naming the other
code on every codeword, one with B's, each for both codes, and one whose
code changes every 3 codewords with both identifiers right. They are decoded
under the code decision of section 8.3 and the cycle ledger, and each is
compared with the matched retry policy of the same seeds, which sees the
same fading, noise and information bits. The retry-policy FER of each
stream is listed below at four points, with the crossing of 1 % FER and its
loss against the matched curve.

=========================  =========  =========  =========  =========  ========  ========
Stream                     22 dB      26 dB      30 dB      34 dB      1 % FER   Loss
=========================  =========  =========  =========  =========  ========  ========
5/6, matched, same seeds   3.94e-01   8.89e-02   1.55e-02   2.58e-03   30.97 dB  --
5/6, A's identifier wrong  3.95e-01   8.92e-02   1.56e-02   2.61e-03   30.99 dB  0.02 dB
5/6, B's identifier wrong  3.94e-01   8.89e-02   1.55e-02   2.58e-03   30.97 dB  0.00 dB
3/4, matched, same seeds   2.37e-01   4.66e-02   8.13e-03   1.12e-03   29.52 dB  --
3/4, A's identifier wrong  2.39e-01   4.71e-02   8.31e-03   1.15e-03   29.57 dB  0.05 dB
3/4, B's identifier wrong  2.37e-01   4.66e-02   8.12e-03   1.12e-03   29.52 dB  0.00 dB
Mixed codes                3.15e-01   6.72e-02   1.16e-02   1.88e-03   30.35 dB  --
=========================  =========  =========  =========  =========  ========  ========

A wrong identifier on either branch therefore costs at most 0.05 dB at 1 %
FER. A's costs more than B's because every chunk starts from power-up, when
the last decided code is unset and a codeword without evidence takes A's
identifier until the first codeword with evidence sets it. The mixed stream
lies between the two matched curves and within 10 % of their mean at every
point up to 36 dB.

The sweep covers every modulation (``make fer``). Each modulation has its
own grid of eleven points in steps of 2 dB, from 18, 12, 6 and 0 dB at
256-QAM, 64-QAM, 16-QAM and QPSK, which places the 1 % crossings of a short
trial sweep (32.0, 26.5, 20.5 and 14.3 dB on the better-ranked branch at
rate 5/6) at about the same place in each grid. Both codes run 150 chunks per
point at every modulation. A fifth stream, run on the first 50 chunk seeds
of every point, has A's front-end read every codeword as the next higher
modulation (as 64-QAM under 256-QAM), and the wrong-identifier and mixed
streams run at 256-QAM only. The summed-LLR column never adds copies of
different modulations and counts the first decode instead. fer_table.py
writes the SNR of 1 % FER per profile and column, and it checks the
rate-3/4 curve against the rate-5/6 curve at every modulation. The sweep
holds 20,350 chunks, about 3.4 times the sweep above.

The full sweep has not been run. A reduced sweep of 15 chunks per point
(30,000 codewords) and 5 chunk seeds for the other streams was run at commit
0aebdea (``make fer CHUNKS=15 STREAM_CHUNKS=5``, 18 min on four jobs,
runs/fer/fer_table.rst), so its crossings rest on about a tenth of the
errors of the table above and are good to a few tenths of a dB. The SNR of
1 % FER per profile is listed below.

==========  ======  =============  ===========  ============
Modulation  Code    Better-ranked  Summed LLRs  Retry policy
==========  ======  =============  ===========  ============
256-QAM     5/6     32.3 dB        30.9 dB      31.1 dB
256-QAM     3/4     30.4 dB        29.1 dB      29.4 dB
64-QAM      5/6     26.9 dB        25.5 dB      25.6 dB
64-QAM      3/4     25.4 dB        24.1 dB      24.2 dB
16-QAM      5/6     21.4 dB        20.1 dB      20.2 dB
16-QAM      3/4     20.1 dB        18.7 dB      18.8 dB
QPSK        5/6     14.9 dB        13.3 dB      13.4 dB
QPSK        3/4     13.7 dB        12.5 dB      12.6 dB
==========  ======  =============  ===========  ============

Each step of modulation moves the crossing by 5.5, 5.4 and 6.8 dB at rate
5/6, close to the 6 dB of a square constellation with twice the levels per
axis at equal Es/N0. The 256-QAM figures agree with the full sweep at
0397b43 within 0.2 dB. At 1 % FER the stream with A's modulation misread on
every codeword is not reached within any grid, with a floor of 2.7e-2
(rate 5/6) and 1.7e-2 (rate 3/4) at 38 dB on 256-QAM. Each misread copy is
consistent with its own profile in every bin below the separating ones, so
the codeword takes the last decided profile or A's, which is the misread
copy while no evidence has been seen (README known issues).

The board controller steps the far end's modulation from the quality report
of section 9. The switching points below come from the retry-policy column
above with a margin of 1 dB below each step and a hysteresis of 2 dB, and
they are given in the sweep's mean SNR, so the controller must map them to
its own quality figure (the mean and minimum of W).

==========  ========================  ========================
Code        Step down below (dB)      Step back up above (dB)
==========  ========================  ========================
rate 5/6    256 to 64-QAM at 32.1,    64 to 256-QAM at 34.1,
            64 to 16-QAM at 26.6,     16 to 64-QAM at 28.6,
            16-QAM to QPSK at 21.2    QPSK to 16-QAM at 23.2
rate 3/4    256 to 64-QAM at 30.4,    64 to 256-QAM at 32.4,
            64 to 16-QAM at 25.2,     16 to 64-QAM at 27.2,
            16-QAM to QPSK at 19.8    QPSK to 16-QAM at 21.8
==========  ========================  ========================

Below 14.4 dB (rate 5/6) or 13.6 dB (rate 3/4) QPSK itself passes 1 % FER.
The margin and hysteresis are the project's choice, not measured against a
fade rate; the sweep's block fading with a coherence of two codewords is
faster than the seconds-long joint fades that the adaptation serves.

16.7 Statistics and capture expectation
---------------------------------------

In expect mode fhmodel derives one statistics event per announced codeword
from its own decisions, as listed below.

===============  ==============================================================
Field            Expected value
===============  ==============================================================
outcome          0 when the first decode passed, 1 or 2 when the kept retry
                 came from the summed LLRs or the other branch, 3 when every
                 attempt failed, 4 for an empty frame
decoded          1 when at least one attempt ran
iterations       the iterations of the attempts up to and including the kept
                 one in the order of section 8.5, or of every attempt of a
                 failed codeword
syndrome A, B    the ranking syndrome weight of each present copy whose
                 identifier equals c*, ``-`` for an absent or overruled copy
capture_dropped  0, or for outcome 3 ``*``, except 0 when the cutoff lies
                 from power-up, or from 0.5 µs after a clk_sys reset line,
                 to 0.5 µs before the next ready line (refused, section 10.3)
===============  ==============================================================

Each event of the observation is binned with the model's own fields in the
window in force when it is binned, 0 to 0.5 µs after its push. The window of
each histogram starts at the reset values of section 9.1, changes at every
window line, and returns to the reset values at every clk_sys reset. The
offset can be new up to 1 µs before the window line while the shift is
still old. Totals count the events binned after the last clk_sys reset. An
event with more than one of these states in its binning interval is open.
The model tries every combination of the open events' states and writes the
totals of the first one that equals the observed totals, or of the first
combination when none does. More than 4,096 combinations fail the run.

An LLR frame is binned with the first count LLRs of the frame demapped by the
model, in the window in force at its first time. A window line of its
histogram from 0.2 µs before its first time to 1.2 µs after its last time
fails the run, because the split of the frame cannot be known. A drain, the sweep after a reset of the branch and a bin at
half scale flush LLR counts into the totals. Before the HyperRAM is ready
the entries wait in the flush FIFO and survive a clk_sys reset, which relies
on the statistics flush taking no entry while hram_ready is low, and they
reach the totals at the next ready line. When flushed counts reach the
totals before a clk_sys reset, at once or at that ready line, the reset
clears them in an amount that depends on the flush timing, so the branch's
loss line then gives 2^32 - 1.

Every observed descriptor gives an expected llrframe line with a count of
2,304. A frame that overlaps a clock or reset event of its branch and has no
descriptor gives a maybe line and may show any count.

A frame sent with a good payload CRC whose descriptor shows payload_ok 0 was
damaged on the link, for example by a clock glitch, and its LLRs are not the
model's. Its count is added to every bin of its branch's totals, which then
hold as upper bounds, and 15 times the count to the branch's loss line.

A reset of a receive domain, a clk_sys reset (through the clock monitors)
and a stop of the branch's forwarded clock for 1 µs or longer each reset the
branch's statistics logic. The expected STATS_STATUS has RX_RESET_LOSS of a
branch set when at least one of these occurred after power-up, and every
other bit clear. Each of them adds to the branch's loss line (section 16.3).
The other expected registers are listed below.

=========================  ====================================================
Register                   Expected value
=========================  ====================================================
HIST_OFFSET(h),            the window of h at the end of the run
HIST_SHIFT(h)
HIST_BINS(h)               16, 16, 16, 8, 64 and 32
STATS_CONTROL              0x00000001
STATS_CODE_SELECT          the code of the last select line after the last
                           clk_sys reset, 0 without one
CAPTURE_CONTROL            0x00000001
CAPTURE_DROPPED_FULL       0
CAPTURE_STATUS             0
OVERRULED_COUNT            the overruled identifiers of each branch decided
                           after the last clk_dec reset line ahead of the
                           readout line (section 8.15), ``*`` when one was
                           decided within 0.5 µs of it
MOD_OVERRULED_COUNT        as OVERRULED_COUNT, for the copies whose
                           modulation differs from the decided profile's
VERSION                    0x00020000
QUALITY_CONTROL            0x00000006
QUALITY_WINDOWS,           section 9.8 at n = 6 over every expected
QUALITY_x_W,               descriptor of the branch in order, from power-up,
QUALITY_x_MIX              because no reset clears the windows
=========================  ====================================================

The profile totals (histogram 5) follow the outcome histogram's rules for
clk_sys resets and open events, with each event counted in the profile of
its code and of the model's decided modulation.

The expectation file also states the count over the whole run in a comment
line.

Every codeword with outcome 3 whose cutoff lies no earlier than 0.5 µs
before the last ready line gives a capture line. An earlier one gives none,
because its record was refused or cleared by a clk_sys reset, so a record of
it fails the comparison. A capture line is must when its
cutoff lies at least 2 µs after the last ready line, is not within 2 µs of a
clk_dec reset, and its event is expected. Otherwise it is may. The record
follows section 10.2 from the model's decisions: SOURCES from the present
copies, FIRST_SOURCE and RETRIES from the attempts, OUTCOME 3,
REFERENCE_BRANCH 0 when branch A is present, the iteration fields of the
attempts, the ranking figures, noise weights and stamps of the present
copies, REFERENCE_TIME = RT(n), the identifiers and the decision in word 10,
the modulations and announcements of the present copies' descriptors, the
decided modulation and their mismatch in word 11, and the channel LLRs of
the present copies. CODE_ID and DECIDED_CODE are c*,
and FIRST_SOURCE is the branch of X on a codeword whose identifiers differ.
Every field of an absent copy is zero, and words 11 to 15 are zero.

17. Verification
================

The top-level testbench runs the whole image in Verilator with its timing
scheduler and drives every input pin from a trace file (section 15.1). A C++
loop owns a time wheel of 1 ps resolution. At each step it advances to the
earlier of the next pin event and the next event of the model's own timing
scheduler, applies the pin events of that instant and evaluates the model.
Observers bound into the design record the receive descriptors, the decoder
jobs and the time base, and the output link is decoded from its pins. When
the trace is done and 200 µs more have run, the reference model writes the
expected descriptor figures, job results and frames from the trace and the
observed descriptors, and the comparator matches them line by line. The
testbench exits with a non-zero status when any check below fails, when the
model or the comparator fails, or when the trace cannot be read.

17.1 Pin stimulus
-----------------

The testbench generates the pins as listed in the following table. Random
figures are drawn from generators seeded by the trace's seed and the branch.

==================  ============================================================
Pins                Stimulus
==================  ============================================================
ref_clk             25 MHz offset by the trace's REF ppm, which changes at its
                    drift rate
reset_n             low for the first 2 µs
rxa_clk_p,          100 MHz offset by the branch's ppm and drift, starting at a
rxb_clk_p           random phase, held low from clock_stop until clock_start
rxa_data_p,         one byte per clock period, bits 7 to 4 launched at the
rxb_data_p          rising edge and bits 3 to 0 at the falling edge, each lane
                    shifted by its own fixed skew (uniform in +/-0.6 ns) and by
                    a random jitter (uniform in +/-0.1 ns) per transition
frames              section 3.3, with the header CRC XOR 0x5A and a random
                    payload for herr, and the payload CRC XOR 0x0810 for perr
idle                0xF0, 0xFF, 0x00, 0xF0 by byte index modulo 4
qspi_sclk,          the board-controller driver (tb/common/qspi_host) at 10 MHz
qspi_cs_n, qspi_io  with the edges of interface section 6, carrying the host
                    session below
hr_dq, hr_rwds      the HyperRAM device model (tb/common/hyperram_device) with
                    the assumed part figures of section 10.4, which fails the
                    run on any protocol breach
==================  ============================================================

The testbench is built with --pins-inout-enables, so every bidirectional pin
shows the image's output and output enable, and the testbench drives the
level that the board would see. The host session carries out the trace's
reset, window and drain events in time order through QSPI: a reset event
writes RESET_REQUEST and then reads STATUS right after the 1 µs hold ends, a
window event writes HIST_OFFSET(h) and HIST_SHIFT(h), and a drain event
writes STATS_CONTROL with DRAIN set. At the end of the trace the session
carries out the readout of section 15.2, reading the totals and the records
by block reads of HRAM_BUFFER. Each action is logged in the lines of section
15.2, and only output frames with a good CRC are written.

A trace run with +first_cycle (tests/cases/reset_edges.tb) replaces the
STATUS read after each reset with the accesses of section 17.4, timed from
the reset observer. The driver lowers CS_N at a set time, without its start
jitter, and the HyperRAM device model takes a command cut by a clk_sys reset
as an abort even where DQ was no longer driven.

The pin time of a frame is its stamp reference point (section 3.6.5). A
frame is placed on the byte slot whose falling edge lies
nearest to t_air + latency + j, with j uniform in +/-15 ns. The 10 ns slot
grid adds up to 5 ns, so every pin time lies within the front-end latency
variation of +/-20 ns. A frame cut by a clock stop keeps the bytes sent before
the stop, and a frame whose start falls before a restart keeps only the bytes
after it.

17.2 Observers and output decoding
----------------------------------

The observers are SystemVerilog modules compiled only in simulation and bound
by module name, as listed below. Each reports through DPI-C.

=================  =====================================  ======================================
Observer           Bound to                               Records
=================  =====================================  ======================================
tb_time_observer   clock_reset (clk_sys, time_sys)        the time at which every 1,024th time
                                                          base value begins
tb_desc_observer   rx_branch (descriptor_push,            one desc line per rising edge of
                   descriptor)                            descriptor_push
tb_job_observer    ldpc_decoder (clk, job interface)      job accept, done, abort and hard
                                                          decisions
tb_frame_observer  link_framer (frame_begin, frame_seq)   the start of each accepted frame
tb_llr_observer    soft_demapper (llr_valid)              the LLRs of the frame, counted eight
                                                          per symbol, with the first and last
                                                          times
tb_sched_observer  scheduler (descriptor pops,            pop, announce and event lines; a data
                   announce_push, final result,           event takes the codeword of the oldest
                   stats_event_valid)                     final result not yet reported, an
                                                          empty event the oldest empty frame
                                                          announced
tb_ready_observer  hyperram_controller (hram_ready)       the ready line
tb_reset_observer  reset_sync (request_sync, reset)       the edge at which the synchronized
                                                          request falls, and the first edge
                                                          that samples the reset low
tb_qspi_observer   qspi_target (select_n_sample, reset)   each fall of the sampled CS_N, and
                                                          whether that edge was in reset
tb_port_observer   hyperram_controller (rmw_valid,        the first ready cycle, each new RMW
                   rmw_ready, command_taken)              request and whether it was taken, and
                                                          a failure for any RMW or host command
                                                          taken in reset or before hram_ready
=================  =====================================  ======================================

A descriptor's branch is the last letter of its rx_branch instance name
(branch_a, branch_b), unless the options +branch_a= and +branch_b= name a part
of the instance path. A job's attempt is job_tag[7:6]. Its sequence number is
the one whose low six bits equal job_tag[5:0] and which lies from 48 behind to
15 ahead of the newest observed descriptor.

The output decoder samples txo_data_p at both edges of txo_clk_p, two bits per
edge in the order of section 8.10, and searches for the sync word at every
edge. It then collects the 48 header bits, takes the frame length from the
code identifier in bits 40 to 43 (1,792 bits for code 1, 1,984 for any
other), collects the rest and checks the CRC. The first-bit time of a
frame is the transition of lane 0 into the first sync bit. Times in ticks are
converted through the observed time base, interpolating between marks.

Each run writes the files below into its folder.

==============  ===============================================================
File            Content
==============  ===============================================================
observed.txt    the observation lines of section 15.2
expected.txt    the model's expectation
timing.txt      per data frame, the first-bit time, branch A's pin time, the
                error against it, the error against the testbench's own
                reference time, the timing rule applied and the copies present
log.txt         run summary, every failed check with time and codeword
==============  ===============================================================

17.3 Checks and tolerances
--------------------------

Every check is reported with its count of passes and failures, and every
failure with its time and sequence number. A check that cannot run, for
example for lack of time base marks, fails. The checks are listed below.

=========================  =====================================================  ===============
Check                      Rule                                                   Tolerance
=========================  =====================================================  ===============
trace, pins, observers     the trace parses, frames fit their clock segments and  none
                           keep 16 idle bytes, every descriptor and job maps to
                           a trace codeword once
descriptor stamp           stamp less the time base value at the pin time         +/-1 tick 
descriptor payload_ok      set exactly when the whole frame was sent with a good  none
                           payload CRC and crossed no clock glitch
output frame               CRC good, frame starts on a rising edge, bit 45        none
                           clear unless bit 44 is set, empty frames as section
                           8.10, data frames with 1 to 8 iterations and 1 to 3
                           attempts, frames at least 512 ticks apart, code and
                           mismatch flag as given below
coverage                   from the first observed descriptor on, one data frame  none
                           per codeword with a present copy and none for a
                           codeword absent on both branches
OVERRULED_COUNT            read before the readout's clk_dec reset, each half     50 µs of
                           between the mismatched frames whose decision falls     decision time
                           after the last clk_dec reset and those whose
                           decision may fall there, the overruled branch being
                           the one whose identifier differs from the frame's
                           code
output timing, settled     first bit less (branch A pin time + 120 µs)            +/-50 ns
output timing, spacing     first-bit spacing less the spacing of the reference    +/-50 ns
                           times
output timing, re-anchor   first bit less (branch A pin time + 120 µs)            measured
                                                                                  offset + 50 ns
empty frames               one per codeword absent on both branches, at the last  +/-50 ns
                           data frame's time + 1,152 ticks per codeword, none
                           where section 8.8 drops it
jobs                       no done_aborted, no abort_valid, every job finished    none
                           with 20 hard-decision columns (code 0) or 18 (code 1)
cutoff                     every job done 200 ticks before its frame's first bit  none
first decodes              every attempt 0 taken with limit 8, not aborted and    none
                           not dropped from the launch register at its cutoff,
                           and done after 8 iterations unless converged
granted retries            every attempt 1 or 2 done 200 ticks before its         none
                           frame's first bit, not aborted and not dropped at
                           its cutoff
rejoin                     after clock_start, a descriptor with payload_ok from   1 ms
                           that branch, the first job using it is reported
first cycle after reset    with +first_cycle, each access of section 17.4 on its  none
                           edge and with its outcome
announcement and reset     with +announce_reset, a clk_dec reset first sampled    none
                           one or two clk_dec cycles after a data announcement,
                           and that codeword's frame sent once with its
                           announced source, success 0, iterations 0,
                           attempts 0 and a zero payload
service at resets          with +irq_at_reset, an IRQ_STATUS read and clear       none
                           ahead of every reset request and after every
                           release, at least one of them clearing a set
                           source, and IRQ_MASK read 0 after a clk_sys reset
irq_n                      the pin, with the board pull-up on its output enable,  two clk_sys
                           takes only levels that IRQ_STATUS & IRQ_MASK had in    cycles
                           the two cycles before, and every level held two
                           cycles; irq_n asserted at least once in the run
change of modulation       first bit less (RT + 12,000 ticks) of the first data   +/-50 ns
                           frame after a change of the far end's modulation,
                           RT from the observed stamps; fails when the trace
                           changes modulation and no such frame is checked
retraining                 a new alignment of a branch only after a reset of its  none
                           domain or of clk_sys, a stop, start or glitch of its
                           clock, four header errors in a row, or an idle link
                           of 8,192 bytes (2,304 when a frame was not sent)
frames while locked        every whole frame with a good header and no glitch     none
                           gives a descriptor unless it meets a training
                           interval, from such a cause or from power-up to the
                           next alignment
rescue                     with +rescued, every failed first decode leaves as a   none
                           data frame with success from a retry done 2 µs
                           before its first bit, and at least one first decode
                           fails
model comparison           fhmodel and fhcompare both exit with zero              none
=========================  =====================================================  ===============

The code and mismatch flag of a data frame are checked against the copies
present (section 8.2) and the identifiers of the trace. When both copies
are present with different identifiers, the mismatch flag must be set and
the code must be one of the two identifiers, because the decided code
depends on the evidence table, which the testbench does not read. In every
other case the flag must be clear and the code is that of the reference
copy (A when present). The model comparison checks the exact code, the
no-evidence flag and the other fields against the model's attempts.

The testbench follows the output timeline of section 8.7 from the observed
stamps to choose the timing rule of each frame. A frame is settled when branch
A is present and the magnitude of O_A is at most one tick. A frame whose
codeword came after both offsets were invalid is re-anchored, and when branch
A is absent its error is bounded by the latest measured inter-branch offset,
or by 2 µs before any was measured. Every other frame is held to the spacing
rule against the previous data frame. A present copy follows section 8.2.
Offsets become invalid after eight missed codewords, at a clock_stop or reset
of the branch and at a sys reset. A dec reset makes them invalid and sets
them to zero from its first reset cycle, so a codeword announced before that
cycle keeps the timeline on which it was announced, and a copy popped before
that cycle whose codeword was not yet announced is taken as absent, because
the scheduler loses it.

The 120 µs of the settled rule are absolute, while the image counts 12,000
ticks of clk_sys. The reference oscillator's offset therefore adds up to
1.2 ns per 10 ppm to the measured error.

A codeword whose time from its pin time to the end of its output frame
overlaps a dec or sys reset pulse (plus 2 µs) is reset-affected for the
testbench's own checks. It may have no frame, its frame may show the status
left by a clk_dec reset, and a job lost to the reset is not counted as
unfinished. Such a frame with zero attempts must have success 0, zero
iterations, a source other than 3 and a zero payload.

A codeword with a copy whose first copy reaches the pins later than 1 µs
before its empty frame's cutoff (the predicted first bit less 200 ticks) may
leave as that empty frame instead, at the predicted time within 50 ns
(section 8.14). The model comparison decides which of the two applies. A frame that
overlaps a sys reset pulse is cut and not checked. The model comparison
holds every reset-affected codeword to the outcome that section 16.2 selects,
so a wrong status, a lost or repeated sequence number, or a frame dropped as
late outside the sys reset's window fails there.

The end-of-run readout of section 15.2 is a check of its own. It fails when
hram_ready does not rise, when DRAIN_BUSY does not clear within 2 ms, or when
a QSPI read does not complete.

The host serves irq_n between its trace actions. It writes IRQ_MASK with
0xFFF 20 µs after the start and 40 µs after each clk_sys reset. When irq_n is
low and 20 µs have passed since the last service, it reads IRQ_STATUS and
clears the bits read, and every third service changes IRQ_MASK between 0xFFF
and 0xEF7, which masks CAPTURE_WRITTEN and HRAM_COMMAND_DONE. The expected
level comes from an observer in host_registers. It finds the events of
section 5.3 of figurehead-ldpc interface from the values that STATUS,
SCHEDULER_ERRORS and OUTPUT_STATUS show and from the event pulses at the
block's inputs, and takes the writes of IRQ_STATUS and IRQ_MASK and the
clk_sys reset from the register bus. The netlist smoke test serves irq_n in
the same way, so a netlist that differs on the pin also differs in its host
session. Its pin digest holds irq_n's output enable and level, and every
change of the pin is compared with the RTL run to the picosecond.

17.4 Test plan
--------------

The runs of the test plan are listed in the following table. The CI traces
are named in tests/cases/ci_traces.txt and the long ones in
tests/cases/long_traces.txt. Each trace is written by fhtrace from its
settings in tests/cases.

==================  ======================================================  ========  =========
Run                 Content                                                 Review    Target
==================  ======================================================  ========  =========
clean               both branches clean, steady clocks                      --        tb-short
crc                 header and payload CRC errors on both branches          --        tb-short
drift               opposite clock drift, dropped reference-branch frames   R2        tb-short
fading              Rayleigh fading, failed first decodes and retries       --        tb-short
wrap                sequence wrap with failing codewords just before it     R1        tb-short
capture_jump        failed codewords captured ahead of jumps of the far     R1        tb-short
                    end's numbering by 12 to 1,000
dead_a              branch A dead, its clock stopped mid-codeword for       R4        tb-short
                    5 µs, then returning
outage              both links dead, far-end timing step, clocks at         R3        tb-short
                    +/-100 ppm
resets              each domain reset alone in mid-traffic, requested       R6        tb-short
                    through RESET_REQUEST, a host read after each release
reset_edges         accesses at each release, listed below                  R6        tb-short
capture_resets      capture offers at clk_sys and clk_dec resets, listed    R6        tb-short
                    below
capture             bursts of failing codewords (six in a row, then one     --        tb-short
                    in four), every record read back, windows set at the
                    start and changed in an outage
rejoin_glitch       branch A returns with a glitching clock at the edge     R4        tb-short
                    of the front-end contract, rejoin within 1 ms
late_return         both links dead, far end back 125 µs behind the         R16       tb-short
                    predicted timeline
dec_late            late_return with a clk_dec reset before the first       R15       tb-short
                    late copy
rejoin_damaged      as rejoin_glitch with A sending frames through its      R4        tb-short
                    glitches, and one frame of locked B cut by a glitch
                    pair, rejoin within 1 ms
irq_resets          each domain reset in mid-traffic with the interrupt     R6        tb-short
                    served just ahead of the request and in the first
                    access after the release, a receive reset's link
                    sources set when the next request comes
dec_copies          a clk_dec reset after branch A's copy of codeword 21    R6        tb-short
                    is popped and before branch B's, the timeline
                    restarted on B's copy
dec_announce        a clk_dec reset first sampled two cycles after the      R6        tb-short
                    announcement of codeword 21 (section 8.20)
code_switch         codes changing every five codewords, a run of rate      R21       tb-short
                    3/4, B naming the other code with A dead for one of
                    those codewords, STATS_CODE_SELECT written
switch_fast         codes changing every three codewords, then at every     --        tb-short
                    codeword, in Rayleigh fading
switch_fade         code changes inside a deep fade of both branches,       --        tb-short
                    across the sequence wrap
switch_outage       a code change inside a 14-codeword outage, a late       R3, R4    tb-short
                    return on the other code, changes at a clock stop of
                    A and during its rejoin
switch_dec_reset    clk_dec resets at two code changes, one of them         R6        tb-short
                    between the pops of the two copies of a codeword
wrong_identifier    A naming the other code over windows that span code     R21       tb-short
                    changes, then B, with A dead for part of each window
                    so that B carries the timeline
stuck_a             A's identifier stuck at the other code under a          R25       tb-short
                    rate-5/6 and a rate-3/4 stream, the right copy B
                    faded to its limit while A is clean, A in a deep
                    fade, the reference moving to B, the far end
                    changing code inside each window
stuck_b             B's identifier stuck in Rician fading, the right copy   R25       tb-short
                    A faded to its limit, B in a deep fade, the
                    reference moving to B, far-end code changes, the
                    sequence wrap
stuck_words         all-zero and low-weight codewords with different        R26       tb-short
                    identifiers: after evidence against A's identifier
                    (last decided code), and straight after a clk_dec
                    reset and an outage (A's identifier)
worst_r34           100 codewords of rate 3/4 at the slow corner, every     R20       tb-short
                    first decode failing after eight iterations, B 2 µs
                    behind A
worst_mixed         100 codewords of both codes in pairs with 40 of rate    R20, R22  tb-short
                    5/6 alone in the middle, at the slow corner, every
                    first decode failing, a granted retry from every
                    rate-5/6 event
every CI trace      irq_n against the interrupt sources, mask and clear,    --        tb-short
                    served by the host between the trace actions
events_long         1,500 codewords with outages, clock stops and resets    R4, R6    tb-long
fading_long         3,000 codewords, Rician fading, drift, CRC errors,      R14       tb-long
                    reference changes, rates and latency
stuck_a_long        stuck_a over 1,200 codewords in Rayleigh fading, the    R25       tb-long
                    code changing every nine codewords, two clk_dec
                    resets and an outage
stuck_b_long        stuck_b over 1,000 codewords, the code changing every   R25       tb-long
                    13 codewords, a clk_dec reset
stuck_words_long    stuck_words over 1,000 codewords in Rayleigh fading,    R26       tb-long
                    seven all-zero and seven low-weight runs
rate34_long         fading_long at rate 3/4                                 --        tb-long
mixed_long          fading_long with the code changing every seven          --        tb-long
                    codewords and a run of 300 of each code alone
worst_r34_long      worst_r34 over 800 codewords                            R20       tb-long
worst_mixed_long    worst_mixed over 800 codewords, with 200 of rate 5/6    R20, R22  tb-long
                    alone
profile_steps       every profile in turn and back, and 256-QAM to QPSK     --        tb-short
                    and back directly
profile_cycle       a profile change at every codeword through all eight    --        tb-short
adapt_fade          a joint fade with the far end stepping down and back    --        tb-short
                    up by the generator's rule
misread_mod         single frames misread towards a higher and a lower      R29       tb-short
                    modulation on either branch, at changes too
stuck_mod           runs of a stuck modulation, higher and lower, on        R29       tb-short
                    either branch
joint_loss          two-codeword joint losses at 256-QAM and QPSK and the   R32       tb-short
                    first codeword of an announced change lost, one empty
                    frame per codeword
loss_change         both codewords after an announced change lost, both     R32       tb-short
                    ways
outage_mod          1 ms joint outages at 256-QAM and at QPSK               R32       tb-short
rejoin_mod          a dead link at a change, rejoins at 16-QAM and QPSK,    R31       tb-short
                    header errors at QPSK without a retraining
reset_change        each domain reset alone at a change, first-cycle        R6        tb-short
                    accesses
retry_rescue        every first decode failing at 16-QAM and QPSK, every    R28       tb-short
                    retry rescued before its cutoff
worst_qpsk          every first decode failing at 256-QAM after QPSK, slow  R20, R28  tb-short
                    corner
profile_cycle_long  profile_cycle over 1,200 codewords in Rician fading,    --        tb-long
                    drift and CRC errors, payload rate of every profile
adapt_long          adaptation through joint fades over 3,000 codewords,    --        tb-long
                    payload rate of every profile and latency at every
                    change
misread_long        misread and stuck modulations over 1,000 codewords      R29       tb-long
loss_long           joint losses of two codewords and 1 ms at every         R32       tb-long
                    modulation and after changes both ways
rescue_long         retry_rescue over 604 codewords at the slow corner      R28       tb-long
worst_qpsk_long     worst_qpsk over 800 codewords                           R20, R28  tb-long
events_mod_long     resets, clock stops, a dead link and header errors      R6, R31   tb-long
                    under modulation changes
planted ledger      the ledger's J or N or the first-decode limit planted   R20       tb-plant-ledger
                    in copies of the scheduler and the model, run on
                    worst_mixed; passes only when the first-decode or
                    retry check fails
scheduler unit      the code decision's three rows, magnitude ties, the     R25, R26  sched-test
                    last decided code against A's identifier, its unset
                    state after a clk_dec reset and an outage, record
                    words 10 and 11, the overruled counts, the target age
                    limit at 64-QAM and 16-QAM, and the ledger's debt
                    after wrong announcements, a lone copy's among them
model unit          the code decision in the model at each threshold        R25, R26  model-test
                    boundary, a sweep of 50,000 random copy pairs against
                    the rule, and the unset state at power-up, after a
                    clk_dec reset and after an outage
decoder unit        job interface against the model, section 17.5           --        decoder-unit
statistics unit     section 10.10 statistics rows, flush, saturation,       R5        stats-unit
                    sweep, windows, four copies at the burst rate, ENABLE
                    cleared in mid-traffic, a receive reset requested
                    while that clock is stopped, ten sweeps queued past
                    the flush FIFO credit (section 9.6)
HyperRAM unit       section 10.10 HyperRAM and capture rows, power-up,      --        hram-unit
                    sweep, RMW, host commands, throughput, drop counters
                    at 2^32 - 1 from a bench preload, HRAM_LENGTH
                    outside 1 to 64
capture unit        staging load, decoder priority, busy rule, clk_dec      --        capture-unit
                    reset during a load
host unit           QSPI protocol, device registers, IRQ, reset requests,   --        host-unit
                    access after a clk_sys reset, CS_N first sampled at
                    the first edge out of and the last edge in that reset,
                    PLL_LOST across a loss of lock, a clk_sys reset and
                    the board reset, receive reset requests during clock
                    stops of 0.5 to 3 µs
line coverage       rtl/ lines hit by the CI traces, release bar 90 %       --        tb-coverage
receive unit        training through a burst of short gaps, eight passes    R4        rx-unit
                    each with a far-end timing step late in a tap step,
                    header and payload cases, clock stop, descriptor drops
netlist smoke       clean, resets and fading on the synthesized netlist     --        gate-smoke-all
                    against the RTL, irq_n's enable and level in the pin
                    digest and each of its changes in time
four-state          60 µs in Icarus from power-up, no unknown control       --        four-state
                    output
==================  ======================================================  ========  =========

The reset_edges trace places the accesses below at the release of each
domain reset, which the reset observer reports five cycles ahead (the fall
of the synchronized request) and at the first edge that samples the reset
low. Frames, descriptors, jobs, events, totals and records are compared by
the model as in every trace.

=======  ============================================  ======================================================
Reset    Access placed at the release                  Outcome checked
=======  ============================================  ======================================================
clk_sys  QSPI write of HRAM_COMMAND whose CS_N is      served, and refused by the controller with OVERRUN
         first sampled low at the first edge out of    and BUSY set
         reset (first clk_sys reset)
clk_sys  the same write sampled low at the last edge   ignored, OVERRUN clear
         in reset (second clk_sys reset)
clk_sys  the statistics RMW requests waiting in the    the first request taken in its first cycle, which is
         flush FIFOs when hram_ready rises             two cycles after the first ready cycle; no RMW or
                                                       host command taken before hram_ready
clk_dec  a descriptor of branch A pushed during the    popped at the first edge out of reset
         reset
clk_dec  a capture load in progress (codeword 135),    the load abandoned and not stored, the codewords
         and the first capture offers after the reset  offered after the reset (146 and 150) stored and
                                                       equal to the model
rx_a,    the reset requested in the middle of a frame  the cut frame gives no descriptor
rx_b     (codewords 9 and 16)
rx_a,    the first frame after training                accepted, with its sync word no more than one frame
rx_b                                                   gap (278 cycles) after the first aligned cycle
=======  ============================================  ======================================================

Some accesses cannot be placed in the first cycle. The statistics flush,
the capture writer and the host command register share the clk_sys reset
with the HyperRAM controller, which accepts nothing until hram_ready rises
0.98 ms after the release, so the statistics request is placed at that rise
instead. No capture request can wait for it, because no offer is taken
while capture_enable is low, and a host command reaches the controller no
earlier than the end of its QSPI write. A capture offer comes from the scheduler, which restarts empty
with clk_dec, so the first offer after a clk_dec reset comes at the first
cutoff after it.

A receive domain retrains for about 75 µs after its reset, so no frame can
meet the first cycle after the release, and the first frame that the framer
can take after training is tested instead. The trainer raises aligned only
once its verify step has seen a whole idle cycle, and in reset_edges
training ended 0.37 µs after the end of a frame on both branches, so the
next sync word started 241 (rx_a) and 242 (rx_b) cycles after the first
aligned cycle. A reset requested 2.4 µs later ended training at the same
cycle, because the training steps finish on idle bytes. By reasoning, not
tested, a sync word in the first aligned cycle would need a frame that starts about 40 byte times after
the previous one ends, and the traces keep the link's own spacing of 278
idle bytes, so the case is placed 241 cycles from that cycle.

The capture_resets trace (run with +capture_edges) places failed codewords
at three clk_sys resets and one clk_dec reset, with failures one in four
codewords once the HyperRAM is ready. Its cases and their outcomes (section
10.3) are listed below. The reset times were set from the observed offer
and reset cycles of the RTL, so a change of the scheduler's or the reset
path's timing can move a case off its cycle, and the check then fails
because the case did not occur.

=======  ============================================  ======================================================
Reset    Offer placed                                  Outcome checked
=======  ============================================  ======================================================
clk_sys  codeword 10 being written and 12 dropped as   neither stored nor counted, the staging buffer found
         busy when the first reset starts              handed over at the start of the reset
clk_sys  codeword 13 offered 0.75 µs into that reset   refused, capture_dropped clear
clk_sys  codeword 15 offered 43 ns (four clk_sys       refused, capture_dropped clear
         cycles) after the release of a second
         reset, which falls in the power-up wait of
         the first
clk_sys  codeword 121 offered 1.9 µs before a third    the load completed and released uncounted, not stored;
         reset, so its load is in progress             the staging buffer found loading at the start of the
                                                       reset
clk_dec  codeword 104 offered in the first cycle of    refused, its event lost
         the reset
clk_dec  codeword 115, the first offered after that    taken and stored, 125.7 µs after the release
         release
=======  ============================================  ======================================================

The check fails if a case does not occur, if any offer is taken in a clk_dec
reset or more than six clk_dec cycles after clk_sys entered reset or lost
hram_ready, or if a refused offer's event reports the staging buffer busy.
Codewords 210 and 216 are stored and 212 is dropped as busy after the last
ready line, so CAPTURE_WRITE_INDEX reads 2 and CAPTURE_DROPPED_BUSY 1, and
the model gives no capture line for any earlier codeword.

The dec_announce trace (run with +announce_reset) places a clk_dec reset
from the observed announcement of codeword 21 and the observed delay from
the end of the RESET_REQUEST write to the first reset cycle (64 ns at the
66.67 MHz clk_dec), so that the scheduler first samples the reset two
clk_dec cycles after the announcement. The first status was once written
three edges after the announcement, so this reset would have left the frame
with the status of the codeword 16 sequence numbers earlier. The check fails
if no clk_dec reset falls one or two cycles after a data announcement, so a
timing change in the scheduler or the reset path shows as a missing case.
The end of the write lies 34 ns before this announcement, so the model
places the reset after its first reset cycle (section 16.2) and compares
the frame of codeword 21 with its rule.

The irq_resets trace (run with +irq_at_reset) serves the interrupt just
ahead of each reset request and in the first access after each release,
whatever the pin, and after a clk_sys reset reads IRQ_MASK and writes it
again in that access. A receive reset sets its LINK_A_CHANGE or
LINK_B_CHANGE source when the link unlocks and again when it relocks, and
the next request follows the relock before any regular service, so the
services ahead of the clk_dec and clk_sys requests clear a set source.

17.5 Decoder unit test
----------------------

The decoder unit test drives ldpc_decoder alone in Verilator without timing.
A behavioural bank answers every chan_rd_en with the word of the requested
source, slots and column three cycles later, and drives random bits in every
other cycle. The bank holds noisy codewords made with the model's encoder and
demapper, with Gaussian noise on the 16-PAM samples and the matching noise
weight. Every job's 1,920 decoded bits, iteration count and success flag are
compared with the model's decoder, and the hard decisions must arrive as 20
consecutive cycles in column order after done_valid. The scenarios are listed
below.

===================  ==========================================================
Scenario             Jobs
===================  ==========================================================
lone                 noise of 30, 45, 55, 60 and 63 LSB, sources A, B and
                     summed, one job at a time, limit 8
edge                 all-zero LLRs, full-scale LLRs with and without 40
                     flipped bits
limits               limits 1 to 8 on codewords at 75 LSB of noise
pair                 two jobs offered in consecutive cycles
stream               40 jobs offered in every cycle, mixed sources and limits
abort                abort after 1, 30, 200 and 600 cycles beside a job that
                     must finish untouched, then a job after the abort
===================  ==========================================================

The test reports the cycles from accept to done of every job that ran alone,
fits them against the iteration count, and gives the loop latency P from the
per-layer cost of d + P + 1 cycles with d = 20. It prints the count of passed
and failed jobs and exits non-zero on any failure.

17.6 Make targets
-----------------

The targets are listed below. tb-short and tb-long need the model's programs
in build/model/bin.

===================  ==========================================================
Target               Action
===================  ==========================================================
tb-build             verilates the image with the observers and the testbench
tb-short             runs every CI trace with a limit of 180 s each and prints
                     the count of passed and failed traces
tb-long              runs the long traces with a limit of 3,600 s each
tb-plant-ledger      builds copies of the scheduler and the model with
                     PLANT_JOB_SWITCH and PLANT_CYCLES_PER_PERIOD as the
                     ledger's J and N (18 and 863 by default) and
                     PLANT_FIRST_LIMIT as the scheduler's first-decode limit
                     (8), runs PLANT_TRACE (worst_mixed) and passes only
                     when the first-decode or retry check fails
tb-coverage          builds with line coverage, runs the CI traces, merges the
                     counts and reports rtl/ against the bar of 90 %
decoder-unit         builds and runs the decoder unit test
stats-unit,          build and run the statistics, HyperRAM controller,
hram-unit,           capture staging and host register benches
capture-unit,
host-unit
gate-smoke-all       runs clean, resets and fading on the synthesized netlist
                     and the RTL and compares them
four-state           runs the whole image four-state in Icarus for 60 µs
mutants              plants each live row of tests/mutants/table.csv that is
                     marked for CI in a copy of the tree; a row counts as
                     caught only when the copy lints and builds and its check
                     then fails, and a row that does not lint or build fails
                     the run as invalid; the run also fails when a target has
                     no live row or an equivalent or invalid row has no
                     replacement
===================  ==========================================================

The planted-fault table, its targets and the outcome of the last full run
(`tools/mutants.py run --all`) are given in tests/mutants/README.md. Rows
outside the CI set are planted by `tools/mutants.py run --live`.

A single trace can be run as follows, with its results in the folder given.

::

   build/tb/top/Vfigurehead_top --trace build/traces/clean.trace --dir run \
       --model 'build/model/bin/fhmodel --trace {trace} --observed {observed} --out {expected}' \
       --compare 'build/model/bin/fhcompare --observed {observed} --expected {expected}'

A file tests/cases/<name>.tb, when present, adds its words to the command
line of that trace's run, for example --tail-us 400.
