// ============================================================================
// sched_timeline.sv
// Per-branch offsets and reference time of each codeword
// ============================================================================

module sched_timeline
  import figurehead_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        branch_alive_a,
  input  logic        branch_alive_b,

  input  logic        start,
  input  logic        present_a,
  input  logic        present_b,
  input  logic [23:0] stamp_a,
  input  logic [23:0] stamp_b,
  input  logic [15:0] stamp_difference,
  input  logic [15:0] skipped,

  output logic        done,
  output logic [23:0] reference_time,

  output logic [23:0] held_offset_a,
  output logic [23:0] held_offset_b,
  output logic [1:0]  offset_valid,
  output logic        reference_branch
);

  // Offsets are ticks with OFFSET_FRACTION fractional bits and 16 integer
  // bits. Two present copies lie within the skew window, so no offset can
  // approach that range.
  localparam int MISS_LIMIT = 8;
  localparam int SLEW       = 1 << (OFFSET_FRACTION - 3);

  typedef logic signed [23:0] offset_t;

  function automatic logic [3:0] add_misses(input logic [3:0] misses, input logic [15:0] count);
    logic [3:0] total;
    total = misses + {1'b0, count[2:0]};
    return (|count[15:3] || total >= 4'(MISS_LIMIT)) ? 4'(MISS_LIMIT) : total;
  endfunction

  offset_t    offset_a;
  offset_t    offset_b;
  logic       valid_a;
  logic       valid_b;
  logic [3:0] misses_a;
  logic [3:0] misses_b;

  // ===========================================================================
  // One adder, stepped through the rules of the codeword
  // ===========================================================================
  typedef enum logic [3:0] {
    OP_IDLE,
    OP_SELECT,     // rule from the copies present and the offsets valid
    OP_TARGET,     // t = O_A + D
    OP_ERROR,      // t - O_B
    OP_PULL,       // 0 - O_A
    OP_TRACK,      // O_B = O_B + clamp(t - O_B)
    OP_CLAMP,      // step = clamp(0 - O_A)
    OP_LOAD_B,     // O_B = O_A + D
    OP_LOAD_A,     // O_A = O_B - D
    OP_PULL_A,     // O_A = O_A + step
    OP_PULL_B,     // O_B = O_B + step
    OP_HALF,       // t = 1/2 - O_ref
    OP_ROUND       // RT = stamp + floor(t)
  } op_t;
  op_t op;

  logic        present_a_held;
  logic        both;
  logic        tracking;
  logic        usable_a;
  logic        usable_b;
  offset_t     difference;
  logic [23:0] reference_stamp;
  offset_t     partial;
  offset_t     step;

  offset_t operand_p;
  offset_t operand_q;
  logic    carry_in;
  offset_t sum;

  always_comb begin
    operand_p = partial;
    operand_q = '0;
    carry_in  = 1'b0;
    case (op)
      OP_TARGET: begin operand_p = offset_a;  operand_q = difference;               end
      OP_ERROR:  begin operand_p = partial;   operand_q = ~offset_b; carry_in = 1'b1; end
      OP_TRACK:  begin operand_p = offset_b;  operand_q = step;                     end
      OP_LOAD_B: begin operand_p = offset_a;  operand_q = difference;               end
      OP_LOAD_A: begin operand_p = offset_b;  operand_q = ~difference; carry_in = 1'b1; end
      OP_PULL:   begin operand_p = '0;        operand_q = ~offset_a; carry_in = 1'b1; end
      OP_PULL_A: begin operand_p = offset_a;  operand_q = step;                     end
      OP_PULL_B: begin operand_p = offset_b;  operand_q = step;                     end
      OP_HALF: begin
        operand_p = offset_t'(1 << (OFFSET_FRACTION - 1));
        operand_q = present_a_held ? ~offset_a : ~offset_b;
        carry_in  = 1'b1;
      end
      OP_ROUND: begin
        operand_p = reference_stamp;
        operand_q = {{8{partial[23]}}, partial[23:8]};
      end
      default: ;
    endcase
    sum = operand_p + operand_q + offset_t'(carry_in);
  end

  // The step is the registered difference clamped to the slew limit, one
  // cycle after the difference, so no adder output reaches the step
  // register's set and reset inputs.
  always_ff @(posedge clk) begin
    logic above;
    logic below;
    above = !partial[23] && (|partial[22:6] || (partial[5] && |partial[4:0]));
    below = partial[23] && !(&partial[22:5]);
    step  <= above ? offset_t'(SLEW) : below ? -offset_t'(SLEW) : partial;
  end

  logic [3:0] misses_before_a;
  logic [3:0] misses_before_b;
  assign misses_before_a = add_misses(misses_a, skipped);
  assign misses_before_b = add_misses(misses_b, skipped);

  always_ff @(posedge clk) begin
    done <= 1'b0;

    case (op)
      OP_IDLE:
        if (start) begin
          present_a_held  <= present_a;
          both            <= present_a && present_b;
          usable_a        <= valid_a && misses_before_a < 4'(MISS_LIMIT);
          usable_b        <= valid_b && misses_before_b < 4'(MISS_LIMIT);
          difference      <= offset_t'({stamp_difference, {OFFSET_FRACTION{1'b0}}});
          reference_stamp <= present_a ? stamp_a : stamp_b;
          misses_a        <= present_a ? '0 : add_misses(misses_before_a, 16'd1);
          misses_b        <= present_b ? '0 : add_misses(misses_before_b, 16'd1);
          op              <= OP_SELECT;
        end

      OP_SELECT: begin
        valid_a <= usable_a || both || present_a_held;
        valid_b <= usable_b || both || !present_a_held;
        op       <= OP_HALF;
        tracking <= both && usable_a && usable_b;
        if (both) begin
          if (usable_a && usable_b)
            op <= OP_TARGET;
          else if (usable_a)
            op <= OP_LOAD_B;
          else if (usable_b)
            op <= OP_LOAD_A;
          else begin
            offset_a <= '0;
            offset_b <= difference;
          end
        end else if (present_a_held) begin
          if (usable_a)
            op <= OP_PULL;
          else
            offset_a <= '0;
        end
      end

      // O_B moves towards O_A + D by at most the slew, then both offsets
      // follow branch A towards zero
      OP_TARGET: begin
        partial <= sum;
        op      <= OP_ERROR;
      end
      OP_ERROR: begin
        partial <= sum;
        op      <= OP_PULL;
      end
      OP_PULL: begin
        partial <= sum;
        if (tracking)
          op <= OP_TRACK;
        else
          op <= OP_CLAMP;
      end
      OP_TRACK: begin
        offset_b <= sum;
        op       <= OP_PULL_A;
      end
      OP_CLAMP:
        op <= OP_PULL_A;

      OP_LOAD_B: begin
        offset_b <= sum;
        op       <= OP_HALF;
      end
      OP_LOAD_A: begin
        offset_a <= sum;
        op       <= OP_HALF;
      end

      OP_PULL_A: begin
        offset_a <= sum;
        op       <= OP_PULL_B;
      end
      OP_PULL_B: begin
        offset_b <= sum;
        op       <= OP_HALF;
      end

      OP_HALF: begin
        partial <= sum;
        op      <= OP_ROUND;
      end
      OP_ROUND: begin
        reference_time   <= sum;
        done             <= 1'b1;
        held_offset_a    <= offset_a;
        held_offset_b    <= offset_b;
        reference_branch <= !present_a_held;
        op               <= OP_IDLE;
      end

      default: op <= OP_IDLE;
    endcase

    // A branch whose receive domain is held in reset loses its offset.
    if (!branch_alive_a)
      valid_a <= 1'b0;
    if (!branch_alive_b)
      valid_b <= 1'b0;

    if (reset) begin
      op               <= OP_IDLE;
      done             <= 1'b0;
      offset_a         <= '0;
      offset_b         <= '0;
      valid_a          <= 1'b0;
      valid_b          <= 1'b0;
      misses_a         <= 4'(MISS_LIMIT);
      misses_b         <= 4'(MISS_LIMIT);
      held_offset_a    <= '0;
      held_offset_b    <= '0;
      reference_branch <= 1'b0;
    end
  end

  assign offset_valid = {valid_b, valid_a};

endmodule
