// ============================================================================
// announce_reset.h
// clk_dec reset just after a codeword's announcement
// ============================================================================

#pragma once

#include <vector>

#include "checks.h"
#include "observations.h"
#include "output_monitor.h"

namespace tb {

// With +announce_reset: a clk_dec reset must fall between a data announcement
// and the cycle of the earlier status write, and the frame must then leave
// with its announced status and a zero payload
CheckResult check_announce_reset(const Observations& obs, const std::vector<OutputFrame>& frames);

}  // namespace tb
