# ============================================================================
# synth.tcl
# Yosys synthesis of the whole image for ECP5
# ============================================================================

yosys -import

set top      $::env(TOP)
set filelist $::env(FILELIST)
set outdir   $::env(OUTDIR)
set defines  [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : ""}]

set sources {}
foreach line [split [read [open $filelist]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
# The primitives' black boxes come from the tool's own cell library. They are
# read by read_slang itself, because read_verilog -lib drops their parameters.
source flow/cell_boxes.tcl
read_slang {*}$defines --top $top {*}$cell_library {*}$sources

# synthesis
synth_ecp5 -top $top -nowidelut -json $outdir/$top.json

tee -o $outdir/utilization.txt stat -width
tee -o $outdir/check.txt check -assert
