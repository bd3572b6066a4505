// ============================================================================
// reference_model.cpp
// Bench reference bound to the C++ model library
// ============================================================================

#include "reference.h"

#include <algorithm>

#include "code.h"
#include "decoder.h"
#include "demapper.h"

namespace decoder_reference {

static_assert(kCodewordBits == fh::kBits && kMaxInfoBits == fh::kInfoBits, "code geometry differs from the model");
static_assert(kRate56 == fh::kRate56 && kRate34 == fh::kRate34, "code identifiers differ from the model");

int info_columns(int code) { return fh::code_table(code).info_columns; }

int edges_per_iteration(int code) { return fh::code_table(code).edges; }

void encode(int code, const uint8_t* info, uint8_t* codeword) {
  fh::InfoBits bits{};
  std::copy(info, info + fh::info_bits(code), bits.begin());
  fh::Codeword word = fh::encode(bits, code);
  std::copy(word.begin(), word.end(), codeword);
}

void demap(int i_sample, int q_sample, unsigned noise_weight, int8_t* llr) {
  fh::demap_symbol(i_sample, q_sample, noise_weight, llr);
}

DecodeResult decode(int code, const int8_t* channel_llr, int iteration_limit) {
  fh::DecoderInput input{};
  std::copy(channel_llr, channel_llr + kCodewordBits, input.begin());
  fh::DecodeResult model = fh::decode(input, iteration_limit, code);
  DecodeResult result{};
  std::copy(model.hard.begin(), model.hard.begin() + fh::info_bits(code), result.bits.begin());
  result.iterations = model.iterations;
  result.success = model.converged;
  return result;
}

}  // namespace decoder_reference
