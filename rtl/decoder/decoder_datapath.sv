// ============================================================================
// decoder_datapath.sv
// Posterior memory, rotator, check-node array and write-back
// ============================================================================

// Control arrives one stage ahead of its use and is registered here once per
// group of check-node units. The copies carry keep so that synthesis does not
// merge them back into single high-fanout nets.

module decoder_datapath #(
  parameter int GROUPS             = 12,
  parameter int STATE_ADDRESS_BITS = 4
) (
  input  logic         clk,
  input  logic         reset,

  // read side
  input  logic [8:0]   posterior_read_address_s2,
  input  logic [575:0] channel_llr_s4,
  input  logic         channel_select_s3,
  input  logic [6:0]   rotation_s4,
  input  logic [8:0]   sign_read_address_s4,
  input  logic         state_load_s4,
  input  logic         state_clear_s4,
  input  logic [STATE_ADDRESS_BITS-1:0] state_read_address_s4,
  input  logic [4:0]   position_s5,
  input  logic         first_s8,
  input  logic         last_s8,
  input  logic [4:0]   position_s8,

  // write side
  input  logic [4:0]   fifo_distance_wm3,
  input  logic         state_take_wm2,
  input  logic [4:0]   position_wm1,
  input  logic         state_write_wm1,
  input  logic [STATE_ADDRESS_BITS-1:0] state_write_address_wm1,
  input  logic         posterior_write_w2,
  input  logic [8:0]   posterior_write_address_w2,
  input  logic         sign_write_w2,
  input  logic [8:0]   sign_write_address_w2,

  output logic [95:0]  hard_decision_w2,
  output logic         check_fail_w4,
  output logic         sign_change_w4
);

  localparam int Z           = 96;
  localparam int GROUP_SIZE  = Z / GROUPS;
  localparam int STATE_WORDS = 1 << STATE_ADDRESS_BITS;

  // ---------------------------------------------------------------------------
  // per-group control copies
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0]      channel_select_s4;
  logic [GROUPS-1:0][3:0] rotation_low_s5;
  logic [GROUPS-1:0][2:0] rotation_high_s5;
  logic [GROUPS-1:0][2:0] rotation_high_s6;
  logic [GROUPS-1:0]      state_load_s5;
  logic [GROUPS-1:0]      state_clear_s5;
  logic [GROUPS-1:0]      state_clear_s6;
  logic [GROUPS-1:0][STATE_ADDRESS_BITS-1:0] state_read_address_s5;
  logic [GROUPS-1:0][4:0] position_s6;
  logic [GROUPS-1:0]      first_s9;
  logic [GROUPS-1:0]      last_s9;
  logic [GROUPS-1:0][4:0] position_s9;
  logic [GROUPS-1:0]      state_take_wm1;
  logic [GROUPS-1:0][4:0] position_w0;
  logic [GROUPS-1:0]      state_write_w0;
  logic [GROUPS-1:0][STATE_ADDRESS_BITS-1:0] state_write_address_w0;

  for (genvar g = 0; g < GROUPS; g++) begin : copy
    (* keep *) always_ff @(posedge clk) begin
      channel_select_s4[g]      <= channel_select_s3;
      rotation_low_s5[g]        <= rotation_s4[3:0];
      rotation_high_s5[g]       <= rotation_s4[6:4];
      rotation_high_s6[g]       <= rotation_high_s5[g];
      state_load_s5[g]          <= state_load_s4;
      state_clear_s5[g]         <= state_clear_s4;
      state_clear_s6[g]         <= state_clear_s5[g] || (state_clear_s6[g] && !state_load_s5[g]);
      state_read_address_s5[g]  <= state_read_address_s4;
      position_s6[g]            <= position_s5;
      first_s9[g]               <= first_s8;
      last_s9[g]                <= last_s8;
      position_s9[g]            <= position_s8;
      state_take_wm1[g]         <= state_take_wm2;
      position_w0[g]            <= position_wm1;
      state_write_w0[g]         <= state_write_wm1;
      state_write_address_w0[g] <= state_write_address_wm1;
    end
  end

  // ---------------------------------------------------------------------------
  // posterior memory, 96 x 8 bits, contexts of 32 words
  // ---------------------------------------------------------------------------
  logic [Z*8-1:0] posterior_w2;
  logic [Z*8-1:0] posterior_s4;

  decoder_ram #(.WIDTH (Z * 8)) posterior_memory (
    .clk           (clk),
    .write_enable  (posterior_write_w2),
    .write_address (posterior_write_address_w2),
    .write_data    (posterior_w2),
    .read_address  (posterior_read_address_s2),
    .read_data     (posterior_s4)
  );

  // ---------------------------------------------------------------------------
  // source select and rotation
  // ---------------------------------------------------------------------------
  logic [Z*8-1:0] source_s5;
  logic [Z*8-1:0] half_rotated;
  logic [Z*8-1:0] half_rotated_s6;
  logic [Z*8-1:0] rotated;
  logic [Z*8-1:0] rotated_s7;

  always_ff @(posedge clk)
    for (int i = 0; i < Z; i++)
      source_s5[i*8 +: 8] <= channel_select_s4[i / GROUP_SIZE]
                             ? {{2{channel_llr_s4[i*6+5]}}, channel_llr_s4[i*6 +: 6]}
                             : posterior_s4[i*8 +: 8];

  decoder_rotator #(.ELEMENTS (Z), .WIDTH (8), .FIRST_LEVEL (0), .LEVELS (4), .GROUPS (GROUPS))
    rotate_low (
      .amount   (rotation_low_s5),
      .data_in  (source_s5),
      .data_out (half_rotated)
    );

  always_ff @(posedge clk) half_rotated_s6 <= half_rotated;

  decoder_rotator #(.ELEMENTS (Z), .WIDTH (8), .FIRST_LEVEL (4), .LEVELS (3), .GROUPS (GROUPS))
    rotate_high (
      .amount   (rotation_high_s6),
      .data_in  (half_rotated_s6),
      .data_out (rotated)
    );

  always_ff @(posedge clk) rotated_s7 <= rotated;

  // ---------------------------------------------------------------------------
  // message signs, one 96-bit word per context and edge of the iteration
  // ---------------------------------------------------------------------------
  logic [Z-1:0] message_sign_w2;
  logic [Z-1:0] old_sign_s6;

  decoder_ram #(.WIDTH (Z)) sign_memory (
    .clk           (clk),
    .write_enable  (sign_write_w2),
    .write_address (sign_write_address_w2),
    .write_data    (message_sign_w2),
    .read_address  (sign_read_address_s4),
    .read_data     (old_sign_s6)
  );

  // ---------------------------------------------------------------------------
  // check state per job in flight and layer, distributed RAM per group
  // ---------------------------------------------------------------------------
  logic [Z-1:0][14:0] state_w0;
  logic [Z-1:0][14:0] old_state_s6;

  for (genvar g = 0; g < GROUPS; g++) begin : state_store
    logic [GROUP_SIZE*15-1:0] memory [STATE_WORDS];
    logic [GROUP_SIZE*15-1:0] write_word;
    logic [GROUP_SIZE*15-1:0] read_word;

    for (genvar k = 0; k < GROUP_SIZE; k++) begin : pack
      assign write_word[k*15 +: 15] = state_w0[g*GROUP_SIZE + k];
    end

    always_ff @(posedge clk)
      if (state_write_w0[g]) memory[state_write_address_w0[g]] <= write_word;

    assign read_word = memory[state_read_address_s5[g]];

    // Iteration 1 starts from zero messages whatever the memory holds.
    always_ff @(posedge clk)
      if (state_clear_s5[g])
        for (int k = 0; k < GROUP_SIZE; k++) old_state_s6[g*GROUP_SIZE + k] <= '0;
      else if (state_load_s5[g])
        for (int k = 0; k < GROUP_SIZE; k++) old_state_s6[g*GROUP_SIZE + k] <= read_word[k*15 +: 15];
  end

  // ---------------------------------------------------------------------------
  // layer-loop FIFO, T and the sign of Q from read to write-back
  // ---------------------------------------------------------------------------
  localparam int FIFO_WIDTH = Z * 9;

  logic [8:0]            fifo_write_address;
  logic [8:0]            fifo_read_address;
  logic [FIFO_WIDTH-1:0] fifo_write_data;
  logic [FIFO_WIDTH-1:0] fifo_read_data;
  logic [FIFO_WIDTH-1:0] fifo_read_data_w1;

  // A column written in cycle t is read back from cycle t + distance - 1,
  // where the distance is the phase's weight plus its write-back hold, and
  // reaches stage w1 of its write-back through one fabric register. The
  // register takes the long route from the FIFO blocks to the check units
  // out of the write-back arithmetic. The read address is registered too,
  // because its blocks span the die.
  always_ff @(posedge clk) begin
    fifo_write_address <= reset ? 9'd0 : fifo_write_address + 9'd1;
    fifo_read_address  <= reset ? 9'd0 : fifo_write_address + 9'd2 - 9'(fifo_distance_wm3);
  end

  decoder_ram #(.WIDTH (FIFO_WIDTH)) layer_fifo (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  always_ff @(posedge clk) fifo_read_data_w1 <= fifo_read_data;

  // ---------------------------------------------------------------------------
  // check-node units
  // ---------------------------------------------------------------------------
  logic [Z-1:0] check_fail_w0;
  logic [Z-1:0] sign_change_w2;

  // In iteration 1 the edge-sign memory holds nothing of this job yet. The
  // magnitudes are cleared, and the sign is forced too so that R is a known
  // zero in four-state simulation.
  for (genvar i = 0; i < Z; i++) begin : check
    localparam int G = i / GROUP_SIZE;
    logic [7:0] variable_s8;
    logic       posterior_negative_s8;

    decoder_check_unit unit (
      .clk                   (clk),
      .old_min1_s6           (old_state_s6[i][9:5]),
      .old_min2_s6           (old_state_s6[i][14:10]),
      .old_index_s6          (old_state_s6[i][4:0]),
      .old_sign_s6           (old_sign_s6[i] || state_clear_s6[G]),
      .position_s6           (position_s6[G]),
      .posterior_s7          (rotated_s7[i*8 +: 8]),
      .variable_s8           (variable_s8),
      .posterior_negative_s8 (posterior_negative_s8),
      .first_s9              (first_s9[G]),
      .last_s9               (last_s9[G]),
      .position_s9           (position_s9[G]),
      .state_take_wm1        (state_take_wm1[G]),
      .state_w0              (state_w0[i]),
      .check_fail_w0         (check_fail_w0[i]),
      .position_w0           (position_w0[G]),
      .variable_w1           (fifo_read_data_w1[i*8 +: 8]),
      .posterior_negative_w1 (fifo_read_data_w1[Z*8 + i]),
      .posterior_w2          (posterior_w2[i*8 +: 8]),
      .message_sign_w2       (message_sign_w2[i]),
      .sign_change_w2        (sign_change_w2[i])
    );

    assign fifo_write_data[i*8 +: 8]  = variable_s8;
    assign fifo_write_data[Z*8 + i]   = posterior_negative_s8;
    assign hard_decision_w2[i]        = posterior_w2[i*8 + 7];
  end

  // ---------------------------------------------------------------------------
  // stopping-rule reductions
  // ---------------------------------------------------------------------------
  logic [23:0] check_part_w1;
  logic        check_fail_w2, check_fail_w3;
  logic [23:0] change_part_w3;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 24; k++) begin
      check_part_w1[k] <= |check_fail_w0[k*4 +: 4];
      change_part_w3[k] <= |sign_change_w2[k*4 +: 4];
    end
    check_fail_w2 <= |check_part_w1;
    check_fail_w3 <= check_fail_w2;
    check_fail_w4 <= check_fail_w3;
    sign_change_w4 <= |change_part_w3;
  end

endmodule
