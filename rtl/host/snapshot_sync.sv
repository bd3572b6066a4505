// ============================================================================
// snapshot_sync.sv
// Multi-bit status copy by request and acknowledge
// ============================================================================

// No register here has a reset. The request and acknowledge toggles must stay
// paired across a reset of either side, or a stale acknowledge would load a
// word that the source is still changing. A stopped source clock leaves the
// last copy in place, and the exchange resumes when the clock returns.
module snapshot_sync #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic             request     = 1'b0;
  logic             request_sync;
  logic             acknowledge = 1'b0;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held        = '0;
  logic [WIDTH-1:0] captured    = '0;
  logic             loaded      = 1'b0;

  // source side
  sync_bits #(.WIDTH(1)) request_synchronizer (
    .clk      (source_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge source_clk)
    if (request_sync != acknowledge) begin
      held        <= source_data;
      acknowledge <= request_sync;
    end

  // destination side
  sync_bits #(.WIDTH(1)) acknowledge_synchronizer (
    .clk      (destination_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The held word has been stable for the two synchronizer cycles when the
  // acknowledge is seen, and the source changes it only after the next
  // request has crossed back.
  always_ff @(posedge destination_clk) begin
    loaded <= 1'b0;
    if (acknowledge_sync == request) begin
      captured <= held;
      loaded   <= 1'b1;
      request  <= ~request;
    end
  end

  assign destination_data   = captured;
  assign destination_update = loaded;

endmodule
