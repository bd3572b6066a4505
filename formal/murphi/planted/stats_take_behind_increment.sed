# ============================================================================
# stats_take_behind_increment.sed
# Take ignores the recent bypass
# ============================================================================

# model: bin_pipeline
# expect: every event counted exactly once
s/^    if recent_hit then$/    if recent_hit \& update_stage.op = INCREMENT then/
