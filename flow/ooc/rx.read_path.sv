// ============================================================================
// rx.read_path.sv
// Both banks' read sides and the combiner for timing
// ============================================================================

// The decoder and capture requests are registered here as their sources
// register them, so that the address selection into the block RAMs is timed.
module rx_read_path
  import figurehead_pkg::*;
(
  input  logic                      rx_a_clk,
  input  logic                      rx_b_clk,
  input  logic [1:0]                write_reset,
  input  logic [1:0]                frame_begin,
  input  logic [4:0]                frame_slot [2],
  input  logic [1:0]                llr_valid,
  input  logic [39:0]               llr [2],

  input  logic                      dec_clk,
  input  logic                      chan_rd_en,
  input  logic [1:0]                chan_rd_source,
  input  logic [4:0]                chan_rd_slot_a,
  input  logic [4:0]                chan_rd_slot_b,
  input  logic [4:0]                chan_rd_column,
  output logic [CHAN_WORD_BITS-1:0] chan_rd_llr,

  input  logic                      capture_rd_request,
  input  logic [4:0]                capture_rd_slot_a,
  input  logic [4:0]                capture_rd_slot_b,
  input  logic [4:0]                capture_rd_column,
  output logic                      capture_rd_grant,
  output logic                      capture_rd_valid,
  output logic [BANK_WORD_BITS-1:0] capture_rd_data_a,
  output logic [BANK_WORD_BITS-1:0] capture_rd_data_b
);

  logic       request_en;
  logic [1:0] request_source;
  logic [4:0] request_slot_a;
  logic [4:0] request_slot_b;
  logic [4:0] request_column;

  logic       capture_request;
  logic [4:0] capture_slot_a;
  logic [4:0] capture_slot_b;
  logic [4:0] capture_column;

  always_ff @(posedge dec_clk) begin
    request_en      <= chan_rd_en;
    request_source  <= chan_rd_source;
    request_slot_a  <= chan_rd_slot_a;
    request_slot_b  <= chan_rd_slot_b;
    request_column  <= chan_rd_column;
    capture_request <= capture_rd_request;
    capture_slot_a  <= capture_rd_slot_a;
    capture_slot_b  <= capture_rd_slot_b;
    capture_column  <= capture_rd_column;
  end

  logic                      bank_rd_en     [2];
  logic [4:0]                bank_rd_slot   [2];
  logic [4:0]                bank_rd_column [2];
  logic [BANK_WORD_BITS-1:0] bank_rd_data   [2];

  combiner combine (
    .dec_clk            (dec_clk),
    .chan_rd_en         (request_en),
    .chan_rd_source     (request_source),
    .chan_rd_slot_a     (request_slot_a),
    .chan_rd_slot_b     (request_slot_b),
    .chan_rd_column     (request_column),
    .chan_rd_llr        (chan_rd_llr),
    .bank_a_rd_en       (bank_rd_en[0]),
    .bank_a_rd_slot     (bank_rd_slot[0]),
    .bank_a_rd_column   (bank_rd_column[0]),
    .bank_a_rd_data     (bank_rd_data[0]),
    .bank_b_rd_en       (bank_rd_en[1]),
    .bank_b_rd_slot     (bank_rd_slot[1]),
    .bank_b_rd_column   (bank_rd_column[1]),
    .bank_b_rd_data     (bank_rd_data[1]),
    .capture_rd_request (capture_request),
    .capture_rd_slot_a  (capture_slot_a),
    .capture_rd_slot_b  (capture_slot_b),
    .capture_rd_column  (capture_column),
    .capture_rd_grant   (capture_rd_grant),
    .capture_rd_valid   (capture_rd_valid),
    .capture_rd_data_a  (capture_rd_data_a),
    .capture_rd_data_b  (capture_rd_data_b)
  );

  for (genvar branch = 0; branch < 2; branch++) begin : banks
    softbit_bank bank (
      .write_clk   (branch == 0 ? rx_a_clk : rx_b_clk),
      .write_reset (write_reset[branch]),
      .frame_begin (frame_begin[branch]),
      .frame_slot  (frame_slot[branch]),
      .llr_valid   (llr_valid[branch]),
      .llr         (llr[branch]),
      .read_clk    (dec_clk),
      .read_enable (bank_rd_en[branch]),
      .read_slot   (bank_rd_slot[branch]),
      .read_column (bank_rd_column[branch]),
      .read_data   (bank_rd_data[branch])
    );
  end

endmodule
