// ============================================================================
// tb_sched.sv
// Scheduler and output path bench driven by a stimulus file
// ============================================================================

`timescale 1ns / 1ps

module tb_sched;
  import figurehead_pkg::*;
  import capture_pkg::*;

  // ===========================================================================
  // Clocks, time base and resets
  // ===========================================================================
  logic clk_sys   = 1'b0;
  logic clk_sys90 = 1'b0;
  logic clk_dec   = 1'b0;
  logic clk_rx_a  = 1'b0;
  logic clk_rx_b  = 1'b0;

  always #5.0 clk_sys = ~clk_sys;
  initial begin
    #2.5;
    forever #5.0 clk_sys90 = ~clk_sys90;
  end
  always #7.5 clk_dec = ~clk_dec;
  always #4.9997 clk_rx_a = ~clk_rx_a;
  always #5.0004 clk_rx_b = ~clk_rx_b;

  logic [23:0] time_sys;
  logic [23:0] time_gray;
  logic [23:0] time_dec;

  always @(posedge clk_sys) begin
    time_sys  <= time_sys + 24'd1;
    time_gray <= (time_sys + 24'd1) ^ ((time_sys + 24'd1) >> 1);
  end

  gray_time_sync #(.WIDTH(24)) time_to_dec (
    .clk         (clk_dec),
    .time_gray   (time_gray),
    .time_binary (time_dec)
  );

  logic sys_reset = 1'b1;
  logic dec_reset = 1'b1;
  logic alive_a   = 1'b1;
  logic alive_b   = 1'b1;
  int   slowdown  = 0;

  // ===========================================================================
  // Descriptor FIFOs
  // ===========================================================================
  descriptor_t write_a;
  descriptor_t write_b;
  logic        push_a = 1'b0;
  logic        push_b = 1'b0;
  logic        full_a;
  logic        full_b;
  descriptor_t desc_data_a;
  descriptor_t desc_data_b;
  logic        desc_valid_a;
  logic        desc_valid_b;
  logic        desc_pop_a;
  logic        desc_pop_b;
  logic [3:0]  unused_fill_a;
  logic [3:0]  unused_fill_b;

  async_fifo #(.WIDTH(DESCRIPTOR_BITS), .DEPTH_LOG2(3)) fifo_a (
    .write_clk (clk_rx_a), .write_reset (1'b0), .write_enable (push_a), .write_data (write_a),
    .write_full (full_a),
    .read_clk (clk_dec), .read_reset (dec_reset), .read_enable (desc_pop_a), .read_drain (1'b0),
    .read_data (desc_data_a), .read_valid (desc_valid_a), .read_fill (unused_fill_a)
  );

  async_fifo #(.WIDTH(DESCRIPTOR_BITS), .DEPTH_LOG2(3)) fifo_b (
    .write_clk (clk_rx_b), .write_reset (1'b0), .write_enable (push_b), .write_data (write_b),
    .write_full (full_b),
    .read_clk (clk_dec), .read_reset (dec_reset), .read_enable (desc_pop_b), .read_drain (1'b0),
    .read_data (desc_data_b), .read_valid (desc_valid_b), .read_fill (unused_fill_b)
  );

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic          job_valid;
  logic          job_ready;
  logic [7:0]    job_tag;
  logic [1:0]    job_source;
  logic [4:0]    job_slot_a;
  logic [4:0]    job_slot_b;
  logic [3:0]    job_iter_limit;
  logic [3:0]    job_code;
  logic          abort_valid;
  logic [7:0]    abort_tag;
  logic          done_valid;
  logic [7:0]    done_tag;
  logic          done_success;
  logic          done_aborted;
  logic [3:0]    done_iterations;
  logic          hd_valid;
  logic [7:0]    hd_tag;
  logic [4:0]    hd_column;
  logic [95:0]   hd_bits;

  logic          payload_write_valid;
  logic [3:0]    payload_write_index;
  logic [4:0]    payload_write_column;
  logic [95:0]   payload_write_bits;
  logic          status_write_enable;
  logic [3:0]    status_write_index;
  frame_status_t status_write_data;

  logic          announce_push;
  announce_t     announce_write;
  logic          announce_full;
  logic          announce_valid;
  announce_t     announce_read;
  logic          announce_pop;
  logic [4:0]    unused_announce_fill;

  logic [15:0]   cutoff_miss_count;
  logic [15:0]   overruled_count_a;
  logic [15:0]   overruled_count_b;
  logic [15:0]   mod_overruled_count_a;
  logic [15:0]   mod_overruled_count_b;
  logic [7:0]    error_flags;
  logic [3:0]    ready_queue_fill;
  logic          buffer_overflow;

  logic          status_read_enable;
  logic [3:0]    status_read_index;
  frame_status_t status_read_data;
  logic          payload_read_enable;
  logic [3:0]    payload_read_index;
  logic [4:0]    payload_read_word;
  logic [71:0]   payload_read_data;

  logic          txo_clk;
  logic [1:0]    txo_data;
  logic          frame_started;
  logic          empty_dropped;
  logic          late_dropped;
  logic [15:0]   late_count;

  logic           stats_event_valid;
  stats_event_t   stats_event;
  logic           capture_enable = 1'b1;
  logic           stage_busy;
  logic           capture_offer_valid;
  capture_offer_t capture_offer;
  logic [23:0]    timeline_offset_a;
  logic [23:0]    timeline_offset_b;
  logic [1:0]     timeline_valid;
  logic           timeline_reference;
  logic           timeline_outage;

  scheduler dut_scheduler (
    .clk_dec (clk_dec), .reset (dec_reset),
    .desc_valid_a (desc_valid_a), .desc_pop_a (desc_pop_a), .desc_data_a (desc_data_a),
    .desc_valid_b (desc_valid_b), .desc_pop_b (desc_pop_b), .desc_data_b (desc_data_b),
    .time_now (time_dec), .branch_alive_a (alive_a), .branch_alive_b (alive_b),
    .job_valid (job_valid), .job_ready (job_ready), .job_tag (job_tag), .job_source (job_source),
    .job_slot_a (job_slot_a), .job_slot_b (job_slot_b), .job_iter_limit (job_iter_limit),
    .job_code (job_code), .abort_valid (abort_valid), .abort_tag (abort_tag),
    .done_valid (done_valid), .done_tag (done_tag), .done_success (done_success),
    .done_aborted (done_aborted), .done_iterations (done_iterations),
    .hd_valid (hd_valid), .hd_tag (hd_tag), .hd_column (hd_column), .hd_bits (hd_bits),
    .payload_write_valid (payload_write_valid), .payload_write_index (payload_write_index),
    .payload_write_column (payload_write_column), .payload_write_bits (payload_write_bits),
    .status_write_enable (status_write_enable), .status_write_index (status_write_index),
    .status_write_data (status_write_data),
    .announce_push (announce_push), .announce_data (announce_write), .announce_full (announce_full),
    .cutoff_miss_count (cutoff_miss_count), .error_flags (error_flags),
    .overruled_clear (1'b0), .overruled_count_a (overruled_count_a), .overruled_count_b (overruled_count_b),
    .mod_overruled_clear (1'b0), .mod_overruled_count_a (mod_overruled_count_a),
    .mod_overruled_count_b (mod_overruled_count_b),
    .ready_queue_fill (ready_queue_fill),
    .stats_event_valid (stats_event_valid), .stats_event (stats_event),
    .capture_enable (capture_enable), .stage_busy (stage_busy),
    .capture_offer_valid (capture_offer_valid), .capture_offer (capture_offer),
    .timeline_offset_a (timeline_offset_a), .timeline_offset_b (timeline_offset_b),
    .timeline_valid (timeline_valid), .timeline_reference (timeline_reference),
    .timeline_outage (timeline_outage)
  );

  async_fifo #(.WIDTH(ANNOUNCE_BITS), .DEPTH_LOG2(4)) announce_fifo (
    .write_clk (clk_dec), .write_reset (dec_reset), .write_enable (announce_push),
    .write_data (announce_write), .write_full (announce_full),
    .read_clk (clk_sys), .read_reset (sys_reset), .read_enable (announce_pop), .read_drain (1'b0),
    .read_data (announce_read), .read_valid (announce_valid), .read_fill (unused_announce_fill)
  );

  output_buffer dut_buffer (
    .clk_dec (clk_dec), .reset_dec (dec_reset),
    .payload_write_valid (payload_write_valid), .payload_write_index (payload_write_index),
    .payload_write_column (payload_write_column), .payload_write_bits (payload_write_bits),
    .status_write_enable (status_write_enable), .status_write_index (status_write_index),
    .status_write_data (status_write_data), .overflow (buffer_overflow),
    .clk_sys (clk_sys),
    .payload_read_enable (payload_read_enable), .payload_read_index (payload_read_index),
    .payload_read_word (payload_read_word), .payload_read_data (payload_read_data),
    .status_read_enable (status_read_enable), .status_read_index (status_read_index),
    .status_read_data (status_read_data)
  );

  output_framer dut_framer (
    .clk_sys (clk_sys), .clk_sys90 (clk_sys90), .reset (sys_reset), .time_now (time_sys),
    .announce_valid (announce_valid), .announce_data (announce_read), .announce_pop (announce_pop),
    .status_read_enable (status_read_enable), .status_read_index (status_read_index),
    .status_read_data (status_read_data),
    .payload_read_enable (payload_read_enable), .payload_read_index (payload_read_index),
    .payload_read_word (payload_read_word), .payload_read_data (payload_read_data),
    .txo_clk (txo_clk), .txo_data (txo_data),
    .frame_started (frame_started), .empty_dropped (empty_dropped), .late_dropped (late_dropped),
    .late_count (late_count)
  );

  logic [15:0] sequence_of_tag [64];

  decoder_stub decoder (
    .clk (clk_dec), .reset (dec_reset),
    .job_valid (job_valid), .job_ready (job_ready), .job_tag (job_tag), .job_source (job_source),
    .job_iter_limit (job_iter_limit), .job_code (job_code), .abort_valid (abort_valid),
    .abort_tag (abort_tag), .done_valid (done_valid), .done_tag (done_tag), .done_success (done_success),
    .done_aborted (done_aborted), .done_iterations (done_iterations),
    .hd_valid (hd_valid), .hd_tag (hd_tag), .hd_column (hd_column), .hd_bits (hd_bits),
    .sequence_of_tag (sequence_of_tag), .slowdown (slowdown)
  );

  // ===========================================================================
  // Capture path: banks, combiner, staging buffer and a writer stand-in
  // ===========================================================================
  // Bank words follow a pattern of branch, slot and column, and random
  // decoder-side reads compete with the capture reads for the banks.
  function automatic logic [31:0] bank_word32(input int branch, input logic [4:0] slot,
                                              input logic [4:0] column, input int word);
    return 32'((branch + 1) * 32'h01000193) ^ {11'd0, slot, 16'd0} ^ {19'd0, column, 8'd0}
           ^ 32'(word * 32'h9E3779B1);
  endfunction

  function automatic logic [BANK_WORD_BITS-1:0] bank_word(input int branch, input logic [4:0] slot,
                                                          input logic [4:0] column);
    logic [BANK_WORD_BITS-1:0] value;
    for (int word = 0; word < 15; word++)
      value[32*word +: 32] = bank_word32(branch, slot, column, word);
    return value;
  endfunction

  logic                      chan_rd_en = 1'b0;
  logic [1:0]                chan_rd_source = '0;
  logic [4:0]                chan_rd_slot_a = '0;
  logic [4:0]                chan_rd_slot_b = '0;
  logic [4:0]                chan_rd_column = '0;
  logic [CHAN_WORD_BITS-1:0] chan_rd_llr;
  logic                      bank_rd_en     [2];
  logic [4:0]                bank_rd_slot   [2];
  logic [4:0]                bank_rd_column [2];
  logic [BANK_WORD_BITS-1:0] bank_rd_data   [2];
  logic [BANK_WORD_BITS-1:0] bank_word_read [2];
  logic                      bank_read_done [2];

  logic                      capture_rd_request;
  logic [4:0]                capture_rd_slot_a;
  logic [4:0]                capture_rd_slot_b;
  logic [4:0]                capture_rd_column;
  logic                      capture_rd_grant;
  logic                      capture_rd_valid;
  logic [BANK_WORD_BITS-1:0] capture_rd_data_a;
  logic [BANK_WORD_BITS-1:0] capture_rd_data_b;
  logic                      stage_handover;
  logic                      stage_release = 1'b0;
  logic                      stage_read_enable = 1'b0;
  logic [9:0]                stage_read_address = '0;
  logic [31:0]               stage_read_data;

  // read timing of the soft-bit bank
  for (genvar branch = 0; branch < 2; branch++) begin : bank_models
    always @(posedge clk_dec) begin
      if (bank_rd_en[branch])
        bank_word_read[branch] <= bank_word(branch, bank_rd_slot[branch], bank_rd_column[branch]);
      bank_read_done[branch] <= bank_rd_en[branch];
      bank_rd_data[branch]   <= bank_read_done[branch] ? bank_word_read[branch] : '0;
    end
  end

  combiner dut_combiner (
    .dec_clk (clk_dec),
    .chan_rd_en (chan_rd_en), .chan_rd_source (chan_rd_source), .chan_rd_slot_a (chan_rd_slot_a),
    .chan_rd_slot_b (chan_rd_slot_b), .chan_rd_column (chan_rd_column), .chan_rd_llr (chan_rd_llr),
    .bank_a_rd_en (bank_rd_en[0]), .bank_a_rd_slot (bank_rd_slot[0]),
    .bank_a_rd_column (bank_rd_column[0]), .bank_a_rd_data (bank_rd_data[0]),
    .bank_b_rd_en (bank_rd_en[1]), .bank_b_rd_slot (bank_rd_slot[1]),
    .bank_b_rd_column (bank_rd_column[1]), .bank_b_rd_data (bank_rd_data[1]),
    .capture_rd_request (capture_rd_request), .capture_rd_slot_a (capture_rd_slot_a),
    .capture_rd_slot_b (capture_rd_slot_b), .capture_rd_column (capture_rd_column),
    .capture_rd_grant (capture_rd_grant), .capture_rd_valid (capture_rd_valid),
    .capture_rd_data_a (capture_rd_data_a), .capture_rd_data_b (capture_rd_data_b)
  );

  capture_stage dut_stage (
    .clk_dec (clk_dec), .dec_reset (dec_reset),
    .capture_offer_valid (capture_offer_valid), .capture_offer (capture_offer),
    .capture_enable (capture_enable), .stage_busy (stage_busy),
    .capture_rd_request (capture_rd_request), .capture_rd_slot_a (capture_rd_slot_a),
    .capture_rd_slot_b (capture_rd_slot_b), .capture_rd_column (capture_rd_column),
    .capture_rd_grant (capture_rd_grant), .capture_rd_valid (capture_rd_valid),
    .capture_rd_data_a (capture_rd_data_a), .capture_rd_data_b (capture_rd_data_b),
    .stage_handover (stage_handover),
    .clk_sys (clk_sys), .stage_release (stage_release), .stage_read_enable (stage_read_enable),
    .stage_read_address (stage_read_address), .stage_read_data (stage_read_data)
  );

  // decoder-side reads in bursts, checked three cycles later
  int          chan_burst = 0;
  logic [1:0]  chan_expect_source [3];
  logic [4:0]  chan_expect_slot_a [3];
  logic [4:0]  chan_expect_slot_b [3];
  logic [4:0]  chan_expect_column [3];
  logic [2:0]  chan_expect_valid = '0;
  int          chan_checked = 0;
  int          capture_read_waits = 0;

  always @(posedge clk_dec) begin
    logic [CHAN_WORD_BITS-1:0] want;
    if (chan_burst == 0 && $urandom_range(0, 99) == 0)
      chan_burst = $urandom_range(1, 24);
    chan_rd_en     <= chan_burst > 0;
    chan_rd_source <= 2'($urandom_range(0, 2));
    chan_rd_slot_a <= 5'($urandom_range(0, 20));
    chan_rd_slot_b <= 5'($urandom_range(0, 20));
    chan_rd_column <= 5'($urandom_range(0, 23));
    if (chan_burst > 0)
      chan_burst--;

    chan_expect_valid     <= {chan_expect_valid[1:0], chan_rd_en};
    chan_expect_source[0] <= chan_rd_source;
    chan_expect_slot_a[0] <= chan_rd_slot_a;
    chan_expect_slot_b[0] <= chan_rd_slot_b;
    chan_expect_column[0] <= chan_rd_column;
    for (int stage = 1; stage < 3; stage++) begin
      chan_expect_source[stage] <= chan_expect_source[stage-1];
      chan_expect_slot_a[stage] <= chan_expect_slot_a[stage-1];
      chan_expect_slot_b[stage] <= chan_expect_slot_b[stage-1];
      chan_expect_column[stage] <= chan_expect_column[stage-1];
    end
    if (chan_expect_valid[2]) begin
      for (int position = 0; position < Z; position++) begin
        logic [5:0] sum;
        logic [BANK_WORD_BITS-1:0] word_a;
        logic [BANK_WORD_BITS-1:0] word_b;
        word_a = bank_word(0, chan_expect_slot_a[2], chan_expect_column[2]);
        word_b = bank_word(1, chan_expect_slot_b[2], chan_expect_column[2]);
        sum = 6'd0;
        if (chan_expect_source[2] != SOURCE_B)
          sum += 6'(signed'(word_a[5*position +: 5]));
        if (chan_expect_source[2] != SOURCE_A)
          sum += 6'(signed'(word_b[5*position +: 5]));
        want[6*position +: 6] = sum;
      end
      chan_checked++;
      if (chan_rd_llr !== want)
        $error("tb_sched: decoder-side channel read corrupted next to capture reads");
    end
    if (capture_rd_request && !capture_rd_grant)
      capture_read_waits++;
  end

  // The writer stand-in holds each record for WRITER_HOLD ticks and reads it
  // out. A clk_sys reset releases a record that it has seen, as the writer
  // must.
  localparam int WRITER_HOLD = 2700;

  logic        handover_sync1 = 1'b0;
  logic        handover_sync2 = 1'b0;
  logic        handover_seen  = 1'b0;
  int          writer_wait = -1;
  int          writer_word = -1;
  logic [31:0] record_words [736];

  always @(posedge clk_sys) begin
    handover_sync1 <= stage_handover;
    handover_sync2 <= handover_sync1;
    stage_read_enable <= 1'b0;
    if (sys_reset) begin
      if (handover_seen != stage_release)
        stage_release <= handover_seen;
      writer_wait = -1;
      writer_word = -1;
    end else if (handover_sync2 != handover_seen && writer_wait < 0 && writer_word < 0) begin
      handover_seen <= handover_sync2;
      writer_wait = WRITER_HOLD;
    end else if (writer_wait > 0)
      writer_wait--;
    else if (writer_wait == 0) begin
      writer_wait = -1;
      writer_word = 0;
    end
    // The enable is registered here and the word one cycle later, so the
    // word read for address k is sampled two cycles after it was requested.
    if (writer_word >= 0 && writer_word <= 738) begin
      if (writer_word >= 2 && writer_word <= 737)
        record_words[writer_word - 2] = stage_read_data;
      if (writer_word == 738 && stage_read_data != '0)
        $error("tb_sched: staging read beyond the record returned %08h", stage_read_data);
      if (writer_word <= 736) begin
        stage_read_enable  <= 1'b1;
        stage_read_address <= writer_word < 736 ? 10'(writer_word) : 10'd1000;
      end
      writer_word++;
    end else if (writer_word > 738) begin
      string text;
      text = "";
      for (int word = 0; word < 736; word++)
        text = {text, $sformatf(" %08h", record_words[word])};
      $fdisplay(log_file, "record%s", text);
      stage_release <= handover_seen;
      writer_word = -1;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  typedef struct {
    realtime     at;
    descriptor_t descriptor;
  } timed_descriptor_t;

  typedef struct {
    realtime at;
    int      branch;
    logic    level;
  } alive_event_t;

  typedef struct {
    realtime at;
    realtime length;
  } reset_event_t;

  reset_event_t dec_resets [$];
  reset_event_t sys_resets [$];

  timed_descriptor_t branch_a [$];
  timed_descriptor_t branch_b [$];
  alive_event_t      alive_events [$];
  realtime           end_time;
  int                log_file;

  initial begin
    string stimulus_path;
    string log_path;
    string line;
    int    file;
    int    start_tick;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("tb_sched: +stimulus= and +log= are required");
      $fatal(1);
    end
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $display("tb_sched: cannot open %s", stimulus_path);
      $fatal(1);
    end
    log_file = $fopen(log_path, "w");
    start_tick = 0;
    end_time = 0;

    while ($fgets(line, file) != 0) begin
      string       kind;
      int          fields;
      int          branch;
      real         at;
      int          seq;
      int          slot;
      int          code;
      int          payload_ok;
      int          stamp;
      int          syndrome;
      int          magnitude;
      int          modulation;
      int          next_modulation;
      int          source;
      int          converge;
      int          level;
      timed_descriptor_t entry;

      if ($sscanf(line, "%s", kind) != 1 || kind[0] == "#")
        continue;
      case (kind)
        "time_base":
          fields = $sscanf(line, "%s %d", kind, start_tick);
        "slowdown":
          fields = $sscanf(line, "%s %d", kind, slowdown);
        "end":
          fields = $sscanf(line, "%s %f", kind, end_time);
        "capture_enable": begin
          int level;
          fields = $sscanf(line, "%s %d", kind, level);
          capture_enable = 1'(level);
        end
        "desc": begin
          modulation      = 0;
          next_modulation = 0;
          fields = $sscanf(line, "%s %d %f %d %d %d %d %d %d %d %d %d", kind, branch, at, seq, slot, code,
                           payload_ok, stamp, syndrome, magnitude, modulation, next_modulation);
          if (fields != 10 && fields != 12) begin
            $display("tb_sched: bad line: %s", line);
            $fatal(1);
          end
          // field by field, so the bench follows the descriptor's widths
          entry.at                         = at;
          entry.descriptor                 = '0;
          entry.descriptor.seq             = 16'(seq);
          entry.descriptor.slot            = 5'(slot);
          entry.descriptor.code            = 4'(code);
          entry.descriptor.modulation      = 2'(modulation);
          entry.descriptor.next_modulation = 2'(next_modulation);
          entry.descriptor.payload_ok      = 1'(payload_ok);
          entry.descriptor.stamp           = 24'(stamp);
          entry.descriptor.syndrome_weight = syndrome;
          entry.descriptor.magnitude_sum   = 16'(magnitude);
          entry.descriptor.noise_weight    = 16'h1000;
          if (branch == 0)
            branch_a.push_back(entry);
          else
            branch_b.push_back(entry);
        end
        "outcome": begin
          fields = $sscanf(line, "%s %d %d %d", kind, seq, source, converge);
          decoder.outcome[{14'd0, 16'(seq), 2'(source)}] = converge;
        end
        "alive": begin
          fields = $sscanf(line, "%s %d %f %d", kind, branch, at, level);
          alive_events.push_back('{at: at, branch: branch, level: 1'(level)});
        end
        "reset": begin
          string domain;
          real   length;
          fields = $sscanf(line, "%s %s %f %f", kind, domain, at, length);
          if (domain == "dec")
            dec_resets.push_back('{at: at, length: length});
          else
            sys_resets.push_back('{at: at, length: length});
        end
        default: begin
          $display("tb_sched: unknown line: %s", line);
          $fatal(1);
        end
      endcase
    end
    $fclose(file);
    time_sys  = 24'(start_tick);
    time_gray = 24'(start_tick) ^ (24'(start_tick) >> 1);

    #200;
    @(negedge clk_sys) sys_reset = 1'b0;
    @(negedge clk_dec) dec_reset = 1'b0;
  end

  // domain resets alone, in mid-traffic
  initial begin
    wait (dec_reset == 1'b0);
    while (dec_resets.size() > 0) begin
      #(dec_resets[0].at - $realtime);
      @(negedge clk_dec) dec_reset = 1'b1;
      #(dec_resets[0].length);
      @(negedge clk_dec) dec_reset = 1'b0;
      void'(dec_resets.pop_front());
    end
  end

  initial begin
    wait (sys_reset == 1'b0);
    while (sys_resets.size() > 0) begin
      #(sys_resets[0].at - $realtime);
      @(negedge clk_sys) sys_reset = 1'b1;
      #(sys_resets[0].length);
      @(negedge clk_sys) sys_reset = 1'b0;
      void'(sys_resets.pop_front());
    end
  end

  always @(posedge clk_rx_a) begin
    push_a <= 1'b0;
    if (branch_a.size() > 0 && branch_a[0].at <= $realtime) begin
      write_a <= branch_a[0].descriptor;
      push_a  <= 1'b1;
      void'(branch_a.pop_front());
    end
  end

  always @(posedge clk_rx_b) begin
    push_b <= 1'b0;
    if (branch_b.size() > 0 && branch_b[0].at <= $realtime) begin
      write_b <= branch_b[0].descriptor;
      push_b  <= 1'b1;
      void'(branch_b.pop_front());
    end
  end

  always @(posedge clk_dec)
    while (alive_events.size() > 0 && alive_events[0].at <= $realtime) begin
      if (alive_events[0].branch == 0)
        alive_a <= alive_events[0].level;
      else
        alive_b <= alive_events[0].level;
      void'(alive_events.pop_front());
    end

  always @(posedge clk_rx_a)
    if (push_a && full_a) begin
      $display("tb_sched: descriptor FIFO A overflow");
      $fatal(1);
    end
  always @(posedge clk_rx_b)
    if (push_b && full_b) begin
      $display("tb_sched: descriptor FIFO B overflow");
      $fatal(1);
    end

  // ===========================================================================
  // Observation
  // ===========================================================================
  logic [1:0] launched_source [256];
  logic [3:0] launched_limit  [256];
  logic [3:0] launched_code   [256];

  always @(posedge clk_dec) begin
    if (announce_push && !announce_full) begin
      $fdisplay(log_file, "announce %0d %0d %0d %0d", announce_write.seq,
                announce_write.reference_time, announce_write.empty, time_dec);
      // job tags follow the local sequence number
      if (!announce_write.empty)
        sequence_of_tag[dut_scheduler.word_local_seq[5:0]] <= announce_write.seq;
    end
    if (job_valid && job_ready) begin
      launched_source[job_tag] <= job_source;
      launched_limit[job_tag]  <= job_iter_limit;
      launched_code[job_tag]   <= job_code;
      $fdisplay(log_file, "launch %0d %0d %0d %0d %0d %0d %0d %0d", sequence_of_tag[job_tag[5:0]],
                job_tag[7:6], job_source, job_iter_limit, job_code, job_slot_a, job_slot_b, time_dec);
    end
    if (done_valid)
      $fdisplay(log_file, "job %0d %0d %0d %0d %0d %0d %0d %0d", sequence_of_tag[done_tag[5:0]],
                done_tag[7:6], launched_source[done_tag], launched_limit[done_tag], done_iterations,
                done_success, done_aborted, launched_code[done_tag]);
  end

  // exactly one statistics event per announced codeword
  logic [15:0] event_seq;
  int          event_expected [int];
  int          empty_expected = 0;
  int          event_count = 0;

  always @(posedge clk_dec) begin
    if (dut_scheduler.final_valid)
      event_seq <= dut_scheduler.final_static.seq;
    if (dec_reset) begin
      event_expected.delete();
      empty_expected = 0;
    end
    if (announce_push && !announce_full) begin
      if (announce_write.empty)
        empty_expected++;
      else
        event_expected[int'(announce_write.seq)] = 1;
    end
    if (stats_event_valid) begin
      event_count++;
      if (stats_event.outcome == OUTCOME_EMPTY) begin
        $fdisplay(log_file, "event -1 %0d %0d %0d %0d %0d %0d %0d %0d %0d", stats_event.outcome,
                  stats_event.decoded, stats_event.iterations, stats_event.syndrome_a_valid,
                  stats_event.syndrome_a, stats_event.syndrome_b_valid, stats_event.syndrome_b,
                  stats_event.capture_dropped, stats_event.code);
        empty_expected--;
        if (empty_expected < 0)
          $error("tb_sched: empty-frame event without an announced empty frame");
      end else begin
        $fdisplay(log_file, "event %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", event_seq, stats_event.outcome,
                  stats_event.decoded, stats_event.iterations, stats_event.syndrome_a_valid,
                  stats_event.syndrome_a, stats_event.syndrome_b_valid, stats_event.syndrome_b,
                  stats_event.capture_dropped, stats_event.code);
        if (!event_expected.exists(int'(event_seq)))
          $error("tb_sched: event for codeword %0d, which is not announced or has its event", event_seq);
        else
          event_expected.delete(int'(event_seq));
      end
    end
    if (capture_offer_valid)
      $fdisplay(log_file, "offer %0d %0d %0d %0d", capture_offer.seq, capture_enable, stage_busy,
                time_dec);
  end

  always @(posedge clk_sys) begin
    if (empty_dropped)
      $fdisplay(log_file, "dropped %0d %0d", dut_framer.frame.seq, dut_framer.frame.reference_time);
    if (late_dropped)
      $fdisplay(log_file, "late %0d %0d", dut_framer.frame.seq, dut_framer.frame.reference_time);
  end

  // a descriptor waiting at a clk_dec release is popped in the first cycle
  logic dec_reset_previous = 1'b1;
  int   release_pops = 0;

  always @(posedge clk_dec) begin
    if (dec_reset_previous && !dec_reset) begin
      if (desc_valid_a && !desc_pop_a)
        $error("tb_sched: branch A descriptor not popped in the first cycle after a clk_dec reset");
      if (desc_valid_b && !desc_pop_b)
        $error("tb_sched: branch B descriptor not popped in the first cycle after a clk_dec reset");
      release_pops += int'(desc_valid_a) + int'(desc_valid_b);
    end
    dec_reset_previous <= dec_reset;
  end

  int ready_peak = 0;
  always @(posedge clk_dec)
    if (int'(ready_queue_fill) > ready_peak)
      ready_peak = int'(ready_queue_fill);

  // frames rebuilt from the pins, 1,984 bits or 1,792 for a rate-3/4 result
  logic [1983:0] frame_bits;
  int            bit_count = 0;
  int            frame_length = 1984;
  logic          receiving = 1'b0;
  logic [23:0]   frame_tick;

  task automatic take_bits(input logic [1:0] lanes);
    frame_bits[1983 - bit_count]     = lanes[0];
    frame_bits[1983 - bit_count - 1] = lanes[1];
    bit_count += 2;
    if (bit_count == 44)
      frame_length = (frame_bits[1941:1940] == CODE_R34[1:0] && !frame_bits[1948]) ? 1792 : 1984;
    if (bit_count == frame_length) begin
      logic [1983:0] aligned;
      aligned = frame_bits >> (1984 - frame_length);
      $fwrite(log_file, "frame %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h ", frame_bits[1967:1952],
              frame_bits[1948], frame_bits[1951:1950], frame_bits[1949], frame_bits[1947:1944],
              frame_bits[1937:1936], frame_bits[1941:1940], frame_bits[1939], frame_bits[1938],
              frame_tick, frame_bits[1943:1942], frame_bits[1983:1968]);
      if (frame_length == 1984)
        $fdisplay(log_file, "%h %h", aligned[1935:16], aligned[15:0]);
      else
        $fdisplay(log_file, "%h %h", aligned[1743:16], aligned[15:0]);
      receiving = 1'b0;
    end
  endtask

  always @(posedge txo_clk) begin
    if (!receiving && txo_data != 2'b00) begin
      receiving    = 1'b1;
      bit_count    = 0;
      frame_length = 1984;
      frame_tick   = time_sys;
    end
    if (receiving)
      take_bits(txo_data);
  end

  always @(negedge txo_clk)
    if (receiving)
      take_bits(txo_data);

  // ===========================================================================
  // End of run
  // ===========================================================================
  initial begin
    #1;
    wait (end_time > 0);
    #(end_time - $realtime);
    if (event_expected.size() != 0 || empty_expected != 0)
      $error("tb_sched: %0d codewords and %0d empty frames announced without their event",
             event_expected.size(), empty_expected);
    $fdisplay(log_file, "release_pops %0d", release_pops);
    $fdisplay(log_file, "summary errors %0d cutoff %0d late %0d overflow %0d ready_peak %0d overruled_a %0d overruled_b %0d mod_overruled_a %0d mod_overruled_b %0d",
              error_flags, cutoff_miss_count, late_count, buffer_overflow, ready_peak, overruled_count_a,
              overruled_count_b, mod_overruled_count_a, mod_overruled_count_b);
    $fdisplay(log_file, "capture events %0d channel_reads %0d capture_read_waits %0d", event_count,
              chan_checked, capture_read_waits);
    $fclose(log_file);
    $finish;
  end

endmodule
