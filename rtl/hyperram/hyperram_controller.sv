// ============================================================================
// hyperram_controller.sv
// HyperRAM arbiter, clear sweep, host access and capture registers
// ============================================================================

module hyperram_controller
  import figurehead_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 15000
) (
  input  logic        clk_sys,
  input  logic        clk_sys90,
  input  logic        sys_reset,

  output logic        hr_ck_p,
  output logic        hr_ck_n,
  output logic        hr_cs_n,
  inout  wire         hr_rwds,
  inout  wire  [7:0]  hr_dq,
  output logic        hr_reset_n,

  input  logic        rmw_valid,
  output logic        rmw_ready,
  input  logic [20:0] rmw_address,
  input  logic [31:0] rmw_addend,
  output logic        rmw_done,
  output logic        rmw_saturated,

  input  logic        stage_handover,
  output logic        stage_release,
  output logic        stage_read_enable,
  output logic [9:0]  stage_read_address,
  input  logic [31:0] stage_read_data,
  input  logic        capture_dropped_busy,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  output logic        hram_ready,
  output logic        hram_command_done,
  output logic        capture_written,
  output logic        capture_dropped,
  output logic        capture_enable
);

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam logic [15:0] CAPTURE_CONTROL      = STATS_BLOCK_BASE + 16'h090;
  localparam logic [15:0] CAPTURE_WRITE_INDEX  = STATS_BLOCK_BASE + 16'h094;
  localparam logic [15:0] CAPTURE_READ_INDEX   = STATS_BLOCK_BASE + 16'h098;
  localparam logic [15:0] CAPTURE_DROPPED_BUSY = STATS_BLOCK_BASE + 16'h09C;
  localparam logic [15:0] CAPTURE_DROPPED_FULL = STATS_BLOCK_BASE + 16'h0A0;
  localparam logic [15:0] CAPTURE_STATUS       = STATS_BLOCK_BASE + 16'h0A4;
  localparam logic [15:0] HRAM_ADDRESS         = STATS_BLOCK_BASE + 16'h0B0;
  localparam logic [15:0] HRAM_WRITE_DATA      = STATS_BLOCK_BASE + 16'h0B4;
  localparam logic [15:0] HRAM_READ_DATA       = STATS_BLOCK_BASE + 16'h0B8;
  localparam logic [15:0] HRAM_COMMAND         = STATS_BLOCK_BASE + 16'h0BC;
  localparam logic [15:0] HRAM_LENGTH          = STATS_BLOCK_BASE + 16'h0C0;

  localparam logic [2:0] COMMAND_READ       = 3'd1;
  localparam logic [2:0] COMMAND_WRITE      = 3'd2;
  localparam logic [2:0] COMMAND_READ_CLEAR = 3'd3;
  localparam logic [2:0] COMMAND_BLOCK_READ = 3'd4;

  localparam logic [20:0] TOTALS_WORD   = 21'(TOTALS_BASE / 4);
  localparam int          TOTALS_WORDS  = TOTALS_STRIDE / 4;
  localparam int          SWEEP_ITEMS   = HISTOGRAMS + CAPTURE_RECORDS;

  // A record slot is 768 words, so its address is two shifted copies of the
  // slot number rather than a product.
  function automatic logic [20:0] slot_address(input logic [10:0] slot);
    return 21'({slot, 9'd0}) + 21'({slot, 8'd0});
  endfunction

  if (RECORD_STRIDE != 'hC00 || CAPTURE_RECORDS != 2048) begin : stride_check
    $error("%m: slot addressing assumes 2,048 records of 0xC00 bytes");
  end

  if (TOTALS_STRIDE != 'h100 || HISTOGRAMS > 8) begin : totals_check
    $error("%m: the sweep assumes at most eight 64-word total windows");
  end

  typedef enum logic [2:0] {
    OWNER_NONE,
    OWNER_SWEEP,
    OWNER_CAPTURE,
    OWNER_STATS,
    OWNER_HOST
  } owner_t;

  // ===========================================================================
  // Pads and transaction sequencer
  // ===========================================================================
  logic        bus_start;
  logic        bus_read;
  logic [20:0] bus_word_address;
  logic [6:0]  bus_words;
  logic        bus_ready;
  logic        bus_done;
  logic        bus_strobe_error;
  logic        write_next;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic        read_valid;
  logic [5:0]  read_word;
  logic [31:0] read_data;

  logic        ck_level;
  logic        select;
  logic [7:0]  dq_out;
  logic        dq_drive;
  logic        rwds_out;
  logic        rwds_drive;
  logic [7:0]  dq_sample;
  logic        rwds_sample;

  hyperram_io pads (
    .clk_sys     (clk_sys),
    .clk_sys90   (clk_sys90),
    .reset       (sys_reset),
    .ck_level    (ck_level),
    .select      (select),
    .dq_out      (dq_out),
    .dq_drive    (dq_drive),
    .rwds_out    (rwds_out),
    .rwds_drive  (rwds_drive),
    .dq_sample   (dq_sample),
    .rwds_sample (rwds_sample),
    .hr_ck_p     (hr_ck_p),
    .hr_ck_n     (hr_ck_n),
    .hr_cs_n     (hr_cs_n),
    .hr_rwds     (hr_rwds),
    .hr_dq       (hr_dq),
    .hr_reset_n  (hr_reset_n)
  );

  hyperram_bus sequencer (
    .clk_sys            (clk_sys),
    .reset              (sys_reset),
    .start              (bus_start),
    .start_read         (bus_read),
    .start_word_address (bus_word_address),
    .start_words        (bus_words),
    .ready              (bus_ready),
    .done               (bus_done),
    .strobe_error       (bus_strobe_error),
    .write_next         (write_next),
    .write_index        (write_word),
    .write_data         (write_data),
    .read_valid         (read_valid),
    .read_index         (read_word),
    .read_data          (read_data),
    .ck_level           (ck_level),
    .select             (select),
    .dq_out             (dq_out),
    .dq_drive           (dq_drive),
    .rwds_out           (rwds_out),
    .rwds_drive         (rwds_drive),
    .dq_sample          (dq_sample),
    .rwds_sample        (rwds_sample)
  );

  // ===========================================================================
  // Host registers
  // ===========================================================================
  logic        control_enable;
  logic [31:0] write_index;
  logic [31:0] read_index;
  logic [31:0] dropped_busy;
  logic [31:0] dropped_full;
  logic        index_error;
  logic        strobe_error;
  logic [20:0] host_address;
  logic [31:0] host_write_data;
  logic [31:0] host_read_data;
  logic [2:0]  host_code;
  logic        host_pending;
  logic        overrun;
  logic [6:0]  host_length;

  logic        record_written;
  logic        discard_full;
  logic        discard_busy;
  logic        host_complete;

  logic        write_hit;
  logic        command_write;
  logic        command_valid;
  logic        read_index_legal;
  logic [1:0]  busy_increment;
  logic        full_increment;
  logic [32:0] busy_sum;
  logic [32:0] full_sum;
  logic [31:0] read_advance;

  assign write_hit     = reg_write && !sys_reset;
  assign command_write = write_hit && reg_address == HRAM_COMMAND;
  assign command_valid = reg_write_data[2:0] >= COMMAND_READ && reg_write_data[2:0] <= COMMAND_BLOCK_READ;

  // A new read index may not move backwards or pass the write index, which
  // is never more than 2,048 ahead.
  assign read_advance     = reg_write_data - read_index;
  assign read_index_legal = read_advance[31:12] == '0
                            && read_advance[11:0] <= write_index[11:0] - read_index[11:0];

  // Drops are counted one cycle after they occur, and the counters stop at
  // 2^32 - 1, found from the carry out of the sum.
  always_ff @(posedge clk_sys) begin
    busy_increment <= sys_reset ? 2'd0 : 2'(capture_dropped_busy) + 2'(discard_busy);
    full_increment <= !sys_reset && discard_full;
  end

  assign busy_sum = {1'b0, dropped_busy} + 33'(busy_increment);
  assign full_sum = {1'b0, dropped_full} + 33'(full_increment);

  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      control_enable  <= 1'b1;
      write_index     <= '0;
      read_index      <= '0;
      dropped_busy    <= '0;
      dropped_full    <= '0;
      index_error     <= 1'b0;
      strobe_error    <= 1'b0;
      host_address    <= '0;
      host_write_data <= '0;
      host_code       <= '0;
      host_pending    <= 1'b0;
      overrun         <= 1'b0;
      host_length     <= 7'd1;
    end else begin
      // capture
      if (write_hit && reg_address == CAPTURE_CONTROL)
        control_enable <= reg_write_data[0];

      if (record_written)
        write_index <= write_index + 32'd1;

      if (write_hit && reg_address == CAPTURE_READ_INDEX && read_index_legal)
        read_index <= reg_write_data;

      if (write_hit && reg_address == CAPTURE_DROPPED_BUSY)
        dropped_busy <= 32'(busy_increment);
      else
        dropped_busy <= busy_sum[32] ? 32'hFFFF_FFFF : busy_sum[31:0];

      if (write_hit && reg_address == CAPTURE_DROPPED_FULL)
        dropped_full <= 32'(full_increment);
      else
        dropped_full <= full_sum[32] ? 32'hFFFF_FFFF : full_sum[31:0];

      if (write_hit && reg_address == CAPTURE_READ_INDEX && !read_index_legal)
        index_error <= 1'b1;
      else if (write_hit && reg_address == CAPTURE_STATUS && reg_write_data[0])
        index_error <= 1'b0;

      if (bus_strobe_error)
        strobe_error <= 1'b1;
      else if (write_hit && reg_address == CAPTURE_STATUS && reg_write_data[1])
        strobe_error <= 1'b0;

      // host access
      if (write_hit && reg_address == HRAM_ADDRESS)
        host_address <= reg_write_data[22:2];
      if (write_hit && reg_address == HRAM_WRITE_DATA)
        host_write_data <= reg_write_data;
      if (write_hit && reg_address == HRAM_LENGTH) begin
        if (reg_write_data[31:0] == 32'd0)
          host_length <= 7'd1;
        else if (reg_write_data[31:0] > 32'd64)
          host_length <= 7'd64;
        else
          host_length <= reg_write_data[6:0];
      end

      if (host_complete)
        host_pending <= 1'b0;
      if (command_write && command_valid && !host_pending && hram_ready) begin
        host_code    <= reg_write_data[2:0];
        host_pending <= 1'b1;
      end

      if (command_write && command_valid && (host_pending || !hram_ready))
        overrun <= 1'b1;
      else if (command_write && reg_write_data[9])
        overrun <= 1'b0;
    end
  end

  assign capture_enable    = control_enable && hram_ready;
  assign capture_written   = record_written;
  assign capture_dropped   = busy_increment != 2'd0 || full_increment;

  // ===========================================================================
  // Block read buffer
  // ===========================================================================
  logic [31:0] buffer [HRAM_BUFFER_WORDS];
  logic [31:0] buffer_data;
  logic        buffer_write;

  always_ff @(posedge clk_sys) begin
    if (buffer_write)
      buffer[read_word] <= read_data;
    if (reg_read)
      buffer_data <= buffer[reg_address[7:2]];
  end

  // ===========================================================================
  // Register read
  // ===========================================================================
  logic [31:0] register_data;
  logic        buffer_selected;

  always_ff @(posedge clk_sys) begin
    register_data   <= '0;
    buffer_selected <= 1'b0;
    if (reg_read) begin
      buffer_selected <= reg_address[15:8] == HRAM_BUFFER_BASE[15:8];
      case (reg_address)
        CAPTURE_CONTROL:      register_data <= {31'd0, control_enable};
        CAPTURE_WRITE_INDEX:  register_data <= write_index;
        CAPTURE_READ_INDEX:   register_data <= read_index;
        CAPTURE_DROPPED_BUSY: register_data <= dropped_busy;
        CAPTURE_DROPPED_FULL: register_data <= dropped_full;
        CAPTURE_STATUS:       register_data <= {30'd0, strobe_error, index_error};
        HRAM_ADDRESS:         register_data <= {9'd0, host_address, 2'd0};
        HRAM_WRITE_DATA:      register_data <= host_write_data;
        HRAM_READ_DATA:       register_data <= host_read_data;
        HRAM_COMMAND:         register_data <= {22'd0, overrun, host_pending || !hram_ready,
                                                5'd0, host_code};
        HRAM_LENGTH:          register_data <= {25'd0, host_length};
        default:              register_data <= '0;
      endcase
    end
  end

  assign reg_read_data = buffer_selected ? buffer_data : register_data;

  // ===========================================================================
  // Statistics requests
  // ===========================================================================
  logic        stats_pending;
  logic [20:0] stats_address;
  logic [31:0] stats_addend;
  logic        stats_complete;

  assign rmw_ready = hram_ready && !stats_pending && !sys_reset;

  always_ff @(posedge clk_sys) begin
    if (sys_reset)
      stats_pending <= 1'b0;
    else if (rmw_valid && rmw_ready)
      stats_pending <= 1'b1;
    else if (stats_complete)
      stats_pending <= 1'b0;

    if (rmw_valid && rmw_ready) begin
      stats_address <= rmw_address;
      stats_addend  <= rmw_addend;
    end
  end

  // ===========================================================================
  // Power-up wait and clear sweep
  // ===========================================================================
  logic [13:0] power_up_count;
  logic        powered;
  logic [11:0] sweep_item;
  logic        sweep_last;
  logic        sweep_finished;
  logic [20:0] sweep_address;
  logic [6:0]  sweep_words;

  assign sweep_last = sweep_item == 12'(SWEEP_ITEMS - 1);

  // Totals first, one 64-word burst per histogram, then header word 0 of
  // every record.
  always_comb begin
    if (sweep_item < 12'(HISTOGRAMS)) begin
      sweep_address = TOTALS_WORD + 21'({sweep_item[2:0], 6'd0});
      sweep_words   = 7'(TOTALS_WORDS);
    end else begin
      sweep_address = slot_address(11'(sweep_item - 12'(HISTOGRAMS)));
      sweep_words   = 7'd1;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      power_up_count <= '0;
      powered        <= 1'b0;
      sweep_item     <= '0;
      hram_ready     <= 1'b0;
    end else begin
      if (!powered) begin
        power_up_count <= power_up_count + 14'd1;
        if (power_up_count == 14'(POWER_UP_CYCLES - 1))
          powered <= 1'b1;
      end
      if (sweep_finished) begin
        if (sweep_last)
          hram_ready <= 1'b1;
        else
          sweep_item <= sweep_item + 12'd1;
      end
    end
  end

  // ===========================================================================
  // Arbitration and transaction control
  // ===========================================================================
  // Grants go round robin from the class after the one granted last. A locked
  // RMW keeps its grant from the read to the write.
  owner_t      owner;
  owner_t      last_class;
  logic        launch;
  logic        launch_read;
  logic [20:0] launch_address;
  logic [6:0]  launch_words;
  logic        write_phase;
  logic [31:0] read_word_latched;
  logic [32:0] rmw_sum;
  logic [31:0] rmw_result;
  logic        rmw_clipped;

  logic        capture_request;
  logic [20:0] capture_address;
  logic [6:0]  capture_words;
  logic        capture_active;
  logic [31:0] capture_data;

  logic        want_capture;
  logic        want_stats;
  logic        want_host;
  owner_t      next_class;

  assign want_capture = capture_request;
  assign want_stats   = stats_pending;
  assign want_host    = host_pending;

  always_comb begin
    next_class = OWNER_NONE;
    case (last_class)
      OWNER_CAPTURE:
        if (want_stats)        next_class = OWNER_STATS;
        else if (want_host)    next_class = OWNER_HOST;
        else if (want_capture) next_class = OWNER_CAPTURE;
      OWNER_STATS:
        if (want_host)         next_class = OWNER_HOST;
        else if (want_capture) next_class = OWNER_CAPTURE;
        else if (want_stats)   next_class = OWNER_STATS;
      default:
        if (want_capture)      next_class = OWNER_CAPTURE;
        else if (want_stats)   next_class = OWNER_STATS;
        else if (want_host)    next_class = OWNER_HOST;
    endcase
  end

  assign rmw_sum     = {1'b0, read_word_latched} + {1'b0, stats_addend};
  assign rmw_clipped = rmw_sum[32];
  assign rmw_result  = rmw_clipped ? 32'hFFFF_FFFF : rmw_sum[31:0];

  assign bus_start        = launch && bus_ready;
  assign bus_read         = launch_read;
  assign bus_word_address = launch_address;
  assign bus_words        = launch_words;
  assign capture_active   = owner == OWNER_CAPTURE;

  // A class's request clears in the cycle of its last done, so the arbiter
  // never sees it again.
  assign stats_complete = owner == OWNER_STATS && bus_done && (write_phase || bus_strobe_error);
  assign host_complete  = owner == OWNER_HOST && bus_done
                          && !(host_code == COMMAND_READ_CLEAR && !write_phase && !bus_strobe_error);

  always_ff @(posedge clk_sys) begin
    sweep_finished    <= 1'b0;
    rmw_done          <= stats_complete;
    rmw_saturated     <= stats_complete && write_phase && rmw_clipped;
    hram_command_done <= host_complete;

    if (sys_reset) begin
      owner          <= OWNER_NONE;
      last_class     <= OWNER_HOST;
      launch         <= 1'b0;
      write_phase    <= 1'b0;
      host_read_data <= '0;
    end else begin
      if (bus_start)
        launch <= 1'b0;

      case (owner)
        OWNER_NONE:
          if (!hram_ready) begin
            if (powered && !sweep_finished) begin
              owner          <= OWNER_SWEEP;
              launch         <= 1'b1;
              launch_read    <= 1'b0;
              launch_address <= sweep_address;
              launch_words   <= sweep_words;
            end
          end else if (next_class != OWNER_NONE) begin
            owner      <= next_class;
            last_class <= next_class;
            launch     <= 1'b1;
            case (next_class)
              OWNER_CAPTURE: begin
                launch_read    <= 1'b0;
                launch_address <= capture_address;
                launch_words   <= capture_words;
              end
              OWNER_STATS: begin
                launch_read    <= 1'b1;
                launch_address <= stats_address;
                launch_words   <= 7'd1;
                write_phase    <= 1'b0;
              end
              default: begin
                launch_read    <= host_code != COMMAND_WRITE;
                launch_address <= host_address;
                launch_words   <= host_code == COMMAND_BLOCK_READ ? host_length : 7'd1;
                write_phase    <= host_code == COMMAND_WRITE;
              end
            endcase
          end

        OWNER_SWEEP:
          if (bus_done) begin
            owner          <= OWNER_NONE;
            sweep_finished <= 1'b1;
          end

        OWNER_CAPTURE:
          if (bus_done)
            owner <= OWNER_NONE;

        // A read that lost its strobe is not written back, so a total is
        // never replaced by a sum formed from bad data.
        OWNER_STATS:
          if (bus_done) begin
            if (!write_phase && !bus_strobe_error) begin
              write_phase <= 1'b1;
              launch      <= 1'b1;
              launch_read <= 1'b0;
            end else begin
              owner <= OWNER_NONE;
            end
          end

        OWNER_HOST:
          if (bus_done) begin
            if (launch_read && host_code != COMMAND_BLOCK_READ)
              host_read_data <= read_word_latched;
            if (host_code == COMMAND_READ_CLEAR && !write_phase && !bus_strobe_error) begin
              write_phase <= 1'b1;
              launch      <= 1'b1;
              launch_read <= 1'b0;
            end else begin
              owner <= OWNER_NONE;
            end
          end

        default:
          owner <= OWNER_NONE;
      endcase
    end
  end

  // ===========================================================================
  // Data paths
  // ===========================================================================
  always_ff @(posedge clk_sys)
    if (read_valid && read_word == 6'd0)
      read_word_latched <= read_data;

  assign buffer_write = read_valid && owner == OWNER_HOST && host_code == COMMAND_BLOCK_READ;

  always_comb begin
    case (owner)
      OWNER_CAPTURE: write_data = capture_data;
      OWNER_STATS:   write_data = rmw_result;
      OWNER_HOST:    write_data = host_code == COMMAND_WRITE ? host_write_data : '0;
      default:       write_data = '0;
    endcase
  end

  // ===========================================================================
  // Capture writer
  // ===========================================================================
  capture_writer writer (
    .clk_sys              (clk_sys),
    .reset                (sys_reset),
    .hram_ready           (hram_ready),
    .stage_handover       (stage_handover),
    .stage_release        (stage_release),
    .stage_read_enable    (stage_read_enable),
    .stage_read_address   (stage_read_address),
    .stage_read_data      (stage_read_data),
    .write_index          (write_index),
    .read_index           (read_index[11:0]),
    .record_written       (record_written),
    .discard_full         (discard_full),
    .discard_busy         (discard_busy),
    .request              (capture_request),
    .request_word_address (capture_address),
    .request_words        (capture_words),
    .active               (capture_active),
    .transaction_done     (bus_done),
    .write_next           (write_next),
    .write_word           (write_word),
    .write_data           (capture_data)
  );

endmodule
