# ============================================================================
# stats_bin_saturation.sed
# Flush request raised near the top of the bin
# ============================================================================

# model: bin_pipeline
# expect: bin saturated
s/HALF_SCALE      : 16;/HALF_SCALE      : 28;/
s/TAKE_BOUND      : 23;/TAKE_BOUND      : 200;/
