# Release 1.3.2 faults: tests before and after the mend

A jump of the far end's numbering behind a codeword of two possible
periods left that codeword's frame early in release 1.3.2 (RTL of
f61b3f8, tree of 061540c). The new trace misread_jump of the project's own
testbench shows it. It was run with `make tb-short` on a list of the new
traces, first on 061540c with the testbench checks and the scheduler
model of ba450be copied in (tb/top/checks.cpp, model/src/scheduler.cpp,
RTL of 061540c), and then on ba450be, which mends it. The trace was not
run on 061540c with that commit's own checks. Those resolve the period
from sequence numbers as the RTL did, so they would list the early frames
as not checked rather than fail them, as they did for misread_next_missing
in release 1.3.1 (runs/release_1_3_1_faults).

## Summary

| Test | 061540c, checks of ba450be | ba450be, first build (boundary only) | ba450be |
|---|---|---|---|
| misread_jump | fails: 7 of 8 frames of two periods early by the period difference, 7 empty frames sent for numbers that the far end skipped | fails: seq 31657 (QPSK read as 16-QAM, jump of 1,000) early by 23.04 µs, two empty frames for skipped numbers | passes |
| capture_jump (listed miss) | fails as misread_jump, and the capture record of seq 32717 differs in 717 of 736 words | not run | fails on the capture record alone (717 of 736 words) |

## The boundary

misread_jump has eight codewords whose air frame has the longer period
and whose copies name two modulations without evidence, at all six pairs,
with the next air frame's number jumping by 2, 3, 9, 17 or 1,000, twice
behind a codeword lost on both branches. On 061540c:

    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      1 passed      7 failed
         282040.000 ns seq 31610: copies of modulations 0 and 1 (air 1), first bit -3840.0 ns from the air frame's last symbol + 120 us
         754360.000 ns seq 31657: copies of modulations 3 and 2 (air 3), first bit -23040.0 ns from the air frame's last symbol + 120 us
         927160.000 ns seq 32668: copies of modulations 1 and 3 (air 3), first bit -30720.0 ns from the air frame's last symbol + 120 us
    FAIL output frame CRC, alignment and fields                                      119 passed      7 failed
         435630.000 ns: frame for seq 31624, not in the trace

The one frame on time (seq 32683, QPSK read as 256-QAM, jump of 2) met
the old rule by the size of its difference. The resolution compared the
next start with RT(n) plus the announced period of every sequence number
passed, and the numbers of a jump had no air frames. The empty frames of
the skipped numbers then stayed at the shorter period's place, and those
ending 16 ticks before the next frame were sent.

The boundary register now loads RT(n) when the codeword's entry is
created and moves on by the announced period at each timeout only
(specification 8.7). The model counts the gap's codewords that time out,
and the testbench's air-frame check counts the trace's records between n
and the next codeword with data.

## The timeout after a codeword decided on its longer copy

The first build with the new boundary still failed one frame:

    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      7 passed      1 failed
         754360.000 ns seq 31657: copies of modulations 3 and 2 (air 3), first bit -23040.0 ns from the air frame's last symbol + 120 us

A probe of the scheduler's states (a local $display, not committed)
showed a timeout of seq 31658 just after 31657 was created, and the
timeout's period then put the boundary one period on. B's copy of 31657
was read as 16-QAM, so the decision waited for A's QPSK copy and came
23 µs after the shorter stamp, already past the successor's plain
timeout. The timeout's length takes the period difference one cycle
after the entry is created, and a timeout comparison in that cycle fired.
The timeout flag is now held clear for the cycle after create
(specification 8.8). Only a decision later than the successor's plain
timeout can meet that cycle, which at a 256-QAM successor takes a period
difference of more than about 1,700 ticks, so a QPSK air frame. The other
QPSK events passed on the first build: at 58 the successor was lost and
timed out anyway, and at 71 (difference 3,456 ticks, jump of 2) a timeout
in that cycle would still leave the start past half the difference.

## Capture after a jump

capture_jump is misread_jump as first written, with codeword 96 misread
by A. That codeword's first decode fails and B's clean copy gets no retry
(README known issue 57), so it is captured at its cutoff. Its record's
header matches the model, but 717 of the 736 body words differ, and both
branches' areas hold nearly the same soft bits, as a clean codeword's
copies do. Bank slots follow the sequence number modulo 21 (specification
5.2). 32717 has slot 20, the jump of 17 gives the next codeword slot 16,
and the fifth codeword after the jump, 32738, writes slot 20 about 58 µs
after 32717's last symbol, before the capture reads it at about 124 µs.
Variants of the trace with the jump at 97 of 9 or 2 (local scratch files,
not committed) passed, and so did a clean stream with jumps of 21, 42, 20
and 19, because its first decodes read their slots before the next frame
writes them and nothing is retried or captured. The slot rule is not
changed in this release (README known issues).
