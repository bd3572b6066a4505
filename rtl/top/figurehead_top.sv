// ============================================================================
// figurehead_top.sv
// Receive baseband image top level
// ============================================================================

module figurehead_top
  import figurehead_pkg::*;
(
  input  logic       ref_clk,
  input  logic       reset_n,

  input  logic       rxa_clk_p,
  input  logic [3:0] rxa_data_p,
  input  logic       rxb_clk_p,
  input  logic [3:0] rxb_data_p,

  output logic       txo_clk_p,
  output logic [1:0] txo_data_p,

  output logic       hr_ck_p,
  output logic       hr_ck_n,
  output logic       hr_cs_n,
  inout  wire        hr_rwds,
  inout  wire  [7:0] hr_dq,
  output logic       hr_reset_n,

  input  logic       qspi_sclk,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  inout  wire        irq_n
);

  // --------------------------------------------------------------------------
  // clocks, resets, time base
  // --------------------------------------------------------------------------
  logic        clk_sys;
  logic        clk_sys90;
  logic        clk_dec;
  logic        pll_lost;
  logic        sys_reset;
  logic        sys_reset_hyperram;
  logic        sys_reset_statistics;
  logic        dec_reset;
  logic        rx_a_reset_request;
  logic        rx_b_reset_request;
  logic        alive_a_sys;
  logic        alive_b_sys;
  logic        alive_a_dec;
  logic        alive_b_dec;
  logic [23:0] time_gray;
  logic [23:0] time_sys;
  logic [23:0] time_dec;
  logic        activity_a;
  logic        activity_b;
  logic [3:0]  host_reset_pulse;
  logic [3:0]  host_reset_active;

  clock_reset clocks (
    .ref_clk            (ref_clk),
    .reset_n            (reset_n),
    .activity_a         (activity_a),
    .activity_b         (activity_b),
    .host_reset_pulse   (host_reset_pulse),
    .host_reset_active  (host_reset_active),
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .clk_dec            (clk_dec),
    .pll_locked         (),
    .pll_lost           (pll_lost),
    .sys_reset          (sys_reset),
    .sys_reset_hyperram (sys_reset_hyperram),
    .sys_reset_statistics (sys_reset_statistics),
    .dec_reset          (dec_reset),
    .rx_a_reset_request (rx_a_reset_request),
    .rx_b_reset_request (rx_b_reset_request),
    .alive_a_sys        (alive_a_sys),
    .alive_b_sys        (alive_b_sys),
    .alive_a_dec        (alive_a_dec),
    .alive_b_dec        (alive_b_dec),
    .time_gray          (time_gray),
    .time_sys           (time_sys),
    .time_dec           (time_dec)
  );

  activity_divider activity_divider_a (.clk(rxa_clk_p), .activity(activity_a));
  activity_divider activity_divider_b (.clk(rxb_clk_p), .activity(activity_b));

  // --------------------------------------------------------------------------
  // receive branches
  // --------------------------------------------------------------------------
  logic                      bank_a_rd_en;
  logic [4:0]                bank_a_rd_slot;
  logic [4:0]                bank_a_rd_column;
  logic [BANK_WORD_BITS-1:0] bank_a_rd_data;
  logic                      bank_b_rd_en;
  logic [4:0]                bank_b_rd_slot;
  logic [4:0]                bank_b_rd_column;
  logic [BANK_WORD_BITS-1:0] bank_b_rd_data;
  logic                      desc_valid_a;
  logic                      desc_pop_a;
  descriptor_t               desc_data_a;
  logic                      desc_valid_b;
  logic                      desc_pop_b;
  descriptor_t               desc_data_b;
  logic                      link_locked_a;
  logic                      link_locked_b;
  logic                      rx_a_reset;
  logic                      rx_b_reset;
  logic                      llr_a_valid;
  logic [39:0]               llr_a;
  logic                      llr_b_valid;
  logic [39:0]               llr_b;
  logic                      desc_dropped_a;
  logic                      desc_dropped_b;
  logic [15:0]               desc_dropped_count_a;
  logic [15:0]               desc_dropped_count_b;
  logic [31:0]               training_status_a;
  logic [31:0]               training_status_b;
  logic                      frame_accepted_a;
  logic                      frame_accepted_b;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t               frame_descriptor_a;
  descriptor_t               frame_descriptor_b;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_branch #(.BRANCH(0)) branch_a (
    .rx_clk           (rxa_clk_p),
    .rx_data          (rxa_data_p),
    .rx_reset_request (rx_a_reset_request),
    .activity_toggle  (),
    .time_gray        (time_gray),
    .link_locked      (link_locked_a),
    .rx_reset         (rx_a_reset),
    .llr_valid        (llr_a_valid),
    .llr              (llr_a),
    .desc_dropped     (desc_dropped_a),
    .desc_dropped_count (desc_dropped_count_a),
    .training_status  (training_status_a),
    .frame_accepted   (frame_accepted_a),
    .frame_descriptor (frame_descriptor_a),
    .dec_clk          (clk_dec),
    .dec_reset        (dec_reset),
    .bank_rd_en       (bank_a_rd_en),
    .bank_rd_slot     (bank_a_rd_slot),
    .bank_rd_column   (bank_a_rd_column),
    .bank_rd_data     (bank_a_rd_data),
    .desc_valid       (desc_valid_a),
    .desc_pop         (desc_pop_a),
    .desc_data        (desc_data_a)
  );

  rx_branch #(.BRANCH(1)) branch_b (
    .rx_clk           (rxb_clk_p),
    .rx_data          (rxb_data_p),
    .rx_reset_request (rx_b_reset_request),
    .activity_toggle  (),
    .time_gray        (time_gray),
    .link_locked      (link_locked_b),
    .rx_reset         (rx_b_reset),
    .llr_valid        (llr_b_valid),
    .llr              (llr_b),
    .desc_dropped     (desc_dropped_b),
    .desc_dropped_count (desc_dropped_count_b),
    .training_status  (training_status_b),
    .frame_accepted   (frame_accepted_b),
    .frame_descriptor (frame_descriptor_b),
    .dec_clk          (clk_dec),
    .dec_reset        (dec_reset),
    .bank_rd_en       (bank_b_rd_en),
    .bank_rd_slot     (bank_b_rd_slot),
    .bank_rd_column   (bank_b_rd_column),
    .bank_rd_data     (bank_b_rd_data),
    .desc_valid       (desc_valid_b),
    .desc_pop         (desc_pop_b),
    .desc_data        (desc_data_b)
  );

  // --------------------------------------------------------------------------
  // combiner and decoder
  // --------------------------------------------------------------------------
  logic                      chan_rd_en;
  logic [1:0]                chan_rd_source;
  logic [4:0]                chan_rd_slot_a;
  logic [4:0]                chan_rd_slot_b;
  logic [4:0]                chan_rd_column;
  logic [CHAN_WORD_BITS-1:0] chan_rd_llr;

  logic                      capture_rd_request;
  logic [4:0]                capture_rd_slot_a;
  logic [4:0]                capture_rd_slot_b;
  logic [4:0]                capture_rd_column;
  logic                      capture_rd_grant;
  logic                      capture_rd_valid;
  logic [BANK_WORD_BITS-1:0] capture_rd_data_a;
  logic [BANK_WORD_BITS-1:0] capture_rd_data_b;

  combiner llr_combiner (
    .dec_clk          (clk_dec),
    .chan_rd_en       (chan_rd_en),
    .chan_rd_source   (chan_rd_source),
    .chan_rd_slot_a   (chan_rd_slot_a),
    .chan_rd_slot_b   (chan_rd_slot_b),
    .chan_rd_column   (chan_rd_column),
    .chan_rd_llr      (chan_rd_llr),
    .bank_a_rd_en     (bank_a_rd_en),
    .bank_a_rd_slot   (bank_a_rd_slot),
    .bank_a_rd_column (bank_a_rd_column),
    .bank_a_rd_data   (bank_a_rd_data),
    .bank_b_rd_en     (bank_b_rd_en),
    .bank_b_rd_slot   (bank_b_rd_slot),
    .bank_b_rd_column (bank_b_rd_column),
    .bank_b_rd_data   (bank_b_rd_data),
    .capture_rd_request (capture_rd_request),
    .capture_rd_slot_a  (capture_rd_slot_a),
    .capture_rd_slot_b  (capture_rd_slot_b),
    .capture_rd_column  (capture_rd_column),
    .capture_rd_grant   (capture_rd_grant),
    .capture_rd_valid   (capture_rd_valid),
    .capture_rd_data_a  (capture_rd_data_a),
    .capture_rd_data_b  (capture_rd_data_b)
  );

  logic        job_valid;
  logic        job_ready;
  logic [7:0]  job_tag;
  logic [1:0]  job_source;
  logic [4:0]  job_slot_a;
  logic [4:0]  job_slot_b;
  logic [3:0]  job_iter_limit;
  logic [3:0]  job_code;
  logic        abort_valid;
  logic [7:0]  abort_tag;
  logic        done_valid;
  logic [7:0]  done_tag;
  logic        done_success;
  logic        done_aborted;
  logic [3:0]  done_iterations;
  logic        hd_valid;
  logic [7:0]  hd_tag;
  logic [4:0]  hd_column;
  logic [95:0] hd_bits;

  ldpc_decoder decoder (
    .clk             (clk_dec),
    .reset           (dec_reset),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_tag         (job_tag),
    .job_source      (job_source),
    .job_slot_a      (job_slot_a),
    .job_slot_b      (job_slot_b),
    .job_iter_limit  (job_iter_limit),
    .job_code        (job_code),
    .abort_valid     (abort_valid),
    .abort_tag       (abort_tag),
    .chan_rd_en      (chan_rd_en),
    .chan_rd_source  (chan_rd_source),
    .chan_rd_slot_a  (chan_rd_slot_a),
    .chan_rd_slot_b  (chan_rd_slot_b),
    .chan_rd_column  (chan_rd_column),
    .chan_rd_llr     (chan_rd_llr),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .done_success    (done_success),
    .done_aborted    (done_aborted),
    .done_iterations (done_iterations),
    .hd_valid        (hd_valid),
    .hd_tag          (hd_tag),
    .hd_column       (hd_column),
    .hd_bits         (hd_bits)
  );

  // --------------------------------------------------------------------------
  // scheduler
  // --------------------------------------------------------------------------
  logic          payload_write_valid;
  logic [3:0]    payload_write_index;
  logic [4:0]    payload_write_column;
  logic [95:0]   payload_write_bits;
  logic          status_write_enable;
  logic [3:0]    status_write_index;
  frame_status_t status_write_data;
  logic          announce_push;
  announce_t     announce_data;
  logic          announce_full;
  logic [15:0]   cutoff_miss_count;
  logic          overruled_clear;
  logic [15:0]   overruled_count_a;
  logic [15:0]   overruled_count_b;
  logic          mod_overruled_clear;
  logic [15:0]   mod_overruled_count_a;
  logic [15:0]   mod_overruled_count_b;
  logic [7:0]    scheduler_errors;
  logic [3:0]    ready_queue_fill;
  logic          stats_event_valid;
  stats_event_t  stats_event;
  logic          capture_enable_dec;
  logic          stage_busy;
  logic          capture_offer_valid;
  capture_pkg::capture_offer_t capture_offer;
  logic [23:0]   timeline_offset_a;
  logic [23:0]   timeline_offset_b;
  logic [1:0]    timeline_valid;
  logic          timeline_reference;
  logic          timeline_outage;

  scheduler scheduler (
    .clk_dec              (clk_dec),
    .reset                (dec_reset),
    .desc_valid_a         (desc_valid_a),
    .desc_pop_a           (desc_pop_a),
    .desc_data_a          (desc_data_a),
    .desc_valid_b         (desc_valid_b),
    .desc_pop_b           (desc_pop_b),
    .desc_data_b          (desc_data_b),
    .time_now             (time_dec),
    .branch_alive_a       (alive_a_dec),
    .branch_alive_b       (alive_b_dec),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_tag              (job_tag),
    .job_source           (job_source),
    .job_slot_a           (job_slot_a),
    .job_slot_b           (job_slot_b),
    .job_iter_limit       (job_iter_limit),
    .job_code             (job_code),
    .abort_valid          (abort_valid),
    .abort_tag            (abort_tag),
    .done_valid           (done_valid),
    .done_tag             (done_tag),
    .done_success         (done_success),
    .done_aborted         (done_aborted),
    .done_iterations      (done_iterations),
    .hd_valid             (hd_valid),
    .hd_tag               (hd_tag),
    .hd_column            (hd_column),
    .hd_bits              (hd_bits),
    .payload_write_valid  (payload_write_valid),
    .payload_write_index  (payload_write_index),
    .payload_write_column (payload_write_column),
    .payload_write_bits   (payload_write_bits),
    .status_write_enable  (status_write_enable),
    .status_write_index   (status_write_index),
    .status_write_data    (status_write_data),
    .announce_push        (announce_push),
    .announce_data        (announce_data),
    .announce_full        (announce_full),
    .cutoff_miss_count    (cutoff_miss_count),
    .overruled_clear      (overruled_clear),
    .overruled_count_a    (overruled_count_a),
    .overruled_count_b    (overruled_count_b),
    .mod_overruled_clear  (mod_overruled_clear),
    .mod_overruled_count_a (mod_overruled_count_a),
    .mod_overruled_count_b (mod_overruled_count_b),
    .error_flags          (scheduler_errors),
    .ready_queue_fill     (ready_queue_fill),
    .stats_event_valid    (stats_event_valid),
    .stats_event          (stats_event),
    .capture_enable       (capture_enable_dec),
    .stage_busy           (stage_busy),
    .capture_offer_valid  (capture_offer_valid),
    .capture_offer        (capture_offer),
    .timeline_offset_a    (timeline_offset_a),
    .timeline_offset_b    (timeline_offset_b),
    .timeline_valid       (timeline_valid),
    .timeline_reference   (timeline_reference),
    .timeline_outage      (timeline_outage)
  );

  // --------------------------------------------------------------------------
  // output side
  // --------------------------------------------------------------------------
  logic          announce_valid;
  logic          announce_pop;
  announce_t     announce_sys;
  logic          payload_read_enable;
  logic [3:0]    payload_read_index;
  logic [4:0]    payload_read_word;
  logic [71:0]   payload_read_data;
  logic          status_read_enable;
  logic [3:0]    status_read_index;
  frame_status_t status_read_data;
  logic          output_overflow;
  logic          frame_started;
  logic          empty_dropped;
  logic          late_dropped;
  logic [15:0]   late_count;

  async_fifo #(.WIDTH(ANNOUNCE_BITS), .DEPTH_LOG2(4)) announce_fifo (
    .write_clk    (clk_dec),
    .write_reset  (dec_reset),
    .write_enable (announce_push),
    .write_data   (announce_data),
    .write_full   (announce_full),
    .read_clk     (clk_sys),
    .read_reset   (sys_reset),
    .read_enable  (announce_pop),
    .read_drain   (1'b0),
    .read_data    (announce_sys),
    .read_valid   (announce_valid),
    .read_fill    ()
  );

  output_buffer payload_buffer (
    .clk_dec              (clk_dec),
    .reset_dec            (dec_reset),
    .payload_write_valid  (payload_write_valid),
    .payload_write_index  (payload_write_index),
    .payload_write_column (payload_write_column),
    .payload_write_bits   (payload_write_bits),
    .status_write_enable  (status_write_enable),
    .status_write_index   (status_write_index),
    .status_write_data    (status_write_data),
    .overflow             (output_overflow),
    .clk_sys              (clk_sys),
    .payload_read_enable  (payload_read_enable),
    .payload_read_index   (payload_read_index),
    .payload_read_word    (payload_read_word),
    .payload_read_data    (payload_read_data),
    .status_read_enable   (status_read_enable),
    .status_read_index    (status_read_index),
    .status_read_data     (status_read_data)
  );

  output_framer framer (
    .clk_sys             (clk_sys),
    .clk_sys90           (clk_sys90),
    .reset               (sys_reset),
    .time_now            (time_sys),
    .announce_valid      (announce_valid),
    .announce_data       (announce_sys),
    .announce_pop        (announce_pop),
    .status_read_enable  (status_read_enable),
    .status_read_index   (status_read_index),
    .status_read_data    (status_read_data),
    .payload_read_enable (payload_read_enable),
    .payload_read_index  (payload_read_index),
    .payload_read_word   (payload_read_word),
    .payload_read_data   (payload_read_data),
    .txo_clk             (txo_clk_p),
    .txo_data            (txo_data_p),
    .frame_started       (frame_started),
    .empty_dropped       (empty_dropped),
    .late_dropped        (late_dropped),
    .late_count          (late_count)
  );

  // --------------------------------------------------------------------------
  // statistics
  // --------------------------------------------------------------------------
  logic        rmw_valid;
  logic        rmw_ready;
  logic [20:0] rmw_address;
  logic [31:0] rmw_addend;
  logic        rmw_done;
  logic        rmw_saturated;
  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [31:0] stats_read_data;
  logic [31:0] hram_read_data;
  logic        capture_dropped_busy;
  logic        hram_ready;
  logic        event_lost;
  logic        stats_saturated;

  // The LLR stream and the domain reset reach the statistics one register
  // later, so that the demapper's output register serves the bank and the
  // ranking beside it while this copy follows the statistics' block RAM.
  logic        stats_a_reset = 1'b1;
  logic        stats_a_llr_valid = 1'b0;
  logic [39:0] stats_a_llr;
  logic        stats_b_reset = 1'b1;
  logic        stats_b_llr_valid = 1'b0;
  logic [39:0] stats_b_llr;

  // keep: these copies have the inputs of the ranking's own copies, which
  // Yosys would otherwise merge with them.
  (* keep *) always_ff @(posedge rxa_clk_p) begin
    stats_a_reset     <= rx_a_reset;
    stats_a_llr_valid <= llr_a_valid;
    stats_a_llr       <= llr_a;
  end

  (* keep *) always_ff @(posedge rxb_clk_p) begin
    stats_b_reset     <= rx_b_reset;
    stats_b_llr_valid <= llr_b_valid;
    stats_b_llr       <= llr_b;
  end

  statistics statistics (
    .clk_rx_a             (rxa_clk_p),
    .rx_a_reset           (stats_a_reset),
    .llr_a_valid          (stats_a_llr_valid),
    .llr_a                (stats_a_llr),
    .clk_rx_b             (rxb_clk_p),
    .rx_b_reset           (stats_b_reset),
    .llr_b_valid          (stats_b_llr_valid),
    .llr_b                (stats_b_llr),
    .clk_dec              (clk_dec),
    .dec_reset            (dec_reset),
    .event_valid          (stats_event_valid),
    .event_data           (stats_event),
    .event_lost           (event_lost),
    .clk_sys              (clk_sys),
    .sys_reset            (sys_reset_statistics),
    .rmw_valid            (rmw_valid),
    .rmw_ready            (rmw_ready),
    .rmw_address          (rmw_address),
    .rmw_addend           (rmw_addend),
    .rmw_done             (rmw_done),
    .rmw_saturated        (rmw_saturated),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (stats_read_data),
    .capture_dropped_busy (capture_dropped_busy),
    .hram_ready           (hram_ready),
    .rx_a_alive           (alive_a_sys),
    .rx_b_alive           (alive_b_sys),
    .irq_saturated        (stats_saturated)
  );

  // --------------------------------------------------------------------------
  // capture staging
  // --------------------------------------------------------------------------
  logic        capture_enable;
  logic        stage_handover;
  logic        stage_release;
  logic        stage_read_enable;
  logic [9:0]  stage_read_address;
  logic [31:0] stage_read_data;

  // The enable is a gate of two registers in the HyperRAM block, so it is
  // registered once more before its synchronizer, which must see a flip-flop.
  logic capture_enable_sys = 1'b0;

  always_ff @(posedge clk_sys)
    capture_enable_sys <= capture_enable;

  sync_bits #(.WIDTH(1)) capture_enable_to_dec (
    .clk      (clk_dec),
    .async_in (capture_enable_sys),
    .sync_out (capture_enable_dec)
  );

  capture_stage capture (
    .clk_dec             (clk_dec),
    .dec_reset           (dec_reset),
    .capture_offer_valid (capture_offer_valid),
    .capture_offer       (capture_offer),
    .capture_enable      (capture_enable_dec),
    .stage_busy          (stage_busy),
    .capture_rd_request  (capture_rd_request),
    .capture_rd_slot_a   (capture_rd_slot_a),
    .capture_rd_slot_b   (capture_rd_slot_b),
    .capture_rd_column   (capture_rd_column),
    .capture_rd_grant    (capture_rd_grant),
    .capture_rd_valid    (capture_rd_valid),
    .capture_rd_data_a   (capture_rd_data_a),
    .capture_rd_data_b   (capture_rd_data_b),
    .stage_handover      (stage_handover),
    .clk_sys             (clk_sys),
    .stage_release       (stage_release),
    .stage_read_enable   (stage_read_enable),
    .stage_read_address  (stage_read_address),
    .stage_read_data     (stage_read_data)
  );

  // --------------------------------------------------------------------------
  // HyperRAM controller
  // --------------------------------------------------------------------------
  logic hram_command_done;
  logic capture_written;
  logic capture_dropped;

  hyperram_controller hyperram (
    .clk_sys              (clk_sys),
    .clk_sys90            (clk_sys90),
    .sys_reset            (sys_reset_hyperram),
    .hr_ck_p              (hr_ck_p),
    .hr_ck_n              (hr_ck_n),
    .hr_cs_n              (hr_cs_n),
    .hr_rwds              (hr_rwds),
    .hr_dq                (hr_dq),
    .hr_reset_n           (hr_reset_n),
    .rmw_valid            (rmw_valid),
    .rmw_ready            (rmw_ready),
    .rmw_address          (rmw_address),
    .rmw_addend           (rmw_addend),
    .rmw_done             (rmw_done),
    .rmw_saturated        (rmw_saturated),
    .stage_handover       (stage_handover),
    .stage_release        (stage_release),
    .stage_read_enable    (stage_read_enable),
    .stage_read_address   (stage_read_address),
    .stage_read_data      (stage_read_data),
    .capture_dropped_busy (capture_dropped_busy),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (hram_read_data),
    .hram_ready           (hram_ready),
    .hram_command_done    (hram_command_done),
    .capture_written      (capture_written),
    .capture_dropped      (capture_dropped),
    .capture_enable       (capture_enable)
  );

  // --------------------------------------------------------------------------
  // QSPI target and device registers
  // --------------------------------------------------------------------------
  logic irq_active;

  qspi_target board_controller (
    .clk_sys        (clk_sys),
    .reset          (sys_reset),
    .qspi_sclk      (qspi_sclk),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io        (qspi_io),
    .irq_n          (irq_n),
    .irq_active     (irq_active),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  host_registers host (
    .clk_sys              (clk_sys),
    .sys_reset            (sys_reset),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (reg_read_data),
    .stats_read_data      (stats_read_data),
    .hram_read_data       (hram_read_data),
    .irq_active           (irq_active),
    .reset_pulse          (host_reset_pulse),
    .reset_active         (host_reset_active),
    .pll_lost             (pll_lost),
    .alive_a              (alive_a_sys),
    .alive_b              (alive_b_sys),
    .time_now             (time_sys),
    .hram_ready           (hram_ready),
    .hram_command_done    (hram_command_done),
    .capture_written      (capture_written),
    .capture_dropped      (capture_dropped),
    .stats_saturated      (stats_saturated),
    .frame_started        (frame_started),
    .empty_dropped        (empty_dropped),
    .late_dropped         (late_dropped),
    .late_count           (late_count),
    .clk_dec              (clk_dec),
    .scheduler_errors     (scheduler_errors),
    .cutoff_miss_count    (cutoff_miss_count),
    .overruled_count_a    (overruled_count_a),
    .overruled_count_b    (overruled_count_b),
    .overruled_clear      (overruled_clear),
    .mod_overruled_count_a (mod_overruled_count_a),
    .mod_overruled_count_b (mod_overruled_count_b),
    .mod_overruled_clear  (mod_overruled_clear),
    .ready_queue_fill     (ready_queue_fill),
    .output_overflow      (output_overflow),
    .event_lost           (event_lost),
    .timeline_offset_a    (timeline_offset_a),
    .timeline_offset_b    (timeline_offset_b),
    .timeline_valid_a     (timeline_valid[0]),
    .timeline_valid_b     (timeline_valid[1]),
    .timeline_reference   (timeline_reference),
    .timeline_outage      (timeline_outage),
    .clk_rx_a             (rxa_clk_p),
    .training_status_a    (training_status_a),
    .desc_dropped_count_a (desc_dropped_count_a),
    .desc_dropped_a       (desc_dropped_a),
    .link_locked_a        (link_locked_a),
    .frame_accepted_a     (frame_accepted_a),
    .frame_weight_a       (frame_descriptor_a.noise_weight),
    .frame_modulation_a   (frame_descriptor_a.modulation),
    .clk_rx_b             (rxb_clk_p),
    .training_status_b    (training_status_b),
    .desc_dropped_count_b (desc_dropped_count_b),
    .desc_dropped_b       (desc_dropped_b),
    .link_locked_b        (link_locked_b),
    .frame_accepted_b     (frame_accepted_b),
    .frame_weight_b       (frame_descriptor_b.noise_weight),
    .frame_modulation_b   (frame_descriptor_b.modulation)
  );

endmodule
