// ============================================================================
// tb_sched_x.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tb_sched_x;
  import figurehead_pkg::*;
  import capture_pkg::*;

  logic clk_dec   = 1'b0;
  logic clk_sys   = 1'b0;
  logic clk_sys90 = 1'b0;
  logic reset_dec = 1'b1;
  logic reset_sys = 1'b1;

  always #7.5 clk_dec = ~clk_dec;
  always #5.0 clk_sys = ~clk_sys;
  initial begin
    #2.5;
    forever #5.0 clk_sys90 = ~clk_sys90;
  end

  logic [23:0] time_sys = 24'd5000;
  always @(posedge clk_sys)
    time_sys <= time_sys + 24'd1;

  // descriptors offered from the first cycle after reset
  descriptor_t descriptor;
  logic        desc_valid = 1'b0;
  logic        desc_pop_a;
  logic        desc_pop_b;

  // seq 7, slot 0, code 0, payload good, stamp 4990, weight 0, sum 20000
  assign descriptor = {16'd7, 5'd0, 4'd0, 1'b1, 24'd4990, 9'd0, 16'd20000, 16'd0};

  logic          job_valid;
  logic [7:0]    job_tag;
  logic [1:0]    job_source;
  logic [4:0]    job_slot_a;
  logic [4:0]    job_slot_b;
  logic [3:0]    job_iter_limit;
  logic [3:0]    job_code;
  logic          abort_valid;
  logic [7:0]    abort_tag;
  logic          payload_write_valid;
  logic [3:0]    payload_write_index;
  logic [4:0]    payload_write_column;
  logic [95:0]   payload_write_bits;
  logic          status_write_enable;
  logic [3:0]    status_write_index;
  frame_status_t status_write_data;
  logic          announce_push;
  announce_t     announce_data;
  logic [15:0]   cutoff_miss_count;
  logic [7:0]    error_flags;
  logic [3:0]    ready_queue_fill;
  logic          overflow;
  logic          status_read_enable;
  logic [3:0]    status_read_index;
  frame_status_t status_read_data;
  logic          payload_read_enable;
  logic [3:0]    payload_read_index;
  logic [4:0]    payload_read_word;
  logic [71:0]   payload_read_data;
  logic          announce_pop;
  logic          txo_clk;
  logic [1:0]    txo_data;
  logic          frame_started;
  logic          empty_dropped;
  logic          late_dropped;
  logic [15:0]   late_count;

  logic           stats_event_valid;
  stats_event_t   stats_event;
  logic           stage_busy;
  logic           capture_offer_valid;
  capture_offer_t capture_offer;
  logic [23:0]    timeline_offset_a;
  logic [23:0]    timeline_offset_b;
  logic [1:0]     timeline_valid;
  logic           timeline_reference;
  logic           timeline_outage;

  logic           capture_rd_request;
  logic [4:0]     capture_rd_slot_a;
  logic [4:0]     capture_rd_slot_b;
  logic [4:0]     capture_rd_column;
  logic           capture_rd_grant;
  logic           capture_rd_valid;
  logic [479:0]   capture_rd_data_a;
  logic [479:0]   capture_rd_data_b;
  logic           stage_handover;
  logic [31:0]    stage_read_data;
  logic [575:0]   chan_rd_llr;
  logic           bank_a_rd_en;
  logic           bank_b_rd_en;
  logic [4:0]     bank_a_rd_slot;
  logic [4:0]     bank_b_rd_slot;
  logic [4:0]     bank_a_rd_column;
  logic [4:0]     bank_b_rd_column;

  scheduler dut_scheduler (
    .clk_dec (clk_dec), .reset (reset_dec),
    .desc_valid_a (desc_valid), .desc_pop_a (desc_pop_a), .desc_data_a (descriptor),
    .desc_valid_b (desc_valid), .desc_pop_b (desc_pop_b), .desc_data_b (descriptor),
    .time_now (time_sys), .branch_alive_a (1'b1), .branch_alive_b (1'b1),
    .job_valid (job_valid), .job_ready (1'b0), .job_tag (job_tag), .job_source (job_source),
    .job_slot_a (job_slot_a), .job_slot_b (job_slot_b), .job_iter_limit (job_iter_limit),
    .job_code (job_code), .abort_valid (abort_valid), .abort_tag (abort_tag),
    .done_valid (1'b0), .done_tag (8'd0), .done_success (1'b0), .done_aborted (1'b0),
    .done_iterations (4'd0), .hd_valid (1'b0), .hd_tag (8'd0), .hd_column (5'd0),
    .hd_bits (96'd0),
    .payload_write_valid (payload_write_valid), .payload_write_index (payload_write_index),
    .payload_write_column (payload_write_column), .payload_write_bits (payload_write_bits),
    .status_write_enable (status_write_enable), .status_write_index (status_write_index),
    .status_write_data (status_write_data),
    .announce_push (announce_push), .announce_data (announce_data), .announce_full (1'b0),
    .cutoff_miss_count (cutoff_miss_count), .error_flags (error_flags),
    .overruled_clear (1'b0), .overruled_count_a (), .overruled_count_b (),
    .mod_overruled_clear (1'b0), .mod_overruled_count_a (), .mod_overruled_count_b (),
    .ready_queue_fill (ready_queue_fill),
    .stats_event_valid (stats_event_valid), .stats_event (stats_event),
    .capture_enable (1'b1), .stage_busy (stage_busy),
    .capture_offer_valid (capture_offer_valid), .capture_offer (capture_offer),
    .timeline_offset_a (timeline_offset_a), .timeline_offset_b (timeline_offset_b),
    .timeline_valid (timeline_valid), .timeline_reference (timeline_reference),
    .timeline_outage (timeline_outage)
  );

  // banks return zero words
  combiner dut_combiner (
    .dec_clk (clk_dec),
    .chan_rd_en (1'b0), .chan_rd_source (2'd0), .chan_rd_slot_a (5'd0), .chan_rd_slot_b (5'd0),
    .chan_rd_column (5'd0), .chan_rd_llr (chan_rd_llr),
    .bank_a_rd_en (bank_a_rd_en), .bank_a_rd_slot (bank_a_rd_slot),
    .bank_a_rd_column (bank_a_rd_column), .bank_a_rd_data (480'd0),
    .bank_b_rd_en (bank_b_rd_en), .bank_b_rd_slot (bank_b_rd_slot),
    .bank_b_rd_column (bank_b_rd_column), .bank_b_rd_data (480'd0),
    .capture_rd_request (capture_rd_request), .capture_rd_slot_a (capture_rd_slot_a),
    .capture_rd_slot_b (capture_rd_slot_b), .capture_rd_column (capture_rd_column),
    .capture_rd_grant (capture_rd_grant), .capture_rd_valid (capture_rd_valid),
    .capture_rd_data_a (capture_rd_data_a), .capture_rd_data_b (capture_rd_data_b)
  );

  capture_stage dut_stage (
    .clk_dec (clk_dec), .dec_reset (reset_dec),
    .capture_offer_valid (capture_offer_valid), .capture_offer (capture_offer),
    .capture_enable (1'b1), .stage_busy (stage_busy),
    .capture_rd_request (capture_rd_request), .capture_rd_slot_a (capture_rd_slot_a),
    .capture_rd_slot_b (capture_rd_slot_b), .capture_rd_column (capture_rd_column),
    .capture_rd_grant (capture_rd_grant), .capture_rd_valid (capture_rd_valid),
    .capture_rd_data_a (capture_rd_data_a), .capture_rd_data_b (capture_rd_data_b),
    .stage_handover (stage_handover),
    .clk_sys (clk_sys), .stage_release (1'b0), .stage_read_enable (1'b0),
    .stage_read_address (10'd0), .stage_read_data (stage_read_data)
  );

  output_buffer dut_buffer (
    .clk_dec (clk_dec), .reset_dec (reset_dec),
    .payload_write_valid (payload_write_valid), .payload_write_index (payload_write_index),
    .payload_write_column (payload_write_column), .payload_write_bits (payload_write_bits),
    .status_write_enable (status_write_enable), .status_write_index (status_write_index),
    .status_write_data (status_write_data), .overflow (overflow),
    .clk_sys (clk_sys),
    .payload_read_enable (payload_read_enable), .payload_read_index (payload_read_index),
    .payload_read_word (payload_read_word), .payload_read_data (payload_read_data),
    .status_read_enable (status_read_enable), .status_read_index (status_read_index),
    .status_read_data (status_read_data)
  );

  output_framer dut_framer (
    .clk_sys (clk_sys), .clk_sys90 (clk_sys90), .reset (reset_sys), .time_now (time_sys),
    .announce_valid (1'b0), .announce_data (announce_data), .announce_pop (announce_pop),
    .status_read_enable (status_read_enable), .status_read_index (status_read_index),
    .status_read_data (status_read_data),
    .payload_read_enable (payload_read_enable), .payload_read_index (payload_read_index),
    .payload_read_word (payload_read_word), .payload_read_data (payload_read_data),
    .txo_clk (txo_clk), .txo_data (txo_data),
    .frame_started (frame_started), .empty_dropped (empty_dropped), .late_dropped (late_dropped),
    .late_count (late_count)
  );

  // control outputs that must be known in every cycle after reset
  logic [39:0] dec_controls;
  logic [23:0] sys_controls;
  assign dec_controls = {desc_pop_a, desc_pop_b, job_valid, abort_valid, payload_write_valid,
                         status_write_enable, announce_push, error_flags, ready_queue_fill,
                         overflow, cutoff_miss_count[8:0], stats_event_valid, capture_offer_valid,
                         stage_busy, capture_rd_request, stage_handover, timeline_valid,
                         timeline_outage};
  assign sys_controls = {announce_pop, status_read_enable, payload_read_enable, txo_clk, txo_data,
                         frame_started, empty_dropped, late_dropped, late_count[14:0]};

  int failures = 0;
  int dec_cycles = 0;
  int sys_cycles = 0;

  always @(negedge clk_dec)
    if (!reset_dec) begin
      dec_cycles++;
      if ($isunknown(dec_controls)) begin
        failures++;
        $display("tb_sched_x: unknown clk_dec control output %b at %0t", dec_controls, $realtime);
      end
    end

  always @(negedge clk_sys)
    if (!reset_sys) begin
      sys_cycles++;
      if ($isunknown(sys_controls)) begin
        failures++;
        $display("tb_sched_x: unknown clk_sys control output %b at %0t", sys_controls, $realtime);
      end
    end

  initial begin
    repeat (8) @(negedge clk_dec);
    reset_dec  = 1'b0;
    desc_valid = 1'b1;
    @(negedge clk_dec);
    desc_valid = 1'b0;
  end

  initial begin
    repeat (8) @(negedge clk_sys);
    reset_sys = 1'b0;
  end

  initial begin
    #20000;
    if (failures == 0 && dec_cycles > 1000 && sys_cycles > 1000)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
