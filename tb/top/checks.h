// ============================================================================
// checks.h
// End-of-run assertions of the top-level testbench
// ============================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <utility>
#include <vector>

#include "observations.h"
#include "output_monitor.h"
#include "pin_sources.h"
#include "trace_file.h"

namespace tb {

struct CheckResult {
  explicit CheckResult(std::string check_name) : name(std::move(check_name)) {}

  std::string name;
  int passed = 0;
  int failed = 0;
  std::vector<std::string> messages;
};

struct RunRecord {
  const Trace* trace = nullptr;
  const std::vector<SentFrame>* sent[2] = {nullptr, nullptr};
  const Observations* observations = nullptr;
  const OutputMonitor* output = nullptr;
  int64_t end_ps = 0;
  int64_t overruled_read_ps = -1;
  uint32_t overruled_count = 0;
};

// Runs every check, writes the per-frame timing table, returns the results
std::vector<CheckResult> run_checks(const RunRecord& run, FILE* timing_table);

}  // namespace tb
