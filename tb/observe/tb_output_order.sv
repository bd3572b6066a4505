// ============================================================================
// tb_output_order.sv
// Output buffer writes against the framer's status read
// ============================================================================

module tb_output_order_observer (
  input logic       clk_dec,
  input logic       clk_sys,
  input logic       announce,
  input logic [3:0] announce_index,
  input logic       status_write,
  input logic [3:0] status_write_index,
  input logic       array_write,
  input logic [3:0] array_write_index,
  input logic       status_read,
  input logic [3:0] status_read_index
);

  // A slot belongs to the codeword last announced at its index. Once the
  // framer has read that slot, nothing more of the codeword may be written.
  realtime announced [16];
  realtime read_at   [16];
  int      late_writes = 0;

  initial
    for (int index = 0; index < 16; index++) begin
      announced[index] = -1.0e9;
      read_at[index]   = -2.0e9;
    end

  always @(posedge clk_dec) begin
    if (status_write) begin
      assert (read_at[status_write_index] < announced[status_write_index])
        else begin
          late_writes++;
          $error("output_order: status %0d written %0t after the framer read it", status_write_index,
                 $realtime - read_at[status_write_index]);
        end
    end
    if (array_write) begin
      assert (read_at[array_write_index] < announced[array_write_index])
        else begin
          late_writes++;
          $error("output_order: payload %0d written %0t after the framer read its status",
                 array_write_index, $realtime - read_at[array_write_index]);
        end
    end
    if (announce)
      announced[announce_index] <= $realtime;
  end

  always @(posedge clk_sys)
    if (status_read)
      read_at[status_read_index] <= $realtime;

  final
    $display("output_order: %0d writes after the framer's read", late_writes);

endmodule

bind figurehead_top tb_output_order_observer tb_output_order (
  .clk_dec            (clk_dec),
  .clk_sys            (clk_sys),
  .announce           (scheduler.push_data),
  .announce_index     (scheduler.word_local_seq[3:0]),
  .status_write       (status_write_enable),
  .status_write_index (status_write_index),
  .array_write        (payload_buffer.array_write),
  .array_write_index  (payload_buffer.word_index),
  .status_read        (status_read_enable),
  .status_read_index  (status_read_index)
);
