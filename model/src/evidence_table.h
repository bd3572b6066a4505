// ============================================================================
// evidence_table.h
// Code evidence thresholds, formula stand-in
// ============================================================================

#pragma once

namespace fh::evidence {

constexpr int QUALITY_SHIFT = 11;
constexpr int QUALITY_BINS = 16;

// Midpoint of the right-code and other-code fractions of failed checks at no
// zero LLRs, times the check count, with p = 1 / (1 + exp(L)) and L half an
// LLR step times the bin centre's mean magnitude. It stands in until the
// generated table of the measured fractions replaces it.
constexpr int THRESHOLD[2][16] = {
    {192, 192, 192, 192, 192, 189, 182, 169, 154, 139, 126, 117, 110, 105, 102, 99},
    {288, 288, 288, 288, 285, 277, 260, 237, 214, 194, 179, 167, 159, 154, 151, 148},
};

inline int quality_bin(int magnitude_sum) {
    const int bin = magnitude_sum >> QUALITY_SHIFT;
    return bin < QUALITY_BINS - 1 ? bin : QUALITY_BINS - 1;
}

inline bool consistent(int code, int syndrome_weight, int magnitude_sum) {
    return syndrome_weight < THRESHOLD[code][quality_bin(magnitude_sum)];
}

}  // namespace fh::evidence
