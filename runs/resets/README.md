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
| capture_offer | scheduler offer and capture_stage take without the clk_dec reset | passes | none, no offer of the trace falls in a clk_dec reset |

The statistics request and the descriptor pop are each guarded twice or
three times, so a single gate removed is not seen by any check. No case of
the trace puts a capture offer in a clk_dec reset, so its gates are not
checked by a failing run.

## 3. Commands and results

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

## 4. Not run or not shown

No link frame is aligned to the first cycle after a receive-domain reset,
because the receiver retrains before it accepts any frame (about 85 µs in
the resets trace) and the frame would be lost whatever its alignment. The
host command cannot reach the HyperRAM controller in the first cycle after a
clk_sys reset, and no capture offer can fall in the first cycle after a
clk_dec reset, for the reasons given in specification section 17.4. No
capture request can wait for the hram_ready rise either, because no offer is
taken while capture_enable is low. The model's planted faults (`make
model-plant`), the netlist smoke test and line coverage were not run with
these changes.
