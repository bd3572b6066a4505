// ============================================================================
// async_fifo.sv
// Dual-clock FIFO with Gray pointers kept out of reset
// ============================================================================

// Neither pointer has a reset. A one-sided reset only gates that side's
// transfers, because clearing a Gray pointer asynchronously to the far side
// can be sampled there as a false fill. The read side may drain the FIFO by
// moving its own pointer onto the synchronized write pointer.
// DEPTH_LOG2 is at least 2: the Gray-code full test reads the two pointer
// bits above the address.
module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  input  logic             read_drain,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  output logic [DEPTH_LOG2:0] read_fill
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] write_pointer = '0;
  logic [DEPTH_LOG2:0] write_gray    = '0;
  logic [DEPTH_LOG2:0] read_pointer  = '0;
  logic [DEPTH_LOG2:0] read_gray     = '0;
  logic [DEPTH_LOG2:0] read_gray_at_write;
  logic [DEPTH_LOG2:0] write_gray_at_read;
  logic [DEPTH_LOG2:0] write_pointer_at_read;

  function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  // write side
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_synchronizer (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_at_write)
  );

  // Full and empty are tested on the Gray codes, so no Gray-to-binary
  // conversion lies in front of them. A pointer DEPTH ahead of another has
  // the other's Gray code with its top two bits inverted, and two pointers
  // are equal exactly when their Gray codes are.
  // The binary read pointer is kept for the testbench's fill assertion.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DEPTH_LOG2:0] read_pointer_at_write;
  /* verilator lint_on UNUSEDSIGNAL */
  assign read_pointer_at_write = gray_to_binary(read_gray_at_write);

  assign write_full = write_gray == {~read_gray_at_write[DEPTH_LOG2 -: 2],
                                     read_gray_at_write[DEPTH_LOG2-2:0]};

  logic write_accept;
  assign write_accept = write_enable && !write_full && !write_reset;

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  // read side
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_synchronizer (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  assign write_pointer_at_read = gray_to_binary(write_gray_at_read);
  assign read_fill  = write_pointer_at_read - read_pointer;
  assign read_valid = write_gray_at_read != read_gray && !read_reset;
  assign read_data  = storage[read_pointer[DEPTH_LOG2-1:0]];

  logic [DEPTH_LOG2:0] read_next;
  always_comb begin
    read_next = read_pointer;
    if (read_reset)
      read_next = read_pointer;
    else if (read_drain)
      read_next = write_pointer_at_read;
    else if (read_enable && read_valid)
      read_next = read_pointer + 1'b1;
  end

  always_ff @(posedge read_clk) begin
    read_pointer <= read_next;
    read_gray    <= read_next ^ (read_next >> 1);
  end

endmodule
