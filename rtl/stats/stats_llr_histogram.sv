// ============================================================================
// stats_llr_histogram.sv
// LLR magnitude histogram of one branch, receive side
// ============================================================================

module stats_llr_histogram #(
  parameter int BIN_WIDTH   = 18,
  parameter int ENTRY_WIDTH = 6 + BIN_WIDTH
) (
  input  logic                   clk_rx,
  input  logic                   rx_reset,
  input  logic                   llr_valid,
  input  logic [39:0]            llr,

  input  logic                   window_request,
  input  logic [15:0]            window_offset,
  input  logic [3:0]             window_shift,
  input  logic                   window_enable,
  output logic                   window_acknowledge,

  input  logic                   drain_request,
  output logic                   drain_acknowledge,

  output logic                   flush_push,
  output logic [ENTRY_WIDTH-1:0] flush_entry,
  output logic                   flush_reset,
  input  logic [9:0]             flush_fill,

  output logic                   loss,
  output logic                   overflow
);

  localparam int          COPIES     = 4;
  localparam int          FIFO_DEPTH = 512;
  localparam int          IN_FLIGHT_MAX = 4;
  localparam logic [1:0]  INCREMENT  = 2'd0;
  localparam logic [1:0]  TAKE       = 2'd1;

  // ===========================================================================
  // Window from clk_sys
  // ===========================================================================
  // The sys side holds offset, shift and enable from its request toggle until
  // this side's acknowledge toggle, so they are sampled here unsynchronized.
  // An rx reset keeps the window last acknowledged.
  logic        window_request_seen;
  logic [15:0] offset = '0;
  logic [3:0]  shift = '0;
  logic        enable = 1'b1;

  initial window_acknowledge = 1'b0;

  sync_bits #(.WIDTH(1)) window_request_synchronizer (
    .clk      (clk_rx),
    .async_in (window_request),
    .sync_out (window_request_seen)
  );

  always_ff @(posedge clk_rx)
    if (!rx_reset && window_request_seen != window_acknowledge) begin
      offset             <= window_offset;
      shift              <= window_shift;
      enable             <= window_enable;
      window_acknowledge <= window_request_seen;
    end

  // ===========================================================================
  // Symbol register
  // ===========================================================================
  // Copy k counts LLR k in the first cycle after the symbol and LLR k + 4 in
  // the second.
  logic [3:0] lower [COPIES];
  logic [3:0] upper [COPIES];
  logic [1:0] phase;
  logic       event_cycle;

  function automatic logic [3:0] magnitude(input logic [4:0] value);
    logic [4:0] absolute;
    absolute = value[4] ? -value : value;
    return absolute[4] ? 4'd15 : absolute[3:0];
  endfunction

  always_ff @(posedge clk_rx) begin
    if (llr_valid)
      for (int copy = 0; copy < COPIES; copy++) begin
        lower[copy] <= magnitude(llr[5*copy +: 5]);
        upper[copy] <= magnitude(llr[5*(copy+4) +: 5]);
      end
    else if (phase == 2'd1)
`ifdef __ICARUS__
      // Icarus 13 takes no whole-array assignment; this form is kept out of
      // synthesis so that the netlist stays that of the release run
      for (int copy = 0; copy < COPIES; copy++)
        lower[copy] <= upper[copy];
`else
      lower <= upper;
`endif

    if (rx_reset)
      phase <= 2'd0;
    else if (llr_valid && enable)
      phase <= 2'd1;
    else if (phase == 2'd1)
      phase <= 2'd2;
    else
      phase <= 2'd0;
  end

  assign event_cycle = phase != 2'd0;

  // ===========================================================================
  // Bin copies
  // ===========================================================================
  logic [3:0]  window_bin   [COPIES];
  logic [1:0]  copy_operation;
  logic [3:0]  copy_bin     [COPIES];
  logic        copy_valid   [COPIES];
  logic        take_busy    [COPIES];
  logic [15:0] requests     [COPIES];
  logic        copy_flush   [COPIES];
  logic [3:0]  copy_flush_bin [COPIES];
  logic [BIN_WIDTH-1:0] copy_flush_amount [COPIES];
  logic        copy_overflow [COPIES];

  logic [3:0]  has_request;
  logic [3:0]  eligible;
  logic        issue;
  logic [1:0]  issue_copy;
  logic        issue_request;
  logic [3:0]  first_bin [COPIES];
  logic [5:0]  sweep_index;

  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    stats_window #(.VALUE_BITS(4), .BINS(16)) window (
      .value  (lower[copy]),
      .offset (offset),
      .shift  (shift),
      .bin    (window_bin[copy])
    );

    // Only the copy that issues takes its bin, so each copy's own lowest
    // request serves as its take bin and no selection by the chosen copy is
    // needed. A copy with a request issues only request takes, and sweep
    // takes issue only while no copy has one, so the copy's own request flag
    // chooses between the two bins.
    assign copy_valid[copy] = event_cycle || (issue && issue_copy == 2'(copy));
    assign copy_bin[copy]   = event_cycle ? window_bin[copy]
                            : has_request[copy] ? first_bin[copy] : sweep_index[5:2];

    stats_bin_ram #(.BINS(16), .BIN_WIDTH(BIN_WIDTH)) bin_ram (
      .clk                 (clk_rx),
      .reset               (rx_reset),
      .operation_valid     (copy_valid[copy]),
      .operation           (copy_operation),
      .operation_bin       (copy_bin[copy]),
      .take_in_flight      (take_busy[copy]),
      .requests            (requests[copy]),
      .requests_any        (has_request[copy]),
      .take_ready          (eligible[copy]),
      .flush_valid         (copy_flush[copy]),
      .flush_bin           (copy_flush_bin[copy]),
      .flush_amount        (copy_flush_amount[copy]),
      .overflow            (copy_overflow[copy])
    );
  end

  assign copy_operation = event_cycle ? INCREMENT : TAKE;

  // ===========================================================================
  // Take issue
  // ===========================================================================
  // Requests go first, lowest bin first, the copies in turn. Sweep takes
  // follow when no copy has a request.
  logic [1:0] last_copy;
  logic [1:0] chosen_copy;
  logic       credit = 1'b0;
  logic       take_slot;
  logic       issue_sweep;

  logic       sweep_active;
  logic [2:0] sweep_ending;
  logic       sweep_restart;
  logic       sweep_tag = 1'b0;
  logic       drain_request_seen;

  function automatic logic [3:0] lowest(input logic [15:0] flags);
    logic [3:0] index;
    index = '0;
    for (int bin = 15; bin >= 0; bin--)
      if (flags[bin])
        index = 4'(bin);
    return index;
  endfunction

  function automatic logic [1:0] next_in_turn(input logic [3:0] candidates, input logic [1:0] last);
    logic [1:0] choice;
    logic [1:0] candidate;
    choice = last;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (candidates[candidate])
        choice = candidate;
    end
    return choice;
  endfunction

  always_comb
    for (int copy = 0; copy < COPIES; copy++)
      first_bin[copy] = lowest(requests[copy]);

  // At most three takes (stages R, R2 and U) and one registered push are in
  // flight, so the credit reserves four entries rather than counting them.
  // It is registered, and the fill grows by at most one entry a cycle, so the
  // registered comparison keeps one entry more in hand.
  always_ff @(posedge clk_rx)
    credit <= flush_fill < 10'(FIFO_DEPTH - IN_FLIGHT_MAX - 1);

  assign take_slot     = !rx_reset && !event_cycle && credit;
  assign chosen_copy   = next_in_turn(eligible, last_copy);
  assign issue_request = take_slot && |eligible;
  assign issue_sweep   = take_slot && !(|has_request) && sweep_active
                      && !take_busy[sweep_index[1:0]];
  assign issue         = issue_request || issue_sweep;
  assign issue_copy    = issue_request ? chosen_copy : sweep_index[1:0];

  always_ff @(posedge clk_rx)
    if (rx_reset)
      last_copy <= 2'd3;
    else if (issue_request)
      last_copy <= chosen_copy;

  // ===========================================================================
  // Sweep
  // ===========================================================================
  // A sweep takes every bin of the four copies once, bin by bin so that
  // consecutive takes fall on different copies. It runs after every rx reset
  // and for each drain request. The acknowledge returns the request value seen
  // at the start, five cycles after the last take, when its entry is in the
  // FIFO.
  sync_bits #(.WIDTH(1)) drain_request_synchronizer (
    .clk      (clk_rx),
    .async_in (drain_request),
    .sync_out (drain_request_seen)
  );

  initial drain_acknowledge = 1'b0;

  always_ff @(posedge clk_rx) begin
    if (rx_reset) begin
      sweep_active  <= 1'b0;
      sweep_ending  <= 3'd0;
      sweep_restart <= 1'b1;
    end else if (!sweep_active && sweep_ending == 3'd0
                 && (sweep_restart || drain_request_seen != drain_acknowledge)) begin
      sweep_active  <= 1'b1;
      sweep_restart <= 1'b0;
      sweep_index   <= '0;
      sweep_tag     <= drain_request_seen;
    end else begin
      if (issue_sweep) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == 6'd63) begin
          sweep_active <= 1'b0;
          sweep_ending <= 3'd5;
        end
      end
      if (sweep_ending != 3'd0)
        sweep_ending <= sweep_ending - 1'b1;
      if (sweep_ending == 3'd1)
        drain_acknowledge <= sweep_tag;
    end
  end

  // ===========================================================================
  // Flush FIFO push, loss and overflow
  // ===========================================================================
  // One take per branch issues in a cycle, so at most one copy pushes. The
  // copies register their flush output, and a push registered in the last
  // cycle before a reset is written in the first reset cycle.
  logic reset_previous = 1'b1;

  always_comb begin
    flush_push  = 1'b0;
    flush_entry = '0;
    for (int copy = 0; copy < COPIES; copy++)
      if (copy_flush[copy]) begin
        flush_push  = 1'b1;
        flush_entry = {2'(copy), copy_flush_bin[copy], copy_flush_amount[copy]};
      end
  end

  always_comb begin
    overflow = 1'b0;
    for (int copy = 0; copy < COPIES; copy++)
      overflow = overflow || copy_overflow[copy];
  end

  always_ff @(posedge clk_rx)
    reset_previous <= rx_reset;

  assign flush_reset = rx_reset && reset_previous;

  // Every release of the domain reset but the first after configuration
  // reports a loss, whether or not an event was in flight, so the host sees
  // each interruption of the branch's counts.
  logic released_once = 1'b0;

  always_ff @(posedge clk_rx)
    if (!rx_reset && reset_previous)
      released_once <= 1'b1;

  assign loss = !rx_reset && reset_previous && released_once;

`ifndef SYNTHESIS
  // ===========================================================================
  // Checks
  // ===========================================================================
  logic [1:0] symbol_gap = 2'd3;

  always @(posedge clk_rx) begin
    if (rx_reset)
      symbol_gap <= 2'd3;
    else if (llr_valid)
      symbol_gap <= 2'd1;
    else if (symbol_gap != 2'd3)
      symbol_gap <= symbol_gap + 1'b1;
    assert (rx_reset || !llr_valid || symbol_gap == 2'd3)
      else $error("stats_llr_histogram: symbols closer than three cycles");
    assert (rx_reset || !flush_push || flush_fill < 10'(FIFO_DEPTH))
      else $error("stats_llr_histogram: push into a full flush FIFO");
  end
`endif

endmodule
