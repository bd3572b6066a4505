// ============================================================================
// reference_model.cpp
// Unit-test reference bound to the C++ model library
// ============================================================================

#include "reference.h"

#include <algorithm>

#include "code.h"
#include "decoder.h"
#include "demapper.h"

namespace decoder_reference {

static_assert(kCodewordBits == fh::kBits && kInfoBits == fh::kInfoBits, "code geometry differs from the model");

void encode(const uint8_t* info, uint8_t* codeword) {
  fh::InfoBits bits{};
  std::copy(info, info + kInfoBits, bits.begin());
  fh::Codeword word = fh::encode(bits, fh::kRate56);
  std::copy(word.begin(), word.end(), codeword);
}

void demap(int i_sample, int q_sample, unsigned noise_weight, int8_t* llr) {
  fh::demap_symbol(i_sample, q_sample, noise_weight, llr);
}

DecodeResult decode(const int8_t* channel_llr, int iteration_limit) {
  fh::DecoderInput input{};
  std::copy(channel_llr, channel_llr + kCodewordBits, input.begin());
  fh::DecodeResult model = fh::decode(input, iteration_limit, fh::kRate56);
  DecodeResult result{};
  std::copy(model.hard.begin(), model.hard.begin() + kInfoBits, result.bits.begin());
  result.iterations = model.iterations;
  result.success = model.converged;
  return result;
}

}  // namespace decoder_reference
