# Code evidence measurement

The threshold table of the code decision (specification section 8.3.1) is
set from the fractions of failed checks that the model measures on the FER
sweep's traces. For every copy with payload_ok, fhevidence takes the
magnitude sum and the syndrome weight under both codes from the ranking's
own function, so a check with a zero LLR among its inputs counts as failed.
The copy's right code is the one its word was encoded with, and the other
code stands for a wrong identifier. Both directions are measured, rate-5/6
words under the rate-3/4 checks and rate-3/4 words under the rate-5/6 checks.

The files were written by `make evidence` at commit 9d4d508, which took
228 s of wall time on one core:

    fhevidence --settings tests/cases/fer_long.cfg --out runs/evidence --chunks 50
    gen_evidence.py
    gen_evidence.py --print --report > runs/evidence/report.txt

fhevidence was run again at 4273dcd, after the code decision of the model
had been merged, and wrote both CSV files byte for byte as committed
(250 s).

## Settings

The traces are those of the FER sweep (tests/cases/fer_long.cfg, Rayleigh
fading with a coherence of 2 codewords, LLR step 0.5, noise-estimate error
5 %), at the sweep's eleven SNR points from 18 to 38 dB, both codes, and the
first 50 of its 150 chunk seeds per point (seed 1000 x SNR + chunk). Each
chunk has 2,000 codewords on two branches, so 4,400,000 copies were
measured, 2,200,000 of each code.

## Files

The files below are committed with the table that they produced.

| File | Content |
|------|---------|
| fractions.csv | count, mean and standard deviation of the failed fraction and the mean zero-LLR fraction z, per figure, checks code, word code and bin |
| histograms.csv | syndrome-weight histograms of the same groups, except the 512-wide figure |
| report.txt | gen_evidence.py --print --report, the tables quoted below |

The figures in fractions.csv are `magnitude_sum` (the table's 16 bins of
2,048), `magnitude_sum_fine` (68 bins of 512, four per table bin, eight in
bin 15), and `magnitude_sum_equal` and `noise_weight_equal`, which split the
copies into bins of equal population for the comparison of the two quality
figures.

## Result

The table was generated from the worst quarter of each bin. Its right-code
fraction is the largest mean among the bin's 512-wide quarters and its
other-code fraction the smallest, each with the largest standard deviation
among them. T is their midpoint when it lies at least two deviations from
both, and M + 1 otherwise, so that every copy of such a bin is consistent.
The bins that carry evidence are listed below (counts of checks, standard
deviation in parentheses).

| Code | Bin | Magnitude sum | Right, worst quarter | Other, best quarter | T |
|------|-----|---------------|----------------------|---------------------|---|
| 0 (rate 5/6) | 15 | 30,720 to 34,560 | 101.7 (14.9) | 192.1 (10.7) | 147 |
| 1 (rate 3/4) | 14 | 28,672 to 30,719 | 183.9 (20.5) | 307.8 (13.6) | 246 |
| 1 (rate 3/4) | 15 | 30,720 to 34,560 | 118.8 (19.1) | 288.1 (13.0) | 203 |

Every other entry is 385 for rate 5/6 and 577 for rate 3/4. Rate-5/6 bin 14
missed the two-deviation test by 4 checks (gap 58.1 against 62.0), and
rate-3/4 bin 13 by 7 (77.2 against 84.4).

The misdecision rates implied by the measured histograms in the bins that
carry evidence are listed below. A right copy judged inconsistent is the
error that sends a codeword to the wrong code when that copy is the cleaner
one.

| Code | Bin | Right copies | Right judged inconsistent | Other copies | Other judged consistent |
|------|-----|--------------|---------------------------|--------------|-------------------------|
| 0 | 15 | 1,207,383 | 4.06e-05 | 1,207,397 | 0 |
| 1 | 14 | 123,119 | 2.84e-04 | 123,099 | 0 |
| 1 | 15 | 1,207,397 | 8.28e-07 | 1,207,383 | 0 |

In the remaining bins no right copy is judged inconsistent and every other
copy is judged consistent, by construction. The table below gives, for every
bin, the generated T beside the plain midpoint of the bin's means and the
fractions of right and other copies that the plain midpoint would misjudge.

| Bin | Magnitude sum | Rate 5/6, T | Rate 5/6, midpoint | Rate 5/6, right / other misjudged | Rate 3/4, T | Rate 3/4, midpoint | Rate 3/4, right / other misjudged |
|-----|---------------|-------------|--------------------|-----------------------------------|-------------|--------------------|-----------------------------------|
| 0 | 0 to 2,047 | 385 | 384 | 1.000 / 0.000 | 577 | 576 | 0.994 / 0.006 |
| 1 | 2,048 to 4,095 | 385 | 384 | 0.888 / 0.111 | 577 | 574 | 0.746 / 0.254 |
| 2 | 4,096 to 6,143 | 385 | 382 | 0.601 / 0.394 | 577 | 563 | 0.593 / 0.402 |
| 3 | 6,144 to 8,191 | 385 | 375 | 0.584 / 0.414 | 577 | 544 | 0.538 / 0.455 |
| 4 | 8,192 to 10,239 | 385 | 365 | 0.546 / 0.450 | 577 | 521 | 0.524 / 0.450 |
| 5 | 10,240 to 12,287 | 385 | 352 | 0.530 / 0.465 | 577 | 496 | 0.505 / 0.439 |
| 6 | 12,288 to 14,335 | 385 | 337 | 0.527 / 0.457 | 577 | 471 | 0.467 / 0.433 |
| 7 | 14,336 to 16,383 | 385 | 321 | 0.525 / 0.442 | 577 | 446 | 0.424 / 0.398 |
| 8 | 16,384 to 18,431 | 385 | 305 | 0.481 / 0.448 | 577 | 421 | 0.370 / 0.347 |
| 9 | 18,432 to 20,479 | 385 | 288 | 0.455 / 0.404 | 577 | 396 | 0.302 / 0.264 |
| 10 | 20,480 to 22,527 | 385 | 271 | 0.389 / 0.359 | 577 | 370 | 0.229 / 0.159 |
| 11 | 22,528 to 24,575 | 385 | 252 | 0.314 / 0.254 | 577 | 343 | 0.141 / 0.063 |
| 12 | 24,576 to 26,623 | 385 | 230 | 0.200 / 0.125 | 577 | 311 | 0.065 / 0.009 |
| 13 | 26,624 to 28,671 | 385 | 204 | 0.102 / 0.019 | 577 | 276 | 0.019 / 0.000 |
| 14 | 28,672 to 30,719 | 385 | 174 | 0.023 / 0.000 | 246 | 237 | 0.001 / 0.000 |
| 15 | 30,720 to 34,560 | 147 | 105 | 0.016 / 0.000 | 203 | 154 | 0.001 / 0.000 |

The measured means of each bin agree with the check formula to within 5
checks in every bin below 15, for example rate 5/6 bin 14 at 133.2 and
215.2 against 135.8 and 217.2. The formula at a bin's centre does not describe bin 15,
which runs from about 24.6 dB to clean copies whose LLRs all saturate.

## Quality figure

The magnitude sum and the noise weight W were compared on bins of equal
population (16 requested, 13 and 14 formed, because many copies share the
largest value of either figure). With the midpoint of each bin as its
threshold, the fractions of misjudged copies are shown below for the bins
in which the two figures differ.

| Bin | Magnitude sum | W | Code 0, magnitude sum | Code 0, W | Code 1, magnitude sum | Code 1, W |
|-----|---------------|---|-----------------------|-----------|-----------------------|-----------|
| 3 | 18,554 to 22,311 | 2,057 to 3,086 | 0.4209 | 0.4213 | 0.2837 | 0.2842 |
| 4 | 22,312 to 25,293 | 3,087 to 4,412 | 0.2926 | 0.2933 | 0.1179 | 0.1189 |
| 5 | 25,294 to 27,898 | 4,413 to 6,167 | 0.1218 | 0.1230 | 0.0281 | 0.0287 |
| 6 | 27,899 to 30,241 | 6,168 to 8,574 | 0.0271 | 0.0282 | 0.0035 | 0.0038 |
| 7 | 30,242 to 32,250 | 8,575 to 11,918 | 0.0009 | 0.0014 | 0 | 0 |

Over all copies the magnitude sum misjudges 0.1465 (rate 5/6) and 0.1156
(rate 3/4), and W 0.1467 and 0.1157. The magnitude sum separates the two
fractions slightly better in every bin where they differ, and W is not
better anywhere, so the magnitude sum is kept. The margin is small because
the sweep's noise estimate errs by only 5 %. The magnitude sum is measured
from the copy's own LLRs after scaling and rounding, so it follows the zero
LLRs that raise both fractions, while W carries the front-end's estimate
error. The right-code fractions within a bin spread less under the
magnitude sum (rate 5/6, bin 7: 0.0547 against 0.0570).

## Before and after

The first table came from the formula alone, with each bin mapped to z and
p at its centre through the demapper and the trace channel (commit
7a60354). A second version took the plain means of each 2,048-wide bin
(`make evidence` at 060ec6d). Both are compared below on the measured
histograms, as the fraction of right copies judged inconsistent and of
other copies judged consistent.

| Code | Bin | Formula, T | Formula, misjudged | Plain means, T | Plain means, misjudged | Worst quarter, T | Worst quarter, misjudged |
|------|-----|------------|--------------------|----------------|------------------------|------------------|--------------------------|
| 0 | 12 | 232 | 0.165 / 0.161 | 385 | 0 / 1 | 385 | 0 / 1 |
| 0 | 13 | 204 | 0.102 / 0.019 | 385 | 0 / 1 | 385 | 0 / 1 |
| 0 | 14 | 176 | 0.0174 / 0.0003 | 174 | 0.0229 / 0.0001 | 385 | 0 / 1 |
| 0 | 15 | 127 | 0.0015 / 0 | 105 | 0.0162 / 0 | 147 | 4.1e-05 / 0 |
| 1 | 12 | 315 | 0.044 / 0.017 | 577 | 0 / 1 | 577 | 0 / 1 |
| 1 | 13 | 277 | 0.0176 / 0.0002 | 276 | 0.0194 / 0.0001 | 577 | 0 / 1 |
| 1 | 14 | 239 | 0.0010 / 0 | 237 | 0.0014 / 0 | 246 | 2.8e-04 / 0 |
| 1 | 15 | 179 | 0 / 0 | 154 | 0.0011 / 0 | 203 | 8.3e-07 / 0 |

The plain mean of bin 15 is pulled down by the clean copies, which fail
almost no check, so its threshold of 105 rejected 1.6 % of the right
rate-5/6 copies, those near 25 dB at the lower edge of the bin. The worst
quarter holds the threshold at that edge. The formula table also used
bins 10 to 13, whose fractions overlap by a third or more.

## Other modulations

The table has a row per profile (specification 8.3.1), because the relation
between a copy's magnitude sum and its fractions depends on the
constellation. The 64-QAM, 16-QAM and QPSK rows were measured with the same
fhevidence and `--modulation 1`, `2` and `3`, which generates every
codeword at that modulation, on the SNR grids of the FER sweep at each
modulation (12 to 32, 6 to 26 and 0 to 20 dB in steps of 2 dB), 50 chunks per
point and both codes, 4,400,000 copies each. The generator and the
demapper of every modulation were those of commit 7c3da90, with the model's
trace_llr passing each frame's modulation to the demapper. The three runs
took about 8 minutes side by side and wrote fractions_qam64.csv,
fractions_qam16.csv and fractions_qpsk.csv with their histograms;
`make evidence-modulations` repeats them once the generator takes the
modulation key.

The thresholds follow the rule of the 256-QAM rows, and the bins that carry
evidence are listed below with their misjudged shares from the histograms
(report.txt).

| Modulation | Code | Bin | T | Right judged inconsistent | Other judged consistent |
|------------|------|-----|---|---------------------------|-------------------------|
| 64-QAM | 0 | 14, 15 | 178, 146 | 4.1e-03, 3.0e-05 | 4.9e-04, 0 |
| 64-QAM | 1 | 13, 14, 15 | 278, 242, 202 | 4.4e-03, 1.8e-04, 8.6e-07 | 3.1e-04, 0, 0 |
| 16-QAM | 0 | 14, 15 | 174, 143 | 5.4e-03, 1.8e-05 | 3.2e-04, 0 |
| 16-QAM | 1 | 13, 14, 15 | 271, 238, 199 | 3.3e-03, 1.6e-04, 0 | 1.3e-04, 0, 0 |
| QPSK | 0 | 14, 15 | 171, 143 | 2.0e-03, 6.8e-06 | 7.7e-05, 0 |
| QPSK | 1 | 13, 14, 15 | 266, 233, 198 | 1.9e-03, 9.0e-05, 0 | 1.5e-05, 0, 0 |

A lower modulation carries evidence from a lower bin than 256-QAM, because
its LLRs saturate sooner, and every row has a few copies of the other code
judged consistent in its lowest separating bin, which the 256-QAM rows do
not. The "other" word is a copy of the right constellation under the other
code. A copy demapped with the wrong constellation, which the decision of
two modulations judges, was not measured; that it fails about half the
checks, like a wrong code, is assumed.

## Checks

`make evidence-check` regenerates both outputs from the committed CSV and
compares them with the committed files, lints the package with Verilator,
and compares every `threshold(code, modulation, qbin)` of the package under
Icarus with the header (128 entries). It also edits a copy of the header and requires the comparison
to reject it. The check was seen to fail once on an edited table in the
tree (rate-5/6 bin 0 changed from 385 to 384):

    gen_evidence.py: model/src/evidence_table.h differs from the generated table
    make: *** [model/evidence.mk:34: evidence-check] Error 1

and the Icarus comparison once on the package with threshold(1, 15) raised
by one:

    gen_evidence.py: threshold(1, 15) is 155 in the package, 154 in the header

(both on the table of 060ec6d, which had 154 there).

## Not measured

Only the sweep's channel was measured. Deep fades, Rician fading, other
LLR steps and larger noise-estimate errors were not, and the relation
between the magnitude sum and the fractions moves with the LLR step. The
16 bins of 2,048 put every copy above about 24.6 dB into bin 15 and leave
rate-5/6 copies between 23.3 and 24.6 dB (bin 14) without evidence,
because the right fraction changes by a third across that bin.
