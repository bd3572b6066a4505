// ============================================================================
// hram.pads.sv
// HyperRAM controller on its bank-4 pads for placement
// ============================================================================

// The controller's requests come from a shift register fed by the board
// controller pins, and its outputs fold into irq_n, so that placement keeps
// every path while the pad cells sit on their own balls.
module hram_pad_harness (
  input  logic       ref_clk,
  input  logic       reset_n,

  output logic       hr_ck_p,
  output logic       hr_ck_n,
  output logic       hr_cs_n,
  inout  wire        hr_rwds,
  inout  wire  [7:0] hr_dq,
  output logic       hr_reset_n,

  input  logic       qspi_sclk,
  input  logic       qspi_cs_n,
  input  logic [1:0] qspi_io,
  output logic       irq_n
);

  logic clk_sys;
  logic clk_sys90;
  logic sys_reset;
  logic sys_reset_hyperram;

  clock_reset clocks (
    .ref_clk            (ref_clk),
    .reset_n            (reset_n),
    .activity_a         (1'b0),
    .activity_b         (1'b0),
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .clk_dec            (),
    .pll_locked         (),
    .pll_lost           (),
    .sys_reset          (sys_reset),
    .sys_reset_hyperram (sys_reset_hyperram),
    .sys_reset_statistics (),
    .dec_reset          (),
    .rx_a_reset_request (),
    .rx_b_reset_request (),
    .alive_a_sys        (),
    .alive_b_sys        (),
    .alive_a_dec        (),
    .alive_b_dec        (),
    .time_gray          (),
    .time_sys           (),
    .time_dec           ()
  );

  // requests
  logic [127:0] stimulus;

  always_ff @(posedge clk_sys)
    stimulus <= {stimulus[126:0], qspi_io[0] ^ qspi_sclk ^ qspi_cs_n};

  // controller
  logic        rmw_ready;
  logic        rmw_done;
  logic        rmw_saturated;
  logic        stage_release;
  logic        stage_read_enable;
  logic [9:0]  stage_read_address;
  logic [31:0] reg_read_data;
  logic        hram_ready;
  logic        hram_command_done;
  logic        capture_written;
  logic        capture_dropped;
  logic        capture_enable;

  hyperram_controller controller (
    .clk_sys              (clk_sys),
    .clk_sys90            (clk_sys90),
    .sys_reset            (sys_reset_hyperram),
    .hr_ck_p              (hr_ck_p),
    .hr_ck_n              (hr_ck_n),
    .hr_cs_n              (hr_cs_n),
    .hr_rwds              (hr_rwds),
    .hr_dq                (hr_dq),
    .hr_reset_n           (hr_reset_n),
    .rmw_valid            (stimulus[0]),
    .rmw_ready            (rmw_ready),
    .rmw_address          (stimulus[21:1]),
    .rmw_addend           (stimulus[53:22]),
    .rmw_done             (rmw_done),
    .rmw_saturated        (rmw_saturated),
    .stage_handover       (qspi_io[1]),
    .stage_release        (stage_release),
    .stage_read_enable    (stage_read_enable),
    .stage_read_address   (stage_read_address),
    .stage_read_data      (stimulus[85:54]),
    .capture_dropped_busy (stimulus[86]),
    .reg_write            (stimulus[87]),
    .reg_read             (stimulus[88]),
    .reg_address          (stimulus[104:89]),
    .reg_write_data       ({stimulus[127:105], stimulus[8:0]}),
    .reg_read_data        (reg_read_data),
    .hram_ready           (hram_ready),
    .hram_command_done    (hram_command_done),
    .capture_written      (capture_written),
    .capture_dropped      (capture_dropped),
    .capture_enable       (capture_enable)
  );

  // outputs
  always_ff @(posedge clk_sys)
    irq_n <= ^{reg_read_data, rmw_ready, rmw_done, rmw_saturated, stage_release, stage_read_enable,
               stage_read_address, hram_ready, hram_command_done, capture_written, capture_dropped,
               capture_enable};

endmodule
