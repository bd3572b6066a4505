// ============================================================================
// io_cells.sv
// Black box of the ECP5 pad cell for synthesis
// ============================================================================

`ifdef SYNTHESIS
// The tool's black-box library lacks the pad cell. Pads are instantiated
// where a register in the I/O cell must drive the tristate control directly,
// because nextpnr puts an inverter between a tristate buffer's enable and
// the pad.
(* blackbox *)
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
endmodule
`endif
