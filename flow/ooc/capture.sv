// ============================================================================
// capture.sv
// Out-of-context wrapper of the capture read port and staging
// ============================================================================

// The combiner is included so that its held capture words feed the loader's
// word selection as they do in the image.
module capture_ooc
  import figurehead_pkg::*;
  import capture_pkg::*;
(
  input  logic                      clk_dec,
  input  logic                      dec_reset,
  input  logic                      chan_rd_en,
  input  logic [1:0]                chan_rd_source,
  input  logic [4:0]                chan_rd_slot_a,
  input  logic [4:0]                chan_rd_slot_b,
  input  logic [4:0]                chan_rd_column,
  output logic [CHAN_WORD_BITS-1:0] chan_rd_llr,
  output logic                      bank_a_rd_en,
  output logic [4:0]                bank_a_rd_slot,
  output logic [4:0]                bank_a_rd_column,
  input  logic [BANK_WORD_BITS-1:0] bank_a_rd_data,
  output logic                      bank_b_rd_en,
  output logic [4:0]                bank_b_rd_slot,
  output logic [4:0]                bank_b_rd_column,
  input  logic [BANK_WORD_BITS-1:0] bank_b_rd_data,
  input  logic                      capture_offer_valid,
  input  capture_offer_t            capture_offer,
  input  logic                      capture_enable,
  output logic                      stage_busy,
  output logic                      stage_handover,

  input  logic                      clk_sys,
  input  logic                      stage_release,
  input  logic                      read_enable,
  input  logic [9:0]                read_address,
  output logic [31:0]               read_data
);

  // The read request and data are registered as the writer registers them,
  // so that the address arithmetic and the word selection are timed paths.
  logic        stage_read_enable;
  logic [9:0]  stage_read_address;
  logic [31:0] stage_read_data;

  always_ff @(posedge clk_sys) begin
    stage_read_enable  <= read_enable;
    stage_read_address <= read_address;
    read_data          <= stage_read_data;
  end

  logic                      capture_rd_request;
  logic [4:0]                capture_rd_slot_a;
  logic [4:0]                capture_rd_slot_b;
  logic [4:0]                capture_rd_column;
  logic                      capture_rd_grant;
  logic                      capture_rd_valid;
  logic [BANK_WORD_BITS-1:0] capture_rd_data_a;
  logic [BANK_WORD_BITS-1:0] capture_rd_data_b;

  combiner combine (
    .dec_clk (clk_dec), .chan_rd_en, .chan_rd_source, .chan_rd_slot_a, .chan_rd_slot_b,
    .chan_rd_column, .chan_rd_llr, .bank_a_rd_en, .bank_a_rd_slot, .bank_a_rd_column,
    .bank_a_rd_data, .bank_b_rd_en, .bank_b_rd_slot, .bank_b_rd_column, .bank_b_rd_data,
    .capture_rd_request, .capture_rd_slot_a, .capture_rd_slot_b, .capture_rd_column,
    .capture_rd_grant, .capture_rd_valid, .capture_rd_data_a, .capture_rd_data_b
  );

  capture_stage stage (
    .clk_dec, .dec_reset, .capture_offer_valid, .capture_offer, .capture_enable, .stage_busy,
    .capture_rd_request, .capture_rd_slot_a, .capture_rd_slot_b, .capture_rd_column,
    .capture_rd_grant, .capture_rd_valid, .capture_rd_data_a, .capture_rd_data_b,
    .stage_handover, .clk_sys, .stage_release, .stage_read_enable, .stage_read_address,
    .stage_read_data
  );

endmodule
