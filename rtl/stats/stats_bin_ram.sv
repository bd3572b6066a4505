// ============================================================================
// stats_bin_ram.sv
// Histogram bin copy with its update pipeline
// ============================================================================

// With BLOCK_RAM = 0 the bins sit in distributed RAM and the pipeline is W, R
// and U, with the bypass register for the write of the previous cycle. With
// BLOCK_RAM = 1 they sit in one EBR whose output is registered once more
// (stage R2), and the user must issue at most one operation every three
// cycles, so every read follows the previous write and no bypass is needed.
module stats_bin_ram #(
  parameter int BINS       = 16,
  parameter int BIN_WIDTH  = 18,
  parameter bit BLOCK_RAM  = 1'b0,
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
  stage_t update_stage;

  logic [BIN_WIDTH-1:0]  read_data;
  logic                  bypass_hit;
  logic [BIN_WIDTH-1:0]  bypass_value;
  logic [BIN_WIDTH-1:0]  operand;
  logic [BIN_WIDTH:0]    ram_plus_one;
  logic [BIN_WIDTH:0]    bypass_plus_one;
  logic                  at_max;
  logic [BIN_WIDTH-1:0]  result;
  logic                  write_enable;
  logic                  in_flight_take;

  assign write_enable = update_stage.valid && !reset;

  // ===========================================================================
  // Bin RAM and the stages up to U
  // ===========================================================================
  if (BLOCK_RAM) begin : block
    stage_t second_stage;
    logic [BIN_WIDTH-1:0] ram_data;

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

    assign bypass_hit   = 1'b0;
    assign bypass_value = '0;

    assign in_flight_take = (read_stage.valid && read_stage.operation != INCREMENT)
                         || (second_stage.valid && second_stage.operation != INCREMENT)
                         || (update_stage.valid && update_stage.operation != INCREMENT);

`ifndef SYNTHESIS
    always @(posedge clk)
      assert (reset || !operation_valid || !(read_stage.valid || second_stage.valid))
        else $error("stats_bin_ram: operations closer than three cycles");
`endif
  end else begin : distributed
    // A read of the bin written in the same cycle returns stale data. The
    // bypass register replaces it, so the RAM's collision mode is never used.
    (* syn_ramstyle = "distributed", no_rw_check *) logic [BIN_WIDTH-1:0] bin_memory [BINS];

    initial
      for (int bin = 0; bin < BINS; bin++)
        bin_memory[bin] = '0;

    always_ff @(posedge clk) begin
      read_data <= bin_memory[read_stage.bin];
      if (write_enable)
        bin_memory[update_stage.bin] <= result;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_stage.valid   <= 1'b0;
        update_stage.valid <= 1'b0;
      end else begin
        read_stage.valid   <= operation_valid;
        update_stage.valid <= read_stage.valid;
      end
      read_stage.operation   <= operation;
      read_stage.bin         <= operation_bin;
      update_stage.operation <= read_stage.operation;
      update_stage.bin       <= read_stage.bin;
    end

    // The hit is decided a cycle early, from the bins in stages U and R.
    always_ff @(posedge clk) begin
      bypass_hit   <= write_enable && read_stage.bin == update_stage.bin;
      bypass_value <= result;
    end

    assign in_flight_take = (read_stage.valid && read_stage.operation != INCREMENT)
                         || (update_stage.valid && update_stage.operation != INCREMENT);
  end

  assign take_in_flight      = in_flight_take;

  // ===========================================================================
  // Update
  // ===========================================================================
  assign operand         = bypass_hit ? bypass_value : read_data;
  assign ram_plus_one    = {1'b0, read_data} + 1'b1;
  assign bypass_plus_one = {1'b0, bypass_value} + 1'b1;
  assign at_max          = bypass_hit ? bypass_plus_one[BIN_WIDTH] : ram_plus_one[BIN_WIDTH];

  always_comb begin
    result = '0;
    if (update_stage.operation == INCREMENT) begin
      if (at_max)
        result = BIN_MAX;
      else if (bypass_hit)
        result = bypass_plus_one[BIN_WIDTH-1:0];
      else
        result = ram_plus_one[BIN_WIDTH-1:0];
    end
  end

  // ===========================================================================
  // Requests, flush output and overflow
  // ===========================================================================
  // The flush and overflow outputs are registered. A flush registered in the
  // last cycle before a reset belongs to a completed take and stays valid.
  // requests_any is registered from the next state, so it matches requests.
  logic [BINS-1:0] requests_next;

  always_comb begin
    requests_next = requests;
    if (update_stage.valid) begin
      if (update_stage.operation != INCREMENT)
        requests_next[update_stage.bin] = 1'b0;
      else if (result[BIN_WIDTH-1])
        requests_next[update_stage.bin] = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      requests     <= '0;
      requests_any <= 1'b0;
    end else begin
      requests     <= requests_next;
      requests_any <= |requests_next;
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
