// ============================================================================
// output_buffer.sv
// Payload and status of sixteen output frames
// ============================================================================

module output_buffer
  import figurehead_pkg::*;
(
  input  logic          clk_dec,
  input  logic          reset_dec,
  input  logic          payload_write_valid,
  input  logic [3:0]    payload_write_index,
  input  logic [4:0]    payload_write_column,
  input  logic [95:0]   payload_write_bits,
  input  logic          status_write_enable,
  input  logic [3:0]    status_write_index,
  input  frame_status_t status_write_data,
  output logic          overflow,

  input  logic          clk_sys,
  input  logic          payload_read_enable,
  input  logic [3:0]    payload_read_index,
  input  logic [4:0]    payload_read_word,
  output logic [71:0]   payload_read_data,
  input  logic          status_read_enable,
  input  logic [3:0]    status_read_index,
  output frame_status_t status_read_data
);

  // ---------------------------------------------------------------------------
  // local copy of the clk_dec reset
  // ---------------------------------------------------------------------------
  // The reset reaches this block a cycle late, because its fan-out from the
  // sequencer was the longest route of clk_dec. The scheduler writes nothing
  // in the first cycle after its own reset, so the delay changes no result.
  logic reset_local = 1'b1;

  (* keep *) always_ff @(posedge clk_dec)
    reset_local <= reset_dec;


  localparam int QUEUE_LOG2      = 4;
  localparam int LAST_COLUMN     = INFO_COLUMNS - 1;

  // A rate-3/4 job ends on column 17, which leaves a full 72-bit residue and
  // so a whole word 23. Only the rate-5/6 column 19 leaves a partial word and
  // needs the flush.

  function automatic logic [8:0] frame_address(input logic [3:0] index, input logic [4:0] word);
    return ({5'd0, index} << 4) + ({5'd0, index} << 3) + ({5'd0, index} << 1) + {5'd0, index}
           + {4'd0, word};
  endfunction

  // ===========================================================================
  // Column queue
  // ===========================================================================
  // The decoder delivers 96 bits per cycle and the array takes 72, so a
  // rate-5/6 codeword leaves seven words behind and a rate-3/4 one six. The
  // queue holds them until drained.
  typedef struct packed {
    logic [3:0]  index;
    logic [4:0]  column;
    logic [95:0] bits;
  } column_t;

  column_t             column_queue [1 << QUEUE_LOG2];
  logic [QUEUE_LOG2:0] queue_write;
  logic [QUEUE_LOG2:0] queue_read;
  logic                queue_empty;
  logic                queue_full;
  logic                queue_pop;
  column_t             queue_head;

  assign queue_empty = queue_write == queue_read;
  assign queue_full  = (queue_write - queue_read) == (QUEUE_LOG2 + 1)'(1 << QUEUE_LOG2);
  assign queue_head  = column_queue[queue_read[QUEUE_LOG2-1:0]];

  always_ff @(posedge clk_dec)
    if (payload_write_valid && !queue_full)
      column_queue[queue_write[QUEUE_LOG2-1:0]] <= {payload_write_index, payload_write_column,
                                                    payload_write_bits};

  always_ff @(posedge clk_dec) begin
    if (reset_local) begin
      queue_write <= '0;
      queue_read  <= '0;
      overflow    <= 1'b0;
    end else begin
      if (payload_write_valid && !queue_full)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      if (payload_write_valid && queue_full)
        overflow <= 1'b1;
    end
  end

  // ===========================================================================
  // Repacking into 72-bit words
  // ===========================================================================
  // Three columns fill four words. The residue holds 0, 24, 48 or 72 bits.
  logic [71:0] residue;
  logic [1:0]  residue_thirds;
  logic        flush;
  logic [3:0]  drain_index;
  logic [4:0]  drain_word;

  logic        array_write;
  logic [8:0]  array_write_address;
  logic [71:0] array_write_data;

  logic [3:0]  word_index;
  logic [4:0]  word_number;
  logic [1:0]  head_thirds;

  assign queue_pop   = !reset_local && residue_thirds != 2'd3 && !flush && !queue_empty;
  assign head_thirds = (queue_head.column == '0) ? 2'd0 : residue_thirds;
  assign word_index  = queue_pop ? queue_head.index : drain_index;
  assign word_number = (queue_pop && queue_head.column == '0) ? 5'd0 : drain_word;

  always_comb begin
    array_write      = !reset_local && (residue_thirds == 2'd3 || flush || queue_pop);
    array_write_data = residue;
    if (flush)
      array_write_data = {24'd0, residue[47:0]};
    else if (queue_pop)
      case (head_thirds)
        2'd0:    array_write_data = queue_head.bits[71:0];
        2'd1:    array_write_data = {queue_head.bits[47:0], residue[23:0]};
        default: array_write_data = {queue_head.bits[23:0], residue[47:0]};
      endcase
    array_write_address = frame_address(word_index, word_number);
  end

  always_ff @(posedge clk_dec) begin
    if (queue_pop)
      case (head_thirds)
        2'd0:    residue <= {48'd0, queue_head.bits[95:72]};
        2'd1:    residue <= {24'd0, queue_head.bits[95:48]};
        default: residue <= queue_head.bits[95:24];
      endcase

    if (reset_local) begin
      residue_thirds <= '0;
      flush          <= 1'b0;
      drain_word     <= '0;
    end else if (residue_thirds == 2'd3) begin
      residue_thirds <= '0;
      drain_word     <= drain_word + 5'd1;
    end else if (flush) begin
      residue_thirds <= '0;
      flush          <= 1'b0;
      drain_word     <= '0;
    end else if (queue_pop) begin
      residue_thirds <= head_thirds + 2'd1;
      flush          <= queue_head.column == 5'(LAST_COLUMN);
      drain_index    <= queue_head.index;
      drain_word     <= word_number + 5'd1;
    end
  end

  // ===========================================================================
  // Payload array, two EBR as 512 x 72
  // ===========================================================================
  logic [71:0] payload_array [512];

  always_ff @(posedge clk_dec)
    if (array_write)
      payload_array[array_write_address] <= array_write_data;

  always_ff @(posedge clk_sys)
    if (payload_read_enable)
      payload_read_data <= payload_array[frame_address(payload_read_index, payload_read_word)];

  // ===========================================================================
  // Status memory
  // ===========================================================================
  // Written in clk_dec and read in clk_sys without synchronization. A frame's
  // status is read at least 2 us after its last write, so the read is stable.
  (* syn_ramstyle = "distributed" *) frame_status_t status_memory [16];

  always_ff @(posedge clk_dec)
    if (status_write_enable)
      status_memory[status_write_index] <= status_write_data;

  always_ff @(posedge clk_sys)
    if (status_read_enable)
      status_read_data <= status_memory[status_read_index];

`ifndef SYNTHESIS
  // ===========================================================================
  // Quasi-static crossing check
  // ===========================================================================
  realtime status_written [16];
  realtime status_read    [16];
  realtime payload_written [16];
  realtime payload_read    [16];

  initial
    for (int index = 0; index < 16; index++) begin
      status_written[index]  = -1.0e9;
      status_read[index]     = -1.0e9;
      payload_written[index] = -1.0e9;
      payload_read[index]    = -1.0e9;
    end

  always @(posedge clk_dec) begin
    if (status_write_enable) begin
      assert ($realtime - status_read[status_write_index] >= 1us)
        else $error("output_buffer: status %0d written %0t after its read", status_write_index,
                    $realtime - status_read[status_write_index]);
      status_written[status_write_index] <= $realtime;
    end
    if (array_write) begin
      assert ($realtime - payload_read[word_index] >= 1us)
        else $error("output_buffer: payload %0d written %0t after its read", word_index,
                    $realtime - payload_read[word_index]);
      payload_written[word_index] <= $realtime;
    end
    assert (reset_local || !(payload_write_valid && queue_full))
      else $error("output_buffer: column queue overflow");
  end

  always @(posedge clk_sys) begin
    if (status_read_enable) begin
      assert ($realtime - status_written[status_read_index] >= 1us)
        else $error("output_buffer: status %0d read %0t after its write", status_read_index,
                    $realtime - status_written[status_read_index]);
      status_read[status_read_index] <= $realtime;
    end
    if (payload_read_enable) begin
      assert ($realtime - payload_written[payload_read_index] >= 1us)
        else $error("output_buffer: payload %0d read %0t after its write", payload_read_index,
                    $realtime - payload_written[payload_read_index]);
      payload_read[payload_read_index] <= $realtime;
    end
  end
`endif

endmodule
