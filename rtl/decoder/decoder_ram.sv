// ============================================================================
// decoder_ram.sv
// Wide 512-word EBR memory with registered output
// ============================================================================

// Every block runs in 512 x 36 mode with REGMODE OUTREG, so read data appears
// two cycles after its address. A read of the address written in the same
// cycle returns the old word.
//
// In the 36-bit form the low half leaves on DOA and the high half on DOB, and
// each half has its port's output register setting. Both ports are set to
// OUTREG with their output clock enables tied high, as nextpnr sets both
// REGMODEs from the single REGMODE of a PDPW16KD; with port A left at NOREG
// the place-and-route timing gives DOA the unregistered clock-to-out, and the
// low half would arrive a cycle before the high half.

module decoder_ram #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam int BLOCKS = (WIDTH + 35) / 36;

  logic [BLOCKS*36-1:0] data_in;
  /* verilator lint_off UNUSEDSIGNAL */
  // pad bits of the last block are read and dropped
  logic [BLOCKS*36-1:0] data_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign data_in   = {{(BLOCKS * 36 - WIDTH){1'b0}}, write_data};
  assign read_data = data_out[WIDTH-1:0];

  for (genvar b = 0; b < BLOCKS; b++) begin : block
    logic [35:0] block_in;
    logic [35:0] block_out;

    assign block_in = data_in[b*36 +: 36];
    assign data_out[b*36 +: 36] = block_out;

    // DP16KD in the pin order that Yosys gives an inferred 512 x 36 memory
    // (bits 17:0 on DIA and DOA). nextpnr lowers a PDPW16KD with its read
    // halves the other way round, so the decoder does not use that cell.
    DP16KD #(
      .DATA_WIDTH_A        (36),
      .DATA_WIDTH_B        (36),
      .REGMODE_A           ("OUTREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .GSR                 ("DISABLED")
    ) ebr (
      .CLKA (clk),
      .CEA  (write_enable),
      .WEA  (1'b1),
      .OCEA (1'b1),
      .RSTA (1'b0),
      .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
      .ADA0 (1'b1), .ADA1 (1'b1), .ADA2 (1'b1), .ADA3 (1'b1), .ADA4 (1'b0),
      .ADA5 (write_address[0]), .ADA6 (write_address[1]), .ADA7 (write_address[2]),
      .ADA8 (write_address[3]), .ADA9 (write_address[4]), .ADA10 (write_address[5]),
      .ADA11 (write_address[6]), .ADA12 (write_address[7]), .ADA13 (write_address[8]),
      .DIA0 (block_in[0]), .DIA1 (block_in[1]), .DIA2 (block_in[2]), .DIA3 (block_in[3]),
      .DIA4 (block_in[4]), .DIA5 (block_in[5]), .DIA6 (block_in[6]), .DIA7 (block_in[7]),
      .DIA8 (block_in[8]), .DIA9 (block_in[9]), .DIA10 (block_in[10]), .DIA11 (block_in[11]),
      .DIA12 (block_in[12]), .DIA13 (block_in[13]), .DIA14 (block_in[14]), .DIA15 (block_in[15]),
      .DIA16 (block_in[16]), .DIA17 (block_in[17]),
      .DIB0 (block_in[18]), .DIB1 (block_in[19]), .DIB2 (block_in[20]), .DIB3 (block_in[21]),
      .DIB4 (block_in[22]), .DIB5 (block_in[23]), .DIB6 (block_in[24]), .DIB7 (block_in[25]),
      .DIB8 (block_in[26]), .DIB9 (block_in[27]), .DIB10 (block_in[28]), .DIB11 (block_in[29]),
      .DIB12 (block_in[30]), .DIB13 (block_in[31]), .DIB14 (block_in[32]), .DIB15 (block_in[33]),
      .DIB16 (block_in[34]), .DIB17 (block_in[35]),
      .CLKB (clk),
      .CEB  (1'b1),
      .WEB  (1'b0),
      .OCEB (1'b1),
      .RSTB (1'b0),
      .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
      .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
      .ADB5 (read_address[0]), .ADB6 (read_address[1]), .ADB7 (read_address[2]),
      .ADB8 (read_address[3]), .ADB9 (read_address[4]), .ADB10 (read_address[5]),
      .ADB11 (read_address[6]), .ADB12 (read_address[7]), .ADB13 (read_address[8]),
      .DOA0 (block_out[0]), .DOA1 (block_out[1]), .DOA2 (block_out[2]), .DOA3 (block_out[3]),
      .DOA4 (block_out[4]), .DOA5 (block_out[5]), .DOA6 (block_out[6]), .DOA7 (block_out[7]),
      .DOA8 (block_out[8]), .DOA9 (block_out[9]), .DOA10 (block_out[10]), .DOA11 (block_out[11]),
      .DOA12 (block_out[12]), .DOA13 (block_out[13]), .DOA14 (block_out[14]), .DOA15 (block_out[15]),
      .DOA16 (block_out[16]), .DOA17 (block_out[17]),
      .DOB0 (block_out[18]), .DOB1 (block_out[19]), .DOB2 (block_out[20]), .DOB3 (block_out[21]),
      .DOB4 (block_out[22]), .DOB5 (block_out[23]), .DOB6 (block_out[24]), .DOB7 (block_out[25]),
      .DOB8 (block_out[26]), .DOB9 (block_out[27]), .DOB10 (block_out[28]), .DOB11 (block_out[29]),
      .DOB12 (block_out[30]), .DOB13 (block_out[31]), .DOB14 (block_out[32]), .DOB15 (block_out[33]),
      .DOB16 (block_out[34]), .DOB17 (block_out[35])
    );
  end

endmodule
