// ============================================================================
// combiner.sv
// Channel LLR read from one or both soft-bit banks
// ============================================================================

module combiner
  import figurehead_pkg::*;
(
  input  logic                      dec_clk,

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

  input  logic                      capture_rd_request,
  input  logic [4:0]                capture_rd_slot_a,
  input  logic [4:0]                capture_rd_slot_b,
  input  logic [4:0]                capture_rd_column,
  output logic                      capture_rd_grant,
  output logic                      capture_rd_valid,
  output logic [BANK_WORD_BITS-1:0] capture_rd_data_a,
  output logic [BANK_WORD_BITS-1:0] capture_rd_data_b
);

  // --------------------------------------------------------------------------
  // Bank requests, same cycle
  // --------------------------------------------------------------------------
  // A capture read takes the banks only in a cycle without a decoder read.
  assign capture_rd_grant = capture_rd_request && !chan_rd_en;

  assign bank_a_rd_en     = chan_rd_en ? (chan_rd_source == SOURCE_A || chan_rd_source == SOURCE_SUMMED)
                                       : capture_rd_request;
  assign bank_a_rd_slot   = chan_rd_en ? chan_rd_slot_a : capture_rd_slot_a;
  assign bank_a_rd_column = chan_rd_en ? chan_rd_column : capture_rd_column;

  assign bank_b_rd_en     = chan_rd_en ? (chan_rd_source == SOURCE_B || chan_rd_source == SOURCE_SUMMED)
                                       : capture_rd_request;
  assign bank_b_rd_slot   = chan_rd_en ? chan_rd_slot_b : capture_rd_slot_b;
  assign bank_b_rd_column = chan_rd_en ? chan_rd_column : capture_rd_column;

  // --------------------------------------------------------------------------
  // Sum and register
  // --------------------------------------------------------------------------
  // A bank that was not read returns zero, so one adder per position serves
  // every source. Two channel LLRs of -15 to +15 sum to at most 30 in
  // magnitude, and the six-bit result needs no saturation.
  always_ff @(posedge dec_clk)
    for (int position = 0; position < Z; position++)
      chan_rd_llr[SUMMED_WIDTH*position +: SUMMED_WIDTH] <=
        6'(signed'(bank_a_rd_data[CHANNEL_WIDTH*position +: CHANNEL_WIDTH])) +
        6'(signed'(bank_b_rd_data[CHANNEL_WIDTH*position +: CHANNEL_WIDTH]));

  // --------------------------------------------------------------------------
  // Raw words of a capture read, held until the next one
  // --------------------------------------------------------------------------
  logic [2:0] capture_pipe;

  always_ff @(posedge dec_clk) begin
    capture_pipe <= {capture_pipe[1:0], capture_rd_grant};
    if (capture_pipe[1]) begin
      capture_rd_data_a <= bank_a_rd_data;
      capture_rd_data_b <= bank_b_rd_data;
    end
  end

  assign capture_rd_valid = capture_pipe[2];

endmodule
