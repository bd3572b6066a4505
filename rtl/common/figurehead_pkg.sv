// ============================================================================
// figurehead_pkg.sv
// Shared types and constants of the receive image
// ============================================================================

package figurehead_pkg;

  // ---------------------------------------------------------------------------
  // code and codeword geometry
  // ---------------------------------------------------------------------------
  localparam int Z              = 96;
  localparam int BLOCK_COLUMNS  = 24;
  localparam int INFO_COLUMNS   = 20;
  localparam int CODEWORD_BITS  = Z * BLOCK_COLUMNS;
  localparam int INFO_BITS      = Z * INFO_COLUMNS;
  localparam int SYMBOLS        = CODEWORD_BITS / 8;
  localparam int BANK_SLOTS     = 21;

  localparam int CHANNEL_WIDTH  = 5;
  localparam int SUMMED_WIDTH   = 6;
  localparam int POSTERIOR_WIDTH = 8;
  localparam int MESSAGE_WIDTH  = 6;

  localparam int BANK_WORD_BITS = Z * CHANNEL_WIDTH;
  localparam int CHAN_WORD_BITS = Z * SUMMED_WIDTH;

  localparam logic [3:0] CODE_R56 = 4'd0;
  localparam logic [3:0] CODE_R34 = 4'd1;

  // ---------------------------------------------------------------------------
  // modulations, header flag bits 1:0 and 3:2
  // ---------------------------------------------------------------------------
  localparam logic [1:0] MOD_QAM256 = 2'd0;
  localparam logic [1:0] MOD_QAM64  = 2'd1;
  localparam logic [1:0] MOD_QAM16  = 2'd2;
  localparam logic [1:0] MOD_QPSK   = 2'd3;

  // bits per symbol
  function automatic int unsigned mod_bits(logic [1:0] modulation);
    case (modulation)
      MOD_QAM256: return 8;
      MOD_QAM64:  return 6;
      MOD_QAM16:  return 4;
      default:    return 2;
    endcase
  endfunction

  // symbols per codeword, 2,304 / bits
  function automatic int unsigned mod_symbols(logic [1:0] modulation);
    case (modulation)
      MOD_QAM256: return 288;
      MOD_QAM64:  return 384;
      MOD_QAM16:  return 576;
      default:    return 1152;
    endcase
  endfunction

  // link frame bytes, 8 + 3 x symbols + 2
  function automatic int unsigned mod_frame_bytes(logic [1:0] modulation);
    return 10 + 3 * mod_symbols(modulation);
  endfunction

  // ---------------------------------------------------------------------------
  // sources
  // ---------------------------------------------------------------------------
  localparam logic [1:0] SOURCE_A      = 2'd0;
  localparam logic [1:0] SOURCE_B      = 2'd1;
  localparam logic [1:0] SOURCE_SUMMED = 2'd2;
  localparam logic [1:0] SOURCE_NONE   = 2'd3;

  // ---------------------------------------------------------------------------
  // timing, in 10 ns ticks of the time base
  // ---------------------------------------------------------------------------
  localparam int TIME_WIDTH        = 24;
  localparam int PERIOD_TICKS      = 1152;

  // codeword period of a modulation, 40 ticks per symbol
  function automatic logic [12:0] mod_period_ticks(logic [1:0] modulation);
    case (modulation)
      MOD_QAM256: return 13'd1152;
      MOD_QAM64:  return 13'd1536;
      MOD_QAM16:  return 13'd2304;
      default:    return 13'd4608;
    endcase
  endfunction
  localparam int SKEW_WINDOW_TICKS = 400;
  localparam int DESC_PATH_TICKS   = 32;
  localparam int CUTOFF_TICKS      = 11800;
  localparam int LATENCY_TICKS     = 12000;
  localparam int EMPTY_TIMEOUT_TICKS = 832;
  localparam int OFFSET_FRACTION   = 8;

  // ---------------------------------------------------------------------------
  // receive descriptor, one per accepted frame
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] seq;
    logic [4:0]  slot;
    logic [3:0]  code;
    logic [1:0]  modulation;
    logic [1:0]  next_modulation;
    logic        payload_ok;
    logic [23:0] stamp;
    logic [9:0]  syndrome_weight;
    logic [15:0] magnitude_sum;
    logic [15:0] noise_weight;
  } descriptor_t;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);

  // ---------------------------------------------------------------------------
  // announcement of one output frame, dec to sys
  // ---------------------------------------------------------------------------
  // A frame with data reads its payload and status at its local index. A
  // frame decided from copies of two modulations without evidence carries
  // the period difference by which it may be sent later, and the next frame
  // says whether its start time calls for that.
  typedef struct packed {
    logic [15:0] seq;
    logic [23:0] reference_time;
    logic        empty;
    logic [3:0]  index;
    logic [11:0] defer_ticks;
    logic        defer_previous;
  } announce_t;

  localparam int ANNOUNCE_BITS = $bits(announce_t);

  // ---------------------------------------------------------------------------
  // status of one output frame, written by the scheduler, read at send time
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0] source;
    logic       success;
    logic [3:0] iterations;
    logic [1:0] modulation;
    logic [1:0] code;
    logic       code_mismatch;
    logic       no_evidence;
    logic [1:0] attempts;
  } frame_status_t;

  localparam int FRAME_STATUS_BITS = $bits(frame_status_t);

  // ---------------------------------------------------------------------------
  // statistics event of one output frame, dec to sys
  // ---------------------------------------------------------------------------
  // The event is 36 bits, one block RAM word of the statistics event FIFO,
  // so the code is its identifier's low bit: only 0 and 1 are accepted.
  // Iterations are the sum of at most three attempts, 0 to 24.
  typedef struct packed {
    logic       code;
    logic [1:0] modulation;
    logic [2:0] outcome;
    logic       decoded;
    logic [5:0] iterations;
    logic       syndrome_a_valid;
    logic [9:0] syndrome_a;
    logic       syndrome_b_valid;
    logic [9:0] syndrome_b;
    logic       capture_dropped;
  } stats_event_t;

  localparam int STATS_EVENT_BITS = $bits(stats_event_t);

  localparam logic [2:0] OUTCOME_FIRST  = 3'd0;
  localparam logic [2:0] OUTCOME_SUMMED = 3'd1;
  localparam logic [2:0] OUTCOME_OTHER  = 3'd2;
  localparam logic [2:0] OUTCOME_FAILED = 3'd3;
  localparam logic [2:0] OUTCOME_EMPTY  = 3'd4;

  // ---------------------------------------------------------------------------
  // host register map, byte addresses
  // ---------------------------------------------------------------------------
  localparam logic [15:0] DEVICE_BLOCK_BASE = 16'h0000;
  localparam logic [15:0] STATS_BLOCK_BASE  = 16'h0100;
  localparam logic [15:0] HRAM_BUFFER_BASE  = 16'h0200;
  localparam int          HRAM_BUFFER_WORDS = 64;

  // ---------------------------------------------------------------------------
  // HyperRAM map, byte addresses
  // ---------------------------------------------------------------------------
  // Histogram 5 holds the per-profile totals: bin 4 x profile + kind, with
  // profile {modulation, code} and the kinds below.
  localparam int HISTOGRAMS      = 6;
  localparam int PROFILE_TOTALS  = 5;
  localparam int PROFILE_BINS    = 32;
  localparam int CAPTURE_RECORDS = 2048;
  localparam int RECORD_STRIDE   = 'hC00;
  localparam int RECORD_WORDS    = 736;
  localparam int TOTALS_BASE     = 'h600000;
  localparam int TOTALS_STRIDE   = 'h100;

  localparam logic [1:0] PROFILE_DATA   = 2'd0;
  localparam logic [1:0] PROFILE_FIRST  = 2'd1;
  localparam logic [1:0] PROFILE_RETRY  = 2'd2;
  localparam logic [1:0] PROFILE_LOSS   = 2'd3;

endpackage
