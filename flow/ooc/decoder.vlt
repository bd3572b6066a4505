`verilator_config
// ============================================================================
// decoder.vlt
// Lint waivers for the decoder
// ============================================================================

// The image packages carry constants for every unit, most unused here.
lint_off -rule UNUSEDPARAM -file "*/figurehead_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/code_r56_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/code_r34_pkg.sv"
