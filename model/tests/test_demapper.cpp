// ============================================================================
// test_demapper.cpp
// Demapper, generator symbols and ranking cases
// ============================================================================

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <stdexcept>

#include "demapper.h"
#include "generator.h"
#include "ranking.h"
#include "runner.h"
#include "scheduler.h"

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

namespace {

// Signed distance from y to the nearest decision boundary of bit t of a
// Gray 2^k-PAM axis, positive where the nearest level's bit t is 0
int boundary_term(int y, int t, int k) {
    const int levels = 1 << k;
    auto label_bit = [&](int m) { return ((m ^ (m >> 1)) >> (k - 1 - t)) & 1; };
    int distance = 1 << 30;
    for (int m = 0; m + 1 < levels; ++m)
        if (label_bit(m) != label_bit(m + 1)) {
            const int boundary = (2 * m + 2 - levels) * kLevelStep;
            distance = std::min(distance, std::abs(y - boundary));
        }
    int nearest = 0;
    for (int m = 1; m < levels; ++m)
        if (std::abs(y - (2 * m + 1 - levels) * kLevelStep) < std::abs(y - (2 * nearest + 1 - levels) * kLevelStep))
            nearest = m;
    return label_bit(nearest) ? -distance : distance;
}

// floor(D W / 2^16 + 1/2), saturated
int reference_llr(int distance, unsigned weight) {
    const long double exact = (long double)distance * weight / 65536.0L + 0.5L;
    long long value = (long long)std::floor(exact);
    return int(std::min(15LL, std::max(-15LL, value)));
}

}  // namespace

TEST(demapper_every_sample_every_modulation) {
    const unsigned weights[2] = {8063, 65535};
    int mismatches = 0;
    for (int modulation = 0; modulation < kModulations; ++modulation) {
        const int k = axis_bits(modulation);
        for (unsigned weight : weights)
            for (int y = kSampleMin; y <= kSampleMax; ++y) {
                int8_t llr[8];
                demap_symbol(y, -1 - y, weight, modulation, llr);
                for (int t = 0; t < k; ++t) {
                    const int expect_i = boundary_term(y, t, k);
                    const int expect_q = boundary_term(-1 - y, t, k);
                    mismatches += distance_term(y, t, k) != expect_i;
                    mismatches += llr[t] != reference_llr(expect_i, weight);
                    mismatches += llr[k + t] != reference_llr(expect_q, weight);
                }
            }
    }
    CHECK_EQ(mismatches, 0);

    // the terms of 256-QAM are those of the three-argument form
    for (int y : {-2048, -1345, 0, 700, 2047})
        for (int t = 0; t < 4; ++t) CHECK_EQ(distance_term(y, t), distance_term(y, t, 4));
}

TEST(demapper_terms_by_modulation) {
    // 64-QAM: D1 = |y| - 4A, D2 = ||y| - 4A| - 2A
    CHECK_EQ(distance_term(672, 1, 3), 288);
    CHECK_EQ(distance_term(672, 2, 3), 96);
    CHECK_EQ(distance_term(-100, 2, 3), 92);
    // 16-QAM: D1 = |y| - 2A; QPSK: D0 only
    CHECK_EQ(distance_term(-288, 1, 2), 96);
    CHECK_EQ(distance_term(96, 0, 1), -96);
    bool refused = false;
    try {
        distance_term(96, 1, 1);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    CHECK(refused);

    // a QPSK symbol carries I bit b0 in LLR 0 and Q bit b0 in LLR 1
    int8_t llr[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    demap_symbol(-96, 96, 8192, kQpsk, llr);
    CHECK_EQ(int(llr[0]), 12);
    CHECK_EQ(int(llr[1]), -12);
    CHECK_EQ(int(llr[2]), 0);
}

TEST(demapper_codeword_bit_order) {
    // noiseless samples of every modulation decide every codeword bit j
    // from symbol j / b, the I axis first
    InfoBits info{};
    Random random(11);
    for (auto& bit : info) bit = uint8_t(random.next() >> 63);
    const Codeword word = encode(info, kRate56);
    const std::vector<double> silent(2 * size_t(kMaxSymbols), 0.0);
    for (int modulation = 0; modulation < kModulations; ++modulation) {
        const std::vector<uint32_t> symbols = modulate(word, modulation, silent, 0.0);
        CHECK_EQ(symbols.size(), size_t(modulation_symbols(modulation)));
        const ChannelLlr llr = demap_codeword(symbols, 4096);
        int errors = 0;
        for (int j = 0; j < kBits; ++j) errors += int(llr[j] < 0) != word[j] || llr[j] == 0;
        CHECK_EQ(errors, 0);

        // outermost level of each axis
        const int edge = ((1 << axis_bits(modulation)) - 1) * kLevelStep;
        for (uint32_t symbol : symbols) {
            CHECK(std::abs(symbol_i(symbol)) <= edge);
            CHECK(std::abs(symbol_q(symbol)) <= edge);
        }
    }
    CHECK_EQ(modulation_of_symbols(1152), int(kQpsk));
    CHECK_EQ(modulation_of_symbols(300), -1);
}

TEST(generator_round_trip_every_profile) {
    // high SNR, no fading: every frame of every profile demaps to its
    // codeword without one hard-decision error
    Settings s;
    s.name = "round_trip";
    s.seed = 21;
    s.codewords = 16;
    s.snr_db = 40.0;
    s.profile_cycle = {{0, 0}, {1, 0}, {2, 0}, {3, 0}, {0, 1}, {1, 1}, {2, 1}, {3, 1}};
    s.profile_cycle_range = IndexRange{0, 15};
    const Trace trace = generate_trace(s, "unit");
    int seen[kModulations] = {0, 0, 0, 0};
    for (size_t n = 0; n < trace.records.size(); ++n) {
        const TraceCodeword& record = trace.records[n];
        const Codeword word = encode(record.info, record.code);
        ++seen[record.modulation];
        for (int b = 0; b < 2; ++b) {
            CHECK_EQ(record.branch[b].modulation, record.modulation);
            CHECK_EQ(record.branch[b].symbols.size(), size_t(modulation_symbols(record.modulation)));
            const ChannelLlr llr = trace_llr(trace, n, b);
            int errors = 0;
            for (int j = 0; j < kBits; ++j) errors += int(llr[j] < 0) != word[j];
            CHECK_EQ(errors, 0);
        }
        if (n + 1 < trace.records.size())
            CHECK_EQ(trace.records[n + 1].t_air_ns - record.t_air_ns,
                     modulation_period_ns(trace.records[n + 1].modulation));
    }
    for (int count : seen) CHECK_EQ(count, 4);
}

TEST(generator_misread_frames) {
    Settings s;
    s.name = "misread";
    s.seed = 22;
    s.codewords = 10;
    s.snr_db = 40.0;
    s.modulation = kQam16;
    const Trace right = generate_trace(s, "unit");
    s.branch[0].misread = {{{2, 2}, kQpsk}, {{7, 7}, kQam256}};
    s.branch[1].wrong_announce = {{{4, 4}, kQam64}};
    const Trace wrong = generate_trace(s, "unit");

    // QPSK reading of codeword 2: the air frame's 576 samples, then zeros,
    // ending 23.04 us late; codeword 3 starts inside it and is lost on A
    const BranchRecord& long_copy = wrong.records[2].branch[0];
    CHECK_EQ(long_copy.modulation, int(kQpsk));
    CHECK_EQ(long_copy.next_modulation, int(kQam16));
    CHECK_EQ(long_copy.symbols.size(), size_t(1152));
    const auto& air = right.records[2].branch[0].symbols;
    CHECK(std::equal(air.begin(), air.end(), long_copy.symbols.begin()));
    CHECK(std::all_of(long_copy.symbols.begin() + 576, long_copy.symbols.end(),
                      [](uint32_t symbol) { return symbol == 0; }));
    CHECK_EQ(wrong.pin_time_ns(2, 0) - right.pin_time_ns(2, 0), int64_t(23040));
    CHECK(wrong.records[3].branch[0].status == FrameStatus::kDead);
    CHECK(wrong.records[4].branch[0].sent());
    CHECK(wrong.records[3].branch[1].sent());

    // 256-QAM reading of codeword 7: the first 288 samples, 11.52 us early
    const BranchRecord& short_copy = wrong.records[7].branch[0];
    CHECK_EQ(short_copy.symbols.size(), size_t(288));
    CHECK(std::equal(short_copy.symbols.begin(), short_copy.symbols.end(),
                     right.records[7].branch[0].symbols.begin()));
    CHECK_EQ(right.pin_time_ns(7, 0) - wrong.pin_time_ns(7, 0), int64_t(11520));
    CHECK(wrong.records[8].branch[0].sent());

    // the announcement of codeword 4 on B only, nothing else moved
    CHECK_EQ(wrong.records[4].branch[1].next_modulation, int(kQam64));
    CHECK_EQ(wrong.records[4].branch[0].next_modulation, int(kQam16));
    for (int n : {0, 1, 5, 6, 9})
        for (int b = 0; b < 2; ++b) CHECK(wrong.records[n].branch[b].symbols == right.records[n].branch[b].symbols);
}
