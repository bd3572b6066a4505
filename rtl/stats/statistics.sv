// ============================================================================
// statistics.sv
// Histograms, flush to HyperRAM totals and registers
// ============================================================================

module statistics
  import figurehead_pkg::*;
#(
  parameter int BIN_WIDTH = 18
) (
  input  logic         clk_rx_a,
  input  logic         rx_a_reset,
  input  logic         llr_a_valid,
  input  logic [39:0]  llr_a,

  input  logic         clk_rx_b,
  input  logic         rx_b_reset,
  input  logic         llr_b_valid,
  input  logic [39:0]  llr_b,

  input  logic         clk_dec,
  input  logic         dec_reset,
  input  logic         event_valid,
  input  stats_event_t event_data,
  output logic         event_lost,

  input  logic         clk_sys,
  input  logic         sys_reset,
  output logic         rmw_valid,
  input  logic         rmw_ready,
  output logic [20:0]  rmw_address,
  output logic [31:0]  rmw_addend,
  input  logic         rmw_done,
  input  logic         rmw_saturated,

  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic [31:0]  reg_read_data,

  output logic         capture_dropped_busy,
  input  logic         hram_ready,
  input  logic         rx_a_alive,
  input  logic         rx_b_alive,
  output logic         irq_saturated
);

  localparam int LLR_ENTRY_WIDTH      = 6 + BIN_WIDTH;
  localparam int CODEWORD_ENTRY_WIDTH = 9 + BIN_WIDTH;
  localparam int FIFO_LOG2            = 9;

  // The totals' word address is {TOTALS_BASE / 4 above bit 8, histogram, bin}.
  localparam logic [11:0] TOTALS_PAGE = 12'(TOTALS_BASE / 4 / 512);

  if (TOTALS_BASE % 2048 != 0 || TOTALS_STRIDE != 256) begin : totals_check
    $error("statistics: totals map does not allow the concatenated address");
  end

  // Histograms 0 to 4 have a window. The profile totals (histogram 5) have
  // none, and their offset and shift read as zero.
  localparam int WINDOWED = 5;

  // Tables are packed, histogram 0 in the low bits, because Icarus takes no
  // unpacked array parameter.
  localparam logic [4*WINDOWED-1:0]   RESET_SHIFTS = {4'd3, 4'd0, 4'd0, 4'd0, 4'd0};
  localparam logic [8*HISTOGRAMS-1:0] BIN_COUNTS   = {8'(PROFILE_BINS), 8'd64, 8'd8, 8'd16, 8'd16, 8'd16};

  localparam logic [7:0] CONTROL_OFFSET     = 8'h80;
  localparam logic [7:0] STATUS_OFFSET      = 8'h84;
  localparam logic [7:0] CODE_SELECT_OFFSET = 8'h88;

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic [15:0] offset [WINDOWED];
  logic [3:0]  shift  [WINDOWED];
  logic        enable;
  logic [3:0]  code_select;
  logic [5:0]  total_saturated;
  logic [5:0]  bin_overflow;
  logic [1:0]  rx_reset_loss;
  logic        drain_busy;

  logic        block_hit;
  logic [7:0]  register_offset;
  logic        write_hit;
  logic        drain_write;
  logic [5:0]  saturated_set;
  logic [5:0]  overflow_set;
  logic [1:0]  loss_set;
  logic [1:0]  window_write;

  // Writes and reads pass one register before any decode, because the bus
  // arrives from the QSPI target across the die. A read comes at least 16
  // cycles after a write (section 11.6), so it always sees the write.
  logic        bus_write;
  logic [5:0]  bus_word;
  logic [31:0] bus_data;
  logic [7:0]  write_offset;
  logic        bus_read;
  logic [5:0]  read_word;

  logic [5:0] saturated_set_before;
  logic [5:0] overflow_set_before;
  logic [1:0] loss_set_before;

  // The strobes are decoded for this block and the address and data load
  // only on its own accesses, so Yosys cannot merge these registers with the
  // HyperRAM block's copy of the same bus, which sits elsewhere on the die.
  logic       bus_hit;
  logic [1:0] window_hit;

  assign block_hit = reg_address[15:8] == STATS_BLOCK_BASE[15:8] && reg_address[7:0] < 8'h90;
  assign bus_hit   = reg_write && block_hit;

  always_comb
    for (int branch = 0; branch < 2; branch++)
      window_hit[branch] = bus_hit
                        && ({reg_address[7:2], 2'b00} == 8'(16 * branch)
                            || {reg_address[7:2], 2'b00} == 8'(16 * branch + 4)
                            || {reg_address[7:2], 2'b00} == CONTROL_OFFSET);

  always_ff @(posedge clk_sys) begin
    bus_write    <= bus_hit && !sys_reset;
    window_write <= window_hit & {2{!sys_reset}};
    if (bus_hit) begin
      bus_word <= reg_address[7:2];
      bus_data <= reg_write_data;
    end
    bus_read <= reg_read && block_hit;
    if (reg_read)
      read_word <= reg_address[7:2];
    saturated_set_before <= saturated_set;
    overflow_set_before  <= overflow_set;
    loss_set_before      <= loss_set;
  end

  assign register_offset = {read_word, 2'b00};
  assign write_offset    = {bus_word, 2'b00};
  assign write_hit       = bus_write;
  assign drain_write     = write_hit && write_offset == CONTROL_OFFSET && bus_data[1];

  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      for (int histogram = 0; histogram < WINDOWED; histogram++) begin
        offset[histogram] <= '0;
        shift[histogram]  <= RESET_SHIFTS[4*histogram +: 4];
      end
      enable          <= 1'b1;
      code_select     <= '0;
      total_saturated <= '0;
      bin_overflow    <= '0;
      rx_reset_loss   <= '0;
    end else begin
      if (write_hit) begin
        for (int histogram = 0; histogram < WINDOWED; histogram++) begin
          if (write_offset == 8'(16 * histogram))
            offset[histogram] <= bus_data[15:0];
          if (write_offset == 8'(16 * histogram + 4))
            shift[histogram] <= bus_data[3:0];
        end
        if (write_offset == CONTROL_OFFSET)
          enable <= bus_data[0];
        if (write_offset == CODE_SELECT_OFFSET)
          code_select <= bus_data[3:0];
      end

      // A hardware set wins over a host clear in the same cycle. The clear
      // acts a cycle after its bus strobe, so a set of the strobe's own cycle
      // is applied again with it.
      if (write_hit && write_offset == STATUS_OFFSET) begin
        total_saturated <= (total_saturated & ~bus_data[13:8]) | saturated_set | saturated_set_before;
        bin_overflow    <= (bin_overflow & ~bus_data[21:16]) | overflow_set | overflow_set_before;
        rx_reset_loss   <= (rx_reset_loss & ~bus_data[25:24]) | loss_set | loss_set_before;
      end else begin
        total_saturated <= total_saturated | saturated_set;
        bin_overflow    <= bin_overflow | overflow_set;
        rx_reset_loss   <= rx_reset_loss | loss_set;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    reg_read_data <= '0;
    if (bus_read) begin
      for (int histogram = 0; histogram < WINDOWED; histogram++) begin
        if (register_offset == 8'(16 * histogram))
          reg_read_data <= {16'd0, offset[histogram]};
        if (register_offset == 8'(16 * histogram + 4))
          reg_read_data <= {28'd0, shift[histogram]};
      end
      for (int histogram = 0; histogram < HISTOGRAMS; histogram++)
        if (register_offset == 8'(16 * histogram + 8))
          reg_read_data <= {24'd0, BIN_COUNTS[8*histogram +: 8]};
      if (register_offset == CONTROL_OFFSET)
        reg_read_data <= {31'd0, enable};
      if (register_offset == CODE_SELECT_OFFSET)
        reg_read_data <= {28'd0, code_select};
      if (register_offset == STATUS_OFFSET)
        reg_read_data <= {6'd0, rx_reset_loss, 2'd0, bin_overflow, 2'd0, total_saturated,
                          7'd0, drain_busy};
    end
  end

  assign irq_saturated = (|total_saturated) || (|bin_overflow);

  logic unused_write_bits;
  assign unused_write_bits = ^{bus_data[31:26], bus_data[23:22]};

  // ===========================================================================
  // Window requests to the receive domains
  // ===========================================================================
  // The held copy changes only while no request is outstanding, because the
  // receive side samples it without synchronization. A request outstanding
  // to a stopped clock stays pending and never blocks anything here.
  logic [1:0]  window_request = '0;
  logic [1:0]  window_acknowledge;
  logic [1:0]  window_acknowledge_seen;
  logic [1:0]  window_pending;
  logic [15:0] window_offset [2];
  logic [3:0]  window_shift  [2];
  logic [1:0]  window_enable;

  initial
    for (int branch = 0; branch < 2; branch++) begin
      window_offset[branch] = '0;
      window_shift[branch]  = '0;
      window_enable[branch] = 1'b1;
    end

  sync_bits #(.WIDTH(2)) window_acknowledge_synchronizer (
    .clk      (clk_sys),
    .async_in (window_acknowledge),
    .sync_out (window_acknowledge_seen)
  );

  always_ff @(posedge clk_sys)
    for (int branch = 0; branch < 2; branch++) begin
      if (sys_reset)
        window_pending[branch] <= 1'b1;
      else if (window_write[branch])
        window_pending[branch] <= 1'b1;
      else if (window_pending[branch]
               && window_request[branch] == window_acknowledge_seen[branch]) begin
        window_pending[branch] <= 1'b0;
        window_offset[branch]  <= offset[branch];
        window_shift[branch]   <= shift[branch];
        window_enable[branch]  <= enable;
        window_request[branch] <= ~window_request[branch];
      end
    end

  // ===========================================================================
  // Receive side histograms and flush FIFOs
  // ===========================================================================
  logic [1:0]                 drain_request = '0;
  logic [1:0]                 drain_acknowledge;
  logic [1:0]                 drain_acknowledge_seen;
  logic [1:0]                 flush_push;
  logic [1:0]                 flush_reset;
  logic [LLR_ENTRY_WIDTH-1:0] flush_entry [2];
  logic [FIFO_LOG2:0]         flush_fill [2];
  logic [1:0]                 loss_event;
  logic [1:0]                 overflow_event;
  logic [1:0]                 llr_head_valid;
  logic [LLR_ENTRY_WIDTH-1:0] llr_head [2];
  logic [1:0]                 llr_pop;
  logic [FIFO_LOG2:0]         llr_written [2];
  logic [FIFO_LOG2:0]         llr_taken [2];

  logic        clk_rx [2];
  logic        rx_reset [2];
  logic        llr_valid [2];
  logic [39:0] llr [2];

  assign clk_rx    = '{clk_rx_a, clk_rx_b};
  assign rx_reset  = '{rx_a_reset, rx_b_reset};
  assign llr_valid = '{llr_a_valid, llr_b_valid};
  assign llr       = '{llr_a, llr_b};

  sync_bits #(.WIDTH(2)) drain_acknowledge_synchronizer (
    .clk      (clk_sys),
    .async_in (drain_acknowledge),
    .sync_out (drain_acknowledge_seen)
  );

  for (genvar branch = 0; branch < 2; branch++) begin : branches
    logic loss_pulse;
    logic overflow_pulse;

    stats_llr_histogram #(.BIN_WIDTH(BIN_WIDTH)) histogram (
      .clk_rx             (clk_rx[branch]),
      .rx_reset           (rx_reset[branch]),
      .llr_valid          (llr_valid[branch]),
      .llr                (llr[branch]),
      .window_request     (window_request[branch]),
      .window_offset      (window_offset[branch]),
      .window_shift       (window_shift[branch]),
      .window_enable      (window_enable[branch]),
      .window_acknowledge (window_acknowledge[branch]),
      .drain_request      (drain_request[branch]),
      .drain_acknowledge  (drain_acknowledge[branch]),
      .flush_push         (flush_push[branch]),
      .flush_entry        (flush_entry[branch]),
      .flush_reset        (flush_reset[branch]),
      .flush_fill         (flush_fill[branch]),
      .loss               (loss_pulse),
      .overflow           (overflow_pulse)
    );

    stats_dual_clock_fifo #(.WIDTH(LLR_ENTRY_WIDTH), .DEPTH_LOG2(FIFO_LOG2)) flush_fifo (
      .write_clk    (clk_rx[branch]),
      .write_reset  (flush_reset[branch]),
      .write_enable (flush_push[branch]),
      .write_data   (flush_entry[branch]),
      .write_full   (),
      .write_fill   (flush_fill[branch]),
      .read_clk     (clk_sys),
      .read_reset   (sys_reset),
      .read_enable  (llr_pop[branch]),
      .read_valid   (llr_head_valid[branch]),
      .read_data    (llr_head[branch]),
      .read_written (llr_written[branch]),
      .read_taken   (llr_taken[branch])
    );

    stats_flag_sync loss_sync (
      .source_clk        (clk_rx[branch]),
      .source_event      (loss_pulse),
      .destination_clk   (clk_sys),
      .destination_event (loss_event[branch])
    );

    stats_flag_sync overflow_sync (
      .source_clk        (clk_rx[branch]),
      .source_event      (overflow_pulse),
      .destination_clk   (clk_sys),
      .destination_event (overflow_event[branch])
    );
  end

  assign loss_set = loss_event;

  // ===========================================================================
  // Statistics events and codeword histograms
  // ===========================================================================
  logic                            event_head_valid;
  stats_event_t                    event_head;
  logic                            event_pop;
  logic                            event_full;
  logic                            queue_valid;
  logic [CODEWORD_ENTRY_WIDTH-1:0] queue_entry;
  logic                            queue_pop;
  logic [3:0]                      codeword_overflow;
  logic                            codeword_drain_start;
  logic                            codeword_sweeping;

  stats_dual_clock_fifo #(.WIDTH(STATS_EVENT_BITS), .DEPTH_LOG2(FIFO_LOG2)) event_fifo (
    .write_clk    (clk_dec),
    .write_reset  (dec_reset),
    .write_enable (event_valid),
    .write_data   (event_data),
    .write_full   (event_full),
    .write_fill   (),
    .read_clk     (clk_sys),
    .read_reset   (sys_reset),
    .read_enable  (event_pop),
    .read_valid   (event_head_valid),
    .read_data    (event_head),
    .read_written (),
    .read_taken   ()
  );

  always_ff @(posedge clk_dec)
    if (dec_reset)
      event_lost <= 1'b0;
    else if (event_valid && event_full)
      event_lost <= 1'b1;

`ifdef __ICARUS__
  // Icarus 13 takes no array slice on a port, so the codeword histograms'
  // settings are copied element by element. This form is kept out of
  // synthesis so that the netlist stays that of the release run.
  logic [15:0] codeword_offset [3];
  logic [3:0]  codeword_shift  [3];

  for (genvar index = 0; index < 3; index++) begin : codeword_settings
    assign codeword_offset[index] = offset[index + 2];
    assign codeword_shift[index]  = shift[index + 2];
  end

`endif
  stats_codeword #(.BIN_WIDTH(BIN_WIDTH)) codeword (
    .clk_sys              (clk_sys),
    .sys_reset            (sys_reset),
    .event_valid          (event_head_valid),
    .event_data           (event_head),
    .event_pop            (event_pop),
    .capture_dropped_busy (capture_dropped_busy),
    .enable               (enable),
    .code_select          (code_select),
`ifdef __ICARUS__
    .offset               (codeword_offset),
    .shift                (codeword_shift),
`else
    .offset               (offset[2:4]),
    .shift                (shift[2:4]),
`endif
    .drain_start          (codeword_drain_start),
    .drain_sweeping       (codeword_sweeping),
    .queue_valid          (queue_valid),
    .queue_entry          (queue_entry),
    .queue_pop            (queue_pop),
    .overflow             (codeword_overflow)
  );

  assign overflow_set = {codeword_overflow, overflow_event};

  // ===========================================================================
  // Flush engine
  // ===========================================================================
  // Sources are taken in turn (FIFO A, FIFO B, codeword queue), one RMW at a
  // time from request to done.
  // The source is chosen in ENGINE_IDLE and taken in ENGINE_SELECT, a cycle
  // later, so the round robin and the pops do not share one cycle. Only the
  // engine pops these heads, so the chosen head is still there. Each pop
  // comes straight from a register of its own, loaded with the choice, so
  // that the state decode does not reach the FIFOs and the codeword queue,
  // which lie apart on the die. A pop in a reset cycle is ignored by the
  // source, whose read side is in the same reset.
  typedef enum logic [1:0] {ENGINE_IDLE, ENGINE_SELECT, ENGINE_REQUEST, ENGINE_WAIT} engine_state_t;

  engine_state_t engine_state;
  logic [1:0]    engine_source;
  logic [1:0]    last_source;
  logic [2:0]    source_ready;
  logic [1:0]    chosen_source;
  logic          engine_choose;
  logic          engine_start;
  logic [2:0]    source_pop;
  logic [2:0]    engine_histogram;
  logic [2:0]    entry_histogram;
  logic [5:0]    entry_bin;
  logic [BIN_WIDTH-1:0] entry_amount;

  assign source_ready = {queue_valid, llr_head_valid};

  always_comb begin
    chosen_source = last_source;
    for (int step = 3; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = 2'((int'(last_source) + step) % 3);
      if (source_ready[candidate])
        chosen_source = candidate;
    end
  end

  assign engine_choose = engine_state == ENGINE_IDLE && !sys_reset && hram_ready
                      && source_ready != '0;
  assign engine_start  = engine_state == ENGINE_SELECT && !sys_reset;
  assign llr_pop       = source_pop[1:0];
  assign queue_pop     = source_pop[2];

  always_comb begin
    entry_histogram = {2'd0, engine_source[0]};
    entry_bin       = {2'd0, llr_head[engine_source[0]][BIN_WIDTH +: 4]};
    entry_amount    = llr_head[engine_source[0]][BIN_WIDTH-1:0];
    if (engine_source == 2'd2) begin
      entry_histogram = queue_entry[BIN_WIDTH + 6 +: 3];
      entry_bin       = queue_entry[BIN_WIDTH +: 6];
      entry_amount    = queue_entry[BIN_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      engine_state <= ENGINE_IDLE;
      last_source  <= 2'd2;
    end else
      case (engine_state)
        ENGINE_IDLE:
          if (engine_choose) begin
            engine_state <= ENGINE_SELECT;
            last_source  <= chosen_source;
          end
        ENGINE_SELECT:
          engine_state <= ENGINE_REQUEST;
        ENGINE_REQUEST:
          if (rmw_ready)
            engine_state <= ENGINE_WAIT;
        default:
          if (rmw_done)
            engine_state <= ENGINE_IDLE;
      endcase

    if (engine_choose)
      engine_source <= chosen_source;
    for (int source = 0; source < 3; source++)
      source_pop[source] <= engine_choose && chosen_source == 2'(source);
    if (engine_start) begin
      engine_histogram <= entry_histogram;
      rmw_address      <= {TOTALS_PAGE, entry_histogram, entry_bin};
      rmw_addend       <= 32'(entry_amount);
    end
  end

  assign rmw_valid = engine_state == ENGINE_REQUEST && !sys_reset;

  always_comb begin
    saturated_set = '0;
    if (engine_state == ENGINE_WAIT && rmw_done && rmw_saturated && !sys_reset)
      saturated_set[engine_histogram] = 1'b1;
  end

  // ===========================================================================
  // Drain
  // ===========================================================================
  // Each branch's sweep is acknowledged once its last entry is in the FIFO.
  // The write pointer crosses on its own synchronizer, so it is sampled a
  // few cycles after the acknowledge, and the drain of that branch ends when
  // every entry up to that point has had its RMW done. The count of entries
  // handed to the engine moves by one per RMW and the engine is idle for at
  // least a cycle between RMWs, so the comparison below cannot step over the
  // target. A branch whose clock monitor reports it dead is not waited for.
  //
  // Each branch drain passes REQUEST, WAIT, SETTLE and FLUSH, one flag each,
  // and is idle with none set.
  logic [1:0]         drain_requesting;
  logic [1:0]         drain_waiting;
  logic [1:0]         drain_settling;
  logic [1:0]         drain_flushing;
  logic [2:0]         settle_count [2];
  logic [FIFO_LOG2:0] drain_target [2];
  logic               drain_again;
  logic               codeword_draining;
  logic               drain_launch;
  logic [1:0]         alive;
  logic [1:0]         branch_idle;
  logic               codeword_idle;

  assign alive = {rx_b_alive, rx_a_alive};

  // The launch reaches the drains through registers: the DRAIN write or the
  // repeat request sets DRAIN_BUSY at once, and the drains start one cycle
  // later. DRAIN_BUSY cannot clear in the cycle between, when every drain is
  // still idle.
  logic       launch_now;
  logic       drain_launch_held = 1'b0;
  logic [1:0] branch_start      = '0;

  assign launch_now = !sys_reset && (drain_write || drain_again) && !drain_busy;

  // Each branch takes the launch from a register of its own, loaded only
  // while its clock is seen alive, and its state register is cleared by
  // sys_reset alone. With one shared launch, synthesis folded both branches'
  // next states into the clear input of each state register through cells on
  // both sides of the die.
  always_ff @(posedge clk_sys) begin
    drain_launch_held <= launch_now;
    for (int branch = 0; branch < 2; branch++)
      branch_start[branch] <= launch_now && alive[branch];
  end

  assign drain_launch         = drain_launch_held && !sys_reset;
  assign codeword_drain_start = drain_launch;
  assign codeword_idle        = !codeword_draining;

  assign branch_idle = ~(drain_requesting | drain_waiting | drain_settling | drain_flushing);

  // Launch and codeword drain
  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      drain_busy        <= 1'b0;
      drain_again       <= 1'b0;
      codeword_draining <= 1'b0;
    end else begin
      if (launch_now) begin
        drain_busy  <= 1'b1;
        drain_again <= 1'b0;
      end else if (drain_busy) begin
        if (drain_write)
          drain_again <= 1'b1;
        if (branch_idle == 2'b11 && codeword_idle && !drain_launch_held)
          drain_busy <= 1'b0;
      end

      if (drain_launch)
        codeword_draining <= 1'b1;
      else if (codeword_draining && !codeword_sweeping && !queue_valid
               && !(engine_state != ENGINE_IDLE && engine_source == 2'd2))
        codeword_draining <= 1'b0;
    end
  end

  // Branch drains
  // The flags are written as equations with sys_reset as their only clear.
  // As a case statement, synthesis turned every return to idle into logic on
  // the state register's clear input, up to six LUTs deep.
  logic [1:0] acknowledged;
  logic [1:0] settle_done;
  logic [1:0] flushed;

  always_comb
    for (int branch = 0; branch < 2; branch++) begin
      acknowledged[branch] = alive[branch] && drain_request[branch] == drain_acknowledge_seen[branch];
      settle_done[branch]  = settle_count[branch] == 3'd0;
      flushed[branch]      = llr_taken[branch] == drain_target[branch]
                          && !(engine_state != ENGINE_IDLE && engine_source == 2'(branch));
    end

  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      drain_requesting <= '0;
      drain_waiting    <= '0;
      drain_settling   <= '0;
      drain_flushing   <= '0;
    end else begin
      drain_requesting <= branch_start | (drain_requesting & alive & ~acknowledged);
      drain_waiting    <= (drain_requesting & acknowledged) | (drain_waiting & alive & ~acknowledged);
      drain_settling   <= (drain_waiting & acknowledged) | (drain_settling & ~settle_done);
      drain_flushing   <= (drain_settling & settle_done) | (drain_flushing & ~flushed);
    end

    for (int branch = 0; branch < 2; branch++) begin
      if (drain_requesting[branch] && acknowledged[branch])
        drain_request[branch] <= ~drain_request[branch];
      if (drain_waiting[branch] && acknowledged[branch])
        settle_count[branch] <= 3'd4;
      else if (drain_settling[branch] && !settle_done[branch])
        settle_count[branch] <= settle_count[branch] - 1'b1;
      if (drain_settling[branch] && settle_done[branch])
        drain_target[branch] <= llr_written[branch];
    end
  end

`ifndef SYNTHESIS
  // ===========================================================================
  // Checks
  // ===========================================================================
  // The window copy must hold from request to acknowledge.
  logic [1:0]  check_outstanding;
  logic [20:0] check_window [2];

  always @(posedge clk_sys)
    for (int branch = 0; branch < 2; branch++) begin
      if (check_outstanding[branch])
        assert ({window_offset[branch], window_shift[branch], window_enable[branch]}
                == check_window[branch])
          else $error("statistics: window %0d changed while its request was outstanding", branch);
      check_outstanding[branch] <= window_request[branch] != window_acknowledge_seen[branch];
      check_window[branch]      <= {window_offset[branch], window_shift[branch],
                                    window_enable[branch]};
    end
`endif

endmodule
