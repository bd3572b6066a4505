<!--
============================================================================
README.md
Record of the top-level runs of both codes
============================================================================
-->

# Top-level runs of both codes

## 1. Output frames of both lengths

The first `make tb-short` on the two-code RTL and model (commit 2710666)
failed all 15 CI traces, each on the model comparison alone. Every other
check of the testbench passed. The model refused the first descriptor line
of every observation:

    fhmodel: .../clean/observed.txt:147: unparsed line: desc B 1202 0 1 6622 0 34560 65535

The fault was the testbench's. It still wrote the observation lines of the
rate-5/6 release (no code in desc, job and event lines, no mismatch flag in
frame lines), read 1,984 bits of every output frame and took header bits 44
to 47 as one attempts field. It also sent every link frame with the trace's
header code and could not read a trace with a code per codeword. The
testbench now reads the code identifier in header bits 40 to 43 and collects
1,792 or 1,984 bits by it, takes bit 44 as the mismatch flag, requires bit 45
clear and takes bits 46 and 47 as the attempts. It writes every line in the
format of specification 15.2, sends each branch's identifier from the trace
(code=, id_a=, id_b=), writes STATS_CODE_SELECT for select events and counts
18 or 20 hard-decision columns by the job's code. The netlist driver and
tb/gate/compare_frames.py follow the frame length.

| Run | Commit | CI traces passed |
|---|---|---|
| before | 2710666 | 0 of 15 |
| after | 8e1c11c | 15 of 15 |

## 2. New traces

The new CI traces were run before they were listed. Two of them
fail on one field and stay in the CI list as listed misses.

| Trace | Result | Wall time |
|---|---|---|
| code_switch | fails: job 742 attempt index | 8 s |
| switch_fast | passes | 7 s |
| switch_fade | passes | 7 s |
| switch_outage | passes | 8 s |
| switch_dec_reset | passes after the testbench fix below | 7 s |
| wrong_identifier | fails: 7 retries, attempt index | 8 s |
| worst_r34 | passes | 39 s |
| worst_mixed | passes | 40 s |

The wall times are those of `make tb-short` at commit 525c33f, run three
traces side by side on a shared machine (ci_traces.txt gives every trace's
time). That run, with the traces irq_resets and dec_copies merged from the
integration branch, passed 23 of 25 traces in 2 min 1 s of wall time, the
two failures being the listed misses below. The times of the 25 traces add
up to 319 s. After the next merge (commit 613e424, a comment in the ranking
RTL) the same target gave the same result in 2 min 54 s with the rebuild. The worst-case traces first had 200 codewords and took 154 to
161 s each, close to the 180 s limit of tb-short, so they were cut to 100
and the 800-codeword forms were put in the long list.

### 2.1 Retry of a mismatched codeword (listed miss)

In code_switch and wrong_identifier every codeword whose copies carry
different identifiers is decoded first on A and retried once on B, with B's
code and the grant of the model, and the frames, events and statistics
agree. Only the attempt index of that retry differs. The RTL tags it as
attempt 2 (job_tag[7:6] = 2, the other-copy slot), and the model writes it
as attempt 1, the first retry of specification 8.4's table.

    code_switch, codeword 742 (A code 0, B code 1):
      observed  job 742 2 1 4 4 0 1
      expected  job 742 1 1 4 4 0 1
    wrong_identifier, codeword 812 (A names code 0 for a rate-3/4 codeword):
      observed  job 812 2 1 1 1 0 1
      expected  job 812 1 1 1 1 0 1

wrong_identifier shows the same difference on codewords 813, 816, 817, 826,
827 and 841. Specification 8.4 calls the retry from B the first retry, and
17.2 takes the attempt from job_tag[7:6], so the RTL's tag disagrees with the
specification as written, but the specification does not say in words that
the tag counts retries in order. Either the scheduler tags the retry 1, or
the model and specification 15.2 define the attempt as the source slot. The
testbench is left as it is.

### 2.2 Timeline after a clk_dec reset (testbench fault)

switch_dec_reset first failed 28 frames on output timing, each about 1.09 µs
late against branch A's pin time, with the model comparison passing. Its
second clk_dec reset fell between the scheduler's pop of A's copy of
codeword 17036 (458.000 µs) and its pop of B's (459.740 µs). The scheduler
forgot A's copy, which section 16.2 allows, restarted on B's with both
offsets at zero, and then pulled the timeline back to A at the slew limit.
The testbench had kept A's copy and B's old offset, so it timed those frames
against A's pin time. It now takes a copy popped before a clk_dec reset whose
codeword was not announced before it as absent, and clears both offsets at
that reset. The trace passes, and resets and dec_late still pass. The
integration branch brought the same rule for the copies, timed from the
first reset cycle (trace dec_copies), and the merge keeps that form with
this branch's clearing of the offsets.

## 3. Worst-case streams

worst_r34 and worst_mixed run at the slow corner (front-end clocks +100 ppm,
reference -100 ppm, codeword period 100 ppm short) with every first decode
failing at snr_db 14. B starts three codewords late and trails A by 2 µs, so
the timeline is anchored on A and every codeword is ready about 2 µs after
its reference time. The figures below are from `make tb-short` with the
traces of 100 codewords and the testbench of commit 68bad3e, and from the
earlier runs of 200 codewords (traces of dd15412, testbench of 92ba308).

| Trace | Codewords | First decodes, 8 iterations | Least margin of a first decode | Retries granted | Least margin of a retry | Frames timed against A |
|---|---|---|---|---|---|---|
| worst_r34 | 100 | 97 of 97 | 91.9 µs | 0 | -- | 97, +7.0 to +17.0 ns |
| worst_mixed | 100 | 97 of 97 | 91.5 µs | 65, one iteration each | 70.1 µs | 97, +7.0 to +17.0 ns |
| worst_r34 | 200 | 197 of 197 | not reported | 0 | -- | 197, +7.0 to +17.0 ns |
| worst_mixed | 200 | 197 of 197 | not reported | 119, one iteration each | 70.0 µs | 197, +7.0 to +17.0 ns |

At eight failed iterations a rate-3/4 event leaves 27 cycles after J and
grants nothing, and a rate-5/6 event leaves 91 and grants one iteration of
either code (specification 8.5), so worst_mixed's run of rate 5/6 alone is
the stretch in which every period runs a granted retry. The output rate at
the slow corner was 86,813 codewords per second, 150.0 Mb/s of payload in
worst_r34.

## 4. Planted ledger and first-decode limit

`make tb-plant-ledger` builds copies of the scheduler and the model with the
ledger's J and N planted (and the scheduler's first-decode limit, in the
scheduler alone), runs worst_mixed with the scheduler's own simulation
assertions left running, and passes only when the first-decode or retry
check fails. The runs below were made on commit 525c33f with worst_mixed of
100 codewords, the first-decode limit with the script of the commit that
follows it, which adds that plant.

| Plant | Result | Jobs | Retries failing the retry check | First decodes failing their check | Scheduler assertions |
|---|---|---|---|---|---|
| none (make tb-short) | passes | 162 | 0 of 65 | 0 of 97 | none |
| JOB_SWITCH_CYCLES = 0 | not caught | 162, the same job lines as unplanted | 0 of 65 | 0 of 97 | none |
| CYCLES_PER_PERIOD = 863 | caught | 182 | 39 of 91 | 0 of 97 | 35,031 errors: ready queue above its bound, attempts at their cutoff |
| FIRST_LIMIT = 7, scheduler alone | caught | 188 | 0 of 91 | 97 of 97 | none |

J = 0 changes no grant on the worst-case streams. A rate-5/6 event after
eight failed iterations has credit - J = 767 - 640 - 2J, which grants one
iteration of either code for every J from 0 to 19 and two for none of them,
and a rate-3/4 event grants nothing for any J from 0 up. The plant's job
lines were the same 162 as those of the unplanted run, here and on the
200-codeword form of the trace (316 jobs), so the plant is equivalent on
these streams and no check can see it. N = 863, the period of the 75 MHz
clock of release 1.0, grants two iterations after a failed rate-5/6 first
decode and one after a rate-3/4 one, about 70 cycles per period more than
the engine has. From 731 µs on, 39 retries were aborted, dropped or late:

    FAIL every granted retry runs and is done by RT + 11,800 ticks                    52 passed     39 failed
         least margin of a retry to its cutoff -0.5 us
         731103.102 ns seq 3050 attempt 1: code 0 limit 2, done -425.0 ns before the cutoff
         757865.778 ns seq 3052 attempt 1: code 0 limit 2, done -215.0 ns before the cutoff, aborted
    ok   every first decode runs eight iterations unless it converges                 97 passed      0 failed
         least margin of a first decode to its cutoff 57.1 us

The first of them, attempt 1 of codeword 3050, finished 425 ns after RT +
11,800 ticks without an abort, and its result was counted in the frame
(2 attempts). The scheduler's abort at the cutoff therefore comes up to 28
clk_dec cycles late in an overload. This was seen in the planted run only.
On the 200-codeword form, N = 863 failed 136 of 191 retries from 698 µs on.

The first-decode check was seen to fail with the scheduler's first-decode
limit planted at 7 and the model left at 8. Every first decode failed the
check, and the model comparison failed beside it:

    FAIL every first decode runs eight iterations unless it converges                  0 passed     97 failed
         81238.122 ns seq 3003 attempt 0: code 1 limit 7, 7 iterations, failed

No planted ledger cut a first decode: at N = 863 the first decodes kept at
least 57.1 µs to their cutoff. The defaults of the target are J = 18 and
N = 863, which is caught.

## 5. Line coverage

`make tb-coverage` at commit c4df826 gave 92.6 % of the lines of rtl/ (3,317
of 3,581) over the 25 CI traces, against the bar of 90 %, in 4 min 58 s
with the build. The target failed, as it must, because code_switch and
wrong_identifier fail. decoder_code_store.sv has 6 of its 115 lines hit
(5.2 %).

## 6. Not run

The J = 0 plant was not run on worst_r34, where the grant table gives no
grant for any J. The netlist smoke test was not run with the new frame
lengths, and tb/gate/compare_frames.py was
checked on a hand-made file only (a rate-3/4 frame of 1,792 bits taken, one
of 1,984 bits with code 1 refused).
