// ============================================================================
// irq_reset.h
// Interrupt service placed at each domain reset
// ============================================================================

#pragma once

#include <cstdint>
#include <vector>

#include "checks.h"

namespace tb {

// one service: IRQ_STATUS read and cleared, and after a clk_sys reset
// IRQ_MASK read before it is written again
struct EdgeService {
  int domain = -1;  // as in RESET_REQUEST
  bool before = false;
  int64_t time_ps = 0;
  uint32_t status = 0;
  int64_t mask = -1;
};

extern std::vector<EdgeService> g_edge_services;

// With +irq_at_reset: every reset request has a service just ahead of it and
// one as the first access after its release
CheckResult check_irq_at_reset(int resets);

}  // namespace tb
