# ============================================================================
# stats_bin_saturation.sed
# Flush service far past its bound
# ============================================================================

# model: bin_pipeline
# expect: bin saturated
s/SERVICE_BOUND   : 0;/SERVICE_BOUND   : 12;/
s/TAKE_BOUND      : 23;/TAKE_BOUND      : 200;/
