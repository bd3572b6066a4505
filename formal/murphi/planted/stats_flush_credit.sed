# ============================================================================
# stats_flush_credit.sed
# Take issued without a flush FIFO credit
# ============================================================================

# model: bin_pipeline
# expect: flush FIFO overflow
s/take_slot := phase = 0 & credit;/take_slot := phase = 0;/
s/QUEUE_DEPTH     : 6;/QUEUE_DEPTH     : 2;/
s/SERVICE_BOUND   : 0;/SERVICE_BOUND   : 3;/
