# ============================================================================
# stats.tcl
# Yosys synthesis of the statistics unit out of context
# ============================================================================

yosys -import

set top    $::env(TOP)
set outdir $::env(OUTDIR)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
read_verilog -lib +/ecp5/cells_bb.v

read_slang -DSYNTHESIS --top $top \
  rtl/common/figurehead_pkg.sv \
  rtl/common/sync_bits.sv \
  rtl/stats/stats_window.sv \
  rtl/stats/stats_bin_ram.sv \
  rtl/stats/stats_dual_clock_fifo.sv \
  rtl/stats/stats_flag_sync.sv \
  rtl/stats/stats_llr_histogram.sv \
  rtl/stats/stats_codeword.sv \
  rtl/stats/statistics.sv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
hierarchy -top $top
synth_ecp5 -top $top -json $outdir/$top.json

tee -o $outdir/$top.utilization.txt stat -width
