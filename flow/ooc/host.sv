// ============================================================================
// host.sv
// Out-of-context wrappers of the host registers and QSPI target
// ============================================================================

// The statistics and HyperRAM blocks answer a read from a register, so their
// read data is registered here to time the path into the target.
module host_ooc (
  input  logic        clk_sys,
  input  logic        sys_reset,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output wire         irq_n,

  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] stats_data,
  input  logic [31:0] hram_data,

  output logic [3:0]  reset_pulse,
  input  logic [3:0]  reset_active,
  input  logic [10:0] sys_status,
  input  logic [23:0] time_now,
  input  logic [15:0] late_count,

  input  logic        clk_dec,
  input  logic [7:0]  scheduler_errors,
  input  logic [15:0] cutoff_miss_count,
  input  logic [31:0] overruled_counts,
  input  logic [31:0] mod_overruled_counts,
  output logic [1:0]  overruled_clears,
  input  logic [3:0]  ready_queue_fill,
  input  logic [1:0]  output_errors,
  input  logic [47:0] timeline_offsets,
  input  logic [3:0]  timeline_flags,

  input  logic        clk_rx_a,
  input  logic [31:0] training_status_a,
  input  logic [15:0] desc_dropped_count_a,
  input  logic        desc_dropped_a,
  input  logic        link_locked_a,
  input  logic        frame_accepted_a,
  input  logic [17:0] frame_fields_a,

  input  logic        clk_rx_b,
  input  logic [31:0] training_status_b,
  input  logic [15:0] desc_dropped_count_b,
  input  logic        desc_dropped_b,
  input  logic        link_locked_b,
  input  logic        frame_accepted_b,
  input  logic [17:0] frame_fields_b
);

  logic        irq_active;
  logic [31:0] reg_read_data;
  logic [31:0] stats_read_data;
  logic [31:0] hram_read_data;

  always_ff @(posedge clk_sys) begin
    stats_read_data <= stats_data;
    hram_read_data  <= hram_data;
  end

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
    .hram_read_data       (hram_read_data),
    .irq_active           (irq_active),
    .reset_pulse          (reset_pulse),
    .reset_active         (reset_active),
    .pll_lost             (sys_status[0]),
    .alive_a              (sys_status[1]),
    .alive_b              (sys_status[2]),
    .time_now             (time_now),
    .hram_ready           (sys_status[3]),
    .hram_command_done    (sys_status[4]),
    .capture_written      (sys_status[5]),
    .capture_dropped      (sys_status[6]),
    .stats_saturated      (sys_status[7]),
    .frame_started        (sys_status[8]),
    .empty_dropped        (sys_status[9]),
    .late_dropped         (sys_status[10]),
    .late_count           (late_count),
    .clk_dec              (clk_dec),
    .scheduler_errors     (scheduler_errors),
    .cutoff_miss_count    (cutoff_miss_count),
    .overruled_count_a    (overruled_counts[15:0]),
    .overruled_count_b    (overruled_counts[31:16]),
    .overruled_clear      (overruled_clears[0]),
    .mod_overruled_count_a (mod_overruled_counts[15:0]),
    .mod_overruled_count_b (mod_overruled_counts[31:16]),
    .mod_overruled_clear  (overruled_clears[1]),
    .ready_queue_fill     (ready_queue_fill),
    .output_overflow      (output_errors[0]),
    .event_lost           (output_errors[1]),
    .timeline_offset_a    (timeline_offsets[23:0]),
    .timeline_offset_b    (timeline_offsets[47:24]),
    .timeline_valid_a     (timeline_flags[0]),
    .timeline_valid_b     (timeline_flags[1]),
    .timeline_reference   (timeline_flags[2]),
    .timeline_outage      (timeline_flags[3]),
    .clk_rx_a             (clk_rx_a),
    .training_status_a    (training_status_a),
    .desc_dropped_count_a (desc_dropped_count_a),
    .desc_dropped_a       (desc_dropped_a),
    .link_locked_a        (link_locked_a),
    .frame_accepted_a     (frame_accepted_a),
    .frame_weight_a       (frame_fields_a[15:0]),
    .frame_modulation_a   (frame_fields_a[17:16]),
    .clk_rx_b             (clk_rx_b),
    .training_status_b    (training_status_b),
    .desc_dropped_count_b (desc_dropped_count_b),
    .desc_dropped_b       (desc_dropped_b),
    .link_locked_b        (link_locked_b),
    .frame_accepted_b     (frame_accepted_b),
    .frame_weight_b       (frame_fields_b[15:0]),
    .frame_modulation_b   (frame_fields_b[17:16])
  );

endmodule

// Pins of bank 1 with the image's clocks and resets, so that nextpnr routes
// the pads to the synchronizer and the output registers to the pads. The
// receive and decoder status inputs are tied off.
module host_pads (
  input  logic       ref_clk,
  input  logic       reset_n,
  input  logic       qspi_sclk,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output wire        irq_n
);

  logic        clk_sys;
  logic        clk_dec;
  logic        pll_lost;
  logic        sys_reset;
  logic        alive_a;
  logic        alive_b;
  logic [23:0] time_now;
  logic [3:0]  reset_pulse;
  logic [3:0]  reset_active;
  logic        irq_active;
  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  clock_reset clocks (
    .ref_clk            (ref_clk),
    .reset_n            (reset_n),
    .activity_a         (1'b0),
    .activity_b         (1'b0),
    .host_reset_pulse   (reset_pulse),
    .host_reset_active  (reset_active),
    .clk_sys            (clk_sys),
    .clk_sys90          (),
    .clk_dec            (clk_dec),
    .pll_locked         (),
    .pll_lost           (pll_lost),
    .sys_reset          (sys_reset),
    .sys_reset_hyperram (),
    .sys_reset_statistics (),
    .dec_reset          (),
    .rx_a_reset_request (),
    .rx_b_reset_request (),
    .alive_a_sys        (alive_a),
    .alive_b_sys        (alive_b),
    .alive_a_dec        (),
    .alive_b_dec        (),
    .time_gray          (),
    .time_sys           (time_now),
    .time_dec           ()
  );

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
    .stats_read_data      (32'd0),
    .hram_read_data       (32'd0),
    .irq_active           (irq_active),
    .reset_pulse          (reset_pulse),
    .reset_active         (reset_active),
    .pll_lost             (pll_lost),
    .alive_a              (alive_a),
    .alive_b              (alive_b),
    .time_now             (time_now),
    .hram_ready           (1'b0),
    .hram_command_done    (1'b0),
    .capture_written      (1'b0),
    .capture_dropped      (1'b0),
    .stats_saturated      (1'b0),
    .frame_started        (1'b0),
    .empty_dropped        (1'b0),
    .late_dropped         (1'b0),
    .late_count           (16'd0),
    .clk_dec              (clk_dec),
    .scheduler_errors     (8'd0),
    .cutoff_miss_count    (16'd0),
    .overruled_count_a    (16'd0),
    .overruled_count_b    (16'd0),
    .overruled_clear      (),
    .mod_overruled_count_a (16'd0),
    .mod_overruled_count_b (16'd0),
    .mod_overruled_clear  (),
    .ready_queue_fill     (4'd0),
    .output_overflow      (1'b0),
    .event_lost           (1'b0),
    .timeline_offset_a    (24'd0),
    .timeline_offset_b    (24'd0),
    .timeline_valid_a     (1'b0),
    .timeline_valid_b     (1'b0),
    .timeline_reference   (1'b0),
    .timeline_outage      (1'b0),
    .clk_rx_a             (clk_dec),
    .training_status_a    (32'd0),
    .desc_dropped_count_a (16'd0),
    .desc_dropped_a       (1'b0),
    .link_locked_a        (1'b0),
    .frame_accepted_a     (1'b0),
    .frame_weight_a       (16'd0),
    .frame_modulation_a   (2'd0),
    .clk_rx_b             (clk_dec),
    .training_status_b    (32'd0),
    .desc_dropped_count_b (16'd0),
    .desc_dropped_b       (1'b0),
    .link_locked_b        (1'b0),
    .frame_accepted_b     (1'b0),
    .frame_weight_b       (16'd0),
    .frame_modulation_b   (2'd0)
  );

endmodule
