// ============================================================================
// four_state_tb.sv
// Four-state check of the image's control outputs after reset
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // run length and check window, in ps
  // --------------------------------------------------------------------------
  parameter longint RUN_PS         = 64'd60_000_000;
  parameter longint RESET_PS       = 64'd1_000_000;
  parameter longint CHECK_FROM_PS  = 64'd5_000_000;
  parameter longint REF_HALF_PS    = 64'd20_000;
  parameter longint RXA_HALF_PS    = 64'd5_001;
  parameter longint RXB_HALF_PS    = 64'd4_999;

  logic       ref_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       rxa_clk = 1'b0;
  logic       rxb_clk = 1'b0;
  logic [3:0] rxa_data = 4'd0;
  logic [3:0] rxb_data = 4'd0;
  logic       txo_clk;
  logic [1:0] txo_data;
  logic       hr_ck_p;
  logic       hr_ck_n;
  logic       hr_cs_n;
  tri0        hr_rwds;
  tri0 [7:0]  hr_dq;
  logic       hr_reset_n;
  logic       qspi_sclk = 1'b0;
  logic       qspi_cs_n = 1'b1;
  tri0 [3:0]  qspi_io;
  tri1        irq_n;

  figurehead_top dut (
    .ref_clk    (ref_clk),
    .reset_n    (reset_n),
    .rxa_clk_p  (rxa_clk),
    .rxa_data_p (rxa_data),
    .rxb_clk_p  (rxb_clk),
    .rxb_data_p (rxb_data),
    .txo_clk_p  (txo_clk),
    .txo_data_p (txo_data),
    .hr_ck_p    (hr_ck_p),
    .hr_ck_n    (hr_ck_n),
    .hr_cs_n    (hr_cs_n),
    .hr_rwds    (hr_rwds),
    .hr_dq      (hr_dq),
    .hr_reset_n (hr_reset_n),
    .qspi_sclk  (qspi_sclk),
    .qspi_cs_n  (qspi_cs_n),
    .qspi_io    (qspi_io),
    .irq_n      (irq_n)
  );

  // --------------------------------------------------------------------------
  // clocks and reset
  // --------------------------------------------------------------------------
  always #(REF_HALF_PS) ref_clk = ~ref_clk;
  always #(RXA_HALF_PS) rxa_clk = ~rxa_clk;
  always #(RXB_HALF_PS) rxb_clk = ~rxb_clk;

  initial begin
    #(RESET_PS);
    reset_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // idle pattern on every lane, one bit per forwarded clock edge
  // --------------------------------------------------------------------------
  localparam logic [7:0] IDLE_PATTERN = 8'b1011_0010;

  int phase_a = 0;
  int phase_b = 0;

  always @(rxa_clk) begin
    rxa_data <= {4{IDLE_PATTERN[7 - phase_a]}};
    phase_a  <= (phase_a + 1) % 8;
  end

  always @(rxb_clk) begin
    rxb_data <= {4{IDLE_PATTERN[7 - phase_b]}};
    phase_b  <= (phase_b + 1) % 8;
  end

  // --------------------------------------------------------------------------
  // unknown checks
  // --------------------------------------------------------------------------
  // A tristate pin may float (z) but never carry x.
  function automatic bit has_x(input logic [31:0] value);
    for (int k = 0; k < 32; k++)
      if (value[k] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  int     failures = 0;
  longint checks   = 0;

  task automatic check(input string name, input logic [31:0] value, input bit tristate);
    if ((tristate && has_x(value)) || (!tristate && $isunknown(value))) begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FAIL %0t ps: %s = %b", $time, name, value);
    end
  endtask

  always @(posedge dut.clk_sys) begin
    if ($time >= CHECK_FROM_PS) begin
      checks = checks + 1;
      check("txo_clk_p",  {31'd0, txo_clk},    1'b0);
      check("txo_data_p", {30'd0, txo_data},   1'b0);
      check("hr_ck_p",    {31'd0, hr_ck_p},    1'b0);
      check("hr_ck_n",    {31'd0, hr_ck_n},    1'b0);
      check("hr_cs_n",    {31'd0, hr_cs_n},    1'b0);
      check("hr_reset_n", {31'd0, hr_reset_n}, 1'b0);
      check("hr_rwds",    {31'd0, hr_rwds},    1'b1);
      check("hr_dq",      {24'd0, hr_dq},      1'b1);
      check("qspi_io",    {28'd0, qspi_io},    1'b1);
      check("irq_n",      {31'd0, irq_n},      1'b1);
      check("sys_reset",  {31'd0, dut.sys_reset}, 1'b0);
      check("dec_reset",  {31'd0, dut.dec_reset}, 1'b0);
      check("announce_push", {31'd0, dut.announce_push}, 1'b0);
      check("announce_pop",  {31'd0, dut.announce_pop},  1'b0);
    end
  end

  always @(posedge dut.clk_dec) begin
    if ($time >= CHECK_FROM_PS) begin
      check("job_valid",           {31'd0, dut.job_valid},           1'b0);
      check("done_valid",          {31'd0, dut.done_valid},          1'b0);
      check("chan_rd_en",          {31'd0, dut.chan_rd_en},          1'b0);
      check("desc_pop_a",          {31'd0, dut.desc_pop_a},          1'b0);
      check("desc_pop_b",          {31'd0, dut.desc_pop_b},          1'b0);
      check("payload_write_valid", {31'd0, dut.payload_write_valid}, 1'b0);
      check("status_write_enable", {31'd0, dut.status_write_enable}, 1'b0);
    end
  end

  // +plant_x forces one output unknown for a moment, to show that the check
  // catches it
  initial begin
    if ($test$plusargs("plant_x")) begin
      #(CHECK_FROM_PS + 64'd1_000_000);
      force dut.txo_data_p[0] = 1'bx;
      #(64'd100_000);
      release dut.txo_data_p[0];
    end
  end

  initial begin
    #(RUN_PS);
    if (checks == 0) begin
      $display("four-state: no check ran");
      $finish_and_return(1);
    end
    $display("four-state: %0d clk_sys cycles checked, %0d unknown values", checks, failures);
    if (failures != 0) $finish_and_return(1);
    $display("four-state: pass");
    $finish;
  end

endmodule
