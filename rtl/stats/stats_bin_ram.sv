// ============================================================================
// stats_bin_ram.sv
// Histogram bin copy with its update pipeline
// ============================================================================

module stats_bin_ram #(
  parameter int BINS       = 16,
  parameter int BIN_WIDTH  = 18,
  parameter int INDEX_BITS = $clog2(BINS)
) (
  input  logic                  clk,
  input  logic                  reset,

  // operation 0 increments, 1 takes, 2 clears without a flush
  input  logic                  operation_valid,
  input  logic [1:0]            operation,
  input  logic [INDEX_BITS-1:0] operation_bin,

  output logic                  take_in_flight,
  output logic                  increment_in_flight,
  output logic [BINS-1:0]       requests,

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

  (* syn_ramstyle = "block_ram", no_rw_check *) logic [BIN_WIDTH-1:0] bin_memory [BINS];
  logic [BIN_WIDTH-1:0] read_data;

  initial
    for (int bin = 0; bin < BINS; bin++)
      bin_memory[bin] = '0;

  logic                  bypass_valid;
  logic [INDEX_BITS-1:0] bypass_bin;
  logic [BIN_WIDTH-1:0]  bypass_value;

  logic [BIN_WIDTH-1:0]  operand;
  logic [BIN_WIDTH-1:0]  result;
  logic                  write_enable;
  logic                  at_max;

  // ===========================================================================
  // Stages W to R to U
  // ===========================================================================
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

  assign take_in_flight = (read_stage.valid && read_stage.operation != INCREMENT)
                       || (update_stage.valid && update_stage.operation != INCREMENT);
  assign increment_in_flight = (read_stage.valid && read_stage.operation == INCREMENT)
                            || (update_stage.valid && update_stage.operation == INCREMENT);

  // ===========================================================================
  // Bin RAM
  // ===========================================================================
  // A read of the bin written in the same cycle returns stale data, which the
  // bypass register below replaces, so the RAM's collision mode is not used.
  always_ff @(posedge clk)
    read_data <= bin_memory[read_stage.bin];

  always_ff @(posedge clk)
    if (write_enable)
      bin_memory[update_stage.bin] <= result;

  // ===========================================================================
  // Update
  // ===========================================================================
  assign operand = (bypass_valid && bypass_bin == update_stage.bin) ? bypass_value : read_data;
  assign at_max  = operand == BIN_MAX;

  always_comb begin
    result = '0;
    if (update_stage.operation == INCREMENT)
      result = at_max ? operand : operand + 1'b1;
  end

  assign write_enable = update_stage.valid && !reset;

  always_ff @(posedge clk) begin
    bypass_valid <= write_enable;
    bypass_bin   <= update_stage.bin;
    bypass_value <= result;
  end

  // ===========================================================================
  // Requests, flush output and overflow
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (reset)
      requests <= '0;
    else if (update_stage.valid) begin
      if (update_stage.operation != INCREMENT)
        requests[update_stage.bin] <= 1'b0;
      else if (result[BIN_WIDTH-1])
        requests[update_stage.bin] <= 1'b1;
    end
  end

  assign flush_valid  = write_enable && update_stage.operation == TAKE && operand != '0;
  assign flush_bin    = update_stage.bin;
  assign flush_amount = operand;
  assign overflow     = write_enable && update_stage.operation == INCREMENT && at_max;

endmodule
