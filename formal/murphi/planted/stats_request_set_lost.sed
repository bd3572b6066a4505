# ============================================================================
# stats_request_set_lost.sed
# Registered request set never reaches the flags
# ============================================================================

# model: bin_pipeline
# expect: a bin at half scale has a flush request
s/SET_STAGE       : 0;/SET_STAGE       : 1;/
s/^  set_pending := set_next;$/  set_pending := false;/
