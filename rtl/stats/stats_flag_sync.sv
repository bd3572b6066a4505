// ============================================================================
// stats_flag_sync.sv
// Flag events carried to another clock without loss
// ============================================================================

// Events that come faster than the far side can sample a toggle are merged
// into one. The toggle moves at most once every HOLD_CYCLES source cycles,
// so two moves never fall between the same pair of destination samples and
// cancel. Nothing here is reset, so an event seen in the first cycle of a
// source reset still arrives.
module stats_flag_sync #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic source_clk,
  input  logic source_event,
  input  logic destination_clk,
  output logic destination_event
);

  logic                             pending = 1'b0;
  logic                             source_toggle = 1'b0;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold = '0;
  logic                             toggle_seen;
  logic                             toggle_previous = 1'b0;

  always_ff @(posedge source_clk) begin
    if (hold == '0 && (pending || source_event)) begin
      source_toggle <= ~source_toggle;
      pending       <= 1'b0;
      hold          <= HOLD_CYCLES[$clog2(HOLD_CYCLES+1)-1:0];
    end else begin
      if (source_event)
        pending <= 1'b1;
      if (hold != '0)
        hold <= hold - 1'b1;
    end
  end

  sync_bits #(.WIDTH(1)) toggle_synchronizer (
    .clk      (destination_clk),
    .async_in (source_toggle),
    .sync_out (toggle_seen)
  );

  always_ff @(posedge destination_clk)
    toggle_previous <= toggle_seen;

  assign destination_event = toggle_seen ^ toggle_previous;

endmodule
