# Sign-off runs of commit f61b3f8

The runs below were made from fresh clones of commit f61b3f8, the RTL,
constraints and flow of run 27, each with build/ on an empty folder. CI
ran in one clone, and line coverage and the long traces ran afterwards in
the same clone. The four-state and netlist smoke runs ran in the clone of
run 27 after its layout. All of them shared the machine with each other
and with run 27. The figures are copied from the runs' logs, which are not
kept.

## CI

`bash .ci/run` with HOME on an empty folder passed in 1,023 s, beside the
eight place-and-route runs of run 27 and the scheduler's out-of-context
runs. The stage times printed by tools/run_test.sh were:

    run_test: group implementation ended in 214 s
    run_test: group mutants ended in 1023 s
    run_test: group simulation ended in 524 s
    run_test: stage bram-halves passed in 10 s
    run_test: stage check-pins passed in 3 s
    run_test: stage crossings-test passed in 0 s
    run_test: stage evidence-check passed in 8 s
    run_test: stage lint passed in 62 s
    run_test: stage model-test passed in 57 s
    run_test: stage mutants passed in 1023 s
    run_test: stage pack passed in 11 s
    run_test: stage synth passed in 190 s
    run_test: stage tb-short passed in 259 s
    run_test: stage unit-test passed in 138 s

The simulation group ran 49 of 49 CI traces, the unit benches all passed
(scheduler 30 of 30, reset 6 of 6), model-test passed (169 unit tests, 95
self-checks), and the planted-fault group caught 23 of 23 rows.

## Line coverage

`make tb-coverage TB_JOBS=4` ran the 49 CI traces of f61b3f8 with
Verilator's line coverage: 49 passed, 0 failed, and line coverage of rtl/
is 93.0 % (3,887 of 4,179 lines) against the bar of 90 %. The tool's own
total over every file it instrumented, testbench files included, is
87.00 % (4,029 of 4,589). The coverage_summary.py table is:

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
| rtl/sched/scheduler.sv | 916 | 862 | 94.1% |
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
| total | 4,179 | 3,887 | 93.0% |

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

`make gate-smoke GATE_CASE="misread_consistent seq_jump_short
misread_next_missing"` ran afterwards in the same clone, so that the
shorter copy on evidence, the local number after short jumps and the
period resolved across a lost codeword were compared on the synthesized
netlist against the RTL too. These traces are not in `make gate-smoke-all`.

| Trace | Comparison | Checks of the trace |
|---|---|---|
| misread_consistent | 53 passed, 0 failed | 62 passed, 0 failed |
| seq_jump_short | 170 passed, 0 failed | 179 passed, 0 failed |
| misread_next_missing | 69 passed, 0 failed | 78 passed, 0 failed |

Total: 319 passed, 0 failed.

## Listed misses

`tests/cases/miss_traces.txt` holds retry_rescue (README known issue 47)
and misread_rescue (known issue 57). misread_rescue was run with
`make tb-short` on a list of traces on the tree of f61b3f8 and failed its
rescue check on four of six failed first decodes, as on the release-1.3.1
RTL. `make tb-misses` as a target was not run.
