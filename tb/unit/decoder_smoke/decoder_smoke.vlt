`verilator_config
// ============================================================================
// decoder_smoke.vlt
// Signals the smoke bench reads inside the decoder
// ============================================================================

// The sequencer's stage-0 valid flag gives the engine's busy cycles, and the
// write-back run's valid flag its committed positions.
public_flat_rd -module "decoder_control" -var "valid_s0"
public_flat_rd -module "decoder_control" -var "run_valid_wm1"
