// ============================================================================
// retry_checks.cpp
// Rescue of failed first decodes by their retries
// ============================================================================

#include "retry_checks.h"

#include <cstdio>
#include <map>

namespace tb {

namespace {

constexpr int64_t kCutoffMarginPs = 2000000;
constexpr int64_t kResetSettlePs  = 2000000;
constexpr int64_t kLifePs         = 125000000;

std::string describe(const JobEvent& job) {
  char text[160];
  std::snprintf(text, sizeof text, "seq %u: first decode failed after %d iterations at %.3f ns", job.seq,
                job.iterations, double(job.done_ps) / 1000.0);
  return text;
}

}  // namespace

CheckResult check_rescued(const RunRecord& run) {
  const Observations& obs = *run.observations;
  CheckResult result{"every failed first decode rescued by a retry before its cutoff"};
  auto fail = [&](const std::string& message) {
    ++result.failed;
    result.messages.push_back(message);
  };

  std::map<int, const OutputFrame*> data_frame;
  for (const OutputFrame& frame : run.output->frames)
    if (frame.crc_ok && !frame.empty) data_frame[frame.seq] = &frame;

  // A codeword that a dec or sys reset met may lose its retry with the scheduler.
  auto near_reset = [&](int64_t from_ps) {
    for (const ResetPulse& pulse : obs.resets)
      if ((pulse.bit == 2 || pulse.bit == 3) && pulse.start_ps < from_ps + kLifePs &&
          pulse.end_ps + kResetSettlePs > from_ps - kLifePs)
        return true;
    return false;
  };

  int failed_first = 0;
  for (const JobEvent& first : obs.jobs) {
    if (first.attempt != 0 || first.done_ps < 0 || first.success) continue;
    if (near_reset(first.accept_ps)) continue;
    ++failed_first;
    auto found = data_frame.find(first.seq);
    if (found == data_frame.end()) {
      fail(describe(first) + ", and no data frame left");
      continue;
    }
    const OutputFrame& frame = *found->second;
    const JobEvent* rescue = nullptr;
    for (const JobEvent& retry : obs.jobs)
      if (retry.seq == first.seq && retry.attempt > 0 && retry.success && retry.done_ps >= 0 &&
          retry.accept_ps > first.accept_ps && retry.done_ps <= frame.first_bit_ps - kCutoffMarginPs)
        rescue = &retry;
    if (!frame.success || !rescue) {
      char text[96];
      std::snprintf(text, sizeof text, ", frame success %d after %d attempts, %s", int(frame.success), frame.attempts,
                    rescue ? "a retry succeeded in time" : "no retry succeeded before the cutoff");
      fail(describe(first) + text);
      continue;
    }
    ++result.passed;
  }
  if (!failed_first) fail("no first decode failed, so no rescue was tested");
  else result.messages.insert(result.messages.begin(), std::to_string(failed_first) + " failed first decodes");
  return result;
}

}  // namespace tb
