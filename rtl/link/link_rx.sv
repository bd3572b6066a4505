// ============================================================================
// link_rx.sv
// Front-end link receiver of one branch
// ============================================================================

module link_rx
  import figurehead_pkg::*;
#(
  parameter int STAMP_LATENCY = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  pins,
  input  logic [23:0] time_gray,
  output logic        locked,
  output logic [31:0] training_status,

  output logic        frame_begin,
  output logic [3:0]  frame_code,
  output logic [1:0]  frame_modulation,
  output logic [4:0]  frame_slot,
  output logic [15:0] noise_weight,
  output logic        symbol_valid,
  output logic [11:0] symbol_i,
  output logic [11:0] symbol_q,

  input  logic        rank_valid,
  input  logic [9:0]  rank_syndrome_weight,
  input  logic [15:0] rank_magnitude_sum,

  output logic        descriptor_push,
  output descriptor_t descriptor
);

  logic [3:0] rise_bits;
  logic [3:0] fall_bits;
  logic       delay_loadn;
  logic [3:0] delay_move;
  logic       retrain;
  logic       aligned;
  logic [7:0] aligned_byte;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    link_lane lane_io (
      .clk         (clk),
      .pin         (pins[lane]),
      .delay_loadn (delay_loadn),
      .delay_move  (delay_move[lane]),
      .rise_bit    (rise_bits[lane]),
      .fall_bit    (fall_bits[lane])
    );
  end

  link_trainer trainer (
    .clk          (clk),
    .reset        (reset),
    .rise_bits    (rise_bits),
    .fall_bits    (fall_bits),
    .delay_loadn  (delay_loadn),
    .delay_move   (delay_move),
    .retrain      (retrain),
    .aligned      (aligned),
    .aligned_byte (aligned_byte),
    .status       (training_status)
  );

  // The trainer is placed at the lanes' I/O and the framer beside the
  // demapper and bank, so the byte is registered once more on the way. The
  // stamp is corrected for the extra cycle.
  logic       aligned_staged;
  logic [7:0] aligned_byte_staged;

  always_ff @(posedge clk) begin
    aligned_staged      <= aligned;
    aligned_byte_staged <= aligned_byte;
  end

  link_framer #(
    .STAMP_LATENCY (STAMP_LATENCY + 1)
  ) framer (
    .clk                  (clk),
    .reset                (reset),
    .aligned              (aligned_staged),
    .aligned_byte         (aligned_byte_staged),
    .time_gray            (time_gray),
    .retrain              (retrain),
    .locked               (locked),
    .frame_begin          (frame_begin),
    .frame_code           (frame_code),
    .frame_modulation     (frame_modulation),
    .frame_slot           (frame_slot),
    .noise_weight         (noise_weight),
    .symbol_valid         (symbol_valid),
    .symbol_i             (symbol_i),
    .symbol_q             (symbol_q),
    .rank_valid           (rank_valid),
    .rank_syndrome_weight (rank_syndrome_weight),
    .rank_magnitude_sum   (rank_magnitude_sum),
    .descriptor_push      (descriptor_push),
    .descriptor           (descriptor)
  );

endmodule
