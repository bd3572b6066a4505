// ============================================================================
// link_checks.h
// Retraining and descriptor checks of each branch
// ============================================================================

#pragma once

#include <vector>

#include "checks.h"
#include "first_cycle.h"

namespace tb {

// A branch trains again only after a reset, a clock stop or glitch, four
// header errors in a row or a link idle past the hunt limit, and every whole
// frame with a good header sent while it is locked gives a descriptor
std::vector<CheckResult> check_link(const RunRecord& run, const ReleaseRecord& release);

}  // namespace tb
