// ============================================================================
// test_demapper.cpp
// Hand-computed demapper and ranking cases
// ============================================================================

#include "demapper.h"
#include "generator.h"
#include "ranking.h"
#include "runner.h"

using namespace fh;

TEST(demapper_distance_terms) {
    // y = 1344: D1 = 576, D2 = 192, D3 = 0
    CHECK_EQ(distance_term(1344, 0), -1344);
    CHECK_EQ(distance_term(1344, 1), 576);
    CHECK_EQ(distance_term(1344, 2), 192);
    CHECK_EQ(distance_term(1344, 3), 0);

    // the most negative sample
    CHECK_EQ(distance_term(-2048, 0), 2048);
    CHECK_EQ(distance_term(-2048, 1), 1280);
    CHECK_EQ(distance_term(-2048, 2), 896);
    CHECK_EQ(distance_term(-2048, 3), 704);

    // decision boundaries of each bit
    CHECK_EQ(distance_term(0, 0), 0);
    CHECK_EQ(distance_term(-768, 1), 0);
    CHECK_EQ(distance_term(384, 2), 0);
    CHECK_EQ(distance_term(-1152, 2), 0);
    for (int y : {192, 576, 960, 1344, -192, -576, -960, -1344}) CHECK_EQ(distance_term(y, 3), 0);
}

TEST(demapper_rounding) {
    // half a step rounds up, for both signs
    CHECK_EQ(channel_llr(1, 32768), 1);
    CHECK_EQ(channel_llr(-1, 32768), 0);
    CHECK_EQ(channel_llr(-1, 32769), -1);
    CHECK_EQ(channel_llr(3, 32768), 2);
    CHECK_EQ(channel_llr(-3, 32768), -1);
    CHECK_EQ(channel_llr(-1, 65535), -1);
    CHECK_EQ(channel_llr(0, 65535), 0);

    // 100 * 1000 / 65536 = 1.526 rounds to 2, -1.526 to -2
    CHECK_EQ(channel_llr(100, 1000), 2);
    CHECK_EQ(channel_llr(-100, 1000), -2);
}

TEST(demapper_saturation) {
    CHECK_EQ(channel_llr(2048, 65535), 15);
    CHECK_EQ(channel_llr(-2047, 65535), -15);
    CHECK_EQ(channel_llr(-768, 32768), -15);
    // 15.5 steps rounds to 16 before the clamp, 14.5 rounds up to 15, -14.5 up to -14
    CHECK_EQ(channel_llr(31, 32768), 15);
    CHECK_EQ(channel_llr(29, 32768), 15);
    CHECK_EQ(channel_llr(28, 32768), 14);
    CHECK_EQ(channel_llr(-29, 32768), -14);
    CHECK_EQ(channel_llr(-31, 32768), -15);
    CHECK_EQ(channel_llr(-33, 32768), -15);
}

TEST(demapper_symbol_bit_order) {
    int8_t llr[8];
    // I at level m = 0 (bits 0000), Q at level m = 15 (gray 1000)
    demap_symbol(-1440, 1440, 4096, llr);
    const int expect[8] = {15, 15, 15, 6, -15, 15, 15, 6};
    for (int k = 0; k < 8; ++k) CHECK_EQ(int(llr[k]), expect[k]);
}

TEST(demapper_levels_decide_their_bits) {
    for (int m = 0; m < 16; ++m) {
        const int gray = m ^ (m >> 1);
        int8_t llr[8];
        demap_symbol((2 * m - 15) * kLevelStep, 0, 8192, llr);
        for (int k = 0; k < 4; ++k) CHECK_EQ(int(llr[k] < 0), (gray >> (3 - k)) & 1);
        CHECK_EQ(gray_level((gray >> 3) & 1, (gray >> 2) & 1, (gray >> 1) & 1, gray & 1), m);
    }
}

TEST(symbol_packing) {
    const uint32_t packed = pack_symbol(-1, 2047);
    CHECK_EQ(packed, 0xFFF7FFu);
    CHECK_EQ(symbol_i(packed), -1);
    CHECK_EQ(symbol_q(packed), 2047);
    CHECK_EQ(symbol_i(pack_symbol(-2048, 0)), -2048);
}

TEST(noise_weight_scaling) {
    // sigma^2 = 3121 and step 0.5: 65536 * 192 / 1560.5 = 8063.3
    CHECK_EQ(noise_weight(0.5, 3121.0), 8063u);
    CHECK_EQ(noise_weight(0.5, 1.0), 65535u);
    CHECK_EQ(noise_weight(0.5, 1e12), 1u);
}

TEST(ranking_clean_codeword) {
    InfoBits info{};
    Random random(9);
    for (auto& bit : info) bit = uint8_t(random.next() >> 63);
    const Codeword word = encode(info, kRate56);
    ChannelLlr llr{};
    for (int k = 0; k < kBits; ++k) llr[k] = int8_t(word[k] ? -7 : 7);
    const Ranking clean = rank_branch(llr, kRate56);
    CHECK_EQ(clean.syndrome_weight, 0);
    CHECK_EQ(clean.magnitude_sum, 7 * kBits);

    // a zero LLR fails every check it enters, whatever its hard decision
    llr[0] = 0;
    const Ranking touched = rank_branch(llr, kRate56);
    CHECK_EQ(touched.magnitude_sum, 7 * kBits - 7);
    CHECK_EQ(touched.syndrome_weight, 4);

    // a faded branch with every LLR zero ranks last
    const ChannelLlr faded{};
    CHECK_EQ(rank_branch(faded, kRate56).syndrome_weight, code_table(kRate56).checks);
    CHECK(prefer_a(touched, rank_branch(faded, kRate56)));
}

TEST(ranking_choice) {
    CHECK(prefer_a({3, 100}, {4, 900}));
    CHECK(!prefer_a({5, 900}, {4, 100}));
    CHECK(prefer_a({4, 901}, {4, 900}));
    CHECK(!prefer_a({4, 899}, {4, 900}));
    CHECK(prefer_a({4, 900}, {4, 900}));
}

TEST(ranking_rate34_weights_reach_576) {
    InfoBits info{};
    Random random(10);
    for (int k = 0; k < info_bits(kRate34); ++k) info[k] = uint8_t(random.next() >> 63);
    const Codeword word = encode(info, kRate34);
    ChannelLlr llr{};
    for (int k = 0; k < kBits; ++k) llr[k] = int8_t(word[k] ? -7 : 7);
    CHECK_EQ(rank_branch(llr, kRate34).syndrome_weight, 0);

    // a clean rate-3/4 copy ranked as rate 5/6 fails many of those checks
    CHECK(rank_branch(llr, kRate56).syndrome_weight > 0);

    // bit 0 lies in column 0, which has weight 6
    llr[0] = 0;
    CHECK_EQ(rank_branch(llr, kRate34).syndrome_weight, 6);

    const ChannelLlr faded{};
    CHECK_EQ(rank_branch(faded, kRate34).syndrome_weight, 576);
    CHECK_EQ(rank_branch(faded, kRate56).syndrome_weight, 384);
}
