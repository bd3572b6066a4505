# ============================================================================
# stats_increment_behind_take.sed
# Bypass not loaded by a take
# ============================================================================

# model: bin_pipeline
# expect: every event counted exactly once
s/^    early_hit := same_bin(read_stage, update_stage.bin);$/    early_hit := update_stage.op = INCREMENT \& same_bin(read_stage, update_stage.bin);/
s/^    recent_hit := same_bin(second_stage, update_stage.bin);$/    recent_hit := update_stage.op = INCREMENT \& same_bin(second_stage, update_stage.bin);/
