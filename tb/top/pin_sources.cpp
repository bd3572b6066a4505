// ============================================================================
// pin_sources.cpp
// Front-end link and reference clock pin generators
// ============================================================================

#include "pin_sources.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <sstream>

#include "verilated.h"

namespace tb {

namespace {

constexpr double kLinkHalfPeriodPs = 5000.0;
constexpr double kRefHalfPeriodPs  = 20000.0;
constexpr double kSlotMatchPs      = 6000.0;

const uint8_t kIdle[4] = {0xF0, 0xFF, 0x00, 0xF0};

double ppm_at(const ClockSetting& clock, double time_ps) {
  return clock.ppm + clock.ppm_per_second * time_ps * 1e-12;
}

}  // namespace

// ============================================================================
// link source
// ============================================================================

LinkSource::LinkSource(int branch, const Trace& trace, uint64_t seed)
    : branch_(branch),
      trace_(trace),
      clock_(trace.clock[branch]),
      rng_(seed * 2654435761u + 977 * (branch + 1)),
      clock_pin_(branch ? kPinClockB : kPinClockA),
      data_pin_(branch ? kPinDataB : kPinDataA) {
  std::uniform_real_distribution<double> skew(-600.0, 600.0);
  for (double& lane : lane_skew_ps) lane = skew(rng_);
  sent.resize(trace.records.size());

  // +lane_skew_a=<ps>,<ps>,<ps>,<ps> replaces the drawn skews of that branch
  std::string option = std::string("lane_skew_") + (branch ? "b" : "a") + "=";
  std::string match = Verilated::commandArgsPlusMatch(option.c_str());
  if (!match.empty()) {
    std::istringstream list(match.substr(option.size() + 1));
    std::string field;
    int lane = 0;
    while (std::getline(list, field, ',')) {
      char* end = nullptr;
      double value = std::strtod(field.c_str(), &end);
      if (lane > 3 || end == field.c_str() || *end) {
        errors.push_back("+" + option + " needs four skews in ps");
        break;
      }
      lane_skew_ps[lane++] = value;
    }
    if (lane != 4 && errors.empty()) errors.push_back("+" + option + " needs four skews in ps");
  }

  // clock events of this branch in time order
  const char* name = branch ? "B" : "A";
  for (const TraceEvent& event : trace.events)
    if ((event.kind == "clock_stop" || event.kind == "clock_start") && event.argument == name)
      clock_events_.emplace_back(event.time_ns * 1000.0, event.kind == "clock_start");
  std::stable_sort(clock_events_.begin(), clock_events_.end(),
                   [](const auto& a, const auto& b) { return a.first < b.first; });

  // start the clock at a random phase within the first period
  std::uniform_real_distribution<double> phase(0.0, 2 * kLinkHalfPeriodPs);
  next_rise_ = 3000.0 + phase(rng_);
}

double LinkSource::half_period(double time_ps) const {
  return kLinkHalfPeriodPs / (1.0 + ppm_at(clock_, time_ps) * 1e-6);
}

void LinkSource::generate(double horizon_ps) {
  while (next_rise_ < horizon_ps) {
    // apply clock events that fall before the next rising edge
    // A start of a running clock is a glitch: the clock slips one bit
    // behind its data, and the next glitch brings it back.
    while (next_clock_event_ < clock_events_.size() && clock_events_[next_clock_event_].first <= next_rise_) {
      auto [time, start] = clock_events_[next_clock_event_++];
      if (start && !running_) {
        running_ = true;
        ++segment_;
        next_rise_ = std::max(next_rise_, time);
      } else if (start) {
        ++glitches;
        if (clock_late_ && !slots_.empty()) slots_.back().short_high = true;
        clock_late_ = !clock_late_;
      } else {
        running_ = false;
      }
    }
    if (!running_) {
      if (next_clock_event_ == clock_events_.size()) {
        next_rise_ = 1e30;
        break;
      }
      next_rise_ = std::max(next_rise_, clock_events_[next_clock_event_].first);
      continue;
    }
    if (segment_first_index_.size() <= size_t(segment_)) segment_first_index_.resize(size_t(segment_) + 1, next_index_);
    Slot slot;
    slot.index = next_index_++;
    slot.segment = segment_;
    slot.rise = next_rise_;
    slot.fall = slot.rise + half_period(slot.rise);
    slot.byte = kIdle[slot.index & 3];
    slot.clock_late = clock_late_;
    next_rise_ = slot.fall + half_period(slot.fall);
    slots_.push_back(slot);
  }
  generated_until_ = std::min(horizon_ps, next_rise_);
}

LinkSource::Slot* LinkSource::find_slot(int64_t index) {
  if (slots_.empty()) return nullptr;
  int64_t offset = index - slots_.front().index;
  if (offset < 0 || offset >= int64_t(slots_.size())) return nullptr;
  return &slots_[size_t(offset)];
}

void LinkSource::place(size_t record_index) {
  const CodewordRecord& record = trace_.records[record_index];
  SentFrame& frame = sent[record_index];
  frame.kind = record.branch[branch_].kind;
  frame.target_ps = pin_time_ns(trace_, record, branch_) * 1000.0 + latency_jitter_(rng_);
  const int modulation = record.branch[branch_].modulation;
  const int frame_length = frame_bytes(modulation);
  const int last_payload = last_payload_byte(modulation);
  std::string where = std::string("branch ") + (branch_ ? "B" : "A") + " seq " + std::to_string(record.seq);

  // anchor on the last payload byte, or on the first byte when the clock is stopped at the end
  auto nearest = [&](double time, bool by_fall) -> Slot* {
    Slot* best = nullptr;
    for (Slot& slot : slots_) {
      double edge = by_fall ? slot.fall : slot.rise;
      if (!best || std::fabs(edge - time) < std::fabs((by_fall ? best->fall : best->rise) - time)) best = &slot;
      if (edge > time + kSlotMatchPs) break;
    }
    return best && std::fabs((by_fall ? best->fall : best->rise) - time) <= kSlotMatchPs ? best : nullptr;
  };
  int64_t first_index;
  Slot* anchor = nearest(frame.target_ps, true);
  if (anchor) {
    first_index = anchor->index - last_payload;
  } else {
    double start = frame.target_ps - (last_payload + 0.5) * 2 * kLinkHalfPeriodPs;
    anchor = nearest(start, false);
    if (!anchor) {
      notes.push_back(where + ": clock stopped over the whole frame, nothing sent");
      return;
    }
    first_index = anchor->index;
  }

  // Bytes before a clock restart are lost with the stop. Bytes of the same
  // segment that have already left would mean the look-ahead is too short.
  if (!slots_.empty() && slots_.front().segment == anchor->segment &&
      std::max(first_index, segment_first_index_[size_t(anchor->segment)]) < slots_.front().index) {
    errors.push_back(where + ": frame placed after its first byte left the pins");
    return;
  }

  // write the bytes that lie in the anchor's clock segment
  std::vector<uint8_t> bytes = build_frame(record, branch_, trace_.seed ^ (record_index << 8) ^ branch_);
  int written = 0;
  int64_t last_index = first_index;
  int late = -1;
  for (int i = 0; i < frame_length; ++i) {
    Slot* slot = find_slot(first_index + i);
    if (!slot || slot->segment != anchor->segment) continue;
    if (late >= 0 && (int(slot->clock_late) != late || slot->short_high)) frame.damaged = true;
    late = int(slot->clock_late);
    slot->byte = bytes[size_t(i)];
    last_index = first_index + i;
    if (i == last_payload) frame.pin_time_ps = slot->fall;
    ++written;
  }
  frame.sent = written > 0;
  frame.complete = written == frame_length;
  if (!frame.complete)
    notes.push_back(where + ": " + std::to_string(written) + " of " + std::to_string(frame_length) +
                    " bytes sent around a clock stop");
  if (frame.damaged) notes.push_back(where + ": sent across a clock glitch");
  if (last_frame_segment_ == anchor->segment && first_index <= last_frame_end_ + kIdleGapBytes)
    errors.push_back(where + ": fewer than 16 idle bytes after the previous frame");
  last_frame_end_ = last_index;
  last_frame_segment_ = anchor->segment;
}

void LinkSource::prepare(double horizon_ps) {
  generate(horizon_ps);
  while (next_record_ < trace_.records.size()) {
    const CodewordRecord& record = trace_.records[next_record_];
    double target = pin_time_ns(trace_, record, branch_) * 1000.0;
    if (target + 100000.0 > generated_until_) break;
    if (record.branch[branch_].kind != RecordKind::kDead) place(next_record_);
    ++next_record_;
  }
}

void LinkSource::emit(double until_ps, PinQueue& queue) {
  while (!slots_.empty() && slots_.front().rise < until_ps) {
    const Slot& slot = slots_.front();
    // A late clock rises at the data's falling edge and falls at the next
    // rising one, or halfway there when it catches up (a 2.5 ns pulse).
    double half = slot.fall - slot.rise;
    double clock_rise = slot.clock_late ? slot.fall : slot.rise;
    double clock_fall = !slot.clock_late ? slot.fall : slot.short_high ? slot.fall + half / 2 : slot.fall + half;
    queue.push({std::llround(clock_rise), clock_pin_, 1});
    queue.push({std::llround(clock_fall), clock_pin_, 0});
    for (int lane = 0; lane < 4; ++lane) {
      int high = (slot.byte >> (7 - lane)) & 1;
      int low = (slot.byte >> (3 - lane)) & 1;
      if (high != lane_value_[lane])
        queue.push({std::llround(slot.rise + lane_skew_ps[lane] + edge_jitter_(rng_)), data_pin_ + lane, high});
      if (low != high)
        queue.push({std::llround(slot.fall + lane_skew_ps[lane] + edge_jitter_(rng_)), data_pin_ + lane, low});
      lane_value_[lane] = low;
    }
    slots_.pop_front();
  }
}

// ============================================================================
// reference clock and board reset
// ============================================================================

ReferenceClock::ReferenceClock(const ClockSetting& clock, double reset_release_ps)
    : clock_(clock), reset_release_ps_(reset_release_ps) {}

void ReferenceClock::emit(double until_ps, PinQueue& queue) {
  if (!reset_done_) {
    queue.push({0, kPinResetN, 0});
    queue.push({std::llround(reset_release_ps_), kPinResetN, 1});
    reset_done_ = true;
  }
  while (next_edge_ < until_ps) {
    level_ ^= 1;
    queue.push({std::llround(next_edge_), kPinRefClk, level_});
    next_edge_ += kRefHalfPeriodPs / (1.0 + ppm_at(clock_, next_edge_) * 1e-6);
  }
}

}  // namespace tb
