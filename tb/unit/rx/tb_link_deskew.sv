// ============================================================================
// tb_link_deskew.sv
// Link trainer retry after a deskew out of range
// ============================================================================

module tb_link_deskew;
  timeunit 1ps;
  timeprecision 1ps;

  // trainer states as numbered in link_trainer
  localparam int TRAIN_LOAD   = 0;
  localparam int DESKEW_APPLY = 9;
  localparam int ALIGNED      = 11;

  localparam int BYTES        = 150_000;
  localparam int BYTE_PERIOD  = 10_000;

  logic       rx_clk;
  logic [3:0] pins;
  logic       reset = 1'b1;

  logic [3:0] rise_bits;
  logic [3:0] fall_bits;
  logic       delay_loadn;
  logic [3:0] delay_move;
  logic       aligned;
  logic [7:0] aligned_byte;
  logic [31:0] status;

  frontend_model frontend (.rx_clk (rx_clk), .rx_data (pins));

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    link_lane lane_io (
      .clk         (rx_clk),
      .pin         (pins[lane]),
      .delay_loadn (delay_loadn),
      .delay_move  (delay_move[lane]),
      .rise_bit    (rise_bits[lane]),
      .fall_bit    (fall_bits[lane])
    );
  end

  link_trainer trainer (
    .clk          (rx_clk),
    .reset        (reset),
    .rise_bits    (rise_bits),
    .fall_bits    (fall_bits),
    .delay_loadn  (delay_loadn),
    .delay_move   (delay_move),
    .retrain      (1'b0),
    .aligned      (aligned),
    .aligned_byte (aligned_byte),
    .status       (status)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t ps: %s", $time, message);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // pass count against the trainer's own retries
  // --------------------------------------------------------------------------
  // Every return to TRAIN_LOAD after the reset is one more pass, and a deskew
  // out of range must count its pass like every other retry. The trainer is
  // sampled on the falling edge, between its own updates.
  int   loads          = 0;
  int   deskew_misses  = 0;
  int   previous_state = TRAIN_LOAD;
  int   counted_passes;
  bit   check_count    = 1'b0;
  logic [3:0] expected_passes;

  always @(negedge rx_clk) begin
    if (!reset && !trainer.local_reset) begin
      if (check_count && trainer.passes != expected_passes)
        fail($sformatf("pass count %0d after a deskew out of range, %0d expected", trainer.passes,
                       expected_passes));
      check_count = 1'b0;
      if (int'(trainer.state) == DESKEW_APPLY && !trainer.skew_range_ok) begin
        deskew_misses++;
        expected_passes = trainer.passes == 4'hF ? 4'hF : trainer.passes + 4'd1;
        check_count     = 1'b1;
      end
      if (int'(trainer.state) == TRAIN_LOAD && previous_state != TRAIN_LOAD)
        loads++;
    end
    previous_state = int'(trainer.state);
  end

  // --------------------------------------------------------------------------
  // run
  // --------------------------------------------------------------------------
  // Lanes 15, 20 and 25 ns behind lane 0 lie 3, 4 and 5 bits off in the
  // 8-bit idle pattern, so their phases span the whole signed range, and with
  // lane 0 on an odd phase the deskew needs eight bits, one more than it has. Once a pass has failed that way
  // the skew returns to a normal spread and the link must align.
  logic [7:0] idle_bytes [4] = '{8'hF0, 8'hFF, 8'h00, 8'hF0};

  initial begin
    for (int n = 0; n < BYTES; n++) begin
      frontend.byte_time.push_back(longint'(20_000 + n * BYTE_PERIOD));
      frontend.byte_value.push_back(idle_bytes[n % 4]);
    end
    frontend.half_period = BYTE_PERIOD / 2;
    frontend.clock_delay = 1800;
    frontend.skew        = '{5000, 20000, 25000, 30000};
    frontend.jitter      = 200;
    frontend.start       = 1'b1;

    repeat (8) @(posedge rx_clk);
    reset = 1'b0;

    fork
      begin
        wait (deskew_misses > 0);
        frontend.skew = '{0, 350, -600, 550};
        wait (aligned);
      end
      begin
        #(longint'(BYTES - 100) * BYTE_PERIOD);
      end
    join_any
    disable fork;
    repeat (4) @(posedge rx_clk);

    counted_passes = loads + 1 > 15 ? 15 : loads + 1;
    $display("NOTE %0d deskew out of range, %0d retries, status %08h", deskew_misses, loads, status);
    if (deskew_misses == 0)
      fail("no deskew out of range was seen");
    if (!aligned)
      fail("the link did not align after the skew returned to normal");
    else if (int'(status[3:0]) != ALIGNED || int'(status[7:4]) != counted_passes)
      fail($sformatf("status %08h at alignment, pass count %0d expected", status, counted_passes));

    if (errors == 0)
      $display("PASS tb_link_deskew");
    else
      $fatal(1, "FAIL tb_link_deskew: %0d errors", errors);
    $finish;
  end

endmodule
