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
  input logic        clk,
  input logic        reset,
  input logic        descriptor_push,
  input descriptor_t descriptor
);

  import "DPI-C" function void tb_desc_push(input string path, input int seq, input int slot, input int code,
                                            input int modulation, input int next_modulation,
                                            input int payload_ok, input int stamp, input int syndrome_weight,
                                            input int magnitude_sum, input int noise_weight);

  // A push in a reset cycle is refused by the FIFO, so it is not a descriptor.
  always @(posedge clk)
    if (descriptor_push && !reset)
      tb_desc_push($sformatf("%m"), int'(descriptor.seq), int'(descriptor.slot), int'(descriptor.code),
                   int'(descriptor.modulation), int'(descriptor.next_modulation), int'(descriptor.payload_ok),
                   int'(descriptor.stamp), int'(descriptor.syndrome_weight), int'(descriptor.magnitude_sum),
                   int'(descriptor.noise_weight));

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
  input stats_event_t stats_event,
  input logic         launch_drop,
  input logic [7:0]   launch_tag,
  input logic         create,
  input logic [3:0]   create_index,
  input logic [15:0]  create_seq
);

  import "DPI-C" function void tb_sched_reset();
  import "DPI-C" function void tb_sched_pop(input int branch, input int seq);
  import "DPI-C" function void tb_sched_announce(input int seq, input int empty);
  import "DPI-C" function void tb_sched_final(input int seq);
  import "DPI-C" function void tb_sched_drop(input int tag);
  import "DPI-C" function void tb_sched_create(input int index, input int seq);
  import "DPI-C" function void tb_sched_event(input int outcome, input int decoded, input int iterations,
                                              input int syndrome_a, input int syndrome_b,
                                              input int capture_dropped, input int code);

  // An event is registered one cycle after its codeword's final result, so
  // the event is reported before the next final of the same edge.
  always @(posedge clk) begin
    if (reset) tb_sched_reset();
    if (stats_event_valid)
      tb_sched_event(int'(stats_event.outcome), int'(stats_event.decoded), int'(stats_event.iterations),
                     stats_event.syndrome_a_valid ? int'(stats_event.syndrome_a) : -1,
                     stats_event.syndrome_b_valid ? int'(stats_event.syndrome_b) : -1,
                     int'(stats_event.capture_dropped), int'(stats_event.code));
    if (desc_pop_a && !reset) tb_sched_pop(0, int'(desc_data_a.seq));
    if (desc_pop_b && !reset) tb_sched_pop(1, int'(desc_data_b.seq));
    if (announce_push) tb_sched_announce(int'(announce_data.seq), int'(announce_data.empty));
    if (final_valid && !reset) tb_sched_final(int'(final_seq));
    if (launch_drop && !reset) tb_sched_drop(int'(launch_tag));
    if (create && !reset) tb_sched_create(int'(create_index), int'(create_seq));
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
// domain reset release
// ----------------------------------------------------------------------------
module tb_reset_observer (
  input logic clk,
  input logic request_sync,
  input logic reset
);

  import "DPI-C" function void tb_reset_edge(input string path, input int first_cycle);

  logic request_previous = 1'b1;
  logic reset_previous   = 1'b1;

  // The synchronized request falls HOLD_CYCLES + 1 edges ahead of the first
  // edge that samples the reset low, which is reported as the first cycle.
  always @(posedge clk) begin
    if (request_previous && !request_sync)
      tb_reset_edge($sformatf("%m"), 0);
    if (reset_previous && !reset)
      tb_reset_edge($sformatf("%m"), 1);
    request_previous <= request_sync;
    reset_previous   <= reset;
  end

endmodule

// ----------------------------------------------------------------------------
// QSPI select as sampled by the target
// ----------------------------------------------------------------------------
module tb_qspi_observer (
  input logic clk,
  input logic reset,
  input logic select_n_sample
);

  import "DPI-C" function void tb_select_fall(input int in_reset);

  logic select_previous = 1'b1;

  always @(posedge clk) begin
    if (select_previous && !select_n_sample)
      tb_select_fall(int'(reset));
    select_previous <= select_n_sample;
  end

endmodule

// ----------------------------------------------------------------------------
// HyperRAM request ports
// ----------------------------------------------------------------------------
module tb_port_observer (
  input logic clk,
  input logic sys_reset,
  input logic hram_ready,
  input logic rmw_valid,
  input logic rmw_ready,
  input logic command_taken
);

  import "DPI-C" function void tb_hram_port(input int first_ready, input int rmw_request, input int rmw_taken,
                                            input int command);
  import "DPI-C" function void tb_port_error(input string text);

  logic ready_previous = 1'b0;
  logic rmw_previous   = 1'b0;

  always @(posedge clk) begin
    if (!sys_reset && hram_ready && !ready_previous)
      tb_hram_port(1, int'(rmw_valid), int'(rmw_valid && rmw_ready), int'(command_taken));
    else if (rmw_valid && !rmw_previous)
      tb_hram_port(0, 1, int'(rmw_ready), 0);
    if (rmw_valid && rmw_ready && (sys_reset || !hram_ready))
      tb_port_error("statistics RMW taken by the HyperRAM controller in reset or before it was ready");
    if (command_taken && (sys_reset || !hram_ready))
      tb_port_error("host command taken by the HyperRAM controller in reset or before it was ready");
    ready_previous <= hram_ready && !sys_reset;
    rmw_previous   <= rmw_valid && !rmw_ready;
  end

endmodule

// ----------------------------------------------------------------------------
// capture offers at domain resets
// ----------------------------------------------------------------------------
module tb_capture_observer (
  input logic        clk,
  input logic        dec_reset,
  input logic        offer_raw,
  input logic        offer_valid,
  input logic [15:0] offer_seq,
  input logic        enable,
  input logic        busy,
  input logic        loading,
  input logic        take,
  input logic        sys_reset,
  input logic        hram_ready
);

  import "DPI-C" function void tb_capture_offer(input int seq, input int gated, input int taken, input int enable,
                                                input int busy, input int dec_reset, input int dec_first,
                                                input int sys_reset, input int disabled_cycles);
  import "DPI-C" function void tb_capture_sys_reset(input int busy, input int loading);
  import "DPI-C" function void tb_port_error(input string text);

  // The enable crosses from clk_sys through one register and two flip-flops,
  // so it may stay high for up to six clk_dec edges after the path closes.
  localparam int ENABLE_LAG = 6;

  int   disabled_cycles = 0;
  logic dec_reset_previous = 1'b1;
  logic sys_reset_previous = 1'b1;

  always @(posedge clk) begin
    if (offer_raw || offer_valid || take)
      tb_capture_offer(int'(offer_seq), int'(offer_raw && !offer_valid), int'(take), int'(enable), int'(busy),
                       int'(dec_reset), int'(dec_reset && !dec_reset_previous), int'(sys_reset), disabled_cycles);
    if (sys_reset && !sys_reset_previous)
      tb_capture_sys_reset(int'(busy), int'(loading));
    if (take && dec_reset)
      tb_port_error("capture offer taken by the capture staging during a clk_dec reset");
    if (take && disabled_cycles > ENABLE_LAG)
      tb_port_error("capture offer taken while clk_sys was in reset or the HyperRAM not ready");
    disabled_cycles    <= (sys_reset || !hram_ready) ? disabled_cycles + 1 : 0;
    dec_reset_previous <= dec_reset;
    sys_reset_previous <= sys_reset;
  end

endmodule

// ----------------------------------------------------------------------------
// statistics flush entries
// ----------------------------------------------------------------------------
module tb_flush_observer (
  input logic clk,
  input logic sys_reset,
  input logic hram_ready,
  input logic entry_taken
);

  import "DPI-C" function void tb_port_error(input string text);

  // Entries must wait in the flush FIFOs until the HyperRAM is ready, since a
  // second clk_sys reset in the power-up wait would lose an entry already taken.
  always @(posedge clk)
    if (entry_taken && (sys_reset || !hram_ready))
      tb_port_error("statistics flush entry taken in reset or before the HyperRAM was ready");

endmodule

// ----------------------------------------------------------------------------
// first sync word after training
// ----------------------------------------------------------------------------
module tb_aligned_observer (
  input logic clk,
  input logic reset,
  input logic aligned,
  input logic hunting,
  input logic sync_seen
);

  import "DPI-C" function void tb_framer_aligned(input string path, input int sync_cycle);

  // cycle of the second sync byte, counted from the first aligned cycle
  int   cycle = 0;
  logic waiting = 1'b0;

  always @(posedge clk) begin
    if (reset || !aligned) begin
      waiting <= 1'b1;
      cycle   <= 0;
    end else if (waiting) begin
      if (hunting && sync_seen) begin
        tb_framer_aligned($sformatf("%m"), cycle);
        waiting <= 1'b0;
      end
      cycle <= cycle + 1;
    end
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
