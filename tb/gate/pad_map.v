// ============================================================================
// pad_map.v
// Pad cells of the netlist as plain tristate buffers
// ============================================================================

// The tool's pad model compares its tristate input with z, which Verilator
// refuses on a pad that reaches a top-level inout, so the pads that the RTL
// instantiates are written out as the buffers that Yosys leaves elsewhere.
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";

  generate
    if (DIR == "INPUT") begin : input_pad
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_pad
      assign B = T ? 1'bz : I;
    end else begin : bidirectional_pad
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule
