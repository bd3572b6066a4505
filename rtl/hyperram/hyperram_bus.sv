// ============================================================================
// hyperram_bus.sv
// HyperRAM transaction sequencer, one transaction at a time
// ============================================================================

module hyperram_bus (
  input  logic        clk_sys,
  input  logic        reset,

  input  logic        start,
  input  logic        start_read,
  input  logic [20:0] start_word_address,
  input  logic [6:0]  start_words,
  output logic        ready,
  output logic        done,
  output logic        strobe_error,

  output logic        write_next,
  output logic [5:0]  write_index,
  input  logic [31:0] write_data,

  output logic        read_valid,
  output logic [5:0]  read_index,
  output logic [31:0] read_data,

  output logic        ck_level,
  output logic        select,
  output logic [7:0]  dq_out,
  output logic        dq_drive,
  output logic        rwds_out,
  output logic        rwds_drive,
  input  logic [7:0]  dq_sample,
  input  logic        rwds_sample
);

  // ===========================================================================
  // Transaction cycle plan
  // ===========================================================================
  // One count per clk_sys cycle, which is one CK half period and one byte.
  // Count 0 selects the part with CK low, counts 1 to 6 carry the command and
  // address, counts 7 to 30 are the initial latency of 12 CK, and data bytes
  // follow from count 31. A read keeps CS# low for two more cycles without a
  // CK edge, so that the last byte is still driven when it is sampled.
  localparam logic [9:0] CA_FIRST       = 10'd1;
  localparam logic [9:0] CA_LAST        = 10'd6;
  localparam logic [9:0] DATA_FIRST     = 10'd31;
  localparam logic [9:0] RWDS_LEAD      = 10'd2;
  localparam logic [9:0] READ_TAIL      = 10'd2;
  localparam logic [2:0] GAP_CYCLES     = 3'd4;
  localparam logic [5:0] SEARCH_FIRST   = 6'd33;
  localparam logic [5:0] SEARCH_LAST    = 6'd42;

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    GAP
  } state_t;

  state_t      state;
  logic [9:0]  count;
  logic        is_read;
  logic [47:0] command_address;
  logic [8:0]  bytes;
  logic [9:0]  data_last;
  logic [9:0]  select_last;
  logic [2:0]  gap_count;
  logic        receive_finished;

  assign ready = (state == IDLE) && !reset;

  // ===========================================================================
  // Command and address
  // ===========================================================================
  // Read flag, memory space, linear burst, then the 16-bit word address split
  // into its upper part [44:16] and the word within the 8-word page [2:0].
  logic [21:0] half_word_address;

  assign half_word_address = {start_word_address, 1'b0};

  always_ff @(posedge clk_sys) begin
    if (reset) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            state <= ACTIVE;
            count <= '0;
          end
        ACTIVE:
          if (count == select_last)
            state <= GAP;
          else
            count <= count + 10'd1;
        GAP:
          if (gap_count == GAP_CYCLES && receive_finished)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

    if (state == IDLE && start) begin
      is_read         <= start_read;
      command_address <= {start_read, 1'b0, 1'b1, 10'd0, half_word_address[21:3],
                          13'd0, half_word_address[2:0]};
      bytes           <= {start_words, 2'b00};
      data_last       <= DATA_FIRST + 10'({start_words, 2'b00}) - 10'd1;
      select_last     <= DATA_FIRST + 10'({start_words, 2'b00}) - 10'd1
                         + (start_read ? READ_TAIL : 10'd0);
    end

    if (state != GAP)
      gap_count <= '0;
    else if (gap_count != GAP_CYCLES)
      gap_count <= gap_count + 3'd1;
  end

  assign done = (state == GAP) && gap_count == GAP_CYCLES && receive_finished && !reset;

  // ===========================================================================
  // Write data
  // ===========================================================================
  // Word w is asked for in count 27 + 4w and must be valid three cycles later.
  // Bytes leave in address order, so the word is shifted out from bit 0.
  logic        in_data;
  logic [1:0]  byte_lane;
  logic [31:0] out_word;

  assign in_data   = (state == ACTIVE) && count >= DATA_FIRST && count <= data_last;
  assign byte_lane = 2'(count - DATA_FIRST);

  always_ff @(posedge clk_sys) begin
    write_next <= 1'b0;
    if (state == ACTIVE && !is_read && count[1:0] == 2'd2 && count >= DATA_FIRST - 10'd5
        && count + 10'd5 <= data_last) begin
      write_next  <= !reset;
      write_index <= 6'((count - (DATA_FIRST - 10'd5)) >> 2);
    end

    if (state == ACTIVE && count[1:0] == 2'd2 && count >= DATA_FIRST - 10'd1)
      out_word <= write_data;
  end

  // ===========================================================================
  // Pad values for the next cycle
  // ===========================================================================
  always_ff @(posedge clk_sys) begin
    if (reset || state != ACTIVE) begin
      select     <= 1'b0;
      ck_level   <= 1'b0;
      dq_drive   <= 1'b0;
      rwds_drive <= 1'b0;
      dq_out     <= '0;
      rwds_out   <= 1'b0;
    end else begin
      select     <= 1'b1;
      ck_level   <= count[0] && count <= data_last;
      dq_drive   <= count <= CA_LAST || (!is_read && count <= data_last);
      rwds_drive <= !is_read && count >= DATA_FIRST - RWDS_LEAD && count <= data_last;
      rwds_out   <= 1'b0;
      if (count >= CA_FIRST && count <= CA_LAST)
        dq_out <= command_address[8*(6 - 32'(count)) +: 8];
      else if (in_data && !is_read)
        dq_out <= out_word[8*byte_lane +: 8];
      else
        dq_out <= '0;
    end
  end

  // ===========================================================================
  // Read capture
  // ===========================================================================
  // The first sample with RWDS high after the latency is byte 0, and every
  // later sample is the next byte. RWDS must then alternate, high on even
  // bytes, or the transaction is flagged.
  logic        receiving;
  logic        receive_failed;
  logic [8:0]  received;
  logic [23:0] assembly;
  logic [5:0]  search_count;


  always_ff @(posedge clk_sys) begin
    read_valid <= 1'b0;
    if (reset || (state == IDLE && start)) begin
      receiving        <= 1'b0;
      receive_finished <= !start_read || reset;
      receive_failed   <= 1'b0;
      received         <= '0;
      search_count     <= '0;
    end else if (!receive_finished) begin
      if (!receiving) begin
        search_count <= search_count + 6'd1;
        if (search_count >= SEARCH_FIRST && rwds_sample) begin
          receiving <= 1'b1;
          assembly  <= {dq_sample, assembly[23:8]};
          received  <= 9'd1;
        end else if (search_count == SEARCH_LAST) begin
          receive_finished <= 1'b1;
          receive_failed   <= 1'b1;
        end
      end else begin
        assembly <= {dq_sample, assembly[23:8]};
        received <= received + 9'd1;
        if (rwds_sample != !received[0])
          receive_failed <= 1'b1;
        if (received[1:0] == 2'd3) begin
          read_valid <= 1'b1;
          read_index <= 6'(received >> 2);
          read_data  <= {dq_sample, assembly};
        end
        if (received == bytes - 9'd1)
          receive_finished <= 1'b1;
      end
    end
  end

  assign strobe_error = done && receive_failed;

endmodule
