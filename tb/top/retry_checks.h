// ============================================================================
// retry_checks.h
// Rescue of failed first decodes by their retries
// ============================================================================

#pragma once

#include "checks.h"

namespace tb {

// With +rescued: every codeword whose first decode failed leaves as a data
// frame with success, from a retry done before its cutoff
CheckResult check_rescued(const RunRecord& run);

}  // namespace tb
