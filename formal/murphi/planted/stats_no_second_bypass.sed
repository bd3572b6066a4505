# ============================================================================
# stats_no_second_bypass.sed
# Bin update with its older bypass removed
# ============================================================================

# model: bin_pipeline
# expect: every event counted exactly once
s/^    elsif older_hit then$/    elsif false then/
