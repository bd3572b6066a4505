// ============================================================================
// tb_trainer_guard.sv
// Step decisions and closed eyes, lanes driven directly
// ============================================================================

module tb_trainer_guard;
  timeunit 1ps;
  timeprecision 1ps;

  // trainer states as numbered in link_trainer
  localparam int TRAIN_MEASURE = 2;
  localparam int TRAIN_STEP    = 3;
  localparam int TRAIN_SCAN    = 4;

  localparam logic [7:0] IDLE_PATTERN = 8'b1011_0010;

  // ==========================================================================
  // Trainer with its lanes driven bit by bit
  // ==========================================================================
  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic [3:0] rise_bits = '0;
  logic [3:0] fall_bits = '0;
  logic       delay_loadn;
  logic [3:0] delay_move;
  logic       aligned;
  logic [7:0] aligned_byte;
  logic [31:0] status;

  always #5000 clk = ~clk;

  link_trainer trainer (
    .clk          (clk),
    .reset        (reset),
    .rise_bits    (rise_bits),
    .fall_bits    (fall_bits),
    .delay_loadn  (delay_loadn),
    .delay_move   (delay_move),
    .retrain      (1'b0),
    .aligned      (aligned),
    .aligned_byte (aligned_byte),
    .status       (status)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t ps: %s", $time, message);
    errors++;
  endtask

  // ==========================================================================
  // Lane streams
  // ==========================================================================
  // Each lane carries the idle pattern in its gap and the inverted pattern
  // outside it, two bits per cycle in time order. The inverted pattern is no
  // rotation of the idle pattern and differs from it in every bit, so a gap
  // starts and ends at the cycle given, whatever its phase. idle_from and
  // idle_to give each lane's gap in cycles from the trial's reset. Lane 3
  // never sees a gap, so it is bad at every step and the step is decided by
  // the grace.
  int idle_from [4];
  int idle_to   [4];
  int cycle;

  // In the closed-eye trials every lane sees frames of frame_length bytes
  // every period bytes, and no lane sees anything at the taps of ten steps
  // from bad_first on, as when every lane's bad window covers them.
  bit closed_eye;
  int frame_length;
  int period;
  int phase;
  int bad_first;

  function automatic logic [1:0] lane_bits(input int lane, input int n);
    logic [1:0] idle;
    idle = {IDLE_PATTERN[7 - (2 * n) % 8], IDLE_PATTERN[7 - (2 * n + 1) % 8]};
    if (closed_eye)
      return (n + phase) % period < frame_length ||
             (int'(trainer.tap[lane]) >= 4 * bad_first && int'(trainer.tap[lane]) < 4 * (bad_first + 10)) ? ~idle
                                                                                                       : idle;
    return n < idle_from[lane] || n >= idle_to[lane] ? ~idle : idle;
  endfunction

  // cycles count from the trial's reset
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      {rise_bits[lane], fall_bits[lane]} <= lane_bits(lane, cycle);
    cycle <= reset ? 0 : cycle + 1;
  end

  // ==========================================================================
  // Decisions of the first step
  // ==========================================================================
  // judged_lost counts decisions whose judged lanes all lost the pattern in
  // the hold, which is the case the hold exists for.
  int  judged_lost;
  bit  recorded;
  logic [3:0] first_result;
  bit  judging_previous;

  always @(negedge clk)
    if (!reset && !trainer.local_reset && !recorded) begin
      if (trainer.judging && (trainer.judged & trainer.lane_good) == 4'b0000)
        judged_lost++;
      if (int'(trainer.state) == TRAIN_STEP) begin
        recorded = 1'b1;
        for (int lane = 0; lane < 4; lane++)
          first_result[lane] = trainer.good_map[lane][31];
      end
    end

  // ==========================================================================
  // Trials
  // ==========================================================================
  // Lanes 1 and 2 hold a gap of gap_cycles, and lane 0 sees its end
  // early_end cycles before them, as lanes with a bit of skew do. The
  // trials sweep the gap so that the grace decision falls before, between
  // and after the ends. A long gap on lanes 0 to 2 before the step's
  // timeout then decides any step that was restarted. Every trial must
  // record lanes 0 to 2 good.
  localparam int GAP_START  = 300;
  localparam int LONG_START = 1000;

  int trials;
  int restarted_trials;

  // a quarter of a period, to start the frames at four phases
  function automatic int symbols_quarter(input int modulation);
    return modulation == 0 ? 288 : modulation == 1 ? 384 : modulation == 2 ? 576 : 1152;
  endfunction

  task automatic trial(input int gap_cycles, input int early_end);
    reset = 1'b1;
    recorded    = 1'b0;
    judged_lost = 0;
    for (int lane = 0; lane < 4; lane++) begin
      idle_from[lane] = lane == 3 ? 0 : GAP_START;
      idle_to[lane]   = lane == 3 ? 0 : GAP_START + gap_cycles - (lane == 0 ? early_end : 0);
    end
    repeat (4) @(posedge clk);
    reset = 1'b0;

    wait (cycle == LONG_START);
    for (int lane = 0; lane < 3; lane++) begin
      idle_from[lane] = LONG_START;
      idle_to[lane]   = LONG_START + 300;
    end
    wait (recorded || cycle == LONG_START + 400);

    trials++;
    if (judged_lost > 0)
      restarted_trials++;
    if (!recorded)
      fail($sformatf("gap %0d, lane 0 ending %0d early: no step recorded", gap_cycles, early_end));
    else if (first_result != 4'b0111)
      fail($sformatf("gap %0d, lane 0 ending %0d early: step recorded lanes 3 to 0 as %04b, 0111 expected",
                     gap_cycles, early_end, first_result));
  endtask

  // ==========================================================================
  // Closed eye under long frames
  // ==========================================================================
  // A whole pass through a run of ten steps that no lane can judge, with
  // frames of every modulation at several phases. The steps of the run must
  // be bad on every lane, every other step good except at most one (16-QAM)
  // or two (QPSK) steps right after the run, and the pass must align within
  // the specification's pass bound of the modulation.
  logic [31:0] swept_map [4];
  bit          swept;

  always @(negedge clk)
    if (closed_eye && !reset && !swept && int'(trainer.state) == TRAIN_SCAN) begin
      swept = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        swept_map[lane] = trainer.good_map[lane];
    end

  int pass_longest [4];
  int after_run_bad [4];

  task automatic closed_trial(input int modulation, input int first, input int start_phase);
    int symbols [4] = '{288, 384, 576, 1152};
    int bound   [4] = '{30757, 29989, 30757, 33061};
    int allowed [4] = '{0, 0, 1, 2};
    int aligned_at;
    reset        = 1'b1;
    closed_eye   = 1'b1;
    swept        = 1'b0;
    frame_length = 3 * symbols[modulation] + 10;
    period       = 4 * symbols[modulation];
    phase        = start_phase;
    bad_first    = first;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    wait (aligned || cycle == bound[modulation] + 10000);
    aligned_at = cycle;
    if (aligned_at > pass_longest[modulation])
      pass_longest[modulation] = aligned_at;
    if (!aligned || aligned_at > bound[modulation])
      fail($sformatf("modulation %0d, bad run from step %0d, phase %0d: aligned %0d after %0d cycles, bound %0d",
                     modulation, first, start_phase, aligned, aligned_at, bound[modulation]));
    if (!swept)
      fail($sformatf("modulation %0d, bad run from step %0d, phase %0d: no sweep", modulation, first, start_phase));
    for (int lane = 0; lane < 4; lane++)
      for (int step = 0; step < 32; step++) begin
        bit in_run;
        bit next_to_run;
        in_run      = step >= first && step < first + 10;
        next_to_run = step >= first + 10 && step < first + 10 + allowed[modulation];
        if (lane == 0 && next_to_run && !swept_map[lane][step])
          after_run_bad[modulation]++;
        if (in_run && swept_map[lane][step] || !in_run && !next_to_run && !swept_map[lane][step])
          fail($sformatf("modulation %0d, bad run from step %0d, phase %0d: lane %0d step %0d judged %0s, map %08h",
                         modulation, first, start_phase, lane, step, swept_map[lane][step] ? "good" : "bad",
                         swept_map[lane]));
      end
    closed_eye = 1'b0;
  endtask

  initial begin
    for (int early_end = 1; early_end <= 2; early_end++)
      for (int gap_cycles = 24; gap_cycles <= 48; gap_cycles++)
        trial(gap_cycles, early_end);

    $display("NOTE %0d trials, %0d with every judged lane lost in the hold", trials, restarted_trials);
    // The sweep must reach the case that the hold covers, or it shows nothing.
    if (restarted_trials == 0)
      fail("no trial lost its judged lanes in the hold");

    for (int modulation = 0; modulation < 4; modulation++)
      for (int first = 2; first <= 20; first += 9)
        for (int start_phase = 0; start_phase < 4; start_phase++)
          closed_trial(modulation, first, start_phase * symbols_quarter(modulation));
    $display("NOTE closed-eye passes aligned within %0d, %0d, %0d and %0d cycles (256-QAM to QPSK)",
             pass_longest[0], pass_longest[1], pass_longest[2], pass_longest[3]);
    $display("NOTE steps judged bad right after the run: %0d at 16-QAM, %0d at QPSK, over 8 passes each",
             after_run_bad[2], after_run_bad[3]);

    if (errors == 0)
      $display("PASS tb_trainer_guard");
    else
      $fatal(1, "FAIL tb_trainer_guard: %0d errors", errors);
    $finish;
  end

endmodule
