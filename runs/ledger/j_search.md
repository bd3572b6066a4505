<!--
============================================================================
j_search.md
Search for a stream that needs the job switch charge
============================================================================
-->

# Job switch search

The ledger charges the job switch J twice per event, once for the first
decode and once for the grant. On the worst-case streams every first decode
runs eight iterations, and 767 - 640 - 2J grants one iteration for every J
from 0 to 19, so a ledger without J had never been seen to fail. The search
below looks for a stream on which the ledger without J asks the engine for
more cycles than a period holds, so that the backlog grows until attempts
miss their cutoffs.

## 1. Search space

Every position of a stream is one of 19 kinds: absent on both branches, or
both copies present with one code (0 or 1) and a first decode that either
succeeds after 1 to 8 iterations (S0:f, S1:f) or fails at 8 iterations with
both retry sources (F0, F1). Single copies behave like S8 for the ledger and
are covered by it. Copies with different codes are not in the space, because
their sources change with the decided code.

The ledger's state after event m is the number of retry sources still to
grant, and their code, for codewords m - 2, m - 1 and m, which gives 125
states. Each edge of the state graph is one new position, weighted with the
engine cycles of its event: J + f x E for the first decode and J + g x E for
the grant, with the engine's J at 18 and the ledger's J at 0 or 18.
`fhledger --search 12` finds the heaviest closed walk of each length from 1
to 12, which is the heaviest periodic stream of that period, and Karp's
maximum mean cycle, which bounds every stream of any length. The figures
below were made by `build/model/bin/fhledger` at commit 0f51808.

The heaviest streams are listed below, in engine cycles per codeword against
the period of 767.85 cycles at the slow corner.

| Ledger J | Period 1 | Period 2 | Period 3 | Periods 4 to 12 | Any stream | Heaviest stream |
|---------:|---------:|---------:|---------:|----------------:|-----------:|-----------------|
|       18 |   756.00 |   760.00 |   758.67 |  759.20 to 760.00 |     760.00 | F0 S1:1 |
|        0 |   756.00 |   776.00 |   769.33 |  772.00 to 776.00 |     776.00 | F0 S1:5 |

With J charged no stream asks more than 760 cycles per codeword, 7.85 below
the period. Without J the stream F0 S1:5 asks 776. Each F0 event grants the F0
codeword two back one rate-5/6 iteration from the summed LLRs (756 cycles),
and the S1:5 event after it grants the same codeword's second retry four
iterations, where the ledger with J grants three
(18 + 440 + 18 + 4 x 80 = 796 cycles). The excess of 8.15 cycles per codeword
holds while the engine's job switch is above 13.9 cycles, because each pair
of codewords runs four attempts.

The stream suggested by the grant table alone, a rate-5/6 first decode of 4
iterations granting five rate-3/4 iterations (796 cycles), does not
overdraw. Its F1 targets grant nothing at eight iterations (722 cycles), and
F1 S0:4 averages 758.85 cycles per codeword on the engine.

## 2. Engine accounting

`fhledger --pattern F0 --pattern S1:5` runs the stream on the two-job engine
of runs/ledger (3,000 codewords, readiness 431 cycles after RT). The results
are listed below.

| Stream | Ledger J | Engine J | Cycles per codeword | First misses at | Misses | Least grant margin |
|--------|---------:|---------:|--------------------:|----------------:|-------:|-------------------:|
| F0 S1:5 | 18 | 18 | 735.88 | none | 0 | 2,761 |
| F0 S1:5 |  0 | 18 | 775.85 | codeword 226 | 4,755 | -35,302 |
| F0 S1:5 |  0 | 15 | 769.86 | codeword 812 | 1,998 | -7,548 |
| F0 S1:5 |  0 | 14 | 767.86 | none | 0 | 1,635 |
| F0 S1:4 |  0 | 18 | 771.83 | codeword 444 | 3,495 | -16,421 |

## 3. Trace

tests/cases/job_switch_long.cfg builds the stream as a trace of 1,200
codewords at the slow corner of worst_mixed_long. The rate-5/6 codewords are
sent at 10 dB on both branches and fail every attempt. Each rate-3/4
codeword carries `target_iterations = 5`, so the generator raises its SNR in
steps of 0.1 dB until the model decodes it in five iterations. On the first
200 codewords the model's first decodes were 100 of 100 rate-5/6 at eight
failed iterations and 100 of 100 rate-3/4 at five, and the grants were one
and three iterations as in the table of specification 8.5. The standalone
model's decisions on the whole trace give the results below
(`fhledger --trace`).

| Ledger J | Engine J | Jobs | Misses | Least margin |
|---------:|---------:|-----:|-------:|-------------:|
| 18 | 18 | 2,394 | 0 | 3,026 |
|  0 | 18 | 2,394 | 1,073, from codeword 244 | -12,046 |
|  0 | 16 | 2,394 | 611, from codeword 464 | -4,658 |
|  0 | 15 | 2,394 | 125, from codeword 872 | -1,067 |
|  0 | 14 | 2,394 | 0 | 2,158 |

## 4. Testbench

The trace was run on the RTL with the testbench of this branch (the
assertion tb_output_order included), unplanted and with
`PLANT_JOB_SWITCH=0 PLANT_CYCLES_PER_PERIOD=767 PLANT_TRACE=job_switch_long
PLANT_TIME_LIMIT=1500 bash tb/top/plant_ledger.sh`, which plants J = 0 in
copies of the scheduler and the model. Both ran the testbench and RTL of
commit 5e51af1, and each took about 21 minutes. The results are listed below.

| Run | Retries granted | First decodes, least margin | Retries, least margin | Checks |
|-----|-----------------|----------------------------:|----------------------:|--------|
| J = 18 | 595 of 1 iteration, 593 of 3, 2 of 4 | 97.0 µs | 57.8 µs | 17,239 passed, 0 failed |
| J = 0 | 595 of 1 iteration, 593 of 4, 2 of 5 | 90.3 µs | 40.7 µs | 17,239 passed, 0 failed |

The plant was not caught:

    ok   every first decode runs eight iterations unless it converges               1197 passed      0 failed
         least margin of a first decode to its cutoff 90.3 us
    ok   every granted retry runs and is done by RT + 11,800 ticks                  1190 passed      0 failed
         least margin of a retry to its cutoff 40.7 us
    plant j0_n767_f8_a0_job_switch_long: not caught

Without J the grants are those of the model's ledger without J, and the
retries lose 17 µs of margin, but the margin holds from the start of the
trace to its end. The engine accounting overdraws this stream only when
each attempt costs more than 13.9 cycles of job switch, so on this stream
the RTL spends less than that on average. The charge is therefore needed by
the ledger's cost model, with J = 18 as the decoder's worst measured
figure, and not shown needed by a failing RTL run.

## 5. Not covered

The search leaves out codewords whose copies carry different codes, and it
weights each attempt with the ledger's cost model, not with the decoder's
measured cycles. The RTL's job switch on job_switch_long was not measured,
only bounded by the passing plant. No other stream was run on the RTL with
J = 0, and the trace is not in the long list, which this branch does not
own.
