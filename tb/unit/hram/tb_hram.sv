// ============================================================================
// tb_hram.sv
// HyperRAM controller unit bench top
// ============================================================================

module tb_hram (
  input  logic        clk_sys,
  input  logic        clk_sys90,
  input  logic        sys_reset,

  output logic        hr_ck_p,
  output logic        hr_ck_n,
  output logic        hr_cs_n,
  inout  wire         hr_rwds,
  inout  wire  [7:0]  hr_dq,
  output logic        hr_reset_n,

  input  logic        rmw_valid,
  output logic        rmw_ready,
  input  logic [20:0] rmw_address,
  input  logic [31:0] rmw_addend,
  output logic        rmw_done,
  output logic        rmw_saturated,

  input  logic        stage_handover,
  output logic        stage_release,
  output logic        stage_read_enable,
  output logic [9:0]  stage_read_address,
  input  logic [31:0] stage_read_data,
  input  logic        capture_dropped_busy,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  output logic        hram_ready,
  output logic        hram_command_done,
  output logic        capture_written,
  output logic        capture_dropped,
  output logic        capture_enable,

  input  logic        drop_preload,
  input  logic [31:0] drop_preload_value
);

  // Drop counter preload, bench only: the counters are forced while
  // drop_preload is high and keep the value after the release until their
  // next update, so their saturation is reached without 2^32 drops.
  always @(posedge clk_sys)
    if (drop_preload) begin
      force controller.dropped_busy = drop_preload_value;
      force controller.dropped_full = drop_preload_value;
    end else begin
      release controller.dropped_busy;
      release controller.dropped_full;
    end

  hyperram_controller controller (
    .clk_sys              (clk_sys),
    .clk_sys90            (clk_sys90),
    .sys_reset            (sys_reset),
    .hr_ck_p              (hr_ck_p),
    .hr_ck_n              (hr_ck_n),
    .hr_cs_n              (hr_cs_n),
    .hr_rwds              (hr_rwds),
    .hr_dq                (hr_dq),
    .hr_reset_n           (hr_reset_n),
    .rmw_valid            (rmw_valid),
    .rmw_ready            (rmw_ready),
    .rmw_address          (rmw_address),
    .rmw_addend           (rmw_addend),
    .rmw_done             (rmw_done),
    .rmw_saturated        (rmw_saturated),
    .stage_handover       (stage_handover),
    .stage_release        (stage_release),
    .stage_read_enable    (stage_read_enable),
    .stage_read_address   (stage_read_address),
    .stage_read_data      (stage_read_data),
    .capture_dropped_busy (capture_dropped_busy),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (reg_read_data),
    .hram_ready           (hram_ready),
    .hram_command_done    (hram_command_done),
    .capture_written      (capture_written),
    .capture_dropped      (capture_dropped),
    .capture_enable       (capture_enable)
  );

endmodule
