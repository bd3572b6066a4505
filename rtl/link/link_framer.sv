// ============================================================================
// link_framer.sv
// Frame sync, CRCs, acceptance, slot counter and descriptors
// ============================================================================

module link_framer
  import figurehead_pkg::*;
#(
  parameter int STAMP_LATENCY = 0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        aligned,
  input  logic [7:0]  aligned_byte,
  input  logic [23:0] time_gray,
  output logic        retrain,
  output logic        locked,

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

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [7:0] SYNC_FIRST  = 8'h47;
  localparam logic [7:0] SYNC_SECOND = 8'hB8;

  localparam int HEADER_CRC_INDEX  = 7;
  localparam int HUNT_LIMIT        = 8192;
  localparam int HEADER_FAIL_LIMIT = 4;
  localparam int ACCEPT_TIMEOUT    = 36864;

  function automatic logic [7:0] crc8_next(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      value = {value[6:0], 1'b0} ^ ((value[7] ^ data[bit_index]) ? 8'h07 : 8'h00);
    return value;
  endfunction

  function automatic logic [15:0] crc16_next(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[bit_index]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // State kept through a domain reset
  // --------------------------------------------------------------------------
  logic [15:0] last_seq;
  logic [4:0]  last_slot;
  logic        slot_valid;

  initial begin
    last_seq   = '0;
    last_slot  = '0;
    slot_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Frame parser
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {HUNT, HEADER, PAYLOAD, SKIP} frame_state_t;

  frame_state_t state;

  logic [11:0] byte_index;
  logic [7:0]  previous_byte;
  logic [12:0] hunt_count;
  logic [1:0]  header_failures;
  logic [7:0]  seq_high;
  logic [1:0]  next_modulation;
  logic [11:0] payload_last;
  logic [11:0] crc_first;
  logic [11:0] frame_last;
  logic [15:0] frame_seq;
  logic [7:0]  weight_high;
  logic [15:0] seq_difference;
  logic [7:0]  header_crc;
  logic [15:0] payload_crc;
  logic        crc_high_ok;
  logic [1:0]  symbol_phase;
  logic [7:0]  symbol_first;
  logic [7:0]  symbol_second;
  logic [15:0] since_accept;
  logic [23:0] frame_stamp;

  logic sync_seen;
  logic code_known;
  logic seq_newer;

  // The header's CRC byte is compared, and the acceptance rule evaluated, as
  // the byte arrives, and both results are registered. The decision is taken
  // on the next byte, which is the first payload byte: the parser enters
  // PAYLOAD with check_pending set and leaves it there if the header fails
  // or the frame is not accepted. Payload work on that one byte reaches no
  // output, and every count that the decision sets is set to the value it
  // would have had a byte later, so the parser's results are those of a
  // decision on the CRC byte. The decision's logic starts from registers,
  // where it used to run from the byte through the comparison into the
  // parser's state.
  logic header_good;
  logic accept_ready;
  logic check_pending;

  assign sync_seen   = previous_byte == SYNC_FIRST && aligned_byte == SYNC_SECOND;

  // The idle cycle seen whole shows that the alignment holds, so it restarts
  // the hunt. A link that carries no frames then stays locked instead of
  // retraining every 8,192 bytes, and takes the first frame that returns.
  logic [23:0] recent_bytes;
  logic        idle_cycle;

  always_ff @(posedge clk) begin
    recent_bytes <= {recent_bytes[15:0], aligned_byte};
    idle_cycle   <= {recent_bytes, aligned_byte} == 32'hF0FF_00F0;
  end
  assign code_known  = frame_code == CODE_R56 || frame_code == CODE_R34;
  assign seq_newer   = seq_difference != 16'd0 && !seq_difference[15];

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= HUNT;
      byte_index      <= '0;
      previous_byte   <= '0;
      hunt_count      <= '0;
      header_failures <= '0;
      locked          <= 1'b0;
      retrain         <= 1'b0;
      frame_begin     <= 1'b0;
      symbol_valid    <= 1'b0;
      since_accept    <= '0;
      check_pending   <= 1'b0;
    end else begin
      retrain      <= 1'b0;
      frame_begin  <= 1'b0;
      symbol_valid <= 1'b0;
      previous_byte <= aligned_byte;

      if (since_accept != 16'(ACCEPT_TIMEOUT))
        since_accept <= since_accept + 1'b1;

      if (!aligned) begin
        state           <= HUNT;
        locked          <= 1'b0;
        hunt_count      <= '0;
        header_failures <= '0;
        previous_byte   <= '0;
        check_pending   <= 1'b0;
      end else begin
        case (state)

          HUNT: begin
            hunt_count <= hunt_count + 1'b1;
            if (sync_seen) begin
              hunt_count <= '0;
              byte_index <= 12'd2;
              header_crc <= 8'hFF;
              state      <= HEADER;
            end else if (idle_cycle) begin
              hunt_count <= '0;
            end else if (hunt_count == 13'(HUNT_LIMIT - 1)) begin
              retrain <= 1'b1;
              locked  <= 1'b0;
            end
          end

          HEADER: begin
            byte_index <= byte_index + 1'b1;
            header_crc <= crc8_next(header_crc, aligned_byte);
            case (byte_index)
              12'd2: seq_high <= aligned_byte;
              12'd3: begin
                frame_seq      <= {seq_high, aligned_byte};
                seq_difference <= {seq_high, aligned_byte} - last_seq;
              end
              12'd4: begin
                frame_code       <= aligned_byte[7:4];
                frame_modulation <= aligned_byte[1:0];
                next_modulation  <= aligned_byte[3:2];
              end
              12'd5: begin
                weight_high <= aligned_byte;
                case (frame_modulation)
                  MOD_QAM256: {payload_last, crc_first, frame_last} <= {12'd871, 12'd872, 12'd873};
                  MOD_QAM64:  {payload_last, crc_first, frame_last} <= {12'd1159, 12'd1160, 12'd1161};
                  MOD_QAM16:  {payload_last, crc_first, frame_last} <= {12'd1735, 12'd1736, 12'd1737};
                  default:    {payload_last, crc_first, frame_last} <= {12'd3463, 12'd3464, 12'd3465};
                endcase
              end
              12'd6: noise_weight <= {weight_high, aligned_byte};
              default: ;
            endcase
            if (byte_index == 12'(HEADER_CRC_INDEX)) begin
              header_good   <= header_crc == aligned_byte;
              accept_ready  <= code_known &&
                               (!locked || since_accept == 16'(ACCEPT_TIMEOUT) || seq_newer);
              check_pending <= 1'b1;
              payload_crc   <= 16'hFFFF;
              symbol_phase  <= '0;
              state         <= PAYLOAD;
            end
          end

          PAYLOAD: begin
            byte_index <= byte_index + 1'b1;
            // The decision on the header, one byte after its CRC byte. The
            // default above has already taken this byte as previous_byte,
            // which equals the old cleared byte followed by one byte of hunt,
            // and the hunt count is set to that byte's count.
            if (check_pending) begin
              check_pending <= 1'b0;
              if (header_good) begin
                locked          <= 1'b1;
                header_failures <= '0;
                if (accept_ready) begin
                  frame_begin  <= 1'b1;
                  since_accept <= 16'd1;
                end else begin
                  state <= SKIP;
                end
              end else begin
                header_failures <= header_failures + 1'b1;
                if (header_failures == 2'(HEADER_FAIL_LIMIT - 1)) begin
                  retrain <= 1'b1;
                  locked  <= 1'b0;
                end
                hunt_count <= 13'd1;
                state      <= HUNT;
              end
            end
            if (byte_index <= payload_last) begin
              payload_crc  <= crc16_next(payload_crc, aligned_byte);
              symbol_phase <= (symbol_phase == 2'd2) ? 2'd0 : symbol_phase + 1'b1;
              case (symbol_phase)
                2'd0: symbol_first  <= aligned_byte;
                2'd1: symbol_second <= aligned_byte;
                default: begin
                  symbol_i     <= {symbol_first, symbol_second[7:4]};
                  symbol_q     <= {symbol_second[3:0], aligned_byte};
                  symbol_valid <= 1'b1;
                end
              endcase
            end
            if (byte_index == crc_first)
              crc_high_ok <= payload_crc[15:8] == aligned_byte;
            if (byte_index == frame_last) begin
              previous_byte <= '0;
              state         <= HUNT;
            end
          end

          SKIP: begin
            byte_index <= byte_index + 1'b1;
            if (byte_index == frame_last) begin
              previous_byte <= '0;
              state         <= HUNT;
            end
          end

          default: state <= HUNT;
        endcase
      end
    end
  end

  // The stamp register has no reset, so the domain reset is kept off its
  // enable. A stamp taken during a reset is replaced before any frame ends.
  // It holds the time base in Gray code, which is decoded in the two cycles
  // up to the staging of the frame and the cycle after it.
  always_ff @(posedge clk)
    if (aligned && state == PAYLOAD && byte_index == payload_last)
      frame_stamp <= time_gray;

  // Binary bit i is the XOR of Gray bits i and up. Each register holds the
  // XOR of four words of the one before it, which is one LUT per bit. A
  // single-cycle decode mapped as a ripple of nine to eleven LUTs, because
  // the whole-design mapper shares the overlapping reductions.
  logic [23:0] stamp_span4;

  function automatic logic [23:0] fold(input logic [23:0] value, input int span);
    fold = value;
    for (int part = 1; part < 4; part++)
      fold ^= value >> (part * span);
  endfunction

  always_ff @(posedge clk)
    stamp_span4 <= fold(frame_stamp, 1);

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------
  // The slot moves on by one per accepted frame, whatever its sequence
  // number, so a slot is written again only 21 air frames later. A reset
  // returns the counter to the slot of the last descriptor pushed, because a
  // frame cut by the reset leaves no codeword behind in its slot.
  logic [4:0] slot_next;
  logic [4:0] pushed_slot;
  logic       pushed_valid;

  initial begin
    pushed_slot  = '0;
    pushed_valid = 1'b0;
  end

  assign slot_next = !slot_valid                      ? 5'd0 :
                     last_slot == 5'(BANK_SLOTS - 1) ? 5'd0 :
                                                       last_slot + 5'd1;

  always_ff @(posedge clk) begin
    if (reset)
      frame_slot <= '0;
    else if (frame_begin)
      frame_slot <= slot_next;
  end

  always_ff @(posedge clk)
    if (reset) begin
      last_slot  <= pushed_slot;
      slot_valid <= pushed_valid;
    end else if (frame_begin) begin
      last_seq   <= frame_seq;
      last_slot  <= slot_next;
      slot_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (descriptor_push && !reset) begin
      pushed_slot  <= descriptor.slot;
      pushed_valid <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------
  logic        descriptor_pending;
  logic        descriptor_complete;
  logic        frame_staged;
  logic        rank_ready;
  logic [9:0]  ranked_syndrome_weight;
  logic [15:0] ranked_magnitude_sum;
  logic [15:0] staged_seq;
  logic [4:0]  staged_slot;
  logic [3:0]  staged_code;
  logic [1:0]  staged_modulation;
  logic [1:0]  staged_next_modulation;
  logic        staged_payload_ok;
  logic [23:0] staged_stamp;
  logic [23:0] stamp_span16;
  logic [15:0] staged_noise_weight;

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_pending <= 1'b0;
      rank_ready         <= 1'b0;
      descriptor_push    <= 1'b0;
    end else begin
      descriptor_push <= 1'b0;

      if (frame_staged)
        descriptor_pending <= 1'b1;

      if (rank_valid)
        rank_ready <= 1'b1;

      if (descriptor_complete) begin
        descriptor_push    <= 1'b1;
        descriptor_pending <= 1'b0;
        rank_ready         <= 1'b0;
      end
    end
  end

  // The staged fields have no reset and are kept off the domain reset, which
  // is placed away from the framer. A value taken during a reset is written
  // again in the cycle that next sets descriptor_pending or rank_ready.
  assign frame_staged = aligned && state == PAYLOAD && byte_index == frame_last;

  always_ff @(posedge clk) begin
    if (frame_staged) begin
      staged_seq             <= frame_seq;
      staged_slot            <= frame_slot;
      staged_code            <= frame_code;
      staged_modulation      <= frame_modulation;
      staged_next_modulation <= next_modulation;
      staged_payload_ok      <= crc_high_ok && payload_crc[7:0] == aligned_byte;
      stamp_span16           <= fold(stamp_span4, 4);
      staged_noise_weight    <= noise_weight;
    end
    if (rank_valid) begin
      ranked_syndrome_weight <= rank_syndrome_weight;
      ranked_magnitude_sum   <= rank_magnitude_sum;
    end
  end

  assign staged_stamp = (stamp_span16 ^ (stamp_span16 >> 16)) - 24'(STAMP_LATENCY);

  // the ranking normally arrives last, and is taken straight from its port
  assign descriptor_complete = descriptor_pending && (rank_ready || rank_valid);

  always_ff @(posedge clk)
    if (descriptor_complete) begin
      descriptor.seq             <= staged_seq;
      descriptor.slot            <= staged_slot;
      descriptor.code            <= staged_code;
      descriptor.modulation      <= staged_modulation;
      descriptor.next_modulation <= staged_next_modulation;
      descriptor.payload_ok      <= staged_payload_ok;
      descriptor.stamp           <= staged_stamp;
      descriptor.syndrome_weight <= rank_ready ? ranked_syndrome_weight : rank_syndrome_weight;
      descriptor.magnitude_sum   <= rank_ready ? ranked_magnitude_sum : rank_magnitude_sum;
      descriptor.noise_weight    <= staged_noise_weight;
    end

endmodule
