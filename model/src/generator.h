// ============================================================================
// generator.h
// Two-branch fading trace generator
// ============================================================================

#pragma once

#include <cstdint>
#include <vector>

#include "settings.h"
#include "trace.h"

namespace fh {

// Deterministic generator, the same on every host
class Random {
  public:
    explicit Random(uint64_t seed);
    uint64_t next();
    double uniform();  // [0, 1)
    double normal();

  private:
    uint64_t state_[4];
    bool spare_valid_ = false;
    double spare_ = 0.0;
};

// Level index m of Gray-coded axis bits b0..b(k-1), b0 the most significant
int gray_level(const uint8_t* bits, int axis_bits);
int gray_level(int b0, int b1, int b2, int b3);

// Mean energy per axis of Gray 2^k-PAM in units of A^2: 85, 21, 5 and 1
double axis_energy(int modulation);

// Air-frame samples of a codeword, noise_power per axis times the draws
std::vector<uint32_t> modulate(const Codeword& word, int modulation, const std::vector<double>& draws,
                               double noise_power);

// Noise weight W for an LLR step and a noise variance per axis
unsigned noise_weight(double llr_step, double sigma2);

Trace generate_trace(const Settings& settings, const std::string& source);

}  // namespace fh
