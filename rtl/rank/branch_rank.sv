// ============================================================================
// branch_rank.sv
// Channel syndrome weight and LLR magnitude sum per codeword
// ============================================================================

module branch_rank
  import figurehead_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        frame_begin,
  input  logic [3:0]  frame_code,

  input  logic        symbol_valid,
  input  logic [39:0] symbol_llr,

  output logic        rank_valid,
  output logic [9:0]  syndrome_weight,
  output logic [15:0] magnitude_sum
);

  // A local copy of the receive domain reset, one cycle late. The domain's
  // reset flip-flop drives the whole branch and the statistics, and its route
  // to this block was the longest of the receive clock. No symbol arrives
  // within microseconds of a release, so the delay changes no result.
  logic reset_local = 1'b1;

  // keep does not stop synthesis from merging flip-flops of the same input
  // (it merged the row copies below); this one stayed apart in run 7.
  (* keep *) always_ff @(posedge clk)
    reset_local <= reset;

  // The symbols are registered at the input for the same reason, so the
  // demapper's output register can sit by the bank. The framer waits for
  // rank_valid, so the extra cycle moves only the descriptor's push.
  logic        llr_valid = 1'b0;
  logic [39:0] llr;

  (* keep *) always_ff @(posedge clk) begin
    llr_valid <= symbol_valid;
    llr       <= symbol_llr;
  end

  localparam int CODES            = 2;
  localparam int ROWS             = code_r34_pkg::ROWS;
  localparam int SYMBOLS_PER_WORD = Z / 8;
  localparam int COUNT_STEPS      = 4;
  localparam int COUNT_SPACING    = Z / 3;

  if (code_r56_pkg::ROWS > ROWS || code_r56_pkg::Z != Z || code_r34_pkg::Z != Z) begin : code_check
    $error("branch_rank: a code does not fit the row blocks");
  end

  // shift of row block r, column c in code k (0 rate 5/6, 1 rate 3/4), -1 for none
  function automatic int code_shift(input int code, input int row, input int column);
    if (code == 0)
      return row < code_r56_pkg::ROWS ? code_r56_pkg::shift(row, column) : -1;
    return code_r34_pkg::shift(row, column);
  endfunction

  // --------------------------------------------------------------------------
  // Frame code
  // --------------------------------------------------------------------------
  // The framer accepts codes 0 and 1 only. The code is taken with no
  // handshake when the frame is accepted. It reaches the column selects at
  // least three cycles after the previous frame's last symbol has left them
  // and before this frame's first symbol arrives (assertion at the end).
  logic rate_34;

  always_ff @(posedge clk)
    if (reset_local)
      rate_34 <= 1'b0;
    else if (frame_begin)
      rate_34 <= frame_code == CODE_R34;

  // --------------------------------------------------------------------------
  // Per-row decision stage
  // --------------------------------------------------------------------------
  // The hard decision and zero flag of every LLR are registered once more,
  // with the enable, rotate and clear. One copy per check row is written,
  // but synthesis merges identical flip-flops whatever their keep attribute,
  // so the netlist holds one: the stage's gain is the register, which puts
  // the zero flags' comparison in a cycle of its own (run 5's longest path).
  // The codeword position below runs on this stage, so every parity
  // register sees the symbol and the column of the same cycle; rank_valid
  // moves one cycle later, which the framer's wait for it absorbs.
  logic [7:0] hard_next;
  logic [7:0] zero_next;

  for (genvar t = 0; t < 8; t++) begin : hard_decisions
    assign hard_next[t] = llr[5*t + 4];
    assign zero_next[t] = llr[5*t +: 5] == 5'd0;
  end

  logic       decision_valid = 1'b0;
  logic       row_valid  [ROWS];
  logic [7:0] row_hard   [ROWS];
  logic [7:0] row_zero   [ROWS];
  logic       row_rotate [ROWS];
  logic       row_clear  [ROWS];

  always_ff @(posedge clk)
    decision_valid <= llr_valid;

  // --------------------------------------------------------------------------
  // Codeword position
  // --------------------------------------------------------------------------
  logic [3:0]               word_symbols;
  logic [BLOCK_COLUMNS-1:0] column_select;
  logic                     codeword_done;
  logic                     counting;
  logic [1:0]               count_step;
  logic                     count_clear;
  logic                     counting_next;
  logic [1:0]               count_step_next;

  assign codeword_done = decision_valid && word_symbols == 4'(SYMBOLS_PER_WORD - 1) &&
                         column_select[BLOCK_COLUMNS-1];

  always_comb begin
    counting_next   = counting;
    count_step_next = count_step;
    if (reset_local) begin
      counting_next   = 1'b0;
      count_step_next = '0;
    end else if (codeword_done) begin
      counting_next   = 1'b1;
      count_step_next = '0;
    end else if (counting) begin
      count_step_next = count_step + 1'b1;
      if (count_step == 2'(COUNT_STEPS - 1))
        counting_next = 1'b0;
    end
  end

  logic [BLOCK_COLUMNS-1:0] column_next;

  always_comb begin
    column_next = column_select;
    if (reset_local)
      column_next = BLOCK_COLUMNS'(1);
    else if (decision_valid && word_symbols == 4'(SYMBOLS_PER_WORD - 1))
      column_next = {column_select[BLOCK_COLUMNS-2:0], column_select[BLOCK_COLUMNS-1]};
  end

  always_ff @(posedge clk) begin
    counting      <= counting_next;
    count_step    <= count_step_next;
    column_select <= column_next;
    if (reset_local)
      word_symbols <= '0;
    else if (decision_valid)
      word_symbols <= word_symbols == 4'(SYMBOLS_PER_WORD - 1) ? '0 : word_symbols + 1'b1;
  end

  // The column select is kept once per code, with the other code's copy at
  // zero, so the code costs no logic between these registers and the parity
  // registers.
  logic [BLOCK_COLUMNS-1:0] code_columns [CODES];

  always_ff @(posedge clk) begin
    code_columns[0] <= rate_34 ? '0 : column_next;
    code_columns[1] <= rate_34 ? column_next : '0;
  end

  // The row copies of rotate and clear are the next values of counting and
  // of the last count step, so they equal counting and count_clear in the
  // cycle they act. The four copies are merged in synthesis (see above).
  for (genvar row = 0; row < ROWS; row++) begin : row_controls
    (* keep *) always_ff @(posedge clk) begin
      row_valid[row]  <= llr_valid;
      row_hard[row]   <= hard_next;
      row_zero[row]   <= zero_next;
      row_rotate[row] <= counting_next;
      row_clear[row]  <= reset || (counting_next && count_step_next == 2'(COUNT_STEPS - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Check parities
  // --------------------------------------------------------------------------
  // Each row's register is rotated by eight positions per symbol, so the
  // eight bits of a symbol always land at positions (t - shift) mod 96 of
  // their column. Twelve symbols make a whole turn, so after the codeword
  // position i holds check i. The registers keep rotating by eight while
  // they are counted and are cleared together afterwards. Rows 4 and 5 take
  // no input in a rate-5/6 codeword and count zero.
  // A check with a zero LLR among its inputs is marked erased and counts as
  // failed, so a branch whose LLRs all round to zero in a deep fade never
  // ranks best.
  // Every (code, column, bit) pair is one tap. The taps of a row are formed
  // once, and each position ORs the taps that its constant mask selects, so
  // the shift tables are used only at elaboration.
  localparam int TAPS = CODES * BLOCK_COLUMNS * 8;

  function automatic logic [TAPS-1:0] tap_mask(input int row, input int position);
    logic [TAPS-1:0] mask;
    mask = '0;
    for (int code = 0; code < CODES; code++)
      for (int column = 0; column < BLOCK_COLUMNS; column++)
        if (code_shift(code, row, column) >= 0 && (position + code_shift(code, row, column)) % Z < 8)
          mask[(code * BLOCK_COLUMNS + column) * 8 + (position + code_shift(code, row, column)) % Z] = 1'b1;
    return mask;
  endfunction

  logic [Z-1:0]    parity    [ROWS];
  logic [Z-1:0]    erased    [ROWS];
  logic [Z-1:0]    toggles   [ROWS];
  logic [Z-1:0]    erases    [ROWS];
  logic [TAPS-1:0] hard_taps [ROWS];
  logic [TAPS-1:0] zero_taps [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : rows
    always_comb
      for (int code = 0; code < CODES; code++)
        for (int column = 0; column < BLOCK_COLUMNS; column++) begin
          hard_taps[row][(code * BLOCK_COLUMNS + column) * 8 +: 8] = {8{code_columns[code][column]}} & row_hard[row];
          zero_taps[row][(code * BLOCK_COLUMNS + column) * 8 +: 8] = {8{code_columns[code][column]}} & row_zero[row];
        end

    for (genvar position = 0; position < Z; position++) begin : positions
      localparam logic [TAPS-1:0] MASK = tap_mask(row, position);

      assign toggles[row][position] = |(hard_taps[row] & MASK);
      assign erases[row][position]  = |(zero_taps[row] & MASK);
    end

    always_ff @(posedge clk) begin
      if (row_clear[row]) begin
        parity[row] <= '0;
        erased[row] <= '0;
      end else if (row_valid[row]) begin
        logic [Z-1:0] toggled;
        logic [Z-1:0] marked;
        toggled = parity[row] ^ toggles[row];
        marked  = erased[row] | erases[row];
        parity[row] <= {toggled[7:0], toggled[Z-1:8]};
        erased[row] <= {marked[7:0], marked[Z-1:8]};
      end else if (row_rotate[row]) begin
        parity[row] <= {parity[row][7:0], parity[row][Z-1:8]};
        erased[row] <= {erased[row][7:0], erased[row][Z-1:8]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Failed checks
  // --------------------------------------------------------------------------
  // Three windows of eight positions, 32 apart, are counted in every row per
  // cycle, so four cycles cover all 576 checks. Groups of eight are counted
  // first, the eighteen group counts are summed in thirds, and the thirds
  // are added in a cycle of their own, so no adder chain is longer than the
  // six of the rate-5/6 ranking.
  localparam int GROUPS = ROWS * 3;
  localparam int THIRDS = 3;

  logic [3:0] group_count [GROUPS];
  logic       groups_valid;
  logic       groups_last;
  logic [5:0] failed_third [THIRDS];
  logic       third_valid;
  logic       third_last;
  logic [7:0] failed_partial;
  logic       partial_valid;
  logic       partial_last;
  logic [9:0] failed_total;

  always_ff @(posedge clk)
    for (int row = 0; row < ROWS; row++)
      for (int window = 0; window < 3; window++) begin
        logic [3:0] ones;
        ones = '0;
        for (int position = 0; position < 8; position++)
          ones = ones + 4'(parity[row][COUNT_SPACING * window + position] |
                           erased[row][COUNT_SPACING * window + position]);
        group_count[3 * row + window] <= ones;
      end

  always_ff @(posedge clk)
    for (int third = 0; third < THIRDS; third++) begin
      logic [5:0] sum;
      sum = '0;
      for (int group = 0; group < GROUPS / THIRDS; group++)
        sum = sum + 6'(group_count[GROUPS / THIRDS * third + group]);
      failed_third[third] <= sum;
    end

  always_ff @(posedge clk)
    failed_partial <= 8'(failed_third[0]) + 8'(failed_third[1]) + 8'(failed_third[2]);

  // --------------------------------------------------------------------------
  // Magnitude sum
  // --------------------------------------------------------------------------
  // Two half sums of four, added in the following cycle. The total
  // completes four cycles ahead of partial_last.
  logic [5:0]  magnitude_half [2];
  logic        half_valid;
  logic [6:0]  magnitude_partial;
  logic        magnitude_valid;
  logic [15:0] magnitude_total;

  always_ff @(posedge clk)
    for (int half = 0; half < 2; half++) begin
      logic [5:0] sum;
      sum = '0;
      for (int t = 4 * half; t < 4 * half + 4; t++) begin
        logic [4:0] value;
        value = llr[5*t +: 5];
        sum = sum + 6'(value[4] ? 4'(-value) : value[3:0]);
      end
      magnitude_half[half] <= sum;
    end

  always_ff @(posedge clk)
    magnitude_partial <= 7'(magnitude_half[0]) + 7'(magnitude_half[1]);

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------
  assign count_clear = counting && count_step == 2'(COUNT_STEPS - 1);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      groups_valid    <= 1'b0;
      groups_last     <= 1'b0;
      third_valid     <= 1'b0;
      third_last      <= 1'b0;
      partial_valid   <= 1'b0;
      partial_last    <= 1'b0;
      half_valid      <= 1'b0;
      magnitude_valid <= 1'b0;
      failed_total    <= '0;
      magnitude_total <= '0;
      rank_valid      <= 1'b0;
    end else begin
      groups_valid    <= counting;
      groups_last     <= count_clear;
      third_valid     <= groups_valid;
      third_last      <= groups_last;
      partial_valid   <= third_valid;
      partial_last    <= third_last;
      half_valid      <= llr_valid;
      magnitude_valid <= half_valid;
      rank_valid      <= 1'b0;

      if (magnitude_valid)
        magnitude_total <= magnitude_total + 16'(magnitude_partial);

      if (partial_valid)
        failed_total <= failed_total + 10'(failed_partial);

      if (partial_last) begin
        syndrome_weight <= failed_total + 10'(failed_partial);
        magnitude_sum   <= magnitude_total;
        failed_total    <= '0;
        magnitude_total <= '0;
        rank_valid      <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // One code per codeword
  // --------------------------------------------------------------------------
  // The code is taken from frame_begin without a handshake, which is safe
  // only while the framer's frame spacing keeps it clear of the symbols.
  logic codeword_rate_34 = 1'b0;

  always @(posedge clk)
    if (!reset_local && decision_valid) begin
      if (word_symbols == '0 && column_select[0])
        codeword_rate_34 <= code_columns[1] != '0;
      else
        assert ((code_columns[1] != '0) == codeword_rate_34)
          else $error("branch_rank: code changed inside a codeword at column select %h, symbol %0d",
                      column_select, word_symbols);
    end
`endif

endmodule
