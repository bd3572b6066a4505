// ============================================================================
// hyperram_controller.sv
// HyperRAM arbiter, clear sweep, host access and capture registers
// ============================================================================

module hyperram_controller
  import figurehead_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 15000,
  parameter int RESET_CYCLES    = 32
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

  // RESET# is held low from configuration until the first reset sequence
  // releases it, so the part never sees a pulse before the board reset.
  logic        part_reset = 1'b1;
  logic        ck_level;
  logic        select_first;
  logic        select_second;
  logic [7:0]  dq_out;
  logic        dq_drive;
  logic        rwds_out;
  logic        rwds_drive;
  logic [7:0]  dq_sample;
  logic        rwds_sample;

  hyperram_io pads (
    .clk_sys       (clk_sys),
    .clk_sys90     (clk_sys90),
    .reset         (sys_reset),
    .part_reset    (part_reset),
    .ck_level      (ck_level),
    .select_first  (select_first),
    .select_second (select_second),
    .dq_out        (dq_out),
    .dq_drive      (dq_drive),
    .rwds_out      (rwds_out),
    .rwds_drive    (rwds_drive),
    .dq_sample     (dq_sample),
    .rwds_sample   (rwds_sample),
    .hr_ck_p       (hr_ck_p),
    .hr_ck_n       (hr_ck_n),
    .hr_cs_n       (hr_cs_n),
    .hr_rwds       (hr_rwds),
    .hr_dq         (hr_dq),
    .hr_reset_n    (hr_reset_n)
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
    .select_first       (select_first),
    .select_second      (select_second),
    .dq_out             (dq_out),
    .dq_drive           (dq_drive),
    .rwds_out           (rwds_out),
    .rwds_drive         (rwds_drive),
    .dq_sample          (dq_sample),
    .rwds_sample        (rwds_sample)
  );

  // ===========================================================================
  // Register bus input
  // ===========================================================================
  // The bus comes from the QSPI target at the far side of the die, so the
  // strobes, address and data are registered here before any decode. A write
  // takes effect at the end of the cycle after its strobe, and read data
  // leaves its register two cycles after the strobe.
  logic        bus_write;
  logic        register_read;
  logic [15:0] bus_address;
  logic [31:0] bus_data;

  always_ff @(posedge clk_sys) begin
    bus_write     <= reg_write && !sys_reset;
    register_read <= reg_read && !sys_reset;
    bus_address   <= reg_address;
    bus_data      <= reg_write_data;
  end

  logic write_control;
  logic write_read_index;
  logic write_dropped_busy;
  logic write_dropped_full;
  logic write_status;
  logic write_host_address;
  logic write_host_data;
  logic write_command;
  logic write_length;

  assign write_control      = bus_write && bus_address == CAPTURE_CONTROL;
  assign write_read_index   = bus_write && bus_address == CAPTURE_READ_INDEX;
  assign write_dropped_busy = bus_write && bus_address == CAPTURE_DROPPED_BUSY;
  assign write_dropped_full = bus_write && bus_address == CAPTURE_DROPPED_FULL;
  assign write_status       = bus_write && bus_address == CAPTURE_STATUS;
  assign write_host_address = bus_write && bus_address == HRAM_ADDRESS;
  assign write_host_data    = bus_write && bus_address == HRAM_WRITE_DATA;
  assign write_command      = bus_write && bus_address == HRAM_COMMAND;
  assign write_length       = bus_write && bus_address == HRAM_LENGTH;

  // ===========================================================================
  // Capture and host access registers
  // ===========================================================================
  logic        control_enable;
  logic [31:0] write_index;
  logic [31:0] read_index;
  logic [11:0] outstanding;
  logic [31:0] dropped_busy;
  logic [31:0] dropped_full;
  logic        index_error;
  logic        strobe_error;
  logic [20:0] host_address;
  logic [31:0] host_write_data;
  logic [6:0]  host_length;
  logic [2:0]  host_code;
  logic        host_pending;
  logic        overrun;
  logic [31:0] host_read_data;
  logic [20:0] command_address;
  logic [31:0] command_data;
  logic [6:0]  command_length;

  logic        record_written;
  logic        discard_full;
  logic        host_complete;

  logic        control_enable_next;
  logic [31:0] write_index_next;
  logic [31:0] read_index_next;
  logic [11:0] outstanding_next;
  logic [31:0] dropped_busy_next;
  logic [31:0] dropped_full_next;
  logic        index_error_next;
  logic        strobe_error_next;
  logic [20:0] host_address_next;
  logic [31:0] host_write_data_next;
  logic [6:0]  host_length_next;
  logic        host_pending_next;
  logic        overrun_next;

  // A new read index may not move backwards or pass the write index. The
  // write index leads the read index by at most 2,048, so the new index is
  // legal exactly when both its distance from the read index and the write
  // index's distance from it are below 4,096. Both differences run in
  // parallel, and neither feeds a magnitude comparison.
  //
  // The check is registered and the index is applied a cycle later, because
  // the 32-bit differences and their zero test took most of a grade-7 cycle
  // before the read index multiplexer. A write index that advances in the
  // cycle between only widens the room that the check found.
  logic [19:0] release_advance;
  logic [19:0] release_remaining;
  logic        release_pending = 1'b0;
  logic        release_legal;
  logic [31:0] release_index;
  logic        release_taken;
  logic        release_refused;

  assign release_advance   = 20'((bus_data - read_index) >> 12);
  assign release_remaining = 20'((write_index - bus_data) >> 12);

  always_ff @(posedge clk_sys) begin
    release_pending <= write_read_index && !sys_reset;
    release_legal   <= release_advance == '0 && release_remaining == '0;
    if (write_read_index)
      release_index <= bus_data;
  end

  assign release_taken   = release_pending && release_legal;
  assign release_refused = release_pending && !release_legal;

  // Drops are counted one cycle after they occur, and the counters stop at
  // 2^32 - 1, found from the carry out of the sum.
  logic        busy_increment;
  logic        full_increment;
  logic [32:0] busy_sum;
  logic [32:0] full_sum;

  always_ff @(posedge clk_sys) begin
    busy_increment <= !sys_reset && capture_dropped_busy;
    full_increment <= !sys_reset && discard_full;
  end

  assign busy_sum = {1'b0, dropped_busy} + 33'(busy_increment);
  assign full_sum = {1'b0, dropped_full} + 33'(full_increment);

  logic [31:0] write_index_step;
  logic [11:0] outstanding_step;
  logic [11:0] freed;
  logic [11:0] freed_step;

  assign write_index_step = write_index + 32'd1;
  assign outstanding_step = outstanding + 12'd1;
  assign freed            = write_index[11:0] - release_index[11:0];
  assign freed_step       = write_index_step[11:0] - release_index[11:0];

  logic command_valid;
  logic command_taken;

  assign command_valid = bus_data[2:0] >= COMMAND_READ && bus_data[2:0] <= COMMAND_BLOCK_READ;
  assign command_taken = write_command && command_valid && !host_pending && hram_ready;

  always_comb begin
    control_enable_next = write_control ? bus_data[0] : control_enable;

    // Every sum is formed from registers alone, and the late record_written
    // and release_taken only select among them.
    write_index_next = record_written ? write_index_step : write_index;
    read_index_next  = release_taken ? release_index : read_index;
    if (release_taken)
      outstanding_next = record_written ? freed_step : freed;
    else
      outstanding_next = record_written ? outstanding_step : outstanding;

    if (write_dropped_busy)
      dropped_busy_next = 32'(busy_increment);
    else
      dropped_busy_next = busy_sum[32] ? 32'hFFFF_FFFF : busy_sum[31:0];

    if (write_dropped_full)
      dropped_full_next = 32'(full_increment);
    else
      dropped_full_next = full_sum[32] ? 32'hFFFF_FFFF : full_sum[31:0];

    // W1C bits: a set in the cycle of the clear wins
    if (release_refused)
      index_error_next = 1'b1;
    else if (write_status && bus_data[0])
      index_error_next = 1'b0;
    else
      index_error_next = index_error;

    if (bus_strobe_error)
      strobe_error_next = 1'b1;
    else if (write_status && bus_data[1])
      strobe_error_next = 1'b0;
    else
      strobe_error_next = strobe_error;

    host_address_next    = write_host_address ? bus_data[22:2] : host_address;
    host_write_data_next = write_host_data ? bus_data : host_write_data;

    if (!write_length)
      host_length_next = host_length;
    else if (bus_data == 32'd0)
      host_length_next = 7'd1;
    else if (bus_data > 32'd64)
      host_length_next = 7'd64;
    else
      host_length_next = bus_data[6:0];

    host_pending_next = command_taken || (host_pending && !host_complete);

    if (write_command && command_valid && (host_pending || !hram_ready))
      overrun_next = 1'b1;
    else if (write_command && bus_data[9])
      overrun_next = 1'b0;
    else
      overrun_next = overrun;
  end

  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      control_enable  <= 1'b1;
      write_index     <= '0;
      read_index      <= '0;
      outstanding     <= '0;
      dropped_busy    <= '0;
      dropped_full    <= '0;
      index_error     <= 1'b0;
      strobe_error    <= 1'b0;
      host_address    <= '0;
      host_write_data <= '0;
      host_length     <= 7'd1;
      host_code       <= '0;
      host_pending    <= 1'b0;
      overrun         <= 1'b0;
    end else begin
      control_enable  <= control_enable_next;
      write_index     <= write_index_next;
      read_index      <= read_index_next;
      outstanding     <= outstanding_next;
      dropped_busy    <= dropped_busy_next;
      dropped_full    <= dropped_full_next;
      index_error     <= index_error_next;
      strobe_error    <= strobe_error_next;
      host_address    <= host_address_next;
      host_write_data <= host_write_data_next;
      host_length     <= host_length_next;
      host_pending    <= host_pending_next;
      overrun         <= overrun_next;
      if (command_taken)
        host_code <= bus_data[2:0];
    end

    // A command takes the address, data and length in force when it is
    // written, so the host may set up the next one while it runs.
    if (command_taken) begin
      command_address <= host_address;
      command_data    <= host_write_data;
      command_length  <= host_length;
    end
  end

  assign capture_enable = control_enable && hram_ready;
  assign capture_dropped = busy_increment || full_increment;

  always_ff @(posedge clk_sys)
    capture_written <= record_written;

  // ===========================================================================
  // Block read buffer
  // ===========================================================================
  // The buffer sits in distributed RAM so that reg_read_data leaves a plain
  // register. A block RAM output would add its 4.3 ns clock-to-output delay
  // to the host block's read path.
  (* ram_style = "distributed" *) logic [31:0] buffer [HRAM_BUFFER_WORDS];
  logic buffer_write;

  always_ff @(posedge clk_sys)
    if (buffer_write)
      buffer[read_word] <= read_data;

  // ===========================================================================
  // Register read
  // ===========================================================================
  // A read never comes within 16 cycles of a write (section 11.6), so every
  // write has reached its register by then.
  logic [31:0] current_value;
  logic [31:0] register_data;

  always_comb begin
    if (bus_address[15:8] == HRAM_BUFFER_BASE[15:8])
      current_value = buffer[bus_address[7:2]];
    else
      case (bus_address)
        CAPTURE_CONTROL:      current_value = {31'd0, control_enable};
        CAPTURE_WRITE_INDEX:  current_value = write_index;
        CAPTURE_READ_INDEX:   current_value = read_index;
        CAPTURE_DROPPED_BUSY: current_value = dropped_busy;
        CAPTURE_DROPPED_FULL: current_value = dropped_full;
        CAPTURE_STATUS:       current_value = {30'd0, strobe_error, index_error};
        HRAM_ADDRESS:         current_value = {9'd0, host_address, 2'd0};
        HRAM_WRITE_DATA:      current_value = host_write_data;
        HRAM_READ_DATA:       current_value = host_read_data;
        HRAM_COMMAND:         current_value = {22'd0, overrun, host_pending || !hram_ready, 5'd0, host_code};
        HRAM_LENGTH:          current_value = {25'd0, host_length};
        default:              current_value = '0;
      endcase
  end

  always_ff @(posedge clk_sys) begin
    register_data <= '0;
    if (register_read)
      register_data <= current_value;
  end

  assign reg_read_data = register_data;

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

  // RESET# is held low for RESET_CYCLES after the release, so that even the
  // shortest clk_sys reset gives the part its minimum reset pulse. The
  // power-up delay is then counted from the rise of RESET#.
  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      power_up_count <= '0;
      part_reset     <= 1'b1;
      powered        <= 1'b0;
      sweep_item     <= '0;
      hram_ready     <= 1'b0;
    end else begin
      if (!powered) begin
        power_up_count <= power_up_count + 14'd1;
        if (power_up_count == 14'(RESET_CYCLES - 1))
          part_reset <= 1'b0;
        if (power_up_count == 14'(RESET_CYCLES + POWER_UP_CYCLES - 1))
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
  logic [31:0] first_word;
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
    rmw_done          <= stats_complete && !sys_reset;
    rmw_saturated     <= stats_complete && write_phase && rmw_clipped && !sys_reset;
    hram_command_done <= host_complete && !sys_reset;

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
                launch_address <= command_address;
                launch_words   <= host_code == COMMAND_BLOCK_READ ? command_length : 7'd1;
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
              host_read_data <= first_word;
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
  // A read is done in the cycle that its last word arrives, so the word is
  // taken from the sequencer when it has not reached the latch yet.
  always_ff @(posedge clk_sys)
    if (read_valid && read_word == 6'd0)
      read_word_latched <= read_data;

  assign first_word = read_valid && read_word == 6'd0 ? read_data : read_word_latched;

  assign buffer_write = read_valid && owner == OWNER_HOST && host_code == COMMAND_BLOCK_READ;

  always_comb begin
    case (owner)
      OWNER_CAPTURE: write_data = capture_data;
      OWNER_STATS:   write_data = rmw_result;
      OWNER_HOST:    write_data = host_code == COMMAND_WRITE ? command_data : '0;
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
    .outstanding          (outstanding),
    .record_written       (record_written),
    .discard_full         (discard_full),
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
