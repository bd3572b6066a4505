// ============================================================================
// reset_sync.sv
// Synchronous domain reset from an asynchronous request
// ============================================================================

// The request passes through two flip-flops, so the reset both asserts and
// releases on this clock's edge. A write gate or address register reset this
// way can never take a partial value near the edge.
module reset_sync #(
  parameter int HOLD_CYCLES = 4
) (
  input  logic clk,
  input  logic reset_request,
  output logic reset
);

  logic request_sync;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold = HOLD_CYCLES[$clog2(HOLD_CYCLES+1)-1:0];

  sync_bits #(.WIDTH(1)) request_synchronizer (
    .clk      (clk),
    .async_in (reset_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (request_sync)
      hold <= HOLD_CYCLES[$clog2(HOLD_CYCLES+1)-1:0];
    else if (hold != 0)
      hold <= hold - 1'b1;
  end

  initial reset = 1'b1;
  always_ff @(posedge clk)
    reset <= request_sync || (hold != 0);

endmodule
