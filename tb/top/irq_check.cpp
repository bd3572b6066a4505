// ============================================================================
// irq_check.cpp
// irq_n against the interrupt sources, mask and clear
// ============================================================================

#include "irq_check.h"

#include <algorithm>
#include <cstdio>

#include "observations.h"

namespace tb {

IrqRecord g_irq;

namespace {

// irq_n follows IRQ_STATUS & IRQ_MASK within two clk_sys cycles; the
// nanosecond covers the clk_sys edge and the pin sample falling on one time.
constexpr int64_t kClkSysPs = 10000;
constexpr int64_t kWindowPs = 2 * kClkSysPs + 1000;

struct Level {
  int64_t time_ps;
  int level;
};

int level_at(const std::vector<Level>& levels, int64_t time_ps, int before) {
  auto after = std::upper_bound(levels.begin(), levels.end(), time_ps,
                                [](int64_t t, const Level& level) { return t < level.time_ps; });
  return after == levels.begin() ? before : std::prev(after)->level;
}

std::string ns(int64_t ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f us", ps / 1e6);
  return text;
}

}  // namespace

CheckResult check_irq(const IrqRecord& record, int64_t end_ps, const std::string& plant) {
  CheckResult result{"irq_n against IRQ_STATUS & IRQ_MASK, within two clk_sys cycles"};
  if (record.cycles.empty()) {
    ++result.failed;
    result.messages.push_back("the interrupt observer reported no clk_sys cycle");
    return result;
  }

  // expected level, from the register map's set, clear, mask and reset
  std::vector<Level> expected;
  uint32_t status = 0, mask = 0;
  int level = 1;
  for (const IrqCycle& cycle : record.cycles) {
    if (cycle.reset) {
      status = 0;
      mask = 0;
    } else {
      if (cycle.clear) status &= ~cycle.data;
      status |= cycle.events;
      if (cycle.mask && plant != "mask") mask = cycle.data;
      if (plant == "mask") mask = 0xFFF;
    }
    int want = (!cycle.reset && (status & mask)) ? 0 : 1;
    if (want != level) expected.push_back({cycle.time_ps, want});
    level = want;
  }

  // pin level, from the first clk_sys edge in reset on
  const int64_t start_ps = record.cycles.front().time_ps;
  std::vector<Level> pin;
  for (const IrqPinChange& change : record.pin) {
    int64_t time_ps = change.time_ps + (plant == "late" ? 3 * kClkSysPs : 0);
    if (time_ps >= start_ps) pin.push_back({time_ps, change.level});
  }
  int pin_start = 1;
  for (const IrqPinChange& change : record.pin)
    if (change.time_ps < start_ps) pin_start = change.level;

  // every pin change matches a level expected in the window before it
  int assertions = 0;
  for (const Level& change : pin) {
    if (change.time_ps > end_ps) break;
    if (change.level == 0) ++assertions;
    bool seen = level_at(expected, change.time_ps - kWindowPs, 1) == change.level;
    for (const Level& want : expected) {
      if (want.time_ps > change.time_ps) break;
      if (want.time_ps >= change.time_ps - kWindowPs && want.level == change.level) seen = true;
    }
    if (seen) {
      ++result.passed;
    } else {
      ++result.failed;
      result.messages.push_back("irq_n went " + std::string(change.level ? "high" : "low") + " at " +
                                ns(change.time_ps) + " without IRQ_STATUS & IRQ_MASK " +
                                (change.level ? "clearing" : "setting") + " in the two cycles before");
    }
  }

  // every expected level that holds for two cycles is on the pin
  std::vector<int64_t> settle;
  settle.push_back(start_ps + kWindowPs);
  for (size_t i = 0; i < expected.size(); ++i) {
    int64_t at = expected[i].time_ps + kWindowPs;
    if (i + 1 < expected.size() && expected[i + 1].time_ps <= at) continue;
    settle.push_back(at);
  }
  for (int64_t at : settle) {
    if (at > end_ps) break;
    int want = level_at(expected, at, 1);
    int seen = level_at(pin, at, pin_start);
    if (want == seen) {
      ++result.passed;
    } else {
      ++result.failed;
      result.messages.push_back("irq_n " + std::string(seen ? "high" : "low") + " at " + ns(at) +
                                ", two cycles after IRQ_STATUS & IRQ_MASK " + (want ? "cleared" : "set"));
    }
  }

  if (assertions == 0) {
    ++result.failed;
    result.messages.push_back("irq_n never asserted, so nothing was checked against the sources");
  }
  return result;
}

}  // namespace tb

using tb::g_irq;

extern "C" void tb_irq_cycle(int reset, int events, int clear, int mask, int data) {
  tb::IrqCycle cycle;
  cycle.time_ps = tb::now_ps();
  cycle.reset = reset != 0;
  cycle.events = uint32_t(events) & 0xFFF;
  cycle.clear = clear != 0;
  cycle.mask = mask != 0;
  cycle.data = uint32_t(data) & 0xFFF;
  g_irq.cycles.push_back(cycle);
}
