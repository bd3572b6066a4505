// ============================================================================
// tb_soft_demapper.sv
// Demapper against hand-worked cases and every sample value
// ============================================================================

module tb_soft_demapper;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        weight_load = 1'b0;
  logic [15:0] weight_in = '0;
  logic [1:0]  modulation_in = '0;
  logic        symbol_valid = 1'b0;
  logic [11:0] symbol_i = '0;
  logic [11:0] symbol_q = '0;
  logic        llr_valid;
  logic [39:0] llr;

  always #5 clk = ~clk;

  soft_demapper dut (.*);

  // --------------------------------------------------------------------------
  // Hand-worked cases
  // --------------------------------------------------------------------------
  // Each row is I, Q, W and the eight LLRs (I b0..b3, Q b0..b3), worked by
  // hand from D0 = -y, D1 = |y| - 768, D2 = |D1| - 384, D3 = |D2| - 192 and
  // L = floor((D W + 2^15) / 2^16) limited to +/-15. For example, y = 1440
  // with W = 1000 gives D1 = 672 and (672,000 + 32,768) / 65,536 = 10.75,
  // so L = 10. The row with y = -1 and W = 32,768 lands exactly on a half:
  // D0 W + 2^15 = 65,536 gives 1 and -32,768 + 32,768 = 0 gives 0.
  typedef struct {
    int i;
    int q;
    int w;
    int l [8];
  } hand_case_t;

  localparam int HAND_CASES = 7;
  hand_case_t hand_cases [HAND_CASES] = '{
    '{i:     0, q:     0, w: 65535, l: '{  0, -15,  15,  15,   0, -15,  15,  15}},
    '{i:  1440, q:  -100, w:  1000, l: '{-15,  10,   4,   1,   2, -10,   4,   1}},
    '{i:    -1, q:     1, w: 32768, l: '{  1, -15,  15,  15,   0, -15,  15,  15}},
    '{i: -2048, q:  2047, w:   100, l: '{  3,   2,   1,   1,  -3,   2,   1,   1}},
    '{i:     5, q:    -7, w:     0, l: '{  0,   0,   0,   0,   0,   0,   0,   0}},
    '{i:   768, q:  -200, w:  4096, l: '{-15,   0, -15,  12,  13, -15,  12,   0}},
    '{i:   200, q:  1000, w: 60000, l: '{-15, -15,  15,  -7, -15,  15, -15, -15}}
  };

  // --------------------------------------------------------------------------
  // Reference arithmetic, nested form for k bits per axis
  // --------------------------------------------------------------------------
  // Positions a modulation does not use are not compared.
  localparam int UNUSED = 1000;

  function automatic int reference_llr(input int y, input int term, input int w, input int modulation);
    int     axis_bits;
    int     distance [4];
    longint product;
    longint level;
    axis_bits = 4 - modulation;
    if (term >= axis_bits)
      return UNUSED;
    distance[0] = -y;
    distance[1] = (y < 0 ? -y : y) - (96 << (axis_bits - 1));
    distance[2] = (distance[1] < 0 ? -distance[1] : distance[1]) - (96 << (axis_bits - 1) >> 1);
    distance[3] = (distance[2] < 0 ? -distance[2] : distance[2]) - (96 << (axis_bits - 1) >> 2);
    product = longint'(distance[term]) * longint'(w) + 64'sd32768;
    level = product >>> 16;
    if (level > 15) level = 15;
    if (level < -15) level = -15;
    return int'(level);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and checking
  // --------------------------------------------------------------------------
  int expected [$];
  int errors  = 0;
  int checked = 0;

  always @(posedge clk)
    if (llr_valid && !reset) begin
      for (int t = 0; t < 8; t++) begin
        int got;
        got = int'(signed'(llr[5*t +: 5]));
        if (expected.size() == 0) begin
          $display("ERROR unexpected LLR output");
          errors++;
        end else begin
          int want;
          want = expected.pop_front();
          if (want != UNUSED && got !== want) begin
            $display("ERROR LLR %0d of output %0d: got %0d, expected %0d", t, checked, got, want);
            errors++;
          end
        end
      end
      checked++;
    end

  task automatic send(input int i, input int q, input int w, input int spacing, input int modulation = 0);
    if (w != int'(weight_in) || modulation != int'(modulation_in)) begin
      // the weight is loaded between symbols, as at a frame start
      repeat (12) @(posedge clk);
      weight_in     <= 16'(w);
      modulation_in <= 2'(modulation);
      weight_load   <= 1'b1;
      @(posedge clk);
      weight_load <= 1'b0;
    end
    symbol_i     <= 12'(i);
    symbol_q     <= 12'(q);
    symbol_valid <= 1'b1;
    @(posedge clk);
    symbol_valid <= 1'b0;
    repeat (spacing - 1) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);

    for (int n = 0; n < HAND_CASES; n++) begin
      for (int t = 0; t < 8; t++)
        expected.push_back(hand_cases[n].l[t]);
      send(hand_cases[n].i, hand_cases[n].q, hand_cases[n].w, 3);
    end

    // every sample value on both axes, at two weights, at every modulation
    for (int modulation = 0; modulation < 4; modulation++)
      for (int w = 0; w < 2; w++)
        for (int y = -2048; y < 2048; y++) begin
          int weight;
          weight = w == 0 ? 65535 : 1111;
          for (int k = 0; k < 4; k++) expected.push_back(reference_llr(y, k, weight, modulation));
          for (int k = 0; k < 4; k++) expected.push_back(reference_llr(-1 - y, k, weight, modulation));
          send(y, -1 - y, weight, 3, modulation);
        end

    // random samples at the full rate of one symbol every three cycles,
    // the modulation changing with the weight
    for (int block = 0; block < 40; block++) begin
      int w;
      int modulation;
      w = (block % 4 == 0) ? int'($urandom_range(0, 65535)) : int'($urandom_range(500, 40000));
      modulation = block % 4 == 1 ? 0 : int'($urandom_range(0, 3));
      for (int n = 0; n < 50; n++) begin
        int i;
        int q;
        i = int'($urandom_range(0, 4095)) - 2048;
        q = int'($urandom_range(0, 4095)) - 2048;
        for (int k = 0; k < 4; k++) expected.push_back(reference_llr(i, k, w, modulation));
        for (int k = 0; k < 4; k++) expected.push_back(reference_llr(q, k, w, modulation));
        send(i, q, w, 3, modulation);
      end
    end

    repeat (30) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d LLRs never produced", expected.size());
      errors++;
    end
    if (checked != HAND_CASES + 4 * 8192 + 2000) begin
      $display("ERROR %0d symbols checked, expected %0d", checked, HAND_CASES + 4 * 8192 + 2000);
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_soft_demapper: %0d symbols, %0d hand-worked", checked, HAND_CASES);
    else
      $fatal(1, "FAIL tb_soft_demapper: %0d errors", errors);
    $finish;
  end

endmodule
