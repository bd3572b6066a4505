// ============================================================================
// capture_edges.h
// Capture offers at the edges of domain resets
// ============================================================================

#pragma once

#include <cstdint>
#include <vector>

#include "checks.h"
#include "observations.h"

namespace tb {

struct CaptureOffer {
  int64_t time_ps = 0;
  uint16_t seq = 0;
  bool gated = false;  // final result at a cutoff that the scheduler's reset held back
  bool taken = false;
  bool enable = false;
  bool busy = false;
  bool dec_reset = false;
  bool dec_first = false;  // first cycle of a clk_dec reset
  bool sys_reset = false;
  int disabled_cycles = 0;
};

struct SysResetStage {
  int64_t time_ps = 0;
  bool busy = false;
  bool loading = false;
};

struct CaptureRecord {
  std::vector<CaptureOffer> offers;
  std::vector<SysResetStage> sys_resets;
};

extern CaptureRecord g_capture;

// With +capture_edges: every case of the capture_resets trace must occur
CheckResult check_capture_edges(const Observations& obs);

}  // namespace tb
