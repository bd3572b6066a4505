// ============================================================================
// rx.insertion.sv
// Both links' lane cells at their pins for clock timing
// ============================================================================

// Each branch's four lanes capture as in link_lane, and their bits are folded
// into one output, so that the routed clock and data nets can be read.
module rx_insertion_probe (
  input  logic       rxa_clk_p,
  input  logic [3:0] rxa_data_p,
  input  logic       rxb_clk_p,
  input  logic [3:0] rxb_data_p,
  output logic       probe_out
);

  logic [1:0] clocks;
  logic [3:0] pins [2];
  logic [1:0] folded;

  assign clocks  = {rxb_clk_p, rxa_clk_p};
  assign pins[0] = rxa_data_p;
  assign pins[1] = rxb_data_p;

  for (genvar branch = 0; branch < 2; branch++) begin : branches
    logic       loadn = 1'b0;
    logic [3:0] move  = '0;
    logic [3:0] rise;
    logic [3:0] fall;
    logic [7:0] captured;

    always_ff @(posedge clocks[branch]) begin
      loadn <= 1'b1;
      move  <= ~move;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : lanes
      link_lane lane_io (
        .clk         (clocks[branch]),
        .pin         (pins[branch][lane]),
        .delay_loadn (loadn),
        .delay_move  (move[lane]),
        .rise_bit    (rise[lane]),
        .fall_bit    (fall[lane])
      );
    end

    always_ff @(posedge clocks[branch]) begin
      captured       <= {rise, fall};
      folded[branch] <= ^captured;
    end
  end

  assign probe_out = ^folded;

endmodule
