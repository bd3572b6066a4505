// ============================================================================
// decoder_stub.sv
// Behavioural decoder with outcomes chosen per codeword and source
// ============================================================================

module decoder_stub #(
  parameter int CONTEXTS     = 2,
  parameter int CONTEXT_LOAD = 24,
  parameter int LONE_EXTRA   = 60
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [7:0]  job_tag,
  input  logic [1:0]  job_source,
  input  logic [3:0]  job_iter_limit,
  input  logic [3:0]  job_code,
  input  logic        abort_valid,
  input  logic [7:0]  abort_tag,

  output logic        done_valid,
  output logic [7:0]  done_tag,
  output logic        done_success,
  output logic        done_aborted,
  output logic [3:0]  done_iterations,
  output logic        hd_valid,
  output logic [7:0]  hd_tag,
  output logic [4:0]  hd_column,
  output logic [95:0] hd_bits,

  // full sequence number of each tag, kept by the bench from announcements
  input  logic [15:0] sequence_of_tag [64],
  // extra cycles per iteration, for slow-engine cases
  input  int          slowdown
);

  // converging iteration per sequence number and source, 0 for never
  int unsigned outcome [int unsigned];

  function automatic int unsigned outcome_key(input logic [15:0] seq, input logic [1:0] source);
    return {14'd0, seq, source};
  endfunction

  function automatic logic [95:0] pattern(input logic [15:0] seq, input logic [1:0] source,
                                           input logic [4:0] column);
    logic [15:0] value;
    value = 16'(seq * 16'd31 + 16'(source) * 16'd4099 + 16'(column) * 16'd1031);
    return {6{value}};
  endfunction

  // engine cycles per iteration and layers per iteration of each code
  function automatic int edges(input logic [3:0] code);
    return code[0] ? 88 : 80;
  endfunction

  function automatic int layers(input logic [3:0] code);
    return code[0] ? 6 : 4;
  endfunction

  function automatic int columns(input logic [3:0] code);
    return code[0] ? 18 : 20;
  endfunction

  typedef struct {
    logic        busy;
    logic [7:0]  tag;
    logic [15:0] seq;
    logic [1:0]  source;
    logic [3:0]  code;
    int          iterations;
    logic        success;
    longint      progress;
  } context_t;

  context_t contexts [CONTEXTS];

  // finished jobs waiting for the result port
  typedef struct {
    logic [7:0]  tag;
    logic [15:0] seq;
    logic [1:0]  source;
    logic [3:0]  code;
    logic        success;
    logic        aborted;
    int          iterations;
  } result_t;

  result_t results [$];
  int      hd_remaining;
  result_t hd_job;
  int      hd_next;

  always_comb begin
    job_ready = 1'b0;
    for (int slot = 0; slot < CONTEXTS; slot++)
      if (!contexts[slot].busy)
        job_ready = 1'b1;
  end

  // Progress is kept in millionths of an iteration. A job paired with
  // another alternates layers with it, so its iteration takes its own edges
  // plus one partner layer per own layer.
  localparam longint SCALE = 1000000;

  always @(posedge clk) begin
    int active;
    int partner;
    int per_iteration;

    done_valid <= 1'b0;
    hd_valid   <= 1'b0;

    if (reset) begin
      for (int slot = 0; slot < CONTEXTS; slot++)
        contexts[slot].busy = 1'b0;
      results.delete();
      hd_remaining = 0;
    end else begin
      // accept
      if (job_valid && job_ready) begin
        for (int slot = 0; slot < CONTEXTS; slot++)
          if (!contexts[slot].busy) begin
            int unsigned converge;
            logic [15:0] seq;
            seq = sequence_of_tag[job_tag[5:0]];
            converge = outcome.exists(outcome_key(seq, job_source))
                       ? outcome[outcome_key(seq, job_source)] : 0;
            contexts[slot].busy       = 1'b1;
            contexts[slot].tag        = job_tag;
            contexts[slot].seq        = seq;
            contexts[slot].source     = job_source;
            contexts[slot].code       = job_code;
            contexts[slot].success    = converge != 0 && converge <= job_iter_limit;
            contexts[slot].iterations = contexts[slot].success ? int'(converge) : int'(job_iter_limit);
            contexts[slot].progress   = 0;
            break;
          end
      end

      // progress, two jobs take turns on the engine
      active  = 0;
      partner = -1;
      for (int slot = 0; slot < CONTEXTS; slot++)
        if (contexts[slot].busy)
          active++;
      for (int slot = 0; slot < CONTEXTS; slot++)
        if (contexts[slot].busy) begin
          per_iteration = edges(contexts[slot].code) + LONE_EXTRA;
          if (active > 1) begin
            partner = (slot + 1) % CONTEXTS;
            per_iteration = edges(contexts[slot].code)
                            + layers(contexts[slot].code) * edges(contexts[partner].code)
                              / layers(contexts[partner].code);
          end
          per_iteration += slowdown;
          contexts[slot].progress += SCALE / per_iteration;
          if (contexts[slot].progress >= SCALE * contexts[slot].iterations
                                         + SCALE * CONTEXT_LOAD / per_iteration) begin
            results.push_back('{tag: contexts[slot].tag, seq: contexts[slot].seq,
                                source: contexts[slot].source, code: contexts[slot].code,
                                success: contexts[slot].success, aborted: 1'b0,
                                iterations: contexts[slot].iterations});
            contexts[slot].busy = 1'b0;
          end
        end

      // abort
      if (abort_valid)
        for (int slot = 0; slot < CONTEXTS; slot++)
          if (contexts[slot].busy && contexts[slot].tag == abort_tag) begin
            results.push_back('{tag: contexts[slot].tag, seq: contexts[slot].seq,
                                source: contexts[slot].source, code: contexts[slot].code,
                                success: 1'b0, aborted: 1'b1,
                                iterations: int'(contexts[slot].progress / SCALE) + 1});
            contexts[slot].busy = 1'b0;
          end

      // result port: done, then one column per information column of the
      // job's code, zeros for an aborted job
      if (hd_remaining > 0) begin
        hd_valid     <= 1'b1;
        hd_tag       <= hd_job.tag;
        hd_column    <= 5'(hd_next);
        hd_bits      <= hd_job.aborted ? '0 : pattern(hd_job.seq, hd_job.source, 5'(hd_next));
        hd_next      = hd_next + 1;
        hd_remaining = hd_remaining - 1;
      end else if (results.size() > 0) begin
        result_t result;
        result = results.pop_front();
        done_valid      <= 1'b1;
        done_tag        <= result.tag;
        done_success    <= result.success;
        done_aborted    <= result.aborted;
        done_iterations <= 4'(result.iterations > 15 ? 15 : result.iterations);
        hd_job       = result;
        hd_next      = 0;
        hd_remaining = columns(result.code);
      end
    end
  end

endmodule
