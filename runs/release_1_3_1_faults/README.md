# Release 1.3.1 faults: tests before and after the mend

Two faults of the release 1.3.1 image (RTL of 5691336, tree of f0a9f99)
were each reproduced by new traces of the project's own testbench. The
traces were run with `make tb-short` on a list of the four names, first on
f0a9f99 with the testbench checks of that commit, then on f0a9f99 with the
checks of f61b3f8 (tb/top/checks.cpp copied in, the model and RTL of
f0a9f99), and then on f61b3f8, which mends both. The trace files were
written by the generator of f61b3f8, which writes every earlier trace
byte-identically (compared with cmp on all 46 short and 18 long settings).
LATE_COUNT was read by a local probe bound to the framer's counter, which
was not committed.

## Summary

| Fault | Test | f0a9f99, its own checks | f0a9f99, checks of f61b3f8 | f61b3f8 |
|---|---|---|---|---|
| Frame of copies of two modulations, next codeword missing (case a) | misread_next_missing, misread_next_missing_b | both pass; the six frames of each leave early by the period difference and the air-frame check lists them as not checked | both fail: 6 of 6 air-frame checks, 6 timing checks each | pass; every frame at its air frame's last symbol + 120 µs |
| Decision with evidence that takes a consistent misread copy (case b) | misread_consistent | fails: frames 28112 and 28128 at +11.52 and +3.84 µs, 28113 dropped as late (LATE_COUNT 1 read) | fails the same way | passes |
| Jump of 6 to 15 sequence numbers (case 2) | seq_jump_short | fails: 55 frames with another codeword's status or payload, one 330 ns timing step | fails the same way | passes |

## Case a, the next codeword missing

On f0a9f99 the frame of a codeword of two possible periods moved to the
longer one only when codeword n + 1 had data. With n + 1 lost on both
branches every such frame left at the shorter period. The release's own
air-frame check skipped such frames, so both traces passed there:

    seq 29608: next codeword not at the framer by the launch, frame -3840.0 ns from its air frame's last symbol + 120 us, not checked

The other five frames of each trace were -7,680, -11,520, -23,040, -30,720
and -34,560 ns from the air frame's last symbol + 120 µs, that is 116.16,
112.32, 108.48, 96.96, 89.28 and 85.44 µs after it. With the checks of
f61b3f8, which resolve the period from the next codeword with data across
the gap:

    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      0 passed      6 failed
         259000.000 ns seq 29008: copies of modulations 0 and 1 (air 1), first bit -3840.0 ns from the air frame's last symbol + 120 us
    FAIL first bit at branch A pin time + 120 us, or stamp spacing, within 50 ns      41 passed      6 failed
         259000.000 ns seq 29608: spacing 7680.0 ns, stamps give 11520.0 ns

The mend resolves the period from the next codeword with data: its start
less the announced periods of the sequence numbers between shows where
the air frame ended. The held empty frame of the lost codeword moves with
it, and the mark goes on the first frame announced after the codeword,
here the empty one (specification 8.7, 8.18).

## Case b, a consistent misread copy

B's right copies carry 128 sign errors (syndrome weights 190 and 200
against the bin-15 threshold of 147) and A's misread copies demap into the
codeword (weight 0), so both decisions have evidence and take A's misread
profile. On f0a9f99 the decided copy set RT:

    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      0 passed      2 failed
         301240.000 ns seq 28112: copies of modulations 2 and 0 (air 0), first bit 11510.0 ns from the air frame's last symbol + 120 us
         485560.000 ns seq 28128: copies of modulations 1 and 0 (air 0), first bit 3850.0 ns from the air frame's last symbol + 120 us
    FAIL every codeword leaves once, as data or as an empty frame                     36 passed      1 failed
         312760.000 ns seq 28113: no frame for a codeword with a copy

The mend applies the copy of the shorter period whether or not the
decision had evidence, and the next codeword, which B delivered, keeps
the frame there.

## Case 2, jumps of 6 to 15

seq_jump_short jumps by 5 to 15 every 13 codewords with the code changing
at each jump, so a frame sent with another codeword's status shows in its
code identifier. On f0a9f99, 55 frames were damaged (none at a jump of 5,
then 10 down to 1 for jumps of 6 to 15), for example:

    FAIL output frame CRC, alignment and fields                                      106 passed     55 failed
         347680.000 ns seq 30221: crc good, rising edge, modulation 0 code 1 mismatch 0 no_evidence 0, empty 0 source 1 success 1 iterations 1 attempts 1, expected profile 0/0 mismatch 0

The mend makes the local sequence number count the frames announced:
every held empty frame that a codeword with data discards ahead of it
raises the local offset, so the codeword after a jump takes the next
entry and buffer slot.

The same trace showed a second fault on the first mended build (6c5cd2c):

    FAIL first bit at branch A pin time + 120 us, or stamp spacing, within 50 ns     153 passed      1 failed
         762040.000 ns seq 30278: spacing 11210.0 ns, stamps give 11540.0 ns

A jump of 8 passed in one decision counted eight misses on each branch,
which invalidated both offsets, and with A's offset still slewing after
the start-up the reload stepped the timeline by 330 ns. Gaps of eight or
more passed in one decision now count no misses (f61b3f8).

## Found on the way

- The first mended build applied the shorter copy with evidence too, and
  the scheduler bench's misread_higher then failed four frames by 1,152
  ticks: a 16-QAM codeword read as 256-QAM predicts its successor 1,152
  ticks early, so the successor timed out, re-anchored the head and
  cleared the period's resolution. The timeout after such a codeword now
  waits the period difference longer (specification 8.8).
- outage_early of the scheduler bench failed on the bench's own tag map,
  which took job tags from sequence numbers; it now takes the local
  number, as the top-level testbench does.
- misread_next_missing with the rescue check (trace misread_rescue, a
  listed miss): with the last decided profile unset the decision takes A's
  misread copy, whose shorter period raises the ledger's debt, and B's
  clean copy gets no retry before the cutoff (seq 29024, 29032, 29040 and
  29048). It fails on f0a9f99 and on f61b3f8 alike.
