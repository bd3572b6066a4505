// ============================================================================
// announce_reset.cpp
// clk_dec reset just after a codeword's announcement
// ============================================================================

#include "announce_reset.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <string>

namespace tb {

namespace {

// The status was once written from S_DISPATCH, three edges after the
// announcement edge, so a reset first sampled one or two edges after the
// announcement would have lost it.
constexpr int kFirstCycle = 1;
constexpr int kLastCycle  = 2;

std::string us(int64_t ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f us", double(ps) / 1e6);
  return text;
}

}  // namespace

CheckResult check_announce_reset(const Observations& obs, const std::vector<OutputFrame>& frames) {
  CheckResult result{"clk_dec reset between an announcement and the former status write"};
  auto fail = [&](const std::string& message) {
    ++result.failed;
    result.messages.push_back(message);
  };

  int placed = 0;
  for (const DecResetCycles& reset : obs.dec_reset_cycles) {
    if (reset.second_ps < 0) continue;
    const TimedEvent* announced = nullptr;
    for (const TimedEvent& event : obs.timed)
      if (event.kind == "announce" && event.value == 0 && event.time_ps <= reset.first_ps &&
          (!announced || event.time_ps >= announced->time_ps))
        announced = &event;
    if (!announced) continue;

    const int64_t period = reset.second_ps - reset.first_ps;
    const long cycles = std::lround(double(reset.first_ps - announced->time_ps) / double(period));
    std::string where = "clk_dec reset first sampled at " + us(reset.first_ps) + ", " + std::to_string(cycles) +
                        " cycles after the announcement of codeword " + std::to_string(announced->seq);
    if (cycles < kFirstCycle || cycles > kLastCycle) {
      result.messages.push_back(where + ", outside the case");
      continue;
    }
    ++placed;

    // announced status, no attempt, zero payload
    std::vector<const OutputFrame*> sent;
    for (const OutputFrame& frame : frames)
      if (frame.seq == announced->seq) sent.push_back(&frame);
    if (sent.size() != 1) {
      fail(where + ": " + std::to_string(sent.size()) + " frames sent for it, one expected");
      continue;
    }
    const OutputFrame& frame = *sent[0];
    const bool zero = std::all_of(frame.payload.begin(), frame.payload.end(), [](uint8_t bit) { return bit == 0; });
    char text[160];
    std::snprintf(text, sizeof text, ": frame at %s, empty %d source %d success %d iterations %d attempts %d, "
                  "payload %s", us(frame.first_bit_ps).c_str(), frame.empty, frame.source, frame.success,
                  frame.iterations, frame.attempts, zero ? "zero" : "not zero");
    if (frame.crc_ok && !frame.empty && frame.source <= 1 && !frame.success && frame.iterations == 0 &&
        frame.attempts == 0 && zero) {
      ++result.passed;
      result.messages.push_back(where + text);
    } else {
      fail(where + text);
    }
  }
  if (placed == 0)
    fail("no clk_dec reset was first sampled " + std::to_string(kFirstCycle) + " to " + std::to_string(kLastCycle) +
         " cycles after a data announcement");
  return result;
}

}  // namespace tb
