// ============================================================================
// test_code.cpp
// Base matrix structure and encoder tests of both codes
// ============================================================================

#include "code.h"
#include "generator.h"
#include "runner.h"

using namespace fh;

namespace {

InfoBits random_info(Random& random, int code) {
    InfoBits info{};
    for (int k = 0; k < info_bits(code); ++k) info[k] = uint8_t(random.next() >> 63);
    return info;
}

int column_weight(const Code& code, int column) {
    int weight = 0;
    for (int r = 0; r < code.rows; ++r) weight += code.shift[r][column] >= 0;
    return weight;
}

}  // namespace

TEST(code_geometry) {
    const Code& r56 = code_table(kRate56);
    CHECK_EQ(r56.rows, 4);
    CHECK_EQ(r56.info_columns, 20);
    CHECK_EQ(r56.info_bits, 1920);
    CHECK_EQ(r56.checks, 384);
    CHECK_EQ(r56.edges, 80);

    const Code& r34 = code_table(kRate34);
    CHECK_EQ(r34.rows, 6);
    CHECK_EQ(r34.info_columns, 18);
    CHECK_EQ(r34.info_bits, 1728);
    CHECK_EQ(r34.checks, 576);
    CHECK_EQ(r34.edges, 88);
    const int weights[6] = {15, 15, 14, 15, 14, 15};
    for (int r = 0; r < 6; ++r) CHECK_EQ(r34.row_weight[r], weights[r]);

    CHECK(!valid_code(2));
    bool refused = false;
    try {
        code_table(2);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    CHECK(refused);
}

TEST(code_parity_structure) {
    for (int id : {kRate56, kRate34}) {
        const Code& code = code_table(id);
        const int first = code.info_columns;
        int x_entries = 0, zero_entries = 0;
        for (int r = 0; r < code.rows; ++r) {
            x_entries += code.shift[r][first] == code.x_shift;
            zero_entries += code.shift[r][first] == 0;
        }
        CHECK_EQ(x_entries, 2);
        CHECK_EQ(zero_entries, 1);
        for (int p = 1; p < code.rows; ++p)
            for (int r = 0; r < code.rows; ++r)
                CHECK_EQ(code.shift[r][first + p], r == p - 1 || r == p ? 0 : -1);
    }
}

TEST(code_weights) {
    const Code& r56 = code_table(kRate56);
    int weight4 = 0, weight3 = 0;
    for (int c = 0; c < r56.info_columns; ++c) {
        weight4 += column_weight(r56, c) == 4;
        weight3 += column_weight(r56, c) == 3;
    }
    CHECK_EQ(weight4, 11);
    CHECK_EQ(weight3, 9);
    for (int r = 0; r < r56.rows; ++r) CHECK_EQ(r56.row_weight[r], code_r56::ROW_WEIGHT);

    const Code& r34 = code_table(kRate34);
    int weight6 = 0;
    weight3 = 0;
    for (int c = 0; c < r34.info_columns; ++c) {
        weight6 += column_weight(r34, c) == 6;
        weight3 += column_weight(r34, c) == 3;
    }
    CHECK_EQ(weight6, 7);
    CHECK_EQ(weight3, 11);
}

TEST(code_no_four_cycles) {
    for (int id : {kRate56, kRate34}) {
        const Code& code = code_table(id);
        int cycles = 0;
        for (int a = 0; a < code.rows; ++a)
            for (int b = a + 1; b < code.rows; ++b)
                for (int j = 0; j < kColumns; ++j)
                    for (int k = j + 1; k < kColumns; ++k) {
                        const int* sa = code.shift[a];
                        const int* sb = code.shift[b];
                        if (sa[j] < 0 || sb[j] < 0 || sb[k] < 0 || sa[k] < 0) continue;
                        cycles += ((sa[j] - sb[j] + sb[k] - sa[k]) % kZ + kZ) % kZ == 0;
                    }
        CHECK_EQ(cycles, 0);
    }
}

TEST(code_edge_table_matches_shifts) {
    for (int id : {kRate56, kRate34}) {
        const Code& code = code_table(id);
        for (int r = 0; r < code.rows; ++r) {
            int e = 0;
            for (int c = 0; c < kColumns; ++c) {
                if (code.shift[r][c] < 0) continue;
                for (int i : {0, 1, 95}) CHECK_EQ(code.bit[r][i][e], c * kZ + (i + code.shift[r][c]) % kZ);
                ++e;
            }
        }
    }
}

TEST(encoder_satisfies_parity_checks) {
    for (int id : {kRate56, kRate34}) {
        Random random(17 + id);
        for (int trial = 0; trial < 50; ++trial) {
            const InfoBits info = random_info(random, id);
            const Codeword word = encode(info, id);
            CHECK_EQ(syndrome_weight(word.data(), id), 0);
            for (int k = 0; k < info_bits(id); ++k)
                if (word[k] != info[k]) {
                    CHECK(word[k] == info[k]);
                    break;
                }
        }
    }
}

TEST(encoder_single_bits) {
    // every information bit alone, so each column's parity path is exercised
    for (int id : {kRate56, kRate34})
        for (int k = 0; k < info_bits(id); k += 7) {
            InfoBits info{};
            info[k] = 1;
            CHECK_EQ(syndrome_weight(encode(info, id).data(), id), 0);
        }
}

TEST(encoder_ignores_the_unused_payload) {
    // bits past 1,728 are not information at rate 3/4
    Random random(31);
    InfoBits info = random_info(random, kRate34);
    const Codeword clean = encode(info, kRate34);
    for (int k = info_bits(kRate34); k < kInfoBits; ++k) info[k] = 1;
    CHECK(encode(info, kRate34) == clean);
}

TEST(codes_do_not_share_codewords) {
    Random random(33);
    const Codeword r34 = encode(random_info(random, kRate34), kRate34);
    const Codeword r56 = encode(random_info(random, kRate56), kRate56);
    CHECK(syndrome_weight(r34.data(), kRate56) > 0);
    CHECK(syndrome_weight(r56.data(), kRate34) > 0);
}

TEST(syndrome_counts_failed_checks) {
    for (int id : {kRate56, kRate34}) {
        Random random(5);
        Codeword word = encode(random_info(random, id), id);
        for (int bit : {100, 1000, 2300}) {
            Codeword flipped = word;
            flipped[bit] ^= 1;
            CHECK_EQ(syndrome_weight(flipped.data(), id), column_weight(code_table(id), bit / kZ));
        }
    }
}

TEST(syndrome_weight_reaches_every_check) {
    // an all-ones word against the rate-3/4 code: rows of odd weight fail
    Codeword ones;
    ones.fill(1);
    int odd = 0;
    for (int r = 0; r < code_table(kRate34).rows; ++r) odd += code_table(kRate34).row_weight[r] % 2;
    CHECK_EQ(syndrome_weight(ones.data(), kRate34), odd * kZ);
    CHECK_EQ(syndrome_weight(ones.data(), kRate56), 0);
}
