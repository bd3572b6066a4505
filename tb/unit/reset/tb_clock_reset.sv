// ============================================================================
// tb_clock_reset.sv
// Domain resets from a one-cycle global request
// ============================================================================

module tb_clock_reset;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int     MIN_RESET_CYCLES = 5;
  localparam longint DEC_PERIOD       = 15000;
  localparam longint TIME_LIMIT       = 600_000_000;

  // ==========================================================================
  // Reset logic with the PLL model
  // ==========================================================================
  logic ref_clk    = 1'b0;
  logic reset_n    = 1'b0;
  logic activity_a = 1'b0;
  logic activity_b = 1'b0;

  wire clk_sys;
  wire clk_dec;
  wire pll_locked;
  wire sys_reset;
  wire dec_reset;
  wire rx_a_reset_request;
  wire rx_b_reset_request;

  always #20000 ref_clk = !ref_clk;

  // divided front-end clocks, 100 MHz and 99 MHz over 16
  always #80000 activity_a = !activity_a;
  always #80808 activity_b = !activity_b;

  clock_reset dut (
    .ref_clk              (ref_clk),
    .reset_n              (reset_n),
    .activity_a           (activity_a),
    .activity_b           (activity_b),
    .host_reset_pulse     (4'b0000),
    .host_reset_active    (),
    .clk_sys              (clk_sys),
    .clk_sys90            (),
    .clk_dec              (clk_dec),
    .pll_locked           (pll_locked),
    .pll_lost             (),
    .sys_reset            (sys_reset),
    .sys_reset_hyperram   (),
    .sys_reset_statistics (),
    .dec_reset            (dec_reset),
    .rx_a_reset_request   (rx_a_reset_request),
    .rx_b_reset_request   (rx_b_reset_request),
    .alive_a_sys          (),
    .alive_b_sys          (),
    .alive_a_dec          (),
    .alive_b_dec          (),
    .time_gray            (),
    .time_sys             (),
    .time_dec             ()
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Each process reads the levels before its edge, as a flip-flop does
  logic   watching = 1'b0;
  int     request_edges;
  longint request_time;
  int     sys_run;
  int     sys_longest;
  int     dec_run;
  int     dec_longest;
  bit     rx_a_seen;
  bit     rx_b_seen;
  longint dec_rise = 0;
  longint dec_period = 0;

  always @(posedge clk_sys)
    if (watching) begin
      if (dut.global_request === 1'b1) begin
        request_edges++;
        request_time = $time;
      end

      sys_run = (sys_reset === 1'b1) ? sys_run + 1 : 0;
      if (sys_run > sys_longest) sys_longest = sys_run;

      if (rx_a_reset_request === 1'b1) rx_a_seen = 1'b1;
      if (rx_b_reset_request === 1'b1) rx_b_seen = 1'b1;
    end

  always @(posedge clk_dec) begin
    dec_period = $time - dec_rise;
    dec_rise   = $time;

    if (watching) begin
      dec_run = (dec_reset === 1'b1) ? dec_run + 1 : 0;
      if (dec_run > dec_longest) dec_longest = dec_run;
    end
  end

  // ==========================================================================
  // Case steps
  // ==========================================================================
  int    errors = 0;
  int    cases  = 0;
  string source_names [2] = '{"reset_n low", "LOCK drop"};

  function automatic string seen_text(input bit seen);
    string text;
    text = seen ? "asserted" : "missed";
    return text;
  endfunction

  function automatic bit all_released();
    return pll_locked === 1'b1 && sys_reset === 1'b0 && dec_reset === 1'b0 &&
           rx_a_reset_request === 1'b0 && rx_b_reset_request === 1'b0;
  endfunction

  task automatic settle();
    do
      @(posedge clk_sys);
    while (!all_released());
    repeat (20) @(posedge clk_sys);
  endtask

  // The last clk_dec edge time is compared 1 ps after the clk_sys edge,
  // because the two processes of one time step run in either order.
  task automatic find_aligned_edge();
    do begin
      @(posedge clk_sys);
      #1;
    end while (dec_rise != $time - 1);
  endtask

  // The low level spans one rising clk_sys edge, from the falling edge
  // before it to the one after, so exactly one edge samples it. It stands
  // for a longer low whose first edge fell in that flip-flop's setup window.
  task automatic pulse(input bit by_lock);
    @(negedge clk_sys);
    if (by_lock) force dut.pll_lock_raw = 1'b0;
    else reset_n = 1'b0;

    @(negedge clk_sys);
    if (by_lock) release dut.pll_lock_raw;
    else reset_n = 1'b1;
  endtask

  // The request reaches dec_request on the clk_sys edge two cycles after
  // the sampling edge, so the offset steps through 0, 10 and 5 ns after a
  // clk_dec edge as the case moves one cycle later.
  task automatic run_case(input bit by_lock, input int delay_cycles, output longint phase);
    string source;
    bit    failed;

    source = source_names[by_lock];

    settle();
    request_edges = 0;
    request_time  = 0;
    sys_run       = 0;
    sys_longest   = 0;
    dec_run       = 0;
    dec_longest   = 0;
    rx_a_seen     = 1'b0;
    rx_b_seen     = 1'b0;
    watching      = 1'b1;

    find_aligned_edge();
    repeat (delay_cycles) @(posedge clk_sys);
    pulse(by_lock);
    repeat (40) @(posedge clk_sys);
    watching = 1'b0;

    cases++;

    if (request_edges != 1 || dec_period != DEC_PERIOD) begin
      errors++;
      $display("FAIL  %s, sampled %0d cycles after alignment: not set up, global_request %0d cycles, clk_dec period %0d ps",
               source, delay_cycles, request_edges, dec_period);
      phase = -1;
      return;
    end

    phase = (request_time - dec_rise) % DEC_PERIOD;
    if (phase < 0) phase = phase + DEC_PERIOD;

    failed = sys_longest < MIN_RESET_CYCLES || dec_longest < MIN_RESET_CYCLES ||
             !rx_a_seen || !rx_b_seen;
    if (failed) errors++;
    $display("%s  %s, dec_request from a clk_sys edge %2.0f ns after clk_dec: global_request 1 cycle, sys_reset %0d cycles, dec_reset %0d cycles, rx_a %s, rx_b %s",
             failed ? "FAIL" : "PASS", source, phase / 1000.0, sys_longest, dec_longest,
             seen_text(rx_a_seen), seen_text(rx_b_seen));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    longint phase;
    bit [2:0] phases_seen;

    #1_000_000 reset_n = 1'b1;

    for (int source = 0; source < 2; source++) begin
      phases_seen = '0;
      for (int delay_cycles = 0; delay_cycles < 3; delay_cycles++) begin
        run_case(source == 1, delay_cycles, phase);
        if (phase >= 0 && phase % 5000 == 0) phases_seen[phase / 5000] = 1'b1;
      end
      if (phases_seen != 3'b111) begin
        errors++;
        $display("FAIL  %s: phases 0, 5 and 10 ns not all set up", source_names[source]);
      end
    end

    $display("RESULT %s cases=%0d errors=%0d", errors == 0 ? "PASS" : "FAIL", cases, errors);
    if (errors != 0) $fatal(1, "tb_clock_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("RESULT FAIL timeout after %0d cases", cases);
    $fatal(1, "tb_clock_reset: timeout");
  end

endmodule
