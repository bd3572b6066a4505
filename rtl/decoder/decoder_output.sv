// ============================================================================
// decoder_output.sv
// Hard-decision memory and result readout
// ============================================================================

// Hard decisions are captured at write-back in the rotation of the column's
// last layer and rotated back to natural order on the way out. Every job is
// read out over the information columns of its code, an aborted job too, with
// zero bits.

module decoder_output (
  input  logic        clk,
  input  logic        reset,

  // capture at write-back
  input  logic        hard_decision_write_w2,
  input  logic [8:0]  hard_decision_write_address_w2,
  input  logic [95:0] hard_decision_w2,

  // finished job offered by the control
  input  logic        finish_valid,
  input  logic [1:0]  finish_context,
  input  logic [7:0]  finish_tag,
  input  logic        finish_success,
  input  logic        finish_aborted,
  input  logic [3:0]  finish_iterations,
  input  logic        finish_code,
  input  logic [4:0]  finish_last_column,
  output logic        finish_take,
  output logic        done_sent,
  output logic [1:0]  done_sent_context,
  output logic        release_valid,
  output logic [1:0]  release_context,

  // code store
  output logic        output_code,
  output logic [4:0]  output_column,
  input  logic [6:0]  output_rotation,

  // result ports
  output logic        done_valid,
  output logic [7:0]  done_tag,
  output logic        done_success,
  output logic        done_aborted,
  output logic [3:0]  done_iterations,
  output logic        hd_valid,
  output logic [7:0]  hd_tag,
  output logic [4:0]  hd_column,
  output logic [95:0] hd_bits
);

  localparam int GROUPS = 4;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic [1:0] context_id;
    logic       code;
    logic [4:0] column;
    logic [4:0] last_column;
    logic [7:0] tag;
    logic       success;
    logic       aborted;
    logic [3:0] iterations;
  } read_stage_t;

  // ---------------------------------------------------------------------------
  // readout sequencer, one column per cycle and a gap between jobs
  // ---------------------------------------------------------------------------
  // One register per stage rather than an array, because Icarus cannot
  // select a member of an element of an unpacked struct array.
  read_stage_t read_s0, read_s1, read_s2, read_s3;
  logic        busy;

  assign finish_take     = finish_valid && !busy && !reset;
  assign release_valid   = read_s0.valid && read_s0.column == read_s0.last_column;
  assign release_context = read_s0.context_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= 1'b0;
      read_s0.valid <= 1'b0;
    end else if (finish_take) begin
      busy                <= 1'b1;
      read_s0.valid       <= 1'b1;
      read_s0.first       <= 1'b1;
      read_s0.context_id  <= finish_context;
      read_s0.code        <= finish_code;
      read_s0.column      <= '0;
      read_s0.last_column <= finish_last_column;
      read_s0.tag         <= finish_tag;
      read_s0.success     <= finish_success;
      read_s0.aborted     <= finish_aborted;
      read_s0.iterations  <= finish_iterations;
    end else if (read_s0.valid && read_s0.column != read_s0.last_column) begin
      read_s0.first  <= 1'b0;
      read_s0.column <= read_s0.column + 5'd1;
    end else begin
      busy          <= 1'b0;
      read_s0.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_s1       <= read_s0;
    read_s1.valid <= read_s0.valid && !reset;
    read_s2       <= read_s1;
    read_s2.valid <= read_s1.valid && !reset;
    read_s3       <= read_s2;
    read_s3.valid <= read_s2.valid && !reset;
  end

  // ---------------------------------------------------------------------------
  // hard-decision memory, 96 bits per context and information column
  // ---------------------------------------------------------------------------
  logic [95:0] stored_s2;

  decoder_ram #(.WIDTH (96)) hard_decision_memory (
    .clk           (clk),
    .write_enable  (hard_decision_write_w2),
    .write_address (hard_decision_write_address_w2),
    .write_data    (hard_decision_w2),
    .read_address  ({2'b00, read_s0.context_id, read_s0.column}),
    .read_data     (stored_s2)
  );

  // ---------------------------------------------------------------------------
  // rotation back to natural order
  // ---------------------------------------------------------------------------
  logic [6:0]                rotation_s0;
  logic [6:0]                rotation_s1;
  logic [GROUPS-1:0][3:0]    rotation_low_s2;
  logic [GROUPS-1:0][2:0]    rotation_high_s2;
  logic [GROUPS-1:0][2:0]    rotation_high_s3;
  logic [95:0]               half_rotated;
  logic [95:0]               half_rotated_s3;
  logic [95:0]               rotated;

  assign output_code   = read_s0.code;
  assign output_column = read_s0.column;
  assign rotation_s0   = output_rotation;

  always_ff @(posedge clk) rotation_s1 <= rotation_s0;

  for (genvar g = 0; g < GROUPS; g++) begin : copy
    (* keep *) always_ff @(posedge clk) begin
      rotation_low_s2[g]  <= rotation_s1[3:0];
      rotation_high_s2[g] <= rotation_s1[6:4];
      rotation_high_s3[g] <= rotation_high_s2[g];
    end
  end

  decoder_rotator #(.ELEMENTS (96), .WIDTH (1), .FIRST_LEVEL (0), .LEVELS (4), .GROUPS (GROUPS))
    rotate_low (
      .amount   (rotation_low_s2),
      .data_in  (stored_s2),
      .data_out (half_rotated)
    );

  always_ff @(posedge clk) half_rotated_s3 <= half_rotated;

  decoder_rotator #(.ELEMENTS (96), .WIDTH (1), .FIRST_LEVEL (4), .LEVELS (3), .GROUPS (GROUPS))
    rotate_high (
      .amount   (rotation_high_s3),
      .data_in  (half_rotated_s3),
      .data_out (rotated)
    );

  // ---------------------------------------------------------------------------
  // result ports
  // ---------------------------------------------------------------------------
  assign done_sent         = read_s2.valid && read_s2.first;
  assign done_sent_context = read_s2.context_id;

  // Result fields are zero outside their valid cycles.
  always_ff @(posedge clk) begin
    done_valid      <= done_sent && !reset;
    done_tag        <= '0;
    done_success    <= 1'b0;
    done_aborted    <= 1'b0;
    done_iterations <= '0;
    if (done_sent && !reset) begin
      done_tag        <= read_s2.tag;
      done_success    <= read_s2.success;
      done_aborted    <= read_s2.aborted;
      done_iterations <= read_s2.iterations;
    end

    hd_valid  <= read_s3.valid && !reset;
    hd_tag    <= '0;
    hd_column <= '0;
    hd_bits   <= '0;
    if (read_s3.valid && !reset) begin
      hd_tag    <= read_s3.tag;
      hd_column <= read_s3.column;
      if (!read_s3.aborted) hd_bits <= rotated;
    end
  end

endmodule
