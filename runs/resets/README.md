<!--
============================================================================
README.md
Record of the reset release runs
============================================================================
-->

# Accesses at the release of each domain reset

The resets trace requests each domain reset through RESET_REQUEST in
mid-traffic, but its host read follows each release by about 0.2 µs, and no
descriptor, QSPI transaction or HyperRAM request was aligned to the first
cycle after a release. The trace reset_edges (tests/cases/reset_edges.cfg,
run with +first_cycle from tests/cases/reset_edges.tb) places those accesses
from the reset observer, which reports the fall of each reset_sync's
synchronized request five cycles before the first edge that samples the
reset low. The cases and their outcomes are listed in specification section
17.4. Every other check of the trace, the model comparison included, runs as
for any CI trace.

## 1. Faults found

The first runs found one fault in the RTL and three in the verification
code.

**QSPI target.** A write of HRAM_COMMAND whose CS_N was first sampled low at
the first clk_sys edge out of reset was ignored, although section 7 of
figurehead-ldpc interface requires a transaction that starts in the first
cycle after the reset to be served. The reset cleared `armed`, and only a high sample taken out of reset
set it again, so the frame was taken for one already running:

    FAIL accesses in the first cycle after each domain reset        6 passed      1 failed
         sys reset requested at 1310601.384 ns: CS_N sampled low at the first edge out of reset,
         HRAM_COMMAND reads 0x00000100, so the write was ignored

The target now loads `armed` from the CS_N sample during the reset, so the
last sample in reset decides (specification section 11.6, and sections 6
and 7 of figurehead-ldpc interface). A transaction sampled low at the last edge in reset is still ignored,
which the second clk_sys reset of the trace checks.

**Loss rule of the model.** After the first clk_sys reset the sweeps of both
branches waited in the flush FIFOs until hram_ready rose, reached the totals,
and were cleared by the second clk_sys reset. The model gave a loss bound of
72 events because the sweeps had happened while the HyperRAM was not ready:

    histogram 0 lacks 19000 events, more than the bound of 72
    histogram 1 lacks 31612 events, more than the bound of 72

A flush now counts at the time its counts reach the totals, at once or at the
next ready line (specification section 16.7), and the same observation then
passed the comparison with the upper bound alone.

**HyperRAM device model.** The second clk_sys reset fell in the clear sweep
and cut a command phase. The controller releases DQ at once and raises CS#
within two cycles (specification section 10.8), so a CK edge sampled an
undriven command byte:

    observer: HyperRAM model: 550.322 us: command byte 0: DQ not driven

A part is expected to ignore a command that CS# ends before its sixth byte
(not checked against a datasheet), and RESET# is pulsed with every clk_sys
reset. The device model therefore takes such a byte as an abort while a
clk_sys reset may cut the bus, as it already did for write bytes. The job
observer also kept the tag of a job lost to the second clk_dec reset as in
flight and failed when the tag was used again. A clk_dec reset now clears
the jobs in flight.

The runs are listed in the following table. The first two used the first
settings of the trace (215 codewords, the clk_sys resets 1 ms apart), whose
captures all fell before the last clk_sys reset and were therefore not
checked, so the settings were moved before the last three runs.

| Run | Change | First-cycle check | Model comparison | Other checks |
|---|---|---|---|---|
| 1 | testbench only, RTL of da95a70 | 4 passed, 4 failed | 1545 passed, 2 failed | job tag 6 accepted while in flight |
| 2 | check, loss rule and job observer corrected | 6 passed, 1 failed | 1547 passed, 0 failed | passed |
| 3 | QSPI target corrected, settings moved (170 codewords) | 7 passed, 0 failed | 1236 passed, 0 failed | command byte 0: DQ not driven |
| 4 | device model corrected | 7 passed, 0 failed | passed | passed |
| 5 | 158 codewords, the committed settings | 7 passed, 0 failed | 1152 passed, 0 failed | passed |

Two of the four failures of run 1 were of the check itself. It required a
statistics RMW request in the first ready cycle, which the flush never makes
(its first request comes two cycles later and is taken at once), and a
waiting descriptor at every clk_dec reset, although the second one is placed
for the capture case.

## 2. Removed gates

Each case was run once with the gate of its port removed in a copy of the
RTL (`runs/resets/remove_gate.sh NAME`, which builds the copy under
build/remove_gate/NAME and fails unless each edit matches exactly once).

The results are listed in the following table. The async_fifo edits apply
to every instance, the announcement FIFO included.

| Name | Gate removed | Result | Failing check |
|---|---|---|---|
| qspi_arm | qspi_target arms in reset whatever CS_N | fails | first cycle: CS_N sampled low at the last edge in reset, HRAM_COMMAND reads 0x00000300, so the write was served |
| host_command | hyperram_controller takes a command without hram_ready | fails | first cycle: host command taken by the HyperRAM controller in reset or before it was ready at 322330.000 ns |
| rmw_port | hyperram_controller rmw_ready without hram_ready and sys_reset | passes | none, the statistics flush never asks before hram_ready |
| rmw_request | statistics engine starts without hram_ready and sys_reset | passes | none, the request waits at the port and is taken in the first ready cycle |
| rmw_both | both of the above | fails | first cycle: statistics RMW taken by the HyperRAM controller in reset or before it was ready at 143300.000 ns, and at both clk_sys resets |
| desc_pop, first form (earlier script) | scheduler pops without reset, async_fifo read_valid without read_reset | passes | none, the FIFO's read pointer is still held in reset |
| desc_pop | the above and the read pointer hold | fails | first cycle: a descriptor waited through the reset and was not popped at the first edge out of reset, output timing of 4 frames (887 to 907 ns), model comparison |
| capture_offer, on reset_edges | scheduler offer and capture_stage take without the clk_dec reset | passes | none, no offer of the trace falls in a clk_dec reset |
| rmw_request, with tb_flush_observer | statistics engine starts without hram_ready and sys_reset | fails | first cycle: statistics flush entry taken in reset or before the HyperRAM was ready at 145690.000 ns, and after both clk_sys resets |

The rows above the last two were run before the capture and receive cases
of sections 3 and 4. The statistics request alone passed the first time
because the entry that the engine takes early waits at the port and is
taken in the first ready cycle, and the entries that the second clk_sys
reset could lose are under the loss line's upper bound only. The observer
tb_flush_observer now fails any flush entry taken in reset or before
hram_ready, which specification section 16.7 relies on, and the statistics
request alone then fails at all three clk_sys releases of the trace. Both
other single gates stay behind a second gate, as follows.

* The HyperRAM port alone (rmw_port): the engine never requests before
  hram_ready, and the flush observer fails if it does, so the port's own
  gate is never reached. Removing both fails (rmw_both).
* The descriptor pop alone (desc_pop, first form): the FIFO's read pointer
  is held in the read-side reset, so a pop in reset does not advance it and
  the descriptor is popped again at the first edge out of reset with the
  same outcome. No check can see the missing gate, and removing the hold
  as well fails (desc_pop).

## 3. Capture offers at reset edges

No offer of reset_edges fell inside a reset, so the capture gates failed no
check. The trace capture_resets (tests/cases/capture_resets.cfg, run with
+capture_edges) places failed codewords at three clk_sys resets and one
clk_dec reset, as listed in specification section 17.4. The observer
tb_capture_observer reports every offer with the state of both resets, the
staging buffer and capture_enable, and fails a take during a clk_dec reset
or more than six clk_dec cycles after clk_sys entered reset or lost
hram_ready. The reset times were found by running the trace, reading the
offer and reset cycles and moving each reset event, which took five runs.
The last run moved the first clk_sys reset 0.26 µs earlier, so that the
offer of codeword 13 lies 0.75 µs into the reset and more than 0.5 µs after
the reset line, where the model's rule is exact rather than a maybe. The
removed-gate runs below used the earlier setting, with the offer 0.49 µs
into the reset. The clk_dec case depends on one cycle, so a change of timing in the
scheduler or the reset path moves it off, and the check then fails with "no
capture offer fell in the first cycle of a clk_dec reset".

The specification gave no outcome for an offer at a clk_sys reset. Section
10.3 now states it (refused from the fall of capture_enable in clk_dec to
its rise after hram_ready, with capture_dropped clear and no count), and
the RTL already behaved so. The model gives capture_dropped 0 for a failed
codeword whose cutoff lies in that window and gives no capture line before
the last ready line, so a record of an earlier codeword fails. Every run of
the trace passed the model comparison with these rules. Observations with
capture_dropped set by hand in the event of codeword 13 or 15 fail the
comparison (event 30013: capture_dropped 1 (expected 0)), and so does the
stored record of writer_ready below.

The check's results on the committed RTL are listed below.

    ok   capture offers at domain resets                                 4 passed      0 failed
         offer of codeword 30013 at 1371.640 us in a clk_sys reset: refused, capture_dropped clear
         offer of codeword 30015 at 1394.653 us 4 clk_sys cycles after a clk_sys release: refused, capture_dropped clear
         clk_sys reset at 1370.893 us found the staging buffer handed over
         clk_sys reset at 2616.933 us found the staging buffer loading
         offer of codeword 30104 in the first cycle of a clk_dec reset: refused
         first offer after the clk_dec release at 2420.200 us, codeword 30115, 125.680 us later: taken

The removed-gate runs of the capture path are listed in the following
table.

| Name | Gate removed | Result | Failing check |
|---|---|---|---|
| capture_offer | scheduler offer and capture_stage take without the clk_dec reset | fails | capture offer taken by the capture staging during a clk_dec reset at 2419146.667 ns |
| capture_offer_scheduler | the scheduler's gate alone | passes | none, capture_stage refuses the offer |
| capture_offer_stage | capture_stage's gate alone | passes | none, the scheduler does not offer in reset |
| capture_enable | capture_enable without hram_ready | fails | capture offer taken while clk_sys was in reset or the HyperRAM not ready at 1371640.000 ns and 1394653.333 ns (codewords 13 and 15); the model comparison passes, because the taken records are released uncounted |
| writer_ready | capture_writer keeps a record handed over before hram_ready | fails | model comparison: record 0 (codeword 30121) not expected, and 30210 and 30216 dropped as busy behind it |
| writer_reset | capture_writer's release in reset | passes | none, the record is released after the reset because hram_ready is low |
| writer_both | both writer gates | fails | model comparison, as writer_ready |

The two clk_dec gates guard the one cycle in which final_valid, registered
before the reset arrived, meets the first reset cycle. Either gate alone
refuses that offer, so each single gate is backed by the other. With both
removed the offer is taken, but the loader's own reset cancels the load at
the same edge, so no record or count changes and only the observer sees the
take.

## 4. Link frames at a receive reset

A receive domain retrains for about 75 µs after its reset, so no frame can
meet the first cycle after the release. reset_edges now checks, for each
receive reset, that the frame in flight at the request gives no descriptor
and that the first frame whose sync word the framer sees after training is
accepted within one frame gap of the first aligned cycle. The observer
tb_aligned_observer counts the cycles from the first aligned cycle to the
second sync byte.

In the first run training ended 0.37 µs after a frame's end on both
branches, so the first sync word started 241 (rx_a) and 242 (rx_b) cycles
after the first aligned cycle, and the rx_b reset fell between frames. Both reset events were moved
2.4 µs later to bring the sync word onto that cycle, but training ended at
the same cycle as before (the trainer entered VERIFY at 216317.982 ns on
branch A in both runs, read from a temporary print of its state changes that
was not kept). The trainer's last steps finish on idle bytes, so at the link's
own spacing the case cannot be placed closer than 241 cycles. The moved
events were kept, because both now fall in the middle of a frame (frames
20009 and 20016), and the cut frames give no descriptor.

    rx_a reset requested at 144482.462 ns: frame 20009 cut by the reset gave no descriptor
    rx_a reset requested at 144482.462 ns: frame 20016 of the first sync word starting 241 cycles after training, 73290.000 ns after the release accepted
    rx_b reset requested at 221639.930 ns: frame 20016 cut by the reset gave no descriptor
    rx_b reset requested at 221639.930 ns: frame 20023 of the first sync word starting 242 cycles after training, 77720.000 ns after the release accepted

The framer's gates were removed as below.

| Name | Gate removed | Result | Failing check |
|---|---|---|---|
| framer_aligned | the framer's parser clear while aligned is low | passes | none, the domain reset clears the parser |
| framer_reset | the framer's parser reset | passes | none, aligned is low in the reset and clears the parser |
| framer_both | both | fails | model comparison: from frame 20016 on, every descriptor of branch A has the wrong ranking figures (syndrome weight 203 against 6); the cause inside the framer was not traced |

The first-frame check itself does not fail with both gates removed, because
the first frame still gives a descriptor at the right time. Its content is
wrong, which the model comparison finds.

## 5. Commands and results

    make tb-build refmodel
    echo reset_edges > build/one.txt
    TB_JOBS=1 make tb-short TB_CI_LIST=build/one.txt
    runs/resets/remove_gate.sh qspi_arm    # and each name of section 2
    make lint model-test host-unit hram-unit
    TB_JOBS=3 make tb-short

reset_edges simulates 3.79 ms, the readout included, in 49 to 64 s of one
core alone and 34 s beside two other traces (Verilator 5.046, other runs
sharing the machine). With every change in place, all 11 CI traces pass,
lint is clean, the model's unit tests pass (79 of 79), the host unit bench
passes 16 of 16 cases and the HyperRAM unit bench 183 checks. The new case
of statistics_llr_frames_and_loss_bound fails on the previous loss rule.

The host unit bench's case first_sample_after_sys_reset places the same two
QSPI transactions by counting clk_sys cycles from the start of the reset. It
fails on the previous QSPI target (ID read as 0x00000000, IO not driven) and
with the target armed in reset whatever CS_N (IO driven in the transaction
it must ignore), and passes on the corrected one.

The capture and receive cases were run with the commands below.

    echo capture_resets > build/one.txt
    TB_JOBS=1 make tb-short TB_CI_LIST=build/one.txt
    runs/resets/remove_gate.sh capture_offer   # and each capture, framer and rmw_request name
    make lint model-test
    TB_JOBS=3 make tb-short

capture_resets simulates 5.58 ms, the readout included, in 57 to 60 s of
one core alone and 51 to 64 s beside two other traces. reset_edges took 33
to 42 s beside two others. All 14 CI traces pass with TB_JOBS=3, in 101 s
and, after the last move of the first clk_sys reset, 131 s, with other
engineers' runs sharing the machine. Lint is
clean, and the model's unit tests pass (81 of 81, and 50 of 50 round trips
and planted cases). Each removed-gate run took 213 to 289 s of one core,
the build included.

## 6. clk_dec reset after an announcement

A codeword's first status has been written in the cycle of its
announcement since the scheduler kept its last announcement through a
clk_dec reset. Before that it was written from S_DISPATCH, three clk_dec
edges after the announcement, so a reset first sampled one or two edges
after the announcement left the frame with the status of the codeword 16
sequence numbers earlier. No trace had placed a reset there. The trace
dec_announce (tests/cases/dec_announce.cfg, run with +announce_reset)
places it from the observed announcement times and the observed delay from
the end of the RESET_REQUEST write to the scheduler's first reset cycle.
The observer reports the first reset cycle from the scheduler's own reset,
and the check fails when no clk_dec reset falls one or two cycles after a
data announcement.

The first setting (cw20+14000) put the first reset cycle 837 cycles after
the announcement of codeword 41020 and 0.36 µs before that of 41021, and the
check failed with "no clk_dec reset was first sampled 1 to 2 cycles after a
data announcement". The write had ended 47 ns before the first reset cycle.
Moved by 380 ns (cw20+14380), the reset was first sampled 2 cycles after
the announcement of 41021:

    clk_dec reset first sampled at 286.240 us, 2 cycles after the announcement of codeword 41021:
    frame at 405.680 us, empty 0 source 1 success 0 iterations 0 attempts 0, payload zero

The frame is that of specification 8.20, and every other check of the
testbench passes. The model comparison fails:

    model: codeword 41021 restarts the scheduler after the clk_dec reset at 286186 ns, but it is not
    the first present copy newer than the last announcement taken after it on either branch
    unexpected: frame 41021 0 1 0 0 0 0 000000000000000000000000...

The model takes the reset at the time of its host line, the end of the
RESET_REQUEST write (286,186 ns), which lies 27 ns before the announcement
(286,213 ns), while the scheduler first samples the reset 54 ns after the
write. It therefore restarts the scheduler on 41021 and expects no frame for
it. With the reset line of the observation moved by hand to 286,240 ns,
fhmodel and fhcompare pass 421 of 421 lines, so the frame agrees with the
model's rule bit for bit once the reset time is the first reset cycle. The
model is not changed here, and dec_announce is in the long list until it
is.

The testbench's timing check had also failed on 41021, by 774 ns, because
it invalidated the timeline at the reset's trace time and so held 41021,
announced before the reset, to the re-anchor rule. A clk_dec reset now
invalidates it from the first reset cycle, and a codeword announced before
that cycle keeps its timeline (specification 17.3). All 15 CI traces pass
with the change.

The gates of this case were removed as below.

| Name | Change | Result | Failing check |
|---|---|---|---|
| status_dispatch | first status written from S_DISPATCH, as before | fails | announcement check: frame 41021 with source 0, success 1, iterations 1, attempts 1 and a payload, the status of codeword 41005; model comparison |
| frame_blank | the framer sends the buffer's payload whatever the attempts | fails | announcement check (payload not zero), output frame fields, model comparison |

The results before and after are listed below.

| Run | Setting | Case | Timing check | Model comparison |
|---|---|---|---|---|
| 1 | cw20+14000 | missing (837 cycles) | 19 failures, 804 to 824 ns | passed |
| 2 | cw20+14380 | 2 cycles after 41021 | 1 failure, 774 ns | failed on 41021 |
| 3 | cw20+14380, timing check at the first reset cycle | 2 cycles after 41021 | passed | failed on 41021 |

Run 1 showed a weakness of the testbench. Its reset fell after branch A's
copy of 41021 was popped (285.173 µs) and before branch B's. The scheduler
lost A's descriptor with the reset and restarted on B's copy, so the frames
ran 0.8 µs late and slewed back, as the model expected, but the testbench's
timeline took A's copy as present and held the frames to branch A's pin
time. A copy popped before a clk_dec reset's first cycle, whose codeword
was not announced before that cycle, is now taken as absent and reported
in the timing check's messages. The setting of run 1 is kept as the CI
trace dec_copies, which passes every check (38 of 38 timing checks) and
reports "seq 41021: branch A's copy lost with a clk_dec reset". No other CI
trace has such a copy, and all 17 pass. The trace does not fail when the
reset moves off the window between the two copies, which is 0.8 µs wide.

    runs/resets/remove_gate.sh status_dispatch    # and frame_blank
    printf "dec_announce\nirq_resets\n" > build/new_traces.txt
    TB_JOBS=2 make tb-short TB_CI_LIST=build/new_traces.txt

dec_announce and dec_copies simulate 1.28 ms each, the readout included, in
7 to 9 s alone. With TB_JOBS=4 on four cores the 17 CI traces took 73 s.

### Model placed after the first reset cycle

With clk_dec at 66.67 MHz the first reset cycle of cw20+14380 fell in the
cycle of 41021's announcement, 768 cycles after 41020's, and the case was
missing. The setting moved by 30 ns (cw20+14410) puts it 2 cycles after
41021's announcement. The write now ends at 286,216 ns, 34 ns before the
announcement at 286,250 ns, and the first reset cycle is at 286,280 ns,
64 ns after the write.

The model places a clk_dec reset 200 ns after its reset line
(specification 16.2). The first reset cycle lies 47 to 72 ns after the line
by the reset path, and the scheduler pops, announces and finishes nothing
until the release more than 1 µs after the line, so every observed time is
on the same side of both. The observation of the new setting was compared
with the model before and after the change.

| Model | fhmodel | fhcompare |
|---|---|---|
| reset at the reset line | codeword 41021 restarts the scheduler after the clk_dec reset at 286216 ns, but it is not the first present copy ... | 421 passed, 2 failed (unexpected frame 41021) |
| reset 200 ns after the line | no error | 422 passed, 0 failed |

The testbench of this tree still writes descriptor lines without the code
field, which the model refuses, so these runs used a testbench built
outside the tree from this tree merged with commit 8e1c11c, which adds the
field (the one conflict, in tb/top/checks.cpp, taken from this tree).
dec_announce took 7 s alone and passed every check, so it moves to the CI
list.

    echo dec_announce > build/one.txt
    TB_JOBS=1 make tb-short TB_CI_LIST=build/one.txt TB_BIN=<merged testbench>
    make model-test

## 7. Not run or not shown

No link frame is placed in the first cycle after a receive-domain reset,
and the first sync word after training starts 241 or 242 cycles after the
first aligned cycle, for the reasons of section 4. The first-frame check was not seen to fail on a
bad input, because the framer gates that were removed left the first frame
accepted. The host command cannot reach the HyperRAM controller in the first
cycle after a clk_sys reset, and no capture offer can fall in the first
cycle after a clk_dec reset, for the reasons given in specification section
17.4. An offer in the first six clk_dec cycles of a clk_sys reset, while
capture_enable has not yet fallen in clk_dec, is not placed. The model's
planted faults (`make model-plant`), the unit benches, the netlist smoke
test and line coverage were not run with these changes.
