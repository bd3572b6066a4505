// ============================================================================
// waivers.vlt
// Project-wide Verilator lint waivers with their reasons
// ============================================================================
`verilator_config

// Power-up values are the ECP5 flip-flop initial states set by GSR, and the
// pointers and counters that stay out of one-sided resets rely on them.
lint_off -rule PROCASSINIT

// Outputs left open at an instance are unused on purpose.
lint_off -rule PINCONNECTEMPTY

// One file may hold a module and the small modules it alone uses.
lint_off -rule DECLFILENAME

// Package constants serve units that are not built yet.
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"

// The last stage register of a pipeline carries every field, and only some
// are used at its end.
lint_off -rule UNUSEDSIGNAL -file "*/decoder_control.sv" -match "*'read_s8'*"
lint_off -rule UNUSEDSIGNAL -file "*/decoder_control.sv" -match "*'run_wm1'*"
lint_off -rule UNUSEDSIGNAL -file "*/decoder_control.sv" -match "*'write_w4'*"
lint_off -rule UNUSEDSIGNAL -file "*/decoder_output.sv" -match "*'read_s3'*"

// CS_N is sampled by its synchronizer and also presets the QSPI IO tristate
// registers asynchronously, so that IO is released without a clk_sys edge.
lint_off -rule SYNCASYNCNET -file "*/figurehead_top.sv" -match "*'qspi_cs_n'*"
