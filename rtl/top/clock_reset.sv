// ============================================================================
// clock_reset.sv
// PLL, time base, clock monitors and domain reset sequencer
// ============================================================================

module clock_reset (
  input  logic        ref_clk,
  input  logic        reset_n,
  input  logic        activity_a,
  input  logic        activity_b,
  input  logic [3:0]  host_reset_pulse,
  output logic [3:0]  host_reset_active,

  output logic        clk_sys,
  output logic        clk_sys90,
  output logic        clk_dec,
  output logic        pll_locked,
  output logic        pll_lost,

  output logic        sys_reset,
  output logic        sys_reset_hyperram,
  output logic        sys_reset_statistics,
  output logic        dec_reset,
  output logic        rx_a_reset_request,
  output logic        rx_b_reset_request,

  output logic        alive_a_sys,
  output logic        alive_b_sys,
  output logic        alive_a_dec,
  output logic        alive_b_dec,

  output logic [23:0] time_gray,
  output logic [23:0] time_sys,
  output logic [23:0] time_dec
);

  // --------------------------------------------------------------------------
  // PLL: VCO 600 MHz from the 25 MHz reference
  // --------------------------------------------------------------------------
  logic pll_lock_raw;

  // Loop-filter settings are attributes that nextpnr copies into the
  // bitstream; without them the charge pump and resistor are written as zero.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100",
     FREQUENCY_PIN_CLKOS = "100", FREQUENCY_PIN_CLKOS2 = "66.666667",
     ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (4),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (6),
    .CLKOS_FPHASE     (4),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (9),
    .CLKOS2_CPHASE    (8),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("DISABLED"),
    .CLKOS3_DIV       (8),
    .CLKOS3_CPHASE    (7),
    .CLKOS3_FPHASE    (0)
  ) pll (
    .CLKI         (ref_clk),
    .CLKFB        (clk_sys),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sys),
    .CLKOS        (clk_sys90),
    .CLKOS2       (clk_dec),
    .CLKOS3       (),
    .LOCK         (pll_lock_raw),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // --------------------------------------------------------------------------
  // board reset and lock into clk_sys
  // --------------------------------------------------------------------------
  logic board_reset_sync;
  logic board_released_sync;
  logic lock_sync;

  // Pins go straight into the synchronizer; the inversion follows it.
  sync_bits #(.WIDTH(2)) board_synchronizer (
    .clk      (clk_sys),
    .async_in ({reset_n, pll_lock_raw}),
    .sync_out ({board_released_sync, lock_sync})
  );

  assign board_reset_sync = !board_released_sync;

  assign pll_locked = lock_sync;

  // --------------------------------------------------------------------------
  // lost-lock flag
  // --------------------------------------------------------------------------
  // The flag is kept out of every domain reset, because the loss of lock that
  // sets it also resets clk_sys. Only the board reset clears it.
  logic lock_previous = 1'b0;
  logic lock_lost     = 1'b0;

  always_ff @(posedge clk_sys) begin
    lock_previous <= lock_sync;
    if (board_reset_sync)
      lock_lost <= 1'b0;
    else if (lock_previous && !lock_sync)
      lock_lost <= 1'b1;
  end

  assign pll_lost = lock_lost;

  // --------------------------------------------------------------------------
  // host reset requests, 1 µs each
  // --------------------------------------------------------------------------
  // The hold counters are cleared by the board reset and PLL lock alone, so a
  // clk_sys request runs to its end while the register file that made it is
  // held in the reset it asked for.
  localparam int HOST_HOLD_CYCLES = 100;

  logic       global_request;
  logic [3:0] host_request;
  logic [6:0] host_hold [4];

  assign global_request = board_reset_sync || !lock_sync;

  for (genvar domain = 0; domain < 4; domain++) begin : host_holds
    always_ff @(posedge clk_sys) begin
      if (global_request)
        host_hold[domain] <= '0;
      else if (host_reset_pulse[domain])
        host_hold[domain] <= 7'(HOST_HOLD_CYCLES);
      else if (host_hold[domain] != '0)
        host_hold[domain] <= host_hold[domain] - 7'd1;
    end

  end

  // A receive domain's request is held past its 1 µs until the monitor next
  // sees an edge of that clock, so a request made while the clock is stopped
  // still reaches the domain when the clock returns. Without this, a clock
  // that stopped with the request and came back just before the monitor
  // declared it dead missed the request.
  logic [1:0] activity_edge;
  logic [1:0] rx_waiting = '0;

  always_ff @(posedge clk_sys)
    for (int branch = 0; branch < 2; branch++) begin
      if (global_request)
        rx_waiting[branch] <= 1'b0;
      else if (host_reset_pulse[branch])
        rx_waiting[branch] <= 1'b1;
      else if (host_hold[branch] == '0 && activity_edge[branch])
        rx_waiting[branch] <= 1'b0;
    end

  assign host_request = {host_hold[3] != '0, host_hold[2] != '0,
                         host_hold[1] != '0 || rx_waiting[1], host_hold[0] != '0 || rx_waiting[0]};

  assign host_reset_active = host_request;

  // --------------------------------------------------------------------------
  // time base, never reset after configuration
  // --------------------------------------------------------------------------
  logic [23:0] time_count = 24'd0;

  always_ff @(posedge clk_sys) begin
    time_count <= time_count + 24'd1;
    time_gray  <= (time_count + 24'd1) ^ ((time_count + 24'd1) >> 1);
  end

  assign time_sys = time_count;

  gray_time_sync #(.WIDTH(24)) time_to_dec (
    .clk         (clk_dec),
    .time_gray   (time_gray),
    .time_binary (time_dec)
  );

  // --------------------------------------------------------------------------
  // sys reset
  // --------------------------------------------------------------------------
  // The board reset and PLL lock reset every domain. A host reset of one
  // domain resets that domain alone.
  logic sys_request;
  assign sys_request = global_request || host_request[3];

  // The HyperRAM controller and the statistics unit take their own copies of
  // the reset flip-flop, which release in the same cycle, so the reset nets
  // do not cross the die from one flip-flop.
  reset_sync #(.HOLD_CYCLES(4), .COPIES(3)) sys_reset_sync (
    .clk           (clk_sys),
    .reset_request (sys_request),
    .reset         ({sys_reset_statistics, sys_reset_hyperram, sys_reset})
  );

  // --------------------------------------------------------------------------
  // clock monitors
  // --------------------------------------------------------------------------
  clock_monitor monitor_a (
    .clk           (clk_sys),
    .reset         (sys_reset),
    .activity      (activity_a),
    .alive         (alive_a_sys),
    .activity_edge (activity_edge[0])
  );

  clock_monitor monitor_b (
    .clk           (clk_sys),
    .reset         (sys_reset),
    .activity      (activity_b),
    .alive         (alive_b_sys),
    .activity_edge (activity_edge[1])
  );

  // --------------------------------------------------------------------------
  // domain reset requests, each synchronized in its own domain
  // --------------------------------------------------------------------------
  // The requests start asserted, so a receive domain stays in reset from
  // configuration until its clock monitor has seen the clock, and releases
  // exactly once at power-up. Starting released, it would release once before
  // clk_sys runs and again after the board reset, and the statistics would
  // report the second release as a loss.
  logic rx_a_request = 1'b1;
  logic rx_b_request = 1'b1;

  always_ff @(posedge clk_sys) begin
    rx_a_request <= sys_reset || !alive_a_sys || host_request[0];
    rx_b_request <= sys_reset || !alive_b_sys || host_request[1];
  end

  assign rx_a_reset_request = rx_a_request;
  assign rx_b_reset_request = rx_b_request;

  // A board reset or lock loss taken on one clk_sys edge is a 10 ns pulse,
  // which can fall between two clk_dec edges, so it is held for three more
  // clk_sys cycles, 40 ns in all, which at least two clk_dec edges sample.
  logic [1:0] global_hold = '0;
  logic       dec_request;

  always_ff @(posedge clk_sys) begin
    if (global_request)
      global_hold <= 2'd3;
    else if (global_hold != '0)
      global_hold <= global_hold - 2'd1;
    dec_request <= global_request || global_hold != '0 || host_request[2];
  end

  reset_sync #(.HOLD_CYCLES(4)) dec_reset_sync (
    .clk           (clk_dec),
    .reset_request (dec_request),
    .reset         (dec_reset)
  );

  // A branch counts as alive in clk_dec only while its receive domain is out
  // of reset, so the scheduler drops its offset whenever that domain resets.
  // The level is registered before it crosses, so no glitch of the gate
  // reaches the synchronizer.
  logic [1:0] alive_for_dec;

  always_ff @(posedge clk_sys)
    alive_for_dec <= {alive_b_sys && !rx_b_reset_request, alive_a_sys && !rx_a_reset_request};

  sync_bits #(.WIDTH(2)) alive_to_dec (
    .clk      (clk_dec),
    .async_in (alive_for_dec),
    .sync_out ({alive_b_dec, alive_a_dec})
  );

endmodule
