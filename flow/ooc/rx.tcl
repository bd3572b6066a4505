# ============================================================================
# rx.tcl
# Yosys synthesis of receive-path units for out-of-context runs
# ============================================================================

yosys -import

set top    $::env(TOP)
set outdir $::env(OUTDIR)
set stub   [expr {[info exists ::env(STUB_IO)] && $::env(STUB_IO) eq "1"}]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
read_verilog -lib +/ecp5/cells_bb.v

read_slang --top $top \
  rtl/common/figurehead_pkg.sv \
  rtl/decoder/code_r56_pkg.sv \
  rtl/decoder/code_r34_pkg.sv \
  rtl/common/sync_bits.sv \
  rtl/common/reset_sync.sv \
  rtl/common/gray_time_sync.sv \
  rtl/common/async_fifo.sv \
  rtl/link/link_lane.sv \
  rtl/link/link_trainer.sv \
  rtl/link/link_framer.sv \
  rtl/link/link_rx.sv \
  rtl/demap/soft_demapper.sv \
  rtl/demap/llr_regroup.sv \
  rtl/bank/softbit_bank.sv \
  rtl/bank/combiner.sv \
  rtl/rank/branch_rank.sv \
  rtl/rx/rx_branch.sv \
  flow/ooc/rx.read_path.sv

# ----------------------------------------------------------------------------
# Pin primitives for place and route without pins
# ----------------------------------------------------------------------------
# An out-of-context netlist has no pads, and the packer refuses a DELAYF or
# IDDRX1F that does not hang on one. For the timing run both become fabric
# registers on the receive clock, which keeps every path behind them. The
# falling-edge register to Q1 is a direct half-period path that the real
# IOLOGIC keeps inside the cell.
if {$stub} {
  set stub_file $outdir/io_stub.v
  set handle [open $stub_file w]
  puts $handle "module ooc_delay_stub(input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);"
  puts $handle "  assign Z = A;"
  puts $handle "  assign CFLAG = 1'b0;"
  puts $handle "endmodule"
  puts $handle "module ooc_capture_stub(input D, input SCLK, input RST, output reg Q0, output reg Q1);"
  puts $handle "  reg fall;"
  puts $handle "  always @(negedge SCLK) fall <= D;"
  puts $handle "  always @(posedge SCLK) begin Q0 <= D; Q1 <= fall; end"
  puts $handle "endmodule"
  close $handle
  read_verilog $stub_file
  chtype -map DELAYF ooc_delay_stub t:DELAYF
  chtype -map IDDRX1F ooc_capture_stub t:IDDRX1F
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
hierarchy -top $top
synth_ecp5 -top $top -json $outdir/$top.json

tee -o $outdir/$top.utilization.txt stat -width
