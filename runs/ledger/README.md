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

## 9. Adaptive modulation

From commit c8c1d11 the ledger is credited the announced period of the
codeword after each event (767, 1,023, 1,535 or 3,071 cycles), chooses its
targets by age (specification 8.5), may grant twice per event, and repays
an announcement that proved too long from the credits that follow. The
streams of sections 2 and 7 are unchanged by this, byte for byte in
fhledger's output at commit ad314c6 against 6d8b6a1. fhledger then runs,
with 500 codewords per stream and both copies of every codeword present,
every first decode failing at eight iterations, each with the codes of
section 2 (rate 3/4, alternating, runs of three, random) and readiness at
its latest or drawn:

- a stream of each modulation below 256-QAM,
- a third of the stream at QPSK, then 256-QAM,
- the modulation changing at every codeword (256-QAM, 64-QAM, 16-QAM, QPSK
  in turn) or drawn per codeword,
- 256-QAM with both copies announcing QPSK at every twentieth codeword, or
  at every codeword,
- 64-QAM, 16-QAM and QPSK with a lone copy misread as 256-QAM at every
  twentieth codeword, ready up to 2,304 cycles late because it waits for
  the announced copy, with the codewords behind it held.

The results of `fhledger --codewords 1500` at commit c8c1d11 are listed
below, one row per group of streams. Latest and margins are in clk_dec
cycles after RT(n) and before the cutoff; the bound's margin is the cutoff
less the finish of the bound of specification 8.6 with H and the lag
measured.

| Streams | Rows | Grants per stream | First decode latest | Least grant margin | Queue | Misses | Beyond the bound | Largest H | Largest lag | Bound's margin |
|---------|-----:|------------------:|--------------------:|-------------------:|------:|-------:|-----------------:|----------:|------------:|---------------:|
| 256-QAM, sections 2 and 7 | 18 | 0 to 1,053 | 2,502 | 2,557 | 2 | 0 | 0 | 1,448 | 2,325 | 957 to 2,634 |
| 64-QAM | 8 | 498 | 2,607 | 2,591 | 2 | 0 | 0 | 1,342 | 2,607 | 341 to 1,335 |
| 16-QAM | 8 | 499 to 998 | 2,657 | 2,377 | 3 | 0 | 0 | 2,314 | 2,657 | -1,013 to 616 |
| QPSK | 8 | 1,000 | 1,850 | 4,518 | 1 | 0 | 0 | 722 | 1,850 | 664 to 677 |
| QPSK then 256-QAM | 8 | 330 to 497 | 2,502 | 3,323 | 2 | 0 | 0 | 870 | 2,039 | 664 to 669 |
| change every codeword | 8 | 377 to 467 | 2,174 | 1,646 | 2 | 0 | 0 | 2,136 | 2,174 | -2,990 to -1,924 |
| drawn modulations | 8 | 425 to 559 | 2,988 | 869 | 3 | 0 | 0 | 2,272 | 2,907 | -3,194 to -2,186 |
| QPSK announced every 20th | 4 | 50 | 3,735 | 1,459 | 3 | 0 | 0 | 2,166 | 2,440 | -2,871 to -986 |
| QPSK announced every time | 4 | 2 to 252 | 3,408 | 1,380 | 4 | 0 | 0 | 2,200 | 3,207 | -2,547 to -75 |
| lone misread every 20th | 12 | 450 to 952 | 4,278 | 1,114 | 3 | 0 | 0 | 2,314 | 3,148 | -1,865 to 948 |

No attempt misses its cutoff and no grant starts or finishes after the
bound. The bound's margin is positive for every stream at 256-QAM, 64-QAM
and QPSK and for QPSK followed by 256-QAM, and negative at 16-QAM and for
every stream with changes or wrong announcements. There the bound, with its
term of a whole credited interval, does not show the grants finishing before
their cutoffs, and their margins rest on the accounting alone. The bound's
term for the grant's own event is now the interval less the grant's own
work, which lies inside it, so the 256-QAM margins are larger than those of
section 7.

Two runs shaped the rules. With TARGET_AGE_TICKS at 4,800, so that m - 2 at
16-QAM (4,608 ticks old) was a target, the 16-QAM stream of random codes
missed 7 cutoffs by up to 114 cycles; at 4,032 its least grant margin is
2,454 cycles. Without the debt, the 256-QAM stream with QPSK announced at
every twentieth codeword missed 697 cutoffs (alternating codes) and the one
announced at every codeword 1,783, with first decodes done up to 397,359
cycles after RT(n), because each wrong announcement overdraws up to 1,398
cycles and the stream leaves about 29 cycles per codeword to drain it.

The rule of release 1.2 (targets m - 2 and then m - 3 by sequence distance,
one grant per event) was planted with `fhledger --release-1-2-targets`,
which runs the eight QPSK streams with it. Every grant missed its cutoff,
3,984 in all, and fhledger exited with status 1:

    QPSK, alternate, all fail, latest          998    498        0     1850     6016    -1551     0    498
      miss: codeword 0 attempt 1 done 975.437990 cycles after its cutoff
      miss: codeword 1 attempt 1 done 1551.437990 cycles after its cutoff

Event m + 2 runs about 6,143 cycles after RT(m) at QPSK, so a grant of m
ends past RT(m) + 7,866.7 whatever its size. `make model-test` runs this
plant and fails unless it misses.

The streams take the copies' modulations as right except where a row says
otherwise, and every retry runs to its limit and fails. The lone misread
copies have no retry source, so they add readiness but no grant. No stream
has a misread copy together with the announced one (the profile decision of
specification 8.3 makes it a codeword whose only retry is the other copy),
and the accounting has not been compared with an RTL scheduler that
implements these rules.

## 10. Not covered

No closed form finishes every grant before its cutoff (specification 8.6),
so the grant margins still rest on these streams. The accounting has not
been compared cycle by cycle with the RTL scheduler and decoder. The lone
stall of 14 cycles is above the stall tables of both codes (10 to 12). The
search and the bound leave out codewords whose copies carry different
codes.
