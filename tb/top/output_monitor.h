// ============================================================================
// output_monitor.h
// Output link decoder working on the txo pins
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

constexpr int kOutputHeaderBits = 48;
constexpr int kOutputCrcBits    = 16;

// Frame length of a code identifier: 1,984 bits, or 1,792 for rate 3/4
int output_frame_bits(int code);

struct OutputFrame {
  int64_t first_bit_ps = 0;
  uint16_t seq = 0;
  int source = 0;
  bool success = false;
  bool empty = false;
  int iterations = 0;
  int modulation = 0;
  int code = 0;
  bool mismatch = false;  // profile mismatch
  bool no_evidence = false;
  int attempts = 0;
  int payload_bits = 0;
  std::array<uint8_t, 1920> payload{};
  bool crc_ok = false;
  bool starts_on_rising = false;
};

class OutputMonitor {
 public:
  // Called after every evaluation with the pin values at time_ps
  void sample(int64_t time_ps, int clock, int lane0, int lane1);

  std::vector<OutputFrame> frames;
  int64_t min_setup_ps = INT64_MAX;
  int64_t min_hold_ps = INT64_MAX;
  int64_t edges = 0;

 private:
  void take_bits(bool rising, int bit0, int bit1);
  void finish_frame();

  int clock_ = 0;
  int lane_[2] = {0, 0};
  int64_t lane_change_ps_[2] = {INT64_MIN / 2, INT64_MIN / 2};
  int64_t last_edge_ps_ = INT64_MIN / 2;
  bool hold_open_ = false;

  uint16_t window_ = 0;
  struct EdgeRecord {
    int64_t lane0_change_ps;
    bool rising;
  };
  EdgeRecord history_[8] = {};
  int history_head_ = 0;

  bool in_frame_ = false;
  int frame_bits_ = 0;
  std::vector<uint8_t> bits_;
  OutputFrame current_;
};

}  // namespace tb
