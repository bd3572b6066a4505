# ============================================================================
# files.f
# Synthesizable sources of the image, packages first
# ============================================================================
rtl/common/figurehead_pkg.sv
rtl/decoder/code_r56_pkg.sv
rtl/decoder/code_r34_pkg.sv
rtl/capture/capture_pkg.sv
rtl/sched/evidence_pkg.sv
rtl/common/async_fifo.sv
rtl/common/gray_time_sync.sv
rtl/common/io_cells.sv
rtl/common/reset_sync.sv
rtl/common/sync_bits.sv
rtl/common/toggle_sync.sv
rtl/bank/combiner.sv
rtl/bank/softbit_bank.sv
rtl/capture/capture_stage.sv
rtl/decoder/decoder_check_unit.sv
rtl/decoder/decoder_code_store.sv
rtl/decoder/decoder_control.sv
rtl/decoder/decoder_datapath.sv
rtl/decoder/decoder_output.sv
rtl/decoder/decoder_ram.sv
rtl/decoder/decoder_rotator.sv
rtl/decoder/ldpc_decoder.sv
rtl/demap/soft_demapper.sv
rtl/demap/llr_regroup.sv
rtl/host/host_registers.sv
rtl/host/qspi_target.sv
rtl/host/quality_window.sv
rtl/host/snapshot_sync.sv
rtl/hyperram/capture_writer.sv
rtl/hyperram/hyperram_bus.sv
rtl/hyperram/hyperram_controller.sv
rtl/hyperram/hyperram_io.sv
rtl/link/link_framer.sv
rtl/link/link_lane.sv
rtl/link/link_rx.sv
rtl/link/link_trainer.sv
rtl/output/output_buffer.sv
rtl/output/output_framer.sv
rtl/rank/branch_rank.sv
rtl/rx/rx_branch.sv
rtl/sched/sched_fifo.sv
rtl/sched/sched_timeline.sv
rtl/sched/scheduler.sv
rtl/stats/stats_bin_ram.sv
rtl/stats/stats_codeword.sv
rtl/stats/stats_dual_clock_fifo.sv
rtl/stats/stats_flag_sync.sv
rtl/stats/stats_llr_histogram.sv
rtl/stats/stats_window.sv
rtl/stats/statistics.sv
rtl/top/activity_divider.sv
rtl/top/clock_monitor.sv
rtl/top/clock_reset.sv
rtl/top/figurehead_top.sv
