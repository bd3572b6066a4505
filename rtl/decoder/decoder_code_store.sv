// ============================================================================
// decoder_code_store.sv
// Code store ROM and derived schedule tables
// ============================================================================

// Posteriors are stored in the rotation of the layer that last wrote them, so
// a read rotates by the difference between the reading layer's shift and the
// writer's. A column's first read in a job comes from the channel in natural
// order and rotates by the full shift.
//
// Every table is indexed by code (0 rate 5/6, 1 rate 3/4), layer and position
// in the engine order of the code's package, 8 layers of 32 positions per
// code, so that {code, layer, position} is the address.

module decoder_code_store #(
  parameter int LOOP_LATENCY = 10
) (
  // read side
  input  logic       read_code,
  input  logic [2:0] read_layer,
  input  logic [4:0] read_position,
  output logic [4:0] read_column,
  output logic [6:0] read_edge,
  output logic       first_read,
  output logic [6:0] channel_rotation,
  output logic [6:0] memory_rotation,

  // write-back
  input  logic       write_code,
  input  logic [2:0] write_layer,
  input  logic [4:0] write_position,
  output logic [4:0] write_column,
  output logic [6:0] write_edge,

  // weight of a context's next phase
  input  logic       phase_code,
  input  logic [2:0] phase_layer,
  output logic [4:0] phase_weight,

  // column-order stall after a layer
  input  logic       stall_code,
  input  logic [2:0] stall_layer,
  output logic [4:0] stall,

  // hard-decision readout
  input  logic       output_code,
  input  logic [4:0] output_column,
  output logic [6:0] output_rotation,

  // per-code constants
  output logic [1:0][2:0] last_layer,
  output logic [1:0][4:0] first_weight,
  output logic [1:0][4:0] last_info_column
);

  localparam int CODES      = 2;
  localparam int SLOTS      = CODES * 8 * 32;
  localparam int Z          = 96;
  localparam int MAX_WEIGHT = 20;

  // ---------------------------------------------------------------------------
  // the two codes behind one set of functions
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  // integer arguments index small tables, so their upper bits go unused
  function automatic int layers_of(int code);
    return code == 0 ? code_r56_pkg::ROWS : code_r34_pkg::ROWS;
  endfunction

  function automatic int columns_of(int code);
    return code == 0 ? code_r56_pkg::COLS : code_r34_pkg::COLS;
  endfunction

  function automatic int info_columns_of(int code);
    return code == 0 ? figurehead_pkg::INFO_COLUMNS : code_r34_pkg::INFO_COLUMNS;
  endfunction

  function automatic int weight_of(int code, int row);
    return code == 0 ? code_r56_pkg::ROW_WEIGHT : code_r34_pkg::row_weight(row);
  endfunction

  function automatic int column_of(int code, int row, int position);
    return code == 0 ? code_r56_pkg::row_column(row, position) : code_r34_pkg::row_column(row, position);
  endfunction

  function automatic int row_shift_of(int code, int row, int position);
    return code == 0 ? code_r56_pkg::row_shift(row, position) : code_r34_pkg::row_shift(row, position);
  endfunction

  function automatic int shift_of(int code, int row, int column);
    return code == 0 ? code_r56_pkg::shift(row, column) : code_r34_pkg::shift(row, column);
  endfunction

  function automatic int slot(int code, int row, int position);
    return (code * 8 + row) * 32 + position;
  endfunction

  function automatic int position_in(int code, int row, int column);
    for (int p = 0; p < weight_of(code, row); p++)
      if (column_of(code, row, p) == column) return p;
    return -1;
  endfunction

  // nearest earlier layer, cyclically, that holds the column
  function automatic int writer_distance(int code, int row, int column);
    int layers = layers_of(code);
    for (int k = 1; k <= layers; k++)
      if (shift_of(code, (row - k + layers) % layers, column) >= 0) return k;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // edge tables
  // ---------------------------------------------------------------------------
  function automatic logic [SLOTS*5-1:0] column_table();
    logic [SLOTS*5-1:0] t = '0;
    for (int code = 0; code < CODES; code++)
      for (int r = 0; r < layers_of(code); r++)
        for (int p = 0; p < weight_of(code, r); p++)
          t[slot(code, r, p) * 5 +: 5] = 5'(column_of(code, r, p));
    return t;
  endfunction

  // edge index within the iteration, the edge-sign address
  function automatic logic [SLOTS*7-1:0] edge_table();
    logic [SLOTS*7-1:0] t = '0;
    for (int code = 0; code < CODES; code++) begin
      int base = 0;
      for (int r = 0; r < layers_of(code); r++) begin
        for (int p = 0; p < weight_of(code, r); p++)
          t[slot(code, r, p) * 7 +: 7] = 7'(base + p);
        base += weight_of(code, r);
      end
    end
    return t;
  endfunction

  function automatic logic [SLOTS-1:0] first_table();
    logic [SLOTS-1:0] t = '0;
    for (int code = 0; code < CODES; code++)
      for (int r = 0; r < layers_of(code); r++)
        for (int p = 0; p < weight_of(code, r); p++) begin
          t[slot(code, r, p)] = 1'b1;
          for (int earlier = 0; earlier < r; earlier++)
            if (shift_of(code, earlier, column_of(code, r, p)) >= 0) t[slot(code, r, p)] = 1'b0;
        end
    return t;
  endfunction

  function automatic logic [SLOTS*7-1:0] channel_rotation_table();
    logic [SLOTS*7-1:0] t = '0;
    for (int code = 0; code < CODES; code++)
      for (int r = 0; r < layers_of(code); r++)
        for (int p = 0; p < weight_of(code, r); p++)
          t[slot(code, r, p) * 7 +: 7] = 7'(row_shift_of(code, r, p));
    return t;
  endfunction

  // The writer of a column is its nearest earlier layer, in the previous
  // iteration for the column's first layer.
  function automatic logic [SLOTS*7-1:0] memory_rotation_table();
    logic [SLOTS*7-1:0] t = '0;
    for (int code = 0; code < CODES; code++)
      for (int r = 0; r < layers_of(code); r++)
        for (int p = 0; p < weight_of(code, r); p++) begin
          int column = column_of(code, r, p);
          int layers = layers_of(code);
          int writer = (r - writer_distance(code, r, column) + layers) % layers;
          t[slot(code, r, p) * 7 +: 7] = 7'((row_shift_of(code, r, p) - shift_of(code, writer, column) + Z) % Z);
        end
    return t;
  endfunction

  // ---------------------------------------------------------------------------
  // layer tables
  // ---------------------------------------------------------------------------
  function automatic logic [CODES*8*5-1:0] weight_table();
    logic [CODES*8*5-1:0] t = '0;
    for (int code = 0; code < CODES; code++)
      for (int r = 0; r < layers_of(code); r++)
        t[(code * 8 + r) * 5 +: 5] = 5'(weight_of(code, r));
    return t;
  endfunction

  // A layer's first read of column c must come after the previous writer of c
  // has written it, LOOP_LATENCY cycles after that writer's last read. Layers
  // in between take at least their weight in cycles.
  //
  // The stall from the last layer to layer 0 has a floor as well. Layer 0 of
  // the next iteration is started before the stop decision, which is known
  // LOOP_LATENCY + 5 + d(last) cycles after the last layer's final read, and
  // its write-back must be judged after that, at stage 8 of its final read.
  function automatic logic [CODES*8*5-1:0] stall_table();
    logic [CODES*8*5-1:0] t = '0;
    for (int code = 0; code < CODES; code++) begin
      int layers = layers_of(code);
      for (int r = 0; r < layers; r++) begin
        int next  = (r + 1) % layers;
        int worst = 0;
        for (int p = 0; p < weight_of(code, next); p++) begin
          int column = column_of(code, next, p);
          int k      = writer_distance(code, next, column);
          int writer = (next - k + layers) % layers;
          int need   = LOOP_LATENCY + position_in(code, writer, column) - p;
          for (int between = 1; between < k; between++)
            need -= weight_of(code, (next - between + layers) % layers);
          if (need > worst) worst = need;
        end
        if (next == 0 && LOOP_LATENCY - 3 + weight_of(code, r) - weight_of(code, 0) > worst)
          worst = LOOP_LATENCY - 3 + weight_of(code, r) - weight_of(code, 0);
        t[(code * 8 + r) * 5 +: 5] = 5'(worst);
      end
    end
    return t;
  endfunction

  // stored hard decisions carry the rotation of the column's last layer
  function automatic logic [CODES*32*7-1:0] output_rotation_table();
    logic [CODES*32*7-1:0] t = '0;
    for (int code = 0; code < CODES; code++)
      for (int c = 0; c < columns_of(code); c++)
        for (int r = 0; r < layers_of(code); r++)
          if (shift_of(code, r, c) >= 0) t[(code * 32 + c) * 7 +: 7] = 7'((Z - shift_of(code, r, c)) % Z);
    return t;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // geometry the engine is built for
  // ---------------------------------------------------------------------------
  function automatic int geometry_errors();
    int errors = 0;
    for (int code = 0; code < CODES; code++) begin
      int edges = 0;
      if (layers_of(code) > 8 || columns_of(code) > 32 || info_columns_of(code) > columns_of(code)) errors++;
      for (int r = 0; r < layers_of(code); r++) begin
        if (weight_of(code, r) < 1 || weight_of(code, r) > MAX_WEIGHT) errors++;
        edges += weight_of(code, r);
      end
      if (edges > 128) errors++;
    end
    return errors;
  endfunction

  if (code_r56_pkg::Z != Z || code_r34_pkg::Z != Z || geometry_errors() != 0) begin : geometry
    $error("decoder_code_store: a code exceeds 8 layers, 32 columns, weight 20 or 128 edges");
  end

  localparam logic [SLOTS*5-1:0]        COLUMN_TABLE           = column_table();
  localparam logic [SLOTS*7-1:0]        EDGE_TABLE             = edge_table();
  localparam logic [SLOTS-1:0]          FIRST_TABLE            = first_table();
  localparam logic [SLOTS*7-1:0]        CHANNEL_ROTATION_TABLE = channel_rotation_table();
  localparam logic [SLOTS*7-1:0]        MEMORY_ROTATION_TABLE  = memory_rotation_table();
  localparam logic [CODES*8*5-1:0]      WEIGHT_TABLE           = weight_table();
  localparam logic [CODES*8*5-1:0]      STALL_TABLE            = stall_table();
  localparam logic [CODES*32*7-1:0]     OUTPUT_ROTATION_TABLE  = output_rotation_table();

  // The sequencer adds a write-back hold of up to MAX_WEIGHT - d cycles to a
  // layer's stall in a 5-bit count.
  function automatic int long_stalls();
    int errors = 0;
    for (int code = 0; code < CODES; code++)
      for (int r = 0; r < layers_of(code); r++)
        if (int'(STALL_TABLE[(code * 8 + r) * 5 +: 5]) + MAX_WEIGHT - weight_of(code, r) > 31) errors++;
    return errors;
  endfunction

  if (long_stalls() != 0) begin : stall_range
    $error("decoder_code_store: a stall with its write-back hold exceeds five bits");
  end

  for (genvar code = 0; code < CODES; code++) begin : constants
    assign last_layer[code]       = 3'(layers_of(code) - 1);
    assign first_weight[code]     = 5'(weight_of(code, 0));
    assign last_info_column[code] = 5'(info_columns_of(code) - 1);
  end

  // ---------------------------------------------------------------------------
  // lookups
  // ---------------------------------------------------------------------------
  logic [8:0] read_slot;
  logic [8:0] write_slot;

  assign read_slot        = {read_code, read_layer, read_position};
  assign read_column      = COLUMN_TABLE[read_slot * 5 +: 5];
  assign read_edge        = EDGE_TABLE[read_slot * 7 +: 7];
  assign first_read       = FIRST_TABLE[read_slot];
  assign channel_rotation = CHANNEL_ROTATION_TABLE[read_slot * 7 +: 7];
  assign memory_rotation  = MEMORY_ROTATION_TABLE[read_slot * 7 +: 7];

  assign write_slot   = {write_code, write_layer, write_position};
  assign write_column = COLUMN_TABLE[write_slot * 5 +: 5];
  assign write_edge   = EDGE_TABLE[write_slot * 7 +: 7];

  assign phase_weight    = WEIGHT_TABLE[{phase_code, phase_layer} * 5 +: 5];
  assign stall           = STALL_TABLE[{stall_code, stall_layer} * 5 +: 5];
  assign output_rotation = OUTPUT_ROTATION_TABLE[{output_code, output_column} * 7 +: 7];

endmodule
