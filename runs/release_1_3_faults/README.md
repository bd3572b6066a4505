# Release 1.3 faults: tests before and after the mend

Four faults of the release 1.3 image (RTL of 11c5824) were each reproduced
by a new test of the project's own testbench, run on the release-1.3 RTL and
again on commit 5691336, which mends them. The crossing check's Gray-bus
bound was tightened in the same series. The runs below were made with
`make tb-short` on a list of the named traces, `make reset-unit` and `make
crossings-test`. Register values marked as read were printed by a local
copy of the testbench that dumps LATE_COUNT, EMPTY_DROP_COUNT,
CUTOFF_MISS_COUNT and SCHEDULER_ERRORS at the readout. That copy was not
committed.

## Summary

| Fault | Test | Release 1.3 | 5691336 |
|---|---|---|---|
| A misread copy decided without evidence set the timeline | misread_blind | passed every check, but frame 18620 left 3.84 µs late (123.83 µs after the last symbol) | passes; frame 18620 at the air frame's last symbol + 120 µs |
| The same under a wrong announcement | misread_announced | 3 checks failed: frame 19420 11.53 µs late, 19421 dropped as late (LATE_COUNT 1) | passes; both frames at 120 µs |
| Long forward jump of the sequence number | seq_jump (jumps of 10,000, 16,000, 24,000 and 32,767) | stopped at rx_branch's assertion "descriptor pushed onto 2 waiting, above the bound of 1"; with the assertion's stop lifted, SCHEDULER_ERRORS 0x3, CUTOFF_MISS_COUNT 3, LATE_COUNT 1 (read) | passes: every codeword decoded and timed, no empty frame for the skipped numbers |
| Late misread copy inside a short gap | misread_gap | 6 checks failed: empty frames 26721 to 26723 missing, EMPTY_DROP_COUNT 0 (read) | passes; three empty frames at their predicted times |
| clk_dec missed by a one-cycle board reset or lock loss | reset-unit | 2 of 6 cases failed: dec_reset 0 cycles when the request started on an edge shared with clk_dec | 6 of 6 pass, dec_reset 6 or 7 clk_dec cycles |
| Gray buses bounded by the destination period | crossings-test | the old script passed a time-base bit at 12.40 ns and pointer bits at 10.90 and 11.20 ns into clk_dec | refused; bits below 10 ns pass |

## Timeline of copies of two modulations

On the release-1.3 RTL the top-level testbench held each frame to branch
A's own pin time, which for a copy misread towards a longer period is late
by the period difference, so misread_blind passed although its frame was
late. The check added with the mend holds every frame of copies of two
modulations to its air frame's last symbol + 120 µs. Run on the release-1.3
RTL with that check:

    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      0 passed      1 failed
         393600.000 ns seq 18620: copies of modulations 1 and 0 (air 0), first bit 3860.0 ns from the air frame's last symbol + 120 us
    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      0 passed      1 failed
         393600.000 ns seq 19420: copies of modulations 2 and 0 (air 0), first bit 11530.0 ns from the air frame's last symbol + 120 us

The mend applies the copy of the shorter period when the decision has no
evidence, and moves the frame to the longer period when the next
codeword's start shows it (specification 8.7, 8.18). misread_short covers
that move: a 64-QAM codeword read as 256-QAM on B, both copies below the
separating bins, sent at A's period. With a framer that ignores the mark
(planted, not committed) it fails:

    FAIL first bit at branch A pin time + 120 us, or stamp spacing, within 50 ns      36 passed      1 failed
         470400.000 ns seq 27420: spacing 7680.0 ns, stamps give 11520.0 ns
    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      0 passed      1 failed
         470400.000 ns seq 27420: copies of modulations 1 and 0 (air 1), first bit -3840.0 ns from the air frame's last symbol + 120 us

The scheduler bench (`make sched-test`) checks the same move against its
own reference. With the same planted framer, misread_higher failed with
frames 384 ticks early (frame seq 20002: tick 18710, expected 19094).

## Sequence number jumps

Passing the gap in one decision removed the stall, but the trace then
showed a second fault that the assertion had hidden: the first codeword
after a jump of J with J mod 16 of 0 or 6 to 15 took the table entry and
output buffer slot of a codeword still awaiting its frame, and the
comparison with the model found five frames with nearly every payload bit
wrong (frame 23305: source 1, expected 0, 984 payload bits differ). Entries,
job tags and buffer slots now follow a local sequence number that a gap of
16 or more moves on by one (specification 8.15). The offsets then stepped
by 630 ns at the first jump, because the skipped numbers counted as missed
codewords; a gap of 16 or more no longer counts.

## Not run or not covered

- The register readings above came from an uncommitted testbench copy, and
  the seq_jump run with the assertion's stop lifted used a Verilator
  runtime option on that copy.
- A jump of 6 to 15 sequence numbers still lands on a slot in flight
  (README known issues).
