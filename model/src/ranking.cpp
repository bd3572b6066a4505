// ============================================================================
// ranking.cpp
// Syndrome weight and magnitude sum of channel LLRs
// ============================================================================

#include "ranking.h"

#include <cstdlib>

namespace fh {

Ranking rank_branch(const ChannelLlr& llr, int code) {
    Ranking result;
    for (int k = 0; k < kBits; ++k) result.magnitude_sum += std::abs(int(llr[k]));

    // A check with a zero LLR among its inputs counts as failed, so that a
    // faded branch whose LLRs all round to zero ranks last.
    const Code& table = code_table(code);
    for (int r = 0; r < table.rows; ++r)
        for (int i = 0; i < kZ; ++i) {
            int parity = 0;
            bool erased = false;
            for (int e = 0; e < table.row_weight[r]; ++e) {
                const int v = llr[table.bit[r][i][e]];
                parity ^= v < 0;
                erased |= v == 0;
            }
            result.syndrome_weight += parity | int(erased);
        }
    return result;
}

bool prefer_a(const Ranking& a, const Ranking& b) {
    if (a.syndrome_weight != b.syndrome_weight) return a.syndrome_weight < b.syndrome_weight;
    return a.magnitude_sum >= b.magnitude_sum;
}

}  // namespace fh
