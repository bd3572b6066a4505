// ============================================================================
// checks.cpp
// End-of-run assertions of the top-level testbench
// ============================================================================

#include "checks.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <map>
#include <optional>
#include <unordered_map>

namespace tb {

namespace {

constexpr int64_t kTimeModulo        = int64_t(1) << 24;
constexpr int64_t kLatencyPs         = 120000000;
constexpr int64_t kOutputTolPs       = 50000;
constexpr int64_t kRejoinLimitPs     = 1000000000;
constexpr int64_t kTailPs            = 200000000;
constexpr int64_t kReadoutPs         = 1000000;  // done to the last hard-decision column
constexpr int     kStampTolTicks     = 1;
constexpr int     kSkewWindowTicks   = 400;
constexpr int     kDescriptorTicks   = 32;
constexpr int     kCutoffMarginTicks = 200;
constexpr int     kFrameTicks        = 496;
constexpr int     kFrameGapTicks     = 16;
constexpr int     kMissLimit         = 8;
constexpr int64_t kSlew              = 32;  // 1/8 tick in 1/256 tick units
constexpr int64_t kSettledOffset     = 256;
constexpr int64_t kFrameEndPs        = 5000000;
constexpr int64_t kResetSettlePs     = 2000000;
constexpr int64_t kSkewBoundPs       = 2000000;
constexpr int64_t kLateMarginPs      = 1000000;
constexpr int64_t kDeferMarginPs     = 1000000;  // next frame's announcement against a launch
constexpr int64_t kDecisionSpreadPs  = 50000000;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

double ns(double ps) { return ps / 1000.0; }

int period_ticks(int modulation) { return int(period_ns(modulation) / 10); }

// ----------------------------------------------------------------------------
// time base seen through the observer's marks
// ----------------------------------------------------------------------------
class TimeBase {
 public:
  explicit TimeBase(const std::vector<TimeMark>& marks) {
    int64_t unwrapped = 0;
    for (size_t i = 0; i < marks.size(); ++i) {
      if (i) unwrapped += (int64_t(marks[i].value) - int64_t(marks[i - 1].value)) & (kTimeModulo - 1);
      else unwrapped = marks[i].value;
      points_.emplace_back(double(marks[i].time_ps), double(unwrapped));
    }
  }

  bool usable() const { return points_.size() >= 2; }

  double ticks_at(double time_ps) const {
    size_t i = segment(time_ps, true);
    auto [t0, v0] = points_[i];
    auto [t1, v1] = points_[i + 1];
    return v0 + (time_ps - t0) * (v1 - v0) / (t1 - t0);
  }

  double time_at(double ticks) const {
    size_t i = segment(ticks, false);
    auto [t0, v0] = points_[i];
    auto [t1, v1] = points_[i + 1];
    return t0 + (ticks - v0) * (t1 - t0) / (v1 - v0);
  }

  double tick_ps(double time_ps) const {
    size_t i = segment(time_ps, true);
    return (points_[i + 1].first - points_[i].first) / (points_[i + 1].second - points_[i].second);
  }

  // The unwrapped value of a 24-bit time nearest a reference
  int64_t unwrap(uint32_t value, double near_ticks) const {
    int64_t base = int64_t(std::floor(near_ticks));
    int64_t difference = (int64_t(value) - base) & (kTimeModulo - 1);
    if (difference >= kTimeModulo / 2) difference -= kTimeModulo;
    return base + difference;
  }

 private:
  size_t segment(double key, bool by_time) const {
    size_t low = 0, high = points_.size() - 1;
    while (high - low > 1) {
      size_t middle = (low + high) / 2;
      double value = by_time ? points_[middle].first : points_[middle].second;
      if (value <= key) low = middle;
      else high = middle;
    }
    return low;
  }

  std::vector<std::pair<double, double>> points_;
};

// ----------------------------------------------------------------------------
// output timeline as the specification defines it, from the observed stamps
// ----------------------------------------------------------------------------
struct TimelinePoint {
  bool present[2] = {false, false};
  bool applied[2] = {false, false};  // one copy alone when the modulations differ
  int defer = 0;                     // period difference of copies of two modulations without evidence, ticks
  int applied_modulation = 0;        // modulation of the copy that set RT
  std::optional<int64_t> deferred;   // ticks the frame leaves after RT, when decided
  bool defer_either = false;         // the next frame reached the framer too near the launch to decide
  int period = 1152;                 // P(E(n)), ticks
  std::optional<int64_t> reference;  // unwrapped ticks
  bool settled_on_a = false;
  bool anchored = false;
  int64_t offset_a = 0;
  std::optional<int64_t> difference;  // latest stamp_B - stamp_A, ticks
};

int64_t slew_towards(int64_t value, int64_t target) {
  return std::clamp(target - value, -kSlew, kSlew);
}

int64_t round_ticks(int64_t scaled) {
  int64_t shifted = scaled + 128;
  return shifted >= 0 ? shifted / 256 : -((-shifted + 255) / 256);
}

}  // namespace

std::vector<CheckResult> run_checks(const RunRecord& run, FILE* timing_table) {
  const Trace& trace = *run.trace;
  const Observations& obs = *run.observations;
  const std::vector<OutputFrame>& frames = run.output->frames;
  const size_t count = trace.records.size();

  CheckResult setup{"trace, pins and observers"};
  CheckResult stamps{"descriptor stamp within 1 tick of the last-symbol pin time"};
  CheckResult payload{"descriptor payload_ok matches the frame sent"};
  CheckResult integrity{"output frame CRC, alignment and fields"};
  CheckResult coverage{"every codeword leaves once, as data or as an empty frame"};
  CheckResult timing{"first bit at branch A pin time + 120 us, or stamp spacing, within 50 ns"};
  CheckResult empties{"empty frames at the predicted time"};
  CheckResult aborts{"no job aborted, every job finished with its code's 20 or 18 columns"};
  CheckResult cutoff{"every job done before its codeword's cutoff"};
  CheckResult first_decodes{"every first decode runs eight iterations unless it converges"};
  CheckResult retries{"every granted retry runs and is done by RT + 11,800 ticks"};
  CheckResult rejoin{"branch rejoin within 1 ms of its clock restarting"};
  CheckResult changes{"first bit at RT + 12,000 ticks at every change of modulation, within 50 ns"};
  CheckResult air{"a frame of copies of two modulations at its air frame's last symbol + 120 us, within 50 ns"};

  auto fail = [](CheckResult& check, const std::string& message) {
    ++check.failed;
    check.messages.push_back(message);
  };

  for (const std::string& error : obs.errors) fail(setup, "observer: " + error);

  // ---------------------------------------------------------------------------
  // index of records, descriptors and frames
  // ---------------------------------------------------------------------------
  std::unordered_map<int, size_t> record_of;
  for (size_t n = 0; n < count; ++n) {
    if (record_of.count(trace.records[n].seq)) fail(setup, format("seq %u repeats in the trace", trace.records[n].seq));
    record_of[trace.records[n].seq] = n;
  }

  TimeBase time_base(obs.marks);
  if (!time_base.usable()) fail(setup, "no time base marks observed, tick-based checks cannot run");
  auto needs_time_base = [&](CheckResult& check) {
    if (!time_base.usable()) fail(check, "no time base marks observed");
  };
  needs_time_base(stamps);
  needs_time_base(timing);
  needs_time_base(cutoff);

  std::vector<std::optional<size_t>> desc_of[2];
  desc_of[0].assign(count, std::nullopt);
  desc_of[1].assign(count, std::nullopt);
  std::optional<size_t> first_record;
  for (size_t i = 0; i < obs.descs.size(); ++i) {
    const DescEvent& desc = obs.descs[i];
    if (desc.branch < 0) continue;
    auto found = record_of.find(desc.seq);
    if (found == record_of.end()) {
      fail(setup, format("%.3f ns: descriptor on branch %c for seq %u, not in the trace", ns(desc.time_ps),
                         "AB"[desc.branch], desc.seq));
      continue;
    }
    size_t n = found->second;
    if (desc_of[desc.branch][n]) {
      fail(setup, format("%.3f ns: second descriptor on branch %c for seq %u", ns(desc.time_ps), "AB"[desc.branch],
                         desc.seq));
      continue;
    }
    desc_of[desc.branch][n] = i;
    if (!first_record || n < *first_record) first_record = n;
  }

  // Codewords whose life from the pins to the end of their output frame
  // overlaps a dec or sys reset may be lost or sent with a stale status.
  std::vector<bool> reset_affected(count, false);
  for (size_t n = 0; n < count; ++n) {
    int64_t start = (trace.records[n].t_air_ns + std::min(trace.latency_ns[0], trace.latency_ns[1])) * 1000;
    int64_t end = (trace.records[n].t_air_ns + std::max(trace.latency_ns[0], trace.latency_ns[1])) * 1000 +
                  kLatencyPs + kFrameEndPs;
    for (const ResetPulse& pulse : obs.resets)
      if ((pulse.bit == 2 || pulse.bit == 3) && pulse.start_ps < end && pulse.end_ps + kResetSettlePs > start)
        reset_affected[n] = true;
  }
  auto cut_by_sys_reset = [&](const OutputFrame& frame) {
    for (const ResetPulse& pulse : obs.resets)
      if (pulse.bit == 3 && pulse.start_ps < frame.first_bit_ps + kFrameEndPs &&
          pulse.end_ps + kResetSettlePs > frame.first_bit_ps)
        return true;
    return false;
  };

  std::vector<std::vector<size_t>> frames_of(count);
  std::vector<size_t> trailing_empties;
  for (size_t i = 0; i < frames.size(); ++i) {
    const OutputFrame& frame = frames[i];
    auto found = record_of.find(frame.seq);
    if (found != record_of.end()) {
      frames_of[found->second].push_back(i);
      continue;
    }
    int after_last = (frame.seq - trace.records.back().seq) & 0xffff;
    if (frame.empty && after_last > 0 && after_last < 32768)
      trailing_empties.push_back(i);
    else
      fail(integrity, format("%.3f ns: frame for seq %u, not in the trace", ns(frame.first_bit_ps), frame.seq));
  }

  // ---------------------------------------------------------------------------
  // descriptor stamps and payload status
  // ---------------------------------------------------------------------------
  int64_t stamp_low = INT64_MAX, stamp_high = INT64_MIN;
  double pin_low = INFINITY, pin_high = -INFINITY;

  // stamps unwrapped in push order, each next to the one before
  std::vector<int64_t> stamp[2];
  stamp[0].assign(count, 0);
  stamp[1].assign(count, 0);
  {
    std::optional<int64_t> previous;
    for (size_t i = 0; i < obs.descs.size(); ++i) {
      const DescEvent& desc = obs.descs[i];
      auto found = record_of.find(desc.seq);
      if (desc.branch < 0 || found == record_of.end()) continue;
      int64_t value = previous ? time_base.unwrap(desc.stamp, double(*previous)) : int64_t(desc.stamp);
      if (time_base.usable() && !previous) value = time_base.unwrap(desc.stamp, time_base.ticks_at(double(desc.time_ps)));
      if (desc_of[desc.branch][found->second] == i) stamp[desc.branch][found->second] = value;
      previous = value;
    }
  }
  for (int b = 0; b < 2; ++b)
    for (size_t n = 0; n < count; ++n) {
      if (!desc_of[b][n]) continue;
      const DescEvent& desc = obs.descs[*desc_of[b][n]];
      const SentFrame& sent = (*run.sent[b])[n];
      std::string where = format("%.3f ns seq %u branch %c", ns(desc.time_ps), desc.seq, "AB"[b]);
      if (!sent.sent || sent.kind == RecordKind::kHeaderError) {
        fail(setup, where + ": descriptor for a frame that was not sent with a good header");
        continue;
      }
      bool good = sent.complete && sent.kind == RecordKind::kOk && !sent.damaged;
      if (desc.payload_ok == good) ++payload.passed;
      else fail(payload, where + format(": payload_ok %d, frame sent %s", desc.payload_ok,
                                         good ? "whole with a good CRC" : "with a bad or cut CRC, or across a glitch"));
      if (!time_base.usable()) continue;
      double pin_ticks = time_base.ticks_at(sent.pin_time_ps);
      int64_t error = stamp[b][n] - int64_t(std::floor(pin_ticks));
      stamp_low = std::min(stamp_low, error);
      stamp_high = std::max(stamp_high, error);
      if (std::llabs(error) <= kStampTolTicks) ++stamps.passed;
      else fail(stamps, where + format(": stamp %u is %lld ticks from the pin time %.3f ns", desc.stamp,
                                       (long long)error, ns(sent.pin_time_ps)));
    }

  // ---------------------------------------------------------------------------
  // timeline from the observed copies
  // ---------------------------------------------------------------------------
  std::vector<TimelinePoint> line(count);
  std::vector<std::pair<int64_t, int>> invalidations;
  for (const TraceEvent& event : trace.events) {
    int64_t time = event.time_ns * 1000;
    if (event.kind == "clock_stop") invalidations.emplace_back(time, event.argument == "A" ? 0 : 1);
    if (event.kind == "reset" && event.argument == "rx_a") invalidations.emplace_back(time, 0);
    if (event.kind == "reset" && event.argument == "rx_b") invalidations.emplace_back(time, 1);
    if (event.kind == "reset" && event.argument == "sys") {
      invalidations.emplace_back(time, 0);
      invalidations.emplace_back(time, 1);
    }
  }
  std::sort(invalidations.begin(), invalidations.end());

  // A clk_dec reset takes effect at its first reset cycle, and a codeword
  // announced before that cycle keeps the timeline it was announced on.
  std::vector<int64_t> dec_invalidations;
  for (const TraceEvent& event : trace.events) {
    if (event.kind != "reset" || event.argument != "dec") continue;
    int64_t time = event.time_ns * 1000;
    for (const DecResetCycles& reset : obs.dec_reset_cycles)
      if (reset.first_ps >= time) {
        time = reset.first_ps;
        break;
      }
    dec_invalidations.push_back(time);
  }
  std::sort(dec_invalidations.begin(), dec_invalidations.end());
  std::unordered_map<int, int64_t> announced_ps;
  for (const TimedEvent& event : obs.timed)
    if (event.kind == "announce" && event.value == 0 && !announced_ps.count(event.seq))
      announced_ps[event.seq] = event.time_ps;
  std::unordered_map<int, int64_t> announced_any_ps;
  for (const TimedEvent& event : obs.timed)
    if (event.kind == "announce" && !announced_any_ps.count(event.seq))
      announced_any_ps[event.seq] = event.time_ps;

  // A copy popped before a clk_dec reset whose codeword was not announced
  // before it is lost with the scheduler's state.
  auto lost_at_reset = [&](int branch, uint16_t seq) {
    for (const TimedEvent& event : obs.timed) {
      if (event.kind != "pop" || event.branch != branch || event.seq != seq) continue;
      auto announced = announced_ps.find(seq);
      for (const DecResetCycles& reset : obs.dec_reset_cycles)
        if (event.time_ps < reset.first_ps &&
            (announced == announced_ps.end() || announced->second > reset.first_ps) &&
            reset.first_ps - event.time_ps < kLatencyPs)
          return true;
    }
    return false;
  };
  if (first_record) {
    int64_t offset[2] = {0, 0};
    bool valid[2] = {false, false};
    int misses[2] = {0, 0};
    size_t next_invalidation = 0;
    size_t next_dec_invalidation = 0;
    std::optional<int64_t> difference;
    std::optional<int> announcement;     // E of the next codeword
    for (size_t n = *first_record; n < count; ++n) {
      const CodewordRecord& record = trace.records[n];
      int64_t nominal_ps = (record.t_air_ns + std::min(trace.latency_ns[0], trace.latency_ns[1])) * 1000;
      while (next_invalidation < invalidations.size() && invalidations[next_invalidation].first < nominal_ps)
        valid[invalidations[next_invalidation++].second] = false;
      auto announced = announced_ps.find(record.seq);
      const int64_t decided_ps = announced != announced_ps.end() ? announced->second : nominal_ps;
      // a clk_dec reset also clears both offsets, as at power-up
      while (next_dec_invalidation < dec_invalidations.size() && dec_invalidations[next_dec_invalidation] < decided_ps) {
        valid[0] = valid[1] = false;
        offset[0] = offset[1] = 0;
        announcement.reset();
        ++next_dec_invalidation;
      }

      // readiness window
      bool copy[2];
      for (int b = 0; b < 2; ++b) {
        copy[b] = desc_of[b][n] && obs.descs[*desc_of[b][n]].payload_ok;
        if (copy[b] && lost_at_reset(b, record.seq)) {
          copy[b] = false;
          timing.messages.push_back(format("seq %u: branch %c's copy lost with a clk_dec reset", record.seq, "AB"[b]));
        }
      }
      // Copies are matched on their start times, stamp less their own period,
      // and a first copy that disagrees with the announcement waits for the
      // longer of the two periods.
      const int modulation[2] = {record.branch[0].modulation, record.branch[1].modulation};
      TimelinePoint& point = line[n];
      point.period = period_ticks(announcement.value_or(record.modulation));
      if (copy[0] && copy[1]) {
        int first = stamp[1][n] < stamp[0][n] ? 1 : 0;
        int other = 1 - first;
        int64_t start_first = stamp[first][n] - period_ticks(modulation[first]);
        int64_t start_other = stamp[other][n] - period_ticks(modulation[other]);
        int expected = announcement.value_or(modulation[first]);
        int64_t decision = start_first + std::max(period_ticks(modulation[first]), period_ticks(expected)) +
                           kSkewWindowTicks + kDescriptorTicks;
        if (std::llabs(start_other - start_first) > kSkewWindowTicks || stamp[other][n] > decision - kDescriptorTicks)
          copy[other] = false;
      }
      point.present[0] = copy[0];
      point.present[1] = copy[1];

      // Of two copies of different modulations the copy of the shorter
      // period is applied alone, with or without evidence, and the other
      // branch counts a miss.
      if (copy[0] && copy[1] && modulation[0] != modulation[1]) {
        int kept = modulation[0] < modulation[1] ? 0 : 1;
        point.defer = std::abs(period_ticks(modulation[1]) - period_ticks(modulation[0]));
        copy[1 - kept] = false;
      }
      point.applied_modulation = modulation[copy[0] ? 0 : 1];
      point.applied[0] = copy[0];
      point.applied[1] = copy[1];
      if (copy[0] || copy[1]) {
        int decided = copy[0] ? 0 : 1;
        int first_decode = decided;
        for (const JobEvent& job : obs.jobs)
          if (copy[0] && copy[1] && job.seq == record.seq && job.attempt == 0 && job.source < 2) {
            first_decode = job.source;
            break;
          }
        // a codeword absent on both branches keeps the last announcement
        announcement = record.branch[first_decode].next_modulation;
      }
      point.anchored = !valid[0] && !valid[1];

      int64_t& oa = offset[0];
      int64_t& ob = offset[1];
      if (copy[0] && copy[1]) {
        int64_t d = (stamp[1][n] - stamp[0][n]) * 256;
        if (valid[0] && valid[1]) {
          ob += slew_towards(ob, oa + d);
          int64_t step = slew_towards(oa, 0);
          oa += step;
          ob += step;
        } else if (valid[0]) {
          ob = oa + d;
        } else if (valid[1]) {
          oa = ob - d;
        } else {
          oa = 0;
          ob = d;
        }
        valid[0] = valid[1] = true;
      } else if (copy[0]) {
        if (valid[0]) {
          int64_t step = slew_towards(oa, 0);
          oa += step;
          ob += step;
        } else {
          oa = 0;
          valid[0] = true;
        }
      } else if (copy[1]) {
        valid[1] = true;
      }
      // sequence numbers that a jump of fewer than eight passed count as misses
      int skipped = 0;
      if (n > *first_record) {
        int passed = int(uint16_t(record.seq - trace.records[n - 1].seq));
        if (passed > 1 && passed < 9) skipped = passed - 1;
      }
      for (int b = 0; b < 2; ++b) {
        misses[b] = copy[b] ? 0 : misses[b] + skipped + 1;
        if (misses[b] >= kMissLimit) valid[b] = false;
      }
      if (copy[0]) point.reference = round_ticks(stamp[0][n] * 256 - oa);
      else if (copy[1]) point.reference = round_ticks(stamp[1][n] * 256 - ob);
      if (copy[0] && copy[1]) difference = stamp[1][n] - stamp[0][n];
      point.difference = difference;
      point.offset_a = oa;
      point.settled_on_a = copy[0] && std::llabs(oa) <= kSettledOffset;
    }
  }

  // A frame of two possible periods leaves at the longer one when the next
  // codeword with data starts at its end plus the predicted periods of the
  // air frames between, and the first frame announced after it, empty or with
  // data, is queued at the framer before the launch (specification 8.7). The
  // sequence numbers of a jump had no air frame, so only the trace's records
  // between count.
  for (size_t n = 0; n + 1 < count; ++n) {
    TimelinePoint& point = line[n];
    if (!point.reference) continue;
    point.deferred = 0;
    if (!point.defer) continue;
    size_t m = n + 1;
    while (m < count && !line[m].reference) ++m;
    if (m >= count || !time_base.usable()) continue;
    const TimelinePoint& next = line[m];
    const int64_t boundary = *point.reference + int64_t(m - n - 1) * next.period;
    const int64_t start = *next.reference - period_ticks(next.applied_modulation) - boundary;
    if (start < point.defer / 2) continue;
    std::optional<double> first;
    for (size_t k = n + 1; k <= m; ++k) {
      auto announced = announced_any_ps.find(trace.records[k].seq);
      if (announced != announced_any_ps.end()) {
        first = double(announced->second);
        break;
      }
    }
    if (!first) continue;
    const double launch = time_base.time_at(double(*point.reference + 12000));
    if (*first < launch - kDeferMarginPs) point.deferred = point.defer;
    else if (*first < launch + kDeferMarginPs) point.defer_either = true;
  }

  // ---------------------------------------------------------------------------
  // output frames: integrity
  // ---------------------------------------------------------------------------
  for (const OutputFrame& frame : frames) {
    std::string where = format("%.3f ns seq %u", ns(frame.first_bit_ps), frame.seq);
    if (cut_by_sys_reset(frame)) {
      integrity.messages.push_back(where + ": frame overlaps a sys reset, not checked");
      continue;
    }
    auto found = record_of.find(frame.seq);
    bool stale = found != record_of.end() && reset_affected[found->second];
    bool ok = frame.crc_ok && frame.starts_on_rising && (frame.mismatch || !frame.no_evidence);

    // Code and mismatch flag from the identifiers of the copies present. The
    // code of a mismatched codeword depends on the evidence table, so only
    // its being one of the two identifiers is checked here.
    std::string code_rule;
    if (!frame.empty && !stale && found != record_of.end()) {
      const CodewordRecord& record = trace.records[found->second];
      const TimelinePoint& point = line[found->second];
      int code_a = record.branch[0].code, code_b = record.branch[1].code;
      int mod_a = record.branch[0].modulation, mod_b = record.branch[1].modulation;
      bool mismatch = point.present[0] && point.present[1] && (code_a != code_b || mod_a != mod_b);
      bool profile_a = frame.code == code_a && frame.modulation == mod_a;
      bool profile_b = frame.code == code_b && frame.modulation == mod_b;
      if (mismatch) {
        if (!frame.mismatch || (!profile_a && !profile_b))
          code_rule = format(", expected profile %d/%d or %d/%d mismatch 1", mod_a, code_a, mod_b, code_b);
      } else {
        bool reference_a = point.present[0];
        if (frame.mismatch || !(reference_a ? profile_a : profile_b))
          code_rule = format(", expected profile %d/%d mismatch 0", reference_a ? mod_a : mod_b,
                             reference_a ? code_a : code_b);
      }
    } else if (frame.empty && (frame.code != 0 || frame.modulation != 0 || frame.mismatch)) {
      code_rule = ", expected modulation 0 code 0 mismatch 0";
    }
    ok = ok && code_rule.empty();

    if (frame.empty) {
      bool zero = std::all_of(frame.payload.begin(), frame.payload.end(), [](uint8_t bit) { return bit == 0; });
      ok = ok && frame.source == 3 && !frame.success && frame.iterations == 0 && frame.attempts == 0 && zero;
    } else if (!stale) {
      ok = ok && frame.source != 3 && frame.attempts >= 1 && frame.attempts <= 3 && frame.iterations >= 1 &&
           frame.iterations <= 8;
    } else if (frame.attempts == 0) {
      // left without a finished attempt by a clk_dec reset: readiness status, zero payload
      bool zero = std::all_of(frame.payload.begin(), frame.payload.end(), [](uint8_t bit) { return bit == 0; });
      ok = ok && frame.source != 3 && !frame.success && frame.iterations == 0 && zero;
    }
    if (ok) ++integrity.passed;
    else fail(integrity, where + format(": crc %s, %s edge, modulation %d code %d mismatch %d no_evidence %d, empty %d "
                                        "source %d success %d iterations %d attempts %d",
                                        frame.crc_ok ? "good" : "bad", frame.starts_on_rising ? "rising" : "falling",
                                        frame.modulation, frame.code, int(frame.mismatch), int(frame.no_evidence), frame.empty, frame.source,
                                        frame.success, frame.iterations, frame.attempts) + code_rule);
  }
  for (size_t i = 1; i < frames.size(); ++i) {
    double gap = double(frames[i].first_bit_ps - frames[i - 1].first_bit_ps);
    double tick = time_base.usable() ? time_base.tick_ps(double(frames[i].first_bit_ps)) : 10000.0;
    if (gap < (kFrameTicks + kFrameGapTicks) * tick - kOutputTolPs)
      fail(integrity, format("%.3f ns seq %u: starts %.1f ns after the previous frame", ns(frames[i].first_bit_ps),
                             frames[i].seq, ns(gap)));
  }

  // ---------------------------------------------------------------------------
  // OVERRULED_COUNT against the mismatched frames
  // ---------------------------------------------------------------------------
  // A mismatched codeword counts on the branch whose identifier differs from
  // its frame's code, at a decision taken within kDecisionSpreadPs of its
  // frame's first bit less 120 us. One whose window meets the last clk_dec
  // reset or the read may or may not count, so each half must lie in a range.
  CheckResult overruled{"OVERRULED_COUNT before the readout reset against the mismatched frames"};
  if (run.overruled_read_ps < 0) {
    fail(overruled, "OVERRULED_COUNT was not read before the readout reset");
  } else {
    int64_t cleared_ps = 0;
    for (const ResetPulse& pulse : obs.resets)
      if (pulse.bit == 2 && pulse.start_ps < run.overruled_read_ps) cleared_ps = std::max(cleared_ps, pulse.end_ps);
    int least[2] = {0, 0}, most[2] = {0, 0};
    for (const OutputFrame& frame : frames) {
      auto found = record_of.find(frame.seq);
      if (frame.empty || !frame.crc_ok || found == record_of.end()) continue;
      const CodewordRecord& record = trace.records[found->second];
      const TimelinePoint& point = line[found->second];
      int code_a = record.branch[0].code, code_b = record.branch[1].code;
      if (!point.present[0] || !point.present[1] || code_a == code_b) continue;
      int branch = frame.code == code_a ? 1 : 0;
      int64_t earliest = frame.first_bit_ps - kLatencyPs - kDecisionSpreadPs;
      int64_t latest = frame.first_bit_ps - kLatencyPs + kDecisionSpreadPs;
      if (latest < cleared_ps || earliest > run.overruled_read_ps) continue;
      ++most[branch];
      if (earliest > cleared_ps && latest < run.overruled_read_ps) ++least[branch];
    }
    int read[2] = {int(run.overruled_count & 0xFFFF), int(run.overruled_count >> 16)};
    std::string text = format("A %d, B %d, read %.3f ns, last clk_dec reset %.3f ns; frames give A %d to %d, B %d to %d",
                              read[0], read[1], ns(run.overruled_read_ps), ns(cleared_ps), least[0], most[0],
                              least[1], most[1]);
    if (read[0] >= least[0] && read[0] <= most[0] && read[1] >= least[1] && read[1] <= most[1]) {
      ++overruled.passed;
      overruled.messages.push_back(text);
    } else {
      fail(overruled, text);
    }
  }

  // ---------------------------------------------------------------------------
  // coverage and timing of every codeword
  // ---------------------------------------------------------------------------

  std::optional<size_t> last_data;
  std::vector<const OutputFrame*> data_frame(count, nullptr);

  // From the last data frame each codeword adds its own predicted period.
  auto predicted_ticks = [&](size_t from, size_t to) {
    int64_t ticks = 0;
    for (size_t k = from + 1; k <= to; ++k) ticks += line[k].period;
    return ticks;
  };
  for (size_t n = 0; n < count; ++n)
    for (size_t index : frames_of[n])
      if (!frames[index].empty) data_frame[n] = &frames[index];

  if (!first_record) fail(coverage, "no descriptor observed, so no codeword can be followed to the output");
  for (size_t n = 0; n < (first_record ? *first_record : count); ++n)
    for (size_t index : frames_of[n])
      fail(coverage, format("%.3f ns seq %u: frame for a codeword before the first descriptor",
                            ns(frames[index].first_bit_ps), frames[index].seq));
  for (size_t n = first_record ? *first_record : count; n < count; ++n) {
    const CodewordRecord& record = trace.records[n];
    const TimelinePoint& point = line[n];
    bool any_copy = point.present[0] || point.present[1];
    int data_count = 0, empty_count = 0;
    const OutputFrame* empty_frame = nullptr;
    for (size_t index : frames_of[n]) {
      if (frames[index].empty) {
        ++empty_count;
        empty_frame = &frames[index];
      } else {
        ++data_count;
      }
    }
    bool reset_near = reset_affected[n];
    double first_pin_ps = double(record.t_air_ns + trace.latency_ns[0]) * 1000;
    std::string where = format("%.3f ns seq %u", ns(first_pin_ps + kLatencyPs), record.seq);
    if (run.end_ps < first_pin_ps + kLatencyPs + 20000000) continue;

    // A copy that reaches the pins after its empty frame's cutoff, 2 us before
    // the predicted first bit, finds that frame already announced, and the
    // codeword leaves as it (specification 8.14).
    bool late_copy = false;
    double late_predicted = 0;
    if (any_copy && last_data && time_base.usable()) {
      const OutputFrame& base = *data_frame[*last_data];
      double tick = time_base.tick_ps(double(base.first_bit_ps));
      late_predicted = double(base.first_bit_ps) + double(predicted_ticks(*last_data, n)) * tick;
      double pin = INFINITY;
      for (int b = 0; b < 2; ++b)
        if (point.present[b]) pin = std::min(pin, (*run.sent[b])[n].pin_time_ps);
      late_copy = pin + kLateMarginPs > late_predicted - kCutoffMarginTicks * tick;
    }

    // presence
    if (data_count + empty_count > 1) {
      fail(coverage, where + format(": %d data and %d empty frames", data_count, empty_count));
    } else if (any_copy && late_copy && empty_count == 1) {
      double error = double(empty_frame->first_bit_ps) - late_predicted;
      if (std::fabs(error) <= kOutputTolPs) ++coverage.passed;
      else fail(coverage, where + format(": empty frame of a late copy %.1f ns from its predicted time", ns(error)));
    } else if (any_copy) {
      if (data_count == 1) ++coverage.passed;
      else if (!reset_near) fail(coverage, where + (empty_count ? ": empty frame for a codeword with a copy"
                                                                : ": no frame for a codeword with a copy"));
    } else if (data_count == 1) {
      fail(coverage, where + ": data frame for a codeword absent on both branches");
    }

    // empty frames, predicted from the last data frame
    if (!any_copy && last_data && time_base.usable()) {
      const OutputFrame& base = *data_frame[*last_data];
      double tick = time_base.tick_ps(double(base.first_bit_ps));
      double predicted = double(base.first_bit_ps) + double(predicted_ticks(*last_data, n)) * tick;
      const OutputFrame* next = nullptr;
      for (size_t m = n + 1; m < count && !next; ++m) next = data_frame[m];
      bool must_drop = false, may_drop = false;
      if (next) {
        double low = double(next->first_bit_ps) - kFrameTicks * tick;
        double high = double(next->first_bit_ps) + (kFrameTicks + kFrameGapTicks) * tick;
        must_drop = predicted > low + kOutputTolPs && predicted < high - kOutputTolPs;
        may_drop = predicted > low - kOutputTolPs && predicted < high + kOutputTolPs;
      }
      if (empty_frame) {
        double error = double(empty_frame->first_bit_ps) - predicted;
        if (must_drop) fail(empties, where + ": empty frame sent over a data frame");
        else if (std::fabs(error) <= kOutputTolPs) ++empties.passed;
        else fail(empties, where + format(": empty frame %.1f ns from its predicted time", ns(error)));
      } else if (data_count == 0) {
        if (may_drop || reset_near) ++empties.passed;
        else fail(empties, where + ": empty frame missing");
      }
    } else if (!any_copy && empty_frame && !last_data) {
      fail(empties, where + ": empty frame before any codeword had a reference time");
    }

    if (!data_frame[n]) continue;

    // output timing, with a frame of two possible periods at the period
    // that the next codeword decided; near the launch either is accepted
    const OutputFrame& frame = *data_frame[n];
    const SentFrame& sent_a = (*run.sent[0])[n];
    double tick_ps = time_base.usable() ? time_base.tick_ps(double(frame.first_bit_ps)) : 10000.0;
    auto deferral_of = [&](const TimelinePoint& at, double error) {
      if (!at.defer_either) return double(at.deferred.value_or(0)) * tick_ps;
      double later = double(at.defer) * tick_ps;
      return std::fabs(error - later) < std::fabs(error) ? later : 0.0;
    };
    double pin_a = sent_a.sent ? sent_a.pin_time_ps : double(record.t_air_ns + trace.latency_ns[0]) * 1000;
    double error_pin = double(frame.first_bit_ps) - (pin_a + kLatencyPs);
    if (point.applied[0]) error_pin -= deferral_of(point, error_pin);
    double error_reference = NAN;
    if (point.reference && time_base.usable()) {
      error_reference = double(frame.first_bit_ps) - time_base.time_at(double(*point.reference + 12000));
      error_reference -= deferral_of(point, error_reference);
    }
    std::string rule;
    bool ok = true;
    if (point.settled_on_a) {
      rule = "pin";
      ok = std::fabs(error_pin) <= kOutputTolPs;
      pin_low = std::min(pin_low, error_pin);
      pin_high = std::max(pin_high, error_pin);
      if (!ok) fail(timing, where + format(": first bit %.1f ns from branch A pin time + 120 us", ns(error_pin)));
    } else if (point.anchored) {
      // a timeline re-anchored on branch B alone is bounded by the inter-branch offset
      rule = "bounded";
      double tick = time_base.usable() ? time_base.tick_ps(double(frame.first_bit_ps)) : 10000.0;
      double bound = (point.difference ? std::fabs(double(*point.difference)) * tick : double(kSkewBoundPs)) +
                     kOutputTolPs;
      ok = std::fabs(error_pin) <= bound;
      if (!ok) fail(timing, where + format(": re-anchored on branch B, first bit %.1f ns from branch A pin time + "
                                           "120 us, bound %.1f ns", ns(error_pin), ns(bound)));
    } else if (last_data && line[*last_data].reference && point.reference && time_base.usable()) {
      rule = "spacing";
      const OutputFrame& previous = *data_frame[*last_data];
      double tick = time_base.tick_ps(double(frame.first_bit_ps));
      double expected = double(*point.reference - *line[*last_data].reference) * tick;
      double spacing = double(frame.first_bit_ps - previous.first_bit_ps);
      spacing -= deferral_of(point, spacing - expected);
      spacing += deferral_of(line[*last_data], double(previous.first_bit_ps) -
                                                   time_base.time_at(double(*line[*last_data].reference + 12000)));
      ok = std::fabs(spacing - expected) <= kOutputTolPs;
      if (!ok) fail(timing, where + format(": spacing %.1f ns, stamps give %.1f ns", ns(spacing), ns(expected)));
    } else {
      rule = "none";
      ok = false;
      fail(timing, where + ": no rule applies to this frame's timing");
    }
    if (ok) ++timing.passed;

    // A frame whose copies carried two modulations leaves at its own air
    // frame's last symbol, whichever copy was decided or succeeded: the
    // applied copy's start time plus the air frame's period. Without a next
    // codeword at the framer by the launch its period is not known, and the
    // frame leaves at the shorter one (not checked, listed).
    if (point.present[0] && point.present[1] && record.branch[0].modulation != record.branch[1].modulation &&
        point.reference && time_base.usable() && !reset_affected[n]) {
      const int64_t air_reference =
          *point.reference + period_ticks(record.modulation) - period_ticks(point.applied_modulation);
      double error_air = double(frame.first_bit_ps) - time_base.time_at(double(air_reference + 12000));
      bool next_known = point.defer == 0 || point.deferred.value_or(0) != 0 || point.defer_either;
      if (!next_known && air_reference != *point.reference) {
        air.messages.push_back(where + format(": next codeword not at the framer by the launch, frame %.1f ns "
                                              "from its air frame's last symbol + 120 us, not checked",
                                              ns(error_air)));
      } else if (std::fabs(error_air) <= kOutputTolPs) {
        ++air.passed;
        if (point.deferred.value_or(0) != 0)
          air.messages.push_back(where + ": sent at the longer period, which the next codeword's start showed");
      } else {
        fail(air, where + format(": copies of modulations %d and %d (air %d), first bit %.1f ns from the air "
                                 "frame's last symbol + 120 us", record.branch[0].modulation,
                                 record.branch[1].modulation, record.modulation, ns(error_air)));
      }
    }

    // The first data frame after a change of modulation, lost codewords
    // between them included, leaves at its own reference time, whichever
    // copy carries the timeline.
    bool change = last_data && record.modulation != trace.records[*last_data].modulation;
    if (change && !reset_affected[n]) {
      if (std::isnan(error_reference))
        fail(changes, where + ": change of modulation without a reference time");
      else if (std::fabs(error_reference) <= kOutputTolPs)
        ++changes.passed;
      else
        fail(changes, where + format(": change of modulation %d to %d, first bit %.1f ns from RT + 12,000 ticks",
                                     trace.records[*last_data].modulation, record.modulation, ns(error_reference)));
    }
    if (timing_table)
      std::fprintf(timing_table, "%5u %14.3f %14.3f %9.3f %9.3f %-7s %c%c %s %d/%d %s\n", record.seq,
                   ns(frame.first_bit_ps), ns(pin_a), ns(error_pin), ns(error_reference), rule.c_str(),
                   point.present[0] ? 'A' : '-', point.present[1] ? 'B' : '-', ok ? "ok" : "FAIL", frame.modulation,
                   frame.code, change ? "change" : "-");
    last_data = n;
  }

  // ---------------------------------------------------------------------------
  // decoder jobs
  // ---------------------------------------------------------------------------
  double least_retry_margin = INFINITY;
  double least_first_margin = INFINITY;
  for (const JobEvent& job : obs.jobs) {
    std::string where = format("%.3f ns seq %u attempt %d", ns(job.accept_ps), job.seq, job.attempt);
    if (job.done_ps < 0) {
      bool lost = false;
      for (const ResetPulse& pulse : obs.resets)
        lost |= (pulse.bit == 2 || pulse.bit == 3) && pulse.start_ps > job.accept_ps &&
                pulse.start_ps < job.accept_ps + kLatencyPs;
      if (lost) aborts.messages.push_back(where + ": lost to a later dec or sys reset");
      else if (job.accept_ps < run.end_ps - kTailPs / 2) fail(aborts, where + ": job never finished");
      continue;
    }
    int columns = job.code == 1 ? 18 : 20;
    // A clk_dec reset within the readout after done cuts the columns short
    bool readout_cut = false;
    for (const ResetPulse& pulse : obs.resets)
      readout_cut |= pulse.bit == 2 && pulse.start_ps >= job.done_ps && pulse.start_ps < job.done_ps + kReadoutPs;
    if (job.aborted) fail(aborts, where + format(": aborted at %.3f ns", ns(job.done_ps)));
    else if (job.hd_columns < columns && readout_cut)
      aborts.messages.push_back(where + format(": %d hard-decision columns, readout cut by a clk_dec reset",
                                               job.hd_columns));
    else if (job.hd_columns != columns)
      fail(aborts, where + format(": %d hard-decision columns for code %d", job.hd_columns, job.code));
    else ++aborts.passed;

    // A first decode ends only by converging or after eight iterations.
    if (job.attempt == 0) {
      if (job.limit != 8 || job.aborted || (!job.success && job.iterations < 8))
        fail(first_decodes, where + format(": code %d limit %d, %d iterations, %s%s", job.code, job.limit,
                                           job.iterations, job.success ? "converged" : "failed",
                                           job.aborted ? ", aborted" : ""));
      else ++first_decodes.passed;
    }

    auto found = record_of.find(job.seq);
    const OutputFrame* frame = found == record_of.end() ? nullptr : data_frame[found->second];
    if (!frame && found != record_of.end() && reset_affected[found->second]) {
      cutoff.messages.push_back(where + ": frame lost to a dec or sys reset, cutoff not checked");
      continue;
    }
    if (!frame || !time_base.usable()) {
      fail(cutoff, where + ": no data frame to time the cutoff against");
      continue;
    }
    double limit = double(frame->first_bit_ps) - kCutoffMarginTicks * time_base.tick_ps(double(frame->first_bit_ps));
    bool in_time = double(job.done_ps) <= limit;
    if (in_time) ++cutoff.passed;
    else fail(cutoff, where + format(": done %.1f ns after the cutoff", ns(double(job.done_ps) - limit)));
    if (job.attempt == 0) least_first_margin = std::min(least_first_margin, limit - double(job.done_ps));
    if (job.attempt > 0) {
      if (in_time && !job.aborted) ++retries.passed;
      else fail(retries, where + format(": code %d limit %d, done %.1f ns before the cutoff%s", job.code, job.limit,
                                        ns(limit - double(job.done_ps)), job.aborted ? ", aborted" : ""));
      least_retry_margin = std::min(least_retry_margin, limit - double(job.done_ps));
    }
  }
  if (obs.abort_count) fail(aborts, format("abort_valid asserted %lld times", (long long)obs.abort_count));

  // jobs that the scheduler dropped at their cutoff before the decoder took them
  for (const DroppedJob& job : obs.dropped_jobs) {
    std::string where = format("%.3f ns seq %u attempt %d", ns(double(job.time_ps)), job.seq, job.attempt);
    if (job.attempt == 0) fail(first_decodes, where + ": first decode dropped at its cutoff");
    else fail(retries, where + ": granted retry dropped at its cutoff");
  }
  if (least_first_margin < INFINITY)
    first_decodes.messages.insert(first_decodes.messages.begin(),
                                  format("least margin of a first decode to its cutoff %.1f us", least_first_margin / 1e6));
  if (least_retry_margin < INFINITY)
    retries.messages.insert(retries.messages.begin(),
                            format("least margin of a retry to its cutoff %.1f us", least_retry_margin / 1e6));

  // ---------------------------------------------------------------------------
  // rejoin after a clock restart
  // ---------------------------------------------------------------------------
  // A clock_start of a stopped clock is a return, counted from that event to
  // the branch's first descriptor with payload_ok. A clock_start of a running
  // clock is a glitch and does not restart the count.
  struct ClockReturn {
    int branch;
    int64_t start_ps;
    int glitches = 0;
  };
  std::vector<ClockReturn> returns;
  {
    bool running[2] = {true, true};
    for (const TraceEvent& event : trace.events) {
      if (event.kind != "clock_stop" && event.kind != "clock_start") continue;
      int b = event.argument == "A" ? 0 : 1;
      if (event.kind == "clock_stop") running[b] = false;
      else if (!running[b]) {
        running[b] = true;
        returns.push_back({b, event.time_ns * 1000});
      } else {
        for (auto it = returns.rbegin(); it != returns.rend(); ++it)
          if (it->branch == b) {
            ++it->glitches;
            break;
          }
      }
    }
  }
  int64_t rejoin_longest = -1;
  for (const ClockReturn& clock_return : returns) {
    int b = clock_return.branch;
    int64_t start = clock_return.start_ps;
    int64_t deadline = start + kRejoinLimitPs;
    int64_t next_stop = INT64_MAX;
    for (const TraceEvent& other : trace.events)
      if (other.kind == "clock_stop" && other.argument == std::string(1, "AB"[b]) && other.time_ns * 1000 > start)
        next_stop = std::min(next_stop, other.time_ns * 1000);
    std::optional<int64_t> back;
    for (const DescEvent& desc : obs.descs)
      if (desc.branch == b && desc.payload_ok && desc.time_ps > start) {
        back = desc.time_ps;
        break;
      }
    std::string where = format("%.3f ns branch %c", ns(double(start)), "AB"[b]);
    if (clock_return.glitches) where += format(" (%d glitches)", clock_return.glitches);
    bool good_frame = false;
    for (size_t n = 0; n < count; ++n) {
      const SentFrame& sent = (*run.sent[b])[n];
      if (sent.complete && sent.kind == RecordKind::kOk && sent.pin_time_ps > start && sent.pin_time_ps < deadline)
        good_frame = true;
    }
    std::optional<int64_t> used;
    for (const JobEvent& job : obs.jobs)
      if ((job.source == b || job.source == 2) && job.accept_ps > start) {
        used = job.accept_ps;
        break;
      }
    if (back && *back <= deadline && *back < next_stop) {
      ++rejoin.passed;
      rejoin_longest = std::max(rejoin_longest, *back - start);
      std::string use = used ? format(", first job using it %.1f us after", (*used - start) / 1e6)
                             : std::string(", no job used it");
      rejoin.messages.push_back(where + format(": first descriptor %.1f us after the restart", (*back - start) / 1e6) +
                                use);
    } else if (next_stop < deadline && (!back || *back > next_stop)) {
      rejoin.messages.push_back(where + ": clock stopped again before the branch rejoined, not counted");
    } else if (!good_frame) {
      fail(rejoin, where + ": the trace sends no good frame within 1 ms of the restart");
    } else if (run.end_ps < deadline) {
      fail(rejoin, where + ": run ended before the 1 ms rejoin limit");
    } else {
      fail(rejoin, where + ": no descriptor within 1 ms of the restart");
    }
  }
  if (rejoin_longest >= 0)
    rejoin.messages.insert(rejoin.messages.begin(),
                           format("longest rejoin %.1f us against 1,000 us", rejoin_longest / 1e6));

  if (stamp_low <= stamp_high)
    stamps.messages.insert(stamps.messages.begin(), format("stamp less pin time: %lld to %lld ticks",
                                                           (long long)stamp_low, (long long)stamp_high));
  if (pin_low <= pin_high)
    timing.messages.insert(timing.messages.begin(), format("settled on branch A: %.1f to %.1f ns", ns(pin_low),
                                                           ns(pin_high)));
  bool any_change = false;
  for (size_t n = 1; n < count; ++n) any_change |= trace.records[n].modulation != trace.records[n - 1].modulation;
  if (any_change && !changes.passed && !changes.failed) fail(changes, "the trace changes modulation, but no change left a data frame");
  return {setup, stamps, payload, integrity, overruled, coverage, timing, empties, aborts, cutoff, first_decodes,
          retries, rejoin, changes, air};
}

}  // namespace tb
