// ============================================================================
// scheduler.cpp
// Codeword-level scheduling decisions of the receive image
// ============================================================================

#include "scheduler.h"

#include <algorithm>
#include <cmath>
#include <iterator>
#include <limits>
#include <map>
#include <random>
#include <stdexcept>

#include "code_r34.h"
#include "evidence_table.h"

namespace fh {

int64_t time_difference(uint32_t a, uint32_t b) {
    int64_t d = (int64_t(a) - int64_t(b)) & kTimeMask;
    if (d >= (int64_t(1) << 23)) d -= int64_t(1) << 24;
    return d;
}

int sequence_difference(uint16_t a, uint16_t b) { return int(int16_t(uint16_t(a - b))); }

int period_ticks(int modulation) {
    switch (modulation) {
        case 0: return 1152;
        case 1: return 1536;
        case 2: return 2304;
        case 3: return 4608;
        default: throw std::invalid_argument("period_ticks: modulation " + std::to_string(modulation));
    }
}

// ============================================================================
// Slot counter
// ============================================================================

int SlotCounter::advance() {
    slot_ = started_ ? (slot_ + 1) % kBankSlots : 0;
    started_ = true;
    return slot_;
}

// ============================================================================
// Timeline
// ============================================================================

namespace {

int64_t slew(int64_t from, int64_t to) { return std::min(std::max(to - from, -kSlew), kSlew); }

}  // namespace

void Timeline::restart() {
    offset_[0] = offset_[1] = 0;
    valid_[0] = valid_[1] = false;
    misses_[0] = misses_[1] = 0;
}

std::optional<uint32_t> Timeline::update(bool present_a, uint32_t stamp_a, bool present_b, uint32_t stamp_b) {
    int64_t& oa = offset_[0];
    int64_t& ob = offset_[1];

    // offset table
    if (present_a && present_b) {
        const int64_t d = time_difference(stamp_b, stamp_a) * (int64_t(1) << kOffsetFraction);
        if (valid_[0] && valid_[1]) {
            ob += slew(ob, oa + d);
            const int64_t step = slew(oa, 0);
            oa += step;
            ob += step;
        } else if (valid_[0]) {
            ob = oa + d;
        } else if (valid_[1]) {
            oa = ob - d;
        } else {
            oa = 0;
            ob = d;
        }
        valid_[0] = valid_[1] = true;
    } else if (present_a) {
        if (valid_[0]) {
            const int64_t step = slew(oa, 0);
            oa += step;
            ob += step;
        } else {
            oa = 0;
            valid_[0] = true;
        }
    } else if (present_b) {
        valid_[1] = true;
    }

    // miss counts
    const bool present[2] = {present_a, present_b};
    for (int b = 0; b < 2; ++b) {
        misses_[b] = present[b] ? 0 : misses_[b] + 1;
        if (misses_[b] >= kMissLimit) valid_[b] = false;
    }

    if (!present_a && !present_b) return std::nullopt;

    // reference time, rounded half up to a whole tick
    const int64_t scaled = present_a ? int64_t(stamp_a) * 256 - oa : int64_t(stamp_b) * 256 - ob;
    const int64_t rounded = (scaled + 128) >= 0 ? (scaled + 128) / 256 : -((-(scaled + 128) + 255) / 256);
    return uint32_t(rounded & kTimeMask);
}

// ============================================================================
// Copies and sources
// ============================================================================

int attempt_slot(int attempt, int source) {
    if (attempt == 0) return 0;
    return source == kSourceSummed ? 1 : 2;
}

int first_source(const Copies& copies, bool prefer_a) {
    if (copies.mismatch()) throw std::logic_error("first_source: the copies' code is not decided");
    if (copies.both()) return prefer_a ? kSourceA : kSourceB;
    if (copies.present[0]) return kSourceA;
    return copies.present[1] ? kSourceB : kSourceNone;
}

int source_code(const Copies& copies, int source) {
    if (source == kSourceB) return copies.code[1];
    return copies.code[0];
}

std::vector<RetrySource> retry_sources(const Copies& copies, int first) {
    if (copies.mismatch()) throw std::logic_error("retry_sources: the copies' code is not decided");
    if (!copies.both()) return {};
    const int other = first == kSourceA ? kSourceB : kSourceA;
    return {{kSourceSummed, copies.code[0]}, {other, copies.code[0]}};
}

// ============================================================================
// Code decision
// ============================================================================

CodeDecision CodeState::decide(const Copies& copies) {
    CodeDecision out;
    for (int b = 0; b < 2; ++b)
        if (copies.present[b]) {
            out.identifier[b] = copies.code[b];
            out.copy_modulation[b] = copies.modulation[b];
            out.announced[b] = copies.next_modulation[b];
        }
    const int only = copies.present[0] ? 0 : 1;
    out.code = copies.code[only];
    out.modulation = copies.modulation[only];
    if (!copies.mismatch()) return out;

    out.mismatch = true;
    for (int b = 0; b < 2; ++b)
        out.consistent[b] = evidence::consistent(copies.code[b], copies.modulation[b], copies.syndrome_weight[b],
                                                 copies.magnitude_sum[b]);
    auto profile = [&](int b) { return Profile{copies.modulation[b], copies.code[b]}; };

    if (!copies.modulation_mismatch()) {
        // X by magnitude sum, A on a tie
        const int x = copies.magnitude_sum[0] >= copies.magnitude_sum[1] ? 0 : 1;
        const int y = 1 - x;
        out.cleaner = x;

        if (out.consistent[x] && !out.consistent[y]) {
            out.code = copies.code[x];
            last_ = profile(x);
        } else if (!out.consistent[x]) {
            out.code = copies.code[y];
            last_ = profile(y);
        } else {
            // An unset state takes A's identifier and stays unset.
            out.no_evidence = true;
            out.code = last_ ? last_->code : copies.code[0];
        }
        out.overruled = copies.code[0] == out.code ? 1 : 0;
        return out;
    }

    // modulations differ: a copy consistent alone decides, else the copy of
    // the last decided profile, or A
    out.modulation_mismatch = true;
    int decided = 0;
    if (out.consistent[0] != out.consistent[1]) {
        decided = out.consistent[0] ? 0 : 1;
        last_ = profile(decided);
    } else {
        out.no_evidence = true;
        decided = last_ && *last_ == profile(1) ? 1 : 0;
    }
    out.decided = decided;
    out.code = copies.code[decided];
    out.modulation = copies.modulation[decided];
    out.modulation_overruled = 1 - decided;
    if (copies.code[1 - decided] != out.code) out.overruled = 1 - decided;
    return out;
}

Copies decided_copies(const Copies& copies, int code) {
    Copies out = copies;
    for (int b = 0; b < 2; ++b)
        if (out.present[b]) out.code[b] = code;
    return out;
}

int decided_first_source(const Copies& copies, const CodeDecision& decision, bool prefer_a) {
    if (decision.modulation_mismatch) return decision.decided == 0 ? kSourceA : kSourceB;
    const bool a_first = copies.mismatch() ? decision.cleaner == 0 : prefer_a;
    return first_source(decided_copies(copies, decision.code), a_first);
}

std::vector<RetrySource> decided_retry_sources(const Copies& copies, const CodeDecision& decision, int first) {
    // Copies of different modulations are never summed.
    if (decision.modulation_mismatch) return {{first == kSourceA ? kSourceB : kSourceA, decision.code}};
    return retry_sources(decided_copies(copies, decision.code), first);
}

int credited_modulation(const Copies& copies) {
    int out = -1;
    for (int b = 0; b < 2; ++b)
        if (copies.present[b] && (out < 0 || period_ticks(copies.next_modulation[b]) < period_ticks(out)))
            out = copies.next_modulation[b];
    return out < 0 ? 0 : out;
}

// ============================================================================
// Cycle ledger
// ============================================================================

int iteration_cycles(int code) {
    switch (code) {
        case 0: return code_r56::ROWS * code_r56::ROW_WEIGHT;
        case 1: return code_r34::EDGES;
        default: throw std::invalid_argument("iteration_cycles: code " + std::to_string(code) + " is not in the store");
    }
}

int Ledger::credit(int first_iterations, int first_code, int announced) const {
    return settings_.cycles(announced) - settings_.job_switch_cycles - first_iterations * iteration_cycles(first_code);
}

int Ledger::grant(int credit, int target_code) const {
    const int left = credit - settings_.job_switch_cycles;
    if (left < 0) return 0;
    return std::min(kIterationLimit, left / iteration_cycles(target_code));
}

Ledger::Pending* Ledger::find(int64_t index) {
    for (auto& entry : pending_)
        if (entry.index == index) return &entry;
    return nullptr;
}

namespace {

uint32_t nominal_reference(int64_t index) { return uint32_t((index * kPeriodTicks) & kTimeMask); }

}  // namespace

void Ledger::first_decode(int64_t index, bool failed, const std::vector<RetrySource>& sources,
                          std::optional<uint32_t> reference) {
    // Every first decode keeps its reference time for the ages of later events.
    pending_.push_back({index, reference ? *reference : nominal_reference(index), 0,
                        failed ? sources : std::vector<RetrySource>{}});
}

std::vector<Grant> Ledger::events(int64_t index, int first_iterations, int first_code, int announced,
                                  std::optional<uint32_t> reference, int modulation, std::optional<bool> follows,
                                  std::optional<bool> jumped) {
    // An announcement that proved too long is repaid from the credits that
    // follow; the debt goes with the grants after 16 sequence numbers without data.
    const bool next = follows ? *follows : previous_event_ >= 0 && previous_event_ == index - 1;
    const bool far = jumped ? *jumped : previous_event_ >= 0 && index - previous_event_ > 16;
    if (previous_event_ >= 0 && next)
        debt_ += std::max(0, settings_.cycles(previous_announced_) - settings_.cycles(modulation));
    if (previous_event_ >= 0 && far) debt_ = 0;
    previous_event_ = index;
    previous_announced_ = announced;

    pending_.erase(std::remove_if(pending_.begin(), pending_.end(),
                                  [&](const Pending& entry) { return entry.index < index - 3; }),
                   pending_.end());
    const uint32_t now = reference ? *reference : nominal_reference(index);
    const int next_period = period_ticks(announced);
    auto in_reach = [&](const Pending& entry) {
        const int64_t age = time_difference(now, entry.reference);
        return age <= settings_.target_age_ticks && age + next_period >= settings_.next_age_ticks;
    };

    std::vector<int64_t> order{index - 2, index - 3, index - 1, index};
    if (settings_.sequence_targets) order = {index - 2, index - 3};
    waits_.assign(1, index);
    for (int64_t t : order) {
        const Pending* entry = find(t);
        if (entry && t != index && (settings_.sequence_targets || in_reach(*entry))) waits_.push_back(t);
    }

    std::vector<Grant> out;
    int have = credit(first_iterations, first_code, announced) - debt_;
    debt_ = std::max(0, -have);
    const int most = settings_.sequence_targets ? 1 : kGrantsPerEvent;
    while (int(out.size()) < most) {
        Pending* entry = nullptr;
        for (int64_t t : order) {
            Pending* here = find(t);
            if (!here || here->granted >= int(here->sources.size())) continue;
            if (!settings_.sequence_targets && !in_reach(*here)) continue;
            entry = here;
            break;
        }
        if (!entry) break;

        // No grant leaves the source pending, and no later candidate is tried instead.
        const RetrySource& next = entry->sources[size_t(entry->granted)];
        const int limit = grant(have, next.code);
        if (limit < 1) break;
        ++entry->granted;
        out.push_back(Grant{entry->index, entry->granted, attempt_slot(1, next.source), limit, next.source, next.code});
        have -= settings_.job_switch_cycles + limit * iteration_cycles(next.code);
    }
    return out;
}

std::optional<Grant> Ledger::event(int64_t index, int first_iterations, int first_code) {
    const std::vector<Grant> grants = events(index, first_iterations, first_code);
    if (grants.empty()) return std::nullopt;
    return grants.front();
}

// ============================================================================
// Trace access
// ============================================================================

namespace {

int payload_bits(int code) {
    switch (code) {
        case 0: return kInfoBits;
        case 1: return code_r34::INFO_COLUMNS * code_r34::Z;
        default: throw std::invalid_argument("payload_bits: code " + std::to_string(code) + " is not in the store");
    }
}

}  // namespace

int frame_code(const Trace& trace, size_t n, int b) {
    const int code = trace.records.at(n).branch[b].code;
    return code < 0 ? trace.code : code;
}

int frame_modulation(const Trace& trace, size_t n, int b) { return trace.records.at(n).branch[b].modulation; }

int frame_announcement(const Trace& trace, size_t n, int b) { return trace.records.at(n).branch[b].next_modulation; }

DecodeResult model_decoder(const DecoderInput& channel, int limit, int code) {
    return decode(channel, limit, code);
}

ChannelLlr trace_llr(const Trace& trace, size_t n, int b) {
    const BranchRecord& record = trace.records.at(n).branch[b];
    if (!record.sent()) throw std::runtime_error("trace_llr: no frame on this branch");
    return demap_codeword(record.symbols, record.weight);
}

namespace {

// link frame of a modulation, 3S + 10 bytes of 10 ns
constexpr int64_t frame_ns(int modulation) { return 10 * (3 * int64_t(modulation_symbols(modulation)) + 10); }
constexpr int64_t kPeriodNs = 11520;
constexpr int64_t kClockDeadNs = 1000;
constexpr int64_t kMonitorNs = 2560;
constexpr int64_t kSysCutNs = 5060;
constexpr int64_t kSysLateNs = 1100;
constexpr int64_t kReadyBoundNs = 5000;
constexpr int64_t kDescriptorPathNs = 320;
constexpr int64_t kTrailingEmpties = 64;
constexpr int64_t kTrailingMost = 4096;

// A clk_dec reset is placed this long after its reset line, past its first
// reset cycle (47 to 72 ns after the line) and well before its release (more
// than 1 us after it), so that every observed pop, announcement and done falls
// on the same side of both.
constexpr int64_t kDecResetAfterLineNs = 200;

// timeout of an empty frame, RT(k) + 832 ticks
constexpr int64_t kEmptyTimeoutNs = 8320;

// lost air frames that the period resolution tries at most
constexpr int64_t kResolveSteps = 31;

// Nominal times of a standalone run
constexpr int64_t kPushNs = 300;
constexpr int64_t kBothKnownNs = 500;
constexpr int64_t kTimeoutNs = 4500;
constexpr int64_t kDecodeStartNs = 1000;
constexpr int64_t kIterationNs = 2200;

struct Interval {
    int64_t begin, end;
    bool overlaps(int64_t a, int64_t b) const { return a <= end && b >= begin; }
};

// Events sorted out by what they do to each branch and domain
struct EventPlan {
    std::vector<int64_t> invalidate[2];  // offset invalid after this time
    std::vector<Interval> loss[2];       // frames overlapping are lost (standalone)
    std::vector<Interval> exposure[2];   // frames overlapping may arrive damaged
    std::vector<int64_t> dec_resets, sys_resets;
};

EventPlan plan_events(const Trace& trace, const std::vector<DomainReset>& resets) {
    EventPlan plan;
    for (size_t e = 0; e < trace.events.size(); ++e) {
        const TraceEvent& event = trace.events[e];
        const int64_t t = event.time_ns;
        if (event.kind == "clock_stop") {
            const int b = event.argument == "A" ? 0 : 1;
            int64_t restart = std::numeric_limits<int64_t>::max() / 4;
            for (size_t f = e + 1; f < trace.events.size(); ++f)
                if (trace.events[f].kind == "clock_start" && trace.events[f].argument == event.argument &&
                    trace.events[f].time_ns >= t) {
                    restart = trace.events[f].time_ns;
                    break;
                }
            if (restart - t >= kClockDeadNs) plan.invalidate[b].push_back(t);
            plan.loss[b].push_back({t, restart + 2 * kPeriodNs});
            plan.exposure[b].push_back({t, restart + kResetHoldNs});
        } else if (event.kind == "clock_start") {
            const int b = event.argument == "A" ? 0 : 1;
            plan.exposure[b].push_back({t, t + kResetHoldNs});
        }
    }
    for (const DomainReset& reset : resets) {
        const int64_t t = reset.time_ns;
        if (reset.domain == "rx_a" || reset.domain == "rx_b") {
            const int b = reset.domain == "rx_a" ? 0 : 1;
            plan.invalidate[b].push_back(t);
            plan.loss[b].push_back({t, t + kResetHoldNs + 2 * kPeriodNs});
            plan.exposure[b].push_back({t, t + kResetHoldNs});
        } else if (reset.domain == "dec") {
            plan.dec_resets.push_back(t + kDecResetAfterLineNs);
        } else if (reset.domain == "sys") {
            // The clock monitors restart with clk_sys and hold both receive
            // domains in reset until 256 clean edges, so both offsets drop.
            plan.sys_resets.push_back(t);
            for (int b = 0; b < 2; ++b) {
                plan.invalidate[b].push_back(t);
                plan.loss[b].push_back({t, t + kResetHoldNs + kMonitorNs + 2 * kPeriodNs});
                plan.exposure[b].push_back({t, t + kResetHoldNs + kMonitorNs});
            }
        }
    }
    for (int b = 0; b < 2; ++b) std::sort(plan.invalidate[b].begin(), plan.invalidate[b].end());
    std::sort(plan.dec_resets.begin(), plan.dec_resets.end());
    std::sort(plan.sys_resets.begin(), plan.sys_resets.end());
    return plan;
}

bool frame_overlaps(const std::vector<Interval>& intervals, int64_t pin_ns, int modulation, int64_t after_ns = 100) {
    for (const auto& interval : intervals)
        if (interval.overlaps(pin_ns - frame_ns(modulation) - 200, pin_ns + after_ns)) return true;
    return false;
}

bool near(int64_t time, int64_t boundary) { return time >= boundary - kBoundaryNs && time < boundary + kBoundaryNs; }

}  // namespace

std::vector<DomainReset> domain_resets(const Trace& trace, const LineFile* observed) {
    std::vector<DomainReset> out;
    if (observed) {
        for (const TimedLine* line : observed->timed_of("reset")) out.push_back({line->time, line->domain});
        if (!out.empty()) return out;
    }
    for (const TraceEvent& event : trace.events)
        if (event.kind == "reset") out.push_back({event.time_ns, event.argument});
    return out;
}

bool frame_exposed(const Trace& trace, const std::vector<DomainReset>& resets, size_t n, int b) {
    // A reset up to the descriptor push refuses the push of a frame whose
    // LLRs are already written, so the window reaches the descriptor path bound.
    const EventPlan plan = plan_events(trace, resets);
    return frame_overlaps(plan.exposure[b], trace.pin_time_ns(n, b), trace.records[n].branch[b].modulation,
                          kDescriptorPathNs);
}

std::vector<DescLine> ideal_descriptors(const Trace& trace) {
    const EventPlan plan = plan_events(trace, domain_resets(trace, nullptr));
    std::vector<std::pair<int64_t, DescLine>> timed;
    for (size_t n = 0; n < trace.records.size(); ++n) {
        for (int b = 0; b < 2; ++b) {
            const BranchRecord& record = trace.records[n].branch[b];
            if (!record.sent()) continue;
            const int64_t pin = trace.pin_time_ns(n, b);
            if (frame_overlaps(plan.loss[b], pin, record.modulation)) continue;
            DescLine line;
            line.branch = b;
            line.seq = trace.records[n].seq;
            line.payload_ok = record.status == FrameStatus::kOk;
            line.stamp = uint32_t(int64_t(std::floor(double(pin) / 10.0 + 0.5)) & kTimeMask);
            line.weight = int(record.weight);
            line.code = record.code;
            line.modulation = record.modulation;
            line.next_modulation = record.next_modulation;
            timed.emplace_back(pin, line);
        }
    }

    // both branches interleaved in pin-time order, each still in sequence order
    std::stable_sort(timed.begin(), timed.end(),
                     [](const auto& a, const auto& b) { return a.first < b.first; });
    std::vector<DescLine> out;
    for (const auto& entry : timed) out.push_back(entry.second);
    return out;
}

// ============================================================================
// Statistics event
// ============================================================================

EventLine codeword_event(const CodewordOutcome& here, const std::vector<DescLine>& descs) {
    EventLine event;
    event.seq = here.seq;
    if (here.empty) {
        event.outcome = 4;
        return event;
    }
    event.decoded = here.attempts.empty() ? 0 : 1;
    event.code = here.attempts.empty() ? here.code : here.attempts[0].code;
    event.modulation = here.modulation;
    for (int b = 0; b < 2; ++b)
        if (here.present[b] && here.desc[b] >= 0 && descs[size_t(here.desc[b])].code == event.code &&
            here.decision.copy_modulation[b] == here.modulation)
            event.syndrome[b] = descs[size_t(here.desc[b])].syndrome_weight;

    int kept = -1;
    for (size_t a = 0; a < here.attempts.size() && kept < 0; ++a)
        if (here.attempts[a].result.converged) kept = int(a);
    if (kept < 0) {
        event.outcome = 3;
        event.capture_dropped = kUnchecked;
        for (const Attempt& attempt : here.attempts) event.iterations += attempt.result.iterations;
        return event;
    }

    // the attempts up to the kept one, in the order of section 8.5
    event.outcome = kept == 0 ? 0 : here.attempts[size_t(kept)].source == kSourceSummed ? 1 : 2;
    for (int a = 0; a <= kept; ++a) event.iterations += here.attempts[size_t(a)].result.iterations;
    return event;
}

// ============================================================================
// Scheduler
// ============================================================================

Expectation run_scheduler(const Trace& trace, const std::vector<DescLine>& observed,
                          const SchedulerOptions& options) {
    Expectation out;
    const int64_t count = int64_t(trace.records.size());
    const LineFile* seen = options.observed;
    out.resets = domain_resets(trace, seen);
    if (seen && seen->timed_of("reset").empty())
        for (const TraceEvent& event : trace.events)
            if (event.kind == "reset") {
                out.errors.push_back("the trace resets " + event.argument +
                                     " but the observation has no reset line, so its time is taken from the trace");
                break;
            }
    const EventPlan plan = plan_events(trace, out.resets);

    // Capture is closed from each clk_sys reset, power-up included, to the
    // next ready line, so a failed codeword offered then is refused and its
    // event never reports the staging buffer busy.
    std::vector<std::pair<int64_t, int64_t>> capture_closed;
    if (seen) {
        std::vector<int64_t> readies;
        for (const TimedLine* line : seen->timed_of("ready")) readies.push_back(line->time);
        std::sort(readies.begin(), readies.end());
        std::vector<int64_t> starts{-kBoundaryNs};
        for (const DomainReset& reset : out.resets)
            if (reset.domain == "sys") starts.push_back(reset.time_ns);
        for (int64_t start : starts) {
            const auto ready = std::upper_bound(readies.begin(), readies.end(), start);
            capture_closed.emplace_back(start + kBoundaryNs, ready == readies.end() ? kNoTime : *ready - kBoundaryNs);
        }
    }
    auto refused = [&](int64_t cutoff) {
        for (const auto& [from, to] : capture_closed)
            if (cutoff >= from && (to == kNoTime || cutoff < to)) return true;
        return false;
    };

    auto index_of = [&](uint16_t seq) { return trace.index_of(seq); };

    // The ledger's candidates follow the local number of specification 8.15,
    // which counts the frames announced: one per codeword with data and one per
    // empty frame kept, so a jump of the far end's numbering moves it by one.
    // Its debt and withdrawal follow sequence numbers.
    std::map<int64_t, int64_t> record_at;
    int64_t local_number = 0;

    // ------------------------------------------------------------------------
    // observed timing
    // ------------------------------------------------------------------------
    std::map<uint16_t, int64_t> announce_seen;
    std::vector<const TimedLine*> announces;
    std::map<std::pair<uint16_t, int>, int64_t> done_seen;
    std::map<std::pair<int, uint16_t>, int64_t> pop_seen;
    if (seen) {
        announces = seen->timed_of("announce");
        for (const TimedLine* line : announces) announce_seen.emplace(line->seq, line->time);
        for (const TimedLine* line : seen->timed_of("done")) done_seen.emplace(std::make_pair(line->seq, line->value[0]), line->time);
        for (const TimedLine* line : seen->timed_of("pop")) pop_seen.emplace(std::make_pair(line->branch, line->seq), line->time);
    }

    // ------------------------------------------------------------------------
    // descriptors to trace indices
    // ------------------------------------------------------------------------
    std::vector<ModelDesc>& descs = out.model_descs;
    int64_t previous[2] = {-1, -1};
    for (const DescLine& line : observed) {
        const int b = line.branch;
        int64_t n;
        if (previous[b] < 0) {
            n = index_of(line.seq);
        } else {
            n = trace.index_of(line.seq, previous[b] + 1);
            if (n >= count) n = previous[b] + sequence_difference(line.seq, trace.records[previous[b]].seq);
        }
        if (n < 0 || n >= count || trace.records[n].seq != line.seq)
            throw std::runtime_error("desc " + format(line) + ": sequence number not in the trace");
        if (previous[b] >= 0 && n <= previous[b])
            throw std::runtime_error("desc " + format(line) + ": branch delivered out of sequence order");
        if (!trace.records[n].branch[b].sent())
            throw std::runtime_error("desc " + format(line) + ": the trace sends no frame for it");
        previous[b] = n;
        ModelDesc desc;
        desc.line = line;
        desc.index = n;
        desc.push_ns = trace.pin_time_ns(size_t(n), b) + kPushNs;
        if (seen) {
            const auto found = pop_seen.find({b, line.seq});
            desc.pop_ns = found == pop_seen.end() ? kNoTime : found->second;
        } else {
            desc.pop_ns = desc.push_ns;
            for (int64_t t : plan.dec_resets)
                if (desc.pop_ns >= t && desc.pop_ns < t + kResetHoldNs) desc.pop_ns = t + kResetHoldNs;
        }
        descs.push_back(desc);
    }

    // ------------------------------------------------------------------------
    // expected descriptor lines
    // ------------------------------------------------------------------------
    std::vector<std::optional<ChannelLlr>> llr[2];
    llr[0].resize(count);
    llr[1].resize(count);
    auto channel = [&](int64_t n, int b) -> const ChannelLlr& {
        if (!llr[b][n]) llr[b][n] = trace_llr(trace, size_t(n), b);
        return *llr[b][n];
    };

    SlotCounter slots[2];
    std::vector<int> copy[2];
    copy[0].assign(count, -1);
    copy[1].assign(count, -1);
    std::vector<Ranking> rankings(descs.size());
    for (size_t d = 0; d < descs.size(); ++d) {
        const DescLine& line = descs[d].line;
        const int64_t n = descs[d].index;
        const int b = line.branch;
        const BranchRecord& record = trace.records[n].branch[b];
        DescLine expect = line;
        expect.slot = slots[b].advance();
        expect.weight = int(record.weight);
        expect.code = record.code;
        expect.modulation = record.modulation;
        expect.next_modulation = record.next_modulation;
        const bool exposed = frame_overlaps(plan.exposure[b], trace.pin_time_ns(n, b), record.modulation);
        if (!exposed) expect.payload_ok = record.status == FrameStatus::kOk;
        rankings[d] = rank_branch(channel(n, b), record.code);
        if (exposed && !line.payload_ok) {
            expect.syndrome_weight = kUnchecked;
            expect.magnitude_sum = kUnchecked;
        } else {
            expect.syndrome_weight = rankings[d].syndrome_weight;
            expect.magnitude_sum = rankings[d].magnitude_sum;
        }
        out.descs.push_back(expect);
        copy[b][n] = int(d);
    }

    // ------------------------------------------------------------------------
    // presence and the skew window on start times, over the descriptors not
    // lost; expected is the announcement, or -1 for the first copy's own
    // modulation (specification 8.2)
    // ------------------------------------------------------------------------
    auto presence_expected = [&](int64_t n, bool& pa, bool& pb, int expected) {
        const int da = copy[0][n], db = copy[1][n];
        pa = da >= 0 && !descs[da].removed && descs[da].line.payload_ok;
        pb = db >= 0 && !descs[db].removed && descs[db].line.payload_ok;
        if (!pa || !pb) return;
        const uint32_t stamp[2] = {descs[da].line.stamp, descs[db].line.stamp};
        const int modulation[2] = {frame_modulation(trace, size_t(n), 0), frame_modulation(trace, size_t(n), 1)};
        const int first = time_difference(stamp[1], stamp[0]) < 0 ? 1 : 0;
        const int other = 1 - first;
        const int announced = expected < 0 ? modulation[first] : expected;
        const uint32_t start_first = uint32_t((stamp[first] - period_ticks(modulation[first])) & kTimeMask);
        const uint32_t start_other = uint32_t((stamp[other] - period_ticks(modulation[other])) & kTimeMask);
        const int64_t wait = std::max(period_ticks(modulation[first]), period_ticks(announced)) + kSkewWindowTicks;
        if (std::abs(time_difference(start_other, start_first)) > kSkewWindowTicks ||
            time_difference(stamp[other], start_first) > wait)
            (other == 0 ? pa : pb) = false;
    };
    auto presence = [&](int64_t n, bool& pa, bool& pb) { presence_expected(n, pa, pb, -1); };
    int64_t first = -1, last = -1;
    for (int64_t n = 0; n < count; ++n) {
        bool pa, pb;
        presence(n, pa, pb);
        if (pa || pb) {
            if (first < 0) first = n;
            last = n;
        }
    }
    if (first < 0) return out;

    // nominal decision time of a standalone run
    auto decision_ns = [&](int64_t n, bool pa, bool pb) {
        const int64_t a = trace.pin_time_ns(size_t(n), 0), b = trace.pin_time_ns(size_t(n), 1);
        if (pa && pb) return std::max(a, b) + kBothKnownNs;
        return (pa ? a : b) + kTimeoutNs;
    };

    // ------------------------------------------------------------------------
    // codewords in sequence order
    // ------------------------------------------------------------------------
    Timeline timeline;
    Ledger ledger(options.ledger);
    CodeState code_state;
    // set while a timeout that would have unset the code state is not decided
    bool outage_undecided = false;
    const Decoder decoder = options.decoder ? options.decoder : model_decoder;
    int64_t previous_pin[2] = {std::numeric_limits<int64_t>::min(), std::numeric_limits<int64_t>::min()};
    int64_t last_data = -1;
    bool resolve_open = false;  // the last codeword with data is of two possible periods, no frame announced since
    uint32_t last_reference = 0;
    int64_t last_reference_ns = 0;

    // The announcement of section 8.2: the decided copy's next_modulation for
    // every codeword after the last one with data, and the first copy's own
    // modulation (-1) while there is none.
    int announced_next = 0;
    auto expected_of = [&]() { return last_data < 0 ? -1 : announced_next; };
    // ticks from RT(last_data) to the predicted RT(k), each codeword adding its own period
    auto predicted_ticks = [&](int64_t k) -> int64_t {
        if (last_data < 0 || k <= last_data) return 0;
        return (k - last_data) * period_ticks(announced_next);
    };
    auto predicted_reference = [&](int64_t k) {
        return uint32_t((int64_t(last_reference) + predicted_ticks(k)) & kTimeMask);
    };
    auto predicted_ns = [&](int64_t k) { return last_reference_ns + 10 * predicted_ticks(k); };
    std::vector<int64_t> gap;

    out.codewords.resize(size_t(last - first + 1));
    for (int64_t n = first; n <= last; ++n) {
        out.codewords[size_t(n - first)].index = n;
        out.codewords[size_t(n - first)].seq = trace.records[n].seq;
    }
    auto outcome = [&](int64_t n) -> CodewordOutcome& { return out.codewords[size_t(n - first)]; };

    auto decode_source = [&](int64_t n, int source, int limit, int code) {
        const ChannelLlr* a = source != kSourceB ? &channel(n, 0) : nullptr;
        const ChannelLlr* b = source != kSourceA ? &channel(n, 1) : nullptr;
        Attempt attempt;
        attempt.source = source;
        attempt.code = code;
        attempt.limit = limit;
        attempt.result = decoder(combine(Source(source), a, b), limit, code);
        return attempt;
    };
    auto observed_done = [&](int64_t n, int attempt) {
        const auto found = done_seen.find({trace.records[n].seq, attempt});
        return found == done_seen.end() ? kNoTime : found->second;
    };

    // last codeword announced before each clk_dec reset, from the observation
    auto announced_before = [&](int64_t t, int64_t floor) {
        int64_t best = floor - 1;
        for (const TimedLine* line : announces)
            if (line->time < t) {
                const int64_t k = index_of(line->seq);
                if (k >= floor && k > best && k <= last) best = k;
            }
        return best;
    };

    size_t next_dec = 0;
    int64_t segment_start = first;
    int64_t boundary = seen && !plan.dec_resets.empty() ? announced_before(plan.dec_resets[0], first) : -1;

    // first pop of codeword k's present copies
    auto first_pop = [&](int64_t k) {
        int64_t best = kNoTime;
        for (int b = 0; b < 2; ++b) {
            const int d = copy[b][k];
            if (d < 0 || descs[d].removed || !descs[d].line.payload_ok || descs[d].pop_ns == kNoTime) continue;
            if (best == kNoTime || descs[d].pop_ns < best) best = descs[d].pop_ns;
        }
        return best;
    };
    auto hole_time = [&](CodewordOutcome& hole, int64_t k) {
        hole.reference_time = predicted_reference(k);
        hole.reference_ns = predicted_ns(k);
    };

    // earliest pop on each branch of any descriptor, and of a present one,
    // of codeword k or later
    struct Taken {
        std::vector<int64_t> index, any, present;
    };
    Taken taken[2];
    for (int b = 0; b < 2; ++b) {
        std::vector<std::pair<int64_t, const ModelDesc*>> order;
        for (const ModelDesc& desc : descs)
            if (desc.line.branch == b && desc.pop_ns != kNoTime) order.emplace_back(desc.index, &desc);
        std::sort(order.begin(), order.end(), [](const auto& x, const auto& y) { return x.first < y.first; });
        Taken& t = taken[b];
        t.index.resize(order.size());
        t.any.assign(order.size() + 1, std::numeric_limits<int64_t>::max());
        t.present.assign(order.size() + 1, std::numeric_limits<int64_t>::max());
        for (size_t i = order.size(); i-- > 0;) {
            t.index[i] = order[i].first;
            t.any[i] = std::min(t.any[i + 1], order[i].second->pop_ns);
            t.present[i] = order[i].second->line.payload_ok ? std::min(t.present[i + 1], order[i].second->pop_ns)
                                                            : t.present[i + 1];
        }
    }
    auto first_taken = [&](int b, int64_t k, bool present) {
        const Taken& t = taken[b];
        const size_t i = size_t(std::lower_bound(t.index.begin(), t.index.end(), k) - t.index.begin());
        return present ? t.present[i] : t.any[i];
    };

    // Whether the scheduler takes the timeout of codeword k, from the
    // descriptors taken by its deadline: 0 no, 1 yes, 2 too close to decide.
    // A present copy of k or later holds the timeout off, and so do both
    // branches known from any descriptor of k or later.
    auto timeout_of = [&](int64_t k, int64_t reference_ns) {
        auto pending = [&](int64_t time) {
            if (first_taken(0, k, true) <= time || first_taken(1, k, true) <= time) return false;
            return first_taken(0, k, false) > time || first_taken(1, k, false) > time;
        };
        const int64_t deadline = reference_ns + kEmptyTimeoutNs;
        const bool early = pending(deadline - kBoundaryNs);
        const bool late = pending(deadline + kBoundaryNs);
        return early == late ? int(early) : 2;
    };

    // After a late return, the codewords behind the first copy newer than the
    // last announcement have no frame.
    int64_t returned = -1;

    int64_t n = first;
    while (n <= last) {
        bool pa, pb;
        presence_expected(n, pa, pb, expected_of());

        // --------------------------------------------------------------------
        // late return: the empty frames of the returning codewords were
        // announced at their cutoffs before their first copy arrived
        // (specification 8.14)
        // --------------------------------------------------------------------
        if ((pa || pb) && last_data >= 0 && !gap.empty() && returned < 0) {
            int64_t until = first_pop(n);
            if (until == kNoTime) until = decision_ns(n, pa, pb);
            // nothing is announced after a clk_dec reset
            for (int64_t t : plan.dec_resets)
                if (t > last_reference_ns && t < until) until = t;
            auto announced_ns = [&](int64_t k) { return predicted_ns(k) + kCutoffNs; };
            int64_t latest = last_data;
            while (announced_ns(latest + 1) < until) ++latest;
            if (latest >= n) {
                if (announced_ns(latest + 1) < until + kBoundaryNs || announced_ns(latest) >= until - kBoundaryNs)
                    out.errors.push_back("codeword " + std::to_string(trace.records[n].seq) +
                                         " returns within 0.5 us of an empty frame's announcement, so whether "
                                         "its copy is stale is not decided");
                latest = std::min(latest, last);
                for (int64_t k = n; k <= latest; ++k) {
                    for (int b = 0; b < 2; ++b)
                        if (copy[b][k] >= 0) descs[copy[b][k]].removed = true;
                    gap.push_back(k);
                    timeline.update(false, 0, false, 0);
                }
                for (int64_t k : gap) {
                    CodewordOutcome& hole = outcome(k);
                    hole_time(hole, k);
                    hole.kept = true;
                    if (seen)
                        hole.announce_ns = announce_seen.count(hole.seq) ? announce_seen[hole.seq] : kNoTime;
                    else
                        hole.announce_ns = hole.cutoff_ns();
                    for (int64_t t : plan.dec_resets) hole.event_maybe = hole.event_maybe || near(hole.announce_ns, t);
                }
                out.exact.push_back({trace.records[gap.front()].seq, trace.records[latest].seq});
                gap.clear();
                resolve_open = false;
                code_state.unset();
                outage_undecided = false;
                returned = latest;
                n = latest + 1;
                continue;
            }
        }
        if (returned >= 0 && !pa && !pb) {
            // neither timeouts nor empty frames until the head is set again
            CodewordOutcome& hole = outcome(n);
            hole.lost = true;
            timeline.update(false, 0, false, 0);
            out.exact.back().last = hole.seq;
            ++n;
            continue;
        }
        returned = -1;

        // --------------------------------------------------------------------
        // clk_dec reset: announced codewords keep their status, the rest of
        // the scheduler's codewords are lost, and s0 restarts the timeline
        // --------------------------------------------------------------------
        if (next_dec < plan.dec_resets.size()) {
            const int64_t t = plan.dec_resets[next_dec];
            const bool past = seen ? n > boundary : ((pa || pb) && decision_ns(n, pa, pb) >= t);
            if (past) {
                const int64_t b_last = n - 1;

                // held empty frames at the reset
                for (int64_t k : gap) {
                    CodewordOutcome& hole = outcome(k);
                    hole_time(hole, k);
                    if (!seen) hole.announce_ns = hole.cutoff_ns();
                    else if (announce_seen.count(hole.seq)) hole.announce_ns = announce_seen[hole.seq];
                    const bool announced = hole.announce_ns != kNoTime && hole.announce_ns < t;
                    hole.kept = announced;
                    hole.lost = !announced;
                    hole.frame_maybe = true;
                    hole.event_maybe = near(hole.announce_ns, t);
                    hole.dec_reset_ns = t;
                }
                gap.clear();
                for (int64_t k = segment_start; k <= b_last; ++k)
                    if (!outcome(k).lost && outcome(k).dec_reset_ns == kNoTime) outcome(k).dec_reset_ns = t;

                // codewords that should have been announced
                if (seen)
                    for (int64_t k = n; k <= last; ++k) {
                        bool qa, qb;
                        presence(k, qa, qb);
                        if (!qa && !qb) continue;
                        const int64_t early = std::min(qa ? trace.pin_time_ns(size_t(k), 0) : INT64_MAX,
                                                       qb ? trace.pin_time_ns(size_t(k), 1) : INT64_MAX);
                        if (early + kReadyBoundNs + kBoundaryNs < t)
                            out.errors.push_back("codeword " + std::to_string(trace.records[k].seq) +
                                                 " was ready well before the clk_dec reset at " + std::to_string(t) +
                                                 " ns but was not announced before it");
                    }

                // descriptors taken before the reset are lost with the scheduler
                for (ModelDesc& desc : descs)
                    if (desc.index >= n && desc.pop_ns != kNoTime && desc.pop_ns < t) desc.removed = true;

                // The last announcement before the reset is kept, and a copy
                // that is not newer than it is discarded (specification 8.20).
                int64_t kept_index = -1, kept_ns = kNoTime;
                for (int64_t k = segment_start; k <= b_last; ++k) {
                    const CodewordOutcome& done = outcome(k);
                    if (done.lost || !done.kept || done.announce_ns == kNoTime || done.announce_ns >= t) continue;
                    kept_index = k;
                    kept_ns = done.announce_ns;
                }
                auto stale = [&](const ModelDesc& desc) {
                    if (kept_index < 0 || desc.index > kept_index) return false;
                    const int64_t age = desc.pop_ns - kept_ns;
                    if (age >= kAnnouncedLapseNs && age < kAnnouncedLapseNs + kAnnouncedStepNs)
                        out.errors.push_back("codeword " + std::to_string(desc.line.seq) + " is taken while the "
                                             "last announcement before the clk_dec reset at " + std::to_string(t) +
                                             " ns lapses, so whether it is stale is not decided");
                    return age < kAnnouncedLapseNs;
                };
                for (ModelDesc& desc : descs)
                    if (desc.index >= n && desc.pop_ns != kNoTime && desc.pop_ns >= t && stale(desc)) desc.removed = true;

                // s0, the first present copy taken after the reset
                int candidate[2] = {-1, -1};
                for (int b = 0; b < 2; ++b)
                    for (size_t d = 0; d < descs.size(); ++d) {
                        const ModelDesc& desc = descs[d];
                        if (desc.line.branch != b || desc.removed || !desc.line.payload_ok) continue;
                        if (desc.pop_ns == kNoTime || desc.pop_ns < t) continue;
                        if (candidate[b] < 0 || desc.pop_ns < descs[candidate[b]].pop_ns) candidate[b] = int(d);
                    }
                int64_t s0 = last + 1;
                if (seen) {
                    int64_t first_after = -1;
                    for (const TimedLine* line : announces)
                        if (line->time >= t && !line->value[0] && (first_after < 0 || line->time < first_after)) {
                            first_after = line->time;
                            s0 = index_of(line->seq);
                        }
                    if (first_after >= 0) {
                        bool match = false;
                        for (int b = 0; b < 2; ++b) match = match || (candidate[b] >= 0 && descs[candidate[b]].index == s0);
                        if (!match)
                            out.errors.push_back("codeword " + std::to_string(trace.records[s0 % count].seq) +
                                                 " restarts the scheduler after the clk_dec reset at " +
                                                 std::to_string(t) + " ns, but it is not the first present copy "
                                                 "newer than the last announcement taken after it on either branch");
                        if (s0 <= b_last) {
                            out.errors.push_back("codeword " + std::to_string(trace.records[s0 % count].seq) +
                                                 " is announced again after the clk_dec reset at " + std::to_string(t) +
                                                 " ns");
                            s0 = n;
                        }
                    }
                } else {
                    int pick = -1;
                    for (int b = 0; b < 2; ++b)
                        if (candidate[b] >= 0 && (pick < 0 || descs[candidate[b]].pop_ns < descs[pick].pop_ns))
                            pick = candidate[b];
                    if (pick >= 0) s0 = descs[pick].index;
                    if (s0 < n) s0 = n;
                }
                if (s0 > last) s0 = last + 1;

                // descriptors behind s0 are dropped, and the codewords up to it are lost
                for (ModelDesc& desc : descs)
                    if (desc.index >= n && desc.index < s0) desc.removed = true;
                for (int64_t k = n; k < s0; ++k) outcome(k).lost = true;

                timeline.restart();
                ledger.clear();
                code_state.unset();
                outage_undecided = false;
                last_data = -1;
                resolve_open = false;
                segment_start = s0;
                ++next_dec;
                if (seen && next_dec < plan.dec_resets.size())
                    boundary = announced_before(plan.dec_resets[next_dec], s0);
                n = s0;
                continue;
            }
        }

        CodewordOutcome& here = outcome(n);
        here.present[0] = pa;
        here.present[1] = pb;

        // receive-domain resets between two copies of a branch
        uint32_t stamp[2] = {0, 0};
        for (int b = 0; b < 2; ++b) {
            if (!here.present[b]) continue;
            stamp[b] = descs[copy[b][n]].line.stamp;
            here.desc[b] = copy[b][n];
            const int64_t pin = trace.pin_time_ns(size_t(n), b);
            for (int64_t t : plan.invalidate[b])
                if (t > previous_pin[b] && t <= pin) timeline.invalidate(b);
            previous_pin[b] = pin;
        }
        if (!pa && !pb) {
            timeline.update(false, 0, false, 0);
            gap.push_back(n);
            ++n;
            continue;
        }

        // A timeout in the gap, or on this codeword when its copies come late,
        // puts the scheduler in its outage state.
        if (last_data >= 0) {
            // after a codeword of two possible periods the timeout waits the difference longer
            const int64_t wait_ns = resolve_open ? 10 * int64_t(outcome(last_data).defer_ticks) : 0;
            int outage = 0;
            for (int64_t k : gap) {
                outage = std::max(outage, timeout_of(k, predicted_ns(k) + wait_ns));
                if (outage == 1) break;
            }
            if (outage != 1) outage = std::max(outage, timeout_of(n, predicted_ns(n) + wait_ns));
            if (outage == 1) {
                code_state.unset();
                outage_undecided = false;
            } else if (outage == 2) {
                outage_undecided = true;
            }
        }

        // profile decision
        Copies copies;
        for (int b = 0; b < 2; ++b) {
            copies.present[b] = here.present[b];
            if (!here.present[b]) continue;
            copies.code[b] = frame_code(trace, size_t(n), b);
            copies.modulation[b] = frame_modulation(trace, size_t(n), b);
            copies.next_modulation[b] = frame_announcement(trace, size_t(n), b);
            copies.syndrome_weight[b] = rankings[size_t(copy[b][n])].syndrome_weight;
            copies.magnitude_sum[b] = rankings[size_t(copy[b][n])].magnitude_sum;
        }
        const CodeState before = code_state;
        here.decision = code_state.decide(copies);
        here.mismatch = here.decision.mismatch;
        here.modulation = here.decision.modulation;
        if (here.decision.no_evidence && outage_undecided && before.last_profile()) {
            CodeState unset;
            const CodeDecision other = unset.decide(copies);
            if (other.code != here.decision.code || other.modulation != here.decision.modulation)
                out.errors.push_back("codeword " + std::to_string(here.seq) + " is decided without evidence after a "
                                     "timeout within 0.5 us of its deadline, so whether the last decided profile "
                                     "was unset is not decided");
        }
        if (here.mismatch && !here.decision.no_evidence) outage_undecided = false;

        // Sequence numbers passed without a codeword, a jump of the far end's
        // numbering, count misses like missing codewords unless eight or more
        // passed at once (specification 8.15).
        const int64_t passed = last_data >= 0 ? sequence_difference(here.seq, outcome(last_data).seq) : 0;
        const int64_t skipped = passed - (n - last_data);
        if (last_data >= 0 && skipped > 0 && skipped < 8)
            for (int64_t k = 0; k < skipped; ++k) timeline.update(false, 0, false, 0);

        // timeline, a codeword of two modulations as one copy alone, the copy
        // of the shorter period, with or without evidence
        bool apply[2] = {pa, pb};
        if (here.decision.modulation_mismatch) {
            const int shorter = copies.modulation[0] < copies.modulation[1] ? 0 : 1;
            apply[1 - shorter] = false;
            here.defer_ticks = period_ticks(copies.modulation[1 - shorter]) - period_ticks(copies.modulation[shorter]);
            const int first_copy = time_difference(stamp[1], stamp[0]) < 0 ? 1 : 0;
            const int announced = expected_of() < 0 ? copies.modulation[first_copy] : expected_of();
            here.long_announced = announced == copies.modulation[1 - shorter];
        }
        here.applied_modulation = copies.modulation[apply[0] ? 0 : 1];
        const std::optional<uint32_t> reference = timeline.update(apply[0], stamp[0], apply[1], stamp[1]);
        here.empty = false;
        here.reference_time = *reference;
        here.reference_branch = apply[0] ? 0 : 1;
        here.reference_ns = trace.pin_time_ns(size_t(n), here.reference_branch) -
                            10 * time_difference(stamp[here.reference_branch], *reference);
        const int64_t decided_ns = decision_ns(n, pa, pb);
        if (seen)
            here.announce_ns = announce_seen.count(here.seq) ? announce_seen[here.seq] : kNoTime;
        else
            here.announce_ns = decided_ns;

        // The last codeword with data, of two possible periods and with no
        // frame announced since, ended where this one starts less the
        // announced periods of the air frames between, those of the codewords
        // lost on both branches, whether a timeout or this copy passed them.
        // The numbers of a jump had no air frame. Of the readings with 0 to
        // passed - 1 lost air frames, at either period, the nearest to the
        // start is taken; equal distances go to the longer period when its
        // own announcement named it, otherwise to more losses. At the longer
        // period the empty frames between move with it, and the framer sends
        // it there when the first frame announced after it is queued before
        // its launch.
        bool longer = false;
        if (resolve_open && last_data >= 0) {
            const CodewordOutcome& previous = outcome(last_data);
            const int64_t start =
                time_difference(uint32_t((*reference - period_ticks(here.applied_modulation)) & kTimeMask),
                                previous.reference_time);
            const int64_t period = period_ticks(announced_next);
            const int64_t most = std::min<int64_t>(passed - 1, kResolveSteps);
            int64_t shorter = INT64_MAX, longer_distance = INT64_MAX;
            for (int64_t lost = 0; lost <= most; ++lost) {
                shorter = std::min(shorter, int64_t(std::llabs(start - lost * period)));
                longer_distance = std::min(longer_distance, int64_t(std::llabs(start - lost * period - previous.defer_ticks)));
            }
            longer = longer_distance < shorter || (longer_distance == shorter && previous.long_announced);
            for (int64_t k : gap)
                if (predicted_ns(k) + kCutoffNs < decided_ns) resolve_open = false;
            if (!resolve_open) longer = false;
        }
        const int64_t moved = longer ? outcome(last_data).defer_ticks : 0;

        // empty frames of the gap behind this codeword
        int64_t first_announce = kNoTime;
        int64_t discarded = 0;
        for (int64_t k : gap) {
            CodewordOutcome& hole = outcome(k);
            hole_time(hole, k);
            hole.reference_time = uint32_t((int64_t(hole.reference_time) + moved) & kTimeMask);
            hole.reference_ns += 10 * moved;
            hole.kept = time_difference(*reference, hole.reference_time) >= kFrameTicks + kFrameGapTicks;
            hole.long_gap = gap.size() >= size_t(kMissLimit);
            if (seen)
                hole.announce_ns = announce_seen.count(hole.seq) ? announce_seen[hole.seq] : kNoTime;
            else if (hole.kept)
                hole.announce_ns = std::min(hole.cutoff_ns(), decided_ns);
            if (hole.kept && first_announce == kNoTime) first_announce = hole.announce_ns;
            if (!hole.kept) ++discarded;
        }
        if (first_announce == kNoTime) first_announce = here.announce_ns;
        if (longer && first_announce != kNoTime && first_announce < outcome(last_data).launch_ns())
            outcome(last_data).deferred_ns = 10 * moved;
        gap.clear();

        // local number
        const bool follows = last_data >= 0 && passed == 1;
        const bool jumped = last_data >= 0 && passed > 16;
        local_number = last_data >= 0 ? local_number + (n - last_data) - discarded : local_number + 17;
        record_at[local_number] = n;
        if (jumped) ledger.withdraw();

        // first decode
        const bool ranked = copies.both() && !copies.mismatch() && prefer_a(rankings[copy[0][n]], rankings[copy[1][n]]);
        const int source = decided_first_source(copies, here.decision, ranked);
        here.code = here.decision.code;
        here.attempts.push_back(decode_source(n, source, kIterationLimit, here.code));
        const DecodeResult& result = here.attempts[0].result;
        here.attempts[0].done_ns =
            seen ? observed_done(n, 0) : decided_ns + kDecodeStartNs + kIterationNs * result.iterations;
        ledger.first_decode(local_number, !result.converged, decided_retry_sources(copies, here.decision, source),
                            *reference);

        // announcement of the next codeword, from the decided copy
        resolve_open = here.defer_ticks > 0;
        last_data = n;
        last_reference = *reference;
        last_reference_ns = here.reference_ns;
        announced_next = copies.next_modulation[source == kSourceB ? 1 : 0];

        // ledger event of this codeword
        const int first_iterations = result.iterations;
        for (const Grant& grant :
             ledger.events(local_number, first_iterations, here.code, credited_modulation(copies), *reference,
                           here.modulation, follows, jumped)) {
            const int64_t target_index = record_at.at(grant.index);
            CodewordOutcome& target = outcome(target_index);
            target.attempts.push_back(decode_source(target_index, grant.source, grant.limit, grant.code));
            Attempt& retry = target.attempts.back();
            retry.slot = grant.slot;
            retry.granted_at = n;
            retry.done_ns = seen ? observed_done(target_index, grant.slot)
                                 : here.attempts[0].done_ns + kDecodeStartNs + kIterationNs * retry.result.iterations;
        }
        here.event_waits.clear();
        for (int64_t wait : ledger.waits()) here.event_waits.push_back(record_at.at(wait));
        here.credited = credited_modulation(copies);
        ++n;
    }

    // a clk_dec reset after the last codeword leaves the tail announced
    for (; next_dec < plan.dec_resets.size(); ++next_dec)
        for (int64_t k = segment_start; k <= last; ++k)
            if (!outcome(k).lost && outcome(k).dec_reset_ns == kNoTime) outcome(k).dec_reset_ns = plan.dec_resets[next_dec];

    // ------------------------------------------------------------------------
    // job, frame and event lines
    // ------------------------------------------------------------------------
    for (CodewordOutcome& here : out.codewords) {
        if (here.lost) continue;
        for (int64_t t : plan.sys_resets)
            if (here.launch_ns() >= t - kSysCutNs - kBoundaryNs && here.launch_ns() < t + kSysLateNs + kBoundaryNs)
                here.frame_maybe = true;

        FrameLine frame;
        frame.seq = here.seq;
        if (here.empty) {
            frame.empty = true;
            if (here.kept) {
                out.frames.push_back(frame);
                if (here.frame_maybe) out.maybes.push_back({"frame", here.seq});
            }
            if (here.kept || here.long_gap) {
                here.event_expected = true;
                here.event_maybe = here.event_maybe || here.long_gap;
                here.event_ns = here.announce_ns;
                EventLine event = codeword_event(here, out.descs);
                event.time = kNoTime;
                out.events.push_back(event);
                if (here.event_maybe) out.maybes.push_back({"event", here.seq});
            }
            continue;
        }

        // attempts done before a clk_dec reset that the codeword did not outlive
        const int64_t t = here.dec_reset_ns;
        const bool affected = t != kNoTime && here.cutoff_ns() >= t - kBoundaryNs;
        std::vector<size_t> counted;
        for (size_t a = 0; a < here.attempts.size(); ++a)
            if (!affected || (here.attempts[a].done_ns != kNoTime && here.attempts[a].done_ns < t)) counted.push_back(a);

        int sent = -1;
        for (size_t c = 0; c < counted.size(); ++c) {
            const Attempt& attempt = here.attempts[counted[c]];
            out.jobs.push_back({here.seq, attempt.slot, attempt.source, attempt.limit, attempt.result.iterations,
                                attempt.result.converged, attempt.result.code});
            if (sent < 0 || (attempt.result.converged && !here.attempts[counted[size_t(sent)]].result.converged))
                sent = int(c);
        }
        here.sent = sent < 0 ? -1 : int(counted[size_t(sent)]);
        if (sent < 0) {
            // status written at readiness only, and a zero payload
            // (specification 8.20)
            frame.source = here.attempts[0].source;
            frame.code = here.attempts[0].code;
            frame.modulation = here.modulation;
            frame.mismatch = here.mismatch;
            frame.no_evidence = here.decision.no_evidence;
        } else {
            const Attempt& kept = here.attempts[size_t(here.sent)];
            here.code = kept.code;
            frame.source = kept.source;
            frame.code = here.code;
            frame.modulation = here.modulation;
            frame.success = kept.result.converged;
            frame.iterations = kept.result.iterations;
            frame.attempts = int(counted.size());
            frame.mismatch = here.mismatch;
            frame.no_evidence = here.decision.no_evidence;
            std::copy(kept.result.hard.begin(), kept.result.hard.begin() + payload_bits(frame.code), frame.payload.begin());
            frame.payload_checked = !affected || kept.done_ns < t - kPayloadMarginNs;
        }
        out.frames.push_back(frame);
        if (here.frame_maybe) out.maybes.push_back({"frame", here.seq});

        // statistics event when the result was final, at the last done up to
        // the kept attempt
        int success = -1;
        for (size_t a = 0; a < here.attempts.size() && success < 0; ++a)
            if (here.attempts[a].result.converged) success = int(a);
        here.event_ns = success >= 0 ? 0 : here.cutoff_ns();
        for (int a = 0; a <= success && here.event_ns != kNoTime; ++a) {
            const int64_t done = here.attempts[size_t(a)].done_ns;
            here.event_ns = done == kNoTime ? kNoTime : std::max(here.event_ns, done);
        }
        if (!affected) {
            here.event_expected = true;
        } else {
            bool final_before = success >= 0;
            for (int a = 0; a <= success; ++a)
                final_before = final_before && std::count(counted.begin(), counted.end(), size_t(a));
            if (final_before) {
                here.event_expected = true;
                here.event_maybe = here.event_ns >= t - kBoundaryNs;
            } else if (here.cutoff_ns() < t + kBoundaryNs) {
                here.event_expected = true;
                here.event_maybe = true;
                here.event_ns = here.cutoff_ns();
            }
        }
        if (here.event_expected) {
            EventLine event = codeword_event(here, out.descs);
            event.time = kNoTime;
            if (event.outcome == 3 && refused(here.cutoff_ns())) event.capture_dropped = 0;
            out.events.push_back(event);
            if (here.event_maybe) out.maybes.push_back({"event", here.seq});
        }
    }

    // Timeouts go on sending empty frames after the last codeword with data,
    // and each of them has its event, up to the end of the observation.
    int64_t end_ns = 0;
    if (seen)
        for (const TimedLine& line : seen->timed) end_ns = std::max(end_ns, line.time);
    const int64_t trailing =
        std::clamp<int64_t>((end_ns - last_reference_ns) / kPeriodNs + 2, kTrailingEmpties, kTrailingMost);
    if (last_data >= 0)
        for (int64_t k = 1; k <= trailing; ++k) {
            EventLine event;
            event.seq = uint16_t(trace.records[last_data].seq + k);
            event.outcome = 4;
            out.events.push_back(event);
            out.maybes.push_back({"event", event.seq});
        }
    return out;
}

// ============================================================================
// Engine time accounting
// ============================================================================

EngineTiming slow_corner_timing(int job_switch) {
    const double clock = 600e6 / 9;
    EngineTiming timing;
    timing.period = 11.52e-6 * clock * (1 - 100e-6) / (1 + 100e-6);
    timing.cutoff = 118e-6 * clock;
    timing.job_switch = job_switch;
    return timing;
}

std::vector<int> layer_weights(int code) {
    switch (code) {
        case 0: return std::vector<int>(code_r56::ROWS, code_r56::ROW_WEIGHT);
        case 1: return {std::begin(code_r34::ROW_WEIGHTS), std::end(code_r34::ROW_WEIGHTS)};
        default: throw std::invalid_argument("layer_weights: code " + std::to_string(code) + " is not in the store");
    }
}

namespace {

struct Running {
    size_t job;
    std::vector<int> layers;
    int phase = 0;
    int phases = 0;
    double earliest = 0.0;
    double last = 0.0;
};

}  // namespace

EngineAccount account_engine(const std::vector<AccountCodeword>& codewords, const EngineTiming& timing) {
    EngineAccount out;
    std::map<int64_t, size_t> first_job;
    std::map<int64_t, std::vector<size_t>> granted;
    std::map<int64_t, const std::vector<int64_t>*> waits;
    std::vector<bool> released;
    for (const AccountCodeword& here : codewords) waits[here.index] = &here.waits;
    for (const AccountCodeword& here : codewords)
        for (size_t a = 0; a < here.attempts.size(); ++a) {
            const AccountAttempt& attempt = here.attempts[a];
            AccountJob job;
            job.index = here.index;
            job.attempt = int(a);
            job.code = attempt.code;
            job.iterations = attempt.iterations;
            job.cutoff = here.reference + timing.cutoff;
            job.release = here.ready;
            job.done = -1.0;
            released.push_back(attempt.granted_at < 0);
            if (attempt.granted_at < 0)
                first_job[here.index] = out.jobs.size();
            else
                granted[attempt.granted_at].push_back(out.jobs.size());
            out.jobs.push_back(job);
        }
    std::vector<AccountJob>& jobs = out.jobs;
    std::vector<bool> admitted(jobs.size(), false);

    // events in sequence order, each after the first decodes that it waits for
    auto next_event = first_job.begin();
    double last_event = 0.0;
    auto advance_events = [&] {
        for (; next_event != first_job.end(); ++next_event) {
            const int64_t m = next_event->first;
            double time = last_event;
            bool known = true;
            std::vector<int64_t> wait{m, m - 2, m - 3};
            if (!waits[m]->empty()) wait = *waits[m];
            for (int64_t k : wait) {
                const auto found = first_job.find(k);
                if (found == first_job.end()) continue;
                const double done = jobs[found->second].done;
                known = known && done >= 0.0;
                time = std::max(time, done);
            }
            if (!known) return;
            last_event = time;
            for (size_t j : granted[m]) {
                jobs[j].release = time + timing.event;
                released[j] = true;
            }
        }
    };

    auto queue_head = [&]() -> long {
        long best = -1;
        for (size_t j = 0; j < jobs.size(); ++j)
            if (released[j] && !admitted[j] && (best < 0 || jobs[j].release < jobs[size_t(best)].release)) best = long(j);
        return best;
    };

    std::vector<Running> active;
    double now = 0.0;
    for (;;) {
        // admission into a free context
        while (active.size() < 2) {
            const long head = queue_head();
            if (head < 0) break;
            AccountJob& job = jobs[size_t(head)];
            if (job.release > now) {
                double next_phase = std::numeric_limits<double>::max();
                for (const Running& run : active) next_phase = std::min(next_phase, std::max(now, run.earliest));
                if (job.release >= next_phase) break;
                now = job.release;
            }
            admitted[size_t(head)] = true;
            job.start = now;
            now += timing.job_switch;
            Running run;
            run.job = size_t(head);
            run.layers = layer_weights(job.code);
            run.phases = job.iterations * int(run.layers.size());
            run.earliest = now;
            run.last = now;
            active.push_back(run);
        }
        if (active.empty()) break;

        // next layer phase, the longest-waiting job first on a tie
        size_t pick = 0;
        for (size_t r = 1; r < active.size(); ++r) {
            const double a = std::max(now, active[r].earliest), b = std::max(now, active[pick].earliest);
            if (a < b || (a == b && active[r].last < active[pick].last)) pick = r;
        }
        Running& run = active[pick];
        const double begin = std::max(now, run.earliest);
        now = begin + run.layers[size_t(run.phase) % run.layers.size()];
        run.last = now;
        run.earliest = now + timing.stall;
        if (++run.phase < run.phases) continue;

        jobs[run.job].done = now + timing.tail;
        active.erase(active.begin() + long(pick));
        advance_events();
    }

    // queue length and cutoffs
    for (size_t j = 0; j < jobs.size(); ++j) {
        size_t waiting = 0;
        for (size_t k = 0; k < jobs.size(); ++k)
            waiting += jobs[k].release <= jobs[j].release && jobs[k].start > jobs[j].release;
        out.longest_queue = std::max(out.longest_queue, waiting);
        const AccountJob& job = jobs[j];
        if (!admitted[j] || job.done < 0.0)
            out.misses.push_back("codeword " + std::to_string(job.index) + " attempt " + std::to_string(job.attempt) +
                                 " never ran");
        else if (job.done > job.cutoff)
            out.misses.push_back("codeword " + std::to_string(job.index) + " attempt " + std::to_string(job.attempt) +
                                 " done " + std::to_string(job.done - job.cutoff) + " cycles after its cutoff");
    }
    return out;
}

std::vector<AccountCodeword> account_codewords(const Expectation& expect) {
    const double per_ns = 600e-3 / 9 * (1 - 100e-6);
    std::vector<AccountCodeword> out;
    for (const CodewordOutcome& here : expect.codewords) {
        if (here.lost || here.empty || here.attempts.empty() || here.announce_ns == kNoTime) continue;
        AccountCodeword codeword;
        codeword.index = here.index;
        codeword.reference = double(here.reference_ns) * per_ns;
        codeword.ready = double(here.announce_ns) * per_ns;
        for (const Attempt& attempt : here.attempts)
            codeword.attempts.push_back({attempt.code, attempt.result.iterations, attempt.granted_at});
        codeword.waits = here.event_waits;
        codeword.credited = here.credited;
        out.push_back(codeword);
    }
    return out;
}

double corner_ticks(int period) { return period * (1 - 100e-6) / (1 + 100e-6); }

std::vector<AccountCodeword> ledger_stream(const std::vector<StreamCodeword>& stream, const LedgerSettings& settings,
                                           double period) {
    std::vector<AccountCodeword> out(stream.size());
    Ledger ledger(settings);
    CodeState code_state;
    double ticks = 0.0;
    for (size_t n = 0; n < stream.size(); ++n) {
        const StreamCodeword& here = stream[n];
        AccountCodeword& codeword = out[n];
        const int modulation = here.copies.modulation[here.copies.present[0] ? 0 : 1];
        if (n > 0) ticks += corner_ticks(period_ticks(modulation));
        const uint32_t reference = uint32_t(int64_t(std::floor(ticks + 0.5)) & kTimeMask);
        codeword.index = int64_t(n);
        codeword.reference = ticks * period / corner_ticks(kPeriodTicks);
        codeword.ready = codeword.reference + here.ready_delay;
        const CodeDecision decision = code_state.decide(here.copies);
        if (!here.copies.present[0] && !here.copies.present[1]) continue;
        const int source = decided_first_source(here.copies, decision, true);

        const int code = decision.code;
        codeword.attempts.push_back({code, here.first_iterations, -1});
        ledger.first_decode(int64_t(n), !here.first_success, decided_retry_sources(here.copies, decision, source),
                            reference);
        for (const Grant& grant : ledger.events(int64_t(n), here.first_iterations, code,
                                                credited_modulation(here.copies), reference, decision.modulation))
            out[size_t(grant.index)].attempts.push_back({grant.code, grant.limit, int64_t(n)});
        codeword.waits = ledger.waits();
        codeword.credited = credited_modulation(here.copies);
    }
    return out;
}

std::vector<StreamCodeword> failing_stream(int count, StreamCodes codes, StreamReady ready, uint32_t seed) {
    std::mt19937 random(seed);
    std::vector<StreamCodeword> out(static_cast<size_t>(count));
    for (int n = 0; n < count; ++n) {
        StreamCodeword& here = out[size_t(n)];
        int code = 1;
        if (codes == StreamCodes::kAlternate) code = n % 2;
        if (codes == StreamCodes::kRuns) code = (n / 3) % 2;
        if (codes == StreamCodes::kRandom) code = int(random() % 2);
        here.copies.present[0] = here.copies.present[1] = true;
        here.copies.code[0] = here.copies.code[1] = code;
        here.first_iterations = kIterationLimit;
        here.first_success = false;
        if (ready == StreamReady::kLatest) here.ready_delay = kLatestReadyCycles;
        if (ready == StreamReady::kAlternate) here.ready_delay = n % 2 ? 0.0 : kLatestReadyCycles;
        if (ready == StreamReady::kRandom) here.ready_delay = double(random() % uint32_t(kLatestReadyCycles + 1));
    }
    return out;
}

std::vector<StreamCodeword> random_stream(int count, uint32_t seed) {
    std::mt19937 random(seed);
    // ranking figures from a generator of their own, so the other draws
    // keep the sequence they had before the figures were added
    std::mt19937 figures(~seed);
    std::vector<StreamCodeword> out(static_cast<size_t>(count));
    for (StreamCodeword& here : out) {
        here.copies.present[0] = random() % 8 != 0;
        here.copies.present[1] = random() % 8 != 0;
        here.copies.code[0] = int(random() % 2);
        here.copies.code[1] = random() % 4 == 0 ? 1 - here.copies.code[0] : here.copies.code[0];
        here.first_iterations = 1 + int(random() % 8);
        here.first_success = random() % 3 == 0;
        here.ready_delay = double(random() % uint32_t(kLatestReadyCycles + 1));
        for (int b = 0; b < 2; ++b) {
            here.copies.magnitude_sum[b] = int(figures() % 34561);
            here.copies.syndrome_weight[b] = int(figures() % uint32_t(here.copies.code[b] ? 577 : 385));
        }
    }
    return out;
}

std::vector<StreamCodeword> profile_stream(const std::vector<int>& modulations, StreamCodes codes, StreamReady ready,
                                           uint32_t seed) {
    std::vector<StreamCodeword> out = failing_stream(int(modulations.size()), codes, ready, seed);
    for (size_t n = 0; n < out.size(); ++n)
        for (int b = 0; b < 2; ++b) {
            out[n].copies.modulation[b] = modulations[n];
            out[n].copies.next_modulation[b] = modulations[std::min(n + 1, out.size() - 1)];
        }
    return out;
}

}  // namespace fh
