// ============================================================================
// clock_monitor.sv
// Front-end clock presence monitor in clk_sys
// ============================================================================

// The watched signal is a divided copy of the front-end clock with no reset,
// so a returning clock is always seen, even while its domain is held in reset.
module clock_monitor #(
  parameter int DEAD_CYCLES   = 100,
  parameter int GAP_CYCLES    = 16,
  parameter int RELEASE_EDGES = 256
) (
  input  logic clk,
  input  logic reset,
  input  logic activity,
  output logic alive,
  output logic activity_edge
);

  logic activity_sync;
  logic activity_previous = 1'b0;
  logic edge_seen;

  sync_bits #(.WIDTH(1)) activity_synchronizer (
    .clk      (clk),
    .async_in (activity),
    .sync_out (activity_sync)
  );

  always_ff @(posedge clk)
    activity_previous <= activity_sync;

  assign edge_seen     = activity_sync ^ activity_previous;
  assign activity_edge = edge_seen;

  // edge spacing
  logic [$clog2(DEAD_CYCLES+1)-1:0] since_edge;
  logic [$clog2(RELEASE_EDGES+1)-1:0] clean_edges;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_edge  <= '0;
      clean_edges <= '0;
      alive       <= 1'b0;
    end else if (edge_seen) begin
      since_edge <= '0;
      if (since_edge > GAP_CYCLES[$bits(since_edge)-1:0])
        clean_edges <= '0;
      else if (clean_edges != RELEASE_EDGES[$bits(clean_edges)-1:0])
        clean_edges <= clean_edges + 1'b1;
      else
        alive <= 1'b1;
    end else if (since_edge == DEAD_CYCLES[$bits(since_edge)-1:0]) begin
      alive       <= 1'b0;
      clean_edges <= '0;
    end else begin
      since_edge <= since_edge + 1'b1;
    end
  end

endmodule
