# ============================================================================
# stats_no_bypass.sed
# Bin update with its recent bypass removed
# ============================================================================

# model: bin_pipeline
# expect: every event counted exactly once
s/^    if recent_hit then$/    if false then/
