// ============================================================================
// irq_check.h
// Interrupt observations and the irq_n check
// ============================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "checks.h"

namespace tb {

// clk_sys edge with a reset change, an event, or a write of IRQ_STATUS or
// IRQ_MASK, in the values sampled at that edge
struct IrqCycle {
  int64_t time_ps = 0;
  bool reset = false;
  uint32_t events = 0;
  bool clear = false;
  bool mask = false;
  uint32_t data = 0;
};

struct IrqPinChange {
  int64_t time_ps;
  int level;
};

struct IrqRecord {
  std::vector<IrqCycle> cycles;
  std::vector<IrqPinChange> pin;
};

extern IrqRecord g_irq;

// plant "late" delays the pin by three cycles and "mask" ignores IRQ_MASK,
// each of which the check must reject
CheckResult check_irq(const IrqRecord& record, int64_t end_ps, const std::string& plant);

}  // namespace tb
