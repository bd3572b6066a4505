# FER sweep

The sweep runs the standalone model over Rayleigh fading traces of both codes
at eleven mean SNRs and counts frame errors for four decode policies. The
retries follow the cycle ledger of specification section 8.15 (N = 767
engine cycles per period at clk_dec 66.7 MHz, J = 18, 80 or 88 cycles per
iteration). This run replaces the rate-5/6 sweep made at commit 2695769 and
the first two-code sweep at ec17a04, whose retries still followed the
release's iteration ledger.

It was made from an export of commit 91aaab3 (`git archive 91aaab3`) with its
own build folder, so that builds in the work tree could not change the
binaries under it:

    ROOT=$PWD COMMIT=91aaab3 JOBS=4 model/fer/run_fer.sh

which is what `make fer` runs with the default of four jobs. It took 1,273 s
of wall time on four jobs on a machine shared with other builds. CPU time was
not measured.

## Settings

The base settings are tests/cases/fer_long.cfg, with code=0 or code=1 set per
chunk. Each code and SNR point from 18 to 38 dB in 2 dB steps gets 150 chunks
of 2,000 codewords, with the chunk seed 1000 x SNR + chunk (1 to 150) for
both codes, so every point has 300,000 codewords and the two codes see the
same fading, noise and information bits (a rate-3/4 word keeps the first
1,728 of them). The LLR step is 0.5, the noise-estimate error 5 % and the
fading coherence 2 codewords. Every codeword of a trace has the same code, and
both branches name it.

## Result

The table is runs/fer/fer_table.rst, written by model/fer/fer_table.py. A few
rows are repeated below.

| SNR (dB) | Code | A alone  | Better-ranked | Summed LLRs | Retry policy |
|----------|------|----------|---------------|-------------|--------------|
| 24       | 5/6  | 5.01e-01 | 2.54e-01      | 1.64e-01    | 2.00e-01     |
| 24       | 3/4  | 3.69e-01 | 1.39e-01      | 8.77e-02    | 1.11e-01     |
| 30       | 5/6  | 1.61e-01 | 2.66e-02      | 1.48e-02    | 1.61e-02     |
| 30       | 3/4  | 1.10e-01 | 1.24e-02      | 7.17e-03    | 8.25e-03     |
| 38       | 5/6  | 2.68e-02 | 6.17e-04      | 3.30e-04    | 3.57e-04     |
| 38       | 3/4  | 1.79e-02 | 2.47e-04      | 1.47e-04    | 1.63e-04     |

The script's summary lines were:

    run time 1273 s, largest upper 95 % bound / estimate 1.34, fewest errors behind an entry 44
    rate 5/6, Better-ranked: 1 % FER at 32.2 dB
    rate 5/6, Summed LLRs: 1 % FER at 30.9 dB
    rate 5/6, Retry policy: 1 % FER at 31.0 dB
    rate 3/4, Better-ranked: 1 % FER at 30.5 dB
    rate 3/4, Summed LLRs: 1 % FER at 29.2 dB
    rate 3/4, Retry policy: 1 % FER at 29.6 dB
    rate 3/4 lies below rate 5/6 at every SNR and in every column

The rate-3/4 curve lies below the rate-5/6 curve at every SNR of the sweep in
every column, as the plan requires. At 1 % FER it gains 1.7 dB on the
better-ranked branch and the summed LLRs and 1.4 dB after retries. Branch A
alone reaches 1 % in neither code. One undetected error was seen at rate 5/6
(28 dB) and none at rate 3/4.

The first-decode columns equal those of the sweeps at 2695769 and ec17a04
count for count, because the traces of the release's settings are
byte-identical and the first decodes do not depend on the ledger.

## Before and after

The retry column under the two ledgers is compared below at four points and
at 1 % FER.

| Retry policy         | ec17a04, R = 10, rate 5/6 | 91aaab3, cycle ledger, rate 5/6 | ec17a04, R = 10, rate 3/4 | 91aaab3, cycle ledger, rate 3/4 |
|----------------------|---------------------------|---------------------------------|---------------------------|---------------------------------|
| 24 dB                | 1.95e-01                  | 2.00e-01                        | 1.04e-01                  | 1.11e-01                        |
| 30 dB                | 1.58e-02                  | 1.61e-02                        | 7.72e-03                  | 8.25e-03                        |
| 34 dB                | 2.51e-03                  | 2.52e-03                        | 1.09e-03                  | 1.16e-03                        |
| 38 dB                | 3.57e-04                  | 3.57e-04                        | 1.60e-04                  | 1.63e-04                        |
| 1 % FER              | 31.0 dB                   | 31.0 dB                         | 29.4 dB                   | 29.6 dB                         |

The cycle ledger at 66.7 MHz gives fewer retry iterations than R = 10 did at
75 MHz. The event of a codeword whose rate-3/4 first decode ran eight
iterations leaves a credit of 767 - 18 - 704 = 45 cycles, less than the
retry's own switch and one iteration (18 + 80 or 88), so it grants nothing,
while a rate-5/6 one leaves 109 cycles and grants one iteration of rate 5/6.
The rate-3/4 retry column therefore loses more than the rate-5/6 one (0.2 dB
at 1 % FER against none).

## Not checked

At 38 dB the rate-3/4 entries rest on 44 (summed LLRs), 49 (retry policy)
and 74 (better-ranked) errors, below the 99 of every other entry, so their
intervals are the widest of the table. Mixed-code streams and codewords whose
branches name different codes were not swept. The LLR step of 0.5 was chosen
on the rate-5/6 code and was not searched again for rate 3/4. The sweep uses
ideal stamps and no clock or reset events, so it says nothing about the
timeline. The fading is block fading per codeword, and slow fades lasting many
codewords were not swept.

fer_table.py's curve check was seen to fail on tests/cases/fer/above, where
one rate-3/4 count was raised above the rate-5/6 one, and `make model-test`
runs it on that folder and on tests/cases/fer/below.
