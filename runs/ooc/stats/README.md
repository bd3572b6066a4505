<!--
============================================================================
README.md
Statistics unit out-of-context runs and their outcome
============================================================================
-->

# Statistics unit out-of-context runs

## 1. Setup

The statistics unit was synthesized with Yosys 0.69 (read_slang, synth_ecp5)
and placed and routed out of context with nextpnr-ecp5 0.11.1 for the
LFE5U-85F in the CABGA554 package, static placer, seeds 1 to 3 side by side,
by flow/ooc/stats.sh at full size (BIN_WIDTH 18). The aims are a third above
the targets: clk_rx_a, clk_rx_b and clk_sys at 133 MHz (100 MHz targets) and
clk_dec at 100 MHz (75 MHz target). Grade 8 was run at the aims, and grade 7
at the aims and again at the targets. The final figures are in
figures_grade8.txt, figures_grade7_aim.txt and figures_grade7.txt beside this
record, all from the RTL of commit 1a49dce.

## 2. Result

Every clock met its target on both grades and every seed. Grade 8 met the
aims except clk_rx_b on seed 1 (130.4 MHz). On grade 7 clk_dec reached its
aim on every seed and clk_sys on seed 2 only, and the receive clocks and
clk_sys stayed 14 % or more above their targets. The figures are listed
below.

| Clock    | Target  | Aim     | Grade 8 at the aims, seeds 1 to 3 (MHz) | Grade 7 at the aims (MHz) | Grade 7 at the targets (MHz) |
|----------|---------|---------|-----------------------------------------|---------------------------|------------------------------|
| clk_rx_a | 100 MHz | 133 MHz | 141.6, 140.8, 150.0                     | 119.6, 120.3, 126.2       | 119.6, 120.3, 126.2          |
| clk_rx_b | 100 MHz | 133 MHz | 130.4, 139.9, 134.7                     | 118.4, 118.3, 114.6       | 118.4, 118.3, 114.6          |
| clk_dec  | 75 MHz  | 100 MHz | 206.2, 206.0, 196.3                     | 175.6, 174.3, 175.4       | 175.6, 174.3, 175.4          |
| clk_sys  | 100 MHz | 133 MHz | 152.6, 160.1, 145.9                     | 129.2, 137.5, 132.9       | 129.2, 137.5, 132.9          |

The grade-7 runs at the targets gave the same figures as those at the aims.
An earlier run of the same RTL at the targets, from another Yosys run,
reached 104.5 to 121.4 MHz on the clocks other than clk_dec, so the grade-7
figures move by about 10 % with the netlist and placement.

The worst receive path runs in one bin copy from the registered RAM data
through the increment's carry chain and the next request flags into the
registered request summary that the take issue reads.

    ERROR: Max frequency for clock 'clk_rx_b': 130.40 MHz (FAIL at 133.01 MHz)
    Info:   clk-to-q  0.40  0.40 Source branches[1].histogram.copies[0].bin_ram.read_data_TRELLIS_FF_Q_4.Q
    Info: 2.45 ns logic, 5.22 ns routing

The unit takes 3,380 LUT4, 448 CCU2C, 7 TRELLIS_DPR16X4 (the codeword flush
queue), 2,046 flip-flops and 12 DP16KD in Yosys, against the requirements'
estimate of 1,800 LUTs and 12 block RAMs. The LUT count is above the
estimate, which was not a target.

## 3. Runs that changed the design

The first netlist kept every bin copy in an EBR with the three-stage
pipeline of the first version of the specification. The EBR's read data
leaves the block 4.26 ns after the clock in nextpnr's grade-8 model, and
stage U added one to it and wrote it back in the same cycle, so the receive
clocks stopped at 94.6 MHz and clk_sys at 89.8 MHz.

    Info:   clk-to-q  4.26  4.26 Source branches[0].histogram.copies[3].bin_ram.bin_memory.0.0.DOB7
    Info:      setup  0.20  10.57 Source branches[0].flush_fifo.storage.0.0.ADA2

Registering the flush push, the overflow flag and the event FIFO's head, and
forming the totals' address by concatenation, left the receive clocks at 92.0
and 93.7 MHz. The LLR copies then moved to distributed RAM, whose output was
registered in stage R, which gave 118.3 MHz on clk_rx_a. The remaining paths
were control: the Gray decode of the far pointer into the FIFO credit, the
FIFO's refill in the cycle of a pop, the drain's count of entries left, the
codeword queue's fill and the take bin chosen through the selected copy. Each
was moved behind a register or rewritten as a comparison of registers, and
grade 8 reached 150 MHz.

Distributed RAM for the bins breaks the requirements, which keep narrow bins
in block RAM. The copies went back to EBR, and the RAM's read data is now
registered in a stage of its own (R2). A read then misses the writes of the
two following cycles, so a second bypass register was added. The first
netlist of this form met the aims on grade 8 but reached only 115.2 MHz on
grade-7 clk_rx_b, through the FIFO credit comparison into the take issue.
The credit comparisons on both sides were registered.

Two attempts to shorten the request summary were withdrawn. Deciding the
half-scale request from the operand instead of the increment's result bit
raised the distributed-RAM version from 2,697 to 3,236 LUT4, and forming
the summary from the other bins' flags left ABC's structure unchanged and
lowered grade-8 clk_rx_a to 127.1 MHz on seed 3.

A bring-up run with 4-bit bins and the flush stalled pushed into a full flush
FIFO, because the credit counted the takes in flight but not the take being
issued. The credit was corrected before any of the runs above at full size
with a stalled flush.

The changes are summarized in the following table (grade 8, seed 1).

| Change                                                     | clk_rx_a  | clk_rx_b  | clk_dec   | clk_sys   |
|------------------------------------------------------------|-----------|-----------|-----------|-----------|
| first netlist, three stages in EBR                         | 94.6 MHz  | 94.6 MHz  | 148.2 MHz | 89.8 MHz  |
| push and event head registered, address concatenated       | 92.0 MHz  | 93.7 MHz  | 156.8 MHz | 99.5 MHz  |
| LLR copies in distributed RAM, codeword stage R2           | 118.3 MHz | 123.1 MHz | 148.2 MHz | 132.3 MHz |
| far pointers decoded into registers, refill after pop      | 138.6 MHz | 140.0 MHz | 188.7 MHz | 130.9 MHz |
| credit, queue and take bin paths registered or rewritten   | 150.1 MHz | 150.8 MHz | 193.4 MHz | 150.9 MHz |
| back in EBR, stage R2 and a second bypass register         | 147.2 MHz | 133.2 MHz | 191.5 MHz | 141.9 MHz |
| credit comparisons registered (final)                      | 141.6 MHz | 130.4 MHz | 206.2 MHz | 152.6 MHz |

## 4. Not checked

nextpnr times only the first synchronizer stage of each crossing and not the
window, whose hold from request to acknowledge is asserted in simulation only.
The data path of the flush FIFOs and of the event FIFO from the write port to
the read port is not timed, and it is safe because an entry is read only after
its write pointer has crossed. The out-of-context placement leaves the unit
free to sit in one corner, while the full image splits the receive sides
between the left and right edges, so these figures are the unit's own.
