// ============================================================================
// capture_stage.sv
// Failed-codeword record loader and dual-clock staging RAM
// ============================================================================

module capture_stage
  import figurehead_pkg::*;
  import capture_pkg::*;
(
  input  logic                      clk_dec,
  input  logic                      dec_reset,

  input  logic                      capture_offer_valid,
  input  capture_offer_t            capture_offer,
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

  // Branch A's words sit at their own address in the first block and branch
  // B's at address i - 360 in the second, so a column of both branches is
  // written at one address per cycle.
  localparam logic [8:0] BODY_FIRST  = 9'(HEADER_WORDS);
  localparam logic [8:0] B_OFFSET    = 9'(512 - (BRANCH_B_FIRST - HEADER_WORDS));
  localparam logic [4:0] LAST_COLUMN = 5'(BLOCK_COLUMNS - 1);

  logic [31:0] ram_a [512];
  logic [31:0] ram_b [512];

  // ===========================================================================
  // Ownership of the buffer
  // ===========================================================================
  // The handover toggle is kept out of reset, so a record handed over before
  // a clk_dec reset stays busy until the writer releases it.
  logic handover_toggle = 1'b0;
  logic release_seen;
  logic loading;
  logic take;

  assign stage_handover = handover_toggle;

  sync_bits #(.WIDTH(1)) release_synchronizer (
    .clk      (clk_dec),
    .async_in (stage_release),
    .sync_out (release_seen)
  );

  assign stage_busy = loading || (handover_toggle != release_seen);
  assign take       = capture_offer_valid && capture_enable && !stage_busy && !dec_reset;

  // ===========================================================================
  // Loader
  // ===========================================================================
  capture_offer_t record;
  logic           in_header;
  logic [3:0]     header_word;
  logic [4:0]     write_column;
  logic [14:0]    write_word;
  logic [8:0]     body_address;
  logic [4:0]     request_column;
  logic           in_flight;
  logic           data_ready;
  logic           body_write;
  logic           last_write;
  logic           write_last;

  // The word within the column is one-hot, because an AND-OR selection of the
  // held bank words takes fewer LUT4 than an indexed one. A prefetch granted
  // at word 12 or later lands after the column's last word has been written.
  assign capture_rd_request = loading && request_column != 5'(BLOCK_COLUMNS) && !in_flight
                              && (!data_ready || (!in_header && |write_word[14:12]));
  assign capture_rd_slot_a  = record.slot_a;
  assign capture_rd_slot_b  = record.slot_b;
  assign capture_rd_column  = request_column;

  assign body_write = loading && !in_header && (data_ready || (in_flight && capture_rd_valid));
  assign last_write = body_write && write_column == LAST_COLUMN && write_word[14];

  always_ff @(posedge clk_dec) begin
    if (take) begin
      record         <= capture_offer;
      in_header      <= 1'b1;
      header_word    <= '0;
      write_column   <= '0;
      write_word     <= 15'd1;
      body_address   <= BODY_FIRST;
      request_column <= '0;
    end

    if (loading && in_header) begin
      header_word <= header_word + 4'd1;
      if (header_word == 4'(HEADER_WORDS - 1))
        in_header <= 1'b0;
    end

    if (capture_rd_request && capture_rd_grant)
      request_column <= request_column + 5'd1;

    if (body_write) begin
      body_address <= body_address + 9'd1;
      write_word <= {write_word[13:0], write_word[14]};
      if (write_word[14])
        write_column <= write_column + 5'd1;
    end

    if (take)
      in_flight <= 1'b0;
    else if (capture_rd_request && capture_rd_grant)
      in_flight <= 1'b1;
    else if (capture_rd_valid)
      in_flight <= 1'b0;

    if (take)
      data_ready <= 1'b0;
    else if (in_flight && capture_rd_valid)
      data_ready <= 1'b1;
    else if (body_write && write_word[14])
      data_ready <= 1'b0;

    // busy runs on until the handover toggles with the last word
    if (take)
      loading <= 1'b1;
    else if (write_last)
      loading <= 1'b0;

    if (dec_reset) begin
      loading   <= 1'b0;
      in_flight <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // header words
  // ---------------------------------------------------------------------------
  // VALID and RECORD_NUMBER are left zero for the writer, and the fields of
  // an absent copy are zeroed here.
  logic [31:0] header_data;

  always_comb begin
    logic present_a;
    logic present_b;
    present_a   = record.present[0];
    present_b   = record.present[1];
    header_data = '0;
    case (header_word)
      4'd0: begin
        header_data[27:24] = record.code;
        header_data[15:0]  = record.seq;
      end
      4'd2: begin
        header_data[1:0]  = record.present;
        header_data[2]    = record.first_source;
        header_data[5:4]  = record.retries;
        header_data[10:8] = OUTCOME_FAILED;
        header_data[16]   = record.reference_branch;
        header_data[17]   = record.code_mismatch;
      end
      4'd3: begin
        header_data[7:0]   = 8'(record.first_iterations);
        header_data[15:8]  = 8'(record.summed_iterations);
        header_data[23:16] = 8'(record.other_iterations);
      end
      4'd4: if (present_a) begin
        header_data[9:0]   = record.syndrome_weight_a;
        header_data[31:16] = record.magnitude_sum_a;
      end
      4'd5: if (present_b) begin
        header_data[9:0]   = record.syndrome_weight_b;
        header_data[31:16] = record.magnitude_sum_b;
      end
      4'd6: begin
        if (present_a)
          header_data[15:0] = record.noise_weight_a;
        if (present_b)
          header_data[31:16] = record.noise_weight_b;
      end
      4'd7:    if (present_a) header_data[23:0] = record.stamp_a;
      4'd8:    if (present_b) header_data[23:0] = record.stamp_b;
      4'd9:    header_data[23:0] = record.reference_time;
      4'd10: begin
        if (present_a)
          header_data[3:0] = record.code_a;
        if (present_b)
          header_data[7:4] = record.code_b;
        header_data[11:8] = record.code;
        header_data[12]   = record.no_evidence;
        header_data[13]   = record.consistent_a;
        header_data[14]   = record.consistent_b;
        header_data[15]   = record.cleaner;
      end
      4'd11: begin
        if (present_a) begin
          header_data[1:0] = record.modulation_a;
          header_data[5:4] = record.next_modulation_a;
        end
        if (present_b) begin
          header_data[3:2] = record.modulation_b;
          header_data[7:6] = record.next_modulation_b;
        end
        header_data[9:8] = record.decided_modulation;
        header_data[10]  = record.modulation_mismatch;
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // registered writes into the staging RAM
  // ---------------------------------------------------------------------------
  logic        write_a;
  logic        write_b;
  logic [8:0]  write_address;
  logic [31:0] write_data_a;
  logic [31:0] write_data_b;

  logic [31:0] word_a;
  logic [31:0] word_b;

  always_comb begin
    word_a = '0;
    word_b = '0;
    for (int word = 0; word < COLUMN_WORDS; word++) begin
      word_a |= capture_rd_data_a[32*word +: 32] & {32{write_word[word]}};
      word_b |= capture_rd_data_b[32*word +: 32] & {32{write_word[word]}};
    end
  end

  always_ff @(posedge clk_dec) begin
    write_a       <= loading && (in_header || body_write) && !dec_reset;
    write_b       <= body_write && !dec_reset;
    write_last    <= last_write && !dec_reset;
    write_address <= in_header ? 9'(header_word) : body_address;
    write_data_a  <= in_header ? header_data : record.present[0] ? word_a : '0;
    write_data_b  <= record.present[1] ? word_b : '0;

    // the last word and the handover land on the same edge
    if (write_last)
      handover_toggle <= !handover_toggle;
  end

  always_ff @(posedge clk_dec)
    if (write_a)
      ram_a[write_address] <= write_data_a;

  always_ff @(posedge clk_dec)
    if (write_b)
      ram_b[write_address] <= write_data_b;

  // ===========================================================================
  // Read port in clk_sys
  // ===========================================================================
  // The writer reads only between a handover and its release, while nothing
  // is written, so the read needs no synchronization.
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic        read_high;
  logic        read_beyond;

  always_ff @(posedge clk_sys)
    if (stage_read_enable) begin
      read_a      <= ram_a[stage_read_address[8:0]];
      read_b      <= ram_b[stage_read_address[8:0] + B_OFFSET];
      read_high   <= stage_read_address >= 10'(BRANCH_B_FIRST);
      read_beyond <= stage_read_address >= 10'(STAGE_WORDS);
    end

  assign stage_read_data = read_beyond ? '0 : read_high ? read_b : read_a;

endmodule
