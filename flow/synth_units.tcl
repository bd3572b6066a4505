# ============================================================================
# synth_units.tcl
# Hierarchical synthesis for the utilization of each unit
# ============================================================================

yosys -import

set top      $::env(TOP)
set filelist $::env(FILELIST)
set outdir   $::env(OUTDIR)

set sources {}
foreach line [split [read [open $filelist]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
source flow/cell_boxes.tcl
read_slang --best-effort-hierarchy --top $top {*}$cell_library {*}$sources

# Module boundaries are kept, so logic is not optimized across them and the
# sum can differ from the flattened image by a few percent.
synth_ecp5 -top $top -nowidelut -noflatten
tee -o $outdir/units.txt stat -width -top $top
