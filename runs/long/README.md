# Full-length runs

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
