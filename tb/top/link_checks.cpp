// ============================================================================
// link_checks.cpp
// Retraining and descriptor checks of each branch
// ============================================================================

#include "link_checks.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <optional>

namespace tb {

namespace {

constexpr double kBytePs         = 10000.0;
constexpr int    kHuntLimitBytes = 8192;
constexpr int    kOldHuntBytes   = 2304;
constexpr int    kGapMarginBytes = 64;
constexpr int    kHeaderFailures = 4;
constexpr int    kHeaderBytes    = 8;
constexpr double kTrainingCapPs  = 2e9;

std::string at(double ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f ns", ps / 1000.0);
  return text;
}

double frame_ps(const CodewordRecord& record, int branch) {
  return frame_bytes(record.branch[branch].modulation) * kBytePs;
}

// something that makes a branch train again
struct Cause {
  double time_ps;
  std::string what;
};

}  // namespace

std::vector<CheckResult> check_link(const RunRecord& run, const ReleaseRecord& release) {
  const Trace& trace = *run.trace;
  const Observations& obs = *run.observations;
  CheckResult retraining{"no retraining without a reset, clock event, header error run or idle gap"};
  CheckResult frames{"every whole frame sent with a good header to a locked branch gives a descriptor"};
  auto fail = [](CheckResult& check, const std::string& message) {
    ++check.failed;
    check.messages.push_back(message);
  };

  std::map<std::pair<int, int>, size_t> record_of;  // branch and seq to the first descriptor
  for (size_t i = 0; i < obs.descs.size(); ++i)
    if (obs.descs[i].branch >= 0) record_of.emplace(std::make_pair(obs.descs[i].branch, int(obs.descs[i].seq)), i);

  for (int b = 0; b < 2; ++b) {
    const char name = "AB"[b];
    const std::vector<SentFrame>& sent = *run.sent[b];

    // ------------------------------------------------------------------------
    // causes of a new training pass
    // ------------------------------------------------------------------------
    std::vector<Cause> causes;
    for (const TraceEvent& event : trace.events) {
      bool own_clock = (event.kind == "clock_stop" || event.kind == "clock_start") && event.argument == std::string(1, name);
      bool own_reset = event.kind == "reset" && (event.argument == (b ? "rx_b" : "rx_a") || event.argument == "sys");
      if (own_clock || own_reset) causes.push_back({double(event.time_ns) * 1000.0, event.kind + " " + event.argument});
    }
    for (const ResetPulse& pulse : obs.resets)
      if (pulse.bit == b || pulse.bit == 3) causes.push_back({double(pulse.start_ps), "reset request"});

    int failures = 0;
    std::optional<double> hunt_from;
    bool dead_between = false;
    for (size_t n = 0; n < trace.records.size(); ++n) {
      const CodewordRecord& record = trace.records[n];
      const SentFrame& frame = sent[n];
      if (!frame.sent) {
        dead_between = true;
        continue;
      }
      double start = frame.pin_time_ps - frame_ps(record, b);
      if (hunt_from) {
        double gap = (start - *hunt_from) / kBytePs;
        if (gap >= kHuntLimitBytes - kGapMarginBytes || (dead_between && gap >= kOldHuntBytes - kGapMarginBytes))
          causes.push_back({*hunt_from + kOldHuntBytes * kBytePs, "idle gap of " + std::to_string(long(gap)) + " bytes"});
      }
      dead_between = false;
      if (frame.kind == RecordKind::kHeaderError) {
        if (++failures == kHeaderFailures)
          causes.push_back({frame.pin_time_ps, "fourth header error in a row, seq " + std::to_string(record.seq)});
        hunt_from = start + kHeaderBytes * kBytePs;
      } else {
        failures = 0;
        hunt_from = frame.pin_time_ps;
      }
    }
    std::sort(causes.begin(), causes.end(), [](const Cause& x, const Cause& y) { return x.time_ps < y.time_ps; });

    std::vector<double> syncs;
    for (const AlignedSync& sync : release.syncs)
      if (sync.branch == b) syncs.push_back(double(sync.time_ps));
    std::sort(syncs.begin(), syncs.end());

    bool any_sent = std::any_of(sent.begin(), sent.end(), [](const SentFrame& frame) { return frame.sent; });
    if (syncs.empty()) {
      if (any_sent) fail(retraining, std::string("branch ") + name + " never aligned");
      continue;
    }

    // ------------------------------------------------------------------------
    // every pass after the first follows a cause since the last lock
    // ------------------------------------------------------------------------
    int explained = 0;
    for (size_t i = 1; i < syncs.size(); ++i) {
      const Cause* cause = nullptr;
      for (const Cause& item : causes)
        if (item.time_ps > syncs[i - 1] && item.time_ps < syncs[i]) {
          cause = &item;
          break;
        }
      if (cause) {
        ++explained;
        ++retraining.passed;
        continue;
      }
      fail(retraining, std::string("branch ") + name + " trained again, sync word at " + at(syncs[i]) +
                           ", with nothing to explain it since its lock at " + at(syncs[i - 1]));
    }
    retraining.messages.push_back(std::string("branch ") + name + ": " + std::to_string(syncs.size() - 1) +
                                  " passes after the first, " + std::to_string(explained) + " with a cause");

    // ------------------------------------------------------------------------
    // descriptors of frames sent while the branch was locked
    // ------------------------------------------------------------------------
    std::vector<std::pair<double, double>> training{{0.0, syncs.front()}};
    for (const Cause& cause : causes) {
      auto next = std::upper_bound(syncs.begin(), syncs.end(), cause.time_ps);
      double end = next == syncs.end() ? cause.time_ps + kTrainingCapPs : std::min(*next, cause.time_ps + kTrainingCapPs);
      training.emplace_back(cause.time_ps, end);
    }
    for (size_t n = 0; n < trace.records.size(); ++n) {
      const CodewordRecord& record = trace.records[n];
      const SentFrame& frame = sent[n];
      bool good_header = frame.kind == RecordKind::kOk || frame.kind == RecordKind::kPayloadError;
      if (!frame.sent || !frame.complete || frame.damaged || !good_header) continue;
      if (frame.pin_time_ps > double(run.end_ps)) continue;
      double start = frame.pin_time_ps - frame_ps(record, b);
      bool in_training = std::any_of(training.begin(), training.end(), [&](const std::pair<double, double>& span) {
        return start < span.second && frame.pin_time_ps > span.first;
      });
      if (in_training) continue;
      if (record_of.count({b, int(record.seq)})) {
        ++frames.passed;
      } else {
        fail(frames, std::string("branch ") + name + " seq " + std::to_string(record.seq) + ", last symbol at " +
                         at(frame.pin_time_ps) + ": locked, and no descriptor");
      }
    }
  }
  return {retraining, frames};
}

}  // namespace tb
