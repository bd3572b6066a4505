// ============================================================================
// demapper.h
// Gray 2^k-PAM soft demapper with noise scaling
// ============================================================================

#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

#include "code.h"

namespace fh {

constexpr int kLevelStep = 96;
constexpr int kChannelMax = 15;
constexpr int kSampleMin = -2048;
constexpr int kSampleMax = 2047;

// modulation codes of the link header
enum Modulation { kQam256 = 0, kQam64 = 1, kQam16 = 2, kQpsk = 3 };
constexpr int kModulations = 4;
constexpr int kMaxSymbols = kBits / 2;
constexpr int64_t kSymbolNs = 40;

constexpr bool valid_modulation(int m) { return m >= 0 && m < kModulations; }
constexpr int axis_bits(int m) { return 4 - m; }
constexpr int symbol_bits(int m) { return 2 * axis_bits(m); }
constexpr int modulation_symbols(int m) { return kBits / symbol_bits(m); }
constexpr int64_t modulation_period_ns(int m) { return kSymbolNs * modulation_symbols(m); }

// Modulation whose codeword has this many symbols, -1 for none
int modulation_of_symbols(size_t symbols);

using ChannelLlr = std::array<int8_t, kBits>;

// Term `term` of an axis of axis_bits bits (4 at 256-QAM)
int distance_term(int y, int term, int axis_bits = 4);
int channel_llr(int distance, unsigned weight);
void demap_symbol(int i_sample, int q_sample, unsigned weight, int8_t llr[8]);
// symbol_bits(modulation) LLRs, the I axis first
void demap_symbol(int i_sample, int q_sample, unsigned weight, int modulation, int8_t* llr);

// LLRs in codeword order, bit j from symbol j / b; the two-argument form
// takes the modulation from the symbol count
ChannelLlr demap_codeword(const std::vector<uint32_t>& symbols, unsigned weight, int modulation);
ChannelLlr demap_codeword(const std::vector<uint32_t>& symbols, unsigned weight);

// Symbol packing of the link, I[11:0] in bits 23:12 and Q[11:0] in bits 11:0
uint32_t pack_symbol(int i_sample, int q_sample);
int symbol_i(uint32_t packed);
int symbol_q(uint32_t packed);

}  // namespace fh
