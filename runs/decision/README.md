# Code decision on the top-level traces

The traces with mismatched code identifiers ran through the top-level
testbench against the model with `make tb-short` and `make tb-long` at
commit 0c00cc3, which holds the code decision in the RTL and the model with
the measured threshold table, and all passed bit for bit. The same traces
pass in CI at 22bdba6 and in the release's tb-long at 0a0396c (runs/long).
Mismatched frames carry the code-mismatch flag, lost frames are data frames
with success clear, and the overruled counts are those of the model over the
whole trace, which OVERRULED_COUNT follows since the last clk_dec reset.

| Trace | Codewords | Mismatched | Without evidence | Overruled A, B | Lost (of them mismatched) | Wall time |
|---|---|---|---|---|---|---|
| wrong_identifier | 70 | 24 | 5 | 11, 13 | 10 (3) | 11 s |
| stuck_a | 110 | 77 | 14 | 77, 0 | 0 (0) | 11 s |
| stuck_b | 94 | 49 | 8 | 0, 49 | 10 (1) | 11 s |
| stuck_words | 110 | 92 | 40 | 26, 66 | 0 (0) | 11 s |
| stuck_a_long | 1,198 | 682 | 174 | 682, 0 | 45 (23) | 237 s |
| stuck_b_long | 998 | 530 | 87 | 0, 530 | 11 (6) | 100 s |
| stuck_words_long | 998 | 882 | 548 | 150, 732 | 64 (56) | 224 s |

The mismatched codewords lost under release 1.1's rule (first decode on A
with A's code, one retry on B with B's code) are given below beside those of
release 1.2. The release-1.1 figures of the CI traces come from the
testbench with the release-1.1 RTL and model, and those of the long forms
from the release-1.1 model alone.

| Trace | Release 1.1 | Release 1.2 |
|---|---|---|
| wrong_identifier | 10 of 24 (9 of A's 12) | 3 of 24 |
| stuck_a | 58 of 77 | 0 |
| stuck_b | 11 of 49 | 1 |
| stuck_words | 11 of 92 | 0 |
| stuck_a_long | 513 of 686 | 23 of 682 |
| stuck_b_long | 96 of 530 | 6 of 530 |
| stuck_words_long | 268 of 890 | 56 of 882 |

Under release 1.1, stuck_words' all-zero codewords 12 to 19 left as
rate-3/4 frames with success set; they now leave as rate-5/6 frames. The
losses that remain are the cases of known issue 5: in stuck_words_long
codewords 764 to 787 follow an outage, while the last decided code is unset
and A is the stuck branch, and leave as rate-3/4 frames, and in
wrong_identifier codewords 16, 17 and 50 take a last decided code that lags
a far-end code change.

Each check was seen to fail once on a planted fault in a local copy, not
committed: stuck_words fails with the unset at an outage removed from the
scheduler (frames 9192 to 9207 with code 1 where 0 is expected) and with
the unset at a clk_dec reset removed (frames from 9148 on), and the three
code-decision cases of the scheduler bench fail with the tie given to B.
These plants ran with the formula-only threshold table, before the measured
one was merged.
