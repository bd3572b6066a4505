// ============================================================================
// stats_codeword.sv
// Codeword histograms and their flush queue in clk_sys
// ============================================================================

module stats_codeword
  import figurehead_pkg::*;
#(
  parameter int BIN_WIDTH   = 18,
  parameter int ENTRY_WIDTH = 9 + BIN_WIDTH
) (
  input  logic                   clk_sys,
  input  logic                   sys_reset,

  input  logic                   event_valid,
  input  stats_event_t           event_data,
  output logic                   event_pop,
  output logic                   capture_dropped_busy,

  input  logic                   enable,
  input  logic [3:0]             code_select,
  input  logic [15:0]            offset [3],
  input  logic [3:0]             shift [3],

  input  logic                   drain_start,
  output logic                   drain_sweeping,

  output logic                   queue_valid,
  output logic [ENTRY_WIDTH-1:0] queue_entry,
  input  logic                   queue_pop,

  output logic [3:0]             overflow
);

  // bins of histograms 4, 2, 3 and 5 in one RAM, at 0, 64, 80 and 96, so
  // that every address is a concatenation; 88 to 95 stay empty
  localparam int         BINS        = 128;
  localparam int         SLOTS       = 6;
  localparam int         QUEUE_LOG2  = 4;
  localparam int         TAKE_GAP    = 5;
  localparam logic [1:0] INCREMENT   = 2'd0;
  localparam logic [1:0] TAKE        = 2'd1;
  localparam logic [1:0] CLEAR       = 2'd2;

  // ===========================================================================
  // Clear after sys reset
  // ===========================================================================
  logic       clearing;
  logic [6:0] clear_index;

  always_ff @(posedge clk_sys)
    if (sys_reset) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 7'(BINS - 1))
        clearing <= 1'b0;
    end

  // ===========================================================================
  // Events to increments
  // ===========================================================================
  // One event gives up to six increments: outcome, iterations when decoded,
  // the syndrome weight of each copy present, and for a codeword with data
  // its profile's data count and outcome count. Iterations and syndrome
  // weights count only for the selected code. The FIFO's head is registered
  // before the windows, because the block RAM output is slow.
  logic         held_valid;
  stats_event_t held_event;
  logic         held_consume;
  logic [3:0] iteration_bin;
  logic [2:0] outcome_bin;
  logic [5:0] syndrome_bin_a;
  logic [5:0] syndrome_bin_b;
  logic [SLOTS-1:0] pending;
  logic [6:0]       pending_index [SLOTS];
  logic             issue_increment;
  logic [2:0]       increment_slot;
  logic             code_selected;
  logic             with_data;
  logic [2:0]       profile;
  logic [1:0]       profile_kind;

  assign code_selected = code_select == {3'b000, held_event.code};
  assign with_data     = held_event.outcome != OUTCOME_EMPTY;
  assign profile       = {held_event.modulation, held_event.code};

  always_comb
    case (held_event.outcome)
      OUTCOME_FIRST:                profile_kind = PROFILE_FIRST;
      OUTCOME_SUMMED, OUTCOME_OTHER: profile_kind = PROFILE_RETRY;
      default:                      profile_kind = PROFILE_LOSS;
    endcase

  stats_window #(.VALUE_BITS(6), .BINS(16)) iteration_window (
    .value  (held_event.iterations),
    .offset (offset[0]),
    .shift  (shift[0]),
    .bin    (iteration_bin)
  );

  stats_window #(.VALUE_BITS(3), .BINS(8)) outcome_window (
    .value  (held_event.outcome),
    .offset (offset[1]),
    .shift  (shift[1]),
    .bin    (outcome_bin)
  );

  stats_window #(.VALUE_BITS(10), .BINS(64)) syndrome_window_a (
    .value  (held_event.syndrome_a),
    .offset (offset[2]),
    .shift  (shift[2]),
    .bin    (syndrome_bin_a)
  );

  stats_window #(.VALUE_BITS(10), .BINS(64)) syndrome_window_b (
    .value  (held_event.syndrome_b),
    .offset (offset[2]),
    .shift  (shift[2]),
    .bin    (syndrome_bin_b)
  );


  assign held_consume = held_valid && pending == '0;
  assign event_pop    = event_valid && !sys_reset && !clearing && (!held_valid || held_consume);

  always_ff @(posedge clk_sys) begin
    if (sys_reset)
      held_valid <= 1'b0;
    else if (event_pop)
      held_valid <= 1'b1;
    else if (held_consume)
      held_valid <= 1'b0;
    if (event_pop)
      held_event <= event_data;
  end

  always_comb begin
    increment_slot = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (pending[slot])
        increment_slot = 3'(slot);
  end

  assign issue_increment = pending != '0 && !sys_reset && !clearing;

  always_ff @(posedge clk_sys) begin
    if (sys_reset)
      pending <= '0;
    else if (held_consume)
      pending <= enable ? {with_data, with_data,
                           held_event.syndrome_b_valid && code_selected,
                           held_event.syndrome_a_valid && code_selected,
                           held_event.decoded && code_selected, 1'b1} : '0;
    else if (issue_increment)
      pending[increment_slot] <= 1'b0;

    if (held_consume) begin
      pending_index[0] <= {4'b1010, outcome_bin};
      pending_index[1] <= {3'b100, iteration_bin};
      pending_index[2] <= {1'b0, syndrome_bin_a};
      pending_index[3] <= {1'b0, syndrome_bin_b};
      pending_index[4] <= {2'b11, profile, PROFILE_DATA};
      pending_index[5] <= {2'b11, profile, profile_kind};
    end

    capture_dropped_busy <= held_consume && held_event.capture_dropped && !sys_reset;
  end

  // ===========================================================================
  // Bin RAM
  // ===========================================================================
  logic             operation_valid;
  logic [1:0]       operation;
  logic [6:0]       operation_bin;
  logic             take_busy;
  logic [BINS-1:0]  requests;
  logic             flush_valid;
  logic [6:0]       flush_bin;
  logic [BIN_WIDTH-1:0] flush_amount;
  logic             bin_overflow;

  logic             issue_take;
  logic [6:0]       take_bin;

  always_comb begin
    operation_valid = issue_increment;
    operation       = INCREMENT;
    operation_bin   = pending_index[increment_slot];
    if (clearing) begin
      operation_valid = !sys_reset;
      operation       = CLEAR;
      operation_bin   = clear_index;
    end else if (!issue_increment) begin
      operation_valid = issue_take;
      operation       = TAKE;
      operation_bin   = take_bin;
    end
  end

  stats_bin_ram #(.BINS(BINS), .BIN_WIDTH(BIN_WIDTH), .SET_STAGE(1'b1)) bin_ram (
    .clk                 (clk_sys),
    .reset               (sys_reset),
    .operation_valid     (operation_valid && !sys_reset),
    .operation           (operation),
    .operation_bin       (operation_bin),
    .take_in_flight      (take_busy),
    .requests            (requests),
    .requests_any        (),
    .take_ready          (),
    .flush_valid         (flush_valid),
    .flush_bin           (flush_bin),
    .flush_amount        (flush_amount),
    .overflow            (bin_overflow)
  );

  // The overflowing bin is the one the U stage held, which flush_bin shows.
  always_comb begin
    overflow = 4'd0;
    if (bin_overflow) begin
      if (!flush_bin[6])
        overflow[2] = 1'b1;
      else if (flush_bin[5])
        overflow[3] = 1'b1;
      else if (!flush_bin[4])
        overflow[0] = 1'b1;
      else
        overflow[1] = 1'b1;
    end
  end

  // ===========================================================================
  // Take issue
  // ===========================================================================
  // The lowest requested bin is found in two registered steps, eight bins
  // to a group. A take clears its request in stage U, three cycles after
  // issue, and the finder shows that two cycles later again, so takes are
  // spaced TAKE_GAP + 1 cycles apart to avoid taking a bin twice.
  localparam int GROUPS = (BINS + 7) / 8;

  logic [GROUPS-1:0] group_any;
  logic [2:0]        group_lowest [GROUPS];
  logic              request_found;
  logic [6:0]        request_bin;
  logic [2:0]        take_gap;
  logic              queue_credit = 1'b0;
  logic              sweep_active;
  logic [6:0]        sweep_index;
  logic [2:0]        sweep_ending;
  logic              issue_sweep;
  logic [QUEUE_LOG2:0] queue_fill;

  always_ff @(posedge clk_sys)
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group]    <= 1'b0;
      group_lowest[group] <= 3'd0;
      for (int member = 7; member >= 0; member--)
        if (group * 8 + member < BINS && requests[group * 8 + member]) begin
          group_any[group]    <= 1'b1;
          group_lowest[group] <= 3'(member);
        end
    end

  always_ff @(posedge clk_sys) begin
    request_found <= 1'b0;
    request_bin   <= '0;
    for (int group = GROUPS - 1; group >= 0; group--)
      if (group_any[group]) begin
        request_found <= 1'b1;
        request_bin   <= {4'(group), group_lowest[group]};
      end
  end

  // The credit is registered. A take can issue only when none issued in the
  // cycle before, and then the sum below cannot have grown since.
  always_ff @(posedge clk_sys)
    queue_credit <= queue_fill + {{QUEUE_LOG2{1'b0}}, take_busy} + {{QUEUE_LOG2{1'b0}}, flush_valid}
                    < (QUEUE_LOG2 + 1)'(1 << QUEUE_LOG2);
  assign issue_take   = !sys_reset && !clearing && pending == '0 && take_gap == 3'd0
                     && queue_credit && (request_found || sweep_active);
  assign issue_sweep  = issue_take && !request_found;
  assign take_bin     = request_found ? request_bin : sweep_index;

  always_ff @(posedge clk_sys) begin
    if (sys_reset)
      take_gap <= 3'd0;
    else if (issue_take)
      take_gap <= 3'(TAKE_GAP);
    else if (take_gap != 3'd0)
      take_gap <= take_gap - 1'b1;
  end

  // ===========================================================================
  // Drain sweep
  // ===========================================================================
  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      sweep_active <= 1'b0;
      sweep_ending <= 3'd0;
    end else if (drain_start) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else begin
      if (issue_sweep) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == 7'(BINS - 1)) begin
          sweep_active <= 1'b0;
          sweep_ending <= 3'd5;
        end
      end
      if (sweep_ending != 3'd0)
        sweep_ending <= sweep_ending - 1'b1;
    end
  end

  assign drain_sweeping = sweep_active || sweep_ending != 3'd0;

  // ===========================================================================
  // Flush queue
  // ===========================================================================
  logic [ENTRY_WIDTH-1:0] queue_storage [1 << QUEUE_LOG2];
  logic [QUEUE_LOG2:0]    queue_write;
  logic [QUEUE_LOG2:0]    queue_read;
  logic [2:0]             flush_histogram;
  logic [5:0]             flush_histogram_bin;

  always_comb begin
    if (!flush_bin[6]) begin
      flush_histogram     = 3'd4;
      flush_histogram_bin = flush_bin[5:0];
    end else if (flush_bin[5]) begin
      flush_histogram     = 3'(PROFILE_TOTALS);
      flush_histogram_bin = {1'b0, flush_bin[4:0]};
    end else if (!flush_bin[4]) begin
      flush_histogram     = 3'd2;
      flush_histogram_bin = {2'd0, flush_bin[3:0]};
    end else begin
      flush_histogram     = 3'd3;
      flush_histogram_bin = {3'd0, flush_bin[2:0]};
    end
  end

  // The fill and its not-empty flag are registered from their next values.
  logic                queue_not_empty;
  logic [QUEUE_LOG2:0] queue_fill_next;

  assign queue_valid     = queue_not_empty && !sys_reset;
  assign queue_entry     = queue_storage[queue_read[QUEUE_LOG2-1:0]];
  assign queue_fill_next = queue_fill + {{QUEUE_LOG2{1'b0}}, flush_valid}
                         - {{QUEUE_LOG2{1'b0}}, queue_pop && queue_valid};

  always_ff @(posedge clk_sys)
    if (flush_valid)
      queue_storage[queue_write[QUEUE_LOG2-1:0]] <= {flush_histogram, flush_histogram_bin,
                                                     flush_amount};

  always_ff @(posedge clk_sys)
    if (sys_reset) begin
      queue_write     <= '0;
      queue_read      <= '0;
      queue_fill      <= '0;
      queue_not_empty <= 1'b0;
    end else begin
      if (flush_valid)
        queue_write <= queue_write + 1'b1;
      if (queue_pop && queue_valid)
        queue_read <= queue_read + 1'b1;
      queue_fill      <= queue_fill_next;
      queue_not_empty <= queue_fill_next != '0;
    end

`ifndef SYNTHESIS
  always @(posedge clk_sys)
    assert (sys_reset || !flush_valid || queue_fill < (QUEUE_LOG2 + 1)'(1 << QUEUE_LOG2))
      else $error("stats_codeword: push into a full flush queue");
`endif

endmodule
