// ============================================================================
// output_monitor.cpp
// Output link decoder working on the txo pins
// ============================================================================

#include "output_monitor.h"

#include <algorithm>

#include "trace_file.h"

namespace tb {

namespace {

constexpr uint16_t kOutputSync = 0xB847;

int field(const std::vector<uint8_t>& bits, int first, int width) {
  int value = 0;
  for (int i = 0; i < width; ++i) value = value << 1 | bits[size_t(first + i)];
  return value;
}

}  // namespace

int output_frame_bits(int code) { return kOutputHeaderBits + info_bits(code) + kOutputCrcBits; }

void OutputMonitor::sample(int64_t time_ps, int clock, int lane0, int lane1) {
  // data transitions, for the hold margin and the first-bit time
  int lanes[2] = {lane0, lane1};
  for (int lane = 0; lane < 2; ++lane)
    if (lanes[lane] != lane_[lane]) {
      lane_[lane] = lanes[lane];
      lane_change_ps_[lane] = time_ps;
      if (hold_open_ && in_frame_) min_hold_ps = std::min(min_hold_ps, time_ps - last_edge_ps_);
      hold_open_ = false;
    }

  if (clock == clock_) return;
  clock_ = clock;
  ++edges;
  bool rising = clock != 0;

  // a transition in the same evaluation as the edge counts as setup zero
  int64_t latest_change = std::max(lane_change_ps_[0], lane_change_ps_[1]);
  if (in_frame_) min_setup_ps = std::min(min_setup_ps, time_ps - latest_change);
  last_edge_ps_ = time_ps;
  hold_open_ = true;

  history_[history_head_] = {lane_change_ps_[0], rising};
  history_head_ = (history_head_ + 1) & 7;
  take_bits(rising, lane0, lane1);
}

void OutputMonitor::take_bits(bool rising, int bit0, int bit1) {
  if (in_frame_) {
    bits_.push_back(uint8_t(bit0));
    bits_.push_back(uint8_t(bit1));
    // the code identifier in bits 42 and 43 sets the length, whatever the
    // modulation in bits 40 and 41
    if (int(bits_.size()) == kOutputHeaderBits) frame_bits_ = output_frame_bits(field(bits_, 42, 2));
    if (frame_bits_ && int(bits_.size()) >= frame_bits_) finish_frame();
    return;
  }
  window_ = uint16_t(window_ << 2 | bit0 << 1 | bit1);
  if (window_ != kOutputSync) return;

  // bit 0 of the sync word was sampled seven edges ago
  const EdgeRecord& first = history_[history_head_ & 7];
  current_ = OutputFrame{};
  current_.first_bit_ps = first.lane0_change_ps;
  current_.starts_on_rising = first.rising && !rising;
  bits_.clear();
  for (int i = 15; i >= 0; --i) bits_.push_back(uint8_t((kOutputSync >> i) & 1));
  in_frame_ = true;
  frame_bits_ = 0;
  window_ = 0;
}

void OutputMonitor::finish_frame() {
  bits_.resize(size_t(frame_bits_));
  current_.seq = uint16_t(field(bits_, 16, 16));
  current_.source = field(bits_, 32, 2);
  current_.success = field(bits_, 34, 1);
  current_.empty = field(bits_, 35, 1);
  current_.iterations = field(bits_, 36, 4);
  current_.modulation = field(bits_, 40, 2);
  current_.code = field(bits_, 42, 2);
  current_.mismatch = field(bits_, 44, 1);
  current_.no_evidence = field(bits_, 45, 1);
  current_.attempts = field(bits_, 46, 2);
  current_.payload_bits = frame_bits_ - kOutputHeaderBits - kOutputCrcBits;
  for (int i = 0; i < current_.payload_bits; ++i) current_.payload[size_t(i)] = bits_[size_t(kOutputHeaderBits + i)];
  uint16_t crc = uint16_t(field(bits_, frame_bits_ - kOutputCrcBits, kOutputCrcBits));
  current_.crc_ok = crc16_bits(&bits_[16], frame_bits_ - kOutputCrcBits - 16) == crc;
  frames.push_back(current_);
  in_frame_ = false;
  frame_bits_ = 0;
  window_ = 0;
}

}  // namespace tb
