// ============================================================================
// tb_rx_branch.sv
// Two receive branches and the combiner from the pins
// ============================================================================

module tb_rx_branch;
  import figurehead_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks, time base and resets
  // ==========================================================================
  localparam longint SYS_HALF = 5000;
  localparam longint DEC_HALF = 7500;

  logic sys_clk = 1'b0;
  logic dec_clk = 1'b0;
  always #(SYS_HALF) sys_clk = ~sys_clk;
  always #(DEC_HALF) dec_clk = ~dec_clk;

  logic [23:0] time_base = '0;
  logic [23:0] time_gray = '0;
  always @(posedge sys_clk) begin
    time_base <= time_base + 1'b1;
    time_gray <= (time_base + 1'b1) ^ ((time_base + 1'b1) >> 1);
  end

  // time base value at a pin time, counting sys rising edges up to it
  function automatic int ticks_at(input longint t);
    if (t < SYS_HALF)
      return 0;
    return int'(((t - SYS_HALF) / (2 * SYS_HALF) + 1) % (1 << 24));
  endfunction

  // clk_dec reset at power-up, then once for 15 us in mid-traffic, long
  // enough for descriptors to wait in both FIFOs across the release
  localparam longint DEC_RESET_FROM = 1_200_000_000;
  localparam longint DEC_RESET_TO   = 1_215_000_000;

  logic   dec_reset = 1'b1;
  longint dec_edges = 0;

  always @(posedge dec_clk) begin
    dec_edges <= dec_edges + 1;
    dec_reset <= dec_edges < 8 || ($time >= DEC_RESET_FROM && $time < DEC_RESET_TO);
  end

  logic [1:0] reset_request = '0;

  // ==========================================================================
  // Front-ends, branches and combiner
  // ==========================================================================
  logic [1:0] rx_clk;
  logic [3:0] rx_data [2];

  frontend_model frontend_a (.rx_clk(rx_clk[0]), .rx_data(rx_data[0]));
  frontend_model frontend_b (.rx_clk(rx_clk[1]), .rx_data(rx_data[1]));

  logic [1:0]                activity_toggle;
  logic [1:0]                link_locked;
  logic [1:0]                bank_rd_en;
  logic [4:0]                bank_rd_slot   [2];
  logic [4:0]                bank_rd_column [2];
  logic [BANK_WORD_BITS-1:0] bank_rd_data   [2];
  logic [1:0]                desc_valid;
  logic [1:0]                desc_pop = '0;
  descriptor_t               desc_data [2];
  logic [1:0]                rx_reset;
  logic [1:0]                llr_valid;
  logic [39:0]               llr [2];
  logic [1:0]                desc_dropped;
  logic [15:0]               desc_dropped_count [2];
  logic [31:0]               training_status [2];

  rx_branch #(.BRANCH(0)) branch_a (
    .rx_clk             (rx_clk[0]),
    .rx_data            (rx_data[0]),
    .rx_reset_request   (reset_request[0]),
    .activity_toggle    (activity_toggle[0]),
    .time_gray          (time_gray),
    .link_locked        (link_locked[0]),
    .rx_reset           (rx_reset[0]),
    .llr_valid          (llr_valid[0]),
    .llr                (llr[0]),
    .desc_dropped       (desc_dropped[0]),
    .desc_dropped_count (desc_dropped_count[0]),
    .training_status    (training_status[0]),
    .dec_clk            (dec_clk),
    .dec_reset          (dec_reset),
    .bank_rd_en         (bank_rd_en[0]),
    .bank_rd_slot       (bank_rd_slot[0]),
    .bank_rd_column     (bank_rd_column[0]),
    .bank_rd_data       (bank_rd_data[0]),
    .desc_valid         (desc_valid[0]),
    .desc_pop           (desc_pop[0]),
    .desc_data          (desc_data[0])
  );

  rx_branch #(.BRANCH(1)) branch_b (
    .rx_clk             (rx_clk[1]),
    .rx_data            (rx_data[1]),
    .rx_reset_request   (reset_request[1]),
    .activity_toggle    (activity_toggle[1]),
    .time_gray          (time_gray),
    .link_locked        (link_locked[1]),
    .rx_reset           (rx_reset[1]),
    .llr_valid          (llr_valid[1]),
    .llr                (llr[1]),
    .desc_dropped       (desc_dropped[1]),
    .desc_dropped_count (desc_dropped_count[1]),
    .training_status    (training_status[1]),
    .dec_clk            (dec_clk),
    .dec_reset          (dec_reset),
    .bank_rd_en         (bank_rd_en[1]),
    .bank_rd_slot       (bank_rd_slot[1]),
    .bank_rd_column     (bank_rd_column[1]),
    .bank_rd_data       (bank_rd_data[1]),
    .desc_valid         (desc_valid[1]),
    .desc_pop           (desc_pop[1]),
    .desc_data          (desc_data[1])
  );

  logic                      chan_rd_en = 1'b0;
  logic [1:0]                chan_rd_source = '0;
  logic [4:0]                chan_rd_slot_a = '0;
  logic [4:0]                chan_rd_slot_b = '0;
  logic [4:0]                chan_rd_column = '0;
  logic [CHAN_WORD_BITS-1:0] chan_rd_llr;

  combiner combine (
    .dec_clk          (dec_clk),
    .chan_rd_en       (chan_rd_en),
    .chan_rd_source   (chan_rd_source),
    .chan_rd_slot_a   (chan_rd_slot_a),
    .chan_rd_slot_b   (chan_rd_slot_b),
    .chan_rd_column   (chan_rd_column),
    .chan_rd_llr      (chan_rd_llr),
    .bank_a_rd_en     (bank_rd_en[0]),
    .bank_a_rd_slot   (bank_rd_slot[0]),
    .bank_a_rd_column (bank_rd_column[0]),
    .bank_a_rd_data   (bank_rd_data[0]),
    .bank_b_rd_en     (bank_rd_en[1]),
    .bank_b_rd_slot   (bank_rd_slot[1]),
    .bank_b_rd_column (bank_rd_column[1]),
    .bank_b_rd_data   (bank_rd_data[1])
  );

  // ==========================================================================
  // Frame records
  // ==========================================================================
  typedef struct {
    int     seq;
    int     code;
    int     modulation;
    int     next_modulation;
    int     symbols;
    int     weight;
    bit     header_error;
    bit     payload_error;
    longint first_byte;
    longint t_first;
    longint t_last_symbol;
    longint t_end;
    int     symbol [1152];
    int     llr [2304];
    int     syndrome_weight;
    int     magnitude_sum;
  } frame_t;

  frame_t frames [2][$];

  typedef struct {
    int  frame;
    int  slot;
    bit  payload_ok;
  } expected_t;

  expected_t expected [2][$];

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t ps: %s", $time, message);
    errors++;
  endtask

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================
  // term k of an axis of 2^axis_bits-PAM, nested form
  function automatic int channel_llr(input int y, input int k, input int w, input int axis_bits = 4);
    int     distance [4];
    int     boundary;
    longint level;
    boundary = 96 << (axis_bits - 1);
    distance[0] = -y;
    distance[1] = (y < 0 ? -y : y) - boundary;
    distance[2] = (distance[1] < 0 ? -distance[1] : distance[1]) - boundary / 2;
    distance[3] = (distance[2] < 0 ? -distance[2] : distance[2]) - boundary / 4;
    level = (longint'(distance[k]) * longint'(w) + 64'sd32768) >>> 16;
    return level > 15 ? 15 : level < -15 ? -15 : int'(level);
  endfunction

  function automatic int sample_of(input int field);
    return field >= 2048 ? field - 4096 : field;
  endfunction

  // Shift tables of both codes, -1 for no block. They are read from the
  // packages once, because Verilator inlines the package functions at every
  // call and the reference below is itself inlined at every frame push.
  int code_shifts [2][6][24];

  task automatic load_code_shifts();
    for (int row = 0; row < 6; row++)
      for (int column = 0; column < 24; column++) begin
        code_shifts[0][row][column] = row < code_r56_pkg::ROWS ? code_r56_pkg::shift(row, column) : -1;
        code_shifts[1][row][column] = code_r34_pkg::shift(row, column);
      end
  endtask

  // Codeword bit j lies on symbol j / b, the first k bits of a symbol on
  // the I axis and the rest on Q.
  task automatic reference_frame(inout frame_t f);
    bit hard [2304];
    int rows;
    int axis_bits;
    axis_bits = 4 - f.modulation;
    f.magnitude_sum = 0;
    for (int s = 0; s < f.symbols; s++)
      for (int k = 0; k < 2 * axis_bits; k++) begin
        int value;
        int j;
        j = 2 * axis_bits * s + k;
        value = channel_llr(sample_of(k < axis_bits ? (f.symbol[s] >> 12) & 12'hFFF : f.symbol[s] & 12'hFFF),
                            k % axis_bits, f.weight, axis_bits);
        f.llr[j]  = value;
        hard[j]   = value < 0;
        f.magnitude_sum += value < 0 ? -value : value;
      end
    f.syndrome_weight = 0;
    rows = f.code == 1 ? code_r34_pkg::ROWS : code_r56_pkg::ROWS;
    for (int row = 0; row < rows; row++)
      for (int check = 0; check < 96; check++) begin
        bit parity;
        bit erased;
        int shift;
        parity = 1'b0;
        erased = 1'b0;
        for (int column = 0; column < 24; column++) begin
          shift = code_shifts[f.code == 1][row][column];
          if (shift >= 0) begin
            parity ^= hard[column*96 + (check + shift) % 96];
            erased |= f.llr[column*96 + (check + shift) % 96] == 0;
          end
        end
        // a zero LLR among the inputs counts the check as failed
        f.syndrome_weight += int'(parity | erased);
      end
  endtask

  function automatic logic [7:0] header_crc(input logic [7:0] bytes [5]);
    logic [7:0] crc;
    crc = 8'hFF;
    foreach (bytes[n])
      for (int b = 7; b >= 0; b--) begin
        logic feedback;
        feedback = crc[7] ^ bytes[n][b];
        crc = crc << 1;
        if (feedback) crc ^= 8'h07;
      end
    return crc;
  endfunction

  function automatic logic [15:0] payload_crc(input logic [7:0] bytes [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[n])
      for (int b = 7; b >= 0; b--) begin
        logic feedback;
        feedback = crc[15] ^ bytes[n][b];
        crc = crc << 1;
        if (feedback) crc ^= 16'h1021;
      end
    return crc;
  endfunction

  // ==========================================================================
  // Schedule construction
  // ==========================================================================
  localparam int PERIOD_BYTES = 1152;
  localparam int FRAME_BYTES  = 874;

  // link bytes per period and per frame of each modulation
  function automatic int period_of(input int modulation);
    return 4 * mod_symbols(2'(modulation));
  endfunction

  function automatic int frame_of(input int modulation);
    return 3 * mod_symbols(2'(modulation)) + 10;
  endfunction

  real        byte_period [2];
  real        next_time   [2];
  int         idle_phase  [2];
  logic [7:0] idle_bytes  [4] = '{8'hF0, 8'hFF, 8'h00, 8'hF0};

  // Relock limits. At 256-QAM the measured spread is far below the limit.
  // At 16-QAM and QPSK the limit is the specification's training pass bound
  // of that modulation, a codeword period to the next header, and the reset
  // hold.
  localparam longint RELOCK_LIMIT       = 250_000_000;
  localparam longint RELOCK_LIMIT_QAM16 = 331_700_000;
  localparam longint RELOCK_LIMIT_QPSK  = 377_800_000;

  // reset request windows, and windows in which the link must lose lock
  longint reset_from  [2][$];
  longint reset_to    [2][$];
  longint unlock_from [2][$];
  longint unlock_to   [2][$];
  int     unlock_seen [2][$];
  longint unlock_limit [2][$];

  task automatic push_byte(input int branch, input logic [7:0] value);
    if (branch == 0) begin
      frontend_a.byte_time.push_back(longint'(next_time[branch]));
      frontend_a.byte_value.push_back(value);
    end else begin
      frontend_b.byte_time.push_back(longint'(next_time[branch]));
      frontend_b.byte_value.push_back(value);
    end
    next_time[branch] += byte_period[branch];
  endtask

  function automatic longint byte_count(input int branch);
    return branch == 0 ? longint'(frontend_a.byte_time.size()) : longint'(frontend_b.byte_time.size());
  endfunction

  function automatic longint time_of_byte(input int branch, input longint n);
    return branch == 0 ? frontend_a.byte_time[n] : frontend_b.byte_time[n];
  endfunction

  task automatic push_idle(input int branch, input int count);
    for (int n = 0; n < count; n++) begin
      push_byte(branch, idle_bytes[idle_phase[branch]]);
      idle_phase[branch] = (idle_phase[branch] + 1) % 4;
    end
  endtask

  task automatic clock_gap(input int branch, input longint duration);
    next_time[branch] += real'(duration);
  endtask

  // symbols: random levels with noise, the all-zero codeword, or that
  // codeword with a few flipped bits
  localparam int DATA_RANDOM = 0;
  localparam int DATA_ZERO   = 1;
  localparam int DATA_FLIPS  = 2;

  function automatic int noisy_sample(input int level, input int sigma, input int axis_bits = 4);
    int noise;
    int value;
    noise = 0;
    for (int n = 0; n < 4; n++)
      noise += int'($urandom_range(0, 2 * sigma)) - sigma;
    value = (2 * level - ((1 << axis_bits) - 1)) * 96 + noise;
    if ($urandom_range(0, 99) == 0)
      value = $urandom_range(0, 1) == 1 ? 2047 : -2048;
    return value > 2047 ? 2047 : value < -2048 ? -2048 : value;
  endfunction

  // sigma from W = 2A / sigma^2 in 16 fractional bits
  function automatic int sigma_of(input int weight);
    return int'($sqrt(192.0 * 65536.0 / real'(weight > 0 ? weight : 1)));
  endfunction

  // A frame of S symbols is the sync word, the header, 3S symbol bytes and
  // the payload CRC; period_bytes runs from its first byte to the next
  // frame's.
  task automatic push_frame(input int branch, input int seq, input int code, input int weight,
                            input bit header_error, input bit payload_error,
                            input int data_kind, input int period_bytes,
                            input int gap_after_byte, input longint gap_duration,
                            input int modulation = 0, input int next_modulation = 0);
    frame_t     f;
    logic [7:0] header [5];
    logic [7:0] payload [$];
    logic [7:0] frame_bytes [$];
    int         sigma;
    int         axis_bits;
    int         levels;
    int         frame_length;

    f.seq             = seq & 16'hFFFF;
    f.code            = code;
    f.modulation      = modulation;
    f.next_modulation = next_modulation;
    f.symbols         = int'(mod_symbols(2'(modulation)));
    f.weight          = weight;
    f.header_error    = header_error;
    f.payload_error   = payload_error;
    sigma             = sigma_of(weight);
    axis_bits         = 4 - modulation;
    levels            = 1 << axis_bits;
    frame_length      = 3 * f.symbols + 10;

    for (int s = 0; s < f.symbols; s++) begin
      int i;
      int q;
      if (data_kind == DATA_RANDOM) begin
        i = noisy_sample(int'($urandom_range(0, levels - 1)), sigma, axis_bits);
        q = noisy_sample(int'($urandom_range(0, levels - 1)), sigma, axis_bits);
      end else begin
        i = -(levels - 1) * 96 + int'($urandom_range(0, 60)) - 30;
        q = -(levels - 1) * 96 + int'($urandom_range(0, 60)) - 30;
        if (data_kind == DATA_FLIPS && s % 37 == 5)
          i = (levels - 1) * 96;
      end
      f.symbol[s] = ((i & 12'hFFF) << 12) | (q & 12'hFFF);
    end
    reference_frame(f);

    header[0] = 8'(f.seq >> 8);
    header[1] = 8'(f.seq);
    header[2] = {4'(code), 2'(next_modulation), 2'(modulation)};
    header[3] = 8'(weight >> 8);
    header[4] = 8'(weight);
    for (int s = 0; s < f.symbols; s++) begin
      payload.push_back(8'(f.symbol[s] >> 16));
      payload.push_back(8'(f.symbol[s] >> 8));
      payload.push_back(8'(f.symbol[s]));
    end

    frame_bytes.push_back(8'h47);
    frame_bytes.push_back(8'hB8);
    for (int n = 0; n < 5; n++) frame_bytes.push_back(header[n]);
    frame_bytes.push_back(header_crc(header) ^ (header_error ? 8'h01 : 8'h00));
    foreach (payload[n]) frame_bytes.push_back(payload[n]);
    begin
      logic [15:0] crc;
      crc = payload_crc(payload) ^ (payload_error ? 16'h0100 : 16'h0000);
      frame_bytes.push_back(crc[15:8]);
      frame_bytes.push_back(crc[7:0]);
    end

    f.first_byte = byte_count(branch);
    for (int n = 0; n < frame_length; n++) begin
      push_byte(branch, frame_bytes[n]);
      if (n == gap_after_byte)
        clock_gap(branch, gap_duration);
    end
    f.t_first       = time_of_byte(branch, f.first_byte);
    f.t_last_symbol = time_of_byte(branch, f.first_byte + frame_length - 3) +
                      (branch == 0 ? frontend_a.half_period : frontend_b.half_period);
    f.t_end         = time_of_byte(branch, f.first_byte + frame_length - 1);
    frames[branch].push_back(f);
    push_idle(branch, period_bytes - frame_length);
  endtask

  // A frame of the given modulation followed by the air gap before the next
  // frame, whose modulation it announces: the next frame's period less its
  // length, or the shortest gap of 16 bytes.
  task automatic push_profile(input int branch, input int seq, input int code, input int modulation,
                              input int next_modulation, input bit header_error = 1'b0,
                              input bit short_gap = 1'b0);
    int weights [5] = '{31457, 7864, 3495, 1258, 60000};
    int gap;
    gap = short_gap ? 16 : period_of(next_modulation) - frame_of(next_modulation);
    push_frame(branch, seq, code, weights[$urandom_range(0, 4)], header_error, 1'b0, DATA_RANDOM,
               frame_of(modulation) + gap, -1, 0, modulation, next_modulation);
  endtask

  task automatic push_normal(input int branch, input int seq);
    int weights [5] = '{31457, 7864, 3495, 1258, 60000};
    push_frame(branch, seq, 0, weights[$urandom_range(0, 4)], 1'b0, 1'b0, DATA_RANDOM,
               PERIOD_BYTES, -1, 0);
  endtask

  longint period_time;

  // window in which branch B's descriptors are not popped
  longint hold_from = -1;
  longint hold_to   = -1;

  function automatic bit holding(input int branch);
    return branch == 1 && $time >= hold_from && $time < hold_to;
  endfunction

  function automatic longint now_schedule(input int branch);
    return longint'(next_time[branch]);
  endfunction

  // --------------------------------------------------------------------------
  // Branch A: training, the wrap, every acceptance case, header failures,
  // a hunt timeout and a clock stop with its domain reset
  // --------------------------------------------------------------------------
  int seq_a;
  int seq_b;

  bit alternate;
  int timing_steps;
  int short_gap_min;
  int short_gap_max;

  task automatic build_branch_a();
    int seq;
    longint t;
    seq = 65450;

    // Training starts during frames only 30 idle bytes apart, so a step's
    // lanes often match just before a frame begins and the step must start
    // its measurement again.
    for (int k = 0; k < 30; k++) begin
      push_frame(0, seq, 0, 7864, 1'b0, 1'b0, DATA_RANDOM, FRAME_BYTES + 30, -1, 0);
      seq++;
    end
    for (int k = 0; k < 60; k++) begin
      if (k == 45)
        push_frame(0, seq, 0, 7864, 1'b0, 1'b0, DATA_ZERO, PERIOD_BYTES, -1, 0);
      else if (k == 46)
        push_frame(0, seq, 0, 7864, 1'b0, 1'b0, DATA_FLIPS, PERIOD_BYTES, -1, 0);
      else
        push_normal(0, seq);
      seq++;
    end

    // acceptance cases
    push_frame(0, seq, 0, 7864, 1'b1, 1'b0, DATA_RANDOM, PERIOD_BYTES, -1, 0);   // header CRC error
    seq++;
    push_normal(0, seq);                                                          // slot advances by 1
    seq++;
    push_frame(0, seq, 0, 7864, 1'b0, 1'b1, DATA_RANDOM, PERIOD_BYTES, -1, 0);   // payload CRC error
    push_normal(0, seq);                                                          // repeated sequence
    push_normal(0, seq - 10);                                                     // older sequence
    seq++;
    push_frame(0, seq, 2, 7864, 1'b0, 1'b0, DATA_RANDOM, PERIOD_BYTES, -1, 0);   // unknown code
    push_frame(0, seq, 1, 7864, 1'b0, 1'b0, DATA_RANDOM, PERIOD_BYTES, -1, 0);   // code 1
    seq += 4;
    push_normal(0, seq);                                                          // gap of three
    seq += 30000;
    push_normal(0, seq);                                                          // newer by 30000
    push_normal(0, seq + 40000);                                                  // older by 25536
    seq++;
    push_normal(0, seq);

    // four header failures in a row, then frames with older numbers; the
    // first one seen after the new lock is accepted regardless
    for (int k = 0; k < 4; k++)
      push_frame(0, seq + 1 + k, 0, 7864, 1'b1, 1'b0, DATA_RANDOM, PERIOD_BYTES, -1, 0);
    seq -= 1000;
    for (int k = 0; k < 45; k++) begin
      push_normal(0, seq);
      seq++;
    end

    // eight periods of bytes that hold neither a sync word nor the idle
    // cycle, as a slipped alignment gives, so the hunt of 8,192 bytes times
    // out; idle bytes alone no longer do
    t = now_schedule(0);
    for (int n = 0; n < 8 * PERIOD_BYTES; n++)
      push_byte(0, 8'($urandom_range(8'h80, 8'hEF)));
    push_idle(0, 32);
    unlock_from[0].push_back(t);
    unlock_to[0].push_back(now_schedule(0));
    unlock_seen[0].push_back(0);
    unlock_limit[0].push_back(RELOCK_LIMIT);
    seq += 3;
    for (int k = 0; k < 45; k++) begin
      push_normal(0, seq);
      seq++;
    end

    // forwarded clock stops for 5 us in the middle of a frame; the reset
    // request is held as the clock monitor would hold it
    t = now_schedule(0) + 400 * 10000;
    push_frame(0, seq, 0, 7864, 1'b0, 1'b0, DATA_RANDOM, PERIOD_BYTES, 400, 64'd5_000_000);
    seq++;
    reset_from[0].push_back(t + 1_000_000);
    reset_to[0].push_back(t + 7_000_000);
    unlock_from[0].push_back(t);
    unlock_to[0].push_back(t + 7_000_000);
    unlock_seen[0].push_back(0);
    unlock_limit[0].push_back(RELOCK_LIMIT);
    for (int k = 0; k < 45; k++) begin
      push_normal(0, seq);
      seq++;
    end

    // Eight domain resets, each followed by training on frames with far-end
    // timing steps, which shorten the gap after frame 1 + pass to 22 + pass
    // idle bytes and, with +timing_steps=2, the gap after frame 6 + pass to
    // 29 - pass. The step that a short gap meets started in the gap before
    // that frame, so its timer stands near 900 cycles, and a gap that ends
    // during its grace or guard must restart it before the timeout falls in
    // the next frame. A ninth reset trains through one gap of 16 bytes after
    // frame 3, in which no lane can match. +alternate_gaps instead alternates
    // normal gaps with gaps of +short_gap_min to +short_gap_max bytes (16 to
    // 30) in the first eight.
    alternate = $test$plusargs("alternate_gaps");
    if (!$value$plusargs("timing_steps=%d", timing_steps)) timing_steps = 1;
    if (!$value$plusargs("short_gap_min=%d", short_gap_min)) short_gap_min = 16;
    if (!$value$plusargs("short_gap_max=%d", short_gap_max)) short_gap_max = 30;
    for (int pass = 0; pass < 9; pass++) begin
      t = now_schedule(0) + 200 * 10000;
      reset_from[0].push_back(t);
      reset_to[0].push_back(t + 1_000_000);
      unlock_from[0].push_back(t);
      unlock_to[0].push_back(t + 1_000_000);
      unlock_seen[0].push_back(0);
      unlock_limit[0].push_back(RELOCK_LIMIT);
      for (int k = 0; k < 22; k++) begin
        int gap;
        if (pass == 8)
          gap = k == 3 ? 16 : PERIOD_BYTES - FRAME_BYTES;
        else if (alternate)
          gap = k % 2 == 0 ? PERIOD_BYTES - FRAME_BYTES : int'($urandom_range(short_gap_min, short_gap_max));
        else
          gap = k == 1 + pass ? 22 + pass
              : timing_steps > 1 && k == 6 + pass ? 29 - pass
              : PERIOD_BYTES - FRAME_BYTES;
        push_frame(0, seq, 0, 7864, 1'b0, 1'b0, DATA_RANDOM, FRAME_BYTES + gap, -1, 0);
        seq++;
      end
    end

    // Header errors at QPSK: one alone, then three in a row. The next sync
    // word lies about 4,600 bytes after each, inside the hunt limit, so the
    // link must keep its lock.
    push_profile(0, seq, 0, 0, 3);
    seq++;
    for (int k = 0; k < 10; k++) begin
      push_profile(0, seq, k % 2, 3, 3, k == 2 || (k >= 5 && k <= 7));
      seq++;
    end

    // Domain resets at QPSK and at 16-QAM, each followed by training through
    // frames of that modulation. Steps and lock waits now meet frames longer
    // than their timeout.
    for (int pass = 0; pass < 6; pass++) begin
      int modulation;
      modulation = pass < 3 ? 3 : 2;
      t = now_schedule(0) + (200 + 300 * pass) * 10000;
      reset_from[0].push_back(t);
      reset_to[0].push_back(t + 1_000_000);
      unlock_from[0].push_back(t);
      unlock_to[0].push_back(t + 1_000_000);
      unlock_seen[0].push_back(0);
      unlock_limit[0].push_back(modulation == 3 ? RELOCK_LIMIT_QPSK : RELOCK_LIMIT_QAM16);
      for (int k = 0; k < (modulation == 3 ? 12 : 20); k++) begin
        push_profile(0, seq, k % 3 == 2, modulation, pass == 2 && k == 11 ? 2 : modulation);
        seq++;
      end
    end
    push_profile(0, seq, 0, 2, 0);
    seq++;
    seq_a = seq;
  endtask

  // --------------------------------------------------------------------------
  // Branch B: large lane skew, a domain reset mid-frame, the acceptance
  // timeout, and the same sequence numbers as A early on
  // --------------------------------------------------------------------------
  task automatic build_branch_b();
    int seq;
    longint t;
    seq = 65480;
    push_idle(1, 330 + 30 * (FRAME_BYTES + 30));
    for (int k = 0; k < 64; k++) begin
      if (k == 50)
        push_frame(1, seq, 0, 7864, 1'b0, 1'b0, DATA_FLIPS, PERIOD_BYTES, -1, 0);
      else
        push_normal(1, seq);
      seq++;
    end

    // domain reset in the middle of a payload
    t = now_schedule(1) + 500 * 10000;
    push_normal(1, seq);
    seq++;
    reset_from[1].push_back(t);
    reset_to[1].push_back(t + 1_000_000);
    unlock_from[1].push_back(t);
    unlock_to[1].push_back(t + 1_000_000);
    unlock_seen[1].push_back(0);
    unlock_limit[1].push_back(RELOCK_LIMIT);
    for (int k = 0; k < 45; k++) begin
      push_normal(1, seq);
      seq++;
    end

    // 33 frames with a stale number at 1,160 bytes apart; the 32nd is more
    // than 36,864 cycles after the last acceptance and is accepted
    for (int k = 0; k < 33; k++)
      push_frame(1, seq - 5, 0, 3495, 1'b0, 1'b0, DATA_RANDOM, 1160, -1, 0);

    // clk_dec stops popping B for twelve periods, so the descriptor FIFO
    // fills and the later descriptors are dropped
    for (int k = 0; k < 32; k++) begin
      if (k == 4)
        hold_from = now_schedule(1);
      if (k == 16)
        hold_to = now_schedule(1);
      push_normal(1, seq);
      seq++;
    end

    // Mixed codes: rate-3/4 runs, single frames of either code between
    // them, the zero codeword and its flipped form at rate 3/4, and frames
    // at the shortest gap of 16 idle bytes, which brings a new frame's code
    // closest to the previous frame's last symbols.
    for (int k = 0; k < 48; k++) begin
      int code;
      int kind;
      int gap;
      int weights [5] = '{31457, 7864, 3495, 1258, 60000};
      code = k < 6 || (k >= 20 && k % 3 != 0) || (k >= 36 && k % 2 == 1) ? 1 : 0;
      kind = k == 2 ? DATA_ZERO : k == 3 || k == 40 ? DATA_FLIPS : DATA_RANDOM;
      gap  = k >= 30 ? 16 : PERIOD_BYTES - FRAME_BYTES;
      push_frame(1, seq, code, weights[$urandom_range(0, 4)], 1'b0, 1'b0, kind, FRAME_BYTES + gap, -1, 0);
      seq++;
    end

    // A change of modulation at every frame, through every ordered pair of
    // modulations, with both codes; the second time through every gap is the
    // shortest, which brings a frame's modulation closest to the previous
    // frame's last symbols.
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 16; k++) begin
        int order [17] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};
        push_profile(1, seq, (k + round) % 2, order[k], order[k + 1], 1'b0, round == 1);
        seq++;
      end
    push_idle(1, PERIOD_BYTES);
    seq_b = seq;
  endtask

  // ==========================================================================
  // Acceptance model, driven by the frames the framer actually synchronizes on
  // ==========================================================================
  bit     model_locked        [2];
  bit     model_ever_accepted [2];
  int     model_last_seq      [2];
  int     model_last_slot     [2];
  bit     model_pushed_valid  [2];
  int     model_pushed_slot   [2];
  int     model_failures      [2];
  longint model_accept_index  [2];
  int     next_frame          [2];
  int     accepted_count      [2];
  int     rejected_count      [2];
  int     failure_count       [2];
  int     timeout_accepts     [2];
  int     lock_accepts        [2];
  bit     expect_unlock       [2];
  longint expect_unlock_time  [2];

  task automatic frame_seen(input int branch);
    longint now;
    int     index;
    frame_t f;
    bit     timeout;
    bit     newer;
    int     difference;
    bit     accept;
    longint crc_index;

    now   = $time;
    index = -1;
    while (next_frame[branch] < frames[branch].size() &&
           frames[branch][next_frame[branch]].t_first < now - 600_000)
      next_frame[branch]++;
    if (next_frame[branch] < frames[branch].size() &&
        frames[branch][next_frame[branch]].t_first <= now)
      index = next_frame[branch];
    if (index < 0)
      return;   // a sync pattern inside payload data
    next_frame[branch]++;
    f = frames[branch][index];

    if (f.header_error) begin
      failure_count[branch]++;
      model_failures[branch]++;
      if (model_failures[branch] == 4) begin
        model_failures[branch] = 0;
        expect_unlock[branch]      = 1'b1;
        expect_unlock_time[branch] = now + 200_000;
      end
      return;
    end
    model_failures[branch] = 0;

    crc_index  = f.first_byte + 7;
    timeout    = crc_index - model_accept_index[branch] - 1 >= 36864;
    difference = (f.seq - model_last_seq[branch]) & 16'hFFFF;
    newer      = difference != 0 && difference < 32768;
    accept     = (f.code == 0 || f.code == 1) && (!model_locked[branch] || timeout || newer);

    if (accept) begin
      expected_t e;
      int slot;
      slot = !model_ever_accepted[branch] ? 0 : (model_last_slot[branch] + 1) % 21;
      if (model_locked[branch] && !newer)
        timeout_accepts[branch]++;
      if (!model_locked[branch])
        lock_accepts[branch]++;
      model_last_slot[branch]     = slot;
      model_last_seq[branch]      = f.seq;
      model_ever_accepted[branch] = 1'b1;
      model_accept_index[branch]  = crc_index;
      e.frame      = index;
      e.slot       = slot;
      e.payload_ok = !f.payload_error;
      expected[branch].push_back(e);
      accepted_count[branch]++;
    end else begin
      rejected_count[branch]++;
    end
    model_locked[branch] = 1'b1;
  endtask

  // frames cut by a reset never produce a descriptor
  task automatic reset_applied(input int branch, input longint t);
    model_locked[branch]   = 1'b0;
    model_failures[branch] = 0;
    while (expected[branch].size() > 0 &&
           frames[branch][expected[branch][$].frame].t_end > t - 200_000) begin
      $display("NOTE %0t ps: branch %0d frame seq %0d cut by reset", $time, branch,
               frames[branch][expected[branch][$].frame].seq);
      void'(expected[branch].pop_back());
    end
    // the slot counter returns to the last descriptor's slot
    if (expected[branch].size() > 0) begin
      model_last_slot[branch]     = expected[branch][$].slot;
      model_ever_accepted[branch] = 1'b1;
    end else begin
      model_last_slot[branch]     = model_pushed_slot[branch];
      model_ever_accepted[branch] = model_pushed_valid[branch];
    end
  endtask

  // ==========================================================================
  // Monitors in the receive domains
  // ==========================================================================
  int  header_state [2];
  bit  locked_previous [2];
  bit  activity_previous [2] = '{1'b1, 1'b1};
  int  activity_errors [2];
  longint lock_time   [2][$];
  longint unlock_time [2][$];

  function automatic bit in_window(input int branch, input longint t);
    foreach (unlock_from[branch][n])
      if (t >= unlock_from[branch][n] && t <= unlock_to[branch][n] + 1_000_000) begin
        unlock_seen[branch][n]++;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Each trained lane must sample at least EYE_MARGIN from a data
  // transition. The sampling point lies clock_delay - skew - 25 ps x tap
  // after the lane's transition at the pins, modulo one bit of 5 ns.
  localparam int EYE_MARGIN = 1400;

  int eye_low [2] = '{5000, 5000};

  task automatic check_eye(input int branch);
    logic [31:0] status;
    string       margins;
    status  = training_status[branch];
    margins = "";
    for (int lane = 0; lane < 4; lane++) begin
      int tap;
      int skew;
      int point;
      int margin;
      tap   = branch == 0 ? int'(branch_a.link.trainer.tap[lane]) : int'(branch_b.link.trainer.tap[lane]);
      skew  = branch == 0 ? int'(branch_a.link.trainer.lane_skew[lane])
                          : int'(branch_b.link.trainer.lane_skew[lane]);
      point = branch == 0 ? frontend_a.clock_delay - frontend_a.skew[lane]
                          : frontend_b.clock_delay - frontend_b.skew[lane];
      point = ((point - 25 * tap) % 5000 + 5000) % 5000;
      margin = point < 2500 ? point : 5000 - point;
      margins = {margins, $sformatf(" %0d", margin)};
      if (margin < eye_low[branch])
        eye_low[branch] = margin;
      if (margin < EYE_MARGIN)
        fail($sformatf("branch %0d lane %0d tap %0d samples %0d ps from a transition", branch, lane,
                       tap, margin));
      if (int'(status[8 + 3*lane +: 3]) != skew)
        fail($sformatf("branch %0d training status shows lane %0d delay %0d, trainer %0d", branch, lane,
                       status[8 + 3*lane +: 3], skew));
      if (lane == 0 && int'(status[26:20]) != tap)
        fail($sformatf("branch %0d training status shows tap %0d, trainer %0d", branch, status[26:20], tap));
    end
    begin
      int smallest;
      smallest = 127;
      for (int lane = 0; lane < 4; lane++) begin
        int start;
        int length;
        int tap;
        start  = branch == 0 ? int'(branch_a.link.trainer.best_start[lane]) : int'(branch_b.link.trainer.best_start[lane]);
        length = branch == 0 ? int'(branch_a.link.trainer.best_length[lane])
                             : int'(branch_b.link.trainer.best_length[lane]);
        tap    = branch == 0 ? int'(branch_a.link.trainer.tap[lane]) : int'(branch_b.link.trainer.tap[lane]);
        if (start != 0 && tap + 4 - 4 * start < smallest)
          smallest = tap + 4 - 4 * start;
        if (start + length != 32 && 4 * (start + length) - tap < smallest)
          smallest = 4 * (start + length) - tap;
      end
      if (int'(status[31:27]) != smallest / 4)
        fail($sformatf("branch %0d training status shows margin %0d steps, runs give %0d", branch, status[31:27],
                       smallest / 4));
    end
    if (status[3:0] != 4'd11 || status[7:4] == 4'd0)
      fail($sformatf("branch %0d training status %08h at lock, expected state 11 and a pass count", branch,
                     status));
    $display("NOTE branch %0d sampling points from a transition (ps):%s, status %08h", branch, margins, status);
  endtask

  // Every step of a completed sweep whose sampling point lies at least
  // SWEEP_CLEAR from a lane's transition must be in the good map; a hole
  // there means a step was judged outside an idle gap.
  localparam int SWEEP_CLEAR = 200;

  int sweeps_checked [2];

  task automatic check_sweep(input int branch);
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] map;
      map = branch == 0 ? branch_a.link.trainer.good_map[lane] : branch_b.link.trainer.good_map[lane];
      for (int step = 0; step < 32; step++) begin
        int point;
        int distance;
        point = branch == 0 ? frontend_a.clock_delay - frontend_a.skew[lane]
                            : frontend_b.clock_delay - frontend_b.skew[lane];
        point = ((point - 100 * step) % 5000 + 5000) % 5000;
        distance = point < 2500 ? point : 5000 - point;
        if (distance >= SWEEP_CLEAR && !map[step])
          fail($sformatf("branch %0d lane %0d step %0d judged bad %0d ps from a transition, map %08h", branch,
                         lane, step, distance, map));
      end
    end
    sweeps_checked[branch]++;
  endtask

  // Checks start once the power-up reset has reached every register, so
  // that a run with random initial values is judged the same way.
  int rx_edges [2];

  // LLR port: every symbol of an accepted frame against the reference, and
  // never two symbols less than three cycles apart
  int llr_frame   [2] = '{-1, -1};
  int llr_symbol  [2];
  int llr_symbols [2];
  int llr_spacing [2] = '{100, 100};

  task automatic llr_seen(input int branch, input logic [39:0] value);
    if (llr_spacing[branch] < 3)
      fail($sformatf("branch %0d llr_valid %0d cycles after the previous one", branch, llr_spacing[branch]));
    llr_spacing[branch] = 0;
    if (llr_frame[branch] < 0 || llr_symbol[branch] >= SYMBOLS) begin
      fail($sformatf("branch %0d llr_valid outside an accepted frame", branch));
      return;
    end
    for (int k = 0; k < 8; k++) begin
      int want;
      int got;
      want = frames[branch][llr_frame[branch]].llr[8*llr_symbol[branch] + k];
      got  = int'(signed'(value[5*k +: 5]));
      if (got != want) begin
        fail($sformatf("branch %0d seq %0d symbol %0d LLR %0d: %0d, expected %0d", branch,
                       frames[branch][llr_frame[branch]].seq, llr_symbol[branch], k, got, want));
        break;
      end
    end
    llr_symbol[branch]++;
    llr_symbols[branch]++;
  endtask

  for (genvar branch = 0; branch < 2; branch++) begin : monitors
    int state_now;
    bit frame_begin_now;

    always @(posedge rx_clk[branch]) begin
      rx_edges[branch]++;
      llr_spacing[branch]++;
      frame_begin_now = branch == 0 ? branch_a.frame_begin : branch_b.frame_begin;
      if (rx_edges[branch] > 8 && llr_valid[branch])
        llr_seen(branch, llr[branch]);
      if (rx_edges[branch] > 8 && frame_begin_now) begin
        llr_frame[branch]  = expected[branch].size() > 0 ? expected[branch][$].frame : -1;
        llr_symbol[branch] = 0;
      end
      if (branch == 0)
        state_now = int'(branch_a.link.framer.state);
      else
        state_now = int'(branch_b.link.framer.state);

      if (state_now == 1 && header_state[branch] != 1)
        frame_seen(branch);
      header_state[branch] = state_now;

      // activity flips on every receive clock edge, reset or not
      if (activity_toggle[branch] == activity_previous[branch])
        activity_errors[branch]++;
      activity_previous[branch] = activity_toggle[branch];

      if (rx_edges[branch] > 8 && (branch == 0 ? branch_a.link.trainer.state : branch_b.link.trainer.state) == 4 &&
          (branch == 0 ? branch_a.link.trainer.timer : branch_b.link.trainer.timer) == 0)
        check_sweep(branch);
      if (rx_edges[branch] > 8 && link_locked[branch] && !locked_previous[branch]) begin
        lock_time[branch].push_back($time);
        $display("NOTE %0t ps: branch %0d locked", $time, branch);
        check_eye(branch);
      end
      if (rx_edges[branch] > 8 && !link_locked[branch] && locked_previous[branch]) begin
        $display("NOTE %0t ps: branch %0d lost lock", $time, branch);
        unlock_time[branch].push_back($time);
        if (expect_unlock[branch])
          expect_unlock[branch] = 1'b0;
        else if (!in_window(branch, $time))
          fail($sformatf("branch %0d lost lock unexpectedly", branch));
        model_locked[branch] = 1'b0;
      end
      locked_previous[branch] = link_locked[branch];

      if (expect_unlock[branch] && $time > expect_unlock_time[branch]) begin
        fail($sformatf("branch %0d kept lock after four header failures", branch));
        expect_unlock[branch] = 1'b0;
      end
    end
  end

  // Timeouts of a training step or a lock wait that are measured again
  // because a long frame outlasted them
  int remeasured_steps [2];
  int remeasured_waits [2];

  for (genvar branch = 0; branch < 2; branch++) begin : remeasures
    int windows_previous;
    int windows_now;
    int state_now;
    always @(posedge rx_clk[branch]) begin
      windows_now = branch == 0 ? int'(branch_a.link.trainer.windows) : int'(branch_b.link.trainer.windows);
      state_now   = branch == 0 ? int'(branch_a.link.trainer.state) : int'(branch_b.link.trainer.state);
      if (windows_now == windows_previous + 1) begin
        if (state_now == 2)
          remeasured_steps[branch]++;
        else if (state_now == 8)
          remeasured_waits[branch]++;
      end
      windows_previous = windows_now;
    end
  end

  // reset requests from the schedule
  for (genvar branch = 0; branch < 2; branch++) begin : resets
    initial begin
      #1;
      foreach (reset_from[branch][n]) begin
        #(reset_from[branch][n] - $time);
        reset_request[branch] = 1'b1;
        reset_applied(branch, $time);
        #(reset_to[branch][n] - $time);
        reset_request[branch] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Descriptors and bank reads in clk_dec
  // ==========================================================================
  typedef struct {
    int source;
    int slot_a;
    int slot_b;
    int frame_a;
    int frame_b;
  } read_job_t;

  read_job_t read_jobs [$];
  int        stamp_min [2] = '{1 << 30, 1 << 30};
  int        stamp_max [2] = '{-(1 << 30), -(1 << 30)};
  int        descriptors_checked [2];
  int        rate_34_checked [2];
  int        code_switches [2];
  int        modulation_checked [2][4];
  int        modulation_switches [2];
  int        previous_modulation [2] = '{-1, -1};
  int        previous_code [2] = '{-1, -1};
  int        rate_34_weight_max;
  int        path_max [2];
  int        single_reads;
  int        summed_reads;
  int        recent_seq   [2] = '{-1, -1};
  int        recent_slot  [2];
  int        recent_frame [2];

  task automatic check_descriptor(input int branch, input descriptor_t d);
    expected_t e;
    frame_t    f;
    int        stamp_error;
    int        path_ticks;
    if (expected[branch].size() == 0) begin
      fail($sformatf("branch %0d descriptor seq %0d not expected", branch, d.seq));
      return;
    end
    e = expected[branch].pop_front();
    f = frames[branch][e.frame];
    model_pushed_slot[branch]  = e.slot;
    model_pushed_valid[branch] = 1'b1;
    if (f.code == 1) begin
      rate_34_checked[branch]++;
      if (f.syndrome_weight > rate_34_weight_max)
        rate_34_weight_max = f.syndrome_weight;
    end
    if (previous_code[branch] >= 0 && previous_code[branch] != f.code)
      code_switches[branch]++;
    previous_code[branch] = f.code;
    modulation_checked[branch][f.modulation]++;
    if (previous_modulation[branch] >= 0 && previous_modulation[branch] != f.modulation)
      modulation_switches[branch]++;
    previous_modulation[branch] = f.modulation;
    if (int'(d.modulation) != f.modulation || int'(d.next_modulation) != f.next_modulation)
      fail($sformatf("branch %0d descriptor seq %0d modulation %0d next %0d, expected %0d next %0d", branch,
                     d.seq, d.modulation, d.next_modulation, f.modulation, f.next_modulation));
    if (int'(d.seq) != f.seq || int'(d.slot) != e.slot || int'(d.code) != f.code ||
        d.payload_ok != e.payload_ok || int'(d.noise_weight) != f.weight ||
        int'(d.syndrome_weight) != f.syndrome_weight || int'(d.magnitude_sum) != f.magnitude_sum)
      fail($sformatf("branch %0d descriptor seq %0d slot %0d code %0d ok %0d W %0d sw %0d ms %0d, expected seq %0d slot %0d code %0d ok %0d W %0d sw %0d ms %0d",
                     branch, d.seq, d.slot, d.code, d.payload_ok, d.noise_weight, d.syndrome_weight,
                     d.magnitude_sum, f.seq, e.slot, f.code, e.payload_ok, f.weight,
                     f.syndrome_weight, f.magnitude_sum));
    // the stamp must lie within one tick of the launch of the last bit of
    // the last payload byte, in time base ticks
    stamp_error = int'(d.stamp) - ticks_at(f.t_last_symbol);
    if (stamp_error < stamp_min[branch]) stamp_min[branch] = stamp_error;
    if (stamp_error > stamp_max[branch]) stamp_max[branch] = stamp_error;
    if ($test$plusargs("stamps"))
      $display("STAMP %0d %0d %0d", branch, d.stamp, f.t_last_symbol);
    if (stamp_error != -1 && stamp_error != 0 && stamp_error != 1)
      fail($sformatf("branch %0d seq %0d stamp %0d, pin time %0d ticks", branch, d.seq, d.stamp,
                     ticks_at(f.t_last_symbol)));
    // the descriptor must be visible in clk_dec within the path bound,
    // except those held back by the clk_dec reset
    path_ticks = ticks_at($time) - int'(d.stamp);
    if (($time < DEC_RESET_FROM || $time > DEC_RESET_TO + 1_000_000) &&
        !(branch == 1 && $time >= hold_from && $time < hold_to + 2_000_000)) begin
      if (path_ticks > path_max[branch]) path_max[branch] = path_ticks;
      if (path_ticks > DESC_PATH_TICKS)
        fail($sformatf("branch %0d seq %0d descriptor %0d ticks after its stamp", branch, d.seq,
                       path_ticks));
    end
    descriptors_checked[branch]++;

    read_jobs.push_back('{source: branch, slot_a: branch == 0 ? e.slot : 0,
                          slot_b: branch == 1 ? e.slot : 0, frame_a: branch == 0 ? e.frame : -1,
                          frame_b: branch == 1 ? e.frame : -1});

    recent_seq[branch]   = f.seq;
    recent_slot[branch]  = e.slot;
    recent_frame[branch] = e.frame;
    if (recent_seq[1 - branch] == f.seq)
      read_jobs.push_back('{source: 2,
                            slot_a: branch == 0 ? e.slot : recent_slot[0],
                            slot_b: branch == 1 ? e.slot : recent_slot[1],
                            frame_a: branch == 0 ? e.frame : recent_frame[0],
                            frame_b: branch == 1 ? e.frame : recent_frame[1]});
  endtask

  // descriptor pops, and no descriptor offered while clk_dec is in reset
  int  first_cycle_pops;
  bit  dec_reset_previous;

  for (genvar branch = 0; branch < 2; branch++) begin : pops
    always @(posedge dec_clk) begin
      if (dec_reset && desc_valid[branch])
        fail($sformatf("branch %0d descriptor offered during the clk_dec reset", branch));
      if (desc_pop[branch])
        desc_pop[branch] <= 1'b0;
      else if (desc_valid[branch] && !dec_reset && !holding(branch)) begin
        if (dec_reset_previous)
          first_cycle_pops++;
        check_descriptor(branch, desc_data[branch]);
        desc_pop[branch] <= 1'b1;
      end
    end
  end

  always @(posedge dec_clk)
    dec_reset_previous <= dec_reset;

  // Write side of the crossing: nothing pushed in reset, and a push onto a
  // full FIFO only while B is held, flagged in the next cycle and counted.
  // The dropped descriptor is still in the framer's register then.
  bit push_full     [2];
  int drops_seen    [2];
  int drops_flagged [2];

  task automatic descriptor_dropped(input int branch, input descriptor_t d);
    drops_flagged[branch]++;
    if (!push_full[branch])
      fail($sformatf("branch %0d desc_dropped without a push onto a full FIFO", branch));
    for (int n = expected[branch].size() - 1; n >= 0; n--)
      if (frames[branch][expected[branch][n].frame].seq == int'(d.seq)) begin
        $display("NOTE %0t ps: branch %0d descriptor seq %0d dropped, FIFO full", $time, branch, d.seq);
        expected[branch].delete(n);
        return;
      end
    fail($sformatf("branch %0d dropped descriptor seq %0d not expected", branch, d.seq));
  endtask

  always @(posedge rx_clk[0]) begin
    if (rx_edges[0] > 8 && desc_dropped[0])
      descriptor_dropped(0, branch_a.descriptor);
    else if (push_full[0])
      fail("branch 0 push onto a full FIFO not flagged");
    push_full[0] = 1'b0;
    if (rx_edges[0] > 8 && branch_a.descriptor_push) begin
      if (rx_reset[0])
        fail("branch 0 descriptor pushed in reset");
      if (branch_a.descriptor_fifo.write_full) begin
        fail("branch 0 descriptor pushed onto a full FIFO");
        drops_seen[0]++;
        push_full[0] = 1'b1;
      end
    end
  end

  always @(posedge rx_clk[1]) begin
    if (rx_edges[1] > 8 && desc_dropped[1])
      descriptor_dropped(1, branch_b.descriptor);
    else if (push_full[1])
      fail("branch 1 push onto a full FIFO not flagged");
    push_full[1] = 1'b0;
    if (rx_edges[1] > 8 && branch_b.descriptor_push) begin
      if (rx_reset[1])
        fail("branch 1 descriptor pushed in reset");
      if (branch_b.descriptor_fifo.write_full) begin
        if (!holding(1))
          fail("branch 1 descriptor pushed onto a full FIFO outside the hold");
        drops_seen[1]++;
        push_full[1] = 1'b1;
      end
    end
  end

  // one block column per cycle, each answer checked exactly three cycles on
  typedef struct {
    int     job;
    int     column;
    longint cycle;
  } issued_t;

  issued_t   issued [$];
  read_job_t active_jobs [$];
  int        active_column = -1;
  longint    dec_cycle = 0;

  always @(posedge dec_clk) begin
    dec_cycle <= dec_cycle + 1;

    if (issued.size() > 0 && issued[0].cycle + 4 == dec_cycle) begin
      issued_t   request;
      read_job_t job;
      request = issued.pop_front();
      job     = active_jobs[request.job];
      for (int position = 0; position < 96; position++) begin
        int bit_index;
        int want;
        int got;
        bit_index = request.column * 96 + position;
        want = (job.source != 1 ? frames[0][job.frame_a].llr[bit_index] : 0) +
               (job.source != 0 ? frames[1][job.frame_b].llr[bit_index] : 0);
        got  = int'(signed'(chan_rd_llr[6*position +: 6]));
        if (got != want) begin
          fail($sformatf("read source %0d slots %0d/%0d column %0d position %0d: %0d, expected %0d",
                         job.source, job.slot_a, job.slot_b, request.column, position, got, want));
          break;
        end
      end
    end

    chan_rd_en <= 1'b0;
    if (active_column < 0 && read_jobs.size() > 0) begin
      active_jobs.push_back(read_jobs.pop_front());
      active_column = 0;
    end
    if (active_column >= 0) begin
      read_job_t job;
      job = active_jobs[active_jobs.size() - 1];
      chan_rd_en     <= 1'b1;
      chan_rd_source <= 2'(job.source);
      chan_rd_slot_a <= 5'(job.slot_a);
      chan_rd_slot_b <= 5'(job.slot_b);
      chan_rd_column <= 5'(active_column);
      issued.push_back('{job: active_jobs.size() - 1, column: active_column, cycle: dec_cycle});
      active_column++;
      if (active_column == 24) begin
        active_column = -1;
        if (job.source == 2) summed_reads++; else single_reads++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  longint relock_max [2];

  initial begin
    byte_period[0] = 10000.0 * (1.0 + 80e-6);
    byte_period[1] = 10000.0 * (1.0 - 100e-6);
    next_time[0]   = 20_000.0;
    next_time[1]   = 3_300_000.0;
    idle_phase     = '{0, 2};

    frontend_a.half_period = longint'(byte_period[0] / 2.0);
    frontend_a.clock_delay = 1800;
    frontend_a.skew        = '{0, 350, -600, 550};
    frontend_a.jitter      = 200;
    frontend_b.half_period = longint'(byte_period[1] / 2.0);
    frontend_b.clock_delay = 3700;
    frontend_b.skew        = '{4200, 0, 1700, 3000};
    frontend_b.jitter      = 200;

    load_code_shifts();
    build_branch_a();
    build_branch_b();
    $display("NOTE schedule: branch A %0d frames to %0d us, branch B %0d frames to %0d us",
             frames[0].size(), now_schedule(0) / 1_000_000, frames[1].size(), now_schedule(1) / 1_000_000);

    frontend_a.start = 1'b1;
    frontend_b.start = 1'b1;

    #((now_schedule(0) > now_schedule(1) ? now_schedule(0) : now_schedule(1)) + 20_000_000);

    for (int branch = 0; branch < 2; branch++) begin
      $display("NOTE branch %0d: %0d accepted, %0d rejected, %0d header failures, %0d accepted on lock, %0d on timeout, %0d descriptors, taps %0d %0d %0d %0d",
               branch, accepted_count[branch], rejected_count[branch], failure_count[branch],
               lock_accepts[branch], timeout_accepts[branch], descriptors_checked[branch],
               branch == 0 ? branch_a.link.trainer.tap[0] : branch_b.link.trainer.tap[0],
               branch == 0 ? branch_a.link.trainer.tap[1] : branch_b.link.trainer.tap[1],
               branch == 0 ? branch_a.link.trainer.tap[2] : branch_b.link.trainer.tap[2],
               branch == 0 ? branch_a.link.trainer.tap[3] : branch_b.link.trainer.tap[3]);
      if (expected[branch].size() != 0)
        fail($sformatf("branch %0d: %0d expected descriptors never arrived", branch, expected[branch].size()));
      if (activity_errors[branch] != 0)
        fail($sformatf("branch %0d: activity toggle missed %0d edges", branch, activity_errors[branch]));
      // every loss of lock is followed by a new lock within one training
      // pass and a codeword period, plus the longest reset hold here
      foreach (unlock_time[branch][n]) begin
        longint relock;
        longint limit;
        relock = -1;
        foreach (lock_time[branch][m])
          if (relock < 0 && lock_time[branch][m] > unlock_time[branch][n])
            relock = lock_time[branch][m];
        if (relock >= 0 && relock - unlock_time[branch][n] > relock_max[branch])
          relock_max[branch] = relock - unlock_time[branch][n];
        if (relock >= 0)
          $display("NOTE branch %0d lock lost at %0d ns, regained %0d ns later", branch,
                   unlock_time[branch][n] / 1000, (relock - unlock_time[branch][n]) / 1000);
        limit = RELOCK_LIMIT;
        foreach (unlock_from[branch][m])
          if (unlock_time[branch][n] >= unlock_from[branch][m] &&
              unlock_time[branch][n] <= unlock_to[branch][m] + 1_000_000)
            limit = unlock_limit[branch][m];
        if (relock < 0 || relock - unlock_time[branch][n] > limit)
          fail($sformatf("branch %0d: no lock within %0d us of the loss at %0t ps", branch,
                         limit / 1_000_000, unlock_time[branch][n]));
      end
      foreach (unlock_seen[branch][n])
        if (unlock_seen[branch][n] != 1)
          fail($sformatf("branch %0d: lock lost %0d times in window %0d, once expected", branch,
                         unlock_seen[branch][n], n));
    end
    $display("NOTE closest sampling point to a transition: %0d ps on A, %0d ps on B", eye_low[0], eye_low[1]);
    $display("NOTE longest relock: %0d ns on A, %0d ns on B, %0d and %0d sweeps checked", relock_max[0] / 1000,
             relock_max[1] / 1000, sweeps_checked[0], sweeps_checked[1]);
    if (sweeps_checked[0] < 4 || sweeps_checked[1] < 2)
      fail("too few completed sweeps");
    $display("NOTE stamp error %0d to %0d ticks on A, %0d to %0d on B, descriptor path at most %0d and %0d ticks",
             stamp_min[0], stamp_max[0], stamp_min[1], stamp_max[1], path_max[0], path_max[1]);
    $display("NOTE %0d single reads, %0d summed reads, %0d pops right after the clk_dec reset",
             single_reads, summed_reads, first_cycle_pops);

    // every case must have been reached
    if (lock_accepts[0] < 4 || lock_accepts[1] < 2)
      fail("too few first-after-lock acceptances");
    if (timeout_accepts[1] != 1)
      fail("acceptance timeout not seen exactly once");
    if (descriptors_checked[0] < 100 || descriptors_checked[1] < 80)
      fail("too few descriptors");
    if (summed_reads < 20)
      fail("too few summed reads");
    if (read_jobs.size() != 0 || issued.size() != 0)
      fail("bank reads left over");
    if (first_cycle_pops < 1)
      fail("no descriptor popped in the first cycle after the clk_dec reset");
    $display("NOTE descriptors dropped: %0d seen, %0d flagged, count %0d on A and %0d on B",
             drops_seen[0] + drops_seen[1], drops_flagged[0] + drops_flagged[1], desc_dropped_count[0],
             desc_dropped_count[1]);
    if (drops_seen[1] < 2)
      fail("the held FIFO dropped fewer than two descriptors");
    if (int'(desc_dropped_count[1]) != drops_seen[1] || drops_flagged[1] != drops_seen[1])
      fail("descriptor drops not counted exactly");
    if (desc_dropped_count[0] != 0)
      fail("branch 0 counted a drop");
    if (llr_symbols[0] < 100 * 288 || llr_symbols[1] < 80 * 288)
      fail("too few LLR symbols checked on the llr port");
    $display("NOTE rate-3/4 descriptors: %0d on A, %0d on B, largest syndrome weight %0d; code switches %0d on A, %0d on B",
             rate_34_checked[0], rate_34_checked[1], rate_34_weight_max, code_switches[0], code_switches[1]);
    if (rate_34_checked[0] < 1 || rate_34_checked[1] < 20 || code_switches[1] < 15)
      fail("too few rate-3/4 descriptors or code switches");
    if (rate_34_weight_max <= 384)
      fail("no rate-3/4 syndrome weight above the rate-5/6 range");
    for (int branch = 0; branch < 2; branch++)
      $display("NOTE branch %0d descriptors by modulation: %0d 256-QAM, %0d 64-QAM, %0d 16-QAM, %0d QPSK, %0d changes",
               branch, modulation_checked[branch][0], modulation_checked[branch][1], modulation_checked[branch][2],
               modulation_checked[branch][3], modulation_switches[branch]);
    $display("NOTE timeouts measured again: %0d in training steps and %0d in lock waits on A, %0d and %0d on B",
             remeasured_steps[0], remeasured_waits[0], remeasured_steps[1], remeasured_waits[1]);
    if (modulation_checked[0][2] < 40 || modulation_checked[0][3] < 30 || modulation_switches[1] < 20)
      fail("too few 16-QAM or QPSK descriptors on A or modulation changes on B");
    if (remeasured_steps[0] < 1)
      fail("no training step on A met a frame longer than its timeout");
    for (int modulation = 0; modulation < 4; modulation++)
      if (modulation_checked[1][modulation] < 8)
        fail($sformatf("branch 1: only %0d descriptors of modulation %0d", modulation_checked[1][modulation],
                       modulation));
    if (failure_count[0] < 8)
      fail("too few header failures on A");

    if (errors == 0)
      $display("PASS tb_rx_branch");
    else
      $fatal(1, "FAIL tb_rx_branch: %0d errors", errors);
    $finish;
  end

endmodule
