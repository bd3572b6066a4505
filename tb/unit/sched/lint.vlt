// ============================================================================
// lint.vlt
// Lint waivers for the scheduler and output path alone
// ============================================================================

`verilator_config

// the packages carry constants for units outside the output path
lint_off -rule UNUSEDPARAM -file "*rtl/common/figurehead_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/capture/capture_pkg.sv"

// the crossing cells of rtl/common set their power-up state in the declaration
lint_off -rule PROCASSINIT -file "*rtl/common/*.sv"

// the framer's held frame is kept out of the clk_sys reset on purpose
lint_off -rule PROCASSINIT -file "*rtl/output/output_framer.sv" -match "*frame_held*"

// the staging handover toggle is kept out of the clk_dec reset on purpose
lint_off -rule PROCASSINIT -file "*rtl/capture/capture_stage.sv" -match "*handover_toggle*"

// the output buffer's local reset copy starts at its power-up state
lint_off -rule PROCASSINIT -file "*rtl/output/output_buffer.sv"

// the scheduler's last announcement is kept out of the clk_dec reset on purpose
lint_off -rule PROCASSINIT -file "*rtl/sched/scheduler.sv" -match "*announced_live*"
