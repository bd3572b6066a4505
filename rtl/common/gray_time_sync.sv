// ============================================================================
// gray_time_sync.sv
// Time base carried Gray-coded into another domain
// ============================================================================

module gray_time_sync #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] time_gray,
  output logic [WIDTH-1:0] time_binary
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;

  sync_bits #(.WIDTH(WIDTH)) gray_synchronizer (
    .clk      (clk),
    .async_in (time_gray),
    .sync_out (gray_sync)
  );

  // Each bit is its own reduction rather than a ripple from the top bit, so
  // the mapper can build a shallow tree per bit.
  always_comb
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      binary[bit_index] = ^(gray_sync >> bit_index);

  always_ff @(posedge clk)
    time_binary <= binary;

endmodule
