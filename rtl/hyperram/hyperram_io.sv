// ============================================================================
// hyperram_io.sv
// HyperRAM pad registers and clock pair
// ============================================================================

module hyperram_io (
  input  logic       clk_sys,
  input  logic       clk_sys90,
  input  logic       reset,
  input  logic       part_reset,

  input  logic       ck_level,
  input  logic       select_first,
  input  logic       select_second,
  input  logic [7:0] dq_out,
  input  logic       dq_drive,
  input  logic       rwds_out,
  input  logic       rwds_drive,
  output logic [7:0] dq_sample,
  output logic       rwds_sample,

  output logic       hr_ck_p,
  output logic       hr_ck_n,
  output logic       hr_cs_n,
  inout  wire        hr_rwds,
  inout  wire  [7:0] hr_dq,
  output logic       hr_reset_n
);

  // ===========================================================================
  // Clock pair
  // ===========================================================================
  // The level for the next pad cycle is taken on the falling edge of
  // clk_sys90, 7.5 ns after clk_sys launched it and 5 ns before the ODDRX1F
  // samples it. A direct clk_sys to clk_sys90 rising path would leave 2.5 ns
  // and could slip by a whole cycle. CK then changes 2.5 ns after DQ, CS# and
  // RWDS for the same pad cycle.
  logic ck_staged;

  always_ff @(negedge clk_sys90)
    ck_staged <= ck_level;

  ODDRX1F ck_p_cell (.SCLK(clk_sys90), .RST(1'b0), .D0(ck_staged),  .D1(ck_staged),  .Q(hr_ck_p));
  ODDRX1F ck_n_cell (.SCLK(clk_sys90), .RST(1'b0), .D0(!ck_staged), .D1(!ck_staged), .Q(hr_ck_n));

  // ===========================================================================
  // Select and reset
  // ===========================================================================
  // CS# changes on the falling clk_sys edge inside the first and the last
  // pad cycle, 7.5 ns before the first CK edge and 2.5 ns after the last.
  ODDRX1F cs_cell (.SCLK(clk_sys), .RST(1'b0), .D0(!select_first), .D1(!select_second), .Q(hr_cs_n));

  initial hr_reset_n = 1'b0;
  always_ff @(posedge clk_sys)
    hr_reset_n <= !part_reset;

  // ===========================================================================
  // Data and strobe
  // ===========================================================================
  // The output enables are taken by the tristate registers of the DQ and RWDS
  // I/O cells on the same clk_sys edge as the data enters the ODDRX1F, so the
  // pad drives and releases with its data and no fabric route lies between
  // the enable register and the pad. Each register holds the inverted enable,
  // the tristate control of the pad, so that its output reaches the pad
  // directly, as nextpnr requires for packing it (syn_useioff).
  logic [8:0] release_next;
  logic [8:0] pad_release;
  logic [7:0] dq_pin;
  logic       rwds_pin;
  logic [7:0] dq_pad_out;
  logic [7:0] dq_fall;
  logic       rwds_pad_out;
  logic       rwds_fall;

  assign release_next = {!rwds_drive || reset, {8{!dq_drive || reset}}};

`ifdef SYNTHESIS
  for (genvar lane = 0; lane < 9; lane++) begin : tristate_registers
    (* syn_useioff = 1, ioff_dir = "output", keep *)
    TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .SRMODE ("LSR_OVER_CE"),
      .REGSET ("SET")
    ) tristate_register (
      .CLK (clk_sys),
      .DI  (release_next[lane]),
      .LSR (1'b0),
      .Q   (pad_release[lane])
    );
  end

  for (genvar lane = 0; lane < 8; lane++) begin : dq_pads
    TRELLIS_IO #(.DIR("BIDIR")) pad (.B(hr_dq[lane]), .I(dq_pad_out[lane]), .T(pad_release[lane]), .O(dq_pin[lane]));
  end
  TRELLIS_IO #(.DIR("BIDIR")) rwds_pad (.B(hr_rwds), .I(rwds_pad_out), .T(pad_release[8]), .O(rwds_pin));
`else
  initial pad_release = '1;

  always_ff @(posedge clk_sys)
    pad_release <= release_next;

  for (genvar lane = 0; lane < 8; lane++) begin : dq_pads
    assign hr_dq[lane] = pad_release[lane] ? 1'bz : dq_pad_out[lane];
  end
  assign hr_rwds = pad_release[8] ? 1'bz : rwds_pad_out;
  assign dq_pin   = hr_dq;
  assign rwds_pin = hr_rwds;
`endif

  for (genvar lane = 0; lane < 8; lane++) begin : dq_lane
    ODDRX1F out_cell (.SCLK(clk_sys), .RST(1'b0), .D0(dq_out[lane]), .D1(dq_out[lane]),
                      .Q(dq_pad_out[lane]));

    IDDRX1F in_cell (.SCLK(clk_sys), .RST(1'b0), .D(dq_pin[lane]),
                     .Q0(), .Q1(dq_fall[lane]));
  end

  ODDRX1F rwds_out_cell (.SCLK(clk_sys), .RST(1'b0), .D0(rwds_out), .D1(rwds_out), .Q(rwds_pad_out));

  IDDRX1F rwds_in_cell (.SCLK(clk_sys), .RST(1'b0), .D(rwds_pin), .Q0(), .Q1(rwds_fall));

  // Read data is taken from the falling-edge sample only, 12.5 ns after the
  // CK edge that launched it.
  always_ff @(posedge clk_sys) begin
    dq_sample   <= dq_fall;
    rwds_sample <= rwds_fall;
  end

endmodule
