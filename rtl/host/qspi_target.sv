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
  // pins
  // --------------------------------------------------------------------------
  logic       drive_io;
  logic [3:0] io_out;

  // The select pin gates the output enable directly, so the target lets go
  // of IO as soon as CS_N rises instead of three clk_sys cycles later.
  assign qspi_io = (drive_io && !reset && !qspi_cs_n) ? io_out : 4'bzzzz;
  assign irq_n   = irq_active ? 1'b0 : 1'bz;

  // --------------------------------------------------------------------------
  // oversampling
  // --------------------------------------------------------------------------
  logic       sclk_sample;
  logic       select_n_sample;
  logic [3:0] io_sample;
  logic       sclk_previous = 1'b0;
  logic       sclk_rise;
  logic       sclk_fall;

  sync_bits #(.WIDTH(6)) pin_synchronizer (
    .clk      (clk_sys),
    .async_in ({qspi_sclk, qspi_cs_n, qspi_io}),
    .sync_out ({sclk_sample, select_n_sample, io_sample})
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
  logic        read_return = 1'b0;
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

    read_return <= reg_read;
    if (read_return)
      read_word <= reg_read_data;
  end

  // --------------------------------------------------------------------------
  // read data
  // --------------------------------------------------------------------------
  // Every word is read from the bus one word ahead of the host, when the word
  // before it starts to shift out. Reads have no side effects, so the word
  // fetched beyond the end of the frame is simply dropped.
  logic [31:0] shift_out;
  logic [2:0]  launch_count;

  always_ff @(posedge clk_sys) begin
    read_next <= 1'b0;
    if (reset || select_n_sample || !armed) begin
      drive_io          <= 1'b0;
      io_out            <= 4'h0;
      launch_count      <= '0;
    end else if (phase == PHASE_READ && sclk_fall) begin
      if (rise_count == 4'(TURNAROUND)) begin
        drive_io <= 1'b1;
        io_out   <= 4'h0;
      end else if (rise_count >= 4'(FIRST_LAUNCH)) begin
        launch_count <= launch_count + 3'd1;
        if (launch_count == 3'd0) begin
          io_out    <= read_word[31:28];
          shift_out <= {read_word[27:0], 4'h0};
          read_next <= 1'b1;
        end else begin
          io_out    <= shift_out[31:28];
          shift_out <= {shift_out[27:0], 4'h0};
        end
      end
    end
  end

endmodule
