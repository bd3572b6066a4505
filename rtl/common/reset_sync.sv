// ============================================================================
// reset_sync.sv
// Synchronous domain reset from an asynchronous request
// ============================================================================

// The request passes through two flip-flops, so the reset both asserts and
// releases on this clock's edge. A write gate or address register reset this
// way can never take a partial value near the edge.
//
// With COPY set, reset_copy is a second flip-flop with the same input, so it
// asserts and releases in the same cycles as reset and can sit by a distant
// block; without it, reset_copy is reset itself.
module reset_sync #(
  parameter int HOLD_CYCLES = 4,
  parameter bit COPY        = 1'b0
) (
  input  logic clk,
  input  logic reset_request,
  output logic reset,
  output logic reset_copy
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

  if (COPY) begin : copy
    logic reset_duplicate = 1'b1;

    // keep: Yosys would otherwise merge the copy with reset.
    (* keep *) always_ff @(posedge clk)
      reset_duplicate <= request_sync || (hold != 0);

    assign reset_copy = reset_duplicate;
  end else begin : no_copy
    assign reset_copy = reset;
  end

endmodule
