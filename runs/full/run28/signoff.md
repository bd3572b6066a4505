# Sign-off runs of commit ba450be

The runs below were made from fresh clones of commit ba450be, the RTL,
constraints and flow of run 28, each with build/ on an empty folder. CI
ran in one clone, and line coverage and the long traces ran afterwards in
the same clone. The four-state run, the netlist smoke runs and the
scheduler's out-of-context runs ran in the clone of run 28 after its
layout. All of them shared the machine with each other and with run 28.
The figures are copied from the runs' logs, which are not kept.

## CI

`bash .ci/run` with HOME on an empty folder passed in 1,217 s (20.3
minutes), beside the eight place-and-route runs of run 28, 17 s over the
aim of 20 minutes. A second fresh clone, of commit 3f0e64c, which changes
only records and documents after ba450be, passed `bash .ci/run` in 942 s
(15.7 minutes) with no other run on the machine. The stage times of the
first run, printed by tools/run_test.sh, were:

    run_test: group implementation ended in 265 s
    run_test: group mutants ended in 1216 s
    run_test: group simulation ended in 647 s
    run_test: stage bram-halves passed in 11 s
    run_test: stage check-pins passed in 5 s
    run_test: stage crossings-test passed in 0 s
    run_test: stage evidence-check passed in 9 s
    run_test: stage lint passed in 85 s
    run_test: stage model-test passed in 80 s
    run_test: stage mutants passed in 1216 s
    run_test: stage pack passed in 14 s
    run_test: stage synth passed in 235 s
    run_test: stage tb-short passed in 298 s
    run_test: stage unit-test passed in 175 s

The simulation group ran 50 of 50 CI traces, misread_jump among them, the
unit benches all passed (scheduler 30 of 30), model-test passed (169 unit
tests, 97 self-checks, capture_jump and misread_jump among them), and the
planted-fault group caught 23 of 23 rows.

## Line coverage

`make tb-coverage TB_JOBS=4` ran the 50 CI traces of ba450be with
Verilator's line coverage: 50 passed, 0 failed, and line coverage of rtl/
is 93.0 % (3,890 of 4,182 lines) against the bar of 90 %. The tool's own
total over every file it instrumented, testbench files included, is
87.00 % (4,032 of 4,592). The coverage_summary.py table is:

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
| rtl/output/output_framer.sv | 121 | 111 | 91.7% |
| rtl/rank/branch_rank.sv | 150 | 138 | 92.0% |
| rtl/rx/rx_branch.sv | 15 | 14 | 93.3% |
| rtl/sched/sched_fifo.sv | 12 | 12 | 100.0% |
| rtl/sched/sched_timeline.sv | 120 | 119 | 99.2% |
| rtl/sched/scheduler.sv | 919 | 865 | 94.1% |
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
| total | 4,182 | 3,890 | 93.0% |

## Four-state run

`make four-state` (Icarus 13, 60 µs from power-up) printed:

    four-state: 5500 clk_sys cycles checked, 0 unknown values
    four-state: pass

## Smoke test on the synthesized netlist

`make gate-smoke-all` synthesized the image and ran each trace on the RTL
and on the netlist, then compared frames, host accesses, output pins,
IRQ_N changes and HyperRAM transactions.

| Trace | Comparison | Checks of the trace |
|---|---|---|
| clean | 54 passed, 0 failed | 63 passed, 0 failed |
| resets | 74 passed, 0 failed | 83 passed, 0 failed |
| fading | 70 passed, 0 failed | 79 passed, 0 failed |
| code_switch | 74 passed, 0 failed | 83 passed, 0 failed |
| profile_cycle | 54 passed, 0 failed | 63 passed, 0 failed |

Total: 371 passed, 0 failed.

`make gate-smoke GATE_CASE="misread_jump misread_consistent
seq_jump_short"` ran afterwards in the same clone, so that the resolved
period behind jumps, the shorter copy on evidence and the local number
after short jumps were compared on the synthesized netlist against the RTL
too. These traces are not in `make gate-smoke-all`.

| Trace | Comparison | Checks of the trace |
|---|---|---|
| misread_jump | 121 passed, 0 failed | 130 passed, 0 failed |
| misread_consistent | 53 passed, 0 failed | 62 passed, 0 failed |
| seq_jump_short | 170 passed, 0 failed | 179 passed, 0 failed |

Total: 371 passed, 0 failed.

## Long traces and out of context

`make tb-long TB_JOBS=6` ran 17 long traces in the CI clone: all 17
bit-exact with the model, 16 passing every check, rescue_long failing its
rescue check on 6 of 597 failed first decodes (runs/long). The scheduler
and output path ran out of context on seeds 1 and 2 of both grades
(runs/ooc/period_boundary), every target and aim met.

## Listed misses

`make tb-misses` ran in the CI clone and failed as listed on all three
traces: retry_rescue (2 of 33 failed first decodes not rescued, README
known issue 47), misread_rescue (4 of 6, known issue 57) and capture_jump
(the capture record of seq 32717 differs in 717 words, known issue 59,
every other check passing).
