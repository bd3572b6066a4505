// ============================================================================
// compare.cpp
// Line matching and the empty-frame rules
// ============================================================================

#include "compare.h"

#include <map>
#include <set>
#include <sstream>
#include <tuple>

#include "scheduler.h"

namespace fh {

namespace {

constexpr int kRing = 2048;
constexpr int kCaptureReach = 3;
constexpr int64_t kDrainShareNs = 200000;

struct Checker {
    CompareReport report;
    void pass() { ++report.passed; }
    void fail(const std::string& message) {
        ++report.failed;
        report.messages.push_back(message);
    }
};

std::string field_list(const std::vector<std::string>& fields) {
    std::string out;
    for (const auto& f : fields) out += (out.empty() ? "" : ", ") + f;
    return out;
}

void compare_field(std::vector<std::string>& diffs, const char* name, long long seen, long long expect) {
    if (expect == kUnchecked) return;
    if (seen != expect) {
        std::ostringstream text;
        text << name << " " << seen << " (expected " << expect << ")";
        diffs.push_back(text.str());
    }
}

int payload_differences(const FrameLine& a, const FrameLine& b) {
    int count = 0;
    for (int k = 0; k < info_bits(b.code); ++k) count += a.payload[k] != b.payload[k];
    return count;
}

bool is_blank_empty(const FrameLine& frame) {
    if (frame.source != kSourceNone || frame.success || frame.iterations != 0 || frame.attempts != 0 ||
        frame.code != kRate56 || frame.modulation != 0 || frame.mismatch || frame.no_evidence)
        return false;
    for (auto bit : frame.payload)
        if (bit) return false;
    return true;
}

}  // namespace

CompareReport compare(const LineFile& observed, const LineFile& expected) {
    Checker check;
    for (const auto& error : observed.errors) check.fail("observed: " + error);
    for (const auto& error : expected.errors) check.fail("expected: " + error);
    for (const auto& error : expected.model_errors) check.fail("model: " + error);
    if (!observed.maybes.empty() || !observed.losses.empty() || !observed.model_errors.empty())
        check.fail("observed: maybe, loss and error lines belong to the expectation only");

    std::set<uint16_t> frame_maybe;
    for (const auto& maybe : expected.maybes)
        if (maybe.kind == "frame") frame_maybe.insert(maybe.seq);

    // ------------------------------------------------------------------------
    // descriptors, matched per branch and sequence number
    // ------------------------------------------------------------------------
    std::map<std::tuple<int, int, int>, size_t> seen_desc;
    std::map<std::pair<int, int>, int> occurrence;
    for (size_t d = 0; d < observed.descs.size(); ++d) {
        const auto& line = observed.descs[d];
        const int k = occurrence[{line.branch, line.seq}]++;
        seen_desc[{line.branch, line.seq, k}] = d;
    }
    occurrence.clear();
    std::set<size_t> matched_desc;
    for (const auto& expect : expected.descs) {
        const int k = occurrence[{expect.branch, expect.seq}]++;
        const auto found = seen_desc.find({expect.branch, expect.seq, k});
        if (found == seen_desc.end()) {
            check.fail("missing: " + format(expect));
            continue;
        }
        matched_desc.insert(found->second);
        const DescLine& seen = observed.descs[found->second];
        std::vector<std::string> diffs;
        compare_field(diffs, "slot", seen.slot, expect.slot);
        compare_field(diffs, "code", seen.code, expect.code);
        compare_field(diffs, "modulation", seen.modulation, expect.modulation);
        compare_field(diffs, "next_modulation", seen.next_modulation, expect.next_modulation);
        compare_field(diffs, "payload_ok", seen.payload_ok, expect.payload_ok);
        compare_field(diffs, "stamp", seen.stamp, expect.stamp);
        compare_field(diffs, "syndrome_weight", seen.syndrome_weight, expect.syndrome_weight);
        compare_field(diffs, "magnitude_sum", seen.magnitude_sum, expect.magnitude_sum);
        compare_field(diffs, "W", seen.weight, expect.weight);
        if (diffs.empty())
            check.pass();
        else
            check.fail("desc " + std::string(expect.branch ? "B " : "A ") + std::to_string(expect.seq) + ": " +
                       field_list(diffs));
    }
    for (size_t d = 0; d < observed.descs.size(); ++d)
        if (!matched_desc.count(d)) check.fail("unexpected: " + format(observed.descs[d]));

    // ------------------------------------------------------------------------
    // jobs, matched per sequence number and attempt
    // ------------------------------------------------------------------------
    std::map<std::tuple<int, int, int>, size_t> seen_job;
    occurrence.clear();
    for (size_t j = 0; j < observed.jobs.size(); ++j) {
        const auto& line = observed.jobs[j];
        const int k = occurrence[{line.seq, line.attempt}]++;
        seen_job[{line.seq, line.attempt, k}] = j;
    }
    occurrence.clear();
    std::set<size_t> matched_job;
    for (const auto& expect : expected.jobs) {
        const int k = occurrence[{expect.seq, expect.attempt}]++;
        const auto found = seen_job.find({expect.seq, expect.attempt, k});
        if (found == seen_job.end()) {
            check.fail("missing: " + format(expect));
            continue;
        }
        matched_job.insert(found->second);
        const JobLine& seen = observed.jobs[found->second];
        std::vector<std::string> diffs;
        compare_field(diffs, "source", seen.source, expect.source);
        compare_field(diffs, "limit", seen.limit, expect.limit);
        compare_field(diffs, "iterations", seen.iterations, expect.iterations);
        compare_field(diffs, "success", seen.success, expect.success);
        compare_field(diffs, "code", seen.code, expect.code);
        if (diffs.empty())
            check.pass();
        else
            check.fail("job " + std::to_string(expect.seq) + " attempt " + std::to_string(expect.attempt) + ": " +
                       field_list(diffs));
    }
    for (size_t j = 0; j < observed.jobs.size(); ++j)
        if (!matched_job.count(j))
            check.fail("unexpected: " + format(observed.jobs[j]));

    // ------------------------------------------------------------------------
    // frames in output order
    // ------------------------------------------------------------------------
    for (size_t f = 1; f < observed.frames.size(); ++f)
        if (sequence_difference(observed.frames[f].seq, observed.frames[f - 1].seq) <= 0)
            check.fail("frame " + std::to_string(observed.frames[f].seq) + " follows frame " +
                       std::to_string(observed.frames[f - 1].seq) + " out of sequence order");

    std::vector<const FrameLine*> seen_data, expect_data;
    for (const auto& frame : observed.frames)
        if (!frame.empty) seen_data.push_back(&frame);
    for (const auto& frame : expected.frames)
        if (!frame.empty) expect_data.push_back(&frame);

    size_t s = 0, e = 0;
    while (s < seen_data.size() || e < expect_data.size()) {
        if (e == expect_data.size()) {
            check.fail("unexpected: " + format(*seen_data[s++]).substr(0, 60));
            continue;
        }
        if (s == seen_data.size()) {
            if (!frame_maybe.count(expect_data[e]->seq)) check.fail("missing: " + format(*expect_data[e]).substr(0, 60));
            ++e;
            continue;
        }
        const FrameLine& seen = *seen_data[s];
        const FrameLine& expect = *expect_data[e];
        if (seen.seq != expect.seq) {
            // resynchronise on the earlier sequence number
            if (sequence_difference(seen.seq, expect.seq) < 0) {
                check.fail("unexpected: " + format(seen).substr(0, 60));
                ++s;
            } else {
                if (!frame_maybe.count(expect.seq)) check.fail("missing: " + format(expect).substr(0, 60));
                ++e;
            }
            continue;
        }
        std::vector<std::string> diffs;
        compare_field(diffs, "source", seen.source, expect.source);
        compare_field(diffs, "success", seen.success, expect.success);
        compare_field(diffs, "iterations", seen.iterations, expect.iterations);
        compare_field(diffs, "attempts", seen.attempts, expect.attempts);
        compare_field(diffs, "code", seen.code, expect.code);
        compare_field(diffs, "modulation", seen.modulation, expect.modulation);
        compare_field(diffs, "mismatch", seen.mismatch, expect.mismatch);
        compare_field(diffs, "no_evidence", seen.no_evidence, expect.no_evidence);
        const int bits = expect.payload_checked ? payload_differences(seen, expect) : 0;
        if (bits) diffs.push_back(std::to_string(bits) + " payload bits differ");
        if (diffs.empty())
            check.pass();
        else
            check.fail("frame " + std::to_string(expect.seq) + ": " + field_list(diffs));
        ++s;
        ++e;
    }

    // ------------------------------------------------------------------------
    // empty frames by rule
    // ------------------------------------------------------------------------
    std::vector<uint16_t> data_seqs;
    for (const auto& frame : expected.frames)
        if (!frame.empty) data_seqs.push_back(frame.seq);
    std::set<uint16_t> seen_empty;
    for (const auto& frame : observed.frames) {
        if (!frame.empty) continue;
        seen_empty.insert(frame.seq);
        if (!is_blank_empty(frame)) {
            check.fail("empty frame " + std::to_string(frame.seq) + " is not blank");
            continue;
        }
        bool in_gap = false, after_last = !data_seqs.empty() &&
                                           sequence_difference(frame.seq, data_seqs.back()) > 0;
        bool short_gap = false;
        for (size_t d = 1; d < data_seqs.size(); ++d) {
            const int ahead = sequence_difference(frame.seq, data_seqs[d - 1]);
            const int behind = sequence_difference(data_seqs[d], frame.seq);
            if (ahead > 0 && behind > 0) {
                in_gap = true;
                short_gap = sequence_difference(data_seqs[d], data_seqs[d - 1]) - 1 < kLongGap;
            }
        }
        bool expected_here = false;
        for (const auto& expect : expected.frames) expected_here = expected_here || (expect.empty && expect.seq == frame.seq);
        bool exact = false;
        for (const auto& range : expected.exact)
            exact = exact || (sequence_difference(frame.seq, range.first) >= 0 &&
                              sequence_difference(range.last, frame.seq) >= 0);
        if (exact && !expected_here && !frame_maybe.count(frame.seq))
            check.fail("empty frame " + std::to_string(frame.seq) + " after a late return is not expected");
        else if (!in_gap && !after_last)
            check.fail("empty frame " + std::to_string(frame.seq) + " lies outside every sequence gap");
        else if (short_gap && !expected_here)
            check.fail("empty frame " + std::to_string(frame.seq) + " in a short gap is not expected");
        else
            check.pass();
    }
    // a late return's empty frames are known exactly, whatever the gap
    for (const auto& range : expected.exact)
        for (const auto& expect : expected.frames) {
            if (!expect.empty || frame_maybe.count(expect.seq)) continue;
            if (sequence_difference(expect.seq, range.first) < 0 || sequence_difference(range.last, expect.seq) < 0)
                continue;
            if (seen_empty.count(expect.seq))
                check.pass();
            else
                check.fail("missing empty frame " + std::to_string(expect.seq) + " of a late return");
        }
    for (size_t d = 1; d < data_seqs.size(); ++d) {
        const int gap = sequence_difference(data_seqs[d], data_seqs[d - 1]) - 1;
        if (gap <= 0 || gap >= kLongGap) continue;
        for (const auto& expect : expected.frames) {
            if (!expect.empty || frame_maybe.count(expect.seq)) continue;
            const bool inside = sequence_difference(expect.seq, data_seqs[d - 1]) > 0 &&
                                sequence_difference(data_seqs[d], expect.seq) > 0;
            if (!inside) continue;
            if (seen_empty.count(expect.seq))
                check.pass();
            else
                check.fail("missing empty frame " + std::to_string(expect.seq));
        }
    }

    // ------------------------------------------------------------------------
    // statistics events, matched per sequence number
    // ------------------------------------------------------------------------
    std::set<uint16_t> maybe_event;
    std::set<std::pair<int, uint16_t>> maybe_llr;
    for (const auto& maybe : expected.maybes) {
        if (maybe.kind == "event") maybe_event.insert(maybe.seq);
        if (maybe.kind == "llrA" || maybe.kind == "llrB") maybe_llr.insert({maybe.kind == "llrA" ? 0 : 1, maybe.seq});
    }
    std::map<std::pair<int, int>, size_t> seen_event;
    occurrence.clear();
    for (size_t v = 0; v < observed.events.size(); ++v)
        seen_event[{observed.events[v].seq, occurrence[{observed.events[v].seq, 0}]++}] = v;
    occurrence.clear();
    std::set<size_t> matched_event;
    for (const auto& expect : expected.events) {
        const int k = occurrence[{expect.seq, 0}]++;
        const auto found = seen_event.find({expect.seq, k});
        if (found == seen_event.end()) {
            if (!maybe_event.count(expect.seq)) check.fail("missing: " + format(expect));
            continue;
        }
        matched_event.insert(found->second);
        const EventLine& seen = observed.events[found->second];
        std::vector<std::string> diffs;
        compare_field(diffs, "outcome", seen.outcome, expect.outcome);
        compare_field(diffs, "decoded", seen.decoded, expect.decoded);
        compare_field(diffs, "iterations", seen.iterations, expect.iterations);
        compare_field(diffs, "syndrome A", seen.syndrome[0], expect.syndrome[0]);
        compare_field(diffs, "syndrome B", seen.syndrome[1], expect.syndrome[1]);
        compare_field(diffs, "capture_dropped", seen.capture_dropped, expect.capture_dropped);
        compare_field(diffs, "code", seen.code, expect.code);
        if (diffs.empty())
            check.pass();
        else
            check.fail("event " + std::to_string(expect.seq) + ": " + field_list(diffs));
    }
    for (size_t v = 0; v < observed.events.size(); ++v)
        if (!matched_event.count(v)) check.fail("unexpected: " + format(observed.events[v]));

    // ------------------------------------------------------------------------
    // LLR frames, matched per branch and sequence number
    // ------------------------------------------------------------------------
    std::map<std::pair<int, int>, std::vector<size_t>> seen_llr;
    for (size_t f = 0; f < observed.llr_frames.size(); ++f)
        seen_llr[{observed.llr_frames[f].branch, observed.llr_frames[f].seq}].push_back(f);
    for (const auto& expect : expected.llr_frames) {
        auto& list = seen_llr[{expect.branch, expect.seq}];
        if (list.empty()) {
            if (!maybe_llr.count({expect.branch, expect.seq})) check.fail("missing: " + format(expect));
            continue;
        }
        const LlrFrameLine& seen = observed.llr_frames[list.front()];
        list.erase(list.begin());
        if (expect.count != kUnchecked && seen.count != expect.count)
            check.fail(format(seen) + ": count " + std::to_string(seen.count) + " (expected " +
                       std::to_string(expect.count) + ")");
        else
            check.pass();
    }
    for (const auto& entry : seen_llr)
        for (size_t f : entry.second) check.fail("unexpected: " + format(observed.llr_frames[f]));

    // ------------------------------------------------------------------------
    // totals, exact or under a loss bound
    // ------------------------------------------------------------------------
    std::map<int, int64_t> loss;
    for (const auto& line : expected.losses) loss[line.histogram] = line.events;
    std::map<std::pair<int, int>, int64_t> seen_total;
    for (const auto& line : observed.totals)
        if (!seen_total.emplace(std::make_pair(line.histogram, line.bin), line.value).second)
            check.fail("total " + std::to_string(line.histogram) + " " + std::to_string(line.bin) + " read twice");
    std::map<int, int64_t> shortfall;
    std::set<std::pair<int, int>> expected_bins;
    for (const auto& expect : expected.totals) {
        expected_bins.insert({expect.histogram, expect.bin});
        const auto found = seen_total.find({expect.histogram, expect.bin});
        if (found == seen_total.end()) {
            check.fail("missing: " + format(expect));
            continue;
        }
        const bool bounded = loss.count(expect.histogram) != 0;
        const int64_t seen = found->second;
        if (seen == expect.value || (bounded && seen < expect.value)) {
            if (bounded) shortfall[expect.histogram] += expect.value - seen;
            check.pass();
        } else {
            check.fail("total " + std::to_string(expect.histogram) + " " + std::to_string(expect.bin) + ": " +
                       std::to_string(seen) + " (expected " + (bounded ? "at most " : "") +
                       std::to_string(expect.value) + ")");
        }
    }
    for (const auto& entry : seen_total)
        if (!expected_bins.count(entry.first))
            check.fail("unexpected: total " + std::to_string(entry.first.first) + " " +
                       std::to_string(entry.first.second));
    for (const auto& entry : shortfall) {
        if (entry.second > loss[entry.first])
            check.fail("histogram " + std::to_string(entry.first) + " lacks " + std::to_string(entry.second) +
                       " events, more than the bound of " + std::to_string(loss[entry.first]));
        else
            check.pass();
    }

    // ------------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------------
    std::map<std::string, int64_t> reg;
    for (const auto& line : observed.registers) reg[line.name] = line.value;
    for (const auto& expect : expected.registers) {
        const auto found = reg.find(expect.name);
        if (found == reg.end())
            check.fail("missing: " + format(expect));
        else if (expect.value != kUnchecked && found->second != expect.value)
            check.fail(format(RegisterLine{expect.name, found->second}) + " (expected " +
                       format(expect).substr(10 + expect.name.size()) + ")");
        else
            check.pass();
    }

    // ------------------------------------------------------------------------
    // capture records against the expected captures
    // ------------------------------------------------------------------------
    std::vector<const RecordLine*> stored, captures;
    for (const auto& line : observed.records) (line.capture ? captures : stored).push_back(&line);
    if (!captures.empty()) check.fail("observed: capture lines belong to the expectation only");
    captures.clear();
    for (const auto& line : expected.records)
        if (line.capture) captures.push_back(&line);
    std::map<uint16_t, const RecordLine*> capture_of;
    for (const RecordLine* line : captures) capture_of[line->seq] = line;

    const bool readout = !expected.registers.empty() || !captures.empty();
    const auto write_index = reg.find("CAPTURE_WRITE_INDEX");
    if (readout && write_index != reg.end()) {
        if (write_index->second != int64_t(stored.size()))
            check.fail("CAPTURE_WRITE_INDEX " + std::to_string(write_index->second) + " but " +
                       std::to_string(stored.size()) + " record lines");
        else
            check.pass();
    }

    std::map<uint16_t, int> stored_slot;
    for (size_t r = 0; r < stored.size(); ++r) {
        const RecordLine& record = *stored[r];
        const uint16_t seq = uint16_t(record.words[0] & 0xFFFF);
        const std::string where = "record " + std::to_string(record.slot) + " (codeword " + std::to_string(seq) + ")";
        std::vector<std::string> diffs;
        if (!(record.words[0] >> 31)) diffs.push_back("VALID clear");
        if (int(record.words[1] % kRing) != record.slot) diffs.push_back("RECORD_NUMBER " + std::to_string(record.words[1]));
        if (write_index != reg.end() && int64_t(record.words[1]) >= write_index->second)
            diffs.push_back("RECORD_NUMBER not below CAPTURE_WRITE_INDEX");
        if (r > 0 && sequence_difference(seq, uint16_t(stored[r - 1]->words[0] & 0xFFFF)) <= 0)
            diffs.push_back("sequence number does not increase with the slot");
        if (!stored_slot.emplace(seq, record.slot).second) diffs.push_back("codeword stored twice");
        const auto found = capture_of.find(seq);
        if (found == capture_of.end()) {
            diffs.push_back("no failed codeword of this sequence number is expected");
        } else {
            int words = 0;
            for (int w = 0; w < kRecordWords; ++w)
                if (w != 1 && record.words[size_t(w)] != found->second->words[size_t(w)]) ++words;
            if (words) diffs.push_back(std::to_string(words) + " words differ");
        }
        if (diffs.empty())
            check.pass();
        else
            check.fail(where + ": " + field_list(diffs));
    }

    // failed = stored + CAPTURE_DROPPED_BUSY + CAPTURE_DROPPED_FULL, per codeword
    std::map<uint16_t, const EventLine*> event_of;
    for (const auto& event : observed.events) event_of[event.seq] = &event;
    int64_t last_sys = kNoTime;
    for (const TimedLine* line : observed.timed_of("reset"))
        if (line->domain == "sys") last_sys = std::max(last_sys, line->time);
    std::vector<int64_t> drains;
    for (const TimedLine* line : observed.timed_of("drain")) drains.push_back(line->time);
    const auto full = reg.find("CAPTURE_DROPPED_FULL");
    const bool ring_full = full != reg.end() && full->second != 0;
    int64_t busy = 0;
    for (const auto& event : observed.events)
        if (event.capture_dropped == 1 && (last_sys == kNoTime || event.time > last_sys)) ++busy;
    const auto busy_register = reg.find("CAPTURE_DROPPED_BUSY");
    if (readout && busy_register != reg.end()) {
        if (busy_register->second != busy)
            check.fail("CAPTURE_DROPPED_BUSY " + std::to_string(busy_register->second) + " but " +
                       std::to_string(busy) + " events report the staging buffer busy");
        else
            check.pass();
    }
    for (const RecordLine* capture : captures) {
        const auto event = event_of.find(capture->seq);
        const bool dropped = event != event_of.end() && event->second->capture_dropped == 1;
        const bool kept = stored_slot.count(capture->seq) != 0;
        const std::string where = "capture of codeword " + std::to_string(capture->seq);
        if (dropped && kept) {
            check.fail(where + ": stored and reported busy");
            continue;
        }
        if (!capture->must) continue;
        if (event == event_of.end()) continue;
        if (!dropped) {
            if (kept || ring_full)
                check.pass();
            else
                check.fail(where + ": neither stored nor dropped");
            continue;
        }
        int reach = kCaptureReach;
        for (int64_t drain : drains)
            if (drain <= event->second->time && drain >= event->second->time - kDrainShareNs) reach = kCaptureReach + 1;
        bool behind = false;
        for (int d = 1; d <= reach; ++d) behind = behind || stored_slot.count(uint16_t(capture->seq - d)) != 0;
        if (behind)
            check.pass();
        else
            check.fail(where + ": dropped as busy with no record stored in the " + std::to_string(reach) +
                       " codewords before it");
    }

    if (check.report.passed + check.report.failed == 0) check.fail("nothing was compared");
    return check.report;
}

}  // namespace fh
