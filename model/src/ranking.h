// ============================================================================
// ranking.h
// Branch figures of merit and branch choice
// ============================================================================

#pragma once

#include "demapper.h"

namespace fh {

struct Ranking {
    int syndrome_weight = 0;
    int magnitude_sum = 0;
};

// Syndrome weight over the checks of the copy's own code (0 to 384 or 576)
Ranking rank_branch(const ChannelLlr& llr, int code);

// True when branch A is chosen over branch B
bool prefer_a(const Ranking& a, const Ranking& b);

}  // namespace fh
