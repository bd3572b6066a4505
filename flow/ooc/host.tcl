# ============================================================================
# host.tcl
# Yosys synthesis of the host block for out-of-context runs
# ============================================================================

yosys -import

set top    $::env(TOP)
set outdir $::env(OUTDIR)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The primitives' black boxes are read by read_slang itself, because
# read_verilog -lib drops their parameters.
set cell_library [file join [exec yosys-config --datdir] lattice cells_bb_ecp5.v]

read_slang --top $top $cell_library \
  rtl/common/sync_bits.sv \
  rtl/common/io_cells.sv \
  rtl/common/toggle_sync.sv \
  rtl/common/reset_sync.sv \
  rtl/common/gray_time_sync.sv \
  rtl/top/clock_monitor.sv \
  rtl/top/clock_reset.sv \
  rtl/host/snapshot_sync.sv \
  rtl/host/quality_window.sv \
  rtl/host/qspi_target.sv \
  rtl/host/host_registers.sv \
  flow/ooc/host.sv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
hierarchy -top $top
synth_ecp5 -top $top -nowidelut

# nextpnr places tristate buffers and pad cells only on pads. Without pads
# the IO output enable becomes a plain connection and the I/O cell registers
# stay in the fabric, which leaves every register-to-register path in place.
if {$top eq "host_ooc"} {
  set stub_file $outdir/tristate_stub.v
  set handle [open $stub_file w]
  puts $handle "module ooc_tristate_stub(input A, input E, output Y);"
  puts $handle "  assign Y = A;"
  puts $handle "endmodule"
  puts $handle "module ooc_pad_stub(output B, input I, input T, output O);"
  puts $handle "  parameter DIR = \"BIDIR\";"
  puts $handle "  assign B = I;"
  puts $handle "  assign O = I;"
  puts $handle "endmodule"
  close $handle
  read_verilog $stub_file
  chtype -map \$_TBUF_ ooc_tristate_stub t:\$_TBUF_
  chtype -map TRELLIS_IO ooc_pad_stub t:TRELLIS_IO
  setattr -unset syn_useioff t:TRELLIS_FF
  hierarchy -top $top
  flatten
  opt_clean
}

write_json $outdir/$top.json
tee -o $outdir/$top.utilization.txt stat -width
