// ============================================================================
// capture_pkg.sv
// Capture offer from the scheduler to the staging buffer
// ============================================================================

package capture_pkg;

  // ---------------------------------------------------------------------------
  // failed codeword offered at its decode cutoff
  // ---------------------------------------------------------------------------
  // The per-copy fields of an absent copy are undefined, and the loader
  // writes them as zero.
  typedef struct packed {
    logic [15:0] seq;
    logic [3:0]  code;
    logic [1:0]  present;
    logic        first_source;
    logic [1:0]  retries;
    logic        reference_branch;
    logic        code_mismatch;
    logic [3:0]  code_a;
    logic [3:0]  code_b;
    logic        no_evidence;
    logic        consistent_a;
    logic        consistent_b;
    logic        cleaner;
    logic [1:0]  modulation_a;
    logic [1:0]  modulation_b;
    logic [1:0]  next_modulation_a;
    logic [1:0]  next_modulation_b;
    logic [1:0]  decided_modulation;
    logic        modulation_mismatch;
    logic [3:0]  first_iterations;
    logic [3:0]  summed_iterations;
    logic [3:0]  other_iterations;
    logic [9:0]  syndrome_weight_a;
    logic [15:0] magnitude_sum_a;
    logic [9:0]  syndrome_weight_b;
    logic [15:0] magnitude_sum_b;
    logic [15:0] noise_weight_a;
    logic [15:0] noise_weight_b;
    logic [23:0] stamp_a;
    logic [23:0] stamp_b;
    logic [23:0] reference_time;
    logic [4:0]  slot_a;
    logic [4:0]  slot_b;
  } capture_offer_t;

  localparam int CAPTURE_OFFER_BITS = $bits(capture_offer_t);

  // ---------------------------------------------------------------------------
  // staging RAM layout, 32-bit words
  // ---------------------------------------------------------------------------
  localparam int HEADER_WORDS   = 16;
  localparam int COLUMN_WORDS   = 15;
  localparam int AREA_WORDS     = 360;
  localparam int BRANCH_B_FIRST = HEADER_WORDS + AREA_WORDS;
  localparam int STAGE_WORDS    = BRANCH_B_FIRST + AREA_WORDS;

endpackage
