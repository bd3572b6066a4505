// ============================================================================
// output_framer.sv
// Fixed-delay output frames on two DDR lanes
// ============================================================================

module output_framer
  import figurehead_pkg::*;
#(
  parameter bit USE_ODDR = 1'b1
) (
  input  logic          clk_sys,
  input  logic          clk_sys90,
  input  logic          reset,
  input  logic [23:0]   time_now,

  input  logic          announce_valid,
  input  announce_t     announce_data,
  output logic          announce_pop,

  output logic          status_read_enable,
  output logic [3:0]    status_read_index,
  input  frame_status_t status_read_data,
  output logic          payload_read_enable,
  output logic [3:0]    payload_read_index,
  output logic [4:0]    payload_read_word,
  input  logic [71:0]   payload_read_data,

  output logic          txo_clk,
  output logic [1:0]    txo_data,

  output logic          frame_started,
  output logic          empty_dropped,
  output logic          late_dropped,
  output logic [15:0]   late_count
);

  // ===========================================================================
  // Frame geometry and latency
  // ===========================================================================
  localparam int          HEADER_NIBBLES  = 12;
  localparam int          CRC_FIRST       = 4;
  localparam int          CRC_NIBBLES     = 4;
  localparam int          WORD_NIBBLES    = 18;
  localparam int          WORDS_R56       = 27;
  localparam int          WORDS_R34       = 24;
  localparam int          PAYLOAD_R56     = 480;
  localparam int          PAYLOAD_R34     = 432;
  localparam int          GAP_TICKS       = 16;

  // The spacing rules take the rate-5/6 length for every frame, which is also
  // the length of an empty frame.
  localparam int          FRAME_TICKS     = HEADER_NIBBLES + PAYLOAD_R56 + CRC_NIBBLES;
  localparam logic [15:0] SYNC_WORD       = 16'hB847;

  // Cycles from the launch compare to the first bit at the pins: start, status
  // read, header load, nibble register, then ODDRX1F, which drives D0 from the
  // edge that samples it.
  localparam int          LATENCY         = 5;
  localparam logic [23:0] LAUNCH_OFFSET   = 24'(LATENCY_TICKS - LATENCY);

  function automatic logic [15:0] crc_nibble(input logic [15:0] crc, input logic [3:0] nibble);
    logic [15:0] value;
    value = crc;
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ nibble[bit_index]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  function automatic logic earlier(input logic [23:0] first, input logic [23:0] second);
    return $signed(24'(first - second)) < 24'sd0;
  endfunction

  // value < limit for a constant limit, in gates rather than a carry chain
  function automatic logic below(input logic [23:0] value, input logic [23:0] limit);
    logic less;
    logic equal;
    less  = 1'b0;
    equal = 1'b1;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      less  = less || (equal && limit[bit_index] && !value[bit_index]);
      equal = equal && (limit[bit_index] == value[bit_index]);
    end
    return less;
  endfunction

  // ===========================================================================
  // Frame selection
  // ===========================================================================
  typedef enum logic [2:0] {F_IDLE, F_CHECK, F_WAIT, F_STATUS, F_HEADER, F_SEND} state_t;
  state_t state;

  announce_t   frame;
  logic [23:0] launch_time;
  logic        last_data_known;
  logic [23:0] last_data_time;
  logic        drop_empty;

  // The frame taken from the queue is kept through a reset of clk_sys, so a
  // reset between two frames loses none. It is sent if its start is still
  // ahead and dropped as late otherwise.
  logic frame_held = 1'b0;

  assign announce_pop = state == F_IDLE && !frame_held && announce_valid && !reset;

  // An empty frame gives way to a frame with data that it would overlap, or
  // that starts less than GAP_TICKS after the empty frame would end, and to
  // one that ended less than GAP_TICKS before it would start.
  logic [23:0] before_next;
  logic        next_empty;
  logic        next_defers;
  logic [23:0] after_last;
  logic        near_last_data;

  // Every input of the decision is registered, because drop_empty is used
  // only in F_WAIT, which follows F_CHECK, so neither the frame nor the FIFO
  // head can have moved in the cycle before. Both distances are registered
  // as differences, so each subtraction and its comparison fall in different
  // cycles. The distance to the last data frame is taken in F_IDLE from the
  // frame being taken, because last_data_time moves only in F_HEADER, and is
  // compared in F_CHECK. A head that has just arrived was written before its
  // pointer reached the synchronizer, so its copy is complete by the time
  // announce_valid rises.
  always_ff @(posedge clk_sys) begin
    if (state == F_IDLE)
      after_last <= (announce_pop ? announce_data.reference_time : frame.reference_time) - last_data_time;
    near_last_data <= after_last[23] ? !below(after_last, -24'(FRAME_TICKS - 1))
                                     : below(after_last, 24'(FRAME_TICKS + GAP_TICKS));
    before_next    <= announce_data.reference_time - frame.reference_time;
    next_empty     <= announce_data.empty;
    next_defers    <= announce_valid && announce_data.defer_previous;
  end

  // A frame of two possible periods is sent at the later time when the
  // next announcement, queued before the launch, carries the mark of the
  // longer period. The scheduler sets the mark only on the first
  // announcement after such a frame. The flag is registered from a head that
  // only an F_IDLE pop moves.
  logic defer_now;
  logic unused_defer_previous;
  assign defer_now             = frame.defer_ticks != '0 && next_defers;
  assign unused_defer_previous = frame.defer_previous;

  assign drop_empty = frame.empty
                      && ((last_data_known && near_last_data)
                          || (announce_valid && !next_empty
                              && (before_next[23] || below(before_next, 24'(FRAME_TICKS + GAP_TICKS)))));

  // ===========================================================================
  // Serializer
  // ===========================================================================
  logic        data_old;
  logic [22:0] unused_data_age;
  logic [8:0]  crc_nibble_first;
  logic [8:0]  last_nibble;
  logic [4:0]  word_limit;
  logic [8:0]  position;
  logic [4:0]  word_nibble;
  logic [4:0]  word_count;
  logic [47:0] header_shift;
  logic [71:0] payload_shift;
  logic [15:0] crc;
  logic        blank;
  logic [3:0]  nibble;
  logic [3:0]  nibble_out;

  // nibble bit 3 is the earliest bit of the four
  always_comb begin
    nibble = '0;
    if (state == F_SEND) begin
      if (position < 9'(HEADER_NIBBLES))
        nibble = header_shift[47:44];
      else if (position < crc_nibble_first)
        nibble = {payload_shift[0], payload_shift[1], payload_shift[2], payload_shift[3]};
      else
        nibble = crc[15:12];
    end
  end

  assign {unused_data_age[22], data_old, unused_data_age[21:0]} = time_now - last_data_time;

  logic word_due;
  assign word_due = state == F_SEND
                    && (position == 9'(HEADER_NIBBLES - 2)
                        || (position >= 9'(HEADER_NIBBLES) && word_nibble == 5'(WORD_NIBBLES - 2)
                            && word_count < word_limit));

  assign payload_read_enable = word_due && !frame.empty;
  assign payload_read_index  = frame.index;
  assign payload_read_word   = word_count;
  assign status_read_enable  = state == F_STATUS && !frame.empty;
  assign status_read_index   = frame.index;

  always_ff @(posedge clk_sys) begin
    frame_started <= 1'b0;
    empty_dropped <= 1'b0;
    late_dropped  <= 1'b0;
    nibble_out    <= nibble;

    case (state)
      F_IDLE:
        if (announce_pop) begin
          frame       <= announce_data;
          launch_time <= announce_data.reference_time + LAUNCH_OFFSET;
          frame_held  <= 1'b1;
          state       <= F_CHECK;
        end else if (frame_held)
          state <= F_CHECK;

      F_CHECK: begin
        if (!earlier(time_now, launch_time)) begin
          late_dropped <= 1'b1;
          late_count   <= late_count + 16'd1;
          frame_held   <= 1'b0;
          state        <= F_IDLE;
        end else
          state <= F_WAIT;
      end

      F_WAIT:
        if (defer_now) begin
          launch_time          <= launch_time + 24'(frame.defer_ticks);
          frame.reference_time <= frame.reference_time + 24'(frame.defer_ticks);
          frame.defer_ticks    <= '0;
        end else if (drop_empty) begin
          empty_dropped <= 1'b1;
          frame_held    <= 1'b0;
          state         <= F_IDLE;
        end else if (time_now == launch_time)
          state <= F_STATUS;

      F_STATUS:
        state <= F_HEADER;

      F_HEADER: begin
        if (frame.empty)
          header_shift <= {SYNC_WORD, frame.seq, SOURCE_NONE, 1'b0, 1'b1, 4'd0, 4'd0, 4'd0};
        else
          header_shift <= {SYNC_WORD, frame.seq, status_read_data.source, status_read_data.success,
                           1'b0, status_read_data.iterations, status_read_data.modulation, status_read_data.code,
                           status_read_data.code_mismatch, status_read_data.no_evidence, status_read_data.attempts};

        // frame length by the code of the result sent
        crc_nibble_first <= 9'(HEADER_NIBBLES + PAYLOAD_R56);
        last_nibble      <= 9'(FRAME_TICKS - 1);
        word_limit       <= 5'(WORDS_R56);
        if (!frame.empty && status_read_data.code == CODE_R34[1:0]) begin
          crc_nibble_first <= 9'(HEADER_NIBBLES + PAYLOAD_R34);
          last_nibble      <= 9'(HEADER_NIBBLES + PAYLOAD_R34 + CRC_NIBBLES - 1);
          word_limit       <= 5'(WORDS_R34);
        end

        // A codeword without a finished attempt has no decoded payload, and
        // the buffer may hold an older codeword's, so zeros are sent.
        blank         <= frame.empty || status_read_data.attempts == 2'd0;
        position      <= '0;
        word_count    <= '0;
        word_nibble   <= '0;
        crc           <= 16'hFFFF;
        frame_started <= 1'b1;
        frame_held    <= 1'b0;
        if (!frame.empty) begin
          last_data_known <= 1'b1;
          last_data_time  <= frame.reference_time;
        end
        state <= F_SEND;
      end

      F_SEND: begin
        position     <= position + 9'd1;
        header_shift <= {header_shift[43:0], 4'd0};

        if (position >= 9'(CRC_FIRST) && position < crc_nibble_first)
          crc <= crc_nibble(crc, nibble);
        else if (position >= crc_nibble_first)
          crc <= {crc[11:0], 4'd0};

        if (word_due)
          word_count <= word_count + 5'd1;

        if (position == 9'(HEADER_NIBBLES - 1) || word_nibble == 5'(WORD_NIBBLES - 1)) begin
          payload_shift <= blank ? '0 : payload_read_data;
          word_nibble   <= '0;
        end else begin
          payload_shift <= {4'd0, payload_shift[71:4]};
          if (position >= 9'(HEADER_NIBBLES))
            word_nibble <= word_nibble + 5'd1;
        end

        if (position == last_nibble)
          state <= F_IDLE;
      end

      default: state <= F_IDLE;
    endcase

    // A reference a quarter of the time base old can no longer collide.
    if (last_data_known && data_old)
      last_data_known <= 1'b0;

    if (reset) begin
      state           <= F_IDLE;
      nibble_out      <= '0;
      last_data_known <= 1'b0;
      late_count      <= '0;
      frame_started   <= 1'b0;
      empty_dropped   <= 1'b0;
      late_dropped    <= 1'b0;
    end
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================
  // Lane 0 carries bits 4k and 4k + 2, lane 1 bits 4k + 1 and 4k + 3.
  if (USE_ODDR) begin : pins
    ODDRX1F lane0 (.SCLK(clk_sys),   .RST(1'b0), .D0(nibble_out[3]), .D1(nibble_out[1]), .Q(txo_data[0]));
    ODDRX1F lane1 (.SCLK(clk_sys),   .RST(1'b0), .D0(nibble_out[2]), .D1(nibble_out[0]), .Q(txo_data[1]));
    ODDRX1F clock (.SCLK(clk_sys90), .RST(1'b0), .D0(1'b1),          .D1(1'b0),          .Q(txo_clk));
  end else begin : fabric
    // Out-of-context builds stop at the fabric register in front of the pads.
    logic [1:0] data_register;
    logic       clock_register;
    always_ff @(posedge clk_sys)
      data_register <= {nibble_out[2] ^ nibble_out[0], nibble_out[3] ^ nibble_out[1]};
    always_ff @(posedge clk_sys90)
      clock_register <= ~clock_register;
    assign txo_data = data_register;
    assign txo_clk  = clock_register;
  end

endmodule
