# Sign-off runs of commit 7c7740d

The runs below were made from fresh clones of commit 7c7740d, the RTL,
constraints and flow of run 30, or of a later commit with the same tests
and sources, each with build/ on an empty folder. CI ran in one clone of
ec29dd9, which adds only records to 7c7740d. The long traces, the listed
misses, line coverage, the four-state run, the Murphi models and the
netlist smoke runs ran in one clone of 7c7740d. All of them shared the
machine with each other and with run 30. The figures are copied from the
runs' logs, which are not kept.

## CI

`bash .ci/run` with HOME on an empty folder passed in 1,032 s (17.2
minutes), beside the long traces and the netlist smoke runs, under the aim
of 20 minutes. The stage times, printed by tools/run_test.sh, were:

    run_test: group implementation ended in 227 s
    run_test: group mutants ended in 1032 s
    run_test: group simulation ended in 529 s
    run_test: stage bram-halves passed in 9 s
    run_test: stage check-pins passed in 3 s
    run_test: stage crossings-test passed in 1 s
    run_test: stage evidence-check passed in 8 s
    run_test: stage lint passed in 65 s
    run_test: stage model-test passed in 68 s
    run_test: stage mutants passed in 1032 s
    run_test: stage pack passed in 8 s
    run_test: stage synth passed in 206 s
    run_test: stage tb-short passed in 260 s
    run_test: stage unit-test passed in 128 s

The simulation group ran 53 of 53 CI traces, capture_jump, misread_loss
and misread_loss_change among them, the unit benches all passed
(scheduler 31 of 31, HyperRAM 197 checks), model-test passed (169 unit
tests and the round trips of every trace), and the planted-fault group
caught 23 of 23 rows. An earlier CI run from a fresh clone of 574e01f
(RTL of 64d908a, before the HyperRAM change) passed in 1,127 s beside
run 29, with 53 of 53 traces.

## Line coverage

`make tb-coverage` ran the 53 CI traces with Verilator's line coverage: 53
passed, 0 failed, and line coverage of rtl/ is 93.0 % (3,918 of 4,211
lines) against the bar of 90 %. The tool's own total over every file it
instrumented, testbench files included, is 87.00 % (4,057 of 4,621). The
coverage_summary.py table is:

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
| rtl/link/link_framer.sv | 200 | 190 | 95.0% |
| rtl/link/link_rx.sv | 3 | 3 | 100.0% |
| rtl/link/link_trainer.sv | 321 | 298 | 92.8% |
| rtl/output/output_buffer.sv | 81 | 80 | 98.8% |
| rtl/output/output_framer.sv | 121 | 111 | 91.7% |
| rtl/rank/branch_rank.sv | 150 | 138 | 92.0% |
| rtl/rx/rx_branch.sv | 15 | 14 | 93.3% |
| rtl/sched/sched_fifo.sv | 12 | 12 | 100.0% |
| rtl/sched/sched_timeline.sv | 120 | 119 | 99.2% |
| rtl/sched/scheduler.sv | 956 | 901 | 94.2% |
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
| total | 4211 | 3918 | 93.0% |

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

`make gate-smoke GATE_CASE="capture_jump misread_loss misread_loss_change
misread_jump"` ran afterwards in the same clone, so that the capture
records after jumps and the resolved periods after losses and jumps were
compared on the synthesized netlist against the RTL too. These traces are
not in `make gate-smoke-all`.

| Trace | Comparison | Checks of the trace |
|---|---|---|
| capture_jump | 153 passed, 0 failed | 162 passed, 0 failed |
| misread_loss | 127 passed, 0 failed | 136 passed, 0 failed |
| misread_loss_change | 130 passed, 0 failed | 139 passed, 0 failed |
| misread_jump | 121 passed, 0 failed | 130 passed, 0 failed |

Total: 567 passed, 0 failed.

## Long traces, Murphi models and out of context

`make tb-long TB_JOBS=4` ran 17 long traces: all 17 bit-exact with the
model, 16 passing every check, rescue_long failing its rescue check on 6 of
597 failed first decodes (runs/long). `make model` found no error in
hyperram_msgs, bin_pipeline and bin_pipeline_set_stage and caught 13 of 13
planted faults. The scheduler, output path and receive path ran out of
context at 64d908a and the HyperRAM controller at 7c7740d, in the working
checkout, on seeds 1 and 2 of both grades (runs/ooc/period_reading,
runs/ooc/slot_counter, runs/ooc/hram_done), every target and aim met.

## Listed misses

`make tb-misses` failed as listed on both traces: retry_rescue (2 of 33
failed first decodes not rescued, README known issue 47) and
misread_rescue (4 of 6, known issue 57). capture_jump left the list and is
in CI.
