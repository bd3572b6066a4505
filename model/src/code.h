// ============================================================================
// code.h
// Code tables, encoders and parity checks of both codes
// ============================================================================

#pragma once

#include <array>
#include <cstdint>

#include "code_r34.h"
#include "code_r56.h"

namespace fh {

// code identifiers of the link and output frames
enum CodeId { kRate56 = 0, kRate34 = 1 };
constexpr int kCodes = 2;

constexpr int kZ = 96;
constexpr int kColumns = 24;
constexpr int kBits = kZ * kColumns;
constexpr int kSymbols = kBits / 8;
constexpr int kMaxRows = 6;
constexpr int kMaxRowWeight = 20;
constexpr int kMaxChecks = kZ * kMaxRows;
// InfoBits holds the largest payload (rate 5/6); a rate-3/4 word uses the
// first 1,728 bits and keeps the rest zero.
constexpr int kInfoBits = kZ * 20;

static_assert(code_r56::Z == kZ && code_r34::Z == kZ, "lifting differs");
static_assert(code_r56::COLS == kColumns && code_r34::COLS == kColumns, "block columns differ");
static_assert(code_r34::ROWS <= kMaxRows && code_r56::ROWS <= kMaxRows, "too many layers");
static_assert(code_r56::ROW_WEIGHT <= kMaxRowWeight && code_r34::MAX_ROW_WEIGHT <= kMaxRowWeight,
              "row weight too large");

using Codeword = std::array<uint8_t, kBits>;
using InfoBits = std::array<uint8_t, kInfoBits>;

struct Code {
    int id = 0;
    int rows = 0;
    int info_columns = 0;
    int info_bits = 0;
    int checks = 0;
    int edges = 0;  // block edges, cycles of one iteration
    int x_shift = 0;
    int shift[kMaxRows][kColumns];
    int row_weight[kMaxRows];
    // bit index of edge e of check i in layer r, edges in ascending column order
    int bit[kMaxRows][kZ][kMaxRowWeight];
};

bool valid_code(int id);

// Throws std::invalid_argument for an identifier other than 0 and 1
const Code& code_table(int id);
int info_bits(int id);

Codeword encode(const InfoBits& info, int code);

// Failed checks of the code's own layers, 0 to 384 or 0 to 576
int syndrome_weight(const uint8_t* hard, int code);

}  // namespace fh
