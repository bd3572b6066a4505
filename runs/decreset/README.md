<!--
============================================================================
README.md
Record of the clk_dec reset and late-return runs
============================================================================
-->

# Late copies, late returns and the payload after a clk_dec reset

Three scheduler faults had been found by reasoning and had no test: a late
copy of an announced codeword restarting the scheduler after a clk_dec
reset, a far end returning behind the predicted timeline, and the payload of
a codeword without a finished attempt after a clk_dec reset. Two traces were
written for the first two (tests/cases/late_return.cfg and dec_late.cfg).
Both kill the links for 14 codewords and bring the far end back 125 µs late,
so the empty frame of codeword 24 is announced 7 µs before its first copy
arrives. dec_late adds a clk_dec reset 3 µs after that announcement.

## 1. Before the fix

The two traces and resets were run with the top-level testbench built from
the release RTL and model of commit 7df361f. Both new traces sent codeword 24
twice, first as its empty frame and then with data.

```
late_return: frame 20024 follows frame 20024 out of sequence order
late_return: 564480.000 ns seq 20024: 1 data and 1 empty frames
dec_late:    model: codeword 64024 is announced again after the clk_dec reset at 441881 ns
dec_late:    frame 64024 follows frame 64024 out of sequence order
```

In resets, codeword 9045 was announced before the clk_dec reset without a
finished attempt. It left with attempts 0 and the payload of codeword 9013,
the last one written at its buffer index, which the comparison of that
commit did not check. The
same observation compared with the new model fails.

```
frame 9045: 931 payload bits differ
496 passed, 1 failed
```

## 2. Cause and fix

After a clk_dec reset the scheduler had no record of what it had announced,
so the first present copy set the head whatever its sequence number. In the
outage state a copy behind the head re-anchored it when it was newer than the
last codeword with data, which also took copies whose empty frames had been
sent. Only dropping such copies would not do, because the timeouts announce
each sequence number just before the far end delivers it, so the far end
would never catch up.

The scheduler now keeps the sequence number of the last frame announced
through a clk_dec reset, and only a copy newer than it sets or re-anchors
the head. A stale copy in the outage state discards the held empty frames and
clears the head, so the first copy newer than the last announcement
re-anchors the timeline on its own stamp. The kept number lapses 73.4 to
78.6 ms after the announcement. A codeword's first status is written in the
cycle of its announcement, and the framer sends a zero payload whenever the
status shows zero attempts (specification 8.13, 8.14 and 8.20).

The model predicts the announcement of each empty frame in a gap from the
last data codeword and 118 µs of cutoff, discards the copies that are taken
after their frame's announcement, and names the range in an exact line, in
which fhcompare compares the empty frames exactly. After a clk_dec reset s0
must be newer than the last frame announced before the reset, and a frame
without a finished attempt is compared with a zero payload.

## 3. After the fix

The results below are from the RTL and model of this change.

| Run | Before | After |
|---|---|---|
| late_return | 348 passed, 8 failed in the comparison; coverage failed on 20024 | 367 passed, 0 failed; testbench 247 passed, 0 failed; 18.9 s |
| dec_late | 345 passed, 12 failed in the comparison; coverage failed on 64024 | 367 passed, 0 failed; testbench 247 passed, 0 failed; 18.4 s |
| resets | 497 passed, 0 failed, payload of 9045 not compared | 497 passed, 0 failed, 9045 compared with a zero payload; 24.2 s |

The new checks were each seen to fail once. The new model fails the three
observations of the release RTL as shown above. The testbench built from
this change's checks around the release scheduler and framer fails resets on
the zero-payload rule, and a copy of it whose late-copy prediction was moved
by 100 ns fails late_return.

```
resets:      681590.000 ns seq 9045: crc good, rising edge, code 0, empty 0 source 0 success 0 iterations 0 attempts 0
late_return: 564480.000 ns seq 20024: empty frame of a late copy -100.0 ns from its predicted time
```

The self-check plants four faults into the round trips (a stale payload, a
missing empty frame of a late return, a late copy sent with data, a restart
on an announced codeword), and each is caught. The whole CI set passed in
tb-short with three jobs, 12 of 12 traces in 188 s.

## 4. Not checked

The scheduler unit bench gained the case outage_stale, which fails on the
release scheduler (jobs for 1545, 73 frames against 72) and passes after the
fix, but it has no case with a zero payload. No trace places a clk_dec reset in the few cycles between a
codeword's announcement and its former status write, and none reaches the
lapse of the kept announcement. Place and route, timing, line coverage and
the netlist smoke test were not rerun for this change. The whole image was
synthesized (`make synth`, flow/synth.tcl) with the release scheduler and
framer and with this change, and the check pass found no problem in either.

| Cells | Release | This change |
|---|---|---|
| LUT4 | 30,534 | 30,551 |
| TRELLIS_FF | 27,995 | 28,018 |
| CCU2C | 3,369 | 3,369 |
| TRELLIS_DPR16X4 | 591 | 591 |

The announcement of a codeword with data now waits for a cycle without
done_valid, and the decision's quiet condition includes a push of a held
empty frame, so the clk_dec paths of the scheduler changed in a few places.
Their timing is unmeasured.
