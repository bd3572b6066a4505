// ============================================================================
// tb_binds.sv
// Binds the simulation observers into the design
// ============================================================================

`ifndef TB_DECODER_CLOCK
`define TB_DECODER_CLOCK clk
`endif

bind clock_reset tb_time_observer tb_time (
  .clk       (clk_sys),
  .time_base (time_sys)
);

bind rx_branch tb_desc_observer tb_desc (
  .clk             (rx_clk),
  .reset           (rx_reset),
  .descriptor_push (descriptor_push),
  .descriptor      (descriptor)
);

bind ldpc_decoder tb_job_observer tb_job (
  .clk             (`TB_DECODER_CLOCK),
  .job_valid       (job_valid),
  .job_ready       (job_ready),
  .job_tag         (job_tag),
  .job_source      (job_source),
  .job_slot_a      (job_slot_a),
  .job_slot_b      (job_slot_b),
  .job_iter_limit  (job_iter_limit),
  .job_code        (job_code),
  .abort_valid     (abort_valid),
  .abort_tag       (abort_tag),
  .done_valid      (done_valid),
  .done_tag        (done_tag),
  .done_success    (done_success),
  .done_aborted    (done_aborted),
  .done_iterations (done_iterations),
  .hd_valid        (hd_valid),
  .hd_tag          (hd_tag),
  .hd_column       (hd_column)
);

bind link_framer tb_frame_observer tb_frame (
  .clk         (clk),
  .frame_begin (frame_begin),
  .frame_seq   (frame_seq)
);

bind llr_regroup tb_llr_observer tb_llr (
  .clk       (clk),
  .llr_valid (group_valid)
);

bind scheduler tb_sched_observer tb_sched (
  .clk               (clk_dec),
  .reset             (reset),
  .desc_pop_a        (desc_pop_a),
  .desc_data_a       (desc_data_a),
  .desc_pop_b        (desc_pop_b),
  .desc_data_b       (desc_data_b),
  .announce_push     (announce_push),
  .announce_data     (announce_data),
  .final_valid       (final_valid),
  .final_seq         (final_static.seq),
  .stats_event_valid (stats_event_valid),
  .stats_event       (stats_event),
  .launch_drop       (launch_drop),
  .launch_tag        (launch_job.tag),
  .create            (create),
  .create_index      (create_index),
  .create_seq        (word_seq)
);

bind hyperram_controller tb_ready_observer tb_ready (
  .clk        (clk_sys),
  .hram_ready (hram_ready)
);

bind reset_sync tb_reset_observer tb_reset (
  .clk          (clk),
  .request_sync (request_sync),
  .reset        (reset)
);

bind qspi_target tb_qspi_observer tb_qspi (
  .clk             (clk_sys),
  .reset           (reset),
  .select_n_sample (select_n_sample)
);

bind hyperram_controller tb_port_observer tb_port (
  .clk           (clk_sys),
  .sys_reset     (sys_reset),
  .hram_ready    (hram_ready),
  .rmw_valid     (rmw_valid),
  .rmw_ready     (rmw_ready),
  .command_taken (command_taken)
);

bind figurehead_top tb_capture_observer tb_capture (
  .clk         (clk_dec),
  .dec_reset   (dec_reset),
  .offer_raw   (scheduler.final_valid && scheduler.final_at_cutoff && scheduler.final_failed),
  .offer_valid (capture_offer_valid),
  .offer_seq   (capture_offer.seq),
  .enable      (capture_enable_dec),
  .busy        (stage_busy),
  .loading     (capture.loading),
  .take        (capture.take),
  .sys_reset   (sys_reset),
  .hram_ready  (hram_ready)
);

bind statistics tb_flush_observer tb_flush (
  .clk         (clk_sys),
  .sys_reset   (sys_reset),
  .hram_ready  (hram_ready),
  .entry_taken (engine_start)
);

bind link_framer tb_aligned_observer tb_aligned (
  .clk       (clk),
  .reset     (reset),
  .aligned   (aligned),
  .hunting   (state == HUNT),
  .sync_seen (sync_seen)
);

bind host_registers tb_irq_observer tb_irq (
  .clk                (clk_sys),
  .reset              (sys_reset),
  .write              (reg_write),
  .address            (reg_address),
  .write_data         (reg_write_data[11:0]),
  .scheduler_errors   (dec_status.scheduler_errors),
  .output_status      ({dec_status.event_lost, dec_status.output_overflow}),
  .alive              ({alive_b, alive_a}),
  .link_up            (link_up),
  .saturated          (stats_saturated),
  .descriptor_dropped (dropped),
  .late_dropped       (late_dropped),
  .capture_written    (capture_written),
  .capture_dropped    (capture_dropped),
  .command_done       (hram_command_done)
);
