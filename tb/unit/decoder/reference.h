// ============================================================================
// reference.h
// Reference encoder, demapper and decoder for the decoder benches
// ============================================================================

#pragma once

#include <array>
#include <cstdint>

namespace decoder_reference {

constexpr int kZ               = 96;
constexpr int kColumns         = 24;
constexpr int kMaxInfoColumns  = 20;
constexpr int kCodewordBits    = kZ * kColumns;
constexpr int kMaxInfoBits     = kZ * kMaxInfoColumns;
constexpr int kSymbols         = kCodewordBits / 8;

// code identifiers of the job interface
constexpr int kRate56 = 0;
constexpr int kRate34 = 1;

int info_columns(int code);
int edges_per_iteration(int code);

struct DecodeResult {
  std::array<uint8_t, kMaxInfoBits> bits;
  int  iterations;
  bool success;
};

// encoder of either code, bits are 0 or 1, info holds info_columns(code) x 96
void encode(int code, const uint8_t* info, uint8_t* codeword);

// 5-bit channel LLRs of one symbol, bit order of the link symbol format
void demap(int i_sample, int q_sample, unsigned noise_weight, int8_t* llr);

// layered offset min-sum on 6-bit channel LLRs
DecodeResult decode(int code, const int8_t* channel_llr, int iteration_limit);

}  // namespace decoder_reference
