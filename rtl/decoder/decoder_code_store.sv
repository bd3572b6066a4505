// ============================================================================
// decoder_code_store.sv
// Code store ROM and derived schedule tables
// ============================================================================

// Posteriors are stored in the rotation of the layer that last wrote them, so
// a read rotates by the difference between the reading layer's shift and the
// writer's. A column's first read in a job comes from the channel in natural
// order and rotates by the full shift.

module decoder_code_store
  import code_r56_pkg::*;
#(
  parameter int LOOP_LATENCY = 10
) (
  // read side
  input  logic [1:0] read_layer,
  input  logic [4:0] read_position,
  output logic [4:0] read_column,
  output logic       first_read,
  output logic [6:0] channel_rotation,
  output logic [6:0] memory_rotation,

  // write-back
  input  logic [1:0] write_layer,
  input  logic [4:0] write_position,
  output logic [4:0] write_column,

  // column-order stall after a layer
  input  logic [1:0] stall_layer,
  output logic [4:0] stall,

  // hard-decision readout
  input  logic [4:0] output_column,
  output logic [6:0] output_rotation
);

  // tables are laid out 32 entries per layer so that {layer, position} indexes them
  localparam int EDGES = ROWS * 32;

  if (ROWS != 4 || ROW_WEIGHT != 20 || COLS != 24 || Z != 96) begin : geometry
    $error("decoder_code_store: built for a 4 x 24 base matrix of row weight 20");
  end

  // ---------------------------------------------------------------------------
  // elaboration-time functions
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  // integer arguments index small tables, so their upper bits go unused
  function automatic int position_in(int row, int col);
    for (int p = 0; p < ROW_WEIGHT; p++)
      if (row_column(row, p) == col) return p;
    return -1;
  endfunction

  // nearest earlier layer, cyclically, that holds the column
  function automatic int writer_distance(int row, int col);
    for (int k = 1; k <= ROWS; k++)
      if (shift((row - k + ROWS) % ROWS, col) >= 0) return k;
    return 0;
  endfunction

  function automatic logic [EDGES*5-1:0] column_table();
    logic [EDGES*5-1:0] t = '0;
    for (int r = 0; r < ROWS; r++)
      for (int p = 0; p < ROW_WEIGHT; p++)
        t[(r * 32 + p) * 5 +: 5] = 5'(row_column(r, p));
    return t;
  endfunction

  function automatic logic [EDGES-1:0] first_table();
    logic [EDGES-1:0] t = '0;
    for (int r = 0; r < ROWS; r++)
      for (int p = 0; p < ROW_WEIGHT; p++) begin
        t[r * 32 + p] = 1'b1;
        for (int earlier = 0; earlier < r; earlier++)
          if (shift(earlier, row_column(r, p)) >= 0) t[r * 32 + p] = 1'b0;
      end
    return t;
  endfunction

  function automatic logic [EDGES*7-1:0] channel_rotation_table();
    logic [EDGES*7-1:0] t = '0;
    for (int r = 0; r < ROWS; r++)
      for (int p = 0; p < ROW_WEIGHT; p++)
        t[(r * 32 + p) * 7 +: 7] = 7'(row_shift(r, p));
    return t;
  endfunction

  function automatic logic [EDGES*7-1:0] memory_rotation_table();
    logic [EDGES*7-1:0] t = '0;
    for (int r = 0; r < ROWS; r++)
      for (int p = 0; p < ROW_WEIGHT; p++) begin
        int col    = row_column(r, p);
        int writer = (r - writer_distance(r, col) + ROWS) % ROWS;
        t[(r * 32 + p) * 7 +: 7] = 7'((row_shift(r, p) - shift(writer, col) + Z) % Z);
      end
    return t;
  endfunction

  // A layer's first read of column c must come after the previous writer of c
  // has written it, LOOP_LATENCY cycles after that writer's last read.
  function automatic logic [ROWS*5-1:0] stall_table();
    logic [ROWS*5-1:0] t = '0;
    for (int r = 0; r < ROWS; r++) begin
      int next  = (r + 1) % ROWS;
      int worst = 0;
      for (int p = 0; p < ROW_WEIGHT; p++) begin
        int col    = row_column(next, p);
        int k      = writer_distance(next, col);
        int writer = (next - k + ROWS) % ROWS;
        int need   = LOOP_LATENCY + position_in(writer, col) - p - (k - 1) * ROW_WEIGHT;
        if (need > worst) worst = need;
      end
      t[r * 5 +: 5] = 5'(worst);
    end
    return t;
  endfunction

  // stored hard decisions carry the rotation of the column's last layer
  function automatic logic [COLS*7-1:0] output_rotation_table();
    logic [COLS*7-1:0] t = '0;
    for (int c = 0; c < COLS; c++)
      for (int r = 0; r < ROWS; r++)
        if (shift(r, c) >= 0) t[c * 7 +: 7] = 7'((Z - shift(r, c)) % Z);
    return t;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [EDGES*5-1:0] COLUMN_TABLE           = column_table();
  localparam logic [EDGES-1:0]   FIRST_TABLE            = first_table();
  localparam logic [EDGES*7-1:0] CHANNEL_ROTATION_TABLE = channel_rotation_table();
  localparam logic [EDGES*7-1:0] MEMORY_ROTATION_TABLE  = memory_rotation_table();
  localparam logic [ROWS*5-1:0]  STALL_TABLE            = stall_table();
  localparam logic [COLS*7-1:0]  OUTPUT_ROTATION_TABLE  = output_rotation_table();

  // ---------------------------------------------------------------------------
  // lookups
  // ---------------------------------------------------------------------------
  logic [6:0] read_edge;
  logic [6:0] write_edge;

  assign read_edge        = {read_layer, read_position};
  assign read_column      = COLUMN_TABLE[read_edge * 5 +: 5];
  assign first_read       = FIRST_TABLE[read_edge];
  assign channel_rotation = CHANNEL_ROTATION_TABLE[read_edge * 7 +: 7];
  assign memory_rotation  = MEMORY_ROTATION_TABLE[read_edge * 7 +: 7];

  assign write_edge   = {write_layer, write_position};
  assign write_column = COLUMN_TABLE[write_edge * 5 +: 5];

  assign stall           = STALL_TABLE[stall_layer * 5 +: 5];
  assign output_rotation = OUTPUT_ROTATION_TABLE[output_column * 7 +: 7];

endmodule
