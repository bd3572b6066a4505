// ============================================================================
// soft_demapper.sv
// Square-QAM max-log demapper with noise scaling
// ============================================================================

module soft_demapper
  import figurehead_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        weight_load,
  input  logic [15:0] weight_in,
  input  logic [1:0]  modulation_in,

  input  logic        symbol_valid,
  input  logic [11:0] symbol_i,
  input  logic [11:0] symbol_q,

  output logic        llr_valid,
  output logic [39:0] llr
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int A = 96;
  localparam int LLR_LIMIT = 15;

  typedef logic signed [13:0] distance_t;

  // --------------------------------------------------------------------------
  // Boundaries of the frame's modulation
  // --------------------------------------------------------------------------
  // With H = 2^(k-1) A for k bits per axis, D1 = m - H and D2 = |m - H| - H/2.
  // They are loaded with the weight, at frame_begin, and the previous frame's
  // last symbol has left the first two stages by then.
  logic [1:0] modulation;
  distance_t  boundary;
  distance_t  boundary_low;
  distance_t  boundary_high;

  always_ff @(posedge clk)
    if (weight_load) begin
      modulation <= modulation_in;
      case (modulation_in)
        MOD_QAM256: {boundary, boundary_low, boundary_high} <= {distance_t'(8 * A), distance_t'(4 * A),
                                                                distance_t'(12 * A)};
        MOD_QAM64:  {boundary, boundary_low, boundary_high} <= {distance_t'(4 * A), distance_t'(2 * A),
                                                                distance_t'(6 * A)};
        default:    {boundary, boundary_low, boundary_high} <= {distance_t'(2 * A), distance_t'(A),
                                                                distance_t'(3 * A)};
      endcase
    end

  // --------------------------------------------------------------------------
  // Distance terms
  // --------------------------------------------------------------------------
  // The nested magnitudes are unfolded over the four ranges of m = |y| that
  // the boundaries 4A, 8A and 12A cut, so that every term is one addition on
  // m. The range is found from y beside m, and with D1 = m - H it gives
  //   D2 = m - 3H/2       for m >= H, H/2 - m below
  //   D3 = (4k + 2)A - m  in even range k, m - (4k + 2)A in odd range k
  // which equal the nested form at every m, boundaries included. H is 8A at
  // 256-QAM, where m >= H is range 2 or 3, and 4A at 64-QAM, where it is
  // any range but 0. D3 is used at 256-QAM alone.
  logic [1:0] stage_valid;
  logic       upper_a [2];

  distance_t  d0_a    [2];
  distance_t  mag_a   [2];
  logic [1:0] range_a [2];
  distance_t  d0_b    [2];
  distance_t  d1_b    [2];
  distance_t  d2_b    [2];
  distance_t  d3_b    [2];

  logic signed [11:0] axis_sample [2];
  assign axis_sample[0] = signed'(symbol_i);
  assign axis_sample[1] = signed'(symbol_q);

  function automatic logic [1:0] range_of(input logic signed [11:0] y);
    if (y > -12'sd384 && y < 12'sd384)
      return 2'd0;
    if (y > -12'sd768 && y < 12'sd768)
      return 2'd1;
    if (y > -12'sd1152 && y < 12'sd1152)
      return 2'd2;
    return 2'd3;
  endfunction

  for (genvar axis = 0; axis < 2; axis++) begin : axis_terms
    distance_t centre;

    always_comb
      case (range_a[axis])
        2'd0:    centre = distance_t'(2 * A);
        2'd1:    centre = distance_t'(6 * A);
        2'd2:    centre = distance_t'(10 * A);
        default: centre = distance_t'(14 * A);
      endcase

    always_ff @(posedge clk) begin
      d0_a[axis]    <= -distance_t'(axis_sample[axis]);
      mag_a[axis]   <= axis_sample[axis] < 0 ? -distance_t'(axis_sample[axis])
                                             : distance_t'(axis_sample[axis]);
      range_a[axis] <= range_of(axis_sample[axis]);
      upper_a[axis] <= modulation == MOD_QAM256 ? range_of(axis_sample[axis]) >= 2'd2
                                                : range_of(axis_sample[axis]) != 2'd0;

      if (stage_valid[0]) begin
        d0_b[axis] <= d0_a[axis];
        d1_b[axis] <= mag_a[axis] - boundary;
        d2_b[axis] <= upper_a[axis] ? mag_a[axis] - boundary_high : boundary_low - mag_a[axis];
        d3_b[axis] <= range_a[axis][0] ? mag_a[axis] - centre : centre - mag_a[axis];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products, I axis then Q axis through the same four multipliers
  // --------------------------------------------------------------------------
  logic [15:0] weight;
  logic        operand_valid;
  logic        operand_axis;
  logic        product_valid;
  logic        product_axis;
  logic        rounded_valid;
  logic        rounded_axis;

  logic signed [17:0] operand_distance [4];
  logic signed [17:0] operand_weight;
  logic signed [35:0] product [4];
  logic signed [19:0] rounded [4];
  logic        [19:0] i_llrs;

  always_ff @(posedge clk)
    if (weight_load)
      weight <= weight_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid   <= '0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      llr_valid     <= 1'b0;
    end else begin
      stage_valid   <= {stage_valid[0], symbol_valid};
      operand_valid <= stage_valid[1] || (operand_valid && !operand_axis);
      product_valid <= operand_valid;
      rounded_valid <= product_valid;
      llr_valid     <= rounded_valid && rounded_axis;
    end
  end

  always_ff @(posedge clk) begin
    operand_axis   <= operand_valid && !operand_axis;
    operand_weight <= 18'(weight);
    if (operand_valid && !operand_axis) begin
      operand_distance[0] <= 18'(d0_b[1]);
      operand_distance[1] <= 18'(d1_b[1]);
      operand_distance[2] <= 18'(d2_b[1]);
      operand_distance[3] <= 18'(d3_b[1]);
    end else begin
      operand_distance[0] <= 18'(d0_b[0]);
      operand_distance[1] <= 18'(d1_b[0]);
      operand_distance[2] <= 18'(d2_b[0]);
      operand_distance[3] <= 18'(d3_b[0]);
    end
  end

  // rounding half up is the product's bits 35:16 plus its bit 15
  for (genvar term = 0; term < 4; term++) begin : multipliers
    always_ff @(posedge clk) begin
      product[term] <= operand_distance[term] * operand_weight;
      rounded[term] <= product[term][35:16] + 20'(product[term][15]);
    end
  end

  always_ff @(posedge clk) begin
    product_axis <= operand_axis;
    rounded_axis <= product_axis;
  end

  // --------------------------------------------------------------------------
  // Saturation to five bits
  // --------------------------------------------------------------------------
  logic [19:0] clamped;

  always_comb
    for (int term = 0; term < 4; term++) begin
      if (rounded[term] > 20'sd15)
        clamped[5*term +: 5] = 5'(LLR_LIMIT);
      else if (rounded[term] < -20'sd15)
        clamped[5*term +: 5] = 5'(-LLR_LIMIT);
      else
        clamped[5*term +: 5] = rounded[term][4:0];
    end

  always_ff @(posedge clk) begin
    if (rounded_valid && !rounded_axis)
      i_llrs <= clamped;
    if (rounded_valid && rounded_axis)
      llr <= {clamped, i_llrs};
  end

endmodule
