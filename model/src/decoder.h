// ============================================================================
// decoder.h
// Layered offset min-sum decoder and LLR combiner
// ============================================================================

#pragma once

#include "demapper.h"

namespace fh {

enum Source { kSourceA = 0, kSourceB = 1, kSourceSummed = 2, kSourceNone = 3 };

constexpr int kPosteriorMax = 127;
constexpr int kMessageMax = 31;
constexpr int kIterationLimit = 8;

using DecoderInput = std::array<int8_t, kBits>;

DecoderInput combine(Source source, const ChannelLlr* a, const ChannelLlr* b);

struct DecodeResult {
    Codeword hard{};
    bool converged = false;
    int iterations = 0;
    int code = kRate56;
};

// Check-node update of one check of the given row weight, T in and R' out
void check_update(const int* t, int* r_new, int weight);

// One check of a layer: posteriors and old messages in, updated values out.
// Returns 1 when the inputs have odd parity or a zero posterior, so the check
// is not satisfied; changed is set when a sign moves.
int process_check(const int* q, const int8_t* r_old, int* q_new, int8_t* r_new, bool& changed, int weight);

// Layers in ascending order, each row's edges in ascending column order; the
// engine's column order within a layer gives the same results
DecodeResult decode(const DecoderInput& channel, int limit, int code);

}  // namespace fh
