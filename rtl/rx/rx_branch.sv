// ============================================================================
// rx_branch.sv
// One branch's receive path up to the clk_dec crossing
// ============================================================================

module rx_branch
  import figurehead_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int BRANCH = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                      rx_clk,
  input  logic [3:0]                rx_data,
  input  logic                      rx_reset_request,
  output logic                      activity_toggle,
  input  logic [23:0]               time_gray,
  output logic                      link_locked,
  output logic                      rx_reset,
  output logic                      llr_valid,
  output logic [39:0]               llr,
  output logic                      desc_dropped,
  output logic [15:0]               desc_dropped_count,
  output logic [31:0]               training_status,
  output logic                      frame_accepted,
  output descriptor_t               frame_descriptor,

  input  logic                      dec_clk,
  input  logic                      dec_reset,
  input  logic                      bank_rd_en,
  input  logic [4:0]                bank_rd_slot,
  input  logic [4:0]                bank_rd_column,
  output logic [BANK_WORD_BITS-1:0] bank_rd_data,
  output logic                      desc_valid,
  input  logic                      desc_pop,
  output descriptor_t               desc_data
);

  // Pins to the byte aligner output, less the time base synchronizer delay.
  // The top-level testbench measured the stamp against the launch of the last
  // payload byte's last bit and found it 2 to 3 ticks early with 4, so 1
  // centres it.
  localparam int STAMP_LATENCY = 1;

  localparam int DESC_FIFO_DEPTH_LOG2 = 3;

  // --------------------------------------------------------------------------
  // Clock activity, reset and time base
  // --------------------------------------------------------------------------
  // No reset here: the clock monitor must see this toggle while it holds the
  // domain in reset.
  logic activity;
  initial activity = 1'b0;
  always_ff @(posedge rx_clk)
    activity <= ~activity;
  assign activity_toggle = activity;

  reset_sync rx_reset_synchronizer (
    .clk           (rx_clk),
    .reset_request (rx_reset_request),
    .reset         (rx_reset)
  );

  // The time base stays in Gray code here, one register after its
  // synchronizer as the binary value of the other domains is, and the framer
  // decodes the stamp alone.
  logic [23:0] time_gray_sync;
  logic [23:0] time_gray_now;

  sync_bits #(.WIDTH(24)) time_synchronizer (
    .clk      (rx_clk),
    .async_in (time_gray),
    .sync_out (time_gray_sync)
  );

  always_ff @(posedge rx_clk)
    time_gray_now <= time_gray_sync;

  // --------------------------------------------------------------------------
  // Link receiver
  // --------------------------------------------------------------------------
  logic        frame_begin;
  logic [3:0]  frame_code;
  logic [1:0]  frame_modulation;
  logic [4:0]  frame_slot;
  logic [15:0] noise_weight;
  logic        symbol_valid;
  logic [11:0] symbol_i;
  logic [11:0] symbol_q;
  logic        rank_valid;
  logic [9:0]  syndrome_weight;
  logic [15:0] magnitude_sum;
  logic        framer_push;
  logic        descriptor_push;
  descriptor_t descriptor;

  link_rx #(
    .STAMP_LATENCY (STAMP_LATENCY)
  ) link (
    .clk                  (rx_clk),
    .reset                (rx_reset),
    .pins                 (rx_data),
    .time_gray            (time_gray_now),
    .locked               (link_locked),
    .training_status      (training_status),
    .frame_begin          (frame_begin),
    .frame_code           (frame_code),
    .frame_modulation     (frame_modulation),
    .frame_slot           (frame_slot),
    .noise_weight         (noise_weight),
    .symbol_valid         (symbol_valid),
    .symbol_i             (symbol_i),
    .symbol_q             (symbol_q),
    .rank_valid           (rank_valid),
    .rank_syndrome_weight (syndrome_weight),
    .rank_magnitude_sum   (magnitude_sum),
    .descriptor_push      (framer_push),
    .descriptor           (descriptor)
  );

  // --------------------------------------------------------------------------
  // Demapper, regrouping, bank and ranking
  // --------------------------------------------------------------------------
  logic        symbol_llr_valid;
  logic [39:0] symbol_llr;

  soft_demapper demapper (
    .clk           (rx_clk),
    .reset         (rx_reset),
    .weight_load   (frame_begin),
    .weight_in     (noise_weight),
    .modulation_in (frame_modulation),
    .symbol_valid  (symbol_valid),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q),
    .llr_valid     (symbol_llr_valid),
    .llr           (symbol_llr)
  );

  // Every later stage takes groups of eight LLRs in codeword order, as it
  // took one 256-QAM symbol. The ranking registers its input, so it takes the
  // group a cycle ahead, which keeps the descriptor push where it was before
  // the regrouping.
  logic        group_ahead_valid;
  logic [39:0] group_ahead_llr;

  llr_regroup regroup (
    .clk               (rx_clk),
    .reset             (rx_reset),
    .frame_begin       (frame_begin),
    .frame_modulation  (frame_modulation),
    .symbol_valid      (symbol_llr_valid),
    .symbol_llr        (symbol_llr),
    .group_valid       (llr_valid),
    .group_llr         (llr),
    .group_ahead_valid (group_ahead_valid),
    .group_ahead_llr   (group_ahead_llr)
  );

  softbit_bank bank (
    .write_clk   (rx_clk),
    .write_reset (rx_reset),
    .frame_begin (frame_begin),
    .frame_slot  (frame_slot),
    .llr_valid   (llr_valid),
    .llr         (llr),
    .read_clk    (dec_clk),
    .read_enable (bank_rd_en),
    .read_slot   (bank_rd_slot),
    .read_column (bank_rd_column),
    .read_data   (bank_rd_data)
  );

  branch_rank rank (
    .clk             (rx_clk),
    .reset           (rx_reset),
    .frame_begin     (frame_begin),
    .frame_code      (frame_code),
    .symbol_valid    (group_ahead_valid),
    .symbol_llr      (group_ahead_llr),
    .rank_valid      (rank_valid),
    .syndrome_weight (syndrome_weight),
    .magnitude_sum   (magnitude_sum)
  );

  // --------------------------------------------------------------------------
  // Descriptor crossing to clk_dec
  // --------------------------------------------------------------------------
  // A push registered in the cycle before the reset rises is refused by the
  // FIFO, so it is dropped here too and never counts as a descriptor.
  assign descriptor_push = framer_push && !rx_reset;

  logic [DESCRIPTOR_BITS-1:0] desc_bits;
  logic                       desc_full;

  async_fifo #(
    .WIDTH      (DESCRIPTOR_BITS),
    .DEPTH_LOG2 (DESC_FIFO_DEPTH_LOG2)
  ) descriptor_fifo (
    .write_clk    (rx_clk),
    .write_reset  (rx_reset),
    .write_enable (descriptor_push),
    .write_data   (descriptor),
    .write_full   (desc_full),
    .read_clk     (dec_clk),
    .read_reset   (dec_reset),
    .read_enable  (desc_pop),
    .read_drain   (1'b0),
    .read_data    (desc_bits),
    .read_valid   (desc_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_fill    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign desc_data = descriptor_t'(desc_bits);

  // every frame that the FIFO accepts, for the quality report
  assign frame_accepted   = descriptor_push && !rx_reset;
  assign frame_descriptor = descriptor;

  // descriptors refused by a full FIFO
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      desc_dropped       <= 1'b0;
      desc_dropped_count <= '0;
    end else begin
      desc_dropped <= descriptor_push && desc_full;
      if (descriptor_push && desc_full && desc_dropped_count != 16'hFFFF)
        desc_dropped_count <= desc_dropped_count + 1'b1;
    end
  end

`ifdef FIGUREHEAD_SIM
  // --------------------------------------------------------------------------
  // Descriptor FIFO bound
  // --------------------------------------------------------------------------
  // The fill seen by the write side runs a few cycles behind the pops, far
  // less than the spacing of two pushes.
  localparam int DESC_FIFO_BOUND = 1;

  logic [DESC_FIFO_DEPTH_LOG2:0] write_side_fill;

  assign write_side_fill = descriptor_fifo.write_pointer - descriptor_fifo.read_pointer_at_write;

  always @(posedge rx_clk)
    if (!rx_reset && descriptor_push)
      assert (write_side_fill <= (DESC_FIFO_DEPTH_LOG2 + 1)'(DESC_FIFO_BOUND))
        else $error("rx_branch %0d: descriptor pushed onto %0d waiting, above the bound of %0d", BRANCH,
                    write_side_fill, DESC_FIFO_BOUND);
`endif

endmodule
