# ============================================================================
# synth.tcl
# Synthesis of the block RAM pair for ECP5
# ============================================================================

yosys -import

set outdir $::env(OUTDIR)

source flow/cell_boxes.tcl
read_slang --top bram_pair {*}$cell_library rtl/decoder/decoder_ram.sv tb/bram/bram_pair.sv
synth_ecp5 -top bram_pair -nowidelut -json $outdir/bram_pair.json

tee -o $outdir/utilization.txt stat
