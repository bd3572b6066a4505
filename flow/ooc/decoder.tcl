# ============================================================================
# decoder.tcl
# Yosys synthesis of the decoder for out-of-context runs
# ============================================================================

yosys -import

set outdir  $::env(OUTDIR)
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The black boxes of DP16KD and the other primitives come from the tool's
# own cell library, read by read_slang so that their parameters survive.
source flow/cell_boxes.tcl

read_slang --top ldpc_decoder {*}$cell_library \
  rtl/common/figurehead_pkg.sv \
  rtl/decoder/code_r56_pkg.sv \
  rtl/decoder/code_r34_pkg.sv \
  rtl/decoder/decoder_ram.sv \
  rtl/decoder/decoder_code_store.sv \
  rtl/decoder/decoder_rotator.sv \
  rtl/decoder/decoder_check_unit.sv \
  rtl/decoder/decoder_datapath.sv \
  rtl/decoder/decoder_control.sv \
  rtl/decoder/decoder_output.sv \
  rtl/decoder/ldpc_decoder.sv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
hierarchy -top ldpc_decoder
synth_ecp5 -top ldpc_decoder {*}$options -json $outdir/ldpc_decoder.json

tee -o $outdir/utilization.txt stat -width
