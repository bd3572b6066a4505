# Full-length runs

## Release 1.3.4

`make tb-long TB_JOBS=4` ran from a fresh clone of commit 7c7740d, the
release RTL, beside run 30, coverage, the netlist smoke runs and CI.
Sixteen of the seventeen long traces passed every check and all seventeen
matched the model bit for bit. rescue_long again failed its rescue check on
6 of 597 failed first decodes (README known issues). tb/top/long_report.py
wrote report_1_3_4.md from the run folders, and its tables are identical
to those of report_1_3_3.md. misread_long passes the air-frame check on all
115 of its frames of copies of two modulations. The least margins to the
cutoffs moved by up to 0.4 µs against release 1.3.2's table below:
adapt_long 94.4 µs (first decode), job_switch_long 96.9 µs, stuck_a_long
94.3 µs, rate34_long 57.2 µs (retry) and worst_mixed_long 69.8 µs (retry);
every other figure is unchanged. A codeword without a resolution now
spends two cycles in S_RESOLVE instead of three, which would move its
first decode; the moves were not traced to it.

## Release 1.3.3

`make tb-long TB_JOBS=6` ran in the fresh clone of commit ba450be that CI
had used, the release RTL, beside coverage, the netlist smoke runs and the
scheduler's out-of-context runs. Sixteen of the seventeen long traces
passed every check and all seventeen matched the model bit for bit.
rescue_long again failed its rescue check on 6 of 597 failed first
decodes (README known issues). tb/top/long_report.py wrote
report_1_3_3.md from the run folders, and its tables are identical to
those of report_1_3_2.md, because no long trace has a jump behind a
codeword of two modulations. misread_long passes the air-frame check on
all 115 of its frames of copies of two modulations, and the least margins
to the cutoffs are those of release 1.3.2 below.

## Release 1.3.2

`make tb-long TB_JOBS=8` ran in the fresh clone of commit f61b3f8 that CI
had used, the release RTL, in about 33 minutes, beside the end of run 27,
coverage and the netlist smoke run. Sixteen of the seventeen long traces
passed every check and all seventeen matched the model bit for bit.
rescue_long again failed its rescue check on 6 of 597 failed first
decodes, the last 16-QAM codewords before runs of QPSK (README known
issues). tb/top/long_report.py wrote report_1_3_2.md from the run folders.

Every profile carries its nominal payload rate within 0.05 Mb/s where its
frames follow one another (second table of report_1_3_2.md). misread_long
passes the air-frame check on all 115 of its frames of copies of two
modulations, none left unchecked. Now that the copy of the shorter period
is applied with evidence too, branch A counts a miss on more of its
misread codewords, its offset is reloaded from B's more often and slews
back to zero afterwards, so 18 of its frames follow the pin rule (493 in
release 1.3.1) and 979 the spacing rule, all within 50 ns. Every frame after
a change of modulation left within 0.001 ns of RT + 120 µs. The least
margins to the cutoffs are listed below.

| Trace | First decode | Retry |
|---|---|---|
| adapt_long | 94.5 µs | 36.0 µs |
| events_mod_long | 95.5 µs | 60.8 µs |
| loss_long | 99.8 µs | 60.6 µs |
| misread_long | 89.7 µs | 60.1 µs |
| profile_cycle_long | 96.6 µs | 66.9 µs |
| rescue_long | 96.5 µs | 58.9 µs |
| worst_qpsk_long | 92.1 µs | 51.8 µs |
| worst_mixed_long | 92.1 µs | 69.4 µs |
| worst_r34_long | 93.9 µs | no retry |
| job_switch_long | 97.1 µs | 57.6 µs |
| mixed_long | 92.3 µs | 54.1 µs |
| stuck_a_long, stuck_b_long, stuck_words_long | 94.2, 90.4, 95.3 µs | 56.4, 56.5, 56.8 µs |
| fading_long, rate34_long, events_long | 94.1, 94.2, 95.1 µs | 57.0, 56.9, 59.9 µs |

## Release 1.3.1

`make tb-long TB_JOBS=4` ran from a fresh clone of commit 5691336, the
release RTL, in 48 min 30 s, beside run 26, coverage, the netlist smoke
run and CI. Sixteen of the seventeen long traces passed every check and
all seventeen matched the model bit for bit. rescue_long again failed its
rescue check on 6 of 597 failed first decodes, the last 16-QAM codewords
before runs of QPSK (README known issues). tb/top/long_report.py wrote
report_1_3_1.md from the run folders.

Every profile carries its nominal payload rate within 0.05 Mb/s where its
frames follow one another (second table of report_1_3_1.md), as in release
1.3. misread_long, whose misread copies decided without evidence are now
timed from the shorter period, passes the air-frame check on all 115 of its
frames of copies of two modulations, none left unchecked; 493 of its frames
follow the pin rule (53 in release 1.3, where the misread copy set the
timeline more often) and 504 the spacing rule. Every frame after a change
of modulation left within 0.001 ns of RT + 120 µs. The least margins to the
cutoffs are listed below.

| Trace | First decode | Retry |
|---|---|---|
| adapt_long | 94.6 µs | 36.1 µs |
| events_mod_long | 95.5 µs | 60.8 µs |
| loss_long | 99.8 µs | 60.7 µs |
| misread_long | 89.3 µs | 60.2 µs |
| profile_cycle_long | 96.6 µs | 66.9 µs |
| rescue_long | 96.5 µs | 58.9 µs |
| worst_qpsk_long | 92.1 µs | 51.8 µs |
| worst_mixed_long | 92.1 µs | 69.5 µs |
| worst_r34_long | 94.0 µs | no retry |
| job_switch_long | 97.0 µs | 57.6 µs |
| mixed_long | 92.3 µs | 54.1 µs |
| stuck_a_long, stuck_b_long, stuck_words_long | 94.3, 90.5, 95.3 µs | 56.5, 56.6, 56.8 µs |
| fading_long, rate34_long, events_long | 94.5, 94.3, 95.1 µs | 57.1, 57.0, 60.0 µs |

## Release 1.3

`make tb-long TB_JOBS=5` ran from a fresh clone of commit 5debf98 in 21 min
16 s, beside a full-size run and the netlist smoke run. Its RTL differs
from the release (11c5824) only in the host registers' write-clears of
FRAME_COUNT and EMPTY_DROP_COUNT, which no long trace writes, and its
testbench from the release's only in the readout-cut excuse of the job
check and the netlist comparison's frame length. Sixteen of the seventeen
long traces passed every check and matched the model bit for bit. rescue_long
failed its rescue check on 6 of 597 failed first decodes, each the last
16-QAM codeword before a run of QPSK, which the target age of 4,032 ticks
leaves without a full retry (README known issues); its model comparison
passed. tb/top/long_report.py wrote report_1_3.md from the run folders;
its rates and latencies are summarized below.

Every profile carries its nominal payload rate within 0.05 Mb/s where its
frames follow one another (report_1_3.md, second table): 166.67 and 150.00,
125.00 and 112.50, 83.33 and 75.00, 41.67 and 37.50 Mb/s at rates 5/6 and
3/4 from 256-QAM to QPSK on adapt_long, events_mod_long and
profile_cycle_long. Where misread copies were decided (misread_long) the
rates of 64-QAM and 16-QAM at rate 5/6 fall to 124.13 and 83.15 Mb/s. Every
frame after a change of modulation left 0.0 ns from RT + 120 µs, and
against branch A's pin time between -12.5 and +16.9 ns where that rule
applies (third table). The least margins of a first decode and of a retry
to their cutoffs are listed below.

| Trace | First decode | Retry |
|---|---|---|
| adapt_long | 94.4 µs | 36.1 µs |
| events_mod_long | 95.5 µs | 60.8 µs |
| loss_long | 99.8 µs | 60.6 µs |
| misread_long | 89.7 µs | 60.2 µs |
| profile_cycle_long | 96.6 µs | 66.9 µs |
| rescue_long | 96.5 µs | 59.0 µs |
| worst_qpsk_long | 92.1 µs | 51.8 µs |
| worst_mixed_long | 92.1 µs | 69.5 µs |
| worst_r34_long | 94.0 µs | no retry |
| job_switch_long | 97.0 µs | 57.6 µs |
| mixed_long | 92.4 µs | 54.1 µs |
| stuck_a_long, stuck_b_long, stuck_words_long | 94.3, 90.5, 95.3 µs | 56.5, 56.5, 56.8 µs |
| fading_long, rate34_long, events_long | 94.2, 94.3, 95.1 µs | 57.3, 57.0, 59.8 µs |

The ten traces of release 1.2 keep their frame counts and rates; their
descriptor counts and pin-rule figures changed where the link now stays
locked through idle gaps (events_long, stuck_a_long, stuck_words_long).

## Release 1.2

`make tb-long` ran from a fresh clone of commit 0a0396c, whose RTL, model and
testbench are those of the release, in 41 minutes with four traces side by
side and the release's other runs on the same machine. All ten long traces
passed every check, the output-order assertion included, and matched the
model bit for bit. tb/top/long_report.py failed on that run's observations
at first, because it still counted the fields of the release-1.0 descriptor
line and of the frame line before the no-evidence field. It was corrected
in the commit of this record and made the table below from the same run
folders.

| Trace | Frames | Frame rate (/s) | Data frames rate 5/6, 3/4 | Payload rate at the frame rate (Mb/s) | Descriptors A, B | Codeword rate A, B (/s) | Coded rate A, B (Mb/s) | Header errors or dead A, B | Rule pin: frames, error (ns) | Rule spacing: frames | Against RT (ns) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| events_long | 1477 | 86,841 | 1476, 0 | 166.7 | 1362, 1347 | 78,947, 78,130 | 181.9, 180.0 | 94, 133 | 1344, -20.9 to +7.8 | 132 | +0.000 to +0.001 |
| fading_long | 2998 | 86,808 | 2998, 0 | 166.7 | 2990, 2989 | 86,602, 86,544 | 199.5, 199.4 | 7, 9 | 1539, -2.6 to +12.5 | 1458 | -0.000 to +0.001 |
| job_switch_long | 1197 | 86,814 | 598, 599 | 158.3 | 1197, 1192 | 86,823, 86,823 | 200.0, 200.0 | 0, 3 | 1197, +7.0 to +17.0 | 0 | +0.000 to +0.000 |
| mixed_long | 2998 | 86,807 | 1501, 1497 | 158.3 | 2987, 2988 | 86,515, 86,515 | 199.3, 199.3 | 10, 10 | 1546, -2.6 to +13.6 | 1451 | +0.000 to +0.001 |
| rate34_long | 2997 | 86,807 | 0, 2997 | 150.0 | 2996, 2993 | 86,776, 86,660 | 199.9, 199.7 | 1, 5 | 1555, -2.6 to +15.3 | 1441 | +0.000 to +0.001 |
| stuck_a_long | 1186 | 86,844 | 600, 586 | 158.5 | 1172, 1185 | 84,952, 85,967 | 195.7, 198.1 | 22, 12 | 1169, -21.3 to -2.1 | 17 | -0.000 to +0.001 |
| stuck_b_long | 998 | 86,818 | 566, 432 | 159.5 | 986, 998 | 85,847, 86,806 | 197.8, 200.0 | 11, 0 | 596, -5.0 to +5.0 | 401 | +0.000 to +0.000 |
| stuck_words_long | 951 | 86,810 | 664, 287 | 161.6 | 949, 951 | 82,626, 82,718 | 190.4, 190.6 | 40, 40 | 632, -8.6 to +11.0 | 317 | +0.000 to +0.001 |
| worst_mixed_long | 797 | 86,814 | 498, 299 | 160.4 | 797, 793 | 86,823, 86,823 | 200.0, 200.0 | 0, 3 | 797, +7.0 to +17.0 | 0 | +0.000 to +0.000 |
| worst_r34_long | 797 | 86,814 | 0, 797 | 150.0 | 797, 792 | 86,823, 86,823 | 200.0, 200.0 | 0, 3 | 797, +7.0 to +17.0 | 0 | +0.000 to +0.000 |

The six traces of release 1.1 give the same figures line for line. The
stuck-identifier traces carry 150 to 158 Mb/s with both codes, and
job_switch_long, the stream on which the ledger would overcommit the engine
without its job-switch charge, passes with J charged. The least margins of
a first decode and of a retry to their cutoffs are listed below.

| Trace | First decode | Retry |
|---|---|---|
| worst_mixed_long | 91.4 µs | 70.0 µs |
| worst_r34_long | 91.9 µs | no retry |
| job_switch_long | 97.0 µs | 57.8 µs |
| stuck_a_long | 94.3 µs | 57.5 µs |
| stuck_b_long | 90.5 µs | 57.4 µs |
| stuck_words_long | 95.4 µs | 57.5 µs |
| mixed_long | 92.4 µs | 55.2 µs |
| rate34_long | 94.3 µs | 57.8 µs |
| fading_long | 94.2 µs | 58.2 µs |
| events_long | 95.1 µs | 60.2 µs |

## Release 1.1

`make tb-long` ran from a fresh clone of commit 91aaab3 (the RTL of release
1.1) in 24 minutes with the CI run, the netlist smoke run and the
full-size runs on the same machine. The six long traces passed every check
and matched the model bit for bit; their figures are those of the table
below, line for line. The seventh trace of that commit's long list,
dec_announce, failed its case check, because with the merged testbench its
clk_dec reset fell in the cycle of the announcement instead of two cycles
after it. Its setting was moved in efe9749, where it passes in the CI list.

## Both codes

The six traces of tests/cases/long_traces.txt ran on the RTL of commit
2710666 in Verilator with the arguments of `make tb-long` (run_traces.sh,
3,600 s limit each), in two batches: rate34_long, mixed_long, events_long
and fading_long with the testbench of commit 92ba308, and worst_r34_long and
worst_mixed_long, after their timeline was anchored on A, with that of
68bad3e. The traces are those of commit dd15412. Every trace passed every
check and matched the model on every decoded bit, iteration count, source,
code and status. tb/top/long_report.py of commit 27d0b16 made the table
below.

| Trace | Frames | Frame rate (/s) | Data frames rate 5/6, 3/4 | Payload rate at the frame rate (Mb/s) | Descriptors A, B | Codeword rate A, B (/s) | Coded rate A, B (Mb/s) | Header errors or dead A, B | Rule pin: frames, error (ns) | Rule spacing: frames | Against RT (ns) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| rate34_long | 2997 | 86,807 | 0, 2997 | 150.0 | 2996, 2993 | 86,776, 86,660 | 199.9, 199.7 | 1, 5 | 1555, -2.6 to +15.3 | 1441 | +0.000 to +0.001 |
| mixed_long | 2998 | 86,807 | 1501, 1497 | 158.3 | 2987, 2988 | 86,515, 86,515 | 199.3, 199.3 | 10, 10 | 1546, -2.6 to +13.6 | 1451 | +0.000 to +0.001 |
| fading_long | 2998 | 86,808 | 2998, 0 | 166.7 | 2990, 2989 | 86,602, 86,544 | 199.5, 199.4 | 7, 9 | 1539, -2.6 to +12.5 | 1458 | -0.000 to +0.001 |
| events_long | 1477 | 86,841 | 1476, 0 | 166.7 | 1362, 1347 | 78,947, 78,130 | 181.9, 180.0 | 94, 133 | 1344, -20.9 to +7.8 | 132 | +0.000 to +0.001 |
| worst_r34_long | 797 | 86,814 | 0, 797 | 150.0 | 797, 792 | 86,823, 86,823 | 200.0, 200.0 | 0, 3 | 797, +7.0 to +17.0 | 0 | +0.000 to +0.000 |
| worst_mixed_long | 797 | 86,814 | 498, 299 | 160.4 | 797, 793 | 86,823, 86,823 | 200.0, 200.0 | 0, 3 | 797, +7.0 to +17.0 | 0 | +0.000 to +0.000 |

The frame rate counts output periods from the sequence numbers of the first
and last data frames, so an empty frame in between counts. The payload rate
is that rate times the mean payload of the data frames. At rate 3/4 alone
(rate34_long) the output carried 86,807 codewords and 150.0 Mb/s of payload
per second, at rate 5/6 alone (fading_long) 86,808 and 166.7 Mb/s, and with
the code changing every seven codewords (mixed_long) 86,807 and 158.3 Mb/s.
These rates are measured at the output pins in simulation time and include
the pull-back of the timeline described below. events_long's rate is 0.04 %
high because its far end returns 7 µs early after its outage, and its payload
rate counts the outage's empty frames as full.

The output timing tolerance held on every frame. Where branch A's offset had
settled, the first bit lay -2.6 to +15.3 ns from A's pin time plus 120 µs in
rate34_long and -2.6 to +13.6 ns in mixed_long, against +/-50 ns, and every
other frame kept the stamp spacing within 50 ns. As in fading_long, A's first
codeword arrived only on B, so the timeline started 1.8 µs late and was
pulled back at the slew limit over about 1,450 codewords. The worst-case
traces, whose B starts three codewords late, were timed against A's pin time
throughout (+7.0 to +17.0 ns with the reference 100 ppm slow).

The runs took the times below. Each includes the readout of the totals and
records over QSPI, which is most of the worst-case traces' time because
about a quarter of their failed codewords are captured.

| Trace | Simulated | Wall time | Jobs | Least margin of a first decode | Least margin of a retry |
|---|---|---|---|---|---|
| rate34_long | 44.3 ms | 561 s | 3,023 | not reported | 57.8 µs |
| mixed_long | 62.1 ms | 666 s | 3,098 | not reported | 55.2 µs |
| fading_long | 63.5 ms | 661 s | 3,129 | not reported | 58.2 µs |
| events_long | 19.3 ms | 302 s | 1,532 | not reported | 60.2 µs |
| worst_r34_long | 138.9 ms | 779 s | 797 | 91.9 µs | no retry |
| worst_mixed_long | 138.9 ms | 797 s | 1,292 | 91.4 µs | 70.0 µs |

Not run: the long traces from a fresh clone in one `make tb-long` call, and
on the synthesized netlist.

## Release 1.0

`make tb-long` at commit 91e5d23, the code of release 1.0, from a fresh
clone, ran the two long traces of tests/cases/long_traces.txt on the whole
image in Verilator, each compared with the model as the CI traces are, and
tb/top/long_report.py read the rates and output timing from the run folders.
Both traces passed every check and matched the model bit for bit
(fading_long in 364 s of wall time for 63.5 ms simulated, events_long in
130 s for 19.3 ms; both include the readout of the totals and records over
QSPI, and the machine was shared with the netlist smoke run, the CI run and
the full-size run). The table is the same as that of the run at 9166c31
below, which the RTL changes since (the decoder block RAMs' port A output
register, which the block RAM model does not read in this form, and the
Icarus-only forms of the statistics unit) leave unchanged.

| Trace | Frames | Frame rate (/s) | Descriptors A, B | Codeword rate A, B (/s) | Coded rate A, B (Mb/s) | Header errors or dead A, B | Rule pin: frames, error (ns) | Rule spacing: frames | Against RT (ns) |
|---|---|---|---|---|---|---|---|---|---|
| fading_long | 2998 | 86,808 | 2990, 2989 | 86,602, 86,544 | 199.5, 199.4 | 7, 9 | 1539, -2.6 to +12.5 | 1458 | -0.000 to +0.001 |
| events_long | 1477 | 85,623 | 1362, 1347 | 78,947, 78,130 | 181.9, 180.0 | 94, 133 | 1360, -18.8 to +6.1 | 116 | +0.000 to +0.001 |

The fading_long row is the same as in the earlier runs below. In events_long, which has resets and outages, four more frames
were timed against A's pin time (1,360 against 1,356) and their error range
moved from -11.0 to +7.8 ns to -18.8 to +6.1 ns, within the 50 ns of the
check.

The coded rate is the stamp rate of each branch's accepted descriptors times
2,304 bits. Each branch falls short of 86,806 codewords per second by exactly
its frames with a header CRC error or not sent (7 and 9 of 3,000 in
fading_long, 0.23 % and 0.30 %), so both links carried the full 200 Mb/s and
every frame sent whole was received. The output left 86,808 frames per second
in fading_long, whose far end runs 30 ppm fast.

## Latency over reference changes (finding R14)

fading_long has Rician fading with deep fades, CRC errors on both branches and
the two forwarded clocks drifting apart (+80 and -80 ppm at 10 ppm/s). In the
frames the first-bit error against branch A's pin time plus 120 µs lay within
-2.6 to +12.5 ns wherever branch A's offset had settled (1,539 frames), and
every other frame was spaced from its predecessor by the stamp difference
within 50 ns (1,458 frames timed by spacing, one bounded). The reference time
of every frame equalled the testbench's own reconstruction within 1 ps.

In both runs branch A's first codeword (64002) arrived only on branch B,
because A's training finished a little later than B's. The timeline was
therefore anchored on B's stamp, 1.80 µs after A's target, and the nominated
branch A pulled it back at the slew limit of section 8.7 over the following
1,449 codewords (16.7 ms), with no step. At commit 19cd9d5, before the
trainer's step hold, both branches delivered codeword 64002 and all but 26
frames were timed against A's pin time (-2.6 to +7.4 ns). The slow pull-back
after a start on the later branch is the specified behaviour, and it is
listed among the known issues because it keeps the latency 1.8 µs off A's
target for 17 ms.

events_long (outages, clock stops and resets) gave -11.0 to +7.8 ns on 1,356
frames, 120 frames timed by spacing and a longest rejoin of 107.9 µs.

Not run: traces longer than 3,000 codewords, and the long traces on the
synthesized netlist.

## Earlier runs

`make tb-long` at commit 9166c31 passed both traces with the table above
(fading_long 627 s, events_long 232 s).


`make tb-long` ran on the RTL of commit 642d59f, the RTL of the
previous release (ranking decision stage, framer header decision on the byte
after the CRC byte, Gray-code FIFO flags, output framer's registered
next-head distance, registered statistics drain launch and taken count).
Both traces passed every check and matched the model bit for bit
(fading_long in 836 s, events_long in 262 s, with other runs sharing the
machine), and tb/top/long_report.py gave the same table as at dd0b1f9:

| Trace | Frames | Frame rate (/s) | Descriptors A, B | Codeword rate A, B (/s) | Coded rate A, B (Mb/s) | Header errors or dead A, B | Rule pin: frames, error (ns) | Rule spacing: frames | Against RT (ns) |
|---|---|---|---|---|---|---|---|---|---|
| fading_long | 2998 | 86,808 | 2990, 2989 | 86,602, 86,544 | 199.5, 199.4 | 7, 9 | 1539, -2.6 to +12.5 | 1458 | -0.000 to +0.001 |
| events_long | 1477 | 85,623 | 1362, 1347 | 78,947, 78,130 | 181.9, 180.0 | 94, 133 | 1356, -11.0 to +7.8 | 120 | +0.000 to +0.001 |

The runs were also made at 4a03866 (the same table) and df7cc95 (both
traces passed; the table was not made), whose RTL was not kept.
