# ============================================================================
# hram.tcl
# Yosys synthesis of the HyperRAM controller for out-of-context runs
# ============================================================================

yosys -import

set outdir $::env(OUTDIR)
set stub   [expr {[info exists ::env(STUB_IO)] && $::env(STUB_IO) eq "1"}]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
read_verilog -lib +/ecp5/cells_bb.v

read_slang --top hyperram_controller \
  rtl/common/figurehead_pkg.sv \
  rtl/common/sync_bits.sv \
  rtl/common/io_cells.sv \
  rtl/common/reset_sync.sv \
  rtl/hyperram/hyperram_io.sv \
  rtl/hyperram/hyperram_bus.sv \
  rtl/hyperram/capture_writer.sv \
  rtl/hyperram/hyperram_controller.sv

# ----------------------------------------------------------------------------
# Pad registers for place and route without pads
# ----------------------------------------------------------------------------
# The packer refuses an ODDRX1F or IDDRX1F that does not hang on a pad, so for
# the timing run each becomes a fabric register on its own clock. The
# ODDRX1F stub registers D0 and D1 and ORs them, so that both inputs of the
# CS# cell stay timed. The falling-edge register of IDDRX1F is kept, because
# read data is taken from it. A tristate driver becomes an AND with its enable, and the input
# registers move onto separate input ports, because fed from the
# controller's own outputs they would fold the read path into constants. The
# pad cells become the same AND, and the tristate registers stay in the
# fabric.
hierarchy -top hyperram_controller

if {$stub} {
  set stub_file $outdir/io_stub.v
  set handle [open $stub_file w]
  puts $handle "module ooc_output_stub(input D0, input D1, input SCLK, input RST, output Q);"
  puts $handle "  reg early, late;"
  puts $handle "  always @(posedge SCLK) begin early <= D0; late <= D1; end"
  puts $handle "  assign Q = early | late;"
  puts $handle "endmodule"
  puts $handle "module ooc_capture_stub(input D, input SCLK, input RST, output reg Q0, output reg Q1);"
  puts $handle "  reg fall;"
  puts $handle "  always @(negedge SCLK) fall <= D;"
  puts $handle "  always @(posedge SCLK) begin Q0 <= D; Q1 <= fall; end"
  puts $handle "endmodule"
  puts $handle "module ooc_pad_stub(output B, input I, input T, output O);"
  puts $handle "  parameter DIR = \"BIDIR\";"
  puts $handle "  assign B = I & !T;"
  puts $handle "  assign O = 1'b0;"
  puts $handle "endmodule"
  close $handle

  set tristate_file $outdir/tristate_map.v
  set handle [open $tristate_file w]
  puts $handle "module \\\$tribuf (A, EN, Y);"
  puts $handle "  parameter WIDTH = 1;"
  puts $handle "  input \[WIDTH-1:0\] A;"
  puts $handle "  input EN;"
  puts $handle "  output \[WIDTH-1:0\] Y;"
  puts $handle "  assign Y = A & {WIDTH{EN}};"
  puts $handle "endmodule"
  close $handle

  yosys proc
  flatten
  tribuf
  techmap -map $tristate_file t:\$tribuf

  select -module hyperram_controller
  add -input hr_dq_in 8
  add -input hr_rwds_in 1
  for {set lane 0} {$lane < 8} {incr lane} {
    connect -port "pads.dq_lane\[$lane\].in_cell" D "hr_dq_in\[$lane\]"
  }
  connect -port pads.rwds_in_cell D hr_rwds_in
  select -clear

  read_verilog $stub_file
  chtype -map ODDRX1F ooc_output_stub t:ODDRX1F
  chtype -map IDDRX1F ooc_capture_stub t:IDDRX1F
  chtype -map TRELLIS_IO ooc_pad_stub t:TRELLIS_IO
  setattr -unset syn_useioff t:TRELLIS_FF
  hierarchy -top hyperram_controller
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth_ecp5 -top hyperram_controller -nowidelut -json $outdir/hyperram_controller.json

tee -o $outdir/hyperram_controller.utilization.txt stat -width
