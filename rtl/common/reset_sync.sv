// ============================================================================
// reset_sync.sv
// Synchronous domain reset from an asynchronous request
// ============================================================================

// The request passes through two flip-flops, so the reset both asserts and
// releases on this clock's edge. A write gate or address register reset this
// way can never take a partial value near the edge.
module reset_sync #(
  parameter int HOLD_CYCLES = 4,
  parameter int COPIES      = 1
) (
  input  logic              clk,
  input  logic              reset_request,
  output logic [COPIES-1:0] reset
);

  logic request_sync;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold = HOLD_CYCLES[$clog2(HOLD_CYCLES+1)-1:0];
  logic reset_next;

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

  assign reset_next = request_sync || (hold != 0);

  initial reset[0] = 1'b1;
  always_ff @(posedge clk)
    reset[0] <= reset_next;

  // ===========================================================================
  // Copies for distant units
  // ===========================================================================
  // Every copy switches in the same cycle as reset[0]. Yosys merges inferred
  // flip-flops with the same inputs whatever their keep attribute, so the
  // copies are instantiated as TRELLIS_FF cells in synthesis, which it does
  // not merge. CE and M are left open as Yosys leaves them, because
  // nextpnr's packer rejects a constant on M.
  for (genvar copy = 1; copy < COPIES; copy++) begin : copies
`ifdef SYNTHESIS
    (* keep *)
    TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .SRMODE ("LSR_OVER_CE"),
      .REGSET ("SET")
    ) copy_register (
      .CLK (clk),
      .DI  (reset_next),
      .LSR (1'b0),
      .Q   (reset[copy])
    );
`else
    initial reset[copy] = 1'b1;
    always_ff @(posedge clk)
      reset[copy] <= reset_next;
`endif
  end

endmodule

`ifdef SYNTHESIS
// Black box for read_slang, whose cell library from the tool lacks the
// flip-flop. REGSET "SET" gives the copies a power-up value of 1.
(* blackbox *)
module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  CLK,
  input  DI,
  input  LSR,
  input  CE,
  input  M,
  output Q
);
endmodule
`endif
