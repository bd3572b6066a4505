// ============================================================================
// demapper.cpp
// Distance terms, product scaling and LLR saturation
// ============================================================================

#include "demapper.h"

#include <cstdlib>
#include <stdexcept>

namespace fh {

int modulation_of_symbols(size_t symbols) {
    for (int m = 0; m < kModulations; ++m)
        if (symbols == size_t(modulation_symbols(m))) return m;
    return -1;
}

int distance_term(int y, int term, int axis_bits) {
    if (axis_bits < 1 || axis_bits > 4 || term < 0 || term >= axis_bits)
        throw std::invalid_argument("distance_term: term out of range");
    if (term == 0) return -y;
    int d = std::abs(y) - (kLevelStep << (axis_bits - 1));
    for (int t = 2; t <= term; ++t) d = std::abs(d) - (kLevelStep << (axis_bits - t));
    return d;
}

int channel_llr(int distance, unsigned weight) {
    const int64_t product = int64_t(distance) * int64_t(weight);

    // Floor division keeps the arithmetic shift of negative products exact.
    const int64_t shifted = product + (int64_t(1) << 15);
    int64_t llr = shifted >= 0 ? shifted >> 16 : -((-shifted + 65535) >> 16);
    if (llr > kChannelMax) llr = kChannelMax;
    if (llr < -kChannelMax) llr = -kChannelMax;
    return int(llr);
}

void demap_symbol(int i_sample, int q_sample, unsigned weight, int modulation, int8_t* llr) {
    if (!valid_modulation(modulation)) throw std::invalid_argument("demap_symbol: modulation out of range");
    const int k = axis_bits(modulation);
    for (int t = 0; t < k; ++t) {
        llr[t] = int8_t(channel_llr(distance_term(i_sample, t, k), weight));
        llr[k + t] = int8_t(channel_llr(distance_term(q_sample, t, k), weight));
    }
}

void demap_symbol(int i_sample, int q_sample, unsigned weight, int8_t llr[8]) {
    demap_symbol(i_sample, q_sample, weight, kQam256, llr);
}

ChannelLlr demap_codeword(const std::vector<uint32_t>& symbols, unsigned weight, int modulation) {
    if (!valid_modulation(modulation) || symbols.size() != size_t(modulation_symbols(modulation)))
        throw std::invalid_argument("demap_codeword: symbol count does not match the modulation");
    const int b = symbol_bits(modulation);
    ChannelLlr out{};
    for (size_t s = 0; s < symbols.size(); ++s)
        demap_symbol(symbol_i(symbols[s]), symbol_q(symbols[s]), weight, modulation, &out[b * s]);
    return out;
}

ChannelLlr demap_codeword(const std::vector<uint32_t>& symbols, unsigned weight) {
    const int modulation = modulation_of_symbols(symbols.size());
    if (modulation < 0) throw std::invalid_argument("demap_codeword: no modulation has this many symbols");
    return demap_codeword(symbols, weight, modulation);
}

uint32_t pack_symbol(int i_sample, int q_sample) {
    return (uint32_t(i_sample & 0xFFF) << 12) | uint32_t(q_sample & 0xFFF);
}

int symbol_i(uint32_t packed) {
    const int v = int((packed >> 12) & 0xFFF);
    return v >= 2048 ? v - 4096 : v;
}

int symbol_q(uint32_t packed) {
    const int v = int(packed & 0xFFF);
    return v >= 2048 ? v - 4096 : v;
}

}  // namespace fh
