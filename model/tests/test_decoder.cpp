// ============================================================================
// test_decoder.cpp
// Check-node rules and whole-decode behaviour
// ============================================================================

#include <algorithm>
#include <cmath>

#include "decoder.h"
#include "generator.h"
#include "runner.h"

using namespace fh;

namespace {

constexpr int kWeight = code_r56::ROW_WEIGHT;

Codeword random_codeword(uint64_t seed, int code = kRate56) {
    Random random(seed);
    InfoBits info{};
    for (int k = 0; k < info_bits(code); ++k) info[k] = uint8_t(random.next() >> 63);
    return encode(info, code);
}

DecoderInput clean_input(const Codeword& word, int magnitude) {
    DecoderInput in{};
    for (int k = 0; k < kBits; ++k) in[k] = int8_t(word[k] ? -magnitude : magnitude);
    return in;
}

void fill(int* t, int value) { std::fill(t, t + kWeight, value); }

}  // namespace

TEST(check_min_ties_take_the_first_index) {
    int t[kWeight], r[kWeight];
    fill(t, 10);
    t[1] = 3;
    t[2] = 3;
    t[5] = 7;
    check_update(t, r, kWeight);
    // idx = 1, min1 = 3, min2 = 3: every message is 2
    for (int j = 0; j < kWeight; ++j) CHECK_EQ(r[j], 2);

    t[2] = 4;
    check_update(t, r, kWeight);
    // idx = 1 gets min2 - 1 = 3, the others min1 - 1 = 2
    CHECK_EQ(r[1], 3);
    for (int j = 0; j < kWeight; ++j)
        if (j != 1) CHECK_EQ(r[j], 2);
}

TEST(check_signs_and_zero) {
    int t[kWeight], r[kWeight];
    fill(t, 9);
    t[4] = -5;
    check_update(t, r, kWeight);
    // S = -1: the negative input gets +, every other input -
    CHECK_EQ(r[4], 8);
    for (int j = 0; j < kWeight; ++j)
        if (j != 4) CHECK_EQ(r[j], -4);

    // T = 0 counts as positive and as the minimum
    fill(t, 9);
    t[7] = 0;
    t[3] = -2;
    check_update(t, r, kWeight);
    CHECK_EQ(r[7], -1);  // S * sgn(0) * (min2 - 1) with min2 = 2, S = -1
    CHECK_EQ(r[3], 0);   // max(0 - 1, 0) = 0
    CHECK_EQ(r[0], 0);
}

TEST(check_magnitude_saturation) {
    int t[kWeight], r[kWeight];
    fill(t, 127);
    t[0] = -127;
    check_update(t, r, kWeight);
    CHECK_EQ(r[0], 30);
    CHECK_EQ(r[1], -30);
    fill(t, 40);
    t[9] = 31;
    check_update(t, r, kWeight);
    // 40 and 31 both clip to 31, so idx is 0 and every message is 30
    for (int j = 0; j < kWeight; ++j) CHECK_EQ(r[j], 30);
}

TEST(check_posterior_saturation) {
    int q[kWeight], out[kWeight];
    int8_t r_old[kWeight], r_new[kWeight];
    std::fill(q, q + kWeight, 127);
    std::fill(r_old, r_old + kWeight, int8_t(-30));
    bool changed = false;
    const int parity = process_check(q, r_old, out, r_new, changed, kWeight);
    // T = sat127(127 + 30) = 127, Q' = sat127(127 + 30) = 127
    CHECK_EQ(parity, 0);
    CHECK(!changed);
    for (int j = 0; j < kWeight; ++j) {
        CHECK_EQ(out[j], 127);
        CHECK_EQ(int(r_new[j]), 30);
    }

    std::fill(q, q + kWeight, -120);
    q[0] = -127;
    std::fill(r_old, r_old + kWeight, int8_t(20));
    changed = false;
    process_check(q, r_old, out, r_new, changed, kWeight);
    // T = -127 everywhere, S = +1 (even count of negatives), R' = -30
    CHECK_EQ(out[0], -127);
    CHECK_EQ(int(r_new[0]), -30);
}

TEST(check_parity_and_sign_change) {
    int q[kWeight], out[kWeight];
    int8_t r_old[kWeight] = {}, r_new[kWeight];
    std::fill(q, q + kWeight, 6);
    q[2] = -1;
    bool changed = false;
    // odd parity; the weak bit is overruled: T = -1, R' = -(6 - 1) * -1 = +5, Q' = 4
    CHECK_EQ(process_check(q, r_old, out, r_new, changed, kWeight), 1);
    CHECK(changed);
    CHECK_EQ(out[2], 4);

    // even parity with a zero posterior still fails the check
    std::fill(q, q + kWeight, 6);
    q[9] = 0;
    changed = false;
    CHECK_EQ(process_check(q, r_old, out, r_new, changed, kWeight), 1);
    CHECK(!changed);
}

TEST(decode_clean_codeword_in_one_iteration) {
    const Codeword word = random_codeword(21);
    const DecodeResult result = decode(clean_input(word, 15), kIterationLimit, kRate56);
    CHECK(result.converged);
    CHECK_EQ(result.iterations, 1);
    CHECK(result.hard == word);

    const DecodeResult summed = decode(clean_input(word, 30), 1, kRate56);
    CHECK(summed.converged);
    CHECK(summed.hard == word);
}

TEST(decode_corrects_flipped_signs) {
    const Codeword word = random_codeword(22);
    DecoderInput in = clean_input(word, 8);
    for (int k : {5, 700, 1500, 2200}) in[k] = int8_t(-in[k] / 2);
    const DecodeResult result = decode(in, kIterationLimit, kRate56);
    CHECK(result.converged);
    CHECK(result.iterations > 1);
    CHECK(result.hard == word);
}

TEST(decode_stops_at_the_limit) {
    Random random(23);
    DecoderInput in{};
    for (auto& v : in) v = int8_t(int(random.next() % 31) - 15);
    for (int limit : {1, 3, 8}) {
        const DecodeResult result = decode(in, limit, kRate56);
        CHECK(!result.converged);
        CHECK_EQ(result.iterations, limit);
    }
}

TEST(decode_zero_input_never_converges) {
    // every posterior stays zero, so no check is ever satisfied
    DecoderInput in{};
    const DecodeResult result = decode(in, kIterationLimit, kRate56);
    CHECK(!result.converged);
    CHECK_EQ(result.iterations, kIterationLimit);
}

TEST(decode_zero_channel_llr_delays_convergence) {
    const Codeword word = random_codeword(24);
    DecoderInput in = clean_input(word, 12);
    in[40] = 0;
    const DecodeResult result = decode(in, kIterationLimit, kRate56);
    CHECK(result.converged);
    CHECK_EQ(result.iterations, 2);
    CHECK(result.hard == word);
}

TEST(combiner_sums_and_extends) {
    ChannelLlr a{}, b{};
    a[0] = 15, b[0] = 15;
    a[1] = -15, b[1] = 3;
    a[2] = -7, b[2] = -15;
    const DecoderInput summed = combine(kSourceSummed, &a, &b);
    CHECK_EQ(int(summed[0]), 30);
    CHECK_EQ(int(summed[1]), -12);
    CHECK_EQ(int(summed[2]), -22);
    CHECK_EQ(int(combine(kSourceA, &a, nullptr)[1]), -15);
    CHECK_EQ(int(combine(kSourceB, nullptr, &b)[2]), -15);
}

// ----------------------------------------------------------------------------
// rate 3/4
// ----------------------------------------------------------------------------

namespace {

// The decoder with each layer's edges in the engine's column order, written
// out here so that the order can be shown not to matter
DecodeResult decode_engine_order(const DecoderInput& channel, int limit) {
    const Code& table = code_table(kRate34);
    int q[kBits];
    for (int k = 0; k < kBits; ++k) q[k] = channel[k];
    static int8_t message[kMaxRows][kZ][kMaxRowWeight];
    for (auto& layer : message)
        for (auto& check : layer)
            for (auto& m : check) m = 0;

    DecodeResult result;
    result.code = kRate34;
    for (int iteration = 1; iteration <= limit; ++iteration) {
        bool changed = false;
        int failed = 0;
        for (int r = 0; r < table.rows; ++r) {
            const int weight = table.row_weight[r];
            for (int i = 0; i < kZ; ++i) {
                int bit[kMaxRowWeight] = {}, in[kMaxRowWeight] = {}, out[kMaxRowWeight] = {};
                for (int p = 0; p < weight; ++p) {
                    const int column = code_r34::ENGINE_ORDER[r][p];
                    bit[p] = column * kZ + (i + code_r34::SHIFT[r][column]) % kZ;
                    in[p] = q[bit[p]];
                }
                failed += process_check(in, message[r][i], out, message[r][i], changed, weight);
                for (int p = 0; p < weight; ++p) q[bit[p]] = out[p];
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

DecoderInput noisy_input(const Codeword& word, uint64_t seed, double sigma) {
    Random random(seed);
    DecoderInput in{};
    for (int k = 0; k < kBits; ++k) {
        const double y = (word[k] ? -4.0 : 4.0) + sigma * random.normal();
        in[k] = int8_t(std::max(-15.0, std::min(15.0, std::round(y))));
    }
    return in;
}

}  // namespace

TEST(decode_rate34_clean_codeword_in_one_iteration) {
    const Codeword word = random_codeword(41, kRate34);
    const DecodeResult result = decode(clean_input(word, 15), kIterationLimit, kRate34);
    CHECK(result.converged);
    CHECK_EQ(result.iterations, 1);
    CHECK_EQ(result.code, int(kRate34));
    CHECK(result.hard == word);
}

TEST(decode_rate34_corrects_flipped_signs) {
    const Codeword word = random_codeword(42, kRate34);
    DecoderInput in = clean_input(word, 8);
    for (int k : {5, 700, 1500, 1727, 1800, 2300}) in[k] = int8_t(-in[k] / 2);
    const DecodeResult result = decode(in, kIterationLimit, kRate34);
    CHECK(result.converged);
    CHECK(result.iterations > 1);
    CHECK(result.hard == word);
}

TEST(decode_rate34_zero_channel_llr_delays_convergence) {
    const Codeword word = random_codeword(44, kRate34);
    DecoderInput in = clean_input(word, 12);
    in[40] = 0;
    const DecodeResult result = decode(in, kIterationLimit, kRate34);
    CHECK(result.converged);
    CHECK_EQ(result.iterations, 2);
    CHECK(result.hard == word);
}

TEST(decode_rate34_stops_at_the_limit) {
    DecoderInput in{};
    const DecodeResult zero = decode(in, kIterationLimit, kRate34);
    CHECK(!zero.converged);
    CHECK_EQ(zero.iterations, kIterationLimit);
    Random random(43);
    for (auto& v : in) v = int8_t(int(random.next() % 31) - 15);
    for (int limit : {1, 3, 8}) {
        const DecodeResult result = decode(in, limit, kRate34);
        CHECK(!result.converged);
        CHECK_EQ(result.iterations, limit);
    }
}

TEST(decode_with_the_wrong_code_fails) {
    // a clean word decoded as the other code, as on a mismatched identifier
    const Codeword r34 = random_codeword(45, kRate34);
    CHECK(!decode(clean_input(r34, 15), kIterationLimit, kRate56).converged);
    const Codeword r56 = random_codeword(46, kRate56);
    CHECK(!decode(clean_input(r56, 15), kIterationLimit, kRate34).converged);
}

TEST(decode_rate34_column_order_is_free) {
    // noisy words of both outcomes, compared bit for bit and by iterations
    int converged = 0, failed = 0;
    for (uint64_t seed = 0; seed < 24; ++seed) {
        const Codeword word = random_codeword(100 + seed, kRate34);
        const DecoderInput in = noisy_input(word, 200 + seed, seed < 12 ? 1.8 : 2.6);
        const DecodeResult ascending = decode(in, kIterationLimit, kRate34);
        const DecodeResult engine = decode_engine_order(in, kIterationLimit);
        CHECK_EQ(ascending.iterations, engine.iterations);
        CHECK_EQ(ascending.converged, engine.converged);
        CHECK(ascending.hard == engine.hard);
        converged += ascending.converged;
        failed += !ascending.converged;
    }
    CHECK(converged > 0);
    CHECK(failed > 0);
}
