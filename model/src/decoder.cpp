// ============================================================================
// decoder.cpp
// Layered offset min-sum, integer arithmetic
// ============================================================================

#include "decoder.h"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>

namespace fh {

namespace {

int sat(int v, int limit) { return std::min(std::max(v, -limit), limit); }

}  // namespace

DecoderInput combine(Source source, const ChannelLlr* a, const ChannelLlr* b) {
    DecoderInput out{};
    for (int k = 0; k < kBits; ++k) {
        switch (source) {
            case kSourceA: out[k] = (*a)[k]; break;
            case kSourceB: out[k] = (*b)[k]; break;
            case kSourceSummed: out[k] = int8_t(sat((*a)[k] + (*b)[k], kMessageMax)); break;
            default: throw std::invalid_argument("combine: no source");
        }
    }
    return out;
}

void check_update(const int* t, int* r_new, int weight) {
    int min1 = kMessageMax + 1, min2 = kMessageMax + 1, index = 0;
    bool negative = false;
    for (int j = 0; j < weight; ++j) {
        const int m = std::min(std::abs(t[j]), kMessageMax);
        if (m < min1) {
            min2 = min1;
            min1 = m;
            index = j;
        } else if (m < min2) {
            min2 = m;
        }
        negative ^= t[j] < 0;
    }
    for (int j = 0; j < weight; ++j) {
        const int magnitude = std::max((j == index ? min2 : min1) - 1, 0);
        const bool sign = negative ^ (t[j] < 0);
        r_new[j] = sign ? -magnitude : magnitude;
    }
}

int process_check(const int* q, const int8_t* r_old, int* q_new, int8_t* r_new, bool& changed, int weight) {
    int t[kMaxRowWeight] = {}, message[kMaxRowWeight] = {};
    int parity = 0;
    bool erased = false;
    for (int j = 0; j < weight; ++j) {
        parity ^= q[j] < 0;
        erased |= q[j] == 0;
        t[j] = sat(q[j] - r_old[j], kPosteriorMax);
    }
    check_update(t, message, weight);
    for (int j = 0; j < weight; ++j) {
        q_new[j] = sat(t[j] + message[j], kPosteriorMax);
        r_new[j] = int8_t(message[j]);
        if ((q_new[j] < 0) != (q[j] < 0)) changed = true;
    }

    // A zero posterior carries no decision, so it never satisfies a check.
    return parity | int(erased);
}

DecodeResult decode(const DecoderInput& channel, int limit, int code) {
    if (limit < 1 || limit > 15) throw std::invalid_argument("decode: iteration limit out of range");
    const Code& table = code_table(code);

    int q[kBits];
    for (int k = 0; k < kBits; ++k) q[k] = channel[k];
    static thread_local int8_t message[kMaxRows][kZ][kMaxRowWeight];
    for (auto& layer : message)
        for (auto& check : layer)
            for (auto& m : check) m = 0;

    DecodeResult result;
    result.code = code;
    for (int iteration = 1; iteration <= limit; ++iteration) {
        bool changed = false;
        int failed = 0;
        for (int r = 0; r < table.rows; ++r) {
            const int weight = table.row_weight[r];
            for (int i = 0; i < kZ; ++i) {
                const int* bit = table.bit[r][i];
                int in[kMaxRowWeight], out[kMaxRowWeight];
                for (int j = 0; j < weight; ++j) in[j] = q[bit[j]];
                failed += process_check(in, message[r][i], out, message[r][i], changed, weight);
                for (int j = 0; j < weight; ++j) q[bit[j]] = out[j];
            }
        }
        result.iterations = iteration;
        if (failed == 0 && !changed) {
            result.converged = true;
            break;
        }
    }
    for (int k = 0; k < kBits; ++k) result.hard[k] = q[k] < 0;
    return result;
}

}  // namespace fh
