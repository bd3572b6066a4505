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
  output logic [39:0] group_llr,

  // the group a cycle ahead, for a consumer that registers its input
  output logic        group_ahead_valid,
  output logic [39:0] group_ahead_llr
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
  // 4 to 7, of which k each are used. Every selection below has constant
  // indices, so it maps to small multiplexers.
  llr_t       symbol [8];
  logic [3:0] symbol_bits;

  always_comb begin
    for (int t = 0; t < 8; t++)
      symbol[t] = '0;
    case (modulation)
      MOD_QAM256: begin
        symbol_bits = 4'd8;
        for (int t = 0; t < 8; t++)
          symbol[t] = symbol_llr[5*t +: 5];
      end
      MOD_QAM64: begin
        symbol_bits = 4'd6;
        for (int t = 0; t < 3; t++) begin
          symbol[t]     = symbol_llr[5*t +: 5];
          symbol[3 + t] = symbol_llr[5*(4 + t) +: 5];
        end
      end
      MOD_QAM16: begin
        symbol_bits = 4'd4;
        for (int t = 0; t < 2; t++) begin
          symbol[t]     = symbol_llr[5*t +: 5];
          symbol[2 + t] = symbol_llr[5*(4 + t) +: 5];
        end
      end
      default: begin
        symbol_bits = 4'd2;
        symbol[0]   = symbol_llr[4:0];
        symbol[1]   = symbol_llr[24:20];
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Held LLRs and the group
  // --------------------------------------------------------------------------
  // The count held is even, 0 to 6.
  logic [2:0] fill;
  llr_t       held [HELD];
  llr_t       combined [SPAN];
  logic [3:0] total;
  logic       complete;

  assign total    = {1'b0, fill} + symbol_bits;
  assign complete = total[3];

  always_comb begin
    for (int p = 0; p < SPAN; p++)
      combined[p] = '0;
    case (fill[2:1])
      2'd0:
        for (int t = 0; t < 8; t++)
          combined[t] = symbol[t];
      2'd1: begin
        for (int p = 0; p < 2; p++)
          combined[p] = held[p];
        for (int t = 0; t < 8; t++)
          combined[2 + t] = symbol[t];
      end
      2'd2: begin
        for (int p = 0; p < 4; p++)
          combined[p] = held[p];
        for (int t = 0; t < 8; t++)
          combined[4 + t] = symbol[t];
      end
      default: begin
        for (int p = 0; p < 6; p++)
          combined[p] = held[p];
        for (int t = 0; t < 8; t++)
          combined[6 + t] = symbol[t];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || frame_begin) begin
      fill        <= '0;
      group_valid <= 1'b0;
    end else begin
      group_valid <= symbol_valid && complete;
      if (symbol_valid) begin
        fill <= total[2:0];
        for (int q = 0; q < HELD; q++)
          held[q] <= complete ? combined[8 + q] : combined[q];
      end
    end
  end

  assign group_ahead_valid = !reset && !frame_begin && symbol_valid && complete;

  always_comb
    for (int t = 0; t < 8; t++)
      group_ahead_llr[5*t +: 5] = combined[t];

  always_ff @(posedge clk)
    if (symbol_valid && complete)
      group_llr <= group_ahead_llr;

endmodule
