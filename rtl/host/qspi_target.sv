// ============================================================================
// qspi_target.sv
// Oversampled QSPI target driving the register bus
// ============================================================================

module qspi_target (
  input  logic        clk_sys,
  input  logic        reset,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  inout  wire         irq_n,
  input  logic        irq_active,

  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  // Rising edges of SCLK in a frame: 1-2 command, 3-6 address, then data on
  // a write, or 7-10 dummy and then data on a read.
  localparam int ADDRESS_END   = 6;
  localparam int TURNAROUND    = 8;
  localparam int FIRST_LAUNCH  = 10;

  // --------------------------------------------------------------------------
  // pin registers
  // --------------------------------------------------------------------------
  // SCLK and IO are sampled, and IO is launched and enabled, by flip-flops
  // that nextpnr packs into the pins' own I/O cells (syn_useioff), so no
  // fabric route lies between a pad and its register.
  //
  // The CS_N pad presets the IO tristate registers asynchronously, because a
  // release taken through the synchronizer would come more than a clk_sys
  // period after CS_N rises. The output registers share the cell's preset
  // input, so they are preset too. Both hold 1 in their data input while
  // CS_N is still seen high, so a preset ending close to a clk_sys edge
  // cannot drive IO. CS_N feeds the presets, so its own first sample stays in
  // the fabric.
  //
  // The output registers set rather than reset because Yosys's abc9 step
  // dropped the reset connection of these cells when they reset to 0.
  logic       sclk_first;
  logic [3:0] io_pin;
  logic [3:0] io_first;
  logic [3:0] io_next;
  logic       release_next;
  logic [3:0] io_launch;
  logic [3:0] io_release;

  assign irq_n = irq_active ? 1'b0 : 1'bz;

`ifdef SYNTHESIS
  (* syn_useioff = 1, ioff_dir = "input", keep *)
  TRELLIS_FF #(
    .GSR    ("DISABLED"),
    .CEMUX  ("1"),
    .CLKMUX ("CLK"),
    .SRMODE ("ASYNC"),
    .REGSET ("RESET")
  ) sclk_register (
    .CLK (clk_sys),
    .DI  (qspi_sclk),
    .Q   (sclk_first)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : io_registers
    TRELLIS_IO #(.DIR("BIDIR")) pad (
      .B (qspi_io[lane]),
      .I (io_launch[lane]),
      .T (io_release[lane]),
      .O (io_pin[lane])
    );

    (* syn_useioff = 1, ioff_dir = "input", keep *)
    TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .SRMODE ("ASYNC"),
      .REGSET ("RESET")
    ) input_register (
      .CLK (clk_sys),
      .DI  (io_pin[lane]),
      .Q   (io_first[lane])
    );

    (* syn_useioff = 1, ioff_dir = "output", keep *)
    TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .SRMODE ("ASYNC"),
      .REGSET ("SET")
    ) output_register (
      .CLK (clk_sys),
      .DI  (io_next[lane]),
      .LSR (qspi_cs_n),
      .Q   (io_launch[lane])
    );

    (* syn_useioff = 1, ioff_dir = "output", keep *)
    TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .SRMODE ("ASYNC"),
      .REGSET ("SET")
    ) tristate_register (
      .CLK (clk_sys),
      .DI  (release_next),
      .LSR (qspi_cs_n),
      .Q   (io_release[lane])
    );
  end
`else
  for (genvar lane = 0; lane < 4; lane++) begin : io_lane
    assign qspi_io[lane] = io_release[lane] ? 1'bz : io_launch[lane];
  end
  assign io_pin = qspi_io;

  initial begin
    sclk_first = 1'b0;
    io_first   = 4'h0;
    io_launch  = 4'hF;
    io_release = 4'hF;
  end

  always_ff @(posedge clk_sys) begin
    sclk_first <= qspi_sclk;
    io_first   <= io_pin;
  end

  always_ff @(posedge clk_sys or posedge qspi_cs_n)
    if (qspi_cs_n) begin
      io_launch  <= 4'hF;
      io_release <= 4'hF;
    end else begin
      io_launch  <= io_next;
      io_release <= {4{release_next}};
    end
`endif

  // --------------------------------------------------------------------------
  // oversampling
  // --------------------------------------------------------------------------
  // The I/O cell registers are the first synchronizer stage of SCLK and IO.
  (* async_reg = "true" *) logic       sclk_sample = 1'b0;
  (* async_reg = "true" *) logic [3:0] io_sample   = 4'h0;
  logic select_n_sample;
  logic sclk_previous = 1'b0;
  logic sclk_rise;
  logic sclk_fall;

  always_ff @(posedge clk_sys) begin
    sclk_sample <= sclk_first;
    io_sample   <= io_first;
  end

  sync_bits #(.WIDTH(1)) select_synchronizer (
    .clk      (clk_sys),
    .async_in (qspi_cs_n),
    .sync_out (select_n_sample)
  );

  always_ff @(posedge clk_sys)
    sclk_previous <= sclk_sample;

  assign sclk_rise = sclk_sample && !sclk_previous;
  assign sclk_fall = !sclk_sample && sclk_previous;

  // --------------------------------------------------------------------------
  // framing
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_WRITE,
    PHASE_READ,
    PHASE_IGNORE
  } phase_t;

  phase_t     phase;
  logic       armed;
  logic       selected;
  logic [3:0] rise_count;
  logic [2:0] nibble_count;
  logic [7:0] command;
  logic [27:0] shift_in;

  // A frame already running when the reset ends is ignored, because its
  // first nibbles were lost; the target waits for CS_N to rise first. The
  // last sample in reset arms the target, so a CS_N first seen low in the
  // first cycle after the reset starts a frame.
  assign selected = armed && !select_n_sample;

  always_ff @(posedge clk_sys) begin
    if (reset) begin
      armed        <= select_n_sample;
      phase        <= PHASE_HEADER;
      rise_count   <= '0;
      nibble_count <= '0;
    end else if (select_n_sample) begin
      armed        <= 1'b1;
      phase        <= PHASE_HEADER;
      rise_count   <= '0;
      nibble_count <= '0;
    end else if (selected && sclk_rise) begin
      shift_in <= {shift_in[23:0], io_sample};
      if (rise_count != 4'hF)
        rise_count <= rise_count + 4'd1;

      if (phase == PHASE_HEADER) begin
        if (rise_count == 4'd1) begin
          command <= {shift_in[3:0], io_sample};
          if ({shift_in[3:0], io_sample} != COMMAND_WRITE &&
              {shift_in[3:0], io_sample} != COMMAND_READ)
            phase <= PHASE_IGNORE;
        end
        if (rise_count == 4'(ADDRESS_END - 1)) begin
          if (command == COMMAND_WRITE)
            phase <= PHASE_WRITE;
          else
            phase <= PHASE_READ;
        end
      end

      if (phase == PHASE_WRITE)
        nibble_count <= nibble_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // register bus
  // --------------------------------------------------------------------------
  logic        address_done;
  logic        word_done;
  logic        read_next;
  logic [1:0]  read_return = '0;
  logic [31:0] read_word;

  assign address_done = selected && sclk_rise && phase == PHASE_HEADER &&
                        rise_count == 4'(ADDRESS_END - 1);
  assign word_done    = selected && sclk_rise && phase == PHASE_WRITE &&
                        nibble_count == 3'd7;

  always_ff @(posedge clk_sys) begin
    if (reset) begin
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
    end else begin
      reg_write <= word_done;
      reg_read  <= (address_done && command == COMMAND_READ) || read_next;
    end

    if (address_done)
      reg_address <= {shift_in[11:0], io_sample};
    else if (reg_write || reg_read)
      reg_address <= reg_address + 16'd4;

    if (word_done)
      reg_write_data <= {shift_in[27:0], io_sample};

    // The device block answers one cycle after reg_read, and the statistics
    // and HyperRAM blocks two cycles after it, behind their own bus
    // registers. Every block drives zero when it does not answer, so the word
    // is the OR of both cycles. Reads are at least a word time apart.
    read_return <= {read_return[0], reg_read};
    if (read_return[0])
      read_word <= reg_read_data;
    else if (read_return[1])
      read_word <= read_word | reg_read_data;
  end

  // --------------------------------------------------------------------------
  // read data
  // --------------------------------------------------------------------------
  // Every word is read from the bus one word ahead of the host, when the word
  // before it starts to shift out. Reads have no side effects, so the word
  // fetched beyond the end of the frame is simply dropped.
  //
  // The I/O cell registers take their next value from the fabric copies
  // below, because their outputs reach only the pads.
  //
  // The frame state changes only on a rising edge or on CS_N, at least four
  // cycles before the next falling edge, so it is registered a cycle ahead.
  // A change of CS_N is seen here one cycle later than by the framing, which
  // the CS_N preset covers.
  logic [31:0] shift_out;
  logic [2:0]  launch_count;
  logic [2:0]  launch_next;
  logic [31:0] shift_next;
  logic        idle;
  logic        launch_ready;
  logic        word_start;
  logic        idle_next;
  logic        turn_next;
  logic        launch_ready_next;
  logic [3:0]  nibble_next;

  assign idle_next         = select_n_sample || !armed;
  assign turn_next         = phase == PHASE_READ && rise_count == 4'(TURNAROUND);
  assign launch_ready_next = phase == PHASE_READ && rise_count >= 4'(FIRST_LAUNCH);
  assign nibble_next       = launch_count == 3'd0 ? read_word[31:28] : shift_out[31:28];

  always_ff @(posedge clk_sys) begin
    idle         <= idle_next;
    launch_ready <= launch_ready_next;
    word_start   <= launch_count == 3'd0;
  end

  // Pad values
  // Both values that the I/O cells can take next, on a falling edge and
  // without one, are registered a cycle ahead, so the cells' inputs are the
  // reset and the edge detection over one LUT level. SCLK's second sampling
  // stage sits by its pad at the top edge, and the target among its bus
  // loads, so a wider function there routed across the die and back within
  // one cycle.
  logic [3:0] fall_io;
  logic [3:0] hold_io;
  logic       fall_release;
  logic       hold_release;

  always_ff @(posedge clk_sys) begin
    fall_io      <= idle_next || turn_next ? 4'h0 : launch_ready_next ? nibble_next : io_next;
    hold_io      <= idle_next ? 4'h0 : io_next;
    fall_release <= idle_next || (!turn_next && release_next);
    hold_release <= idle_next || release_next;
  end

  assign io_next      = reset ? 4'h0 : sclk_fall ? fall_io : hold_io;
  assign release_next = reset || (sclk_fall ? fall_release : hold_release);

  // Frame state of the read
  always_comb begin
    launch_next = launch_count;
    shift_next  = shift_out;
    if (reset || idle)
      launch_next = '0;
    else if (sclk_fall && launch_ready) begin
      launch_next = launch_count + 3'd1;
      shift_next  = word_start ? {read_word[27:0], 4'h0} : {shift_out[27:0], 4'h0};
    end
  end

  always_ff @(posedge clk_sys) begin
    launch_count <= launch_next;
    shift_out    <= shift_next;
    read_next    <= !(reset || idle) && sclk_fall && launch_ready && word_start;
  end

endmodule
