// ============================================================================
// lint.vlt
// Lint waivers for linting the receive path alone
// ============================================================================

`verilator_config

// shared packages carry constants for units outside the receive path
lint_off -rule UNUSEDPARAM -file "*rtl/common/figurehead_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/decoder/code_r56_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/decoder/code_r34_pkg.sv"

// the shared crossing cells set their power-up state in the declaration
lint_off -rule PROCASSINIT -file "*rtl/common/*.sv"

// the ranking's local reset and input registers start at their power-up state
lint_off -rule PROCASSINIT -file "*rtl/rank/branch_rank.sv"
