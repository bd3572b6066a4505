// ============================================================================
// ldpc_decoder.sv
// Layered min-sum decoder engine, two interleaved jobs
// ============================================================================

module ldpc_decoder (
  input  logic         clk,
  input  logic         reset,

  // jobs
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [7:0]   job_tag,
  input  logic [1:0]   job_source,
  input  logic [4:0]   job_slot_a,
  input  logic [4:0]   job_slot_b,
  input  logic [3:0]   job_iter_limit,
  input  logic [3:0]   job_code,
  input  logic         abort_valid,
  input  logic [7:0]   abort_tag,

  // channel LLRs
  output logic         chan_rd_en,
  output logic [1:0]   chan_rd_source,
  output logic [4:0]   chan_rd_slot_a,
  output logic [4:0]   chan_rd_slot_b,
  output logic [4:0]   chan_rd_column,
  input  logic [575:0] chan_rd_llr,

  // results
  output logic         done_valid,
  output logic [7:0]   done_tag,
  output logic         done_success,
  output logic         done_aborted,
  output logic [3:0]   done_iterations,
  output logic         hd_valid,
  output logic [7:0]   hd_tag,
  output logic [4:0]   hd_column,
  output logic [95:0]  hd_bits
);

  // Built loop latency: the first write-back of a layer is presented to the
  // posterior memory ten cycles after the layer's last read address.
  localparam int LOOP_LATENCY       = 10;
  localparam int MAX_JOBS           = 2;
  localparam int STATE_ADDRESS_BITS = (MAX_JOBS > 1 ? $clog2(MAX_JOBS) : 1) + 3;

  // Only bit 0 of the code identifier selects a code.
  logic [2:0] unused_code;
  assign unused_code = job_code[3:1];

  logic [8:0]  posterior_read_address_s2;
  logic        channel_select_s3;
  logic [6:0]  rotation_s4;
  logic [8:0]  sign_read_address_s4;
  logic        state_load_s4;
  logic        state_clear_s4;
  logic [STATE_ADDRESS_BITS-1:0] state_read_address_s4;
  logic [4:0]  position_s5;
  logic        first_s8;
  logic        last_s8;
  logic [4:0]  position_s8;
  logic [4:0]  fifo_distance_wm3;
  logic        state_take_wm2;
  logic [4:0]  position_wm1;
  logic        state_write_wm1;
  logic [STATE_ADDRESS_BITS-1:0] state_write_address_wm1;
  logic        posterior_write_w2;
  logic [8:0]  posterior_write_address_w2;
  logic        sign_write_w2;
  logic [8:0]  sign_write_address_w2;
  logic        hard_decision_write_w2;
  logic [8:0]  hard_decision_write_address_w2;
  logic [95:0] hard_decision_w2;
  logic        check_fail_w4;
  logic        sign_change_w4;
  logic        finish_valid;
  logic [1:0]  finish_context;
  logic [7:0]  finish_tag;
  logic        finish_success;
  logic        finish_aborted;
  logic [3:0]  finish_iterations;
  logic        finish_code;
  logic [4:0]  finish_last_column;
  logic        finish_take;
  logic        done_sent;
  logic [1:0]  done_sent_context;
  logic        release_valid;
  logic [1:0]  release_context;

  logic        read_code;
  logic [2:0]  read_layer;
  logic [4:0]  read_position;
  logic [4:0]  read_column;
  logic [6:0]  read_edge;
  logic        first_read;
  logic [6:0]  channel_rotation;
  logic [6:0]  memory_rotation;
  logic        write_code;
  logic [2:0]  write_layer;
  logic [4:0]  write_position;
  logic [4:0]  write_column;
  logic [6:0]  write_edge;
  logic        phase_code;
  logic [2:0]  phase_layer;
  logic [4:0]  phase_weight;
  logic        stall_code;
  logic [2:0]  stall_layer;
  logic [4:0]  stall;
  logic        output_code;
  logic [4:0]  output_column;
  logic [6:0]  output_rotation;
  logic [1:0][2:0] last_layer;
  logic [1:0][4:0] first_weight;
  logic [1:0][4:0] last_info_column;

  decoder_code_store #(.LOOP_LATENCY (LOOP_LATENCY)) code_store (
    .read_code        (read_code),
    .read_layer       (read_layer),
    .read_position    (read_position),
    .read_column      (read_column),
    .read_edge        (read_edge),
    .first_read       (first_read),
    .channel_rotation (channel_rotation),
    .memory_rotation  (memory_rotation),
    .write_code       (write_code),
    .write_layer      (write_layer),
    .write_position   (write_position),
    .write_column     (write_column),
    .write_edge       (write_edge),
    .phase_code       (phase_code),
    .phase_layer      (phase_layer),
    .phase_weight     (phase_weight),
    .stall_code       (stall_code),
    .stall_layer      (stall_layer),
    .stall            (stall),
    .output_code      (output_code),
    .output_column    (output_column),
    .output_rotation  (output_rotation),
    .last_layer       (last_layer),
    .first_weight     (first_weight),
    .last_info_column (last_info_column)
  );

  decoder_control #(.MAX_JOBS (MAX_JOBS)) control (
    .clk                            (clk),
    .reset                          (reset),
    .job_valid                      (job_valid),
    .job_ready                      (job_ready),
    .job_tag                        (job_tag),
    .job_source                     (job_source),
    .job_slot_a                     (job_slot_a),
    .job_slot_b                     (job_slot_b),
    .job_iter_limit                 (job_iter_limit),
    .job_code                       (job_code[0]),
    .abort_valid                    (abort_valid),
    .abort_tag                      (abort_tag),
    .chan_rd_en                     (chan_rd_en),
    .chan_rd_source                 (chan_rd_source),
    .chan_rd_slot_a                 (chan_rd_slot_a),
    .chan_rd_slot_b                 (chan_rd_slot_b),
    .chan_rd_column                 (chan_rd_column),
    .posterior_read_address_s2      (posterior_read_address_s2),
    .channel_select_s3              (channel_select_s3),
    .rotation_s4                    (rotation_s4),
    .sign_read_address_s4           (sign_read_address_s4),
    .state_load_s4                  (state_load_s4),
    .state_clear_s4                 (state_clear_s4),
    .state_read_address_s4          (state_read_address_s4),
    .position_s5                    (position_s5),
    .first_s8                       (first_s8),
    .last_s8                        (last_s8),
    .position_s8                    (position_s8),
    .fifo_distance_wm3              (fifo_distance_wm3),
    .state_take_wm2                 (state_take_wm2),
    .position_wm1                   (position_wm1),
    .state_write_wm1                (state_write_wm1),
    .state_write_address_wm1        (state_write_address_wm1),
    .posterior_write_w2             (posterior_write_w2),
    .posterior_write_address_w2     (posterior_write_address_w2),
    .sign_write_w2                  (sign_write_w2),
    .sign_write_address_w2          (sign_write_address_w2),
    .hard_decision_write_w2         (hard_decision_write_w2),
    .hard_decision_write_address_w2 (hard_decision_write_address_w2),
    .check_fail_w4                  (check_fail_w4),
    .sign_change_w4                 (sign_change_w4),
    .read_code                      (read_code),
    .read_layer                     (read_layer),
    .read_position                  (read_position),
    .read_column                    (read_column),
    .read_edge                      (read_edge),
    .first_read                     (first_read),
    .channel_rotation               (channel_rotation),
    .memory_rotation                (memory_rotation),
    .write_code                     (write_code),
    .write_layer                    (write_layer),
    .write_position                 (write_position),
    .write_column                   (write_column),
    .write_edge                     (write_edge),
    .phase_code                     (phase_code),
    .phase_layer                    (phase_layer),
    .phase_weight                   (phase_weight),
    .stall_code                     (stall_code),
    .stall_layer                    (stall_layer),
    .stall                          (stall),
    .last_layer                     (last_layer),
    .first_weight                   (first_weight),
    .last_info_column               (last_info_column),
    .finish_valid                   (finish_valid),
    .finish_context                 (finish_context),
    .finish_tag                     (finish_tag),
    .finish_success                 (finish_success),
    .finish_aborted                 (finish_aborted),
    .finish_iterations              (finish_iterations),
    .finish_code                    (finish_code),
    .finish_last_column             (finish_last_column),
    .finish_take                    (finish_take),
    .done_sent                      (done_sent),
    .done_sent_context              (done_sent_context),
    .release_valid                  (release_valid),
    .release_context                (release_context)
  );

  decoder_datapath #(.STATE_ADDRESS_BITS (STATE_ADDRESS_BITS)) datapath (
    .clk                        (clk),
    .reset                      (reset),
    .posterior_read_address_s2  (posterior_read_address_s2),
    .channel_llr_s4             (chan_rd_llr),
    .channel_select_s3          (channel_select_s3),
    .rotation_s4                (rotation_s4),
    .sign_read_address_s4       (sign_read_address_s4),
    .state_load_s4              (state_load_s4),
    .state_clear_s4             (state_clear_s4),
    .state_read_address_s4      (state_read_address_s4),
    .position_s5                (position_s5),
    .first_s8                   (first_s8),
    .last_s8                    (last_s8),
    .position_s8                (position_s8),
    .fifo_distance_wm3          (fifo_distance_wm3),
    .state_take_wm2             (state_take_wm2),
    .position_wm1               (position_wm1),
    .state_write_wm1            (state_write_wm1),
    .state_write_address_wm1    (state_write_address_wm1),
    .posterior_write_w2         (posterior_write_w2),
    .posterior_write_address_w2 (posterior_write_address_w2),
    .sign_write_w2              (sign_write_w2),
    .sign_write_address_w2      (sign_write_address_w2),
    .hard_decision_w2           (hard_decision_w2),
    .check_fail_w4              (check_fail_w4),
    .sign_change_w4             (sign_change_w4)
  );

  decoder_output results (
    .clk                            (clk),
    .reset                          (reset),
    .hard_decision_write_w2         (hard_decision_write_w2),
    .hard_decision_write_address_w2 (hard_decision_write_address_w2),
    .hard_decision_w2               (hard_decision_w2),
    .finish_valid                   (finish_valid),
    .finish_context                 (finish_context),
    .finish_tag                     (finish_tag),
    .finish_success                 (finish_success),
    .finish_aborted                 (finish_aborted),
    .finish_iterations              (finish_iterations),
    .finish_code                    (finish_code),
    .finish_last_column             (finish_last_column),
    .finish_take                    (finish_take),
    .done_sent                      (done_sent),
    .done_sent_context              (done_sent_context),
    .release_valid                  (release_valid),
    .release_context                (release_context),
    .output_code                    (output_code),
    .output_column                  (output_column),
    .output_rotation                (output_rotation),
    .done_valid                     (done_valid),
    .done_tag                       (done_tag),
    .done_success                   (done_success),
    .done_aborted                   (done_aborted),
    .done_iterations                (done_iterations),
    .hd_valid                       (hd_valid),
    .hd_tag                         (hd_tag),
    .hd_column                      (hd_column),
    .hd_bits                        (hd_bits)
  );

endmodule
