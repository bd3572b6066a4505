// ============================================================================
// decoder_control.sv
// Job contexts, layer sequencer, write-back and stop decisions
// ============================================================================

module decoder_control #(
  parameter  int MAX_JOBS           = 2,
  localparam int SLOT_BITS          = MAX_JOBS > 1 ? $clog2(MAX_JOBS) : 1,
  localparam int STATE_ADDRESS_BITS = SLOT_BITS + 3
) (
  input  logic         clk,
  input  logic         reset,

  // job interface
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [7:0]   job_tag,
  input  logic [1:0]   job_source,
  input  logic [4:0]   job_slot_a,
  input  logic [4:0]   job_slot_b,
  input  logic [3:0]   job_iter_limit,
  input  logic         job_code,
  input  logic         abort_valid,
  input  logic [7:0]   abort_tag,

  // channel read
  output logic         chan_rd_en,
  output logic [1:0]   chan_rd_source,
  output logic [4:0]   chan_rd_slot_a,
  output logic [4:0]   chan_rd_slot_b,
  output logic [4:0]   chan_rd_column,

  // datapath, read side
  output logic [8:0]   posterior_read_address_s2,
  output logic         channel_select_s3,
  output logic [6:0]   rotation_s4,
  output logic [8:0]   sign_read_address_s4,
  output logic         state_load_s4,
  output logic         state_clear_s4,
  output logic [STATE_ADDRESS_BITS-1:0] state_read_address_s4,
  output logic [4:0]   position_s5,
  output logic         first_s8,
  output logic         last_s8,
  output logic [4:0]   position_s8,

  // datapath, write side
  output logic [4:0]   fifo_distance_wm3,
  output logic         state_take_wm2,
  output logic [4:0]   position_wm1,
  output logic         state_write_wm1,
  output logic [STATE_ADDRESS_BITS-1:0] state_write_address_wm1,
  output logic         posterior_write_w2,
  output logic [8:0]   posterior_write_address_w2,
  output logic         sign_write_w2,
  output logic [8:0]   sign_write_address_w2,
  output logic         hard_decision_write_w2,
  output logic [8:0]   hard_decision_write_address_w2,
  input  logic         check_fail_w4,
  input  logic         sign_change_w4,

  // code store
  output logic         read_code,
  output logic [2:0]   read_layer,
  output logic [4:0]   read_position,
  input  logic [4:0]   read_column,
  input  logic [6:0]   read_edge,
  input  logic         first_read,
  input  logic [6:0]   channel_rotation,
  input  logic [6:0]   memory_rotation,
  output logic         write_code,
  output logic [2:0]   write_layer,
  output logic [4:0]   write_position,
  input  logic [4:0]   write_column,
  input  logic [6:0]   write_edge,
  output logic         phase_code,
  output logic [2:0]   phase_layer,
  input  logic [4:0]   phase_weight,
  output logic         stall_code,
  output logic [2:0]   stall_layer,
  input  logic [4:0]   stall,
  input  logic [1:0][2:0] last_layer,
  input  logic [1:0][4:0] first_weight,
  input  logic [1:0][4:0] last_info_column,

  // finished jobs to the output unit
  output logic         finish_valid,
  output logic [1:0]   finish_context,
  output logic [7:0]   finish_tag,
  output logic         finish_success,
  output logic         finish_aborted,
  output logic [3:0]   finish_iterations,
  output logic         finish_code,
  output logic [4:0]   finish_last_column,
  input  logic         finish_take,
  input  logic         done_sent,
  input  logic [1:0]   done_sent_context,
  input  logic         release_valid,
  input  logic [1:0]   release_context
);

  localparam int CONTEXTS = 4;

  typedef logic [SLOT_BITS-1:0] job_slot_t;

  typedef enum logic [1:0] {
    CONTEXT_FREE,
    CONTEXT_RUN,
    CONTEXT_FINISHED
  } context_state_t;

  // ---------------------------------------------------------------------------
  // contexts
  // ---------------------------------------------------------------------------
  context_state_t state [CONTEXTS];
  logic           generation [CONTEXTS];
  logic [7:0]     tag [CONTEXTS];
  logic [1:0]     source [CONTEXTS];
  logic [4:0]     slot_a [CONTEXTS];
  logic [4:0]     slot_b [CONTEXTS];
  logic [3:0]     limit [CONTEXTS];
  logic           code [CONTEXTS];
  job_slot_t      job_slot [CONTEXTS];
  logic [2:0]     next_layer [CONTEXTS];
  logic [4:0]     next_weight [CONTEXTS];
  logic [3:0]     next_iteration [CONTEXTS];
  logic           reads_done [CONTEXTS];
  logic           undecided [CONTEXTS];
  logic [4:0]     ready_in [CONTEXTS];
  logic           clean [CONTEXTS];
  logic [3:0]     iterations [CONTEXTS];
  logic           success [CONTEXTS];
  logic           aborted [CONTEXTS];
  logic           taken [CONTEXTS];
  logic           reported [CONTEXTS];

  // ---------------------------------------------------------------------------
  // job acceptance
  // ---------------------------------------------------------------------------
  // Check state is kept per job in flight rather than per context. A job
  // takes the lowest check-state slot that no other job in flight holds.
  logic       free_found;
  logic [1:0] free_context;
  int         in_flight;
  job_slot_t  free_slot;

  always_comb begin
    logic [(1 << SLOT_BITS)-1:0] slot_used;
    free_found   = 1'b0;
    free_context = '0;
    in_flight    = 0;
    slot_used    = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (state[c] == CONTEXT_FREE) begin
        free_found   = 1'b1;
        free_context = 2'(c);
      end
    for (int c = 0; c < CONTEXTS; c++)
      if (state[c] == CONTEXT_RUN || (state[c] == CONTEXT_FINISHED && !reported[c])) begin
        in_flight           = in_flight + 1;
        slot_used[job_slot[c]] = 1'b1;
      end
    free_slot = '0;
    for (int s = MAX_JOBS - 1; s >= 0; s--)
      if (!slot_used[s]) free_slot = SLOT_BITS'(s);
  end

  // job_ready is registered to keep the scheduler's handshake out of the
  // context enables. It is taken from the previous cycle's state and dropped
  // for one cycle after an accept, so it is never high while no context is
  // free, because a context stops being free only by an accept.
  logic job_ready_register;

  always_ff @(posedge clk)
    job_ready_register <= !reset && free_found && in_flight < MAX_JOBS &&
                          !(job_valid && job_ready_register);

  assign job_ready = job_ready_register && !reset;

  // ---------------------------------------------------------------------------
  // sequencer, stage 0
  // ---------------------------------------------------------------------------
  logic       valid_s0;
  logic [1:0] context_s0;
  logic       code_s0;
  job_slot_t  slot_s0;
  logic [2:0] layer_s0;
  logic [4:0] position_s0;
  logic [4:0] weight_s0;
  logic [4:0] last_position_s0;
  logic [4:0] hold_s0;
  logic [3:0] iteration_s0;
  logic       generation_s0;
  logic       last_read;
  logic       continue_phase;
  logic       start_phase;
  logic       pick_found;
  logic [1:0] pick_context;
  logic       next_found;
  logic [1:0] next_context;
  logic       next_code;
  job_slot_t  next_slot;
  logic [2:0] next_phase_layer;
  logic [4:0] next_phase_weight;
  logic [3:0] next_phase_iteration;
  logic       next_generation;
  logic [1:0] previous_pick;
  logic [4:0] stall_s0;

  assign last_read      = valid_s0 && position_s0 == last_position_s0;
  assign continue_phase = valid_s0 && !last_read && state[context_s0] == CONTEXT_RUN;
  assign start_phase    = !continue_phase && next_found && !(valid_s0 && context_s0 == next_context);

  // The next phase is chosen one cycle ahead and held in a register, so a
  // context qualifies when it may start two cycles later. Round robin from the
  // context after the last one started. The context in stage 0 is excluded
  // until its own update lands. A context that stops in between gets one
  // position read and is then cut.
  always_comb begin
    pick_found   = 1'b0;
    pick_context = '0;
    for (int k = CONTEXTS; k >= 1; k--) begin
      logic [1:0] c;
      c = previous_pick + 2'(k);
      if (state[c] == CONTEXT_RUN && !reads_done[c] && ready_in[c] <= 5'd2 &&
          !(undecided[c] && next_layer[c] != 3'd0) &&
          !(valid_s0 && context_s0 == c)) begin
        pick_found   = 1'b1;
        pick_context = c;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_found           <= pick_found && !reset;
    next_context         <= pick_context;
    next_code            <= code[pick_context];
    next_slot            <= job_slot[pick_context];
    next_phase_layer     <= next_layer[pick_context];
    next_phase_weight    <= next_weight[pick_context];
    next_phase_iteration <= next_iteration[pick_context];
    next_generation      <= generation[pick_context];
  end

  // Write-back hold. The write-back of a phase of weight d would begin
  // LOOP_LATENCY cycles after its last read and take d cycles, so a phase
  // shorter than the one before it would meet the earlier write-back. Its
  // write-back is held until the earlier one has ended, and its stall grows
  // by the same amount. backlog counts the cycles, seen from stage 0, until
  // the last write-back booked so far has ended, and backlog_previous the
  // same without the phase in stage 0. A phase cut short never writes back,
  // so its booking is dropped, which keeps every hold at 20 - d or less.
  //
  // The booking is made in the cycle after the start, with the phase's first
  // position in stage 0, to keep the arithmetic out of the start decision.
  // hold_s0 is therefore valid from the second position on, and only the
  // last position's copy is used.
  logic [5:0] backlog;
  logic [5:0] backlog_previous;
  logic [5:0] backlog_ahead;
  logic [5:0] previous_ahead;
  logic [5:0] start_backlog;
  logic       booking;
  logic [5:0] longest;
  logic       cut_phase;

  assign cut_phase      = valid_s0 && !last_read && state[context_s0] != CONTEXT_RUN;
  assign backlog_ahead  = backlog == 6'd0 ? 6'd0 : backlog - 6'd1;
  assign previous_ahead = backlog_previous == 6'd0 ? 6'd0 : backlog_previous - 6'd1;
  assign longest        = start_backlog > 6'(weight_s0) ? start_backlog : 6'(weight_s0);

  assign stall_code  = code_s0;
  assign stall_layer = layer_s0;
  assign stall_s0    = stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s0         <= 1'b0;
      previous_pick    <= '0;
      backlog          <= '0;
      backlog_previous <= '0;
      booking          <= 1'b0;
    end else begin
      booking <= 1'b0;
      if (continue_phase) begin
        position_s0 <= position_s0 + 5'd1;
      end else if (start_phase) begin
        valid_s0         <= 1'b1;
        context_s0       <= next_context;
        code_s0          <= next_code;
        slot_s0          <= next_slot;
        layer_s0         <= next_phase_layer;
        position_s0      <= '0;
        weight_s0        <= next_phase_weight;
        last_position_s0 <= next_phase_weight - 5'd1;
        iteration_s0     <= next_phase_iteration;
        generation_s0    <= next_generation;
        previous_pick    <= next_context;
      end else begin
        valid_s0 <= 1'b0;
      end

      if (start_phase) begin
        booking          <= 1'b1;
        start_backlog    <= cut_phase ? previous_ahead : backlog_ahead;
        backlog          <= cut_phase ? previous_ahead : backlog_ahead;
        backlog_previous <= cut_phase ? previous_ahead : backlog_ahead;
      end else if (cut_phase) begin
        backlog          <= previous_ahead;
        backlog_previous <= previous_ahead;
      end else if (booking) begin
        hold_s0          <= 5'(longest - 6'(weight_s0));
        backlog          <= longest + 6'(weight_s0) - 6'd1;
        backlog_previous <= previous_ahead;
      end else begin
        backlog          <= backlog_ahead;
        backlog_previous <= previous_ahead;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stage 1, code store lookup and channel read
  // ---------------------------------------------------------------------------
  logic       valid_s1, first_s1, last_s1, first_iteration_s1, channel_select_s1;
  logic [1:0] context_s1;
  logic       code_s1;
  job_slot_t  slot_s1;
  logic [2:0] layer_s1;
  logic [4:0] position_s1, last_position_s1, column_s1, hold_s1;
  logic [6:0] edge_s1;
  logic [3:0] iteration_s1;
  logic       generation_s1;
  logic [6:0] rotation_s1;
  logic [4:0] column_s0;
  logic       first_read_s0;
  logic [6:0] channel_rotation_s0, memory_rotation_s0;
  logic       channel_select_s0;

  assign read_code           = code_s0;
  assign read_layer          = layer_s0;
  assign read_position       = position_s0;
  assign column_s0           = read_column;
  assign first_read_s0       = first_read;
  assign channel_rotation_s0 = channel_rotation;
  assign memory_rotation_s0  = memory_rotation;

  assign channel_select_s0 = first_read_s0 && iteration_s0 == 4'd1;

  always_ff @(posedge clk) begin
    valid_s1           <= valid_s0 && !reset;
    context_s1         <= context_s0;
    code_s1            <= code_s0;
    slot_s1            <= slot_s0;
    layer_s1           <= layer_s0;
    position_s1        <= position_s0;
    last_position_s1   <= last_position_s0;
    hold_s1            <= hold_s0;
    iteration_s1       <= iteration_s0;
    generation_s1      <= generation_s0;
    first_s1           <= position_s0 == 5'd0;
    last_s1            <= last_read;
    first_iteration_s1 <= iteration_s0 == 4'd1;
    column_s1          <= column_s0;
    edge_s1            <= read_edge;
    channel_select_s1  <= channel_select_s0;
    rotation_s1        <= channel_select_s0 ? channel_rotation_s0 : memory_rotation_s0;
  end

  // The read fields are zero between reads, so none is unknown after reset.
  always_ff @(posedge clk) begin
    chan_rd_en     <= valid_s0 && !reset && channel_select_s0;
    chan_rd_source <= '0;
    chan_rd_slot_a <= '0;
    chan_rd_slot_b <= '0;
    chan_rd_column <= '0;
    if (valid_s0 && !reset && channel_select_s0) begin
      chan_rd_source <= source[context_s0];
      chan_rd_slot_a <= slot_a[context_s0];
      chan_rd_slot_b <= slot_b[context_s0];
      chan_rd_column <= column_s0;
    end
  end

  // ---------------------------------------------------------------------------
  // stages 2 to 8
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       first_iteration;
    logic       channel_select;
    logic [1:0] context_id;
    logic       code;
    job_slot_t  slot;
    logic [2:0] layer;
    logic [4:0] position;
    logic [4:0] last_position;
    logic [4:0] hold;
    logic [4:0] column;
    logic [6:0] edge_index;
    logic [3:0] iteration;
    logic       generation;
    logic [6:0] rotation;
  } read_stage_t;

  // One register per stage rather than an array, because Icarus cannot
  // select a member of an element of an unpacked struct array.
  read_stage_t read_s2, read_s3, read_s4, read_s5, read_s6, read_s7, read_s8;

  always_ff @(posedge clk) begin
    read_s2.valid           <= valid_s1 && !reset;
    read_s2.first           <= first_s1;
    read_s2.last            <= last_s1;
    read_s2.first_iteration <= first_iteration_s1;
    read_s2.channel_select  <= channel_select_s1;
    read_s2.context_id      <= context_s1;
    read_s2.code            <= code_s1;
    read_s2.slot            <= slot_s1;
    read_s2.layer           <= layer_s1;
    read_s2.position        <= position_s1;
    read_s2.last_position   <= last_position_s1;
    read_s2.hold            <= hold_s1;
    read_s2.column          <= column_s1;
    read_s2.edge_index      <= edge_s1;
    read_s2.iteration       <= iteration_s1;
    read_s2.generation      <= generation_s1;
    read_s2.rotation        <= rotation_s1;
    read_s3       <= read_s2;
    read_s3.valid <= read_s2.valid && !reset;
    read_s4       <= read_s3;
    read_s4.valid <= read_s3.valid && !reset;
    read_s5       <= read_s4;
    read_s5.valid <= read_s4.valid && !reset;
    read_s6       <= read_s5;
    read_s6.valid <= read_s5.valid && !reset;
    read_s7       <= read_s6;
    read_s7.valid <= read_s6.valid && !reset;
    read_s8       <= read_s7;
    read_s8.valid <= read_s7.valid && !reset;
  end

  assign posterior_read_address_s2 = {2'b00, read_s2.context_id, read_s2.column};
  assign channel_select_s3         = read_s3.channel_select;
  assign rotation_s4               = read_s4.rotation;
  assign sign_read_address_s4      = {read_s4.context_id, read_s4.edge_index};
  assign state_load_s4             = read_s4.valid && read_s4.first;
  assign state_clear_s4            = read_s4.valid && read_s4.first && read_s4.first_iteration;
  assign state_read_address_s4     = {read_s4.slot, read_s4.layer};
  assign position_s5               = read_s5.position;
  assign first_s8                  = read_s8.first;
  assign last_s8                   = read_s8.valid && read_s8.last;
  assign position_s8               = read_s8.position;

  // ---------------------------------------------------------------------------
  // write-back schedule
  // ---------------------------------------------------------------------------
  // A phase's write-back run is launched when its last position reaches s6,
  // or that many cycles later as the phase's hold, and its first position is
  // at wm3 in the next cycle, where the layer-loop FIFO read address is
  // formed. A held phase waits in a single register. It leaves before the
  // next phase's last position reaches s6, because a hold is never longer
  // than six cycles and a phase never shorter than 14.
  typedef struct packed {
    logic [1:0] context_id;
    logic       code;
    job_slot_t  slot;
    logic [2:0] layer;
    logic [4:0] last_position;
    logic [4:0] distance;
    logic       final_layer;
    logic [3:0] iteration;
    logic       generation;
  } run_t;

  run_t       phase_run_s6;
  logic       phase_end_s6;
  logic       pending_valid;
  logic [4:0] pending_wait;
  run_t       pending_run;
  logic       launch;
  run_t       launch_run;

  assign phase_end_s6 = read_s6.valid && read_s6.last;

  assign phase_run_s6.context_id    = read_s6.context_id;
  assign phase_run_s6.code          = read_s6.code;
  assign phase_run_s6.slot          = read_s6.slot;
  assign phase_run_s6.layer         = read_s6.layer;
  assign phase_run_s6.last_position = read_s6.last_position;
  assign phase_run_s6.distance      = read_s6.last_position + 5'd1 + read_s6.hold;
  assign phase_run_s6.final_layer   = read_s6.layer == last_layer[read_s6.code];
  assign phase_run_s6.iteration     = read_s6.iteration;
  assign phase_run_s6.generation    = read_s6.generation;

  assign launch     = (phase_end_s6 && read_s6.hold == 5'd0) || (pending_valid && pending_wait == 5'd1);
  assign launch_run = pending_valid ? pending_run : phase_run_s6;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (phase_end_s6 && read_s6.hold != 5'd0) begin
      pending_valid <= 1'b1;
      pending_wait  <= read_s6.hold;
      pending_run   <= phase_run_s6;
    end else if (pending_valid) begin
      pending_valid <= pending_wait != 5'd1;
      pending_wait  <= pending_wait - 5'd1;
    end
  end

  logic       run_valid_wm3;
  run_t       run_wm3;
  logic [4:0] run_position_wm3;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid_wm3 <= 1'b0;
    end else if (launch) begin
      run_valid_wm3    <= 1'b1;
      run_wm3          <= launch_run;
      run_position_wm3 <= '0;
    end else if (run_valid_wm3 && run_position_wm3 != run_wm3.last_position) begin
      run_position_wm3 <= run_position_wm3 + 5'd1;
    end else begin
      run_valid_wm3 <= 1'b0;
    end
  end

  assign fifo_distance_wm3 = run_wm3.distance;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    assert (reset || !launch || !run_valid_wm3 || run_position_wm3 == run_wm3.last_position)
      else $error("decoder_control: write-back launched over a running one");
    assert (reset || !(phase_end_s6 && read_s6.hold != 5'd0) || !pending_valid)
      else $error("decoder_control: write-back held over a held one");
  end
`endif

  // ---------------------------------------------------------------------------
  // commit
  // ---------------------------------------------------------------------------
  // A run writes only if its context is still running the same job when its
  // first position reaches wm2, which is when the phase's last position is
  // in s8 for a phase without hold. A speculative phase of the next
  // iteration reaches this point after the stop decision of the previous
  // one, so a stopped job writes nothing.
  logic       run_valid_wm2;
  run_t       run_wm2;
  logic [4:0] run_position_wm2;
  logic       commit_wm2;
  logic       run_committed;

  always_ff @(posedge clk) begin
    run_valid_wm2    <= run_valid_wm3 && !reset;
    run_wm2          <= run_wm3;
    run_position_wm2 <= run_position_wm3;
  end

  assign commit_wm2 = run_valid_wm2 &&
                      (run_position_wm2 == 5'd0 ? state[run_wm2.context_id] == CONTEXT_RUN &&
                                                  generation[run_wm2.context_id] == run_wm2.generation
                                                : run_committed);

  always_ff @(posedge clk) run_committed <= commit_wm2;

  assign state_take_wm2 = commit_wm2 && run_position_wm2 == 5'd0;

  logic       run_valid_wm1;
  run_t       run_wm1;
  logic [4:0] run_position_wm1;

  always_ff @(posedge clk) begin
    run_valid_wm1    <= commit_wm2 && !reset;
    run_wm1          <= run_wm2;
    run_position_wm1 <= run_position_wm2;
  end

  assign position_wm1            = run_position_wm1;
  assign state_write_wm1         = run_valid_wm1 && run_position_wm1 == 5'd0;
  assign state_write_address_wm1 = {run_wm1.slot, run_wm1.layer};

  assign write_code     = run_wm1.code;
  assign write_layer    = run_wm1.layer;
  assign write_position = run_position_wm1;

  // ---------------------------------------------------------------------------
  // write-back
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       final_layer;
    logic [1:0] context_id;
    logic [4:0] column;
    logic [6:0] edge_index;
    logic [3:0] iteration;
    logic       generation;
  } write_stage_t;

  write_stage_t write_w0, write_w1, write_w2, write_w3, write_w4;

  always_ff @(posedge clk) begin
    write_w0.valid       <= run_valid_wm1 && !reset;
    write_w0.first       <= run_position_wm1 == 5'd0;
    write_w0.last        <= run_position_wm1 == run_wm1.last_position;
    write_w0.final_layer <= run_wm1.final_layer;
    write_w0.context_id  <= run_wm1.context_id;
    write_w0.column      <= write_column;
    write_w0.edge_index  <= write_edge;
    write_w0.iteration   <= run_wm1.iteration;
    write_w0.generation  <= run_wm1.generation;
    write_w1       <= write_w0;
    write_w1.valid <= write_w0.valid && !reset;
    write_w2       <= write_w1;
    write_w2.valid <= write_w1.valid && !reset;
    write_w3       <= write_w2;
    write_w3.valid <= write_w2.valid && !reset;
    write_w4       <= write_w3;
    write_w4.valid <= write_w3.valid && !reset;
  end

  // Hard decisions of parity columns are stored too and never read.
  assign posterior_write_w2             = write_w2.valid;
  assign posterior_write_address_w2     = {2'b00, write_w2.context_id, write_w2.column};
  assign sign_write_w2                  = write_w2.valid;
  assign sign_write_address_w2          = {write_w2.context_id, write_w2.edge_index};
  assign hard_decision_write_w2         = write_w2.valid;
  assign hard_decision_write_address_w2 = {2'b00, write_w2.context_id, write_w2.column};

  // ---------------------------------------------------------------------------
  // phase result and stop decision
  // ---------------------------------------------------------------------------
  logic       run_fail;
  logic       run_fail_next;
  logic       event_valid;
  logic       event_ok;
  logic       event_final_layer;
  logic [1:0] event_context;
  logic [3:0] event_iteration;
  logic       event_generation;

  assign run_fail_next = (write_w4.first ? check_fail_w4 : run_fail) | sign_change_w4;

  always_ff @(posedge clk) begin
    if (write_w4.valid) run_fail <= run_fail_next;
    event_valid       <= !reset && write_w4.valid && write_w4.last;
    event_ok          <= !run_fail_next;
    event_final_layer <= write_w4.final_layer;
    event_context     <= write_w4.context_id;
    event_iteration   <= write_w4.iteration;
    event_generation  <= write_w4.generation;
  end

  // ---------------------------------------------------------------------------
  // finished jobs, lowest context first
  // ---------------------------------------------------------------------------
  always_comb begin
    finish_valid   = 1'b0;
    finish_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (state[c] == CONTEXT_FINISHED && !taken[c]) begin
        finish_valid   = 1'b1;
        finish_context = 2'(c);
      end
  end

  assign finish_tag         = tag[finish_context];
  assign finish_success     = success[finish_context];
  assign finish_aborted     = aborted[finish_context];
  assign finish_iterations  = iterations[finish_context];
  assign finish_code        = code[finish_context];
  assign finish_last_column = last_info_column[code[finish_context]];

  // ---------------------------------------------------------------------------
  // context updates
  // ---------------------------------------------------------------------------
  logic       phase_last_layer;
  logic [2:0] following_layer;

  assign phase_last_layer = layer_s0 == last_layer[code_s0];
  assign following_layer  = phase_last_layer ? 3'd0 : layer_s0 + 3'd1;
  assign phase_code       = code_s0;
  assign phase_layer      = following_layer;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic own_event;
      logic own_phase_end;
      logic finishing;
      own_event     = event_valid && event_context == 2'(c) && state[c] == CONTEXT_RUN &&
                      generation[c] == event_generation;
      own_phase_end = last_read && context_s0 == 2'(c) && state[c] == CONTEXT_RUN;

      if (ready_in[c] != 5'd0) ready_in[c] <= ready_in[c] - 5'd1;

      // end of a phase
      if (own_phase_end) begin
        ready_in[c]    <= stall_s0 + hold_s0;
        next_layer[c]  <= following_layer;
        next_weight[c] <= phase_weight;
        if (phase_last_layer) begin
          next_iteration[c] <= iteration_s0 + 4'd1;
          if (iteration_s0 >= limit[c])
            reads_done[c] <= 1'b1;
          else
            undecided[c] <= 1'b1;
        end
      end

      // phase results, then an abort unless the job finishes in this cycle
      finishing = own_event && event_final_layer &&
                  ((clean[c] && event_ok) || event_iteration >= limit[c]);

      if (own_event) begin
        if (!event_final_layer) begin
          clean[c] <= clean[c] & event_ok;
        end else begin
          clean[c]      <= 1'b1;
          iterations[c] <= event_iteration;
          if (finishing) begin
            state[c]   <= CONTEXT_FINISHED;
            success[c] <= clean[c] && event_ok;
          end else begin
            undecided[c] <= 1'b0;
          end
        end
      end

      if (abort_valid && state[c] == CONTEXT_RUN && tag[c] == abort_tag && !finishing) begin
        state[c]   <= CONTEXT_FINISHED;
        aborted[c] <= 1'b1;
      end

      // output unit
      if (finish_take && finish_context == 2'(c)) taken[c] <= 1'b1;
      if (done_sent && done_sent_context == 2'(c)) reported[c] <= 1'b1;
      if (release_valid && release_context == 2'(c)) state[c] <= CONTEXT_FREE;

      // new job
      if (job_valid && job_ready && free_context == 2'(c)) begin
        state[c]          <= CONTEXT_RUN;
        generation[c]     <= !generation[c];
        tag[c]            <= job_tag;
        source[c]         <= job_source;
        slot_a[c]         <= job_slot_a;
        slot_b[c]         <= job_slot_b;
        limit[c]          <= (job_iter_limit == 4'd0) ? 4'd1 : job_iter_limit;
        code[c]           <= job_code;
        job_slot[c]       <= free_slot;
        next_layer[c]     <= '0;
        next_weight[c]    <= first_weight[job_code];
        next_iteration[c] <= 4'd1;
        reads_done[c]     <= 1'b0;
        undecided[c]      <= 1'b0;
        ready_in[c]       <= '0;
        clean[c]          <= 1'b1;
        iterations[c]     <= '0;
        success[c]        <= 1'b0;
        aborted[c]        <= 1'b0;
        taken[c]          <= 1'b0;
        reported[c]       <= 1'b0;
      end

      if (reset) begin
        state[c]      <= CONTEXT_FREE;
        generation[c] <= 1'b0;
        ready_in[c]   <= '0;
      end
    end
  end

endmodule
