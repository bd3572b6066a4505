// ============================================================================
// capture_writer.sv
// Failed-codeword record transfer from staging to HyperRAM
// ============================================================================

module capture_writer
  import figurehead_pkg::*;
(
  input  logic        clk_sys,
  input  logic        reset,
  input  logic        hram_ready,

  input  logic        stage_handover,
  output logic        stage_release,
  output logic        stage_read_enable,
  output logic [9:0]  stage_read_address,
  input  logic [31:0] stage_read_data,

  input  logic [31:0] write_index,
  input  logic [11:0] read_index,
  output logic        record_written,
  output logic        discard_full,
  output logic        discard_busy,

  output logic        request,
  output logic [20:0] request_word_address,
  output logic [6:0]  request_words,
  input  logic        active,
  input  logic        transaction_done,
  input  logic        write_next,
  input  logic [5:0]  write_word,
  output logic [31:0] write_data
);

  // ===========================================================================
  // Record plan
  // ===========================================================================
  // Step 0 writes header word 0 with VALID clear, steps 1 to 12 the body from
  // staging word 16 in bursts of 64 words (16 in the last), and step 13 the
  // whole header with VALID and RECORD_NUMBER.
  localparam int         BODY_FIRST   = 16;
  localparam int         BURST_WORDS  = 64;
  localparam logic [3:0] HEADER_STEP  = 4'd13;
  localparam logic [3:0] LAST_BODY    = 4'd12;
  localparam int         RING_WORDS   = CAPTURE_RECORDS;

  // A record slot is 768 words, so its address is two shifted copies of the
  // slot number rather than a product.
  function automatic logic [20:0] slot_address(input logic [10:0] slot);
    return 21'({slot, 9'd0}) + 21'({slot, 8'd0});
  endfunction

  if (RECORD_STRIDE != 'hC00 || CAPTURE_RECORDS != 2048) begin : stride_check
    $error("%m: slot addressing assumes 2,048 records of 0xC00 bytes");
  end

  logic       handover_seen;
  logic       pending;
  logic       busy;
  logic [3:0] step;
  logic [9:0] step_first;
  logic [20:0] slot_base;

  sync_bits #(.WIDTH(1)) handover_synchronizer (
    .clk      (clk_sys),
    .async_in (stage_handover),
    .sync_out (handover_seen)
  );

  // A record is pending while the release level differs from the handover
  // level. A reset releases whatever has been seen, so the dec side never
  // waits on a record that this side has forgotten.
  assign pending = handover_seen != stage_release;

  always_comb begin
    if (step == 4'd0 || step == HEADER_STEP)
      step_first = '0;
    else
      step_first = 10'(BODY_FIRST + BURST_WORDS * (32'(step) - 1));
  end

  // The host keeps the read index within 2,048 of the write index, so the
  // low 12 bits of each are enough to find a full ring.
  logic        ring_full;
  logic [11:0] outstanding;

  assign outstanding    = write_index[11:0] - read_index[11:0];
  assign ring_full      = outstanding == 12'(RING_WORDS);
  assign discard_busy   = !reset && !busy && pending && !hram_ready;
  assign discard_full   = !reset && !busy && pending && hram_ready && ring_full;
  assign record_written = !reset && busy && transaction_done && active && step == HEADER_STEP;

  always_ff @(posedge clk_sys) begin
    if (reset) begin
      busy          <= 1'b0;
      step          <= '0;
      stage_release <= handover_seen;
    end else if (!busy) begin
      if (pending) begin
        if (!hram_ready || ring_full) begin
          stage_release <= handover_seen;
        end else begin
          busy      <= 1'b1;
          step      <= '0;
          slot_base <= slot_address(write_index[10:0]);
        end
      end
    end else if (transaction_done && active) begin
      if (step == HEADER_STEP) begin
        busy          <= 1'b0;
        stage_release <= handover_seen;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Transaction request
  // ===========================================================================
  assign request              = busy && !active;
  assign request_word_address = slot_base + 21'(step_first);

  always_comb begin
    if (step == 4'd0)
      request_words = 7'd1;
    else if (step == LAST_BODY)
      request_words = 7'(RECORD_WORDS - BODY_FIRST - BURST_WORDS * 11);
    else if (step == HEADER_STEP)
      request_words = 7'(BODY_FIRST);
    else
      request_words = 7'(BURST_WORDS);
  end

  // ===========================================================================
  // Staging reads
  // ===========================================================================
  // Data is due three cycles after write_next: the address is registered, the
  // staging RAM answers one cycle later, and the word is registered here.
  logic [5:0] fetched_word;
  logic       fetched_header;
  logic [5:0] arriving_word;
  logic       arriving_header;
  logic       arriving;

  always_ff @(posedge clk_sys) begin
    stage_read_enable  <= write_next && active && !reset;
    stage_read_address <= step_first + 10'(write_word);
    fetched_word       <= write_word;
    fetched_header     <= step == HEADER_STEP;

    arriving        <= stage_read_enable;
    arriving_word   <= fetched_word;
    arriving_header <= fetched_header;

    if (arriving) begin
      if (arriving_word == 6'd0)
        write_data <= {arriving_header, stage_read_data[30:0]};
      else if (arriving_word == 6'd1 && arriving_header)
        write_data <= write_index;
      else
        write_data <= stage_read_data;
    end
  end

endmodule
