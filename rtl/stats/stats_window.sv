// ============================================================================
// stats_window.sv
// Histogram bin from a value, offset and shift
// ============================================================================

// An offset above every value of VALUE_BITS puts the value in bin 0, so the
// subtraction needs only VALUE_BITS + 1 bits.
// BINS must be a power of two.
module stats_window #(
  parameter int VALUE_BITS = 4,
  parameter int BINS       = 16,
  parameter int INDEX_BITS = $clog2(BINS)
) (
  input  logic [VALUE_BITS-1:0] value,
  input  logic [15:0]           offset,
  input  logic [3:0]            shift,
  output logic [INDEX_BITS-1:0] bin
);

  logic                  offset_above;
  logic [VALUE_BITS:0]   difference;
  logic [VALUE_BITS-1:0] shifted;

  if (VALUE_BITS < 16) begin : wide_offset
    assign offset_above = |offset[15:VALUE_BITS];
  end else begin : narrow_offset
    assign offset_above = 1'b0;
  end

  assign difference = {1'b0, value} - {1'b0, offset[VALUE_BITS-1:0]};
  assign shifted    = difference[VALUE_BITS-1:0] >> shift;

  if (BINS != (1 << INDEX_BITS)) begin : bins_check
    $error("stats_window: BINS must be a power of two");
  end

  logic                  beyond_last;
  logic [INDEX_BITS-1:0] last_bin;

  if (BINS < (1 << VALUE_BITS)) begin : clamped
    assign beyond_last = |shifted[VALUE_BITS-1:INDEX_BITS];
  end else begin : unclamped
    assign beyond_last = 1'b0;
  end

  assign last_bin = INDEX_BITS'(BINS - 1);

  always_comb begin
    if (offset_above || difference[VALUE_BITS])
      bin = '0;
    else if (beyond_last)
      bin = last_bin;
    else
      bin = shifted[INDEX_BITS-1:0];
  end

endmodule
