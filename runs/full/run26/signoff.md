# Sign-off runs of commit 5691336

The coverage, four-state and netlist smoke runs below were made one after
the other in one fresh clone of commit 5691336, the RTL, constraints and
flow of run 26, with build/ on an empty folder, on a machine shared with
run 26 and the long traces. CI ran from a fresh clone of its own. The figures are copied
from the runs' logs, which are not kept.

## Line coverage

`make tb-coverage TB_JOBS=4` ran the 44 CI traces of 5691336 (misread_short
was added later, in 1710855, and is not in this figure) with Verilator's
line coverage: 44 passed, 0 failed, and line coverage of rtl/ is 92.9 %
(3,862 of 4,158 lines) against the bar of 90 %. The tool's own total over
every file it instrumented, testbench files included, is 87.00 % (3,992 of
4,568). The coverage_summary.py table is:

| File | Lines | Hit | Cover |
|---|---|---|---|
| rtl/bank/combiner.sv | 18 | 18 | 100.0% |
| rtl/bank/softbit_bank.sv | 26 | 26 | 100.0% |
| rtl/capture/capture_stage.sv | 123 | 123 | 100.0% |
| rtl/common/async_fifo.sv | 26 | 24 | 92.3% |
| rtl/common/gray_time_sync.sv | 5 | 5 | 100.0% |
| rtl/common/reset_sync.sv | 13 | 13 | 100.0% |
| rtl/common/sync_bits.sv | 5 | 5 | 100.0% |
| rtl/common/toggle_sync.sv | 7 | 6 | 85.7% |
| rtl/decoder/decoder_check_unit.sv | 71 | 67 | 94.4% |
| rtl/decoder/decoder_code_store.sv | 115 | 6 | 5.2% |
| rtl/decoder/decoder_control.sv | 266 | 264 | 99.2% |
| rtl/decoder/decoder_datapath.sv | 45 | 45 | 100.0% |
| rtl/decoder/decoder_output.sv | 55 | 55 | 100.0% |
| rtl/decoder/decoder_rotator.sv | 3 | 3 | 100.0% |
| rtl/demap/llr_regroup.sv | 63 | 63 | 100.0% |
| rtl/demap/soft_demapper.sv | 85 | 82 | 96.5% |
| rtl/host/host_registers.sv | 55 | 49 | 89.1% |
| rtl/host/qspi_target.sv | 94 | 93 | 98.9% |
| rtl/host/quality_window.sv | 54 | 52 | 96.3% |
| rtl/host/snapshot_sync.sv | 15 | 15 | 100.0% |
| rtl/hyperram/capture_writer.sv | 49 | 49 | 100.0% |
| rtl/hyperram/hyperram_bus.sv | 120 | 115 | 95.8% |
| rtl/hyperram/hyperram_controller.sv | 246 | 225 | 91.5% |
| rtl/hyperram/hyperram_io.sv | 14 | 14 | 100.0% |
| rtl/link/link_framer.sv | 208 | 198 | 95.2% |
| rtl/link/link_rx.sv | 3 | 3 | 100.0% |
| rtl/link/link_trainer.sv | 321 | 298 | 92.8% |
| rtl/output/output_buffer.sv | 81 | 80 | 98.8% |
| rtl/output/output_framer.sv | 122 | 108 | 88.5% |
| rtl/rank/branch_rank.sv | 150 | 138 | 92.0% |
| rtl/rx/rx_branch.sv | 15 | 14 | 93.3% |
| rtl/sched/sched_fifo.sv | 12 | 12 | 100.0% |
| rtl/sched/sched_timeline.sv | 120 | 119 | 99.2% |
| rtl/sched/scheduler.sv | 894 | 840 | 94.0% |
| rtl/stats/statistics.sv | 188 | 182 | 96.8% |
| rtl/stats/stats_bin_ram.sv | 77 | 75 | 97.4% |
| rtl/stats/stats_codeword.sv | 139 | 128 | 92.1% |
| rtl/stats/stats_dual_clock_fifo.sv | 44 | 44 | 100.0% |
| rtl/stats/stats_flag_sync.sv | 16 | 15 | 93.8% |
| rtl/stats/stats_llr_histogram.sv | 108 | 105 | 97.2% |
| rtl/stats/stats_window.sv | 6 | 6 | 100.0% |
| rtl/top/activity_divider.sv | 3 | 3 | 100.0% |
| rtl/top/clock_monitor.sv | 20 | 20 | 100.0% |
| rtl/top/clock_reset.sv | 43 | 42 | 97.7% |
| rtl/top/figurehead_top.sv | 15 | 15 | 100.0% |
| total | 4158 | 3862 | 92.9% |

## Smoke test on the synthesized netlist

`make gate-smoke-all` synthesized the image and ran each trace on the RTL
and on the netlist, then compared frames, host accesses, output pins,
IRQ_N changes and HyperRAM transactions. It took about 26 minutes.

| Trace | Comparison | Checks of the trace |
|---|---|---|
| clean | 54 passed, 0 failed | 63 passed, 0 failed |
| resets | 74 passed, 0 failed | 83 passed, 0 failed |
| fading | 70 passed, 0 failed | 79 passed, 0 failed |
| code_switch | 74 passed, 0 failed | 83 passed, 0 failed |
| profile_cycle | 54 passed, 0 failed | 63 passed, 0 failed |

Total: 371 passed, 0 failed.

## Four-state run

`make four-state` (Icarus 13, 60 µs from power-up) printed:

    four-state: 5500 clk_sys cycles checked, 0 unknown values
    four-state: pass

## CI

A fresh clone of 1710855 (the RTL, constraints and flow of 5691336, with
the trace misread_short) ran `bash .ci/run` with HOME on an empty folder,
beside the long traces and the end of the netlist smoke run. It passed in
1,176 s. The stage times printed by tools/run_test.sh were:

    run_test: group implementation ended in 287 s
    run_test: group mutants ended in 1175 s
    run_test: group simulation ended in 644 s
    run_test: stage bram-halves passed in 12 s
    run_test: stage check-pins passed in 4 s
    run_test: stage crossings-test passed in 0 s
    run_test: stage evidence-check passed in 12 s
    run_test: stage lint passed in 85 s
    run_test: stage model-test passed in 76 s
    run_test: stage mutants passed in 1175 s
    run_test: stage pack passed in 14 s
    run_test: stage synth passed in 257 s
    run_test: stage tb-short passed in 283 s
    run_test: stage unit-test passed in 188 s

The simulation group ran 45 of 45 CI traces, and the planted-fault group
caught 23 of 23 rows in 1,174 s.

## Netlist smoke test of the new traces

`make gate-smoke GATE_CASE="misread_short seq_jump misread_gap"` ran
from a fresh clone of 8ee65f3, whose RTL is 5691336's, so that the
framer's period move, the local sequence number and the stale-copy rule
were compared on the synthesized netlist against the RTL too. These traces
are not in `make gate-smoke-all`.

| Trace | Comparison | Checks of the trace |
|---|---|---|
| misread_short | 53 passed, 0 failed | 62 passed, 0 failed |
| seq_jump | 74 passed, 0 failed | 83 passed, 0 failed |
| misread_gap | 54 passed, 0 failed | 63 passed, 0 failed |

Total: 208 passed, 0 failed.

## Listed miss

`make tb-misses` on 8ee65f3 still fails retry_rescue on codewords 16315 and
16335, the last 16-QAM codewords before runs of QPSK (README known issue
47), as on release 1.3.

A second fresh clone, of 2c7c0ea (the planted-fault runner's change of
da065a1 and the records), ran `bash .ci/run` the same way on an otherwise
idle machine and passed in 1,098 s, the planted-fault group being the
longest at 1,098 s.
