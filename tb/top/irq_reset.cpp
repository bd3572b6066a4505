// ============================================================================
// irq_reset.cpp
// Interrupt service placed at each domain reset
// ============================================================================

#include "irq_reset.h"

#include <cstdio>
#include <string>

namespace tb {

std::vector<EdgeService> g_edge_services;

CheckResult check_irq_at_reset(int resets) {
  CheckResult result{"interrupt service at each domain reset"};
  auto fail = [&](const std::string& message) {
    ++result.failed;
    result.messages.push_back(message);
  };
  const char* names[] = {"rx_a", "rx_b", "dec", "sys"};

  int before = 0, after = 0, cleared = 0;
  for (const EdgeService& service : g_edge_services) {
    char text[160];
    std::snprintf(text, sizeof text, "%s reset: service %s at %.3f us, IRQ_STATUS 0x%03X", names[service.domain & 3],
                  service.before ? "ahead of the request" : "first after the release", double(service.time_ps) / 1e6,
                  service.status);
    std::string line = text;
    if (service.before) {
      ++before;
      if (service.status != 0) ++cleared;
    } else {
      ++after;
    }
    // A clk_sys reset clears IRQ_MASK (interface, section 5.3).
    if (service.mask >= 0) {
      line += ", IRQ_MASK " + std::to_string(service.mask);
      if (service.mask != 0) {
        fail(line + ", not cleared by the clk_sys reset");
        continue;
      }
    }
    ++result.passed;
    result.messages.push_back(line);
  }
  if (before != resets || after != resets)
    fail(std::to_string(resets) + " reset requests, " + std::to_string(before) + " services ahead of them and " +
         std::to_string(after) + " after their releases");
  if (cleared == 0) fail("no service ahead of a reset request found a source set, so no clear met a reset");
  return result;
}

}  // namespace tb
