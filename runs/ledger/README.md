<!--
============================================================================
README.md
Record of the cycle ledger's accounting runs
============================================================================
-->

# Cycle ledger accounting runs

The cycle ledger replaces the iteration ledger of R = 10 iterations per
period, because an iteration of the rate-3/4 code costs 88 engine cycles and
one of the rate-5/6 code 80. Every figure below was made by
`build/model/bin/fhledger` at commit 2e32798 (the tool of commit e1e8fde with
the `--cycles-per-period` option added), built by `make model-test`, with
3,000 codewords per stream unless a row says otherwise. Each run takes about
4 s.

## 1. What the accounting covers

fhledger decides each stream at codeword level with the model's own ledger
(specification 8.5) and then runs the attempts on a two-job engine at the slow
corner: 767.85 clk_dec cycles per codeword period and the cutoff 7,866.7
cycles after RT(n). Jobs leave the job queue in the order in which they
entered it, first decodes at readiness and retries 6 cycles after their
event. Each attempt charges J cycles at its start, then one phase per layer
of its code's row weight. A layer's next phase waits for the write-back
stall, taken as 14 cycles for either code, so a partner's phase of 14 or
more covers it and a job alone runs at d + 14 per layer. An attempt is done
39 cycles after its last read. Every job is checked against its cutoff.

The accounting follows the ledger's cost model, not the RTL. It shows that
the ledger's grants fit the engine's time when J and the stall figures hold.
It does not show that the decoder meets J, which is the decoder's measured
figure.

## 2. Results at J = 18

The grant table equals specification 8.5. The streams are listed below. The
first three groups hold both copies with equal codes and every first decode
failing at eight iterations. Readiness is taken at its latest (431 cycles
after RT), alternating between 0 and 431, or drawn from 0 to 431. The random
streams draw the copies (one in eight absent per branch), the codes (the
copies' codes differ in one codeword in four), the iteration count (1 to 8) and the
success (one in three) per codeword. Latest and margins are in clk_dec cycles
after RT(n) and before the cutoff.

| Stream                            | Grants | m - 3 grants | First decode latest | First decode margin | Grant margin | Queue | Misses |
|-----------------------------------|-------:|-------------:|--------------------:|--------------------:|-------------:|------:|-------:|
| rate 3/4, f = 8, latest           |      0 |            0 |               1,916 |               5,950 |            - |     1 |      0 |
| rate 3/4, f = 8, random           |      0 |            0 |               1,922 |               5,945 |            - |     1 |      0 |
| alternate codes, all fail, latest |  1,499 |            0 |               2,486 |               5,380 |        4,411 |     1 |      0 |
| alternate codes, random ready     |  1,499 |            0 |               2,495 |               5,371 |        3,299 |     2 |      0 |
| runs of 3, random ready           |  1,498 |            0 |               2,282 |               5,585 |        3,391 |     2 |      0 |
| random codes, all fail, latest    |  1,493 |            0 |               2,502 |               5,364 |        3,147 |     2 |      0 |
| random stream, seed 3             |  1,932 |          526 |               2,250 |               5,617 |        2,606 |     2 |      0 |
| random stream, seed 2             |  1,951 |          543 |               2,311 |               5,556 |        2,716 |     2 |      0 |

The remaining rows of the run are within these figures. Over all 18 streams
the latest first decode is done 2,502 cycles (37.5 µs) after RT(n) and the
least grant margin is 2,606 cycles (39.1 µs), with no miss. In the
all-failing streams every rate-5/6 event grants one iteration to m - 2 and
every rate-3/4 event grants nothing, so no grant reaches m - 3.

## 3. Job switch

The same streams were run with `--job-switch 24`. Nothing misses, but no
first decode at eight iterations grants anything, because
767 - 48 - 640 = 79 is below one rate-5/6 iteration. A rate-5/6 event at
f = 8 grants one rate-3/4 iteration only while J is 19 or less, and one
rate-5/6 iteration while J is 23 or less.

## 4. Check seen to fail

With `--cycles-per-period 900 --codewords 600` the ledger grants about one
iteration more per event than the engine can run. fhledger reported 12,799
attempts past their cutoffs and exited with status 1, for example

    miss: codeword 34 attempt 1 done 2.581375 cycles after its cutoff
    miss: codeword 35 attempt 1 done 48.734960 cycles after its cutoff

The unit test accounting_sees_an_overdrawn_ledger makes the same check.

## 5. CI traces

`fhledger --trace T` runs the standalone model on a trace and the engine
accounting on its decisions, with the model's nominal readiness times scaled
to clk_dec at the slow corner. `make model-test` runs it on the 15 CI traces,
which all decode with the rate-5/6 code. At commit 3e6bbf2, which added this
option, no attempt missed its cutoff, and the least margins were 3,519 cycles
(capture_resets) to 7,601 (clean). These traces do not load the engine
near a period's capacity, so they add the decoder's real iteration counts to
the check rather than a worst case. With `--job-switch 1000` the fading trace
gave 47 misses and exit status 1, and a trace that cannot be read also gives
exit status 1.

## 6. Not covered

No closed-form bound was reached for the grants' finish (specification
8.6), so the grant margins rest on these streams. The accounting has not been
compared with the RTL scheduler and decoder, and J = 18 is the rate-5/6
figure, not the decoder's measured worst figure for both codes and mixed
pairs. The lone stall of 14 cycles is above the stall tables of both codes
(10 to 12).
