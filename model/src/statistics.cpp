// ============================================================================
// statistics.cpp
// Histogram totals, registers and capture records
// ============================================================================

#include "statistics.h"

#include <algorithm>
#include <cstdlib>
#include <limits>
#include <map>
#include <ostream>
#include <set>

namespace fh {

namespace {

constexpr int64_t kBinLatencyNs = 500;
constexpr int64_t kLlrMarginNs = 200;
constexpr int64_t kTakeRiskNs = 2000000;
constexpr int64_t kCaptureMarginNs = 2000;
constexpr int64_t kClockDeadNs = 1000;

// Nominal HyperRAM figures of a standalone run
constexpr int64_t kPowerUpReadyNs = 1060000;
constexpr int64_t kSweepReadyNs = 910000;
constexpr int64_t kRecordNs = 39400;
constexpr int64_t kFrameStartNs = 8700;
constexpr int64_t kFrameEndNs = 40;
constexpr int64_t kReadoutNs = 200000;
constexpr int64_t kReadoutDrainNs = 2000;

constexpr int kAreaBytes[2] = {0x40, 0x5E0};

Window reset_window(int histogram) { return {0, kResetShift[histogram]}; }

std::string indexed(const char* name, int histogram) { return std::string(name) + "(" + std::to_string(histogram) + ")"; }

int64_t last_reset(const std::vector<DomainReset>& resets, const std::string& domain) {
    int64_t last = kNoTime;
    for (const DomainReset& reset : resets)
        if (reset.domain == domain) last = std::max(last, reset.time_ns);
    return last;
}

// Resets of a branch's statistics logic: its own, clk_sys, and long clock stops
std::vector<int64_t> branch_resets(const Trace& trace, const std::vector<DomainReset>& resets, int b) {
    std::vector<int64_t> out;
    for (const DomainReset& reset : resets)
        if (reset.domain == "sys" || reset.domain == (b == 0 ? "rx_a" : "rx_b")) out.push_back(reset.time_ns);
    const std::string name = b == 0 ? "A" : "B";
    for (size_t e = 0; e < trace.events.size(); ++e) {
        const TraceEvent& stop = trace.events[e];
        if (stop.kind != "clock_stop" || stop.argument != name) continue;
        int64_t restart = std::numeric_limits<int64_t>::max() / 4;
        for (size_t f = e + 1; f < trace.events.size(); ++f)
            if (trace.events[f].kind == "clock_start" && trace.events[f].argument == name &&
                trace.events[f].time_ns >= stop.time_ns) {
                restart = trace.events[f].time_ns;
                break;
            }
        if (restart - stop.time_ns >= kClockDeadNs) out.push_back(stop.time_ns);
    }
    std::sort(out.begin(), out.end());
    return out;
}

const CodewordOutcome* codeword_of(const Expectation& expect, uint16_t seq) {
    for (const CodewordOutcome& here : expect.codewords)
        if (here.seq == seq && !here.lost) return &here;
    return nullptr;
}

using Totals = std::vector<std::vector<int64_t>>;

Totals empty_totals() {
    Totals totals(kHistograms);
    for (int h = 0; h < kHistograms; ++h) totals[size_t(h)].assign(size_t(kHistogramBins[h]), 0);
    return totals;
}

// One codeword event's increments under a window set
struct EventState {
    bool counted = true;
    int select = kRate56;
    Window window[kHistograms];
    bool operator==(const EventState& other) const {
        if (counted != other.counted || select != other.select) return false;
        for (int h = 2; h < kHistograms; ++h)
            if (window[h] != other.window[h]) return false;
        return true;
    }
};

void add_event(Totals& totals, const EventLine& event, int modulation, const EventState& state, int sign) {
    if (!state.counted) return;
    totals[3][size_t(histogram_bin(3, event.outcome, state.window[3]))] += sign;

    // every codeword with data counts in its profile, whatever the selection
    if (event.outcome != 4) {
        const int kind = event.outcome == 0 ? kProfileFirst : event.outcome <= 2 ? kProfileRetry : kProfileLoss;
        totals[kProfileTotals][size_t(profile_bin(modulation, event.code, kProfileData))] += sign;
        totals[kProfileTotals][size_t(profile_bin(modulation, event.code, kind))] += sign;
    }

    // only the selected code's events reach the iteration and syndrome bins
    if (event.code != state.select) return;
    if (event.decoded) totals[2][size_t(histogram_bin(2, event.iterations, state.window[2]))] += sign;
    for (int b = 0; b < 2; ++b)
        if (event.syndrome[b] >= 0) totals[4][size_t(histogram_bin(4, event.syndrome[b], state.window[4]))] += sign;
}

}  // namespace

int profile_bin(int modulation, int code, int kind) { return 4 * (2 * (modulation & 3) + (code & 1)) + kind; }

QualityReport quality_report(const std::vector<std::pair<int, int>>& frames, int log2) {
    QualityReport report;
    const size_t size = size_t(1) << log2;
    report.windows = int64_t(frames.size() / size);
    if (report.windows == 0) return report;
    const size_t first = (frames.size() / size - 1) * size;
    int64_t sum = 0, minimum = 0xFFFF;
    int64_t counts[4] = {0, 0, 0, 0};
    for (size_t k = first; k < first + size; ++k) {
        sum += frames[k].first;
        minimum = std::min<int64_t>(minimum, frames[k].first);
        ++counts[frames[k].second & 3];
    }
    const int shift = std::max(0, log2 - kQualityMixLog2);
    report.windows &= 0xFFFF;
    report.w = (sum >> log2) | minimum << 16;
    for (int m = 0; m < 4; ++m) report.mix |= (counts[m] >> shift) << (8 * m);
    return report;
}

int histogram_bin(int histogram, int value, const Window& window) {
    const int64_t difference = int64_t(value) - int64_t(window.offset);
    if (difference < 0) return 0;
    const int64_t bin = difference >> window.shift;
    return int(std::min<int64_t>(bin, kHistogramBins[histogram] - 1));
}

// ============================================================================
// Windows
// ============================================================================

WindowPlan::WindowPlan(const LineFile& observed, const std::vector<DomainReset>& resets) {
    for (const TimedLine* line : observed.timed_of("window"))
        changes_.push_back({line->time, line->value[0], {line->value[1], line->value[2]}});
    for (const DomainReset& reset : resets)
        if (reset.domain == "sys") changes_.push_back({reset.time_ns, -1, {}});
    std::stable_sort(changes_.begin(), changes_.end(),
                     [](const Change& a, const Change& b) { return a.time < b.time; });

    for (const TimedLine* line : observed.timed_of("select")) selects_.emplace_back(line->time, line->value[0]);
    for (const DomainReset& reset : resets)
        if (reset.domain == "sys") selects_.emplace_back(reset.time_ns, int(kRate56));
    std::stable_sort(selects_.begin(), selects_.end(),
                     [](const auto& a, const auto& b) { return a.first < b.first; });
}

int WindowPlan::select_at(int64_t time) const {
    int select = kRate56;
    for (const auto& [when, code] : selects_) {
        if (when > time) break;
        select = code;
    }
    return select;
}

Window WindowPlan::offset_ahead(int histogram, int64_t time) const {
    Window window = at(histogram, time);
    for (const Change& change : changes_)
        if (change.histogram == histogram && change.time > time && change.time <= time + kOffsetLeadNs)
            window.offset = change.window.offset;
    return window;
}

bool WindowPlan::changes(int histogram, int64_t from, int64_t to) const {
    for (const Change& change : changes_)
        if (change.histogram == histogram && change.time >= from && change.time <= to)
            return true;
    return false;
}

Window WindowPlan::at(int histogram, int64_t time) const {
    Window window = reset_window(histogram);
    for (const Change& change : changes_) {
        if (change.time > time) break;
        if (change.histogram < 0) window = reset_window(histogram);
        else if (change.histogram == histogram) window = change.window;
    }
    return window;
}

// ============================================================================
// Capture record
// ============================================================================

std::vector<uint32_t> capture_record(const Trace& trace, const Expectation& expect, const CodewordOutcome& here) {
    std::vector<uint32_t> words(size_t(kRecordWords), 0);
    const int code = here.attempts.empty() ? here.code : here.attempts[0].code;
    words[0] = 1u << 31 | uint32_t(code & 0xF) << 24 | here.seq;

    uint32_t flags = uint32_t(here.present[0]) | uint32_t(here.present[1]) << 1;
    if (!here.attempts.empty() && here.attempts[0].source == kSourceB) flags |= 1u << 2;
    for (size_t a = 1; a < here.attempts.size(); ++a)
        flags |= here.attempts[a].source == kSourceSummed ? 1u << 4 : 1u << 5;
    flags |= 3u << 8;
    flags |= uint32_t(here.mismatch) << kRecordMismatchBit;
    flags |= uint32_t(here.reference_branch) << 16;
    words[2] = flags;

    for (size_t a = 0; a < here.attempts.size(); ++a) {
        const int field = a == 0 ? 0 : here.attempts[a].source == kSourceSummed ? 1 : 2;
        words[3] |= uint32_t(here.attempts[a].result.iterations & 0xFF) << (8 * field);
    }

    for (int b = 0; b < 2; ++b) {
        if (!here.present[b] || here.desc[b] < 0) continue;
        const DescLine& desc = expect.descs[size_t(here.desc[b])];
        words[size_t(4 + b)] = uint32_t(desc.syndrome_weight & 0x3FF) | uint32_t(desc.magnitude_sum & 0xFFFF) << 16;
        words[6] |= uint32_t(desc.weight & 0xFFFF) << (16 * b);
        words[size_t(7 + b)] = desc.stamp & 0xFFFFFF;

        // LLR k at bits 5k to 5k + 4 of the branch's area, least significant first
        const ChannelLlr llr = trace_llr(trace, size_t(here.index), b);
        for (int k = 0; k < kBits; ++k) {
            const uint32_t value = uint32_t(llr[size_t(k)]) & 0x1F;
            for (int j = 0; j < 5; ++j) {
                if (!((value >> j) & 1)) continue;
                const int64_t bit = int64_t(8) * kAreaBytes[b] + 5 * k + j;
                const int64_t byte = bit >> 3;
                words[size_t(byte / 4)] |= 1u << (8 * (byte % 4) + (bit & 7));
            }
        }
    }
    words[9] = here.reference_time & 0xFFFFFF;

    // identifiers and the code decision
    const CodeDecision& decision = here.decision;
    words[10] = uint32_t(decision.identifier[0] & 0xF) | uint32_t(decision.identifier[1] & 0xF) << 4 |
                uint32_t(code & 0xF) << 8;
    if (decision.mismatch)
        words[10] |= uint32_t(decision.no_evidence) << 12 | uint32_t(decision.consistent[0]) << 13 |
                     uint32_t(decision.consistent[1]) << 14 | uint32_t(decision.cleaner) << 15;

    // modulations and announcements of the present copies, and the decided profile's
    int modulation[2] = {-1, -1};
    for (int b = 0; b < 2; ++b) {
        if (!here.present[b] || here.desc[b] < 0) continue;
        const DescLine& desc = expect.descs[size_t(here.desc[b])];
        modulation[b] = desc.modulation & 3;
        words[11] |= uint32_t(modulation[b]) << (2 * b) | uint32_t(desc.next_modulation & 3) << (4 + 2 * b);
    }
    words[11] |= uint32_t(here.modulation & 3) << 8;
    if (modulation[0] >= 0 && modulation[1] >= 0 && modulation[0] != modulation[1]) words[11] |= 1u << 10;
    return words;
}

// ============================================================================
// Expectation
// ============================================================================

StatisticsExpectation expect_statistics(const Trace& trace, const Expectation& expect, const LineFile& observed) {
    StatisticsExpectation out;
    const std::vector<DomainReset>& resets = expect.resets;
    const WindowPlan windows(observed, resets);
    const int64_t last_sys = last_reset(resets, "sys");
    auto index_of = [&](uint16_t seq) { return trace.index_of(seq); };

    // ------------------------------------------------------------------------
    // llrframe lines
    // ------------------------------------------------------------------------
    std::set<std::pair<int, int64_t>> with_desc;
    for (const ModelDesc& desc : expect.model_descs) {
        out.llr_frames.push_back({desc.line.branch, desc.line.seq, kBits, kNoTime, kNoTime});
        with_desc.insert({desc.line.branch, desc.index});
    }
    for (size_t n = 0; n < trace.records.size(); ++n)
        for (int b = 0; b < 2; ++b) {
            if (!trace.records[n].branch[b].sent() || with_desc.count({b, int64_t(n)})) continue;
            if (!frame_exposed(trace, resets, n, b)) continue;
            out.llr_frames.push_back({b, trace.records[n].seq, kUnchecked, kNoTime, kNoTime});
            out.maybes.push_back({b == 0 ? "llrA" : "llrB", trace.records[n].seq});
        }

    // ------------------------------------------------------------------------
    // LLR totals, in the order the frames entered
    // ------------------------------------------------------------------------
    Totals totals = empty_totals();
    std::vector<int64_t> drains;
    for (const TimedLine* line : observed.timed_of("drain")) drains.push_back(line->time);
    std::sort(drains.begin(), drains.end());

    std::vector<const LlrFrameLine*> frames;
    for (const LlrFrameLine& line : observed.llr_frames) frames.push_back(&line);
    std::stable_sort(frames.begin(), frames.end(),
                     [](const LlrFrameLine* a, const LlrFrameLine* b) { return a->first < b->first; });

    // A frame sent with a good CRC whose descriptor shows payload_ok 0 was
    // damaged on the link, so its LLRs are not the trace's. They go into
    // every bin's upper bound and the shortfall bound instead.
    std::set<std::pair<int, int64_t>> damaged;
    for (const ModelDesc& desc : expect.model_descs)
        if (!desc.line.payload_ok && desc.index >= 0 && desc.index < int64_t(trace.records.size()) &&
            trace.records[size_t(desc.index)].branch[desc.line.branch].status == FrameStatus::kOk)
            damaged.insert({desc.line.branch, desc.index});
    int64_t unknown[2] = {0, 0};

    std::vector<int64_t> copy_bins[2];
    copy_bins[0].assign(size_t(kLlrCopies * 16), 0);
    copy_bins[1].assign(size_t(kLlrCopies * 16), 0);
    std::vector<int64_t> half_scale[2];
    size_t next_drain = 0;
    for (const LlrFrameLine* frame : frames) {
        const int b = frame->branch;
        const int64_t n = index_of(frame->seq);
        const std::string name = std::string("llrframe ") + (b ? "B " : "A ") + std::to_string(frame->seq);
        if (n >= int64_t(trace.records.size()) || !trace.records[size_t(n)].branch[b].sent()) {
            out.errors.push_back(name + " has no frame in the trace");
            continue;
        }
        if (frame->count == kUnchecked || frame->first == kNoTime || frame->last == kNoTime) {
            out.errors.push_back(name + " lacks its count or times");
            continue;
        }
        for (; next_drain < drains.size() && drains[next_drain] < frame->first; ++next_drain)
            for (int c = 0; c < 2; ++c) std::fill(copy_bins[c].begin(), copy_bins[c].end(), 0);

        const Window window = windows.at(b, frame->first - kLlrMarginNs);
        if (windows.changes(b, frame->first - kLlrMarginNs, frame->last + kLlrMarginNs + kOffsetLeadNs))
            out.errors.push_back(name + ": a window line falls within its LLRs, so their split cannot be known");

        if (damaged.count({b, n})) {
            unknown[b] += frame->count;
            out.notes.push_back(name + " was damaged on the link, so its LLRs only widen the bounds");
            continue;
        }
        const ChannelLlr llr = trace_llr(trace, size_t(n), b);
        for (int k = 0; k < frame->count; ++k) {
            const int bin = histogram_bin(b, std::abs(int(llr[size_t(k)])), window);
            ++totals[size_t(b)][size_t(bin)];
            int64_t& copy = copy_bins[b][size_t(((k % 8) % kLlrCopies) * 16 + bin)];
            if (++copy >= kHalfScale) {
                half_scale[b].push_back(frame->last);
                copy = 0;
            }
        }
    }

    // ------------------------------------------------------------------------
    // loss bound of each LLR histogram
    // ------------------------------------------------------------------------
    std::vector<int64_t> ready;
    for (const TimedLine* line : observed.timed_of("ready")) ready.push_back(line->time);
    auto hram_ready = [&](int64_t time) {
        int64_t since = kNoTime;
        for (int64_t r : ready)
            if (r <= time) since = std::max(since, r);
        for (const DomainReset& reset : resets)
            if (reset.domain == "sys" && reset.time_ns <= time && reset.time_ns >= since) return false;
        return since != kNoTime;
    };
    for (int b = 0; b < 2; ++b) {
        const std::vector<int64_t> times = branch_resets(trace, resets, b);
        bool open = false;
        for (int64_t t : times) {
            for (int64_t d : drains) open = open || (d <= t && d >= t - kTakeRiskNs);
            for (int64_t h : half_scale[b]) open = open || (h <= t && h >= t - kTakeRiskNs);
        }

        // counts flushed into totals that a later clk_sys reset clears
        std::vector<int64_t> flushes = drains;
        flushes.insert(flushes.end(), half_scale[b].begin(), half_scale[b].end());
        for (int64_t t : times) flushes.push_back(t);
        // Entries pushed while the HyperRAM is not ready wait in the flush
        // FIFO and reach the totals at the next ready line.
        auto reaches_totals = [&](int64_t f) {
            if (hram_ready(f)) return f;
            int64_t next = kNoTime;
            for (int64_t r : ready)
                if (r > f && (next == kNoTime || r < next)) next = r;
            return next;
        };
        for (int64_t f : flushes)
            if (last_sys != kNoTime && reaches_totals(f) != kNoTime && reaches_totals(f) < last_sys) {
                open = true;
                out.notes.push_back(std::string("branch ") + (b ? "B" : "A") + " flushed at " + std::to_string(f) +
                                    " ns before the clk_sys reset cleared the totals, so only the upper bound holds");
                break;
            }
        int64_t bound = open ? kTotalMax : kLossPerReset * int64_t(times.size());
        if (unknown[b] > 0) {
            for (int64_t& total : totals[size_t(b)]) total += unknown[b];
            bound = std::min(kTotalMax, bound + unknown[b] * (kHistogramBins[b] - 1));
        }
        if (!times.empty() || open || unknown[b] > 0) out.losses.push_back({b, bound});
    }

    // ------------------------------------------------------------------------
    // codeword totals from the observed events, with the model's fields
    // ------------------------------------------------------------------------
    std::map<uint16_t, const EventLine*> expected_event;
    for (const EventLine& event : expect.events) expected_event.emplace(event.seq, &event);
    auto modulation_of = [&](uint16_t seq) {
        const CodewordOutcome* here = codeword_of(expect, seq);
        return here ? here->modulation : 0;
    };
    // The offset of a window is written up to 1 us before its shift, so an
    // event binned between the two writes sees the new offset and old shift.
    auto state_at = [&](int64_t time, bool offset_ahead) {
        EventState state;
        state.counted = last_sys == kNoTime || time >= last_sys;
        state.select = windows.select_at(time);
        for (int h = 0; h < kHistograms; ++h)
            state.window[h] = offset_ahead ? windows.offset_ahead(h, time) : windows.at(h, time);
        return state;
    };
    struct Open {
        const EventLine* event;
        std::vector<EventState> alternatives;
    };
    std::vector<Open> open;
    for (const EventLine& seen : observed.events) {
        const auto found = expected_event.find(seen.seq);
        if (found == expected_event.end()) continue;
        if (seen.time == kNoTime) {
            out.errors.push_back("event " + std::to_string(seen.seq) + " has no time");
            continue;
        }
        std::vector<EventState> alternatives;
        for (int64_t time : {seen.time, seen.time + kBinLatencyNs})
            for (bool ahead : {false, true}) {
                const EventState state = state_at(time, ahead);
                if (std::find(alternatives.begin(), alternatives.end(), state) == alternatives.end())
                    alternatives.push_back(state);
            }
        if (alternatives.size() == 1)
            add_event(totals, *found->second, modulation_of(seen.seq), alternatives[0], 1);
        else
            open.push_back({found->second, alternatives});
    }

    std::map<std::pair<int, int>, int64_t> seen_total;
    for (const TotalLine& line : observed.totals) seen_total[{line.histogram, line.bin}] = line.value;
    uint64_t combinations = 1;
    for (const Open& entry : open) combinations *= entry.alternatives.size();
    if (combinations > kMaxCombinations) {
        out.errors.push_back(std::to_string(open.size()) + " events may fall on either side of a window line or "
                             "clk_sys reset, more combinations than the " + std::to_string(kMaxCombinations) +
                             " allowed");
        for (Open& entry : open) entry.alternatives.resize(1);
        combinations = 1;
    }
    auto pick = [&](uint64_t combination, size_t k) {
        for (size_t j = 0; j < k; ++j) combination /= open[j].alternatives.size();
        return size_t(combination % open[k].alternatives.size());
    };
    uint64_t chosen = 0;
    for (uint64_t combination = 0; combination < combinations && !seen_total.empty(); ++combination) {
        Totals trial = totals;
        for (size_t k = 0; k < open.size(); ++k)
            add_event(trial, *open[k].event, modulation_of(open[k].event->seq), open[k].alternatives[pick(combination, k)], 1);
        bool equal = true;
        for (int h = 2; h < kHistograms && equal; ++h)
            for (int bin = 0; bin < kHistogramBins[h] && equal; ++bin) {
                const auto found = seen_total.find({h, bin});
                equal = found != seen_total.end() && found->second == trial[size_t(h)][size_t(bin)];
            }
        if (equal) {
            chosen = combination;
            break;
        }
    }
    for (size_t k = 0; k < open.size(); ++k) {
        const size_t choice = pick(chosen, k);
        add_event(totals, *open[k].event, modulation_of(open[k].event->seq), open[k].alternatives[choice], 1);
        out.notes.push_back("event " + std::to_string(open[k].event->seq) + " is open and taken with alternative " +
                            std::to_string(choice + 1) + " of " + std::to_string(open[k].alternatives.size()));
    }
    for (int h = 0; h < kHistograms; ++h)
        for (int bin = 0; bin < kHistogramBins[h]; ++bin)
            out.totals.push_back({h, bin, std::min(totals[size_t(h)][size_t(bin)], kTotalMax)});

    // ------------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------------
    const int64_t end = std::numeric_limits<int64_t>::max() / 4;
    for (int h = 0; h < kHistograms; ++h) {
        const Window window = windows.at(h, end);
        out.registers.push_back({indexed("HIST_OFFSET", h), window.offset});
        out.registers.push_back({indexed("HIST_SHIFT", h), window.shift});
        out.registers.push_back({indexed("HIST_BINS", h), kHistogramBins[h]});
    }
    int64_t status = 0;
    for (int b = 0; b < 2; ++b)
        if (!branch_resets(trace, resets, b).empty()) status |= int64_t(1) << (24 + b);
    out.registers.push_back({"VERSION", kVersion});
    out.registers.push_back({"STATS_CONTROL", 1});
    out.registers.push_back({"STATS_STATUS", status});
    out.registers.push_back({"STATS_CODE_SELECT", windows.select_at(end)});
    out.registers.push_back({"CAPTURE_CONTROL", 1});
    out.registers.push_back({"CAPTURE_WRITE_INDEX", kUnchecked});
    out.registers.push_back({"CAPTURE_READ_INDEX", kUnchecked});
    out.registers.push_back({"CAPTURE_DROPPED_BUSY", kUnchecked});
    out.registers.push_back({"CAPTURE_DROPPED_FULL", 0});
    out.registers.push_back({"CAPTURE_STATUS", 0});

    // Overruled identifiers are counted at the decision, and every clk_dec
    // reset clears both counts. The testbench reads them before its
    // readout's own reset.
    int64_t readout = std::numeric_limits<int64_t>::max();
    for (const TimedLine* line : observed.timed_of("readout")) readout = std::min(readout, line->time);
    int64_t last_dec = kNoTime;
    for (const DomainReset& reset : resets)
        if (reset.domain == "dec" && reset.time_ns < readout) last_dec = std::max(last_dec, reset.time_ns);
    for (const TimedLine* line : observed.timed_of("reset"))
        if (line->domain == "dec" && line->time < readout) last_dec = std::max(last_dec, line->time);
    int64_t overruled[2] = {0, 0}, total[2] = {0, 0};
    bool overruled_known = true;
    for (const CodewordOutcome& here : expect.codewords) {
        if (here.lost || here.empty || here.decision.overruled < 0) continue;
        const int b = here.decision.overruled;
        ++total[b];
        const int64_t cleared = here.dec_reset_ns != kNoTime && here.dec_reset_ns < readout ? here.dec_reset_ns : last_dec;
        if (here.announce_ns == kNoTime)
            overruled_known = false;
        else if (cleared == kNoTime || here.announce_ns >= cleared + kBoundaryNs)
            ++overruled[b];
        else if (here.announce_ns >= cleared - kBoundaryNs)
            overruled_known = false;
    }
    const int64_t overruled_value = std::min<int64_t>(overruled[0], 0xFFFF) | std::min<int64_t>(overruled[1], 0xFFFF) << 16;
    out.registers.push_back({"OVERRULED_COUNT", overruled_known ? overruled_value : kUnchecked});
    out.notes.push_back("identifiers overruled over the run: A " + std::to_string(total[0]) + ", B " +
                        std::to_string(total[1]));

    // Overruled modulations follow the same rules, with their own field.
    int64_t mod_overruled[2] = {0, 0}, mod_total[2] = {0, 0};
    bool mod_known = true;
    for (const CodewordOutcome& here : expect.codewords) {
        if (here.lost || here.empty || here.decision.modulation_overruled < 0) continue;
        const int b = here.decision.modulation_overruled;
        ++mod_total[b];
        const int64_t cleared = here.dec_reset_ns != kNoTime && here.dec_reset_ns < readout ? here.dec_reset_ns : last_dec;
        if (here.announce_ns == kNoTime)
            mod_known = false;
        else if (cleared == kNoTime || here.announce_ns >= cleared + kBoundaryNs)
            ++mod_overruled[b];
        else if (here.announce_ns >= cleared - kBoundaryNs)
            mod_known = false;
    }
    const int64_t mod_value = std::min<int64_t>(mod_overruled[0], 0xFFFF) | std::min<int64_t>(mod_overruled[1], 0xFFFF) << 16;
    out.registers.push_back({"MOD_OVERRULED_COUNT", mod_known ? mod_value : kUnchecked});
    out.notes.push_back("modulations overruled over the run: A " + std::to_string(mod_total[0]) + ", B " +
                        std::to_string(mod_total[1]));

    // Quality windows count every accepted frame of a branch from power-up,
    // because no reset clears them, and QUALITY_CONTROL keeps its reset value.
    std::vector<std::pair<int, int>> accepted[2];
    for (const DescLine& desc : expect.descs) accepted[desc.branch & 1].push_back({desc.weight & 0xFFFF, desc.modulation});
    const QualityReport quality[2] = {quality_report(accepted[0], kQualityLog2), quality_report(accepted[1], kQualityLog2)};
    out.registers.push_back({"QUALITY_CONTROL", kQualityLog2});
    out.registers.push_back({"QUALITY_WINDOWS", quality[0].windows | quality[1].windows << 16});
    out.registers.push_back({"QUALITY_A_W", quality[0].w});
    out.registers.push_back({"QUALITY_A_MIX", quality[0].mix});
    out.registers.push_back({"QUALITY_B_W", quality[1].w});
    out.registers.push_back({"QUALITY_B_MIX", quality[1].mix});
    out.notes.push_back("accepted frames: A " + std::to_string(accepted[0].size()) + ", B " +
                        std::to_string(accepted[1].size()));

    // ------------------------------------------------------------------------
    // capture records of failed codewords
    // ------------------------------------------------------------------------
    int64_t last_ready = kNoTime;
    for (const TimedLine* line : observed.timed_of("ready")) last_ready = std::max(last_ready, line->time);
    if (last_ready == kNoTime) out.errors.push_back("the observation has no ready line");
    for (const CodewordOutcome& here : expect.codewords) {
        if (here.lost || here.empty || !here.event_expected) continue;
        if (codeword_event(here, expect.descs).outcome != 3) continue;
        // Records written before the last clk_sys reset are cleared with the
        // indexes, and capture stays closed until the last ready line.
        if (last_ready != kNoTime && here.cutoff_ns() < last_ready - kBoundaryNs) continue;
        bool must = last_ready != kNoTime && here.cutoff_ns() >= last_ready + kCaptureMarginNs && !here.event_maybe;
        for (const DomainReset& reset : resets)
            if (reset.domain == "dec" && here.cutoff_ns() >= reset.time_ns - kCaptureMarginNs &&
                here.cutoff_ns() < reset.time_ns + kResetHoldNs + kCaptureMarginNs)
                must = false;
        RecordLine capture;
        capture.capture = true;
        capture.seq = here.seq;
        capture.must = must;
        const std::vector<uint32_t> words = capture_record(trace, expect, here);
        std::copy(words.begin(), words.end(), capture.words.begin());
        out.captures.push_back(capture);
    }
    return out;
}

// ============================================================================
// Ideal observation
// ============================================================================

LineFile ideal_observation(const Trace& trace, const Expectation& expect) {
    LineFile obs;
    obs.descs = expect.descs;
    obs.jobs = expect.jobs;

    std::set<uint16_t> maybe_frames;
    for (const MaybeLine& line : expect.maybes)
        if (line.kind == "frame") maybe_frames.insert(line.seq);
    for (FrameLine frame : expect.frames) {
        if (maybe_frames.count(frame.seq)) continue;
        frame.payload_checked = true;
        obs.frames.push_back(frame);
    }

    // host actions
    int64_t end = 0;
    for (size_t n = 0; n < trace.records.size(); ++n)
        end = std::max({end, trace.pin_time_ns(n, 0), trace.pin_time_ns(n, 1)});
    for (const DomainReset& reset : expect.resets) {
        TimedLine line;
        line.kind = "reset";
        line.time = reset.time_ns;
        line.domain = reset.domain;
        obs.timed.push_back(line);
        end = std::max(end, reset.time_ns);
    }
    std::vector<int64_t> ready{kPowerUpReadyNs};
    for (const DomainReset& reset : expect.resets)
        if (reset.domain == "sys") ready.push_back(reset.time_ns + kResetHoldNs + kSweepReadyNs);
    for (const TraceEvent& event : trace.events) {
        if (event.kind != "window" && event.kind != "select" && event.kind != "drain") continue;
        TimedLine line;
        line.kind = event.kind;
        line.time = event.time_ns;
        for (size_t k = 0; k < event.values.size() && k < 3; ++k) line.value[k] = event.values[k];
        obs.timed.push_back(line);
        end = std::max(end, event.time_ns);
    }
    end = std::max(end + kReadoutNs, ready.back());
    for (int64_t time : ready) {
        TimedLine line;
        line.kind = "ready";
        line.time = time;
        obs.timed.push_back(line);
    }
    TimedLine readout;
    readout.kind = "readout";
    readout.time = end;
    obs.timed.push_back(readout);
    readout.kind = "reset";
    readout.domain = "dec";
    obs.timed.push_back(readout);
    readout.kind = "drain";
    readout.time = end + kReadoutDrainNs;
    obs.timed.push_back(readout);

    // scheduler timing
    for (const ModelDesc& desc : expect.model_descs) {
        TimedLine line;
        line.kind = "pop";
        line.time = desc.pop_ns;
        line.branch = desc.line.branch;
        line.seq = desc.line.seq;
        obs.timed.push_back(line);

        const int64_t pin = trace.pin_time_ns(size_t(desc.index), desc.line.branch);
        obs.llr_frames.push_back({desc.line.branch, desc.line.seq, kBits, pin - kFrameStartNs, pin - kFrameEndNs});
    }
    for (const CodewordOutcome& here : expect.codewords) {
        if (here.lost || here.announce_ns == kNoTime || (here.empty && !here.kept)) continue;
        TimedLine line;
        line.kind = "announce";
        line.time = here.announce_ns;
        line.seq = here.seq;
        line.value[0] = here.empty;
        obs.timed.push_back(line);
    }
    for (const JobLine& job : expect.jobs) {
        const CodewordOutcome* here = codeword_of(expect, job.seq);
        if (!here) continue;
        const auto attempt = std::find_if(here->attempts.begin(), here->attempts.end(),
                                          [&](const Attempt& a) { return a.slot == job.attempt; });
        if (attempt == here->attempts.end()) continue;
        TimedLine line;
        line.kind = "done";
        line.time = attempt->done_ns;
        line.seq = job.seq;
        line.value[0] = job.attempt;
        obs.timed.push_back(line);
    }

    // events, with a capture writer that takes a record when it is free
    const int64_t last_sys = last_reset(expect.resets, "sys");
    int64_t writer_free = 0;
    int64_t busy_count = 0;
    for (const EventLine& expected : expect.events) {
        const CodewordOutcome* here = codeword_of(expect, expected.seq);
        if (!here || !here->event_expected || (here->empty && !here->kept)) continue;
        if (here->dec_reset_ns != kNoTime && here->event_ns >= here->dec_reset_ns) continue;
        EventLine event = expected;
        event.time = here->event_ns;
        if (event.capture_dropped == kUnchecked) {
            event.capture_dropped = 0;
            int64_t ready_at = kNoTime, reset_at = kNoTime;
            for (int64_t time : ready)
                if (time <= here->cutoff_ns() - kCaptureMarginNs) ready_at = std::max(ready_at, time);
            for (const DomainReset& reset : expect.resets)
                if (reset.domain == "sys" && reset.time_ns <= here->cutoff_ns()) reset_at = std::max(reset_at, reset.time_ns);
            const bool ready_now = ready_at != kNoTime && ready_at > reset_at;
            if (ready_now && here->cutoff_ns() >= writer_free) {
                RecordLine record;
                record.slot = int(obs.records.size() % kCaptureRing);
                const std::vector<uint32_t> words = capture_record(trace, expect, *here);
                std::copy(words.begin(), words.end(), record.words.begin());
                record.words[1] = uint32_t(obs.records.size());
                if (last_sys == kNoTime || here->cutoff_ns() > last_sys) obs.records.push_back(record);
                writer_free = here->cutoff_ns() + kRecordNs;
            } else if (ready_now) {
                event.capture_dropped = 1;
                if (last_sys == kNoTime || event.time > last_sys) ++busy_count;
            }
        }
        obs.events.push_back(event);
    }

    // readout
    const StatisticsExpectation stats = expect_statistics(trace, expect, obs);
    obs.totals = stats.totals;
    for (RegisterLine line : stats.registers) {
        if (line.name == "CAPTURE_WRITE_INDEX") line.value = int64_t(obs.records.size());
        if (line.name == "CAPTURE_READ_INDEX") line.value = 0;
        if (line.name == "CAPTURE_DROPPED_BUSY") line.value = busy_count;
        obs.registers.push_back(line);
    }
    return obs;
}

// ============================================================================
// Writer
// ============================================================================

void write_lines(std::ostream& out, const LineFile& file) {
    for (const auto& line : file.timed)
        if (line.kind == "reset" || line.kind == "window" || line.kind == "select" || line.kind == "drain" ||
            line.kind == "ready" || line.kind == "readout")
            out << format(line) << '\n';
    for (const auto& line : file.descs) out << format(line) << '\n';
    for (const auto& line : file.timed)
        if (line.kind == "pop" || line.kind == "announce" || line.kind == "done") out << format(line) << '\n';
    for (const auto& line : file.llr_frames) out << format(line) << '\n';
    for (const auto& line : file.jobs) out << format(line) << '\n';
    for (const auto& line : file.events) out << format(line) << '\n';
    for (const auto& line : file.frames) out << format(line) << '\n';
    for (const auto& line : file.maybes) out << format(line) << '\n';
    for (const auto& line : file.exact) out << format(line) << '\n';
    for (const auto& line : file.totals) out << format(line) << '\n';
    for (const auto& line : file.losses) out << format(line) << '\n';
    for (const auto& line : file.registers) out << format(line) << '\n';
    for (const auto& line : file.records) out << format(line) << '\n';
    for (const auto& line : file.model_errors) out << "error " << line << '\n';
}

}  // namespace fh
