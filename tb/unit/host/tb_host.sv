// ============================================================================
// tb_host.sv
// QSPI target and device registers under test
// ============================================================================

module tb_host (
  input  logic        ref_clk,
  input  logic        reset_n,
  input  logic        clk_rx_a,
  input  logic        clk_rx_b,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  inout  wire         irq_n,

  // clocks and resets, seen by the bench
  output logic        clk_sys,
  output logic        clk_dec,
  output logic        sys_reset,
  output logic        dec_reset,
  output logic        rx_a_reset_request,
  output logic        rx_b_reset_request,
  output logic        pll_locked,
  output logic        pll_lost,
  output logic        alive_a,
  output logic        alive_b,

  // register bus, seen by the other blocks
  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,

  input  logic        hram_ready,
  input  logic        hram_command_done,
  input  logic        capture_written,
  input  logic        capture_dropped,
  input  logic        stats_saturated,
  input  logic        frame_started,
  input  logic        empty_dropped,
  input  logic        late_dropped,
  input  logic [15:0] late_count,

  input  logic [7:0]  scheduler_errors,
  input  logic [15:0] cutoff_miss_count,
  input  logic [15:0] overruled_count_a,
  input  logic [15:0] overruled_count_b,
  output logic        overruled_clear,
  input  logic [15:0] mod_overruled_count_a,
  input  logic [15:0] mod_overruled_count_b,
  output logic        mod_overruled_clear,
  input  logic [3:0]  ready_queue_fill,
  input  logic        output_overflow,
  input  logic        event_lost,
  input  logic [23:0] timeline_offset_a,
  input  logic [23:0] timeline_offset_b,
  input  logic        timeline_valid_a,
  input  logic        timeline_valid_b,
  input  logic        timeline_reference,
  input  logic        timeline_outage,

  input  logic [31:0] training_status_a,
  input  logic [15:0] desc_dropped_count_a,
  input  logic        desc_dropped_a,
  input  logic        link_locked_a,
  input  logic        frame_accepted_a,
  input  logic [15:0] frame_weight_a,
  input  logic [1:0]  frame_modulation_a,

  input  logic [31:0] training_status_b,
  input  logic [15:0] desc_dropped_count_b,
  input  logic        desc_dropped_b,
  input  logic        link_locked_b,
  input  logic        frame_accepted_b,
  input  logic [15:0] frame_weight_b,
  input  logic [1:0]  frame_modulation_b
);

  logic [31:0] reg_read_data;
  logic [31:0] stats_read_data;
  logic [31:0] hram_read_data;
  logic        irq_active;
  logic [3:0]  reset_pulse;
  logic [3:0]  reset_active;
  logic        activity_a;
  logic        activity_b;
  logic        clk_sys90;
  logic        alive_a_dec;
  logic        alive_b_dec;
  logic [23:0] time_gray;
  logic [23:0] time_sys;
  logic [23:0] time_dec;

  // ---------------------------------------------------------------------------
  // clocks and resets
  // ---------------------------------------------------------------------------
  activity_divider activity_divider_a (.clk(clk_rx_a), .activity(activity_a));
  activity_divider activity_divider_b (.clk(clk_rx_b), .activity(activity_b));

  clock_reset clocks (
    .ref_clk            (ref_clk),
    .reset_n            (reset_n),
    .activity_a         (activity_a),
    .activity_b         (activity_b),
    .host_reset_pulse   (reset_pulse),
    .host_reset_active  (reset_active),
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .clk_dec            (clk_dec),
    .pll_locked         (pll_locked),
    .pll_lost           (pll_lost),
    .sys_reset          (sys_reset),
    .dec_reset          (dec_reset),
    .rx_a_reset_request (rx_a_reset_request),
    .rx_b_reset_request (rx_b_reset_request),
    .alive_a_sys        (alive_a),
    .alive_b_sys        (alive_b),
    .alive_a_dec        (alive_a_dec),
    .alive_b_dec        (alive_b_dec),
    .time_gray          (time_gray),
    .time_sys           (time_sys),
    .time_dec           (time_dec)
  );

  // ---------------------------------------------------------------------------
  // statistics block as a read pattern, HyperRAM block as its access registers
  // ---------------------------------------------------------------------------
  logic [31:0] hram_model_data;

  // Both blocks answer two cycles after the strobe, behind their bus
  // registers.
  logic        pattern_read = 1'b0;
  logic [15:0] pattern_address;

  always_ff @(posedge clk_sys) begin
    pattern_read    <= reg_read;
    pattern_address <= reg_address;
    stats_read_data <= 32'h0;
    hram_read_data  <= 32'h0;
    if (pattern_read && pattern_address >= 16'h0100 && pattern_address <= 16'h018C)
      stats_read_data <= {16'h5A00, pattern_address};
    if (pattern_read && pattern_address >= 16'h0190 && pattern_address <= 16'h01AC)
      hram_read_data <= {16'hC300, pattern_address};
  end

  // a command lasts 2 us, as behind a capture burst
  hram_access_model #(.COMMAND_CYCLES(200)) hram_model (
    .clk_sys        (clk_sys),
    .sys_reset      (sys_reset),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (hram_model_data)
  );

  // ---------------------------------------------------------------------------
  // units under test
  // ---------------------------------------------------------------------------
  qspi_target target (
    .clk_sys        (clk_sys),
    .reset          (sys_reset),
    .qspi_sclk      (qspi_sclk),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io        (qspi_io),
    .irq_n          (irq_n),
    .irq_active     (irq_active),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  host_registers registers (
    .clk_sys              (clk_sys),
    .sys_reset            (sys_reset),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (reg_read_data),
    .stats_read_data      (stats_read_data),
    .hram_read_data       (hram_read_data | hram_model_data),
    .irq_active           (irq_active),
    .reset_pulse          (reset_pulse),
    .reset_active         (reset_active),
    .pll_lost             (pll_lost),
    .alive_a              (alive_a),
    .alive_b              (alive_b),
    .time_now             (time_sys),
    .hram_ready           (hram_ready),
    .hram_command_done    (hram_command_done),
    .capture_written      (capture_written),
    .capture_dropped      (capture_dropped),
    .stats_saturated      (stats_saturated),
    .frame_started        (frame_started),
    .empty_dropped        (empty_dropped),
    .late_dropped         (late_dropped),
    .late_count           (late_count),
    .clk_dec              (clk_dec),
    .scheduler_errors     (scheduler_errors),
    .cutoff_miss_count    (cutoff_miss_count),
    .overruled_count_a    (overruled_count_a),
    .overruled_count_b    (overruled_count_b),
    .overruled_clear      (overruled_clear),
    .mod_overruled_count_a (mod_overruled_count_a),
    .mod_overruled_count_b (mod_overruled_count_b),
    .mod_overruled_clear  (mod_overruled_clear),
    .ready_queue_fill     (ready_queue_fill),
    .output_overflow      (output_overflow),
    .event_lost           (event_lost),
    .timeline_offset_a    (timeline_offset_a),
    .timeline_offset_b    (timeline_offset_b),
    .timeline_valid_a     (timeline_valid_a),
    .timeline_valid_b     (timeline_valid_b),
    .timeline_reference   (timeline_reference),
    .timeline_outage      (timeline_outage),
    .clk_rx_a             (clk_rx_a),
    .training_status_a    (training_status_a),
    .desc_dropped_count_a (desc_dropped_count_a),
    .desc_dropped_a       (desc_dropped_a),
    .link_locked_a        (link_locked_a),
    .frame_accepted_a     (frame_accepted_a),
    .frame_weight_a       (frame_weight_a),
    .frame_modulation_a   (frame_modulation_a),
    .clk_rx_b             (clk_rx_b),
    .training_status_b    (training_status_b),
    .desc_dropped_count_b (desc_dropped_count_b),
    .desc_dropped_b       (desc_dropped_b),
    .link_locked_b        (link_locked_b),
    .frame_accepted_b     (frame_accepted_b),
    .frame_weight_b       (frame_weight_b),
    .frame_modulation_b   (frame_modulation_b)
  );

endmodule
