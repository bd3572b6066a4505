// ============================================================================
// quality_window.sv
// Noise weight and modulation mix per window
// ============================================================================

// No register here has a reset. A window runs on through a reset of its
// receive domain, which only stops the frames, so the report never depends
// on where a reset fell. The power-up values are those of configuration.
module quality_window (
  input  logic        clk_rx,

  input  logic [3:0]  window_log2,
  input  logic        frame_valid,
  input  logic [15:0] frame_weight,
  input  logic [1:0]  frame_modulation,

  output logic [15:0] report_windows,
  output logic [15:0] report_mean,
  output logic [15:0] report_minimum,
  output logic [31:0] report_mix
);

  localparam int MAX_LOG2 = 12;
  localparam int MIX_LOG2 = 7;
  localparam int SUM_BITS = 16 + MAX_LOG2;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        frame_held      = 1'b0;
  logic [15:0] weight_held     = '0;
  logic [1:0]  modulation_held = '0;
  logic [3:0]  log2_seen       = '0;
  logic [3:0]  log2_used       = '0;

  always_ff @(posedge clk_rx) begin
    frame_held      <= frame_valid;
    weight_held     <= frame_weight;
    modulation_held <= frame_modulation;
    log2_seen       <= window_log2 > 4'(MAX_LOG2) ? 4'(MAX_LOG2) : window_log2;
  end

  // ==========================================================================
  // Window
  // ==========================================================================
  // A closed window is divided by shifting its sum right one bit per cycle,
  // n cycles in all, and the mix counts in the first n - 7 of them. Frames
  // are hundreds of cycles apart, so this costs no frame and saves the
  // barrel shifters.
  logic [SUM_BITS-1:0] sum       = '0;
  logic [15:0]         minimum   = '0;
  logic [12:0]         mix [4];
  logic [12:0]         remaining = '0;
  logic                first     = 1'b1;
  logic                dividing  = 1'b0;
  logic [3:0]          steps     = '0;
  logic                restart;

  assign restart = log2_seen != log2_used;

  initial begin
    for (int index = 0; index < 4; index++)
      mix[index] = '0;
    report_windows = '0;
    report_mean    = '0;
    report_minimum = '0;
    report_mix     = '0;
  end

  // A frame that arrives while a window is divided, or in the cycle of a
  // restart, is not counted. Only a restart can meet a frame.
  always_ff @(posedge clk_rx) begin
    if (restart || (dividing && steps == '0)) begin
      log2_used <= log2_seen;
      remaining <= 13'((1 << log2_seen) - 1);
      sum       <= '0;
      first     <= 1'b1;
      dividing  <= 1'b0;
      for (int index = 0; index < 4; index++)
        mix[index] <= '0;
    end else if (dividing) begin
      steps <= steps - 4'd1;
      sum   <= sum >> 1;
      if (steps > 4'(MIX_LOG2))
        for (int index = 0; index < 4; index++)
          mix[index] <= mix[index] >> 1;
    end else if (frame_held) begin
      sum     <= sum + SUM_BITS'(weight_held);
      first   <= 1'b0;
      if (first || weight_held < minimum)
        minimum <= weight_held;
      mix[modulation_held] <= mix[modulation_held] + 13'd1;
      if (remaining == '0) begin
        dividing <= 1'b1;
        steps    <= log2_used;
      end else
        remaining <= remaining - 13'd1;
    end

    // report of the window just divided
    if (dividing && steps == '0 && !restart) begin
      report_windows <= report_windows + 16'd1;
      report_mean    <= sum[15:0];
      report_minimum <= minimum;
      for (int index = 0; index < 4; index++)
        report_mix[8*index +: 8] <= mix[index][7:0];
    end
  end

endmodule
