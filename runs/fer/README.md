# FER sweep

The sweep runs the standalone model over Rayleigh fading traces of both codes
at eleven mean SNRs and counts frame errors for four decode policies. This
run replaces the rate-5/6 sweep made at commit 2695769.

It was made from an export of commit ec17a04 (`git archive ec17a04`) with its
own build folder, so that later builds in the work tree could not change the
binaries under it:

    ROOT=$PWD COMMIT=ec17a04 JOBS=4 model/fer/run_fer.sh

which is what `make fer` runs with the default of four jobs. It took 1,638 s
of wall time on four jobs on a machine shared with other builds, whose load
average was 15.9 and 17.3 when sampled during the run. CPU time was not
measured.

## Settings

The base settings are tests/cases/fer_long.cfg, with code=0 or code=1 set per
chunk. Each code and SNR point from 18 to 38 dB in 2 dB steps gets 150 chunks
of 2,000 codewords, with the chunk seed 1000 x SNR + chunk (1 to 150) for
both codes, so every point has 300,000 codewords and the two codes see the
same fading, noise and information bits (a rate-3/4 word keeps the first
1,728 of them). The LLR step is 0.5, the noise-estimate error 5 % and the
fading coherence 2 codewords.

## Result

The table is runs/fer/fer_table.rst, written by model/fer/fer_table.py. A few
rows are repeated below.

| SNR (dB) | Code | A alone  | Better-ranked | Summed LLRs | Retry policy |
|----------|------|----------|---------------|-------------|--------------|
| 24       | 5/6  | 5.01e-01 | 2.54e-01      | 1.64e-01    | 1.95e-01     |
| 24       | 3/4  | 3.69e-01 | 1.39e-01      | 8.77e-02    | 1.04e-01     |
| 30       | 5/6  | 1.61e-01 | 2.66e-02      | 1.48e-02    | 1.58e-02     |
| 30       | 3/4  | 1.10e-01 | 1.24e-02      | 7.17e-03    | 7.72e-03     |
| 38       | 5/6  | 2.68e-02 | 6.17e-04      | 3.30e-04    | 3.57e-04     |
| 38       | 3/4  | 1.79e-02 | 2.47e-04      | 1.47e-04    | 1.60e-04     |

The script's summary lines were:

    run time 1638 s, largest upper 95 % bound / estimate 1.34, fewest errors behind an entry 44
    rate 5/6, Better-ranked: 1 % FER at 32.2 dB
    rate 5/6, Summed LLRs: 1 % FER at 30.9 dB
    rate 5/6, Retry policy: 1 % FER at 31.0 dB
    rate 3/4, Better-ranked: 1 % FER at 30.5 dB
    rate 3/4, Summed LLRs: 1 % FER at 29.2 dB
    rate 3/4, Retry policy: 1 % FER at 29.4 dB
    rate 3/4 lies below rate 5/6 at every SNR and in every column

The rate-3/4 curve lies below the rate-5/6 curve at every SNR of the sweep
in every column, as the plan requires, and gains 1.7 dB at 1 % FER on both
the better-ranked branch and the summed LLRs. Branch A alone reaches 1 % in
neither code. One undetected error was seen at rate 5/6 (28 dB) and none at
rate 3/4.

Every rate-5/6 count equals that of the sweep at 2695769, chunk for chunk,
because the traces of the release's settings are byte-identical and the
model's rate-5/6 decisions did not change (chunk 24001: 997, 521, 326 and 392
errors both times).

## Before and after

| 1 % FER               | Sweep at 2695769 (rate 5/6) | This sweep, rate 5/6 | This sweep, rate 3/4 |
|-----------------------|-----------------------------|----------------------|----------------------|
| Better-ranked branch  | 32.2 dB                     | 32.2 dB              | 30.5 dB              |
| Summed LLRs           | 30.9 dB                     | 30.9 dB              | 29.2 dB              |

## Not checked

The retry column was made under the release's iteration ledger (R = 10
iterations per period), because the cycle ledger at the new clk_dec was not
yet in this branch. It is not the retry policy of the rate-3/4 image and has
to be made again with the cycle ledger. The first-decode columns do not depend
on the ledger.

At 38 dB the rate-3/4 entries rest on 44 (summed LLRs), 48 (retry policy)
and 74 (better-ranked) errors, below the 99 of every other entry, so their
intervals are the widest of the table. Mixed-code streams and codewords whose
branches name different codes were not swept. The sweep uses ideal stamps and
no clock or reset events, so it says nothing about the timeline. The fading
is block fading per codeword, and slow fades lasting many codewords were not
swept.

fer_table.py's curve check was seen to fail on tests/cases/fer/above, where
one rate-3/4 count was raised above the rate-5/6 one, and `make model-test`
runs it on that folder and on tests/cases/fer/below.
