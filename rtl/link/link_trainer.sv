// ============================================================================
// link_trainer.sv
// Eye training, lane deskew and byte alignment
// ============================================================================

module link_trainer (
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  rise_bits,
  input  logic [3:0]  fall_bits,
  output logic        delay_loadn,
  output logic [3:0]  delay_move,

  input  logic        retrain,
  output logic        aligned,
  output logic [7:0]  aligned_byte,
  output logic [31:0] status
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int LANES         = 4;
  localparam int STEPS         = 32;
  localparam int GOOD_CYCLES   = 16;
  localparam int GRACE_CYCLES  = 8;
  localparam int GUARD_CYCLES  = 4;
  localparam int STEP_TIMEOUT  = 1280;
  localparam int STEP_WINDOWS  = 3;
  localparam int SETTLE_CYCLES = 16;
  localparam int LAST_TAP      = 124;

  // A good run that ends at one end of the sweep is cut by the sweep, not by
  // the eye, so its tap is set this far from the run's other end (2.1 ns).
  localparam int EDGE_OFFSET   = 84;

  localparam logic [7:0]  IDLE_PATTERN = 8'b1011_0010;
  localparam logic [31:0] IDLE_BYTES   = 32'hF0FF_00F0;

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // --------------------------------------------------------------------------
  // Per-lane bit history and pattern match
  // --------------------------------------------------------------------------
  // history[1] is the rising-edge bit of the newest pair and history[0] its
  // falling-edge bit, so odd positions always hold rising-edge bits.
  logic [15:0] history     [LANES];
  logic        window_good [LANES];
  logic [2:0]  lane_phase  [LANES];
  logic [4:0]  good_count  [LANES];
  logic [3:0]  lane_good;
  logic        count_clear;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_match
    logic [7:0] window;
    logic       rotation_found;
    logic [2:0] rotation;

    always_ff @(posedge clk)
      history[lane] <= {history[lane][13:0], rise_bits[lane], fall_bits[lane]};

    assign window = history[lane][7:0];

    always_comb begin
      rotation_found = 1'b0;
      rotation       = '0;
      for (int amount = 0; amount < 8; amount++)
        if (window == rotate_left(IDLE_PATTERN, amount)) begin
          rotation_found = 1'b1;
          rotation       = 3'(amount);
        end
    end

    always_ff @(posedge clk) begin
      window_good[lane] <= rotation_found && (history[lane][15:8] == window);
      lane_phase[lane]  <= rotation;
    end

    // lane_good is the count's next value compared, so the sequencer takes
    // it straight from a register
    always_ff @(posedge clk) begin
      if (count_clear || !window_good[lane])
        good_count[lane] <= '0;
      else if (good_count[lane] != 5'(GOOD_CYCLES))
        good_count[lane] <= good_count[lane] + 1'b1;
      lane_good[lane] <= !count_clear && window_good[lane] &&
                         (good_count[lane] == 5'(GOOD_CYCLES - 1) || good_count[lane] == 5'(GOOD_CYCLES));
    end
  end

  // --------------------------------------------------------------------------
  // Deskew and byte assembly
  // --------------------------------------------------------------------------
  logic [2:0] lane_skew [LANES];
  logic [1:0] lane_pair [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_deskew
    assign lane_pair[lane] = history[lane][{1'b0, lane_skew[lane]} +: 2];
  end

  // lanes 0 to 3 carry bits 7 to 4 on the rising edge, 3 to 0 on the falling
  always_ff @(posedge clk)
    aligned_byte <= {lane_pair[0][1], lane_pair[1][1], lane_pair[2][1], lane_pair[3][1],
                     lane_pair[0][0], lane_pair[1][0], lane_pair[2][0], lane_pair[3][0]};

  logic [31:0] recent_bytes;
  logic        idle_cycle_seen;

  // idle_cycle_seen compares the next value of recent_bytes, so it is true
  // exactly when recent_bytes holds the idle cycle
  always_ff @(posedge clk) begin
    recent_bytes    <= {recent_bytes[23:0], aligned_byte};
    idle_cycle_seen <= {recent_bytes[23:0], aligned_byte} == IDLE_BYTES;
  end

  // --------------------------------------------------------------------------
  // Training sequence
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    TRAIN_LOAD,
    TRAIN_SETTLE,
    TRAIN_MEASURE,
    TRAIN_STEP,
    TRAIN_SCAN,
    CENTRE_LOAD,
    CENTRE_MOVE,
    LOCK_SETTLE,
    LOCK_WAIT,
    DESKEW_APPLY,
    VERIFY,
    ALIGNED
  } train_state_t;

  train_state_t state;

  logic [10:0] timer;
  logic [1:0]  windows;
  logic        after_bad;
  logic        timeout_armed;
  logic        step_timed_out;
  logic [3:0]  grace;
  logic [2:0]  guard;
  logic        judging;
  logic [3:0]  judged;
  logic [4:0]  step;
  logic [3:0]  passes;
  logic [STEPS-1:0] good_map [LANES];

  // run search
  logic [5:0] run_start  [LANES];
  logic [5:0] run_length [LANES];
  logic [5:0] best_start [LANES];
  logic [5:0] best_end   [LANES];
  logic [5:0] best_length[LANES];

  // tap tracking
  logic [6:0] tap    [LANES];
  logic [6:0] target [LANES];
  logic [6:0] target_next [LANES];
  logic [4:0] margin;

  // deskew arithmetic, offsets relative to lane 0 as signed 3-bit values
  logic signed [2:0] relative     [LANES];
  logic signed [2:0] phase_offset [LANES];
  logic              phase_odd;
  logic signed [2:0] earliest_now;
  logic signed [2:0] earliest_offset;
  logic signed [2:0] earliest;
  logic              base_odd;
  logic        [3:0] skew_next    [LANES];
  logic              skew_range_ok;

  // The offsets and the earliest of them are registered in two steps from
  // the phases, so LOCK_WAIT takes them one and two cycles old. While every
  // lane matches, each phase advances by two bits per cycle, so the offsets
  // and the parity of lane 0 stay the same for the 16 cycles behind a match,
  // and the current cycle, whose window may already have ended, is not used.
  always_comb begin
    earliest_now = 3'sd3;
    for (int lane = 0; lane < LANES; lane++)
      if (phase_offset[lane] < earliest_now)
        earliest_now = phase_offset[lane];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      phase_offset[lane] <= signed'(lane_phase[lane] - lane_phase[0]);
    phase_odd       <= lane_phase[0][0];
    earliest_offset <= earliest_now;
  end

  // The common phase is the earliest lane's, moved back one bit when odd so
  // that the pattern's first bit lands on a rising edge.
  always_comb begin
    skew_range_ok = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      skew_next[lane] = 4'(unsigned'(3'(relative[lane] - earliest))) + {3'b000, base_odd};
      if (skew_next[lane] > 4'd7)
        skew_range_ok = 1'b0;
    end
  end

  // Taps move at the end of odd CENTRE_MOVE cycles only, so the comparison
  // registered in an even cycle still holds in the odd cycle that reads it.
  logic taps_match;
  logic all_taps_set;
  always_comb begin
    taps_match = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (tap[lane] != target[lane])
        taps_match = 1'b0;
  end

  always_ff @(posedge clk)
    all_taps_set <= taps_match;

  logic any_lane_blind;
  always_comb begin
    any_lane_blind = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (best_length[lane] == 0)
        any_lane_blind = 1'b1;
  end

  // Sampling tap of each lane from its longest good run. A run that reaches
  // one end of the sweep alone is placed EDGE_OFFSET from its other end,
  // because the centre of such a run lies closer to the transition that
  // bounds it than the eye requires.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] from_start;
      logic [6:0] from_end;
      from_start = {best_start[lane], 2'b00} + 8'(EDGE_OFFSET);
      from_end   = 7'({best_end[lane], 2'b00}) - 7'(EDGE_OFFSET);
      if (best_start[lane] != 0 && best_end[lane] == 6'(STEPS - 1))
        target_next[lane] = from_start > 8'(LAST_TAP) ? 7'(LAST_TAP) : 7'(from_start);
      else if (best_start[lane] == 0 && best_end[lane] != 6'(STEPS - 1))
        target_next[lane] = {best_end[lane], 2'b00} < 8'(EDGE_OFFSET) ? 7'd0 : from_end;
      else
        target_next[lane] = 7'({best_start[lane] + best_end[lane], 1'b0});
    end
  end

  // Distance from each chosen tap to the nearest bad step of its sweep, in
  // taps, 127 when there is none. In CENTRE_LOAD the distances on either
  // side are registered, then each lane's smaller one, then the smaller of
  // each pair and of the two pairs, to keep the comparisons off one path.
  logic [7:0] margin_below [LANES];
  logic [7:0] margin_above [LANES];
  logic [6:0] lane_margin  [LANES];
  logic [6:0] pair_margin  [2];

  assign count_clear = state == TRAIN_SETTLE || state == LOCK_SETTLE;

  // --------------------------------------------------------------------------
  // Gaps too short to match
  // --------------------------------------------------------------------------
  // A gap of 16 to about 24 idle bytes, which a far-end timing step can
  // leave, shows the pattern on the lanes for a few windows but too few to
  // match. When such a gap ends, TRAIN_MEASURE and LOCK_WAIT start their
  // timer again, once per step, so that their timeout still spans a whole
  // gap. Only a gap that begins after the step counts, so that the tail of
  // a normal gap in which a step starts is not taken for a short gap.
  //
  // The gap must show four good windows in a row on two lanes at once.
  // Random payload gives that on one lane about once in 150 frames, which
  // would use up the step's restart, and on two lanes practically never.
  localparam int GLIMPSE_WINDOWS = 4;
  localparam int GLIMPSE_LANES   = 2;

  logic pattern_glimpse;
  logic any_window;
  logic gap_clear;
  logic glimpsed;
  logic retimed;
  logic short_gap_over;

  always_comb begin
    int glimpse_count;
    glimpse_count = 0;
    any_window    = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (good_count[lane] >= 5'(GLIMPSE_WINDOWS))
        glimpse_count++;
      if (window_good[lane])
        any_window = 1'b1;
    end
    pattern_glimpse = glimpse_count >= GLIMPSE_LANES;
  end

  assign short_gap_over = glimpsed && !retimed && !any_window && !(|lane_good);

  // The domain reset is registered here, because its flip-flop is placed away
  // from the lanes' I/O. The reset state is the one reached a cycle after
  // release (TRAIN_LOAD with the timer at one), so training keeps its cycles.
  logic local_reset;
  initial local_reset = 1'b1;
  // keep: Yosys would otherwise merge this copy with the other registers of
  // the same reset.
  (* keep *) always_ff @(posedge clk)
    local_reset <= reset;

  // STEP_TIMEOUT - 1 is reached only by counting up from STEP_TIMEOUT - 2,
  // and bit 0 then tells the count from a clear or a hold, so the wide
  // comparison moves a cycle ahead into timeout_armed. The timeout must be
  // even for bit 0 to tell them apart.
  if (STEP_TIMEOUT % 2 != 0) begin : timeout_parity
    $error("link_trainer: STEP_TIMEOUT must be even");
  end

  always_ff @(posedge clk)
    timeout_armed <= !local_reset && timer == 11'(STEP_TIMEOUT - 2);

  assign step_timed_out = timeout_armed && timer[0];

  always_ff @(posedge clk) begin
    if (local_reset || count_clear)
      gap_clear <= 1'b0;
    else if (!any_window)
      gap_clear <= 1'b1;

    if (local_reset || count_clear || |lane_good || state == TRAIN_MEASURE && (grace != 0 || judging))
      glimpsed <= 1'b0;
    else if (pattern_glimpse && gap_clear)
      glimpsed <= 1'b1;
  end

  // Each state starts its timer at zero and counts to a few cycles at most,
  // except the three that wait for STEP_TIMEOUT, so the short waits compare
  // only the bits they reach.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      state       <= TRAIN_LOAD;
      timer       <= 11'd1;
      grace       <= '0;
      judging     <= 1'b0;
      step        <= '0;
      passes      <= 4'd1;
      margin      <= '0;
      retimed     <= 1'b0;
      windows     <= '0;
      after_bad   <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move  <= '0;
      aligned     <= 1'b0;
      earliest    <= '0;
      base_odd    <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_skew[lane] <= '0;
        tap[lane]       <= '0;
        relative[lane]  <= '0;
      end
    end else begin
      case (state)

        // all taps to zero
        TRAIN_LOAD: begin
          aligned     <= 1'b0;
          delay_loadn <= 1'b0;
          delay_move  <= '0;
          step        <= '0;
          after_bad   <= 1'b0;
          timer       <= timer + 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            tap[lane]       <= '0;
            lane_skew[lane] <= '0;
          end
          if (timer[1:0] == 2'd3) begin
            delay_loadn <= 1'b1;
            timer       <= '0;
            state       <= TRAIN_SETTLE;
          end
        end

        TRAIN_SETTLE: begin
          timer   <= timer + 1'b1;
          grace   <= '0;
          judging <= 1'b0;
          retimed <= 1'b0;
          windows <= '0;
          if (timer[3:0] == 4'(SETTLE_CYCLES - 1)) begin
            timer <= '0;
            state <= TRAIN_MEASURE;
          end
        end

        // One tap setting. Lanes that match while another lane also matches
        // are good and the rest bad, which needs an idle gap. Once a lane
        // matches, the others get GRACE_CYCLES to follow, and the lanes then
        // matching are kept if they do not all lose the pattern within
        // GUARD_CYCLES, because lanes see the end of a gap a cycle or two
        // apart. A gap that ends before the decision starts the
        // measurement again. Without any match the step times out, all bad.
        // Results enter the map from the top, so step 0 ends in bit 0.
        //
        // A frame of 16-QAM or QPSK outlasts one timeout, so a step that
        // times out is measured again until STEP_WINDOWS timeouts have
        // passed, which spans the longest frame and the gap after it. Only
        // the step that opens a run of bad steps pays for that: a step after
        // a bad one times out once, because the bad steps of all four lanes
        // lie together and a frame can at worst push the run's far edge out
        // by two steps.
        TRAIN_MEASURE: begin
          timer <= timer + 1'b1;
          if (|lane_good)
            after_bad <= 1'b0;
          if (|lane_good && !judging)
            grace <= grace + 1'b1;
          if (judging)
            guard <= guard + 1'b1;
          if (short_gap_over) begin
            timer   <= '0;
            retimed <= 1'b1;
          end else if (grace != 0 && !judging && !(|lane_good) ||
              judging && ((judged & ~(lane_good & judged)) == judged)) begin
            timer   <= '0;
            grace   <= '0;
            judging <= 1'b0;
            guard   <= '0;
          end else if (!judging && ((&lane_good) || grace == 4'(GRACE_CYCLES))) begin
            judged  <= lane_good;
            judging <= 1'b1;
            guard   <= '0;
          end else if (!judging && !(|lane_good) && step_timed_out && !after_bad &&
                       windows != 2'(STEP_WINDOWS - 1)) begin
            timer   <= '0;
            windows <= windows + 1'b1;
          end else if (judging && guard == 3'(GUARD_CYCLES - 1) ||
                       !judging && !(|lane_good) && step_timed_out) begin
            for (int lane = 0; lane < LANES; lane++)
              good_map[lane] <= {judging && judged[lane], good_map[lane][STEPS-1:1]};
            after_bad <= !judging;
            timer     <= '0;
            judging   <= 1'b0;
            if (step == 5'(STEPS - 1))
              state <= TRAIN_SCAN;
            else
              state <= TRAIN_STEP;
          end
        end

        // four falling edges of MOVE advance every tap by four
        TRAIN_STEP: begin
          timer      <= timer + 1'b1;
          delay_move <= {LANES{~timer[0]}};
          if (timer[2:0] == 3'd7) begin
            for (int lane = 0; lane < LANES; lane++)
              tap[lane] <= tap[lane] + 7'd4;
            step  <= step + 1'b1;
            timer <= '0;
            state <= TRAIN_SETTLE;
          end
        end

        // longest good run per lane, one step per cycle, the map shifting
        // down so that bit 0 is always the step under test
        TRAIN_SCAN: begin
          timer <= timer + 1'b1;
          if (timer[5:0] == 6'd0) begin
            step <= '0;
            for (int lane = 0; lane < LANES; lane++) begin
              run_length[lane]  <= '0;
              best_length[lane] <= '0;
              best_start[lane]  <= '0;
              best_end[lane]    <= '0;
              run_start[lane]   <= '0;
            end
          end else if (timer[5:0] <= 6'(STEPS)) begin
            step <= step + 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
              good_map[lane] <= good_map[lane] >> 1;
              if (good_map[lane][0]) begin
                if (run_length[lane] == 0)
                  run_start[lane] <= {1'b0, step};
                run_length[lane] <= run_length[lane] + 1'b1;
                if (run_length[lane] >= best_length[lane]) begin
                  best_length[lane] <= run_length[lane] + 1'b1;
                  best_start[lane]  <= (run_length[lane] == 0) ? {1'b0, step} : run_start[lane];
                  best_end[lane]    <= {1'b0, step};
                end
              end else begin
                run_length[lane] <= '0;
              end
            end
          end
          if (timer[5:0] == 6'(STEPS + 1)) begin
            timer <= '0;
            if (any_lane_blind) begin
              passes <= passes + {3'b000, passes != 4'hF};
              state  <= TRAIN_LOAD;
            end else begin
              for (int lane = 0; lane < LANES; lane++)
                target[lane] <= target_next[lane];
              state <= CENTRE_LOAD;
            end
          end
        end

        CENTRE_LOAD: begin
          delay_loadn <= 1'b0;
          timer       <= timer + 1'b1;
          for (int lane = 0; lane < LANES; lane++)
            tap[lane] <= '0;
          if (timer[1:0] == 2'd0)
            for (int lane = 0; lane < LANES; lane++) begin
              margin_below[lane] <= best_start[lane] == 0 ? 8'd127
                                  : 8'(target[lane]) + 8'd4 - {best_start[lane], 2'b00};
              margin_above[lane] <= best_end[lane] == 6'(STEPS - 1) ? 8'd127
                                  : {best_end[lane], 2'b00} + 8'd4 - 8'(target[lane]);
            end
          if (timer[1:0] == 2'd1)
            for (int lane = 0; lane < LANES; lane++)
              lane_margin[lane] <= margin_below[lane] < margin_above[lane] ? 7'(margin_below[lane])
                                                                           : 7'(margin_above[lane]);
          if (timer[1:0] == 2'd2)
            for (int pair = 0; pair < 2; pair++)
              pair_margin[pair] <= lane_margin[2*pair] < lane_margin[2*pair + 1] ? lane_margin[2*pair]
                                                                                 : lane_margin[2*pair + 1];
          if (timer[1:0] == 2'd3) begin
            margin      <= pair_margin[0] < pair_margin[1] ? pair_margin[0][6:2] : pair_margin[1][6:2];
            delay_loadn <= 1'b1;
            timer       <= '0;
            state       <= CENTRE_MOVE;
          end
        end

        // each lane pulses MOVE until its own tap is reached
        CENTRE_MOVE: begin
          timer <= timer + 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (!timer[0]) begin
              delay_move[lane] <= tap[lane] != target[lane];
            end else begin
              delay_move[lane] <= 1'b0;
              if (delay_move[lane])
                tap[lane] <= tap[lane] + 1'b1;
            end
          end
          if (timer[0] && all_taps_set) begin
            timer <= '0;
            state <= LOCK_SETTLE;
          end
        end

        LOCK_SETTLE: begin
          timer   <= timer + 1'b1;
          retimed <= 1'b0;
          windows <= '0;
          if (timer[3:0] == 4'(SETTLE_CYCLES - 1)) begin
            timer <= '0;
            state <= LOCK_WAIT;
          end
        end

        // all lanes matching at once, so their phases are comparable
        LOCK_WAIT: begin
          timer <= timer + 1'b1;
          if (&lane_good) begin
            for (int lane = 0; lane < LANES; lane++)
              relative[lane] <= phase_offset[lane];
            earliest <= earliest_offset;
            base_odd <= phase_odd ^ earliest_offset[0];
            timer    <= '0;
            state    <= DESKEW_APPLY;
          end else if (short_gap_over) begin
            timer   <= '0;
            retimed <= 1'b1;
          end else if (step_timed_out && windows != 2'(STEP_WINDOWS - 1)) begin
            timer   <= '0;
            windows <= windows + 1'b1;
          end else if (step_timed_out) begin
            timer  <= '0;
            passes <= passes + {3'b000, passes != 4'hF};
            state  <= TRAIN_LOAD;
          end
        end

        DESKEW_APPLY: begin
          windows <= '0;
          if (skew_range_ok) begin
            for (int lane = 0; lane < LANES; lane++)
              lane_skew[lane] <= skew_next[lane][2:0];
            state <= VERIFY;
          end else begin
            passes <= passes + {3'b000, passes != 4'hF};
            state  <= TRAIN_LOAD;
          end
        end

        // the idle cycle must be seen whole at the byte aligner output
        VERIFY: begin
          timer <= timer + 1'b1;
          if (timer > 11'd8 && idle_cycle_seen) begin
            timer   <= '0;
            aligned <= 1'b1;
            state   <= ALIGNED;
          end else if (step_timed_out && windows != 2'(STEP_WINDOWS - 1)) begin
            timer   <= '0;
            windows <= windows + 1'b1;
          end else if (step_timed_out) begin
            timer  <= '0;
            passes <= passes + {3'b000, passes != 4'hF};
            state  <= TRAIN_LOAD;
          end
        end

        ALIGNED: begin
          if (retrain) begin
            aligned <= 1'b0;
            timer   <= '0;
            passes  <= passes + {3'b000, passes != 4'hF};
            state   <= TRAIN_LOAD;
          end
        end

        default: state <= TRAIN_LOAD;
      endcase
    end
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Registered comparisons against their direct forms
  // --------------------------------------------------------------------------
  always @(posedge clk)
    if (!local_reset) begin
      assert (step_timed_out == (timer == 11'(STEP_TIMEOUT - 1)))
        else $error("link_trainer: timeout flag %0d at timer %0d", step_timed_out, timer);
      assert (idle_cycle_seen == (recent_bytes == IDLE_BYTES))
        else $error("link_trainer: idle flag %0d against bytes %08h", idle_cycle_seen, recent_bytes);
      assert (!(state == CENTRE_MOVE && timer[0]) || all_taps_set == taps_match)
        else $error("link_trainer: taps set flag %0d read while the taps moved", all_taps_set);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (lane_good[lane] == (good_count[lane] == 5'(GOOD_CYCLES)))
          else $error("link_trainer: lane %0d good flag %0d at count %0d", lane, lane_good[lane],
                      good_count[lane]);
      end
      if (state == LOCK_WAIT && &lane_good)
        assert (earliest_now == earliest_offset && (!window_good[0] || phase_odd == lane_phase[0][0]))
          else $error("link_trainer: lane phases moved while every lane matched (earliest %0d then %0d)",
                      earliest_offset, earliest_now);
    end
`endif

`ifdef FIGUREHEAD_SIM
  // --------------------------------------------------------------------------
  // Pass log for the testbench, with +training_log
  // --------------------------------------------------------------------------
  train_state_t state_previous;
  bit           log_enabled;

  initial log_enabled = $test$plusargs("training_log");

  always @(posedge clk) begin
    state_previous <= state;
    if (log_enabled && !local_reset && state != state_previous) begin
      if (state == ALIGNED)
        $display("%0t ps %m: pass %0d aligned, taps %0d %0d %0d %0d, bit delays %0d %0d %0d %0d", $time, passes,
                 tap[0], tap[1], tap[2], tap[3], lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
      else if (state == TRAIN_LOAD)
        $display("%0t ps %m: pass ends in %s, retraining", $time, state_previous.name());
      else if (state == TRAIN_SCAN)
        $display("%0t ps %m: pass %0d swept, maps %08h %08h %08h %08h", $time, passes, good_map[0], good_map[1],
                 good_map[2], good_map[3]);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    status <= {margin, tap[0], lane_skew[3], lane_skew[2], lane_skew[1], lane_skew[0], passes, state};

endmodule
