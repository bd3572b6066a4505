// ============================================================================
// scheduler.sv
// Codeword readiness, cycle ledger and decoder job dispatch
// ============================================================================

module scheduler
  import figurehead_pkg::*;
  import capture_pkg::*;
#(
  parameter int CYCLES_PER_PERIOD = 767,
  parameter int CYCLES_PER_PERIOD_QAM64 = 1023,
  parameter int CYCLES_PER_PERIOD_QAM16 = 1535,
  parameter int CYCLES_PER_PERIOD_QPSK  = 3071,
  parameter int JOB_SWITCH_CYCLES = 18,
  parameter int READY_QUEUE_BOUND = 6,
  parameter int JOB_QUEUE_LOG2    = 3,
  parameter int RUNNING_SLOTS     = 4
) (
  input  logic          clk_dec,
  input  logic          reset,

  input  logic          desc_valid_a,
  output logic          desc_pop_a,
  input  descriptor_t   desc_data_a,
  input  logic          desc_valid_b,
  output logic          desc_pop_b,
  input  descriptor_t   desc_data_b,

  input  logic [23:0]   time_now,
  input  logic          branch_alive_a,
  input  logic          branch_alive_b,

  output logic          job_valid,
  input  logic          job_ready,
  output logic [7:0]    job_tag,
  output logic [1:0]    job_source,
  output logic [4:0]    job_slot_a,
  output logic [4:0]    job_slot_b,
  output logic [3:0]    job_iter_limit,
  output logic [3:0]    job_code,
  output logic          abort_valid,
  output logic [7:0]    abort_tag,
  input  logic          done_valid,
  input  logic [7:0]    done_tag,
  input  logic          done_success,
  input  logic          done_aborted,
  input  logic [3:0]    done_iterations,
  input  logic          hd_valid,
  input  logic [7:0]    hd_tag,
  input  logic [4:0]    hd_column,
  input  logic [95:0]   hd_bits,

  output logic          payload_write_valid,
  output logic [3:0]    payload_write_index,
  output logic [4:0]    payload_write_column,
  output logic [95:0]   payload_write_bits,
  output logic          status_write_enable,
  output logic [3:0]    status_write_index,
  output frame_status_t status_write_data,

  output logic          announce_push,
  output announce_t     announce_data,
  input  logic          announce_full,

  output logic [15:0]   cutoff_miss_count,
  input  logic          overruled_clear,
  output logic [15:0]   overruled_count_a,
  output logic [15:0]   overruled_count_b,
  input  logic          mod_overruled_clear,
  output logic [15:0]   mod_overruled_count_a,
  output logic [15:0]   mod_overruled_count_b,
  output logic [7:0]    error_flags,
  output logic [3:0]    ready_queue_fill,

  output logic          stats_event_valid,
  output stats_event_t  stats_event,
  input  logic          capture_enable,
  input  logic          stage_busy,
  output logic          capture_offer_valid,
  output capture_offer_t capture_offer,

  output logic [23:0]   timeline_offset_a,
  output logic [23:0]   timeline_offset_b,
  output logic [1:0]    timeline_valid,
  output logic          timeline_reference,
  output logic          timeline_outage
);

  // ===========================================================================
  // Constants and types
  // ===========================================================================
  localparam int          ENTRIES     = 16;
  localparam int          FRAME_TICKS = 496;
  localparam int          GAP_TICKS   = 16;
  localparam logic [23:0] SKEW_LIMIT  = 24'(SKEW_WINDOW_TICKS);
  localparam logic [3:0]  FIRST_LIMIT = 4'd8;
  localparam logic [23:0] READY_WAIT  = 24'(SKEW_WINDOW_TICKS + DESC_PATH_TICKS);

  // ages of a retry target at its event and at the next event
  localparam int TARGET_AGE_TICKS = 4032;
  localparam int NEXT_AGE_TICKS   = 3264;

  localparam int ERROR_CUTOFF      = 0;
  localparam int ERROR_READY_BOUND = 1;
  localparam int ERROR_JOB_QUEUE   = 2;
  localparam int ERROR_LEDGER      = 3;
  localparam int ERROR_UNKNOWN_TAG = 4;
  localparam int ERROR_ANNOUNCE    = 5;
  localparam int ERROR_RUNNING     = 6;
  localparam int ERROR_HD_ORDER    = 7;

  // engine cycles per iteration, one byte per code (Icarus takes no packed
  // array parameter)
  localparam logic [15:0] ITERATION_CYCLES = {8'd88, 8'd80};

  // Every codeword must get its eight-iteration first decode with two job
  // switches per period, whatever its code.
  if (CYCLES_PER_PERIOD - 2 * JOB_SWITCH_CYCLES < 8 * int'(ITERATION_CYCLES[15:8])) begin : capacity_check
    $error("scheduler: CYCLES_PER_PERIOD leaves no eight-iteration first decode of rate 3/4");
  end

  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  source;
    logic [4:0]  slot_a;
    logic [4:0]  slot_b;
    logic [3:0]  limit;
    logic [3:0]  code;
    logic [23:0] reference_time;
  } job_t;

  // written once per codeword; every attempt decodes with its code
  typedef struct packed {
    logic [15:0] seq;
    logic [15:0] local_seq;
    logic [1:0] first_source;
    logic [3:0] code;
    logic [1:0] modulation;
    logic [1:0] credit_modulation;
    logic [1:0] retries;
    logic       reference_b;
    logic       code_mismatch;
    logic       no_evidence;
    logic       consistent_a;
    logic       consistent_b;
    logic       cleaner_b;
    logic       follows_data;
    logic       after_jump;
  } static_t;

  typedef struct packed {
    logic [23:0] reference_time;
    logic [4:0]  slot_a;
    logic [4:0]  slot_b;
  } placement_t;

  // first decode, read by the ledger
  typedef struct packed {
    logic       done;
    logic       success;
    logic [3:0] iterations;
  } first_t;

  // result to be sent, read and written by the completion path
  typedef struct packed {
    logic [2:0] success_mask;
    logic [2:0] finished_mask;
    logic [3:0] first_iterations;
    logic [3:0] summed_iterations;
    logic [3:0] other_iterations;
    logic [1:0] attempts;
    logic [1:0] source;
    logic       success;
    logic [3:0] iterations;
    logic [3:0] code;
  } result_t;

  // one branch's copy, kept for the statistics event and the capture offer
  typedef struct packed {
    logic        present;
    logic [3:0]  code;
    logic [1:0]  modulation;
    logic [1:0]  next_modulation;
    logic [4:0]  slot;
    logic [9:0]  syndrome_weight;
    logic [15:0] magnitude_sum;
    logic [15:0] noise_weight;
    logic [23:0] stamp;
  } copy_t;

  function automatic logic [1:0] other_branch(input logic [1:0] source);
    return (source == SOURCE_A) ? SOURCE_B : SOURCE_A;
  endfunction

  function automatic int iteration_cycles(input bit rate_34);
    return int'(ITERATION_CYCLES[8 * rate_34 +: 8]);
  endfunction

  // N(M) - 2J, the credit of an event less the job switch of its grant
  function automatic logic signed [12:0] period_credit(input logic [1:0] modulation);
    case (modulation)
      MOD_QAM256: return 13'(CYCLES_PER_PERIOD - 2 * JOB_SWITCH_CYCLES);
      MOD_QAM64:  return 13'(CYCLES_PER_PERIOD_QAM64 - 2 * JOB_SWITCH_CYCLES);
      MOD_QAM16:  return 13'(CYCLES_PER_PERIOD_QAM16 - 2 * JOB_SWITCH_CYCLES);
      default:    return 13'(CYCLES_PER_PERIOD_QPSK - 2 * JOB_SWITCH_CYCLES);
    endcase
  endfunction

  // value < limit for a constant limit, built from gates rather than a carry
  // chain because the limit folds into the logic
  function automatic logic below(input logic [23:0] value, input logic [23:0] limit);
    logic less;
    logic equal;
    less  = 1'b0;
    equal = 1'b1;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      less  = less || (equal && limit[bit_index] && !value[bit_index]);
      equal = equal && (limit[bit_index] == value[bit_index]);
    end
    return less;
  endfunction

  // now - since >= ticks, on the wrapping time base
  function automatic logic waited(input logic [23:0] now, input logic [23:0] since,
                                  input logic [23:0] ticks);
    logic [23:0] elapsed;
    elapsed = now - since;
    return !elapsed[23] && !below(elapsed, ticks);
  endfunction

  // N(A) - N(M) of an announcement A that proved too long for the decided
  // modulation M, as a table of the 16 pairs with no subtractor
  function automatic logic [11:0] overstated(input logic [1:0] announced, input logic [1:0] modulation);
    case ({announced, modulation})
      {MOD_QAM64, MOD_QAM256}: return 12'(CYCLES_PER_PERIOD_QAM64 - CYCLES_PER_PERIOD);
      {MOD_QAM16, MOD_QAM256}: return 12'(CYCLES_PER_PERIOD_QAM16 - CYCLES_PER_PERIOD);
      {MOD_QPSK,  MOD_QAM256}: return 12'(CYCLES_PER_PERIOD_QPSK - CYCLES_PER_PERIOD);
      {MOD_QAM16, MOD_QAM64}:  return 12'(CYCLES_PER_PERIOD_QAM16 - CYCLES_PER_PERIOD_QAM64);
      {MOD_QPSK,  MOD_QAM64}:  return 12'(CYCLES_PER_PERIOD_QPSK - CYCLES_PER_PERIOD_QAM64);
      {MOD_QPSK,  MOD_QAM16}:  return 12'(CYCLES_PER_PERIOD_QPSK - CYCLES_PER_PERIOD_QAM16);
      default:                 return 12'd0;
    endcase
  endfunction

  // at most 16 sequence numbers one period of a modulation apart, for
  // predicted times
  function automatic logic [23:0] periods(input logic [15:0] count, input logic [1:0] modulation);
    case (modulation)
      MOD_QAM256: return 24'({count, 10'd0}) + 24'({count, 7'd0});
      MOD_QAM64:  return 24'({count, 10'd0}) + 24'({count, 9'd0});
      MOD_QAM16:  return 24'({count, 11'd0}) + 24'({count, 8'd0});
      default:    return 24'({count, 12'd0}) + 24'({count, 9'd0});
    endcase
  endfunction

  logic [7:0] errors;
  assign error_flags = errors;

  // ===========================================================================
  // Descriptor heads
  // ===========================================================================
  descriptor_t head_a;
  descriptor_t head_b;
  logic        held_a;
  logic        held_b;
  logic        consume_a;
  logic        consume_b;

  assign desc_pop_a = desc_valid_a && !held_a && !reset;
  assign desc_pop_b = desc_valid_b && !held_b && !reset;

  always_ff @(posedge clk_dec) begin
    if (desc_pop_a)
      head_a <= desc_data_a;
    if (desc_pop_b)
      head_b <= desc_data_b;
    if (reset) begin
      held_a <= 1'b0;
      held_b <= 1'b0;
    end else begin
      if (desc_pop_a)
        held_a <= 1'b1;
      else if (consume_a)
        held_a <= 1'b0;
      if (desc_pop_b)
        held_b <= 1'b1;
      else if (consume_b)
        held_b <= 1'b0;
    end
  end

  // ===========================================================================
  // Resolution state
  // ===========================================================================
  typedef enum logic [2:0] {
    S_SCAN, S_TIMELINE, S_RESOLVE, S_FLUSH, S_LOCAL, S_ANNOUNCE, S_CREATE, S_DISPATCH
  } state_t;
  state_t state;

  logic        head_set;
  logic [15:0] head_seq;
  logic        outage;
  logic [23:0] predicted_time;
  logic        last_data_set;
  logic [15:0] last_data_seq;
  logic [15:0] next_data_seq;

  // The announcement E(n): the decided copy's next_modulation, for the
  // codeword after the last one with data and for every later one until
  // the next codeword with data.
  logic [1:0]  announced_modulation;
  logic [1:0]  unannounced_modulation;
  logic        seen_a;
  logic        seen_b;
  logic [15:0] last_seen_a;
  logic [15:0] last_seen_b;

  logic [15:0] pending_count;
  logic [15:0] pending_seq;
  logic [23:0] pending_time;

  // Last announcement, kept through a reset of clk_dec so that a late copy of
  // a codeword already sent cannot restart the scheduler on its sequence
  // number. It lapses after 15 steps of time base bit 19 (73.4 to 78.6 ms),
  // because a far end that returns after that has moved on.
  logic        announced_live = 1'b0;
  logic [15:0] announced_seq;
  logic [3:0]  announced_age;
  logic        announced_phase;

  // codeword being processed
  logic [15:0] word_seq;
  logic [15:0] word_local_seq;

  // Table entries, job tags and output buffer slots follow a local sequence
  // number, the sequence number less local_offset. Every held empty frame that
  // a codeword with data discards ahead of it raises the offset by one, so the
  // local number counts frames sent. A jump of the far end's numbering would
  // otherwise put the codeword after it on the entry and buffer slot of one
  // still in flight.
  logic [15:0] local_offset;
  logic [4:0]  word_slot_a;
  logic [4:0]  word_slot_b;
  logic [3:0]  word_code;
  logic [1:0]  word_modulation;
  logic [1:0]  word_next_modulation;
  logic [1:0]  word_credit_modulation;
  logic [1:0]  word_applied_modulation;
  logic [11:0] word_defer_ticks;
  logic        word_long_announced;
  logic [23:0] word_start;
  logic [1:0]  word_retries;
  logic        word_reference_b;
  logic        word_mismatch;
  logic        word_no_evidence;
  logic        word_consistent_a;
  logic        word_consistent_b;
  logic        word_cleaner_b;
  logic [1:0]  word_source;
  logic [23:0] word_time;
  logic        word_job_pushed;

  // ---------------------------------------------------------------------------
  // classification of each head against the head sequence number
  // ---------------------------------------------------------------------------
  logic [23:0] stamp_difference;
  logic [15:0] offset_seq_a;
  logic [15:0] offset_seq_b;
  logic [15:0] seen_ahead_a;
  logic [15:0] seen_ahead_b;
  logic        anchor_a;
  logic        anchor_b;
  logic        drop_a;
  logic        drop_b;
  logic        now_a;
  logic        now_b;
  logic        later_a;
  logic        later_b;
  logic        known_a;
  logic        known_b;

  // Differences are registered in two stages. A decision needs three quiet
  // cycles, so both stages are current when it is taken.
  logic        newer_a;
  logic        newer_b;
  logic        after_data_a;
  logic        after_data_b;
  logic        consistent_a;
  logic        consistent_b;
  logic        cleaner_a;
  logic        ranked_a;
  logic        last_profile_a;
  logic        last_profile_b;
  logic [23:0] start_a;
  logic [23:0] start_b;
  logic [12:0] late_limit_a;
  logic [12:0] late_limit_b;
  logic [12:0] extra_a;
  logic [12:0] extra_b;
  logic [23:0] wait_from_a;
  logic [23:0] wait_from_b;
  logic [23:0] start_difference;
  logic        a_within;
  logic        b_within;

  // last decided profile
  logic        decided_set;
  logic [1:0]  decided_modulation;
  logic [3:0]  decided_code;

  // A copy is consistent with its own profile when its syndrome weight is
  // below the threshold of that profile at the copy's quality bin.
  function automatic logic consistent(input logic code, input logic [1:0] modulation,
                                      input logic [9:0] syndrome_weight, input logic [15:0] magnitude_sum);
    logic [15:0] scaled;
    logic [3:0]  quality_bin;
    scaled      = magnitude_sum >> evidence_pkg::QUALITY_SHIFT;
    quality_bin = (scaled > 16'(evidence_pkg::QUALITY_BINS - 1)) ? 4'(evidence_pkg::QUALITY_BINS - 1)
                                                                 : scaled[3:0];
    return syndrome_weight < evidence_pkg::threshold(code, modulation, quality_bin);
  endfunction

  // Ticks by which a first copy of this modulation waits beyond the skew
  // window for a copy of the announced modulation, P(E) - P(M) when positive.
  // The table of the 16 pairs is written out so that no subtractor is built.
  function automatic logic [12:0] extra_wait(input logic [1:0] modulation, input logic [1:0] announced);
    case ({announced, modulation})
      {MOD_QAM64, MOD_QAM256}: return 13'd384;
      {MOD_QAM16, MOD_QAM256}: return 13'd1152;
      {MOD_QPSK,  MOD_QAM256}: return 13'd3456;
      {MOD_QAM16, MOD_QAM64}:  return 13'd768;
      {MOD_QPSK,  MOD_QAM64}:  return 13'd3072;
      {MOD_QPSK,  MOD_QAM16}:  return 13'd2304;
      default:                 return 13'd0;
    endcase
  endfunction

  // the announcement of a head's codeword, or its own modulation before
  // the first codeword with data
  function automatic logic [1:0] announcement(input logic [15:0] seq, input logic [1:0] modulation);
    if (!last_data_set)
      return modulation;
    return (seq == next_data_seq) ? announced_modulation : unannounced_modulation;
  endfunction

  always_ff @(posedge clk_dec) begin
    logic [15:0] since_announced_a;
    logic [15:0] since_announced_b;
    logic [15:0] since_data_a;
    logic [15:0] since_data_b;
    logic [12:0] extra_next_a;
    logic [12:0] extra_next_b;
    consistent_a      <= consistent(head_a.code[0], head_a.modulation, head_a.syndrome_weight,
                                    head_a.magnitude_sum);
    consistent_b      <= consistent(head_b.code[0], head_b.modulation, head_b.syndrome_weight,
                                    head_b.magnitude_sum);
    cleaner_a         <= head_a.magnitude_sum >= head_b.magnitude_sum;
    ranked_a          <= head_a.syndrome_weight < head_b.syndrome_weight
                         || (head_a.syndrome_weight == head_b.syndrome_weight
                             && head_a.magnitude_sum >= head_b.magnitude_sum);
    last_profile_a    <= decided_set && head_a.modulation == decided_modulation
                         && head_a.code == decided_code;
    last_profile_b    <= decided_set && head_b.modulation == decided_modulation
                         && head_b.code == decided_code;
    offset_seq_a      <= head_a.seq - head_seq;
    offset_seq_b      <= head_b.seq - head_seq;
    seen_ahead_a      <= last_seen_a - head_seq;
    seen_ahead_b      <= last_seen_b - head_seq;
    stamp_difference  <= head_b.stamp - head_a.stamp;
    start_a           <= head_a.stamp - 24'(mod_period_ticks(head_a.modulation));
    start_b           <= head_b.stamp - 24'(mod_period_ticks(head_b.modulation));
    extra_next_a       = extra_wait(head_a.modulation, announcement(head_a.seq, head_a.modulation));
    extra_next_b       = extra_wait(head_b.modulation, announcement(head_b.seq, head_b.modulation));
    extra_a           <= extra_next_a;
    extra_b           <= extra_next_b;
    late_limit_a      <= 13'(SKEW_WINDOW_TICKS) + extra_next_a;
    late_limit_b      <= 13'(SKEW_WINDOW_TICKS) + extra_next_b;
    since_announced_a  = head_a.seq - announced_seq;
    since_announced_b  = head_b.seq - announced_seq;
    newer_a           <= !announced_live || (!since_announced_a[15] && since_announced_a != '0);
    newer_b           <= !announced_live || (!since_announced_b[15] && since_announced_b != '0);
    since_data_a       = head_a.seq - last_data_seq;
    since_data_b       = head_b.seq - last_data_seq;
    after_data_a      <= !last_data_set || (!since_data_a[15] && since_data_a != '0);
    after_data_b      <= !last_data_set || (!since_data_b[15] && since_data_b != '0);

    // second stage
    start_difference  <= start_b - start_a;
    wait_from_a       <= head_a.stamp + 24'(extra_a);
    wait_from_b       <= head_b.stamp + 24'(extra_b);
    b_within          <= $signed(stamp_difference) <= $signed({11'd0, late_limit_a});
    a_within          <= $signed(stamp_difference) >= -$signed({11'd0, late_limit_b});
  end

  // A present copy dropped in the outage state is behind the head and not
  // newer than the last announcement, so its empty frame has been sent. A
  // copy of the last codeword with data or an earlier one is only a late
  // copy of a codeword already decided, not a far end that returns behind.
  logic stale_a;
  logic stale_b;

  always_comb begin
    // After a timeout a present copy may re-anchor the head behind it.
    anchor_a = held_a && head_a.payload_ok && newer_a
               && (!head_set || (outage && offset_seq_a[15]));
    anchor_b = held_b && head_b.payload_ok && newer_b
               && (!head_set || (outage && offset_seq_b[15]));
    drop_a   = held_a && !anchor_a && (!head_set || offset_seq_a[15] || !head_a.payload_ok);
    drop_b   = held_b && !anchor_b && (!head_set || offset_seq_b[15] || !head_b.payload_ok);
    stale_a  = drop_a && head_set && outage && head_a.payload_ok && after_data_a;
    stale_b  = drop_b && head_set && outage && head_b.payload_ok && after_data_b;

    now_a    = held_a && head_set && head_a.payload_ok && offset_seq_a == '0;
    now_b    = held_b && head_set && head_b.payload_ok && offset_seq_b == '0;
    later_a  = held_a && head_set && head_a.payload_ok && !offset_seq_a[15] && offset_seq_a != '0;
    later_b  = held_b && head_set && head_b.payload_ok && !offset_seq_b[15] && offset_seq_b != '0;
    known_a  = now_a || later_a || (seen_a && !seen_ahead_a[15]);
    known_b  = now_b || later_b || (seen_b && !seen_ahead_b[15]);
  end

  // ---------------------------------------------------------------------------
  // readiness of the head codeword
  // ---------------------------------------------------------------------------
  logic        use_a;
  logic        use_b;
  logic        a_first;
  logic        waited_a;
  logic [1:0]  moved_a;
  logic [1:0]  moved_b;
  logic        waited_b;
  logic        timed_out;
  logic        rank_a_first;

  // The first copy is the one with the earlier stamp, A on equal stamps. The
  // other copy is present when its start time lies in the skew window and
  // its stamp comes by the first copy's decision time.
  logic window;

  always_comb begin
    logic a_stamp_first;
    a_stamp_first = !stamp_difference[23];
    window  = !(!start_difference[23] && !below(start_difference, SKEW_LIMIT + 24'd1))
              && !(start_difference[23] && below(start_difference, -SKEW_LIMIT));
    use_a   = now_a && (!now_b || a_stamp_first || (window && a_within));
    use_b   = now_b && (!now_a || !a_stamp_first || (window && b_within));
    a_first = use_a && (!use_b || a_stamp_first);
  end

  // ---------------------------------------------------------------------------
  // profile decided from both copies
  // ---------------------------------------------------------------------------
  // Copies of equal modulations and different codes are not ranked. The
  // cleaner copy by magnitude sum goes first, and the code follows the
  // evidence table. Copies of different modulations have no cleaner copy, so
  // a copy consistent alone decides, and otherwise the last decided profile
  // or A. Everything comes from the two descriptors, never from which one
  // crossed first.
  logic       code_mismatch;
  logic       modulation_mismatch;
  logic       profile_mismatch;
  logic       evidence;
  logic [3:0] mismatch_code;
  logic       mismatch_b;

  assign code_mismatch = use_a && use_b && head_a.code != head_b.code;
  assign modulation_mismatch = use_a && use_b && head_a.modulation != head_b.modulation;
  assign profile_mismatch    = code_mismatch || modulation_mismatch;

  always_comb begin
    logic       consistent_cleaner;
    logic       consistent_other;
    logic [3:0] code_cleaner;
    logic [3:0] code_other;
    consistent_cleaner = cleaner_a ? consistent_a : consistent_b;
    consistent_other   = cleaner_a ? consistent_b : consistent_a;
    code_cleaner       = cleaner_a ? head_a.code : head_b.code;
    code_other         = cleaner_a ? head_b.code : head_a.code;
    evidence           = 1'b1;
    mismatch_b         = !cleaner_a;
    mismatch_code      = code_cleaner;
    if (modulation_mismatch) begin
      if (consistent_a == consistent_b) begin
        evidence   = 1'b0;
        mismatch_b = !last_profile_a && last_profile_b;
      end else
        mismatch_b = consistent_b;
      mismatch_code = mismatch_b ? head_b.code : head_a.code;
    end else if (consistent_cleaner && !consistent_other)
      mismatch_code = code_cleaner;
    else if (!consistent_cleaner)
      mismatch_code = code_other;
    else begin
      evidence      = 1'b0;
      mismatch_code = decided_set ? decided_code : head_a.code;
    end
  end

  // the copy of the first decode, whose profile and announcement are kept
  assign rank_a_first = !use_b || (use_a && (profile_mismatch ? !mismatch_b : ranked_a));

  // ---------------------------------------------------------------------------
  // decision, registered and acted on one cycle later
  // ---------------------------------------------------------------------------
  // A decision is taken only once every descriptor already delivered is held,
  // and only from flags computed while nothing else changed.
  logic        decide_anchor_a;
  logic        decide_anchor_b;
  logic        decide_drop_a;
  logic        decide_drop_b;
  logic        decide_data;
  logic        decide_gap;
  logic        decide_timeout;
  logic [15:0] decide_length;

  always_comb begin
    logic        settled;
    logic [15:0] clear_a;
    logic [15:0] clear_b;
    clear_a = later_a ? offset_seq_a : seen_ahead_a + 16'd1;
    clear_b = later_b ? offset_seq_b : seen_ahead_b + 16'd1;
    settled = state == S_SCAN && head_set
              && (held_a || !desc_valid_a) && (held_b || !desc_valid_b)
              && !anchor_a && !anchor_b && !drop_a && !drop_b;

    decide_anchor_a = state == S_SCAN && anchor_a;
    decide_anchor_b = state == S_SCAN && anchor_b && !anchor_a;
    decide_drop_a   = state == S_SCAN && drop_a && !anchor_a && !anchor_b;
    decide_drop_b   = state == S_SCAN && drop_b && !anchor_a && !anchor_b;
    decide_data     = 1'b0;
    decide_gap      = 1'b0;
    decide_timeout  = 1'b0;
    decide_length   = 16'd1;
    if (settled) begin
      if (use_a || use_b)
        decide_data = (known_a && known_b) || (a_first ? waited_a : waited_b);
      else if (known_a && known_b) begin
        decide_gap    = 1'b1;
        decide_length = (clear_a < clear_b) ? clear_a : clear_b;
      end else if (later_a && waited_a && !known_b) begin
        decide_gap    = 1'b1;
        decide_length = offset_seq_a;
      end else if (later_b && waited_b && !known_a) begin
        decide_gap    = 1'b1;
        decide_length = offset_seq_b;
      end else if (!later_a && !later_b && last_data_set && timed_out)
        decide_timeout = 1'b1;
    end
  end

  logic        fresh;
  logic        was_quiet;
  logic        was_quiet_twice;
  logic        push_pending;
  logic        act_anchor_a;
  logic        act_anchor_b;
  logic        act_drop_a;
  logic        act_drop_b;
  logic        act_stale;
  logic        act_data;
  logic        act_gap;
  logic        act_timeout;
  logic        act_use_a;
  logic        act_use_b;
  logic        act_rank_a;
  logic        act_mismatch;
  logic [3:0]  act_code;
  logic        act_evidence;
  logic        act_no_evidence;
  logic        act_consistent_a;
  logic        act_consistent_b;
  logic        act_overruled_a;
  logic        act_overruled_b;
  logic [1:0]  act_modulation;
  logic [1:0]  act_next_modulation;
  logic        act_mod_overruled_a;
  logic        act_mod_overruled_b;
  logic        act_apply_a;
  logic        act_apply_b;
  logic [1:0]  act_retries;
  logic [1:0]  act_credit_modulation;
  logic        act_cleaner_b;
  logic        act_take_a;
  logic        act_take_b;
  logic [15:0] act_length;
  logic [1:0]  act_applied_modulation;
  logic [11:0] act_defer_ticks;
  logic        act_long_announced;
  logic [23:0] predicted_step;
  logic        predicted_later;
  logic [15:0] act_skipped;

  // Sequence numbers passed since the last codeword with data in gaps of 8
  // or more in one decision. Such a gap is a jump of the far end's numbering,
  // in which no codeword was missed, so the offsets' miss count leaves it out.
  // Counted, it would reload both offsets and step the timeline.
  logic [15:0] jumped_since_data;
  logic        quiet;

  always_ff @(posedge clk_dec) begin
    act_anchor_a     <= decide_anchor_a;
    act_anchor_b     <= decide_anchor_b;
    act_drop_a       <= decide_drop_a;
    act_drop_b       <= decide_drop_b;
    act_stale        <= (decide_drop_a && stale_a) || (decide_drop_b && stale_b);
    act_data         <= decide_data;
    act_gap          <= decide_gap;
    act_timeout      <= decide_timeout;
    act_use_a        <= use_a;
    act_use_b        <= use_b;
    act_rank_a       <= rank_a_first;
    act_mismatch     <= profile_mismatch;
    act_code         <= profile_mismatch ? mismatch_code : rank_a_first ? head_a.code : head_b.code;
    act_evidence     <= profile_mismatch && evidence;
    act_no_evidence  <= profile_mismatch && !evidence;
    act_consistent_a <= profile_mismatch && consistent_a;
    act_consistent_b <= profile_mismatch && consistent_b;
    act_cleaner_b    <= code_mismatch && !modulation_mismatch && !cleaner_a;
    act_overruled_a  <= profile_mismatch && head_a.code != mismatch_code;
    act_overruled_b  <= profile_mismatch && head_b.code != mismatch_code;
    act_modulation      <= rank_a_first ? head_a.modulation : head_b.modulation;
    act_next_modulation <= rank_a_first ? head_a.next_modulation : head_b.next_modulation;
    act_mod_overruled_a <= modulation_mismatch && !rank_a_first;
    act_mod_overruled_b <= modulation_mismatch && rank_a_first;
    // Either copy of two modulations may be the misread one, with or without
    // evidence, because a misread copy can still be consistent. The timeline
    // takes the copy of the shorter period, whose stamp never lies after the
    // codeword's last symbol, and the frame carries the period difference.
    act_apply_a      <= use_a && !(modulation_mismatch && head_a.modulation > head_b.modulation);
    act_apply_b      <= use_b && !(modulation_mismatch && head_b.modulation > head_a.modulation);
    act_applied_modulation <= (use_a && !(modulation_mismatch && head_a.modulation > head_b.modulation))
                              ? head_a.modulation : head_b.modulation;
    act_defer_ticks  <= modulation_mismatch
                        ? 12'(extra_wait(head_a.modulation, head_b.modulation)
                              | extra_wait(head_b.modulation, head_a.modulation))
                        : 12'd0;
    act_long_announced <= modulation_mismatch
                          && announcement(head_seq, a_first ? head_a.modulation : head_b.modulation)
                             == ((head_a.modulation > head_b.modulation) ? head_a.modulation : head_b.modulation);
    act_retries      <= !(use_a && use_b) ? 2'd0 : modulation_mismatch ? 2'd1 : 2'd2;
    act_credit_modulation <= !use_b ? head_a.next_modulation
                             : !use_a ? head_b.next_modulation
                             : (head_a.next_modulation > head_b.next_modulation) ? head_b.next_modulation
                                                                                 : head_a.next_modulation;
    act_take_a       <= held_a && offset_seq_a == '0;
    act_take_b       <= held_b && offset_seq_b == '0;
    act_length       <= decide_length;
    act_skipped      <= last_data_set ? head_seq - last_data_seq - 16'd1 - jumped_since_data : 16'hFFFF;
    was_quiet        <= quiet && !reset;
    was_quiet_twice  <= quiet && was_quiet && !reset;
    fresh            <= quiet && was_quiet_twice && !reset;
  end

  logic do_anchor;
  logic do_data;
  logic do_empty;
  logic do_return;

  // A stale copy shows that the far end has returned behind the predicted
  // timeline. Its held empty frames are discarded and the head is cleared,
  // so that the first copy newer than the last announcement re-anchors it.
  // Without this, the timeouts would keep announcing the sequence numbers
  // that the far end is about to deliver.
  assign do_anchor = fresh && (act_anchor_a || act_anchor_b);
  assign do_data   = fresh && act_data;
  assign do_empty  = fresh && (act_gap || act_timeout);
  assign do_return = fresh && act_stale;
  assign consume_a = fresh && (act_drop_a || (act_data && act_take_a));
  assign consume_b = fresh && (act_drop_b || (act_data && act_take_b));
  assign quiet     = state == S_SCAN && !desc_pop_a && !desc_pop_b && !push_pending
                     && !do_anchor && !do_data && !do_empty && !consume_a && !consume_b;

  // ---------------------------------------------------------------------------
  // last decided profile
  // ---------------------------------------------------------------------------
  // Only a decision with evidence sets it. It is unset again by entering the
  // outage state, which only a timeout does.
  always_ff @(posedge clk_dec) begin
    if (do_data && act_evidence) begin
      decided_set        <= 1'b1;
      decided_modulation <= act_modulation;
      decided_code       <= act_code;
    end
    if (do_empty && act_timeout)
      decided_set <= 1'b0;
    if (reset)
      decided_set <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // overruled identifiers per branch
  // ---------------------------------------------------------------------------
  // A host clear meeting a count in the same cycle leaves the count at 1.
  logic [15:0] overruled_base_a;
  logic [15:0] overruled_base_b;

  assign overruled_base_a = overruled_clear ? 16'd0 : overruled_count_a;
  assign overruled_base_b = overruled_clear ? 16'd0 : overruled_count_b;

  // copies whose modulation differs from the decided one
  logic [15:0] mod_overruled_base_a;
  logic [15:0] mod_overruled_base_b;

  assign mod_overruled_base_a = mod_overruled_clear ? 16'd0 : mod_overruled_count_a;
  assign mod_overruled_base_b = mod_overruled_clear ? 16'd0 : mod_overruled_count_b;

  always_ff @(posedge clk_dec) begin
    mod_overruled_count_a <= mod_overruled_base_a
                             + 16'(do_data && act_mod_overruled_a && mod_overruled_base_a != 16'hFFFF);
    mod_overruled_count_b <= mod_overruled_base_b
                             + 16'(do_data && act_mod_overruled_b && mod_overruled_base_b != 16'hFFFF);
    if (reset) begin
      mod_overruled_count_a <= '0;
      mod_overruled_count_b <= '0;
    end
  end

  always_ff @(posedge clk_dec) begin
    overruled_count_a <= overruled_base_a
                         + 16'(do_data && act_overruled_a && overruled_base_a != 16'hFFFF);
    overruled_count_b <= overruled_base_b
                         + 16'(do_data && act_overruled_b && overruled_base_b != 16'hFFFF);
    if (reset) begin
      overruled_count_a <= '0;
      overruled_count_b <= '0;
    end
  end

  // ===========================================================================
  // Timeline
  // ===========================================================================
  logic        timeline_done;
  logic [23:0] timeline_time;

  sched_timeline timeline (
    .clk              (clk_dec),
    .reset            (reset),
    .branch_alive_a   (branch_alive_a),
    .branch_alive_b   (branch_alive_b),
    .start            (do_data),
    .present_a        (act_apply_a),
    .present_b        (act_apply_b),
    .stamp_a          (head_a.stamp),
    .stamp_b          (head_b.stamp),
    .stamp_difference (stamp_difference[15:0]),
    .skipped          (act_skipped),
    .done             (timeline_done),
    .reference_time   (timeline_time),
    .held_offset_a    (timeline_offset_a),
    .held_offset_b    (timeline_offset_b),
    .offset_valid     (timeline_valid),
    .reference_branch (timeline_reference)
  );

  assign timeline_outage = outage;

  // ===========================================================================
  // Announcements
  // ===========================================================================
  logic        pending_due;
  logic        pending_behind;
  logic        flush_stop;
  logic [15:0] flush_ahead;
  logic [15:0] flush_discard;
  logic        flush_phase;
  logic        push_data;

  always_ff @(posedge clk_dec) begin
    // Held empty frames at or after the codeword with data, or ending less
    // than the frame gap before it, are discarded, so frames reach the
    // framer in time order.
    flush_stop <= !pending_behind
                  || waited(pending_time + 24'(FRAME_TICKS + GAP_TICKS), word_time, 24'd1);
    flush_discard <= (pending_count < flush_ahead) ? pending_count : flush_ahead;
  end

  assign flush_ahead = word_seq - pending_seq;

  assign pending_behind = $signed(16'(pending_seq - word_seq)) < 16'sd0;

  assign push_pending = !announce_full && !reset
                        && ((state == S_SCAN && pending_due)
                            || (state == S_FLUSH && flush_phase && pending_count != '0 && !flush_stop));
  // The codeword's first status is written in the cycle of its announcement,
  // so a frame announced before a clk_dec reset never reads an older status.
  assign push_data    = !announce_full && !reset && state == S_ANNOUNCE && !done_valid;

  // The next codeword with data after one of two possible periods starts
  // where that codeword's air frame ended plus the periods of the air frames
  // between, those of the codewords lost on both branches. A timeout or the
  // next copy may pass a lost codeword, and the numbers of a jump had no air
  // frame, so the count is read from the start time. Of the readings with 0
  // to m - n - 1 lost air frames at the announced period, at either period
  // of n, the one nearest the start is taken. The loop steps one announced
  // period per cycle, and the residual at the longer period is kept where
  // its own nearest count is reached.
  localparam logic [2:0] R_LOAD = 3'd0, R_CLAMP = 3'd1, R_STEP = 3'd2, R_MAGNITUDE = 3'd3,
                         R_COMPARE = 3'd4, R_MOVE = 3'd5;

  logic [11:0]        previous_defer;
  logic               previous_long_announced;
  logic               resolve_open;
  logic [23:0]        resolve_reference;
  logic [2:0]         resolve_phase;
  logic [23:0]        resolve_difference;
  logic signed [17:0] resolve_excess;
  logic signed [17:0] resolve_half;
  logic signed [17:0] resolve_half_defer;
  logic [12:0]        resolve_period;
  logic [4:0]         resolve_left;
  logic               resolve_longer_kept;
  logic signed [17:0] residual_shorter;
  logic signed [17:0] residual_longer;
  logic [17:0]        distance_shorter;
  logic [17:0]        distance_longer;
  logic               defer_longer;
  logic               defer_previous;

  // Only the first frame announced after such a codeword carries the result,
  // and only while its data decision is under way.
  assign defer_previous = resolve_open && defer_longer && (state == S_FLUSH || state == S_ANNOUNCE);

  assign announce_push = push_pending || push_data;
  always_comb begin
    announce_data.seq            = push_data ? word_seq : pending_seq;
    announce_data.reference_time = push_data ? word_time : pending_time;
    announce_data.empty          = !push_data;
    announce_data.index          = word_local_seq[3:0];
    announce_data.defer_ticks    = push_data ? word_defer_ticks : 12'd0;
    announce_data.defer_previous = defer_previous;
  end

  // ---------------------------------------------------------------------------
  // last announcement and its lapse
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_dec) begin
    announced_phase <= time_now[19];
    if (announce_push) begin
      announced_live <= 1'b1;
      announced_seq  <= announce_data.seq;
      announced_age  <= '0;
    end else if (announced_live && announced_phase != time_now[19]) begin
      announced_age <= announced_age + 4'd1;
      if (announced_age == 4'd14)
        announced_live <= 1'b0;
    end
  end

  // ===========================================================================
  // Codeword table
  // ===========================================================================
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_grantable;

  static_t    static_memory    [ENTRIES];
  placement_t placement_memory [ENTRIES];
  first_t     first_memory     [ENTRIES];
  result_t    result_memory    [ENTRIES];
  logic [1:0] grants_memory    [ENTRIES];

  logic [3:0] create_index;
  logic       create;

  assign create_index = word_local_seq[3:0];

  // Entries hold whole sequence numbers, so only 16 or more sequence numbers
  // passed since the last codeword with data, by gaps or by timeouts across
  // the wrap, can leave an entry that matches m - 2 or m - 3 by accident.
  // Such a stretch withdraws every grant.
  logic [4:0]  passed_since_data;
  logic [15:0] data_gap;
  logic [3:0]  unused_data_gap;
  logic        long_jump;
  logic        data_follows;

  assign data_gap        = word_seq - last_data_seq - 16'd1;
  assign unused_data_gap = data_gap[3:0];
  assign long_jump       = !last_data_set || |data_gap[15:4] || passed_since_data[4];
  assign data_follows    = !long_jump && word_seq == next_data_seq;

  // ===========================================================================
  // Completion of an attempt
  // ===========================================================================
  logic [3:0] done_index;
  logic [1:0] done_attempt;
  static_t    done_static;
  result_t    done_result;
  logic       done_known;
  logic       done_clean;
  logic       done_take;
  logic [1:0] done_source;
  result_t    done_update;
  logic       unused_done_static;

  assign done_index          = done_tag[3:0];
  assign done_attempt        = done_tag[7:6];
  assign done_static         = static_memory[done_index];
  assign done_result         = result_memory[done_index];
  assign unused_done_static  = ^{done_static.seq, done_static.consistent_a, done_static.consistent_b, done_static.credit_modulation,
                                 done_static.reference_b, done_static.cleaner_b, done_static.follows_data,
                                 done_static.after_jump};
  assign done_known          = done_valid && !reset && done_attempt != 2'd3 && entry_valid[done_index]
                               && done_static.local_seq[5:0] == done_tag[5:0];
  assign done_clean          = done_success && !done_aborted;

  always_comb begin
    logic [2:0] earlier;
    case (done_attempt)
      2'd0:    earlier = 3'b000;
      2'd1:    earlier = 3'b001;
      default: earlier = 3'b011;
    endcase
    done_take = done_attempt == 2'd0 || (done_clean && (done_result.success_mask & earlier) == 3'b000);
    case (done_attempt)
      2'd0:    done_source = done_static.first_source;
      2'd1:    done_source = SOURCE_SUMMED;
      default: done_source = other_branch(done_static.first_source);
    endcase

    done_update               = done_result;
    done_update.attempts      = done_result.attempts + 2'd1;
    done_update.finished_mask = done_result.finished_mask | (3'b001 << done_attempt);
    case (done_attempt)
      2'd0:    done_update.first_iterations  = done_iterations;
      2'd1:    done_update.summed_iterations = done_iterations;
      default: done_update.other_iterations  = done_iterations;
    endcase
    if (done_clean)
      done_update.success_mask = done_result.success_mask | (3'b001 << done_attempt);
    if (done_take) begin
      done_update.source     = done_source;
      done_update.success    = done_clean;
      done_update.iterations = done_iterations;
      done_update.code       = done_static.code;
    end
  end

  // ---------------------------------------------------------------------------
  // hard decisions into the output buffer
  // ---------------------------------------------------------------------------
  // The decoder sends a job's columns right after its done and before the
  // next done, so one register gates them.
  logic [7:0] gate_tag;
  logic       gate_open;
  logic       hd_enabled;

  assign hd_enabled = (done_valid && done_tag == hd_tag) ? done_known && done_take
                                                         : gate_open && gate_tag == hd_tag;

  always_ff @(posedge clk_dec) begin
    if (done_valid) begin
      gate_tag  <= done_tag;
      gate_open <= done_known && done_take;
    end
    payload_write_valid  <= hd_valid && hd_enabled && !reset;
    payload_write_index  <= hd_tag[3:0];
    payload_write_column <= hd_column;
    payload_write_bits   <= hd_bits;
    if (reset)
      gate_open <= 1'b0;
  end

  // ===========================================================================
  // Job queue, first decodes at readiness and retries at their grant
  // ===========================================================================
  job_t                    queue_head;
  logic                    queue_not_empty;
  logic                    queue_full;
  logic [JOB_QUEUE_LOG2:0] unused_queue_fill;
  logic                    queue_push;
  job_t                    queue_push_job;
  logic                    queue_pop;

  logic                    ledger_push;
  job_t                    ledger_job;
  logic                    first_push;
  job_t                    first_job;

  always_comb begin
    first_job.tag            = {2'd0, word_local_seq[5:0]};
    first_job.source         = word_source;
    first_job.slot_a         = word_slot_a;
    first_job.slot_b         = word_slot_b;
    first_job.limit          = FIRST_LIMIT;
    first_job.code           = word_code;
    first_job.reference_time = word_time;
  end

  assign first_push     = state == S_DISPATCH && !word_job_pushed && !queue_full && !ledger_push;
  assign queue_push     = ledger_push || first_push;
  assign queue_push_job = ledger_push ? ledger_job : first_job;

  sched_fifo #(.WIDTH($bits(job_t)), .DEPTH_LOG2(JOB_QUEUE_LOG2)) job_queue (
    .clk       (clk_dec),
    .reset     (reset),
    .push      (queue_push),
    .push_data (queue_push_job),
    .pop       (queue_pop),
    .head      (queue_head),
    .not_empty (queue_not_empty),
    .full      (queue_full),
    .fill      (unused_queue_fill)
  );

  // ---------------------------------------------------------------------------
  // launch register and cutoff check before the decoder takes a job
  // ---------------------------------------------------------------------------
  job_t launch_job;
  logic launch_valid;
  logic launch_checked;
  logic launch_expired;
  logic launch_drop;
  logic launch_accept;
  logic running_free;

  assign queue_pop     = !launch_valid && queue_not_empty && !reset;
  assign launch_drop   = launch_valid && launch_checked && launch_expired && !done_valid;
  assign job_valid     = launch_valid && launch_checked && !launch_expired && running_free && !reset;
  assign launch_accept = job_valid && job_ready;

  assign job_tag        = launch_job.tag;
  assign job_source     = launch_job.source;
  assign job_slot_a     = launch_job.slot_a;
  assign job_slot_b     = launch_job.slot_b;
  assign job_iter_limit = launch_job.limit;
  assign job_code       = launch_job.code;

  always_ff @(posedge clk_dec) begin
    if (queue_pop)
      launch_job <= queue_head;
    if (reset)
      launch_valid <= 1'b0;
    else if (queue_pop)
      launch_valid <= 1'b1;
    else if (launch_drop || launch_accept)
      launch_valid <= 1'b0;
  end

  // ready queue: first decodes not yet taken by the decoder
  logic [3:0] ready_count;
  assign ready_queue_fill = ready_count;

  always_ff @(posedge clk_dec) begin
    if (reset)
      ready_count <= '0;
    else
      ready_count <= ready_count + 4'(first_push)
                     - 4'((launch_drop || launch_accept) && launch_job.tag[7:6] == 2'd0);
  end

  // ---------------------------------------------------------------------------
  // running jobs and abort at the cutoff
  // ---------------------------------------------------------------------------
  localparam int RUNNING_INDEX = $clog2(RUNNING_SLOTS);

  logic [RUNNING_SLOTS-1:0] running_valid;
  logic [RUNNING_SLOTS-1:0] running_aborted;
  logic [7:0]               running_tag  [RUNNING_SLOTS];
  logic [23:0]              running_time [RUNNING_SLOTS];
  logic [RUNNING_INDEX-1:0] free_index;
  logic [RUNNING_INDEX-1:0] scan_index;
  logic                     scan_expired;
  logic                     scan_abort;
  logic                     done_running;

  always_comb begin
    running_free = 1'b0;
    free_index   = '0;
    done_running = 1'b0;
    for (int slot = RUNNING_SLOTS - 1; slot >= 0; slot--) begin
      if (!running_valid[slot]) begin
        running_free = 1'b1;
        free_index   = RUNNING_INDEX'(slot);
      end
      if (running_valid[slot] && running_tag[slot] == done_tag)
        done_running = 1'b1;
    end
  end

  logic [RUNNING_INDEX-1:0] checked_index;
  assign scan_abort = scan_expired && running_valid[checked_index] && !running_aborted[checked_index]
                      && !(done_valid && done_tag == running_tag[checked_index]);

  always_ff @(posedge clk_dec) begin
    abort_valid <= 1'b0;
    abort_tag   <= running_tag[checked_index];

    if (scan_abort) begin
      abort_valid                    <= 1'b1;
      running_aborted[checked_index] <= 1'b1;
    end
    if (launch_accept) begin
      running_valid[free_index]   <= 1'b1;
      running_aborted[free_index] <= 1'b0;
      running_tag[free_index]     <= launch_job.tag;
      running_time[free_index]    <= launch_job.reference_time;
    end
    for (int slot = 0; slot < RUNNING_SLOTS; slot++)
      if (done_valid && running_valid[slot] && running_tag[slot] == done_tag)
        running_valid[slot] <= 1'b0;

    if (reset) begin
      abort_valid   <= 1'b0;
      running_valid <= '0;
    end
  end

  always_ff @(posedge clk_dec)
    if (reset)
      cutoff_miss_count <= '0;
    else
      cutoff_miss_count <= cutoff_miss_count + 16'(scan_abort) + 16'(launch_drop);

  // ===========================================================================
  // Iteration ledger
  // ===========================================================================
  logic [15:0] ledger_seq;
  logic       ledger_not_empty;
  logic       ledger_full;
  logic       ledger_pop;
  logic [4:0] unused_ledger_fill;

  sched_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) ledger_queue (
    .clk       (clk_dec),
    .reset     (reset),
    .push      (create),
    .push_data (word_local_seq),
    .pop       (ledger_pop),
    .head      (ledger_seq),
    .not_empty (ledger_not_empty),
    .full      (ledger_full),
    .fill      (unused_ledger_fill)
  );

  // The event of codeword m reads m and then its candidates m - 2, m - 3,
  // m - 1 and m, one entry per cycle through one read port of the table,
  // waiting on a candidate of the right age until its first decode is done.
  // The read address is a register set by the step before. Each grant is
  // counted out one iteration per cycle, so every subtraction and comparison
  // starts from a register.
  typedef enum logic [3:0] {
    L_IDLE, L_OWN, L_COST, L_CREDIT, L_REPAY, L_READ, L_JUDGE, L_CHOOSE, L_DIVIDE, L_GRANT
  } ledger_state_t;
  ledger_state_t ledger_state;

  logic [15:0]        event_seq;
  logic [23:0]        event_time;
  logic [1:0]         event_modulation;
  logic               own_r34;
  logic [3:0]         own_iterations;
  logic [12:0]        own_cost;
  logic signed [12:0] remaining;
  logic signed [12:0] age_floor;
  logic [15:0]        ledger_read_seq;
  logic [3:0]         ledger_index;
  static_t            ledger_static;
  first_t             ledger_first;
  logic [1:0]         ledger_grants;
  placement_t         ledger_placement;
  logic               ledger_match;
  logic               ledger_live;
  logic               ledger_orphan;
  logic [3:0]         grant_limit;
  logic               second_grant;

  // Debt of announcements that proved too long. It never exceeds the largest
  // N(A) - N(M), 2,304 cycles, because every event repays at least
  // N(M) - J - 8 x 88 of it.
  logic [11:0]        debt;
  logic [11:0]        debt_due;
  logic [11:0]        debt_increment;
  logic [1:0]         previous_announced;
  logic               event_follows;
  logic               event_after_jump;

  // candidate being read, in the order m - 2, m - 3, m - 1, m
  logic [1:0]  candidate;
  logic        read_live;
  logic        read_done;
  logic        read_failed;
  logic [1:0]  read_left;
  logic        read_r34;
  logic [23:0] read_age;

  logic [3:0]  candidate_valid;
  logic [3:0]  candidate_r34;
  logic [1:0]  candidate_left [4];
  logic [1:0]  target;
  logic        target_found;
  logic [1:0]  grant_target;
  logic        grant_r34;
  logic        unused_ledger;

  function automatic logic [15:0] candidate_distance(input logic [1:0] number);
    case (number)
      2'd0:    return 16'd2;
      2'd1:    return 16'd3;
      2'd2:    return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  assign ledger_index     = ledger_read_seq[3:0];
  assign ledger_static    = static_memory[ledger_index];
  assign ledger_first     = first_memory[ledger_index];
  assign ledger_grants    = grants_memory[ledger_index];
  assign ledger_placement = placement_memory[ledger_index];
  assign ledger_match     = entry_valid[ledger_index] && ledger_static.local_seq == ledger_read_seq;
  assign ledger_live      = ledger_match && entry_grantable[ledger_index];
  assign unused_ledger    = ^{ledger_static.seq, ledger_static.code_mismatch, ledger_static.no_evidence,
                              ledger_static.consistent_a, ledger_static.consistent_b, ledger_static.reference_b,
                              ledger_static.cleaner_b};
  assign ledger_orphan    = ledger_state == L_OWN && !ledger_match;

  // first candidate with a source left
  always_comb begin
    target_found = 1'b0;
    target       = 2'd0;
    for (int number = 3; number >= 0; number--)
      if (candidate_valid[number] && candidate_left[number] != 2'd0) begin
        target_found = 1'b1;
        target       = 2'(number);
      end
  end

  // A codeword whose modulations differ has its one retry in slot 2.
  always_comb begin
    logic [1:0] attempt;
    attempt = (ledger_static.retries == 2'd1) ? 2'd2 : ledger_grants + 2'd1;
    ledger_job.tag            = {attempt, ledger_read_seq[5:0]};
    ledger_job.source         = (attempt == 2'd1) ? SOURCE_SUMMED : other_branch(ledger_static.first_source);
    ledger_job.slot_a         = ledger_placement.slot_a;
    ledger_job.slot_b         = ledger_placement.slot_b;
    ledger_job.limit          = grant_limit;
    ledger_job.code           = ledger_static.code;
    ledger_job.reference_time = ledger_placement.reference_time;
  end

  assign ledger_push = ledger_state == L_GRANT && !queue_full && !reset;
  assign ledger_pop  = ledger_state == L_IDLE && ledger_not_empty && !reset;

  always_ff @(posedge clk_dec) begin
    logic signed [12:0] step;
    logic signed [12:0] overdraw;
    logic               in_age;
    step = remaining - 13'(iteration_cycles(grant_r34));
    overdraw = -13'(JOB_SWITCH_CYCLES) - remaining;
    in_age = !(!read_age[23] && !below(read_age, 24'(TARGET_AGE_TICKS + 1)))
             && !($signed(read_age) < 24'(age_floor));

    case (ledger_state)
      L_IDLE:
        if (ledger_pop) begin
          event_seq       <= ledger_seq;
          ledger_read_seq <= ledger_seq;
          ledger_state    <= L_OWN;
        end

      L_OWN:
        if (ledger_orphan)
          ledger_state <= L_IDLE;
        else if (ledger_first.done) begin
          own_r34            <= ledger_static.code == CODE_R34;
          own_iterations     <= ledger_first.iterations;
          event_modulation   <= ledger_static.credit_modulation;
          event_time         <= ledger_placement.reference_time;
          event_follows      <= ledger_static.follows_data;
          event_after_jump   <= ledger_static.after_jump;
          debt_increment     <= overstated(previous_announced, ledger_static.modulation);
          previous_announced <= ledger_static.credit_modulation;
          ledger_state       <= L_COST;
        end

      L_COST: begin
        // f x E with E of 80 or 88, as shifts and adds
        own_cost     <= {3'd0, own_iterations, 6'd0} + {5'd0, own_iterations, 4'd0}
                        + (own_r34 ? {6'd0, own_iterations, 3'd0} : 13'd0);
        if (event_after_jump)
          debt_due <= '0;
        else if (event_follows)
          debt_due <= debt + debt_increment;
        else
          debt_due <= debt;
        ledger_state <= L_CREDIT;
      end

      // credit - J, and the smallest age that still meets the next event
      L_CREDIT: begin
        remaining       <= period_credit(event_modulation) - $signed(own_cost);
        age_floor       <= 13'(NEXT_AGE_TICKS) - mod_period_ticks(event_modulation);
        candidate       <= 2'd0;
        candidate_valid <= '0;
        second_grant    <= 1'b0;
        ledger_read_seq <= event_seq - candidate_distance(2'd0);
        ledger_state    <= L_REPAY;
      end

      L_REPAY: begin
        remaining    <= remaining - $signed({1'b0, debt_due});
        ledger_state <= L_READ;
      end

      // The debt left is what the credit could not cover, -(remaining + J).
      // Nothing changes the remaining credit before the first grant, so the
      // repeated reads of the candidates rewrite the same value.
      L_READ: begin
        debt         <= overdraw[12] ? 12'd0 : overdraw[11:0];
        read_live    <= ledger_live;
        read_done    <= ledger_first.done;
        read_failed  <= ledger_first.done && !ledger_first.success;
        read_left    <= ledger_static.retries - ledger_grants;
        read_r34     <= ledger_static.code == CODE_R34;
        read_age     <= event_time - ledger_placement.reference_time;
        ledger_state <= L_JUDGE;
      end

      // a candidate of the right age is awaited until its first decode is done
      L_JUDGE:
        if (read_live && in_age && !read_done)
          ledger_state <= L_READ;
        else begin
          candidate_valid[candidate] <= read_live && in_age && read_failed && read_left != 2'd0;
          candidate_r34[candidate]   <= read_r34;
          candidate_left[candidate]  <= read_left;
          candidate                  <= candidate + 2'd1;
          ledger_read_seq            <= event_seq - candidate_distance(candidate + 2'd1);
          if (candidate == 2'd3)
            ledger_state <= L_CHOOSE;
          else
            ledger_state <= L_READ;
        end

      L_CHOOSE: begin
        grant_limit     <= 4'd0;
        grant_target    <= target;
        grant_r34       <= candidate_r34[target];
        ledger_read_seq <= event_seq - candidate_distance(target);
        if (target_found)
          ledger_state <= L_DIVIDE;
        else
          ledger_state <= L_IDLE;
      end

      // A grant of zero iterations discards the credit, and the target keeps
      // its source for a later event.
      L_DIVIDE:
        if (!step[12] && grant_limit != FIRST_LIMIT) begin
          remaining   <= step;
          grant_limit <= grant_limit + 4'd1;
        end else if (grant_limit == 4'd0)
          ledger_state <= L_IDLE;
        else
          ledger_state <= L_GRANT;

      L_GRANT:
        if (ledger_push) begin
          candidate_left[grant_target] <= candidate_left[grant_target] - 2'd1;
          remaining              <= remaining - 13'(JOB_SWITCH_CYCLES);
          second_grant           <= 1'b1;
          if (second_grant)
            ledger_state <= L_IDLE;
          else
            ledger_state <= L_CHOOSE;
        end

      default: ledger_state <= L_IDLE;
    endcase
    if (reset) begin
      ledger_state <= L_IDLE;
      debt         <= '0;
    end
  end

  // ===========================================================================
  // Table writes
  // ===========================================================================
  // The completion path never waits. A new codeword waits for a cycle with
  // no completion, no grant and no dropped job, so each memory has one write.
  assign create = state == S_CREATE && !done_valid && !ledger_push && !launch_drop;

  static_t    create_static;
  placement_t create_placement;

  always_comb begin
    create_static.seq               = word_seq;
    create_static.local_seq         = word_local_seq;
    create_static.first_source      = word_source;
    create_static.code              = word_code;
    create_static.modulation        = word_modulation;
    create_static.credit_modulation = word_credit_modulation;
    create_static.retries           = word_retries;
    create_static.reference_b       = word_reference_b;
    create_static.code_mismatch     = word_mismatch;
    create_static.no_evidence       = word_no_evidence;
    create_static.consistent_a      = word_consistent_a;
    create_static.consistent_b      = word_consistent_b;
    create_static.cleaner_b         = word_cleaner_b;
    create_static.follows_data      = data_follows;
    create_static.after_jump        = long_jump;
    create_placement.reference_time = word_time;
    create_placement.slot_a         = word_slot_a;
    create_placement.slot_b         = word_slot_b;
  end

  always_ff @(posedge clk_dec) begin
    if (create) begin
      static_memory[create_index]    <= create_static;
      placement_memory[create_index] <= create_placement;
    end
  end

  logic       result_write;
  logic [3:0] result_index;
  result_t    result_data;
  logic       first_write;
  logic [3:0] first_index;
  first_t     first_data;
  logic       grants_write;
  logic [3:0] grants_index;
  logic [1:0] grants_data;

  always_comb begin
    result_write = done_known || create;
    result_index = done_known ? done_index : create_index;
    result_data  = '0;
    result_data.source = word_source;
    result_data.code   = word_code;
    if (done_known)
      result_data = done_update;

    // A first decode dropped at its cutoff still closes the ledger's wait.
    first_write = 1'b1;
    first_index = create_index;
    first_data  = '0;
    if (done_known && done_attempt == 2'd0) begin
      first_index           = done_index;
      first_data.done       = 1'b1;
      first_data.success    = done_clean;
      first_data.iterations = done_iterations;
    end else if (launch_drop && launch_job.tag[7:6] == 2'd0) begin
      first_index           = launch_job.tag[3:0];
      first_data.done       = 1'b1;
      first_data.iterations = FIRST_LIMIT;
    end else if (!create)
      first_write = 1'b0;

    grants_write = ledger_push || create;
    grants_index = ledger_push ? ledger_read_seq[3:0] : create_index;
    grants_data  = ledger_push ? ledger_grants + 2'd1 : 2'd0;
  end

  always_ff @(posedge clk_dec)
    if (result_write)
      result_memory[result_index] <= result_data;

  always_ff @(posedge clk_dec)
    if (first_write)
      first_memory[first_index] <= first_data;

  always_ff @(posedge clk_dec)
    if (grants_write)
      grants_memory[grants_index] <= grants_data;

  always_ff @(posedge clk_dec) begin
    if (create) begin
      if (long_jump)
        entry_grantable <= '0;
      entry_valid[create_index]     <= 1'b1;
      entry_grantable[create_index] <= 1'b1;
    end
    if (reset)
      entry_valid <= '0;
  end

  // ===========================================================================
  // Status memory writes
  // ===========================================================================
  logic initial_status;
  assign initial_status = push_data;

  always_ff @(posedge clk_dec) begin
    status_write_enable <= (done_known || initial_status) && !reset;
    if (done_known) begin
      status_write_index                <= done_index;
      status_write_data.source          <= done_update.source;
      status_write_data.success         <= done_update.success;
      status_write_data.iterations      <= done_update.iterations;
      status_write_data.modulation      <= done_static.modulation;
      status_write_data.code            <= done_update.code[1:0];
      status_write_data.code_mismatch   <= done_static.code_mismatch;
      status_write_data.no_evidence     <= done_static.no_evidence;
      status_write_data.attempts        <= done_update.attempts;
    end else begin
      status_write_index                <= create_index;
      status_write_data.source          <= word_source;
      status_write_data.success         <= 1'b0;
      status_write_data.iterations      <= 4'd0;
      status_write_data.modulation      <= word_modulation;
      status_write_data.code            <= word_code[1:0];
      status_write_data.code_mismatch   <= word_mismatch;
      status_write_data.no_evidence     <= word_no_evidence;
      status_write_data.attempts        <= 2'd0;
    end
  end

  // ===========================================================================
  // Resolution sequence
  // ===========================================================================
  always_ff @(posedge clk_dec) begin
    logic [15:0] pending_added;
    logic        pending_taken;
    logic [16:0] passed_sum;

    pending_added = '0;
    pending_taken = push_pending;
    passed_sum    = 17'(passed_since_data) + 17'(act_length);

    case (state)
      S_SCAN: begin
        if (do_anchor) begin
          head_set <= 1'b1;
          head_seq <= act_anchor_a ? head_a.seq : head_b.seq;
        end else if (do_data) begin
          word_seq    <= head_seq;
          word_slot_a <= head_a.slot;
          word_slot_b <= head_b.slot;
          word_source       <= act_rank_a ? SOURCE_A : SOURCE_B;
          word_code         <= act_code;
          word_modulation      <= act_modulation;
          word_next_modulation <= act_next_modulation;
          word_credit_modulation <= act_credit_modulation;
          word_applied_modulation <= act_applied_modulation;
          word_defer_ticks  <= act_defer_ticks;
          word_long_announced <= act_long_announced;
          word_retries      <= act_retries;
          word_reference_b  <= !act_apply_a;
          word_mismatch     <= act_mismatch;
          word_no_evidence  <= act_no_evidence;
          word_consistent_a <= act_consistent_a;
          word_consistent_b <= act_consistent_b;
          word_cleaner_b    <= act_cleaner_b;
          state       <= S_TIMELINE;
        end else if (do_return) begin
          head_set <= 1'b0;
          outage   <= 1'b0;
        end else if (do_empty) begin
          pending_added   = act_length;
          head_seq        <= head_seq + act_length;
          predicted_step  <= periods(act_length, unannounced_modulation);
          predicted_later <= 1'b1;
          passed_since_data <= |passed_sum[16:4] ? 5'd16 : passed_sum[4:0];
          if (act_timeout)
            outage <= 1'b1;
          if (|act_length[15:3])
            jumped_since_data <= jumped_since_data + act_length;
        end
      end

      S_TIMELINE:
        if (timeline_done) begin
          word_time     <= timeline_time;
          word_start    <= timeline_time - 24'(mod_period_ticks(word_applied_modulation));
          resolve_phase <= R_LOAD;
          defer_longer  <= 1'b0;
          state         <= S_RESOLVE;
        end

      // period of the last codeword with data
      S_RESOLVE: begin
        case (resolve_phase)
          R_LOAD: begin
            resolve_difference <= word_start - resolve_reference;
            resolve_left       <= |data_gap[15:5] ? 5'd31 : data_gap[4:0];
            resolve_period     <= mod_period_ticks(unannounced_modulation);
            resolve_phase      <= R_CLAMP;
          end

          R_CLAMP: begin
            if (!resolve_difference[23] && |resolve_difference[22:16])
              resolve_excess <= 18'sd65535;
            else if (resolve_difference[23] && !(&resolve_difference[22:16]))
              resolve_excess <= -18'sd65535;
            else
              resolve_excess <= 18'(signed'(resolve_difference[16:0]));
            resolve_half        <= 18'(resolve_period[12:1]);
            resolve_half_defer  <= 18'(resolve_period[12:1]) + 18'(previous_defer);
            resolve_longer_kept <= 1'b0;
            if (resolve_open)
              resolve_phase <= R_STEP;
            else begin
              flush_phase <= 1'b0;
              state       <= S_FLUSH;
            end
          end

          // one announced period per cycle while it brings the start nearer
          R_STEP: begin
            if (!resolve_longer_kept && (resolve_excess <= resolve_half_defer || resolve_left == '0)) begin
              residual_longer     <= resolve_excess - 18'(previous_defer);
              resolve_longer_kept <= 1'b1;
            end
            if (resolve_excess > resolve_half && resolve_left != '0) begin
              resolve_excess <= resolve_excess - 18'(resolve_period);
              resolve_left   <= resolve_left - 5'd1;
            end else begin
              residual_shorter <= resolve_excess;
              resolve_phase    <= R_MAGNITUDE;
            end
          end

          R_MAGNITUDE: begin
            distance_shorter <= residual_shorter[17] ? 18'(-residual_shorter) : 18'(residual_shorter);
            distance_longer  <= residual_longer[17] ? 18'(-residual_longer) : 18'(residual_longer);
            resolve_phase    <= R_COMPARE;
          end

          // Equal distances come from a period difference of whole announced
          // periods. The announcement of n decides them when it names the
          // longer period, and otherwise the reading with more losses stands.
          R_COMPARE: begin
            defer_longer  <= distance_longer < distance_shorter || (distance_longer == distance_shorter && previous_long_announced);
            resolve_phase <= R_MOVE;
          end

          // the held empty frames behind a codeword of the longer period move with it
          default: begin
            flush_phase <= 1'b0;
            state       <= S_FLUSH;
          end
        endcase
      end

      // one cycle to compare, one to push
      S_FLUSH: begin
        flush_phase <= !flush_phase;
        if (flush_phase && (pending_count == '0 || flush_stop)) begin
          if (pending_count != '0 && pending_behind)
            local_offset <= local_offset + flush_discard;
          state <= S_LOCAL;
        end
      end

      S_LOCAL: begin
        word_local_seq <= word_seq - local_offset;
        state          <= S_ANNOUNCE;
      end

      S_ANNOUNCE:
        if (push_data)
          state <= S_CREATE;

      S_CREATE:
        if (create) begin
          head_seq          <= word_seq + 16'd1;
          predicted_time    <= word_time + 24'(mod_period_ticks(word_next_modulation));
          resolve_reference <= word_time;
          previous_defer    <= word_defer_ticks;
          previous_long_announced <= word_long_announced;
          announced_modulation   <= word_next_modulation;
          unannounced_modulation <= word_next_modulation;
          last_data_set     <= 1'b1;
          last_data_seq     <= word_seq;
          next_data_seq     <= word_seq + 16'd1;
          passed_since_data <= '0;
          jumped_since_data <= '0;
          outage            <= 1'b0;
          word_job_pushed   <= 1'b0;
          state             <= S_DISPATCH;
        end

      S_DISPATCH: begin
        if (first_push)
          word_job_pushed <= 1'b1;
        if (word_job_pushed || first_push)
          state <= S_SCAN;
      end

      default: state <= S_SCAN;
    endcase

    // the predicted time follows a gap one cycle later
    if (predicted_later) begin
      predicted_time  <= predicted_time + predicted_step;
      predicted_later <= 1'b0;
    end

    // held empty frames, as one range of sequence numbers
    if ((state == S_FLUSH && flush_phase && flush_stop && pending_count != '0) || do_return)
      pending_count <= '0;
    else if (state == S_RESOLVE && resolve_phase == R_MOVE && resolve_open && defer_longer)
      pending_time <= pending_time + 24'(previous_defer);
    else begin
      if (pending_count == '0 || (pending_taken && pending_count == 16'd1)) begin
        pending_seq  <= head_seq;
        pending_time <= predicted_time;
      end else if (pending_taken) begin
        pending_seq  <= pending_seq + 16'd1;
        pending_time <= pending_time + 24'(mod_period_ticks(unannounced_modulation));
      end
      pending_count <= pending_count + pending_added - 16'(pending_taken);
    end

    // descriptors consumed
    if (consume_a) begin
      seen_a      <= 1'b1;
      last_seen_a <= head_a.seq;
    end
    if (consume_b) begin
      seen_b      <= 1'b1;
      last_seen_b <= head_b.seq;
    end

    if (reset) begin
      state         <= S_SCAN;
      head_set      <= 1'b0;
      outage        <= 1'b0;
      last_data_set <= 1'b0;
      unannounced_modulation <= MOD_QAM256;
      seen_a        <= 1'b0;
      seen_b        <= 1'b0;
      pending_count   <= '0;
      predicted_later <= 1'b0;
      local_offset    <= '0;
      jumped_since_data <= '0;
    end
  end

  // the codeword of two possible periods whose next frame is not yet announced
  always_ff @(posedge clk_dec) begin
    if (state == S_CREATE && create)
      resolve_open <= word_defer_ticks != '0;
    else if (announce_push || do_return)
      resolve_open <= 1'b0;
    if (reset)
      resolve_open <= 1'b0;
  end

  // ===========================================================================
  // Deadlines, one compared per cycle
  // ===========================================================================
  // Every flag is cleared when its deadline moves and set again by its own
  // comparison within six cycles. A late flag only delays a decision.
  typedef enum logic [2:0] {
    CHECK_A, CHECK_B, CHECK_TIMEOUT, CHECK_PENDING, CHECK_LAUNCH, CHECK_RUNNING
  } check_t;
  check_t      check;
  logic [23:0] check_since;
  logic [23:0] check_ticks;
  logic        check_passed;
  logic [23:0] timeout_ticks;

  // The codewords after one of two possible periods are predicted from the
  // shorter one, so their timeout waits the difference longer.
  always_ff @(posedge clk_dec)
    timeout_ticks <= 24'(EMPTY_TIMEOUT_TICKS) + (resolve_open ? 24'(previous_defer) : 24'd0);

  logic        predicted_moves;
  logic        pending_moves;
  logic        created;

  always_comb begin
    check_ticks = 24'(CUTOFF_TICKS);
    case (check)
      CHECK_A:       begin check_since = wait_from_a;    check_ticks = READY_WAIT; end
      CHECK_B:       begin check_since = wait_from_b;    check_ticks = READY_WAIT; end
      CHECK_TIMEOUT: begin check_since = predicted_time; check_ticks = timeout_ticks; end
      CHECK_PENDING: check_since = pending_time;
      CHECK_LAUNCH:  check_since = launch_job.reference_time;
      default:       check_since = running_time[scan_index];
    endcase
  end

  assign check_passed    = waited(time_now, check_since, check_ticks);
  assign predicted_moves = (state == S_SCAN && do_empty) || predicted_later || create;
  assign pending_moves   = push_pending || do_empty || do_return || state == S_FLUSH;

  // One running slot is compared per round and acted on in the next cycle. A
  // slot freed in the compare cycle is excluded, so its next job is spared.
  always_ff @(posedge clk_dec) begin
    if (check == CHECK_RUNNING)
      check <= CHECK_A;
    else
      check <= check_t'(check + 3'd1);
    scan_expired <= 1'b0;

    // A head's decision time is registered two cycles after the head or the
    // announcement moves, so its flag is cleared for those cycles too.
    moved_a <= {moved_a[0], desc_pop_a || create};
    moved_b <= {moved_b[0], desc_pop_b || create};

    if (desc_pop_a || create || |moved_a)
      waited_a <= 1'b0;
    else if (check == CHECK_A)
      waited_a <= check_passed;

    if (desc_pop_b || create || |moved_b)
      waited_b <= 1'b0;
    else if (check == CHECK_B)
      waited_b <= check_passed;

    // timeout_ticks follows the new codeword a cycle after its creation
    created <= create;
    if (predicted_moves || created)
      timed_out <= 1'b0;
    else if (check == CHECK_TIMEOUT)
      timed_out <= check_passed;

    if (pending_moves)
      pending_due <= 1'b0;
    else if (check == CHECK_PENDING)
      pending_due <= check_passed && pending_count != '0;

    if (queue_pop) begin
      launch_checked <= 1'b0;
      launch_expired <= 1'b0;
    end else if (check == CHECK_LAUNCH && launch_valid) begin
      launch_checked <= 1'b1;
      launch_expired <= check_passed;
    end

    if (check == CHECK_RUNNING) begin
      checked_index <= scan_index;
      scan_index    <= (32'(scan_index) == RUNNING_SLOTS - 1) ? '0 : scan_index + 1'b1;
      scan_expired  <= running_valid[scan_index] && check_passed
                       && !(done_valid && done_tag == running_tag[scan_index]);
    end

    if (reset) begin
      check          <= CHECK_A;
      scan_index     <= '0;
      scan_expired   <= 1'b0;
      waited_a       <= 1'b0;
      waited_b       <= 1'b0;
      moved_a        <= '0;
      moved_b        <= '0;
      timed_out      <= 1'b0;
      created        <= 1'b0;
      pending_due    <= 1'b0;
      launch_checked <= 1'b0;
      launch_expired <= 1'b0;
    end
  end

  // ===========================================================================
  // Copies of each codeword, for the statistics event and capture
  // ===========================================================================
  // Taken when the codeword is decided, because the heads move on before its
  // entry is created, and written with the entry, whose local index is known
  // only after the flush. The entry's previous codeword is past its cutoff.
  // An absent copy keeps its descriptor's fields, which the loader zeroes.
  copy_t copy_a_memory [ENTRIES];
  copy_t copy_b_memory [ENTRIES];

  copy_t word_copy_a;
  copy_t word_copy_b;

  always_ff @(posedge clk_dec) begin
    if (do_data) begin
      word_copy_a <= {act_use_a, head_a.code, head_a.modulation, head_a.next_modulation,
                      head_a.slot, head_a.syndrome_weight, head_a.magnitude_sum,
                      head_a.noise_weight, head_a.stamp};
      word_copy_b <= {act_use_b, head_b.code, head_b.modulation, head_b.next_modulation,
                      head_b.slot, head_b.syndrome_weight, head_b.magnitude_sum,
                      head_b.noise_weight, head_b.stamp};
    end
    if (create) begin
      copy_a_memory[create_index] <= word_copy_a;
      copy_b_memory[create_index] <= word_copy_b;
    end
  end

  // ===========================================================================
  // Final result of each codeword
  // ===========================================================================
  // A codeword is final at the done after which its earliest success can no
  // longer be beaten, or at its cutoff. Each entry is finalized once.
  logic [ENTRIES-1:0] entry_final;
  logic               done_final;

  assign done_final = done_known && !entry_final[done_index]
                      && (done_update.success_mask[0]
                          || (done_update.success_mask[1] && done_update.finished_mask[0])
                          || (done_update.success_mask[2] && done_update.finished_mask[0]
                              && (done_update.finished_mask[1] || done_static.retries != 2'd2)));

  // ---------------------------------------------------------------------------
  // cutoff queue, codewords in creation order
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  index;
    logic [23:0] reference_time;
  } cutoff_t;

  cutoff_t     cutoff_head;
  cutoff_t     cutoff_push_data;
  logic        cutoff_not_empty;
  logic        cutoff_full;
  logic [4:0]  unused_cutoff_fill;
  logic        cutoff_pop;
  logic [23:0] cutoff_elapsed;
  logic        cutoff_settled;
  logic        cutoff_due;
  logic        cutoff_take;

  assign cutoff_push_data.index          = create_index;
  assign cutoff_push_data.reference_time = word_time;

  sched_fifo #(.WIDTH($bits(cutoff_t)), .DEPTH_LOG2(4)) cutoff_queue (
    .clk       (clk_dec),
    .reset     (reset),
    .push      (create),
    .push_data (cutoff_push_data),
    .pop       (cutoff_pop),
    .head      (cutoff_head),
    .not_empty (cutoff_not_empty),
    .full      (cutoff_full),
    .fill      (unused_cutoff_fill)
  );

  // The elapsed time is registered, so it belongs to the head of the cycle
  // before and is used only when the head did not change.
  always_ff @(posedge clk_dec) begin
    cutoff_elapsed <= time_now - cutoff_head.reference_time;
    cutoff_settled <= !cutoff_pop && !(create && !cutoff_not_empty) && !reset;
  end

  assign cutoff_due  = cutoff_settled && cutoff_not_empty && !cutoff_elapsed[23]
                       && !below(cutoff_elapsed, 24'(CUTOFF_TICKS));
  assign cutoff_take = cutoff_due && !entry_final[cutoff_head.index] && !done_final;
  assign cutoff_pop  = cutoff_due && (entry_final[cutoff_head.index] || cutoff_take) && !reset;

  // ---------------------------------------------------------------------------
  // finalization, one entry per cycle
  // ---------------------------------------------------------------------------
  logic        final_valid;
  logic        final_at_cutoff;
  logic [3:0]  final_index;
  logic [23:0] final_time;

  always_ff @(posedge clk_dec) begin
    final_valid     <= (done_final || cutoff_take) && !reset;
    final_at_cutoff <= !done_final;
    final_index     <= done_final ? done_index : cutoff_head.index;
    final_time      <= cutoff_head.reference_time;

    if (done_final)
      entry_final[done_index] <= 1'b1;
    if (cutoff_take)
      entry_final[cutoff_head.index] <= 1'b1;
    if (create)
      entry_final[create_index] <= 1'b0;
    if (reset)
      entry_final <= '0;
  end

  static_t    final_static;
  result_t    final_result;
  copy_t      final_copy_a;
  copy_t      final_copy_b;
  logic [1:0] final_kept;
  logic [5:0] final_iterations;
  logic       final_failed;
  logic       unused_final;

  assign final_static    = static_memory[final_index];
  assign final_result    = result_memory[final_index];
  assign final_copy_a    = copy_a_memory[final_index];
  assign final_copy_b    = copy_b_memory[final_index];
  assign unused_final    = ^{final_static.local_seq, final_static.credit_modulation, final_static.retries, final_static.follows_data,
                             final_static.after_jump, final_result.attempts, final_result.source, final_result.success,
                             final_result.iterations, final_result.code};

  // kept attempt, 3 for none; iterations up to and including it
  always_comb begin
    if (final_result.success_mask[0])
      final_kept = 2'd0;
    else if (final_result.success_mask[1])
      final_kept = 2'd1;
    else if (final_result.success_mask[2])
      final_kept = 2'd2;
    else
      final_kept = 2'd3;
    final_iterations = 6'(final_result.first_iterations)
                       + (final_kept != 2'd0 ? 6'(final_result.summed_iterations) : 6'd0)
                       + (final_kept[1] ? 6'(final_result.other_iterations) : 6'd0);
    final_failed = final_kept == 2'd3;
  end

  // ---------------------------------------------------------------------------
  // capture offer, in the cycle of a failed codeword's event
  // ---------------------------------------------------------------------------
  assign capture_offer_valid = final_valid && final_at_cutoff && final_failed && !reset;

  always_comb begin
    capture_offer                   = '0;
    capture_offer.seq               = final_static.seq;
    capture_offer.code              = final_static.code;
    capture_offer.present           = {final_copy_b.present, final_copy_a.present};
    capture_offer.first_source      = final_static.first_source == SOURCE_B;
    capture_offer.retries           = final_result.finished_mask[2:1];
    capture_offer.reference_branch  = final_static.reference_b;
    capture_offer.code_mismatch     = final_static.code_mismatch;
    capture_offer.code_a            = final_copy_a.code;
    capture_offer.code_b            = final_copy_b.code;
    capture_offer.no_evidence       = final_static.no_evidence;
    capture_offer.consistent_a      = final_static.consistent_a;
    capture_offer.consistent_b      = final_static.consistent_b;
    capture_offer.cleaner           = final_static.cleaner_b;
    capture_offer.first_iterations  = final_result.first_iterations;
    capture_offer.summed_iterations = final_result.summed_iterations;
    capture_offer.other_iterations  = final_result.other_iterations;
    capture_offer.syndrome_weight_a = final_copy_a.syndrome_weight;
    capture_offer.magnitude_sum_a   = final_copy_a.magnitude_sum;
    capture_offer.syndrome_weight_b = final_copy_b.syndrome_weight;
    capture_offer.magnitude_sum_b   = final_copy_b.magnitude_sum;
    capture_offer.noise_weight_a    = final_copy_a.noise_weight;
    capture_offer.noise_weight_b    = final_copy_b.noise_weight;
    capture_offer.stamp_a           = final_copy_a.stamp;
    capture_offer.stamp_b           = final_copy_b.stamp;
    capture_offer.reference_time    = final_time;
    capture_offer.slot_a            = final_copy_a.slot;
    capture_offer.slot_b            = final_copy_b.slot;
    capture_offer.modulation_a        = final_copy_a.present ? final_copy_a.modulation : 2'd0;
    capture_offer.modulation_b        = final_copy_b.present ? final_copy_b.modulation : 2'd0;
    capture_offer.next_modulation_a   = final_copy_a.present ? final_copy_a.next_modulation : 2'd0;
    capture_offer.next_modulation_b   = final_copy_b.present ? final_copy_b.next_modulation : 2'd0;
    capture_offer.decided_modulation  = final_static.modulation;
    capture_offer.modulation_mismatch = final_copy_a.present && final_copy_b.present
                                        && final_copy_a.modulation != final_copy_b.modulation;
  end

  // ---------------------------------------------------------------------------
  // statistics events
  // ---------------------------------------------------------------------------
  // Every empty event is alike, so an announced empty frame only adds to a
  // count that drains in cycles without a data event.
  logic [4:0] empty_owed;
  logic       empty_event;

  // A copy's syndrome weight counts only when its identifier is the decided
  // code, so the overruled copy of a mismatched codeword counts nowhere.
  logic counted_a;
  logic counted_b;

  assign counted_a = final_copy_a.present && final_copy_a.code == final_static.code
                     && final_copy_a.modulation == final_static.modulation;
  assign counted_b = final_copy_b.present && final_copy_b.code == final_static.code
                     && final_copy_b.modulation == final_static.modulation;

  assign empty_event = empty_owed != '0 && !final_valid;

  always_ff @(posedge clk_dec) begin
    if (reset)
      empty_owed <= '0;
    else
      empty_owed <= empty_owed + 5'(push_pending) - 5'(empty_event);

    stats_event_valid <= (final_valid || empty_event) && !reset;
    stats_event       <= '0;
    if (final_valid) begin
      stats_event.code             <= final_static.code[0];
      stats_event.outcome          <= final_failed ? OUTCOME_FAILED : {1'b0, final_kept};
      stats_event.decoded          <= |final_result.finished_mask;
      stats_event.modulation       <= final_static.modulation;
      stats_event.iterations       <= final_iterations;
      stats_event.syndrome_a_valid <= counted_a;
      stats_event.syndrome_a       <= counted_a ? final_copy_a.syndrome_weight : 10'd0;
      stats_event.syndrome_b_valid <= counted_b;
      stats_event.syndrome_b       <= counted_b ? final_copy_b.syndrome_weight : 10'd0;
      stats_event.capture_dropped  <= capture_offer_valid && capture_enable && stage_busy;
    end else
      stats_event.outcome <= OUTCOME_EMPTY;
  end

  // ===========================================================================
  // Error flags
  // ===========================================================================
  logic hd_stray;
  assign hd_stray = hd_valid && !(done_valid && done_tag == hd_tag) && gate_tag != hd_tag;

  always_ff @(posedge clk_dec) begin
    if (scan_abort || launch_drop)
      errors[ERROR_CUTOFF] <= 1'b1;
    if (ready_count > 4'(READY_QUEUE_BOUND))
      errors[ERROR_READY_BOUND] <= 1'b1;
    if ((state == S_DISPATCH && !word_job_pushed && queue_full) || (ledger_state == L_GRANT && queue_full))
      errors[ERROR_JOB_QUEUE] <= 1'b1;
    if ((create && (ledger_full || cutoff_full)) || ledger_orphan)
      errors[ERROR_LEDGER] <= 1'b1;
    if (done_valid && !done_known)
      errors[ERROR_UNKNOWN_TAG] <= 1'b1;
    if (announce_full && (state == S_ANNOUNCE || (state == S_SCAN && pending_due)))
      errors[ERROR_ANNOUNCE] <= 1'b1;
    if (done_valid && !done_running)
      errors[ERROR_RUNNING] <= 1'b1;
    if (hd_stray)
      errors[ERROR_HD_ORDER] <= 1'b1;
    if (reset)
      errors <= '0;
  end

`ifndef SYNTHESIS
  // ===========================================================================
  // Simulation checks
  // ===========================================================================
  logic [ENTRIES-1:0] first_outstanding;

  always @(posedge clk_dec) begin
    if (reset)
      first_outstanding <= '0;
    else begin
      if (create)
        first_outstanding[create_index] <= 1'b1;
      if (done_known && done_attempt == 2'd0)
        first_outstanding[done_index] <= 1'b0;
      if (launch_drop && launch_job.tag[7:6] == 2'd0)
        first_outstanding[launch_job.tag[3:0]] <= 1'b0;
    end

    if (!reset) begin
      assert (!(scan_abort || launch_drop))
        else $error("scheduler: attempt %02h still %s at its cutoff",
                    scan_abort ? running_tag[checked_index] : launch_job.tag,
                    scan_abort ? "running" : "queued");
      assert (ready_count <= 4'(READY_QUEUE_BOUND))
        else $error("scheduler: %0d first decodes wait, above the bound of %0d", ready_count,
                    READY_QUEUE_BOUND);
      assert (!(create && ledger_full))
        else $error("scheduler: ledger queue overflow");
      assert (!(create && first_outstanding[create_index]))
        else $error("scheduler: entry %0d reused before its first decode finished", create_index);
      assert (!(done_valid && !done_known))
        else $error("scheduler: done for unknown tag %02h", done_tag);
      assert (!hd_stray)
        else $error("scheduler: hard decisions of tag %02h outside its job", hd_tag);
      assert (!(create && (cutoff_full || (entry_valid[create_index] && !entry_final[create_index]))))
        else $error("scheduler: entry %0d reused before its statistics event", create_index);
      assert (!(push_pending && &empty_owed))
        else $error("scheduler: owed empty events overflow");
    end
  end

  // ---------------------------------------------------------------------------
  // readout length by the job's code
  // ---------------------------------------------------------------------------
  // Every job, aborted ones too, returns one column per information column of
  // its own code (20 for rate 5/6, 18 for rate 3/4) before the next done.
  logic       readout_open;
  logic [7:0] readout_tag;
  int         readout_expected;
  int         readout_seen;

  always @(posedge clk_dec) begin
    logic       open;
    logic [7:0] tag;
    int         expected;
    int         seen;
    open     = readout_open;
    tag      = readout_tag;
    expected = readout_expected;
    seen     = readout_seen;
    if (!reset && done_valid) begin
      assert (!open || seen == expected)
        else $error("scheduler: tag %02h returned %0d hard-decision columns, its code has %0d",
                    tag, seen, expected);
      open     = done_known;
      tag      = done_tag;
      seen     = 0;
      expected = (done_static.code == CODE_R34) ? 18 : 20;
    end
    if (!reset && hd_valid && open && hd_tag == tag) begin
      assert (int'(hd_column) == seen && seen < expected)
        else $error("scheduler: tag %02h column %0d out of order or beyond its code's %0d",
                    hd_tag, hd_column, expected);
      seen++;
    end
    readout_open     <= open && !reset;
    readout_tag      <= tag;
    readout_expected <= expected;
    readout_seen     <= seen;
  end
`endif

endmodule
