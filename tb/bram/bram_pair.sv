// ============================================================================
// bram_pair.sv
// Inferred and instantiated 512 x 36 block RAMs side by side
// ============================================================================

module bram_pair (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [35:0] inferred_data,

  input  logic [8:0]  decoder_read_address,
  output logic [35:0] decoder_data
);

  // dual-clock memory written and read as the soft-bit banks do
  logic [35:0] store [512];

  always_ff @(posedge write_clk)
    if (write_enable)
      store[write_address] <= write_data;

  always_ff @(posedge read_clk)
    if (read_enable)
      inferred_data <= store[read_address];

  // the decoder's own block RAM wrapper
  decoder_ram #(.WIDTH(36)) decoder_memory (
    .clk           (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (decoder_read_address),
    .read_data     (decoder_data)
  );

endmodule
