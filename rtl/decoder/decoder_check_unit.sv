// ============================================================================
// decoder_check_unit.sv
// One check-node unit, read side and write-back
// ============================================================================

// The minimum search runs on f(m) = max(m - 1, 0) instead of m. f is monotone,
// so every R' equals f of the smallest m over the other columns, as the
// specification's min1/idx/min2 rule gives, even where the stored index of a
// tie at 0 and 1 differs from the specification's.
//
// Comparisons and saturations are written as plain logic. Left to synthesis
// they become carry chains, which doubled the unit's size.

module decoder_check_unit (
  input  logic       clk,

  // old message, stage 6
  input  logic [4:0] old_min1_s6,
  input  logic [4:0] old_min2_s6,
  input  logic [4:0] old_index_s6,
  input  logic       old_sign_s6,
  input  logic [4:0] position_s6,

  // rotated posterior, stage 7
  input  logic [7:0] posterior_s7,

  // variable-to-check value into the layer-loop FIFO, stage 8
  output logic [7:0] variable_s8,
  output logic       posterior_negative_s8,

  // minimum search, stage 9
  input  logic       first_s9,
  input  logic       last_s9,
  input  logic [4:0] position_s9,
  input  logic       state_take_wm1,

  // check state of the layer in write-back
  output logic [14:0] state_w0,
  output logic        check_fail_w0,

  // write-back
  input  logic [4:0] position_w0,
  input  logic [7:0] variable_w1,
  input  logic       posterior_negative_w1,
  output logic [7:0] posterior_w2,
  output logic       message_sign_w2,
  output logic       sign_change_w2
);

  // ---------------------------------------------------------------------------
  // functions
  // ---------------------------------------------------------------------------
  function automatic logic less_than(logic [4:0] a, logic [4:0] b);
    logic result = 1'b0;
    for (int k = 0; k < 5; k++)
      if (a[k] != b[k]) result = b[k];
    return result;
  endfunction

  function automatic logic [4:0] decrement(logic [4:0] a);
    logic [4:0] result;
    for (int k = 0; k < 5; k++)
      result[k] = a[k] ^ (k == 0 ? 1'b1 : ~|(a & 5'((1 << k) - 1)));
    return result;
  endfunction

  // symmetric saturation of a 9-bit sum to -127..+127
  function automatic logic [7:0] saturate(logic [8:0] sum);
    logic overflow;
    overflow = sum[8] ^ sum[7];
    if (overflow)
      return sum[8] ? 8'h81 : 8'h7f;
    else if (sum[7:0] == 8'h80)
      return 8'h81;
    else
      return sum[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // old message R as an addend: Q - R = Q + (R negative ? |R| : ~|R| + 1)
  // ---------------------------------------------------------------------------
  logic [5:0] old_addend_s7;
  logic       old_carry_s7;

  always_ff @(posedge clk) begin
    old_addend_s7 <= {1'b0, (old_index_s6 == position_s6) ? old_min2_s6 : old_min1_s6} ^ {6{!old_sign_s6}};
    old_carry_s7  <= !old_sign_s6;
  end

  // ---------------------------------------------------------------------------
  // T = sat127(Q - R)
  // ---------------------------------------------------------------------------
  logic [8:0] difference_s7;

  assign difference_s7 = {posterior_s7[7], posterior_s7} + {{3{old_addend_s7[5]}}, old_addend_s7}
                       + {8'd0, old_carry_s7};

  logic posterior_zero_s8;

  always_ff @(posedge clk) begin
    variable_s8           <= saturate(difference_s7);
    posterior_negative_s8 <= posterior_s7[7];
    posterior_zero_s8     <= posterior_s7 == 8'd0;
  end

  // ---------------------------------------------------------------------------
  // f(min(|T|, 31)) = min(|T| - 1, 30), zero for T = 0
  // ---------------------------------------------------------------------------
  // For negative T, |T| - 1 is ~T, so only positive T needs the decrement.
  logic [4:0] reduced;
  logic [4:0] reduced_s9;
  logic       variable_negative_s9;
  logic       posterior_negative_s9;
  logic       posterior_zero_s9;

  always_comb begin
    logic [6:0] ones;
    ones = variable_s8[7] ? ~variable_s8[6:0] : variable_s8[6:0];
    if (ones[6:5] != 2'b00)
      reduced = 5'd30;
    else if (variable_s8[7])
      reduced = (ones[4:0] == 5'd31) ? 5'd30 : ones[4:0];
    else if (ones[4:0] == 5'd0)
      reduced = 5'd0;
    else
      reduced = decrement(ones[4:0]);
  end

  always_ff @(posedge clk) begin
    reduced_s9            <= reduced;
    variable_negative_s9  <= variable_s8[7];
    posterior_negative_s9 <= posterior_negative_s8;
    posterior_zero_s9     <= posterior_zero_s8;
  end

  // ---------------------------------------------------------------------------
  // minimum search, sign product and the check's stopping-rule flags
  // ---------------------------------------------------------------------------
  logic [4:0] min1, min2, index;
  logic       product, parity, erased;
  logic [4:0] current_min1, current_min2;
  logic       below_min1, below_min2;
  logic [4:0] next_min1, next_min2, next_index;
  logic       next_product, next_parity, next_erased;

  assign current_min1 = min1 | {5{first_s9}};
  assign current_min2 = min2 | {5{first_s9}};

  assign below_min1   = less_than(reduced_s9, current_min1);
  assign below_min2   = less_than(reduced_s9, current_min2);
  assign next_min1    = below_min1 ? reduced_s9 : current_min1;
  assign next_min2    = below_min1 ? current_min1 : below_min2 ? reduced_s9 : current_min2;
  assign next_index   = below_min1 ? position_s9 : index;
  assign next_product = (product && !first_s9) ^ variable_negative_s9;
  assign next_parity  = (parity && !first_s9) ^ posterior_negative_s9;
  assign next_erased  = (erased && !first_s9) | posterior_zero_s9;

  always_ff @(posedge clk) begin
    min1    <= next_min1;
    min2    <= next_min2;
    index   <= next_index;
    product <= next_product;
    parity  <= next_parity;
    erased  <= next_erased;
  end

  // ---------------------------------------------------------------------------
  // write-back state, kept for the layer's write-back
  // ---------------------------------------------------------------------------
  // A layer whose write-back is held behind a longer one keeps its result in
  // the held registers until its own write-back starts. Without a hold the
  // take comes with the layer's last search step and bypasses them.
  logic [4:0] held_min1, held_min2, held_index;
  logic       held_product, held_fail;
  logic [4:0] final_min1, final_min2, final_index;
  logic       final_product;

  always_ff @(posedge clk)
    if (last_s9) begin
      held_min1    <= next_min1;
      held_min2    <= next_min2;
      held_index   <= next_index;
      held_product <= next_product;
      held_fail    <= next_parity | next_erased;
    end

  always_ff @(posedge clk)
    if (state_take_wm1) begin
      final_min1    <= last_s9 ? next_min1 : held_min1;
      final_min2    <= last_s9 ? next_min2 : held_min2;
      final_index   <= last_s9 ? next_index : held_index;
      final_product <= last_s9 ? next_product : held_product;
      check_fail_w0 <= last_s9 ? next_parity | next_erased : held_fail;
    end

  assign state_w0 = {final_min2, final_min1, final_index};

  // ---------------------------------------------------------------------------
  // Q' = sat127(T + R')
  // ---------------------------------------------------------------------------
  logic [4:0] update_magnitude_w1;
  logic       product_w1;
  logic       update_sign_w1;
  logic [5:0] update_addend_w1;
  logic [8:0] sum_w1;
  logic       posterior_negative_w2;

  always_ff @(posedge clk) begin
    update_magnitude_w1 <= (final_index == position_w0) ? final_min2 : final_min1;
    product_w1          <= final_product;
  end

  assign update_sign_w1   = product_w1 ^ variable_w1[7];
  assign update_addend_w1 = {1'b0, update_magnitude_w1} ^ {6{update_sign_w1}};
  assign sum_w1 = {variable_w1[7], variable_w1} + {{3{update_addend_w1[5]}}, update_addend_w1}
                + {8'd0, update_sign_w1};

  always_ff @(posedge clk) begin
    posterior_w2          <= saturate(sum_w1);
    message_sign_w2       <= update_sign_w1;
    posterior_negative_w2 <= posterior_negative_w1;
  end

  assign sign_change_w2 = posterior_w2[7] ^ posterior_negative_w2;

endmodule
