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
  output logic        select_first,
  output logic        select_second,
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
  // CS# falls halfway through count 0 and rises halfway through the last
  // count.
  localparam logic [9:0] CA_FIRST       = 10'd1;
  localparam logic [9:0] CA_LAST        = 10'd6;
  localparam logic [9:0] DATA_FIRST     = 10'd31;
  localparam logic [9:0] RWDS_LEAD      = 10'd2;
  localparam logic [9:0] READ_TAIL      = 10'd2;
  localparam logic [1:0] GAP_CYCLES     = 2'd2;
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
  logic [9:0]  select_before_last;
  logic        first_slot;
  logic        last_slot;
  logic [1:0]  gap_count;
  logic        done_given;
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
          if (last_slot)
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
      data_last          <= DATA_FIRST + 10'({start_words, 2'b00}) - 10'd1;
      select_before_last <= DATA_FIRST + 10'({start_words, 2'b00}) - 10'd2
                            + (start_read ? READ_TAIL : 10'd0);
    end

    first_slot <= state == IDLE && start && !reset;
    last_slot  <= state == ACTIVE && count == select_before_last && !reset;

    if (state != GAP)
      gap_count <= '0;
    else if (gap_count != GAP_CYCLES)
      gap_count <= gap_count + 2'd1;

    if (state != GAP)
      done_given <= 1'b0;
    else if (done)
      done_given <= 1'b1;
  end

  // A transaction is done in the cycle in which CS# rises at the pad, so
  // everything that done sets changes after the rise, or when a read's last
  // byte is in, if that is later. GAP lasts at least three cycles, so CS#
  // stays high for at least 50 ns. The reset is left out of done, so that
  // it meets the controller's completion logic only at its registers. Every
  // user of done is held in the same reset.
  assign done = state == GAP && gap_count != 2'd0 && receive_finished && !done_given;

  // ===========================================================================
  // Phase flags
  // ===========================================================================
  // Each window opens and closes on an equality with the count, so that no
  // magnitude comparison of the count sits in front of the pad registers.
  logic [9:0] fetch_last;
  logic       fetching;
  logic       in_data;
  logic       data_done;
  logic       strobe_window;

  always_ff @(posedge clk_sys) begin
    if (state == IDLE && start)
      fetch_last <= DATA_FIRST - 10'd6 + 10'({start_words, 2'b00});

    if (reset || state != ACTIVE) begin
      fetching      <= 1'b0;
      in_data       <= 1'b0;
      data_done     <= 1'b0;
      strobe_window <= 1'b0;
    end else begin
      if (count == DATA_FIRST - 10'd6)
        fetching <= !is_read;
      else if (count == fetch_last)
        fetching <= 1'b0;

      if (count == DATA_FIRST - 10'd1)
        in_data <= 1'b1;
      else if (count == data_last)
        in_data <= 1'b0;

      if (count == data_last)
        data_done <= 1'b1;

      if (count == DATA_FIRST - RWDS_LEAD - 10'd1)
        strobe_window <= !is_read;
      else if (count == data_last)
        strobe_window <= 1'b0;
    end
  end

  // ===========================================================================
  // Write data
  // ===========================================================================
  // Word w is asked for in count 27 + 4w and must be valid three cycles later.
  // Bytes leave in address order, so the word is shifted out from bit 0.
  logic [1:0]  byte_lane;
  logic [31:0] out_word;
  logic [5:0]  fetch_word;

  assign byte_lane = 2'(count - DATA_FIRST);

  always_ff @(posedge clk_sys) begin
    write_next <= 1'b0;
    if (state == IDLE)
      fetch_word <= '0;
    if (fetching && count[1:0] == 2'd2) begin
      write_next  <= !reset;
      write_index <= fetch_word;
      fetch_word  <= fetch_word + 6'd1;
    end

    if (state == ACTIVE && count[1:0] == 2'd2)
      out_word <= write_data;
  end

  // ===========================================================================
  // Pad values for the next cycle
  // ===========================================================================
  logic in_command;

  assign in_command = count >= CA_FIRST && count <= CA_LAST;

  always_ff @(posedge clk_sys) begin
    if (reset || state != ACTIVE) begin
      select_first  <= 1'b0;
      select_second <= 1'b0;
      ck_level      <= 1'b0;
      dq_drive      <= 1'b0;
      rwds_drive    <= 1'b0;
      dq_out        <= '0;
      rwds_out      <= 1'b0;
    end else begin
      select_first  <= !first_slot;
      select_second <= !last_slot;
      ck_level      <= count[0] && !data_done;
      dq_drive      <= count <= CA_LAST || (!is_read && !data_done);
      rwds_drive    <= strobe_window;
      rwds_out      <= 1'b0;
      if (in_command)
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
