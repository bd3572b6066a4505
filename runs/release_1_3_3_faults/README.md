# Release 1.3.3 faults: tests before and after the mend

Two faults of release 1.3.3 (RTL of ba450be, tree of 1f2d08b) are mended
in 7430e06 and 64d908a. Three traces of the project's own testbench show
them: capture_jump (rewritten), misread_loss and misread_loss_change
(new). Each was run with `make tb-short` on a list of the three, first on
a worktree of 1f2d08b with the new cfg files copied in (its own checks
and model), and then on the mended tree with fresh traces.

## Summary

| Trace | 1f2d08b | 64d908a |
|---|---|---|
| capture_jump | fails: all 7 capture records hold another codeword's soft bits (720 words each); 1,176 other comparisons pass | passes, 1,183 comparisons |
| misread_loss | fails: 8 of 8 frames of two periods 3.84 µs late (air-frame and pin-time checks), and the model writes 8 undecided-timeout lines | passes, 8 of 8 frames at the air frame + 120 µs |
| misread_loss_change | fails: 8 of 8 frames 3.84 µs early (air-frame, change-of-modulation and pin-time checks); the model comparison passes | passes, 8 of 8 |

## Bank slots after a jump

capture_jump captures seven failed codewords, each followed by 0 to 2
clean codewords and a jump of the far end's numbering by 12, 15, 17, 20,
21, 34 or 1,000. On 1f2d08b the bank slot moved on by the sequence
difference modulo 21, so a codeword after the jump wrote the failed
codeword's slot before the capture read it:

    record 0 (codeword 33006): 720 words differ
    record 4 (codeword 33141): 720 words differ
    ...
    1176 passed, 7 failed

Matching each record's 360 words per branch against the model's LLRs of
every codeword (a scratch program, not committed) gave the source: 33027
for the jump of 12, the codeword right after the jump for 21 (33162), and
for 34 and 1,000, both 13 modulo 21, the seventh and ninth after it. The
counter now takes the next slot at each accepted frame (specification
5.2), so a slot is rewritten only 21 air frames later whatever the
numbers do. A receive-domain reset returns it to the last descriptor's
slot. The receive unit bench models that return, and fails with it
removed from the RTL (run by hand on a scratch copy):

    ERROR 1104607500 ps: branch 1 descriptor seq 15 slot 2 code 0 ok 1 W 60000 sw 194 ms 34560, expected seq 15 slot 1 ...

## Period of a codeword after a loss

misread_loss has eight 256-QAM air frames that A or B reads as 64-QAM,
with and without evidence, with the next one or two codewords lost on
both branches. On 1f2d08b:

    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      0 passed      8 failed
         278200.000 ns seq 32010: copies of modulations 1 and 0 (air 0), first bit 3840.0 ns from the air frame's last symbol + 120 us
    model: codeword 32012 behind a codeword of two possible periods times out within 0.5 us of the next copy, ...

The timeout of the lost codeword waits the period difference longer, so
the next copy passed it first, in one decision like a jump, and the
timeout count that moved the boundary stayed at zero.

misread_loss_change has eight 64-QAM air frames read as 256-QAM, the next
codeword lost, and a run of 16-QAM or QPSK after it. On 1f2d08b:

    FAIL a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns      0 passed      8 failed
         282040.000 ns seq 32410: copies of modulations 0 and 1 (air 1), first bit -3840.0 ns from the air frame's last symbol + 120 us

The first 16-QAM or QPSK copy came after its own timeout at the assumed
256-QAM period, those timeouts moved the boundary on, and its re-anchor
cleared the open resolution. The model comparison passed, because frame
times are checked by the testbench's own checks and not by the
comparison.

The count is now read from the next start alone: the nearest of the
readings RT(n) + L x P + d x D, L from 0 to min(m - n - 1, 31), with ties
to the longer period when n's announcement named it (specification 8.7),
and a re-anchor keeps the resolution open. The model does the same.
misread_jump, whose ties (16-QAM read as 256-QAM with a jump of 9, QPSK
read as 16-QAM with a jump of 1,000) take the longer period by the
announcement, still passes, as do the other CI traces.

## Not run

The three traces were not run on 1f2d08b with the mended model. Case 50
of misread_loss_change loses its codeword on both builds, because its
first decode fails and the first QPSK codeword after it comes past the
ledger's target age (README known issue 47); the model expects it.
