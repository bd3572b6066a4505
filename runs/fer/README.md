# FER sweep

The sweep runs the standalone model over Rayleigh fading traces of both codes
at eleven mean SNRs and counts frame errors for four decode policies. The
retries follow the cycle ledger of specification section 8.15 (N = 767
engine cycles per period at clk_dec 66.7 MHz, J = 18, 80 or 88 cycles per
iteration), and a codeword whose identifiers differ is decided by the code
decision of section 8.3 with the table of section 8.3.1. This run adds
streams with one branch's identifier wrong on every codeword and a stream
of mixed codes to the sweep made at 91aaab3, and replaces it. The sweeps at
2695769 and ec17a04 came before that one.

It was made from an export of commit 0397b43 (`git archive 0397b43`) with its
own build folder, so that builds in the work tree could not change the
binaries under it:

    ROOT=$PWD COMMIT=0397b43 JOBS=4 model/fer/run_fer.sh

which is what `make fer` runs with the default of four jobs. It took 2,913 s
of wall time and 189 min of CPU time on four jobs, on a machine shared with
other builds. The table was then written again from the same chunk
summaries by fer_table.py of commit b7c93e7 and its successor, which add the
paired reference column and print the losses with two decimals:

    python3 model/fer/fer_table.py --summaries <export>/build/model/fer --seconds 2913 \
        --commit 0397b43 --mixed-run 3 --out runs/fer/fer_table.rst

## Reduced sweep at every modulation

fer_table.rst now holds a reduced sweep of every modulation and both codes,
run from a fresh clone of commit 0aebdea with its own build folder:

    make fer CHUNKS=15 STREAM_CHUNKS=5

with the default of four jobs. It took 18 min 1 s of wall time and 67 min
of CPU time beside a full-size run and the long traces. Each point holds
30,000 codewords (a tenth of the full sweep) and each further stream
10,000, so the crossings are good to a few tenths of a dB. The full sweep
of 150 chunks per point (`make fer` with its defaults, about 2.7 hours on
four jobs) was not run. The 256-QAM crossings agree with the sweep below
within 0.2 dB, and the 1 % crossings of every profile are in the
specification, section 16.6, with the switching points derived from them.
The stream with A's modulation misread on every codeword does not reach
1 % FER in any grid (known issues of the README). fer_table.py's check that
rate 3/4 lies below rate 5/6 held at every modulation, SNR and column.

The sections below describe the 256-QAM sweep at 0397b43, whose table the
reduced sweep replaced.

## Settings

The base settings are tests/cases/fer_long.cfg, with code=0 or code=1 set per
chunk. Each code and SNR point from 18 to 38 dB in 2 dB steps gets 150 chunks
of 2,000 codewords, with the chunk seed 1000 x SNR + chunk (1 to 150) for
both codes, so every point has 300,000 codewords and the two codes see the
same fading, noise and information bits (a rate-3/4 word keeps the first
1,728 of them). The LLR step is 0.5, the noise-estimate error 5 % and the
fading coherence 2 codewords. Every codeword of a matched trace has the same
code, and both branches name it.

The other streams reuse the first 50 chunk seeds of each point (100,000
codewords), so each is compared with the matched curve of the same seeds,
which sees the same fading, noise and information bits. They are listed
below.

| Stream | Setting added to the chunk | Codes |
|--------|----------------------------|-------|
| A's identifier wrong | wrong_code_a over every codeword | 5/6 and 3/4 |
| B's identifier wrong | wrong_code_b over every codeword | 5/6 and 3/4 |
| Mixed codes | code_switch = 3, both identifiers right | alternating, starting at 5/6 |

Each chunk starts from power-up, so the last decided code is unset for its
first codewords.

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

The script's summary lines for the matched streams were:

    run time 2913 s, largest upper 95 % bound / estimate 1.34, fewest errors behind an entry 44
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

Every matched entry equals that of the sweep at 91aaab3 count for count,
because the code decision leaves codewords whose identifiers agree as they
were. The first-decode columns also equal those of the sweeps at 2695769
and ec17a04, because the traces are byte-identical and the first decodes do
not depend on the ledger.

### Wrong identifier and mixed codes

The second table of fer_table.rst gives the retry-policy FER of each stream
beside the matched curve of the same 50 seeds. A few rows are repeated
below.

| SNR (dB) | Code | Matched, same seeds | A's identifier wrong | B's identifier wrong |
|----------|------|---------------------|----------------------|----------------------|
| 18       | 5/6  | 8.69e-01            | 8.71e-01             | 8.69e-01             |
| 18       | 3/4  | 6.94e-01            | 7.07e-01             | 6.94e-01             |
| 24       | 5/6  | 1.99e-01            | 1.99e-01             | 1.99e-01             |
| 24       | 3/4  | 1.11e-01            | 1.11e-01             | 1.11e-01             |
| 30       | 5/6  | 1.55e-02            | 1.56e-02             | 1.55e-02             |
| 30       | 3/4  | 8.13e-03            | 8.31e-03             | 8.12e-03             |
| 38       | 5/6  | 3.60e-04            | 3.70e-04             | 3.60e-04             |
| 38       | 3/4  | 1.50e-04            | 1.80e-04             | 1.50e-04             |

The summary lines for these streams were:

    rate 5/6, matched retry policy on the same seeds: 1 % FER at 30.97 dB
    rate 3/4, matched retry policy on the same seeds: 1 % FER at 29.52 dB
    rate 5/6, A's identifier wrong: 1 % FER at 30.99 dB, loss 0.02 dB against the matched retry policy on the same seeds
    rate 3/4, A's identifier wrong: 1 % FER at 29.57 dB, loss 0.05 dB against the matched retry policy on the same seeds
    rate 5/6, B's identifier wrong: 1 % FER at 30.97 dB, loss 0.00 dB against the matched retry policy on the same seeds
    rate 3/4, B's identifier wrong: 1 % FER at 29.52 dB, loss 0.00 dB against the matched retry policy on the same seeds
    mixed codes: 1 % FER at 30.35 dB

A wrong identifier on B costs nothing measurable, and one on A costs 0.02 dB
at rate 5/6 and 0.05 dB at rate 3/4. The difference comes from the last
decided code, which is unset at the start of every chunk. Until the first
codeword with evidence, a codeword without evidence takes A's identifier,
which is the wrong one in the A streams. Evidence needs the copy with the
wrong identifier in a bin that carries it (bin 15, or bin 14 at rate 3/4),
so at low SNR it comes late. In the first rate-3/4 chunk with A's
identifier wrong, the first codeword with evidence was sequence number 98 at
18 dB and 2 at 24 dB, and 1,971 and 1,361 of the 2,000 codewords were
decided without evidence (fhmodel on seeds 18001 and 24001, outside the
sweep). With the state set, a codeword without evidence takes the right code,
so a stuck identifier costs almost nothing after the first evidence.

The mixed stream, whose code changes every 3 codewords with both identifiers
right, reaches 1 % FER at 30.35 dB, between the two matched curves of the
same seeds, and stays within 10 % of the mean of those two curves at every
point up to 36 dB (2.80e-04 against 2.55e-04 at 38 dB, 28 errors against a
mean of 25.5).

## Before and after

The streams were first run on the release-1.1 model (the tree at 5a0e664,
before the code decision was merged), with one chunk per point at 24 and
30 dB only:

    CHUNKS=2 STREAM_CHUNKS=1 SNRS="24 30" JOBS=3 model/fer/run_fer.sh

Its retry-policy FER is compared below with this sweep. The release-1.1
figures rest on 2,000 codewords each, the release-1.2 figures on 100,000.

| Stream | 1.1, 24 dB | 1.2, 24 dB | 1.1, 30 dB | 1.2, 30 dB |
|--------|------------|------------|------------|------------|
| 5/6, A's identifier wrong | 1.00e+00 | 1.99e-01 | 1.00e+00 | 1.56e-02 |
| 3/4, A's identifier wrong | 9.68e-01 | 1.11e-01 | 5.96e-01 | 8.31e-03 |
| 5/6, B's identifier wrong | 4.98e-01 | 1.99e-01 | 1.65e-01 | 1.55e-02 |
| 3/4, B's identifier wrong | 3.64e-01 | 1.11e-01 | 1.16e-01 | 8.12e-03 |
| Mixed codes | 1.54e-01 | 1.55e-01 | 1.05e-02 | 1.16e-02 |

Release 1.1 decoded a mismatched codeword first on A with A's code and
retried once on B with B's code. With A's identifier wrong at rate 5/6 every
codeword was lost, as the specification of that release stated, and with
B's identifier wrong the stream followed branch A alone (5.01e-01 at 24 dB
in the matched table). The mixed stream has no mismatched codeword, so it is
unchanged within the spread of 2,000 codewords.

The ledger change of the earlier sweeps is compared below.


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
and 74 (better-ranked) errors, below the 99 of every other matched entry,
and the streams' entries at 36 and 38 dB rest on 15 to 107 errors, so the
losses at 1 % FER are the better figures. The streams had a stuck
identifier or a code change, never both, so a code change at the far end
during a stuck identifier was not swept, and neither were identifiers that
are wrong on some codewords only. The LLR step of 0.5 was chosen on the
rate-5/6 code and was not searched again for rate 3/4. The sweep uses ideal
stamps and no clock or reset events, so it says nothing about the timeline,
and the last decided code was unset only at the start of each chunk. The
fading is block fading per codeword, and slow fades lasting many codewords
were not swept.

fer_table.py's curve check was seen to fail on tests/cases/fer/above, where
one rate-3/4 count was raised above the rate-5/6 one, and `make model-test`
runs it on that folder and on tests/cases/fer/below.

## Repeat at the release

`make fer` was repeated from a fresh clone of 74be752, whose model sources
are those of the release commit, on four jobs beside the release's other
runs (3,402 s). Every count of both tables is the same as at 0397b43, and
runs/fer/fer_table.rst is the table that run wrote.
