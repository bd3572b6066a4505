// ============================================================================
// tb_capture.sv
// Capture staging unit bench top
// ============================================================================

module tb_capture
  import figurehead_pkg::*;
  import capture_pkg::*;
(
  input  logic                      clk_dec,
  input  logic                      dec_reset,

  input  logic                      offer_valid,
  input  logic [15:0]               offer_seq,
  input  logic [3:0]                offer_code,
  input  logic [1:0]                offer_present,
  input  logic                      offer_first_source,
  input  logic [1:0]                offer_retries,
  input  logic                      offer_reference_branch,
  input  logic                      offer_code_mismatch,
  input  logic [3:0]                offer_code_a,
  input  logic [3:0]                offer_code_b,
  input  logic                      offer_no_evidence,
  input  logic                      offer_consistent_a,
  input  logic                      offer_consistent_b,
  input  logic                      offer_cleaner,
  input  logic [1:0]                offer_modulation_a,
  input  logic [1:0]                offer_modulation_b,
  input  logic [1:0]                offer_next_modulation_a,
  input  logic [1:0]                offer_next_modulation_b,
  input  logic [1:0]                offer_decided_modulation,
  input  logic                      offer_modulation_mismatch,
  input  logic [3:0]                offer_first_iterations,
  input  logic [3:0]                offer_summed_iterations,
  input  logic [3:0]                offer_other_iterations,
  input  logic [9:0]                offer_syndrome_weight_a,
  input  logic [15:0]               offer_magnitude_sum_a,
  input  logic [9:0]                offer_syndrome_weight_b,
  input  logic [15:0]               offer_magnitude_sum_b,
  input  logic [15:0]               offer_noise_weight_a,
  input  logic [15:0]               offer_noise_weight_b,
  input  logic [23:0]               offer_stamp_a,
  input  logic [23:0]               offer_stamp_b,
  input  logic [23:0]               offer_reference_time,
  input  logic [4:0]                offer_slot_a,
  input  logic [4:0]                offer_slot_b,
  input  logic                      capture_enable,
  output logic                      stage_busy,

  output logic                      capture_rd_request,
  output logic [4:0]                capture_rd_slot_a,
  output logic [4:0]                capture_rd_slot_b,
  output logic [4:0]                capture_rd_column,
  input  logic                      capture_rd_grant,
  input  logic                      capture_rd_valid,
  input  logic [BANK_WORD_BITS-1:0] capture_rd_data_a,
  input  logic [BANK_WORD_BITS-1:0] capture_rd_data_b,

  output logic                      stage_handover,

  input  logic                      clk_sys,
  input  logic                      stage_release,
  input  logic                      stage_read_enable,
  input  logic [9:0]                stage_read_address,
  output logic [31:0]               stage_read_data
);

  capture_offer_t offer;

  always_comb begin
    offer                   = '0;
    offer.seq               = offer_seq;
    offer.code              = offer_code;
    offer.present           = offer_present;
    offer.first_source      = offer_first_source;
    offer.retries           = offer_retries;
    offer.reference_branch  = offer_reference_branch;
    offer.code_mismatch     = offer_code_mismatch;
    offer.code_a            = offer_code_a;
    offer.code_b            = offer_code_b;
    offer.no_evidence       = offer_no_evidence;
    offer.consistent_a      = offer_consistent_a;
    offer.consistent_b      = offer_consistent_b;
    offer.cleaner           = offer_cleaner;
    offer.modulation_a      = offer_modulation_a;
    offer.modulation_b      = offer_modulation_b;
    offer.next_modulation_a = offer_next_modulation_a;
    offer.next_modulation_b = offer_next_modulation_b;
    offer.decided_modulation  = offer_decided_modulation;
    offer.modulation_mismatch = offer_modulation_mismatch;
    offer.first_iterations  = offer_first_iterations;
    offer.summed_iterations = offer_summed_iterations;
    offer.other_iterations  = offer_other_iterations;
    offer.syndrome_weight_a = offer_syndrome_weight_a;
    offer.magnitude_sum_a   = offer_magnitude_sum_a;
    offer.syndrome_weight_b = offer_syndrome_weight_b;
    offer.magnitude_sum_b   = offer_magnitude_sum_b;
    offer.noise_weight_a    = offer_noise_weight_a;
    offer.noise_weight_b    = offer_noise_weight_b;
    offer.stamp_a           = offer_stamp_a;
    offer.stamp_b           = offer_stamp_b;
    offer.reference_time    = offer_reference_time;
    offer.slot_a            = offer_slot_a;
    offer.slot_b            = offer_slot_b;
  end

  capture_stage stage (
    .clk_dec             (clk_dec),
    .dec_reset           (dec_reset),
    .capture_offer_valid (offer_valid),
    .capture_offer       (offer),
    .capture_enable      (capture_enable),
    .stage_busy          (stage_busy),
    .capture_rd_request  (capture_rd_request),
    .capture_rd_slot_a   (capture_rd_slot_a),
    .capture_rd_slot_b   (capture_rd_slot_b),
    .capture_rd_column   (capture_rd_column),
    .capture_rd_grant    (capture_rd_grant),
    .capture_rd_valid    (capture_rd_valid),
    .capture_rd_data_a   (capture_rd_data_a),
    .capture_rd_data_b   (capture_rd_data_b),
    .stage_handover      (stage_handover),
    .clk_sys             (clk_sys),
    .stage_release       (stage_release),
    .stage_read_enable   (stage_read_enable),
    .stage_read_address  (stage_read_address),
    .stage_read_data     (stage_read_data)
  );

endmodule
