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

# mapper timing
# abc9 gives every flip-flop input one required time, the longest path's, and
# its area recovery then deepens each shorter path up to that time. Options
# for ABC's &if replace abc9's script with the same steps (-t gives each input
# its own best arrival as its required time). A delay target only moves the
# single required time, and one below the longest path is ignored.
set if_options   [expr {[info exists ::env(SYNTH_IF_OPTIONS)] ? $::env(SYNTH_IF_OPTIONS) : ""}]
set delay_target [expr {[info exists ::env(SYNTH_DELAY_TARGET)] ? $::env(SYNTH_DELAY_TARGET) : ""}]
if {$if_options ne ""} {
  set if_step "&if,{W},{D},{R},[join $if_options ,],-v"
  scratchpad -set abc9.script "+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;$if_step;&mfs"
}
if {$delay_target ne ""} {
  scratchpad -set abc9.D $delay_target
}

# synthesis
synth_ecp5 -top $top -nowidelut -json $outdir/$top.json

tee -o $outdir/utilization.txt stat -width
tee -o $outdir/check.txt check -assert
