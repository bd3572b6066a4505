# ============================================================================
# cell_boxes.tcl
# Black boxes of the ECP5 primitives for read_slang
# ============================================================================

# The tool's black-box library has no DP16KD. Its black box sits in the
# simulation library among models that must not be read, so that one module
# is copied into the build folder and read beside the library.
set datdir     [exec yosys-config --datdir]
set dp16kd_box [file join $outdir dp16kd_box.v]
exec sed -n {/^(\* blackbox \*)$/,/^endmodule$/p} [file join $datdir lattice cells_sim_ecp5.v] > $dp16kd_box

set box_text [read [open $dp16kd_box]]
if {[regexp -all -line {^module } $box_text] != 1 || ![regexp -line {^module DP16KD\(} $box_text]} {
  error "cell_boxes: no single DP16KD black box in the simulation library"
}

set cell_library [list [file join $datdir lattice cells_bb_ecp5.v] $dp16kd_box]
