// ============================================================================
// pin_check.cpp
// Link frames read back from the pin sources
// ============================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "pin_sources.h"
#include "verilated.h"

using namespace tb;

namespace {

struct Byte {
  uint8_t value;
  double fall_ps;  // falling clock edge that carries bits 3:0
};

// bytes of one branch, sampled 2.5 ns after each clock edge
std::vector<Byte> read_back(int branch, const Trace& trace, double end_ps, std::vector<SentFrame>& sent,
                            std::vector<std::string>& errors) {
  LinkSource source(branch, trace, trace.seed);
  PinQueue queue;
  for (double now = 0; now < end_ps; now += 100000.0) {
    source.prepare(now + 40e6);
    source.emit(now + 200e3, queue);
  }
  for (const auto& error : source.errors) errors.push_back(error);
  sent = source.sent;

  const int clock_pin = branch ? kPinClockB : kPinClockA;
  const int data_pin = branch ? kPinDataB : kPinDataA;
  int lanes[4] = {0, 0, 0, 0};
  int clock = 0;
  std::vector<std::pair<double, bool>> samples;  // time, rising edge
  size_t next_sample = 0;
  std::vector<Byte> bytes;
  int high = 0;
  auto take = [&](double until) {
    while (next_sample < samples.size() && samples[next_sample].first < until) {
      int nibble = lanes[0] << 3 | lanes[1] << 2 | lanes[2] << 1 | lanes[3];
      if (samples[next_sample].second) {
        high = nibble;
      } else {
        bytes.push_back({uint8_t(high << 4 | nibble), samples[next_sample].first - 2500.0});
      }
      ++next_sample;
    }
  };
  while (!queue.empty()) {
    PinEvent event = queue.top();
    queue.pop();
    take(double(event.time_ps));
    if (event.pin == clock_pin) {
      if (event.value != clock) samples.emplace_back(double(event.time_ps) + 2500.0, event.value == 1);
      clock = event.value;
    } else if (event.pin >= data_pin && event.pin < data_pin + 4) {
      lanes[event.pin - data_pin] = event.value;
    }
  }
  take(1e30);
  return bytes;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: pin_check TRACE\n");
    return 2;
  }
  Verilated::commandArgs(argc, argv);
  Trace trace = read_trace(argv[1]);
  std::vector<std::string> errors;
  int frames = 0;
  double end_ps = 0;
  for (const auto& record : trace.records)
    for (int b = 0; b < 2; ++b) end_ps = std::max(end_ps, pin_time_ns(trace, record, b) * 1000.0 + 200e3);

  for (int b = 0; b < 2; ++b) {
    std::vector<SentFrame> sent;
    std::vector<Byte> bytes = read_back(b, trace, end_ps, sent, errors);
    std::map<int, size_t> record_of;
    for (size_t n = 0; n < trace.records.size(); ++n) record_of[trace.records[n].seq] = n;
    std::vector<bool> seen(trace.records.size(), false);
    long last_end = -100;
    for (size_t i = 0; i + 8 < bytes.size(); ++i) {
      if (bytes[i].value != 0x47 || bytes[i + 1].value != 0xB8) continue;
      int seq = bytes[i + 2].value << 8 | bytes[i + 3].value;
      auto found = record_of.find(seq);
      std::string where = std::string("branch ") + char('A' + b) + " seq " + std::to_string(seq);
      if (found == record_of.end()) {
        errors.push_back(where + ": not in the trace");
        continue;
      }
      const CodewordRecord& record = trace.records[found->second];
      if (!sent[found->second].complete || sent[found->second].damaged) continue;
      const BranchRecord& copy = record.branch[b];
      std::vector<uint8_t> expect = build_frame(record, b, trace.seed ^ (found->second << 8) ^ uint64_t(b));
      int modulation = bytes[i + 4].value & 3;
      if (modulation != copy.modulation || (bytes[i + 4].value >> 2 & 3) != copy.next_modulation)
        errors.push_back(where + ": header flags differ from the record");
      size_t length = size_t(frame_bytes(copy.modulation));
      if (i + length > bytes.size()) {
        errors.push_back(where + ": frame cut at the end");
        break;
      }
      for (size_t k = 0; k < length; ++k)
        if (bytes[i + k].value != expect[k]) {
          errors.push_back(where + ": byte " + std::to_string(k) + " differs");
          break;
        }
      // The pin sources add up to 15 ns of latency jitter and take the slot
      // whose falling edge lies within 6 ns of the target.
      double stamp = bytes[i + size_t(last_payload_byte(copy.modulation))].fall_ps;
      double target = pin_time_ns(trace, record, b) * 1000.0;
      if (std::fabs(stamp - target) > 21000.0)
        errors.push_back(where + ": last payload byte " + std::to_string((stamp - target) / 1000.0) +
                         " ns from the pin time");
      if (long(i) - last_end - 1 < kIdleGapBytes)
        errors.push_back(where + ": " + std::to_string(long(i) - last_end - 1) + " idle bytes before the frame");
      last_end = long(i + length - 1);
      seen[found->second] = true;
      ++frames;
      i += length - 1;
    }
    for (size_t n = 0; n < trace.records.size(); ++n)
      if (sent[n].complete && !sent[n].damaged && !seen[n])
        errors.push_back(std::string("branch ") + char('A' + b) + " seq " + std::to_string(trace.records[n].seq) +
                         ": frame not found on the pins");
  }
  for (const auto& error : errors) std::printf("error %s\n", error.c_str());
  std::printf("%s: %d frames read back, %zu errors\n", trace.name.c_str(), frames, errors.size());
  return errors.empty() ? 0 : 1;
}
