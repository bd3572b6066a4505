// ============================================================================
// stats_bin_ram.sv
// Histogram bin copy with its update pipeline
// ============================================================================

// The bins sit in one EBR whose read data is registered once more in stage
// R2, so an operation passes W, R, R2 and U and writes at the end of U. Two
// bypass registers hold the writes of the two previous cycles, which a read
// issued before them cannot have seen.
module stats_bin_ram #(
  parameter int BINS       = 16,
  parameter int BIN_WIDTH  = 18,
  parameter bit SET_STAGE  = 1'b0,
  parameter int INDEX_BITS = $clog2(BINS)
) (
  input  logic                  clk,
  input  logic                  reset,

  // operation 0 increments, 1 takes, 2 clears without a flush
  input  logic                  operation_valid,
  input  logic [1:0]            operation,
  input  logic [INDEX_BITS-1:0] operation_bin,

  output logic                  take_in_flight,
  output logic [BINS-1:0]       requests,
  output logic                  requests_any,
  output logic                  take_ready,

  output logic                  flush_valid,
  output logic [INDEX_BITS-1:0] flush_bin,
  output logic [BIN_WIDTH-1:0]  flush_amount,
  output logic                  overflow
);

  localparam logic [1:0] INCREMENT = 2'd0;
  localparam logic [1:0] TAKE      = 2'd1;

  localparam logic [BIN_WIDTH-1:0] BIN_MAX = '1;

  typedef struct packed {
    logic                  valid;
    logic [1:0]            operation;
    logic [INDEX_BITS-1:0] bin;
  } stage_t;

  stage_t read_stage;
  stage_t second_stage;
  stage_t update_stage;

  logic [BIN_WIDTH-1:0]  ram_data;
  logic [BIN_WIDTH-1:0]  read_data;
  logic                  write_enable;
  logic [BIN_WIDTH-1:0]  result;

  logic                  recent_hit;
  logic [BIN_WIDTH-1:0]  recent_value;
  logic                  early_hit;
  logic                  older_hit;
  logic [BIN_WIDTH-1:0]  older_value;

  logic [BIN_WIDTH-1:0]  operand;
  logic [BIN_WIDTH:0]    ram_plus_one;
  logic [BIN_WIDTH:0]    recent_plus_one;
  logic [BIN_WIDTH:0]    older_plus_one;
  logic                  at_max;

  assign write_enable = update_stage.valid && !reset;

  // ===========================================================================
  // Stages R, R2 and U
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage.valid   <= 1'b0;
      second_stage.valid <= 1'b0;
      update_stage.valid <= 1'b0;
    end else begin
      read_stage.valid   <= operation_valid;
      second_stage.valid <= read_stage.valid;
      update_stage.valid <= second_stage.valid;
    end
    read_stage.operation   <= operation;
    read_stage.bin         <= operation_bin;
    second_stage.operation <= read_stage.operation;
    second_stage.bin       <= read_stage.bin;
    update_stage.operation <= second_stage.operation;
    update_stage.bin       <= second_stage.bin;
  end

  // A take is in flight while it is in stage R, R2 or U. The flag is
  // registered from the operation and stages R and R2 a cycle ahead, because
  // the take selection that reads it spans the copies.
  logic take_next;

  assign take_next = !reset
                  && ((operation_valid && operation != INCREMENT)
                      || (read_stage.valid && read_stage.operation != INCREMENT)
                      || (second_stage.valid && second_stage.operation != INCREMENT));

  initial take_in_flight = 1'b0;

  always_ff @(posedge clk)
    take_in_flight <= take_next;

  // ===========================================================================
  // Bin RAM
  // ===========================================================================
  // A read of the bin written in the same cycle returns stale data, and the
  // write of the cycle after the read also comes too late for it. The two
  // bypass registers below replace both, so the RAM's collision mode is
  // never used.
  (* syn_ramstyle = "block_ram", no_rw_check *) logic [BIN_WIDTH-1:0] bin_memory [BINS];

  initial
    for (int bin = 0; bin < BINS; bin++)
      bin_memory[bin] = '0;

  always_ff @(posedge clk) begin
    ram_data  <= bin_memory[read_stage.bin];
    read_data <= ram_data;
    if (write_enable)
      bin_memory[update_stage.bin] <= result;
  end

  // ===========================================================================
  // Bypass
  // ===========================================================================
  // The hits are decided from the bins in flight a cycle ahead: the recent
  // one from stages U and R2, the older one from stages U and R, delayed.
  always_ff @(posedge clk) begin
    recent_hit   <= write_enable && update_stage.bin == second_stage.bin;
    recent_value <= result;
    early_hit    <= write_enable && update_stage.bin == read_stage.bin;
    older_hit    <= early_hit;
    older_value  <= recent_value;
  end

  // ===========================================================================
  // Update
  // ===========================================================================
  // The increments of all three sources are formed before the selection.
  assign operand         = recent_hit ? recent_value : older_hit ? older_value : read_data;
  assign ram_plus_one    = {1'b0, read_data} + 1'b1;
  assign recent_plus_one = {1'b0, recent_value} + 1'b1;
  assign older_plus_one  = {1'b0, older_value} + 1'b1;

  always_comb begin
    logic [BIN_WIDTH:0] plus_one;
    plus_one = recent_hit ? recent_plus_one : older_hit ? older_plus_one : ram_plus_one;
    at_max   = plus_one[BIN_WIDTH];
    result   = '0;
    if (update_stage.operation == INCREMENT)
      result = at_max ? BIN_MAX : plus_one[BIN_WIDTH-1:0];
  end

  // ===========================================================================
  // Requests, flush output and overflow
  // ===========================================================================
  // The flush and overflow outputs are registered. A flush registered in the
  // last cycle before a reset belongs to a completed take and stays valid.
  // The result's top bit is found without the increment's carry chain: an
  // increment, saturating or not, sets it exactly when the operand has its
  // top bit set or all bits below it set.
  function automatic logic reaches_top(input logic [BIN_WIDTH-1:0] value);
    return value[BIN_WIDTH-1] || &value[BIN_WIDTH-2:0];
  endfunction

  logic result_top;
  assign result_top = recent_hit ? reaches_top(recent_value) :
                      older_hit  ? reaches_top(older_value)  : reaches_top(read_data);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (update_stage.valid && update_stage.operation == INCREMENT)
      assert (result_top == result[BIN_WIDTH-1])
        else $error("stats_bin_ram: top bit %0d without the adder, %0d with it", result_top,
                    result[BIN_WIDTH-1]);
`endif

  // requests_any is registered from the next state, so it matches requests.
  // It is formed as the OR of the requests that stay, which does not wait for
  // the RAM, and the one request that the increment may set, which does: the
  // result's top bit reaches the register through one gate.
  logic [BINS-1:0]       requests_next;
  logic [BINS-1:0]       requests_kept;
  logic                  request_set;
  logic                  request_late;
  logic                  request_pending;
  logic [INDEX_BITS-1:0] request_pending_bin;

  assign request_set  = update_stage.valid && update_stage.operation == INCREMENT && result_top;
  assign request_late = !SET_STAGE && request_set;

  // With SET_STAGE the set is registered once more before it reaches the
  // flags, which feed the take selection and can lie far from the RAM. A take
  // in stage U comes after that set, so its clear is applied last.
  if (SET_STAGE) begin : set_stage
    always_ff @(posedge clk) begin
      if (reset)
        request_pending <= 1'b0;
      else
        request_pending <= request_set;
      request_pending_bin <= update_stage.bin;
    end
  end else begin : set_direct
    assign request_pending     = 1'b0;
    assign request_pending_bin = '0;
  end

  always_comb begin
    requests_kept = requests;
    if (request_pending)
      requests_kept[request_pending_bin] = 1'b1;
    if (update_stage.valid && update_stage.operation != INCREMENT)
      requests_kept[update_stage.bin] = 1'b0;
    requests_next = requests_kept;
    if (request_late)
      requests_next[update_stage.bin] = 1'b1;
  end

  // take_ready is requests_any without a take in flight, so a copy offers
  // itself to the take selection from one register.
  always_ff @(posedge clk)
    if (reset) begin
      requests     <= '0;
      requests_any <= 1'b0;
      take_ready   <= 1'b0;
    end else begin
      requests     <= requests_next;
      requests_any <= |requests_kept || request_late;
      take_ready   <= (|requests_kept || request_late) && !take_next;
    end

  initial begin
    flush_valid = 1'b0;
    overflow    = 1'b0;
  end

  always_ff @(posedge clk) begin
    flush_valid  <= write_enable && update_stage.operation == TAKE && operand != '0;
    flush_bin    <= update_stage.bin;
    flush_amount <= operand;
    overflow     <= write_enable && update_stage.operation == INCREMENT && at_max;
  end

endmodule
