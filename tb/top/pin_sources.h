// ============================================================================
// pin_sources.h
// Front-end link and reference clock pin generators
// ============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "trace_file.h"

namespace tb {

enum Pin {
  kPinRefClk,
  kPinResetN,
  kPinClockA,
  kPinDataA,  // four lanes follow
  kPinClockB = kPinDataA + 4,
  kPinDataB,
  kPinCount = kPinDataB + 4
};

struct PinEvent {
  int64_t time_ps;
  int pin;
  int value;
  bool operator>(const PinEvent& other) const { return time_ps > other.time_ps; }
};

using PinQueue = std::priority_queue<PinEvent, std::vector<PinEvent>, std::greater<PinEvent>>;

// Per-record outcome of one branch's frame on the pins
struct SentFrame {
  bool sent = false;
  bool complete = false;
  bool damaged = false;  // a clock glitch fell within the frame
  RecordKind kind = RecordKind::kDead;
  double pin_time_ps = 0;  // falling edge launching the last payload bit
  double target_ps = 0;
};

class LinkSource {
 public:
  LinkSource(int branch, const Trace& trace, uint64_t seed);

  // Generates byte slots and places frames up to horizon_ps
  void prepare(double horizon_ps);
  // Queues the pin events of every slot rising before until_ps
  void emit(double until_ps, PinQueue& queue);

  std::vector<SentFrame> sent;
  std::vector<std::string> errors;
  std::vector<std::string> notes;
  double lane_skew_ps[4];
  int glitches = 0;

 private:
  struct Slot {
    int64_t index;
    int segment;
    double rise;
    double fall;
    uint8_t byte;
    bool clock_late = false;  // clock one bit behind the data after a glitch
    bool short_high = false;  // clock catches up with the data after this slot
  };

  double half_period(double time_ps) const;
  void generate(double horizon_ps);
  void place(size_t record_index);
  Slot* find_slot(int64_t index);

  int branch_;
  const Trace& trace_;
  ClockSetting clock_;
  std::mt19937_64 rng_;
  std::uniform_real_distribution<double> edge_jitter_{-100.0, 100.0};
  std::uniform_real_distribution<double> latency_jitter_{-15000.0, 15000.0};

  std::deque<Slot> slots_;
  std::vector<int64_t> segment_first_index_;
  std::vector<std::pair<double, bool>> clock_events_;  // time, running afterwards
  size_t next_clock_event_ = 0;
  bool running_ = true;
  bool clock_late_ = false;
  int segment_ = 0;
  double next_rise_;
  int64_t next_index_ = 0;
  double generated_until_ = 0;
  size_t next_record_ = 0;
  int64_t last_frame_end_ = -1000;
  int last_frame_segment_ = -1;
  int lane_value_[4] = {0, 0, 0, 0};
  int clock_pin_;
  int data_pin_;
};

class ReferenceClock {
 public:
  ReferenceClock(const ClockSetting& clock, double reset_release_ps);
  void emit(double until_ps, PinQueue& queue);

 private:
  ClockSetting clock_;
  double next_edge_ = 10000.0;
  int level_ = 0;
  double reset_release_ps_;
  bool reset_done_ = false;
};

}  // namespace tb
