// ============================================================================
// host_registers.sv
// Device register block, interrupt and status crossings
// ============================================================================

module host_registers #(
  parameter logic [31:0] VERSION = 32'h0002_0000
) (
  input  logic        clk_sys,
  input  logic        sys_reset,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_read_data,
  input  logic [31:0] stats_read_data,
  input  logic [31:0] hram_read_data,

  output logic        irq_active,
  output logic [3:0]  reset_pulse,
  input  logic [3:0]  reset_active,

  input  logic        pll_lost,
  input  logic        alive_a,
  input  logic        alive_b,
  input  logic [23:0] time_now,
  input  logic        hram_ready,
  input  logic        hram_command_done,
  input  logic        capture_written,
  input  logic        capture_dropped,
  input  logic        stats_saturated,
  input  logic        frame_started,
  input  logic        empty_dropped,
  input  logic        late_dropped,
  input  logic [15:0] late_count,

  input  logic        clk_dec,
  input  logic [7:0]  scheduler_errors,
  input  logic [15:0] cutoff_miss_count,
  input  logic [15:0] overruled_count_a,
  input  logic [15:0] overruled_count_b,
  output logic        overruled_clear,
  input  logic [15:0] mod_overruled_count_a,
  input  logic [15:0] mod_overruled_count_b,
  output logic        mod_overruled_clear,
  input  logic [3:0]  ready_queue_fill,
  input  logic        output_overflow,
  input  logic        event_lost,
  input  logic [23:0] timeline_offset_a,
  input  logic [23:0] timeline_offset_b,
  input  logic        timeline_valid_a,
  input  logic        timeline_valid_b,
  input  logic        timeline_reference,
  input  logic        timeline_outage,

  input  logic        clk_rx_a,
  input  logic [31:0] training_status_a,
  input  logic [15:0] desc_dropped_count_a,
  input  logic        desc_dropped_a,
  input  logic        link_locked_a,
  input  logic        frame_accepted_a,
  input  logic [15:0] frame_weight_a,
  input  logic [1:0]  frame_modulation_a,

  input  logic        clk_rx_b,
  input  logic [31:0] training_status_b,
  input  logic [15:0] desc_dropped_count_b,
  input  logic        desc_dropped_b,
  input  logic        link_locked_b,
  input  logic        frame_accepted_b,
  input  logic [15:0] frame_weight_b,
  input  logic [1:0]  frame_modulation_b
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [7:0] ID                = 8'h00;
  localparam logic [7:0] VERSION_REGISTER  = 8'h04;
  localparam logic [7:0] STATUS            = 8'h08;
  localparam logic [7:0] TIME_NOW          = 8'h0C;
  localparam logic [7:0] IRQ_STATUS        = 8'h10;
  localparam logic [7:0] IRQ_MASK          = 8'h14;
  localparam logic [7:0] RESET_REQUEST     = 8'h18;
  localparam logic [7:0] TRAINING_A        = 8'h20;
  localparam logic [7:0] TRAINING_B        = 8'h24;
  localparam logic [7:0] BRANCH_OFFSET_A   = 8'h30;
  localparam logic [7:0] BRANCH_OFFSET_B   = 8'h34;
  localparam logic [7:0] TIMELINE_STATUS   = 8'h38;
  localparam logic [7:0] SCHEDULER_ERRORS  = 8'h40;
  localparam logic [7:0] CUTOFF_MISS_COUNT = 8'h44;
  localparam logic [7:0] LATE_COUNT        = 8'h48;
  localparam logic [7:0] OUTPUT_STATUS     = 8'h4C;
  localparam logic [7:0] DESCRIPTOR_DROPS  = 8'h50;
  localparam logic [7:0] READY_QUEUE       = 8'h54;
  localparam logic [7:0] FRAME_COUNT       = 8'h58;
  localparam logic [7:0] EMPTY_DROP_COUNT  = 8'h5C;
  localparam logic [7:0] OVERRULED_COUNT   = 8'h60;
  localparam logic [7:0] MOD_OVERRULED     = 8'h64;
  localparam logic [7:0] QUALITY_CONTROL   = 8'h68;
  localparam logic [7:0] QUALITY_WINDOWS   = 8'h6C;
  localparam logic [7:0] QUALITY_A_W       = 8'h70;
  localparam logic [7:0] QUALITY_A_MIX     = 8'h74;
  localparam logic [7:0] QUALITY_B_W       = 8'h78;
  localparam logic [7:0] QUALITY_B_MIX     = 8'h7C;

  localparam logic [3:0] QUALITY_LOG2_RESET = 4'd6;
  localparam logic [3:0] QUALITY_LOG2_MAX   = 4'd12;

  localparam logic [31:0] DEVICE_ID = 32'h4648_4C44;

  localparam int IRQ_BITS = 12;

  // ==========================================================================
  // Crossings
  // ==========================================================================
  typedef struct packed {
    logic [7:0]  scheduler_errors;
    logic [15:0] cutoff_miss_count;
    logic [15:0] overruled_b;
    logic [15:0] overruled_a;
    logic [15:0] mod_overruled_b;
    logic [15:0] mod_overruled_a;
    logic [3:0]  ready_queue_fill;
    logic        output_overflow;
    logic        event_lost;
    logic [23:0] offset_a;
    logic [23:0] offset_b;
    logic        valid_a;
    logic        valid_b;
    logic        reference_b;
    logic        outage;
  } dec_status_t;

  typedef struct packed {
    logic [31:0] training;
    logic [15:0] dropped_count;
    logic        locked;
    logic [15:0] quality_windows;
    logic [15:0] quality_mean;
    logic [15:0] quality_minimum;
    logic [31:0] quality_mix;
  } rx_status_t;

  dec_status_t dec_status;
  logic        dec_update;
  rx_status_t  rx_status_a;
  rx_status_t  rx_status_b;
  logic [1:0]  dropped;

  snapshot_sync #(.WIDTH($bits(dec_status_t))) dec_snapshot (
    .source_clk         (clk_dec),
    .source_data        ({scheduler_errors, cutoff_miss_count, overruled_count_b, overruled_count_a,
                          mod_overruled_count_b, mod_overruled_count_a, ready_queue_fill, output_overflow, event_lost, timeline_offset_a, timeline_offset_b, timeline_valid_a,
                          timeline_valid_b, timeline_reference, timeline_outage}),
    .destination_clk    (clk_sys),
    .destination_data   (dec_status),
    .destination_update (dec_update)
  );

  // quality windows, n sent to each receive domain
  logic [3:0]  quality_log2;
  logic [3:0]  quality_log2_a;
  logic [3:0]  quality_log2_b;
  logic [79:0] quality_a;
  logic [79:0] quality_b;

  snapshot_sync #(.WIDTH(4)) quality_log2_a_snapshot (
    .source_clk         (clk_sys),
    .source_data        (quality_log2),
    .destination_clk    (clk_rx_a),
    .destination_data   (quality_log2_a),
    .destination_update ()
  );

  snapshot_sync #(.WIDTH(4)) quality_log2_b_snapshot (
    .source_clk         (clk_sys),
    .source_data        (quality_log2),
    .destination_clk    (clk_rx_b),
    .destination_data   (quality_log2_b),
    .destination_update ()
  );

  quality_window quality_window_a (
    .clk_rx           (clk_rx_a),
    .window_log2      (quality_log2_a),
    .frame_valid      (frame_accepted_a),
    .frame_weight     (frame_weight_a),
    .frame_modulation (frame_modulation_a),
    .report_windows   (quality_a[79:64]),
    .report_mean      (quality_a[63:48]),
    .report_minimum   (quality_a[47:32]),
    .report_mix       (quality_a[31:0])
  );

  quality_window quality_window_b (
    .clk_rx           (clk_rx_b),
    .window_log2      (quality_log2_b),
    .frame_valid      (frame_accepted_b),
    .frame_weight     (frame_weight_b),
    .frame_modulation (frame_modulation_b),
    .report_windows   (quality_b[79:64]),
    .report_mean      (quality_b[63:48]),
    .report_minimum   (quality_b[47:32]),
    .report_mix       (quality_b[31:0])
  );

  snapshot_sync #(.WIDTH($bits(rx_status_t))) rx_a_snapshot (
    .source_clk         (clk_rx_a),
    .source_data        ({training_status_a, desc_dropped_count_a, link_locked_a, quality_a}),
    .destination_clk    (clk_sys),
    .destination_data   (rx_status_a),
    .destination_update ()
  );

  snapshot_sync #(.WIDTH($bits(rx_status_t))) rx_b_snapshot (
    .source_clk         (clk_rx_b),
    .source_data        ({training_status_b, desc_dropped_count_b, link_locked_b, quality_b}),
    .destination_clk    (clk_sys),
    .destination_data   (rx_status_b),
    .destination_update ()
  );

  toggle_sync drop_a_to_sys (
    .source_clk        (clk_rx_a),
    .source_event      (desc_dropped_a),
    .destination_clk   (clk_sys),
    .destination_event (dropped[0])
  );

  toggle_sync drop_b_to_sys (
    .source_clk        (clk_rx_b),
    .source_event      (desc_dropped_b),
    .destination_clk   (clk_sys),
    .destination_event (dropped[1])
  );

  // ==========================================================================
  // Interrupt sources
  // ==========================================================================
  // A frozen rx domain still shows its last lock state, so lock is reported
  // only while the clock monitor sees the clock.
  logic [1:0]          link_up;
  logic [1:0]          link_up_previous   = '0;
  logic [1:0]          alive_previous     = '0;
  logic                saturated_previous = 1'b0;
  logic [7:0]          errors_previous    = '0;
  logic                overflow_previous  = 1'b0;
  logic                lost_previous      = 1'b0;
  logic [IRQ_BITS-1:0] irq_event;

  assign link_up = {rx_status_b.locked && alive_b, rx_status_a.locked && alive_a};

  always_ff @(posedge clk_sys) begin
    if (dec_update) begin
      errors_previous   <= dec_status.scheduler_errors;
      overflow_previous <= dec_status.output_overflow;
      lost_previous     <= dec_status.event_lost;
    end
    link_up_previous   <= link_up;
    alive_previous     <= {alive_b, alive_a};
    saturated_previous <= stats_saturated;
  end

  assign irq_event = {
    dec_update && ((dec_status.output_overflow && !overflow_previous) ||
                   (dec_status.event_lost && !lost_previous)),
    link_up[1] != link_up_previous[1],
    link_up[0] != link_up_previous[0],
    hram_command_done,
    alive_b != alive_previous[1],
    alive_a != alive_previous[0],
    stats_saturated && !saturated_previous,
    capture_dropped,
    capture_written,
    late_dropped,
    |dropped,
    dec_update && |(dec_status.scheduler_errors & ~errors_previous)
  };

  // ==========================================================================
  // Writable registers
  // ==========================================================================
  logic                write_strobe;
  logic [7:0]          offset;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_mask;
  logic [31:0]         frame_count;
  logic [31:0]         empty_drop_count;
  logic                frame_count_clear;
  logic                empty_drop_clear;
  logic                frame_started_held;
  logic                empty_dropped_held;

  assign offset       = reg_address[7:0];
  assign write_strobe = reg_write && reg_address[15:8] == 8'h00;

  // A clear and a set in one cycle leave the bit set, and a counter cleared
  // in the cycle of an increment reads 1, so no event is lost to the host.
  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      irq_status       <= '0;
      irq_mask         <= '0;
      reset_pulse      <= '0;
      frame_count      <= '0;
      empty_drop_count <= '0;
      quality_log2     <= QUALITY_LOG2_RESET;
    end else begin
      reset_pulse <= '0;

      if (write_strobe && offset == IRQ_STATUS)
        irq_status <= (irq_status & ~reg_write_data[IRQ_BITS-1:0]) | irq_event;
      else
        irq_status <= irq_status | irq_event;

      if (write_strobe && offset == IRQ_MASK)
        irq_mask <= reg_write_data[IRQ_BITS-1:0];

      if (write_strobe && offset == RESET_REQUEST)
        reset_pulse <= reg_write_data[3:0];

      if (frame_count_clear)
        frame_count <= 32'(frame_started_held) + 32'(frame_started);
      else if (frame_started)
        frame_count <= frame_count + 32'd1;

      if (write_strobe && offset == QUALITY_CONTROL)
        quality_log2 <= reg_write_data[3:0] > QUALITY_LOG2_MAX ? QUALITY_LOG2_MAX : reg_write_data[3:0];

      if (empty_drop_clear)
        empty_drop_count <= 32'(empty_dropped_held) + 32'(empty_dropped);
      else if (empty_dropped && empty_drop_count != '1)
        empty_drop_count <= empty_drop_count + 32'd1;
    end
  end

  // The write-clears of the two frame counters act a cycle after the write,
  // and keep the event of the write cycle. Their decode had shared LUTs with
  // the statistics unit's address compare across the die, into the counters'
  // reset inputs (run 24, grade 7 seed 1).
  always_ff @(posedge clk_sys) begin
    frame_count_clear  <= write_strobe && offset == FRAME_COUNT && !sys_reset;
    empty_drop_clear   <= write_strobe && offset == EMPTY_DROP_COUNT && !sys_reset;
    frame_started_held <= frame_started;
    empty_dropped_held <= empty_dropped;
  end

  always_ff @(posedge clk_sys)
    irq_active <= !sys_reset && |(irq_status & irq_mask);

  // OVERRULED_COUNT is kept by the scheduler, so a write only sends a clear
  // to clk_dec. QSPI writes are far apart, so no toggle is missed.
  toggle_sync overruled_clear_to_dec (
    .source_clk        (clk_sys),
    .source_event      (write_strobe && offset == OVERRULED_COUNT),
    .destination_clk   (clk_dec),
    .destination_event (overruled_clear)
  );

  toggle_sync mod_overruled_clear_to_dec (
    .source_clk        (clk_sys),
    .source_event      (write_strobe && offset == MOD_OVERRULED),
    .destination_clk   (clk_dec),
    .destination_event (mod_overruled_clear)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The offset is decoded into a registered one-hot select, and the data are
  // an AND-OR of it in the next cycle. This takes about half the LUTs of a
  // registered case statement, which Yosys builds as a mux tree.
  localparam int READABLE = 28;

  // Both lists run from the highest offset down, so entry k of one matches
  // entry k of the other. The offsets are a constant net rather than a
  // parameter, because Icarus does not take array parameters.
  logic [READABLE-1:0][7:0]  read_offsets;
  logic [READABLE-1:0]       read_select;
  logic [READABLE-1:0][31:0] read_values;

  assign read_offsets = {
    QUALITY_B_MIX, QUALITY_B_W, QUALITY_A_MIX, QUALITY_A_W, QUALITY_WINDOWS, QUALITY_CONTROL,
    MOD_OVERRULED, OVERRULED_COUNT, EMPTY_DROP_COUNT, FRAME_COUNT, READY_QUEUE, DESCRIPTOR_DROPS, OUTPUT_STATUS,
    LATE_COUNT, CUTOFF_MISS_COUNT, SCHEDULER_ERRORS, TIMELINE_STATUS, BRANCH_OFFSET_B,
    BRANCH_OFFSET_A, TRAINING_B, TRAINING_A, RESET_REQUEST, IRQ_MASK,
    IRQ_STATUS, TIME_NOW, STATUS, VERSION_REGISTER, ID
  };

  always_ff @(posedge clk_sys)
    for (int index = 0; index < READABLE; index++)
      read_select[index] <= reg_read && reg_address[15:8] == 8'h00 &&
                            offset == read_offsets[index];

  assign read_values = {
    rx_status_b.quality_mix,
    {rx_status_b.quality_minimum, rx_status_b.quality_mean},
    rx_status_a.quality_mix,
    {rx_status_a.quality_minimum, rx_status_a.quality_mean},
    {rx_status_b.quality_windows, rx_status_a.quality_windows},
    {28'd0, quality_log2},
    {dec_status.mod_overruled_b, dec_status.mod_overruled_a},
    {dec_status.overruled_b, dec_status.overruled_a},
    empty_drop_count,
    frame_count,
    {28'd0, dec_status.ready_queue_fill},
    {rx_status_b.dropped_count, rx_status_a.dropped_count},
    {30'd0, dec_status.event_lost, dec_status.output_overflow},
    {16'd0, late_count},
    {16'd0, dec_status.cutoff_miss_count},
    {24'd0, dec_status.scheduler_errors},
    {28'd0, dec_status.outage, dec_status.reference_b, dec_status.valid_b, dec_status.valid_a},
    32'(signed'(dec_status.offset_b)),
    32'(signed'(dec_status.offset_a)),
    rx_status_b.training,
    rx_status_a.training,
    {28'd0, reset_active},
    32'(irq_mask),
    32'(irq_status),
    {8'd0, time_now},
    {25'd0, stats_saturated, hram_ready, link_up, alive_b, alive_a, pll_lost},
    VERSION,
    DEVICE_ID
  };

  logic [31:0] device_data;

  always_comb begin
    device_data = '0;
    for (int index = 0; index < READABLE; index++)
      device_data |= read_select[index] ? read_values[index] : 32'd0;
  end

  assign reg_read_data = device_data | stats_read_data | hram_read_data;

endmodule
