// ============================================================================
// code.cpp
// Per-code tables, linear-time encoder and syndrome
// ============================================================================

#include "code.h"

#include <stdexcept>
#include <string>

namespace fh {

namespace {

using Block = std::array<uint8_t, kZ>;

// (P^s v)[i] = v[(i + s) mod Z]
void add_rotated(Block& acc, const uint8_t* v, int s) {
    for (int i = 0; i < kZ; ++i) acc[i] ^= v[(i + s) % kZ];
}

template <int Rows>
void fill_table(Code& code, int id, int info_columns, int x_shift, const int (&shift)[Rows][kColumns]) {
    code.id = id;
    code.rows = Rows;
    code.info_columns = info_columns;
    code.info_bits = info_columns * kZ;
    code.checks = Rows * kZ;
    code.x_shift = x_shift;
    code.edges = 0;
    for (int r = 0; r < kMaxRows; ++r) {
        code.row_weight[r] = 0;
        for (int c = 0; c < kColumns; ++c) code.shift[r][c] = r < Rows ? shift[r][c] : -1;
    }
    for (int r = 0; r < Rows; ++r) {
        int e = 0;
        for (int c = 0; c < kColumns; ++c) {
            const int s = shift[r][c];
            if (s < 0) continue;
            if (e == kMaxRowWeight) throw std::logic_error("code table: row weight above the limit");
            for (int i = 0; i < kZ; ++i) code.bit[r][i][e] = c * kZ + (i + s) % kZ;
            ++e;
        }
        code.row_weight[r] = e;
        code.edges += e;
    }
}

// The encoder relies on this parity form, so a table without it stops here.
void check_parity_form(const Code& code) {
    const int first = code.info_columns;
    int present = 0, equal = 0;
    for (int r = 0; r < code.rows; ++r) {
        const int s = code.shift[r][first];
        if (s < 0) continue;
        ++present;
        equal += s == code.x_shift;
    }
    bool good = present == 3 && equal == 2;
    for (int p = 1; p < code.rows; ++p)
        for (int r = 0; r < code.rows; ++r) {
            const bool on = r == p - 1 || r == p;
            good = good && code.shift[r][first + p] == (on ? 0 : -1);
        }
    good = good && first + code.rows == kColumns;
    if (!good) throw std::logic_error("code table " + std::to_string(code.id) + ": parity part is not in the encoder's form");
}

struct Tables {
    Code code[kCodes];
    Tables() {
        fill_table(code[kRate56], kRate56, kColumns - code_r56::ROWS, code_r56::X_SHIFT, code_r56::SHIFT);
        fill_table(code[kRate34], kRate34, code_r34::INFO_COLUMNS, code_r34::X_SHIFT, code_r34::SHIFT);
        if (code[kRate34].edges != code_r34::EDGES) throw std::logic_error("code table 1: edge count differs");
        for (int r = 0; r < code_r34::ROWS; ++r)
            if (code[kRate34].row_weight[r] != code_r34::ROW_WEIGHTS[r])
                throw std::logic_error("code table 1: row weight differs");
        for (const Code& c : code) check_parity_form(c);
    }
};

}  // namespace

bool valid_code(int id) { return id == kRate56 || id == kRate34; }

const Code& code_table(int id) {
    static const Tables tables;
    if (!valid_code(id)) throw std::invalid_argument("unknown code identifier " + std::to_string(id));
    return tables.code[id];
}

int info_bits(int id) { return code_table(id).info_bits; }

Codeword encode(const InfoBits& info, int id) {
    const Code& code = code_table(id);
    const int first = code.info_columns;
    Codeword word{};
    for (int k = 0; k < code.info_bits; ++k) word[k] = info[k];

    // row-block sums of the information part
    Block lambda[kMaxRows] = {};
    for (int r = 0; r < code.rows; ++r)
        for (int c = 0; c < first; ++c)
            if (code.shift[r][c] >= 0) add_rotated(lambda[r], &info[c * kZ], code.shift[r][c]);

    // The two x shifts of the weight-3 column cancel in the sum of all rows,
    // which leaves P^s p0 with s its third shift.
    Block sum{};
    for (int r = 0; r < code.rows; ++r)
        for (int i = 0; i < kZ; ++i) sum[i] ^= lambda[r][i];
    int lone = 0;
    for (int r = 0; r < code.rows; ++r)
        if (code.shift[r][first] >= 0 && code.shift[r][first] != code.x_shift) lone = code.shift[r][first];
    Block parity[kMaxRows] = {};
    add_rotated(parity[0], sum.data(), (kZ - lone) % kZ);

    // dual diagonal, one row at a time
    for (int r = 0; r + 1 < code.rows; ++r) {
        Block& next = parity[r + 1];
        next = lambda[r];
        if (code.shift[r][first] >= 0) add_rotated(next, parity[0].data(), code.shift[r][first]);
        if (r > 0)
            for (int i = 0; i < kZ; ++i) next[i] ^= parity[r][i];
    }

    for (int p = 0; p < code.rows; ++p)
        for (int i = 0; i < kZ; ++i) word[(first + p) * kZ + i] = parity[p][i];
    return word;
}

int syndrome_weight(const uint8_t* hard, int id) {
    const Code& code = code_table(id);
    int failed = 0;
    for (int r = 0; r < code.rows; ++r)
        for (int i = 0; i < kZ; ++i) {
            int parity = 0;
            for (int e = 0; e < code.row_weight[r]; ++e) parity ^= hard[code.bit[r][i][e]];
            failed += parity;
        }
    return failed;
}

}  // namespace fh
