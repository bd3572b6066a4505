// ============================================================================
// llr_regroup.sv
// Symbol LLRs gathered into groups of eight
// ============================================================================

module llr_regroup
  import figurehead_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        frame_begin,
  input  logic [1:0]  frame_modulation,

  input  logic        symbol_valid,
  input  logic [39:0] symbol_llr,

  output logic        group_valid,
  output logic [39:0] group_llr
);

  localparam int HELD = 6;
  localparam int SPAN = HELD + 8;

  typedef logic [4:0] llr_t;

  // --------------------------------------------------------------------------
  // Modulation of the frame
  // --------------------------------------------------------------------------
  // Taken at frame_begin like the ranking's code. The previous frame's last
  // symbol has left this stage by then, and this frame's first symbol comes
  // later still.
  logic [1:0] modulation;

  always_ff @(posedge clk)
    if (frame_begin)
      modulation <= frame_modulation;

  // --------------------------------------------------------------------------
  // Symbol LLRs in codeword order
  // --------------------------------------------------------------------------
  // The demapper gives the I terms in positions 0 to 3 and the Q terms in
  // 4 to 7, of which k each are used.
  int unsigned axis_bits;
  llr_t        symbol [8];

  assign axis_bits = mod_bits(modulation) / 2;

  always_comb
    for (int t = 0; t < 8; t++) begin
      if (t < int'(axis_bits))
        symbol[t] = symbol_llr[5*t +: 5];
      else if (t < 2 * int'(axis_bits))
        symbol[t] = symbol_llr[5*(4 + t - int'(axis_bits)) +: 5];
      else
        symbol[t] = '0;
    end

  // --------------------------------------------------------------------------
  // Held LLRs and the group
  // --------------------------------------------------------------------------
  logic [2:0] fill;
  llr_t       held [HELD];
  llr_t       combined [SPAN];
  int         total;

  assign total = int'(fill) + 2 * int'(axis_bits);

  always_comb
    for (int p = 0; p < SPAN; p++) begin
      if (p < int'(fill))
        combined[p] = p < HELD ? held[p] : '0;
      else if (p - int'(fill) < 8)
        combined[p] = symbol[p - int'(fill)];
      else
        combined[p] = '0;
    end

  always_ff @(posedge clk) begin
    if (reset || frame_begin) begin
      fill        <= '0;
      group_valid <= 1'b0;
    end else begin
      group_valid <= 1'b0;
      if (symbol_valid) begin
        if (total >= 8) begin
          group_valid <= 1'b1;
          fill        <= 3'(total - 8);
          for (int q = 0; q < HELD; q++)
            held[q] <= combined[8 + q];
        end else begin
          fill <= 3'(total);
          for (int q = 0; q < HELD; q++)
            held[q] <= combined[q];
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (symbol_valid && total >= 8)
      for (int t = 0; t < 8; t++)
        group_llr[5*t +: 5] <= combined[t];

endmodule
