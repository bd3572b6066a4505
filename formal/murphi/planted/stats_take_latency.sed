# ============================================================================
# stats_take_latency.sed
# Flush FIFO head served six cycles late
# ============================================================================

# model: bin_pipeline
# expect: flush request starved
s/SERVICE_BOUND   : 0;/SERVICE_BOUND   : 6;/
