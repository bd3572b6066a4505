// ============================================================================
// tb_observers.sv
// Simulation observers reporting to the testbench through DPI-C
// ============================================================================

// ----------------------------------------------------------------------------
// time base marks
// ----------------------------------------------------------------------------
module tb_time_observer (
  input logic        clk,
  input logic [23:0] time_base
);

  import "DPI-C" function void tb_time_mark(input int value);

  // The value read at this edge is the old one, so the testbench takes
  // value + 1 as the count that starts here.
  always @(posedge clk)
    if (time_base[9:0] == 10'd0)
      tb_time_mark(int'(time_base));

endmodule

// ----------------------------------------------------------------------------
// receive descriptors
// ----------------------------------------------------------------------------
module tb_desc_observer
  import figurehead_pkg::*;
(
  input logic        descriptor_push,
  input descriptor_t descriptor
);

  import "DPI-C" function void tb_desc_push(input string path, input int seq, input int slot, input int code,
                                            input int payload_ok, input int stamp, input int syndrome_weight,
                                            input int magnitude_sum, input int noise_weight);

  // One push per accepted frame, so its rising edge marks every descriptor.
  always @(posedge descriptor_push)
    tb_desc_push($sformatf("%m"), int'(descriptor.seq), int'(descriptor.slot), int'(descriptor.code),
                 int'(descriptor.payload_ok), int'(descriptor.stamp), int'(descriptor.syndrome_weight),
                 int'(descriptor.magnitude_sum), int'(descriptor.noise_weight));

endmodule

// ----------------------------------------------------------------------------
// decoder jobs
// ----------------------------------------------------------------------------
module tb_job_observer (
  input logic       clk,
  input logic       job_valid,
  input logic       job_ready,
  input logic [7:0] job_tag,
  input logic [1:0] job_source,
  input logic [4:0] job_slot_a,
  input logic [4:0] job_slot_b,
  input logic [3:0] job_iter_limit,
  input logic [3:0] job_code,
  input logic       abort_valid,
  input logic [7:0] abort_tag,
  input logic       done_valid,
  input logic [7:0] done_tag,
  input logic       done_success,
  input logic       done_aborted,
  input logic [3:0] done_iterations,
  input logic       hd_valid,
  input logic [7:0] hd_tag,
  input logic [4:0] hd_column
);

  import "DPI-C" function void tb_job_accept(input int tag, input int source, input int slot_a, input int slot_b,
                                             input int limit, input int code);
  import "DPI-C" function void tb_job_abort(input int tag);
  import "DPI-C" function void tb_job_done(input int tag, input int success, input int aborted,
                                           input int iterations);
  import "DPI-C" function void tb_job_hard_decision(input int tag, input int column);

  always @(posedge clk) begin
    if (done_valid)
      tb_job_done(int'(done_tag), int'(done_success), int'(done_aborted), int'(done_iterations));
    if (hd_valid)
      tb_job_hard_decision(int'(hd_tag), int'(hd_column));
    if (abort_valid)
      tb_job_abort(int'(abort_tag));
    if (job_valid && job_ready)
      tb_job_accept(int'(job_tag), int'(job_source), int'(job_slot_a), int'(job_slot_b), int'(job_iter_limit),
                    int'(job_code));
  end

endmodule

// ----------------------------------------------------------------------------
// frames whose LLRs enter the statistics
// ----------------------------------------------------------------------------
module tb_frame_observer (
  input logic        clk,
  input logic        frame_begin,
  input logic [15:0] frame_seq
);

  import "DPI-C" function void tb_llr_frame(input string path, input int seq);

  always @(posedge clk)
    if (frame_begin)
      tb_llr_frame($sformatf("%m"), int'(frame_seq));

endmodule

module tb_llr_observer (
  input logic clk,
  input logic llr_valid
);

  import "DPI-C" function void tb_llr_symbol(input string path);

  always @(posedge clk)
    if (llr_valid)
      tb_llr_symbol($sformatf("%m"));

endmodule

// ----------------------------------------------------------------------------
// scheduler: descriptor pops, announcements and statistics events
// ----------------------------------------------------------------------------
module tb_sched_observer
  import figurehead_pkg::*;
(
  input logic         clk,
  input logic         reset,
  input logic         desc_pop_a,
  input descriptor_t  desc_data_a,
  input logic         desc_pop_b,
  input descriptor_t  desc_data_b,
  input logic         announce_push,
  input announce_t    announce_data,
  input logic         final_valid,
  input logic [15:0]  final_seq,
  input logic         stats_event_valid,
  input stats_event_t stats_event
);

  import "DPI-C" function void tb_sched_reset();
  import "DPI-C" function void tb_sched_pop(input int branch, input int seq);
  import "DPI-C" function void tb_sched_announce(input int seq, input int empty);
  import "DPI-C" function void tb_sched_final(input int seq);
  import "DPI-C" function void tb_sched_event(input int outcome, input int decoded, input int iterations,
                                              input int syndrome_a, input int syndrome_b,
                                              input int capture_dropped);

  // An event is registered one cycle after its codeword's final result, so
  // the event is reported before the next final of the same edge.
  always @(posedge clk) begin
    if (reset) tb_sched_reset();
    if (stats_event_valid)
      tb_sched_event(int'(stats_event.outcome), int'(stats_event.decoded), int'(stats_event.iterations),
                     stats_event.syndrome_a_valid ? int'(stats_event.syndrome_a) : -1,
                     stats_event.syndrome_b_valid ? int'(stats_event.syndrome_b) : -1,
                     int'(stats_event.capture_dropped));
    if (desc_pop_a && !reset) tb_sched_pop(0, int'(desc_data_a.seq));
    if (desc_pop_b && !reset) tb_sched_pop(1, int'(desc_data_b.seq));
    if (announce_push) tb_sched_announce(int'(announce_data.seq), int'(announce_data.empty));
    if (final_valid && !reset) tb_sched_final(int'(final_seq));
  end

endmodule

// ----------------------------------------------------------------------------
// HyperRAM readiness
// ----------------------------------------------------------------------------
module tb_ready_observer (
  input logic clk,
  input logic hram_ready
);

  import "DPI-C" function void tb_hram_ready();

  logic previous = 1'b0;

  always @(posedge clk) begin
    if (hram_ready && !previous) tb_hram_ready();
    previous <= hram_ready;
  end

endmodule

// ----------------------------------------------------------------------------
// interrupt sources, mask and clear
// ----------------------------------------------------------------------------
module tb_irq_observer (
  input logic        clk,
  input logic        reset,
  input logic        write,
  input logic [15:0] address,
  input logic [11:0] write_data,
  input logic [7:0]  scheduler_errors,
  input logic [1:0]  output_status,
  input logic [1:0]  alive,
  input logic [1:0]  link_up,
  input logic        saturated,
  input logic [1:0]  descriptor_dropped,
  input logic        late_dropped,
  input logic        capture_written,
  input logic        capture_dropped,
  input logic        command_done
);

  import "DPI-C" function void tb_irq_cycle(input int reset, input int events, input int clear, input int mask,
                                            input int data);

  // The events are found here again from the values that the registers
  // show, in the words of the interrupt table, not from the block's own.
  logic [7:0]  errors_last    = '0;
  logic [1:0]  output_last    = '0;
  logic [1:0]  alive_last     = '0;
  logic [1:0]  link_last      = '0;
  logic        saturated_last = 1'b0;
  logic        reset_last     = 1'b0;
  logic [11:0] events;
  logic        clear;
  logic        mask;

  always_comb begin
    events = {
      |(output_status & ~output_last),
      link_up[1] != link_last[1],
      link_up[0] != link_last[0],
      command_done,
      alive[1] != alive_last[1],
      alive[0] != alive_last[0],
      saturated && !saturated_last,
      capture_dropped,
      capture_written,
      late_dropped,
      |descriptor_dropped,
      |(scheduler_errors & ~errors_last)
    };
    clear = write && address == 16'h0010;
    mask  = write && address == 16'h0014;
  end

  always @(posedge clk) begin
    if (reset != reset_last || events != '0 || clear || mask)
      tb_irq_cycle(int'(reset), int'(events), int'(clear), int'(mask), int'(write_data));
    errors_last    <= scheduler_errors;
    output_last    <= output_status;
    alive_last     <= alive;
    link_last      <= link_up;
    saturated_last <= saturated;
    reset_last     <= reset;
  end

endmodule
