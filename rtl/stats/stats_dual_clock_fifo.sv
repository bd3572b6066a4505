// ============================================================================
// stats_dual_clock_fifo.sv
// Dual-clock block RAM FIFO with Gray pointers
// ============================================================================

// Neither pointer has a reset, for the reason given in async_fifo. The read
// side prefetches the oldest entry through the block RAM's output into a
// head register in the fabric, so the read pointer counts entries out of the
// RAM and the two registers add two entries to the depth. Each side
// registers the far pointer after its Gray decode, which adds a cycle to the
// crossing and keeps the decode off the control paths.
module stats_dual_clock_fifo #(
  parameter int WIDTH      = 24,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                write_clk,
  input  logic                write_reset,
  input  logic                write_enable,
  input  logic [WIDTH-1:0]    write_data,
  output logic                write_full,
  output logic [DEPTH_LOG2:0] write_fill,

  input  logic                read_clk,
  input  logic                read_reset,
  input  logic                read_enable,
  output logic                read_valid,
  output logic [WIDTH-1:0]    read_data,
  output logic [DEPTH_LOG2:0] read_written,
  output logic [DEPTH_LOG2:0] read_taken
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  (* syn_ramstyle = "block_ram" *) logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] write_pointer = '0;
  logic [DEPTH_LOG2:0] write_gray    = '0;
  logic [DEPTH_LOG2:0] read_pointer  = '0;
  logic [DEPTH_LOG2:0] read_gray     = '0;
  logic [DEPTH_LOG2:0] read_gray_at_write;
  logic [DEPTH_LOG2:0] write_gray_at_read;
  logic [DEPTH_LOG2:0] read_pointer_at_write = '0;
  logic [DEPTH_LOG2:0] write_pointer_at_read = '0;

  function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  // ===========================================================================
  // Write side
  // ===========================================================================
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_synchronizer (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_at_write)
  );

  logic                write_accept;
  logic [DEPTH_LOG2:0] write_next;
  logic [DEPTH_LOG2:0] fill = '0;

  always_ff @(posedge write_clk)
    read_pointer_at_write <= gray_to_binary(read_gray_at_write);

  assign write_fill   = fill;
  assign write_full   = fill == DEPTH[DEPTH_LOG2:0];
  assign write_accept = write_enable && !write_full && !write_reset;
  assign write_next   = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
    fill <= (write_accept ? write_next : write_pointer) - read_pointer_at_write;
  end

  // ===========================================================================
  // Read side
  // ===========================================================================
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_synchronizer (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  always_ff @(posedge read_clk)
    write_pointer_at_read <= gray_to_binary(write_gray_at_read);

  // The block RAM output takes 4.9 to 5.1 ns from the clock at grade 7, so it
  // feeds only the head register, never the consumer's logic. The RAM stage
  // is refilled in the cycle after it empties and the head in the cycle
  // after a read, never in the same cycle.
  logic                ram_valid  = 1'b0;
  logic                head_valid = 1'b0;
  logic [WIDTH-1:0]    ram_data;
  logic                fetch;
  logic                refill;
  logic [DEPTH_LOG2:0] read_next;

  assign read_valid = head_valid && !read_reset;
  assign fetch      = !read_reset && !ram_valid && write_pointer_at_read != read_pointer;
  assign refill     = !read_reset && ram_valid && !head_valid;
  assign read_next  = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (fetch) begin
      ram_data     <= storage[read_pointer[DEPTH_LOG2-1:0]];
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
    if (fetch)
      ram_valid <= 1'b1;
    else if (refill)
      ram_valid <= 1'b0;

    if (refill)
      read_data <= ram_data;
    if (refill)
      head_valid <= 1'b1;
    else if (read_valid && read_enable)
      head_valid <= 1'b0;
  end

  // entries written as seen here, and entries handed out of the head
  assign read_written = write_pointer_at_read;
  // The count of entries handed out is kept in a register of its own, which
  // moves on every read. It equals read_pointer less the entries in the RAM
  // stage and the head, which is what it replaces. The subtraction had put a
  // carry chain between the head and the drain's comparison with it (run 6,
  // clk_sys).
  logic [DEPTH_LOG2:0] taken = '0;

  always_ff @(posedge read_clk)
    if (read_valid && read_enable)
      taken <= taken + 1'b1;

  assign read_taken = taken;

`ifndef SYNTHESIS
  always @(posedge read_clk)
    assert (taken == read_pointer - {{DEPTH_LOG2{1'b0}}, head_valid} - {{DEPTH_LOG2{1'b0}}, ram_valid})
      else $error("stats_dual_clock_fifo: taken count %0d differs from read pointer %0d less %0d held",
                  taken, read_pointer, head_valid + ram_valid);
`endif

endmodule
