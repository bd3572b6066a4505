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

## 6. Job switch stream

The search for a stream that needs the job switch charge is recorded in
j_search.md. Over every stream of codewords whose copies agree, the ledger
with J asks at most 760 engine cycles per codeword, and without J the stream
F0 S1:5 asks 776 against the period of 767.85. The accounting misses on it
from codeword 226 with J removed. On the RTL its trace job_switch_long
passes with J planted at 0, with the least retry margin at 40.7 µs against
57.8 µs unplanted, so the plant was not caught.

## 7. Grant bound

From commit 52310a9 fhledger checks every grant of its streams against the
bound of specification 8.6, with the held-back work H and the event lag
taken from the run, and exits non-zero when a grant starts or finishes after
it. Commit d2ad06d holds each grant for its own flight instead of the
1,955 cycles of an eight-iteration rate-3/4 job. The results of the default
run (3,000 codewords per stream) are listed below, before and after that
change.

| Streams | Grants per stream | Beyond the bound | Largest H | Largest lag | Bound's finish before the cutoff, 1,955 | Same, own flight |
|---------|------------------:|-----------------:|----------:|------------:|----------------------------------------:|-----------------:|
| rate 3/4, f = 8 | 0 | 0 | - | - | - | - |
| alternate codes, all fail | 1,499 | 0 | 722 to 820 | 1,718 to 1,728 | 733 to 834 | 2,435 to 2,536 |
| runs of 3, all fail | 1,498 | 0 | 722 to 870 | 1,742 to 1,929 | 594 to 876 | 2,230 to 2,512 |
| random codes, all fail | 1,491 to 1,493 | 0 | 764 to 870 | 2,003 to 2,116 | 497 to 524 | 2,160 to 2,223 |
| random streams, seeds 1 to 6 | 1,863 to 1,951 | 0 | 1,414 to 1,592 | 1,976 to 2,325 | -783 to -229 | 518 to 853 |

The bound holds for every grant, and with each grant's own flight it
finishes all of them before their cutoffs. In the random streams several
events wait behind one first decode, and H reaches twice a period's work.
H and the lag are measured, not derived, so the table shows the bound's
terms on these streams and not a margin for every stream.

With `--cycles-per-period 900 --codewords 600`, where the ledger grants more
than a period holds, 6,832 grants started after the bound and fhledger
exited with status 1, so the check was seen to fail. With
`--engine-job-switch 26` at commit 52310a9 nothing went beyond it, because
the bound had more room than the 16 cycles per event that this adds.

## 8. Late abort and output order

The abort of an attempt still running at its cutoff reaches the decoder at
most 26 clk_dec cycles after the first cycle in which time_now has passed
the cutoff (445 ns at 66.67 MHz), and an attempt whose stop decision comes
in the abort_valid cycle or earlier is used like one in time (specification
8.6). The assertion
tb_output_order, in every testbench build from commit 5e51af1, fails on a
write to a codeword's status or payload after the framer has read its status
slot. It reported no such write on job_switch_long with J = 18 and J = 0,
nor on any of the 26 CI traces (`make tb-short` on the testbench of commit
5e51af1, 26 passed, 0 failed, every log ending in `output_order: 0 writes
after the framer's read`).

The assertion was seen to fail on a planted late abort.
`PLANT_ABORT_LATE_TICKS=400 PLANT_CYCLES_PER_PERIOD=863 PLANT_TRACE=worst_mixed
bash tb/top/plant_ledger.sh` moves the running-slot abort 4 µs past the
cutoff in a copy of the scheduler, with the period planted at 863 so that
retries run late, and passes only when tb_output_order fails. It was caught
(commit 5e51af1, worst_mixed of 100 codewords, about 4 minutes with the
build):

    FAIL every granted retry runs and is done by RT + 11,800 ticks                    54 passed     37 failed
    output order assertion errors: 19
    [762981290] %Error: tb_output_order.sv:36: ... output_order: status 12 written 2025203 after the framer read it
    plant j18_n863_f8_a400_worst_mixed: caught

The runs with the assertion are listed below. Times after the read are in
ps, as the assertion prints them.

| Run | Late writes seen by tb_output_order | output_buffer assertions (1 µs rule) | Result |
|-----|-------------------------------------|--------------------------------------|--------|
| job_switch_long, J = 18 | 0 | 0 | passes |
| job_switch_long, J = 0 planted | 0 | 0 | passes |
| worst_mixed, N = 863 (the target's default) | 0 | 4 | caught by the retry check, 39 of 91 late, least retry margin -0.5 µs |
| worst_mixed, N = 863 and abort 400 ticks late | 19 status writes, 420,042 to 2,550,255 ps after the read | 4 | caught |
| worst_mixed at 22 dB, 100 and 400 codewords, N = 863 and abort 400 ticks late | 0 | 0 | not caught, least retry margin 12.8 µs |

All 19 late writes were status writes of retries that failed, so no payload
word was written late in that run. To see the payload half fail, worst_mixed
was also run at 22 dB (`fhtrace --settings tests/cases/worst_mixed.cfg --set
snr_db=22`, and `--set codewords=400`), where 37 of 80 retries succeed in the
model. Those retries never came late, so the plant wrote nothing after a read
there, and the payload half of the assertion has not been seen to fail. The
default plant, with the abort in place, shows that even a retry 0.5 µs late
writes nothing after the framer's read.

## 9. Not covered

No closed form finishes every grant before its cutoff (specification 8.6),
so the grant margins still rest on these streams. The accounting has not
been compared cycle by cycle with the RTL scheduler and decoder. The lone
stall of 14 cycles is above the stall tables of both codes (10 to 12). The
search and the bound leave out codewords whose copies carry different
codes.
