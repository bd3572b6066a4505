// ============================================================================
// test_scheduler.cpp
// Scheduler runs on small generated traces
// ============================================================================

#include <algorithm>

#include "evidence_table.h"
#include "generator.h"
#include "runner.h"
#include "scheduler.h"
#include "statistics.h"

using namespace fh;

namespace {

Settings clean_settings(int codewords) {
    Settings s;
    s.name = "unit";
    s.seed = 77;
    s.codewords = codewords;
    s.first_seq = 1000;
    s.snr_db = 40.0;
    s.branch[0].latency_ns = 3000;
    s.branch[1].latency_ns = 4000;
    return s;
}

const FrameLine* frame_of(const Expectation& e, uint16_t seq) {
    for (const auto& f : e.frames)
        if (f.seq == seq) return &f;
    return nullptr;
}

std::vector<JobLine> jobs_of(const Expectation& e, uint16_t seq) {
    std::vector<JobLine> out;
    for (const auto& j : e.jobs)
        if (j.seq == seq) out.push_back(j);
    return out;
}

// Replaces branch b's frame of codeword n by pure noise, so its decode fails
void spoil(Trace& trace, int n, int b, uint64_t seed) {
    Random random(seed);
    for (auto& symbol : trace.records[n].branch[b].symbols)
        symbol = pack_symbol(int(random.next() % 3000) - 1500, int(random.next() % 3000) - 1500);
    trace.records[n].branch[b].weight = 4000;
}

}  // namespace

TEST(scheduler_clean_trace) {
    const Trace trace = generate_trace(clean_settings(12), "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK_EQ(e.descs.size(), size_t(24));
    CHECK_EQ(e.frames.size(), size_t(12));
    CHECK_EQ(e.jobs.size(), size_t(12));
    for (size_t n = 0; n < e.frames.size(); ++n) {
        const FrameLine& f = e.frames[n];
        CHECK(!f.empty && f.success && f.attempts == 1 && f.iterations == 1);
        CHECK(std::equal(f.payload.begin(), f.payload.end(), trace.records[n].info.begin()));
    }
    for (const auto& d : e.descs) CHECK_EQ(d.syndrome_weight, 0);
    CHECK_EQ(e.descs[2].slot, 1);
}

TEST(scheduler_empty_frames_in_a_gap) {
    Settings s = clean_settings(20);
    s.branch[0].dead = {{8, 10}};
    s.branch[1].dead = {{8, 10}};
    s.branch[1].payload_errors = {11};
    s.branch[0].header_errors = {11};
    const Trace trace = generate_trace(s, "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK_EQ(e.frames.size(), size_t(20));
    for (int n = 8; n <= 11; ++n) {
        const FrameLine* f = frame_of(e, uint16_t(1000 + n));
        CHECK(f && f->empty && f->source == kSourceNone && f->attempts == 0);
    }
    CHECK(jobs_of(e, 1009).empty());

    // predicted reference times continue at 1,152 ticks per codeword
    const uint32_t before = e.codewords[7].reference_time;
    CHECK_EQ(time_difference(e.codewords[9].reference_time, before), 2 * 1152);
}

TEST(scheduler_reanchor_drops_overlapping_empty) {
    Settings s = clean_settings(40);
    s.branch[0].dead = {{10, 29}};
    s.branch[1].dead = {{10, 29}};
    Trace trace = generate_trace(s, "unit");
    std::vector<DescLine> descs = ideal_descriptors(trace);
    // the returning codeword arrives 700 ticks early against the prediction
    for (auto& d : descs)
        if (uint16_t(d.seq - 1000) >= 30) d.stamp = uint32_t((d.stamp - 700) & kTimeMask);
    const Expectation e = run_scheduler(trace, descs, {});
    CHECK(frame_of(e, 1028) && frame_of(e, 1028)->empty);
    CHECK(!frame_of(e, 1029));
    CHECK(frame_of(e, 1030) && !frame_of(e, 1030)->empty);
    uint32_t stamp_a30 = 0;
    for (const auto& d : descs)
        if (d.branch == 0 && d.seq == 1030) stamp_a30 = d.stamp;
    CHECK_EQ(e.codewords[30].reference_time, stamp_a30);
}

TEST(scheduler_empty_frame_needs_sixteen_ticks) {
    Settings s = clean_settings(40);
    s.branch[0].dead = {{10, 29}};
    s.branch[1].dead = {{10, 29}};
    const Trace trace = generate_trace(s, "unit");
    for (int early : {640, 641}) {
        std::vector<DescLine> descs = ideal_descriptors(trace);
        for (auto& d : descs)
            if (uint16_t(d.seq - 1000) >= 30) d.stamp = uint32_t((d.stamp - early) & kTimeMask);
        const Expectation e = run_scheduler(trace, descs, {});
        // 1,152 - 640 = 512 ticks: the empty frame ends exactly 16 ticks before
        CHECK_EQ(frame_of(e, 1029) != nullptr, early == 640);
    }
}

TEST(scheduler_retry_order_and_first_success) {
    Settings s = clean_settings(12);
    Trace trace = generate_trace(s, "unit");
    spoil(trace, 4, 0, 1);
    spoil(trace, 4, 1, 2);
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    const auto jobs = jobs_of(e, 1004);
    CHECK_EQ(jobs.size(), size_t(3));
    if (jobs.size() == 3) {
        CHECK(!jobs[0].success);
        CHECK_EQ(jobs[1].source, int(kSourceSummed));
        CHECK_EQ(jobs[2].source, jobs[0].source == kSourceA ? int(kSourceB) : int(kSourceA));
        CHECK_EQ(jobs[1].limit, std::min(8, (767 - 2 * 18 - 80) / 80));  // event 6 at one iteration
    }
    const FrameLine* f = frame_of(e, 1004);
    CHECK(f && !f->success && f->attempts == 3 && f->source == jobs[0].source);

    // spoil only the better copy: the summed retry or the other branch recovers it
    Trace single = generate_trace(s, "unit");
    spoil(single, 6, 0, 3);
    const Expectation r = run_scheduler(single, ideal_descriptors(single), {});
    const auto retry = jobs_of(r, 1006);
    const FrameLine* g = frame_of(r, 1006);
    CHECK(g && g->success && g->attempts == int(retry.size()));
    if (g) CHECK(std::equal(g->payload.begin(), g->payload.end(), single.records[6].info.begin()));
}

TEST(scheduler_skew_window) {
    Trace trace = generate_trace(clean_settings(10), "unit");
    spoil(trace, 5, 0, 4);
    std::vector<DescLine> descs = ideal_descriptors(trace);
    for (auto& d : descs)
        if (d.branch == 1 && d.seq == 1005) d.stamp = uint32_t(d.stamp + 401 - 100);
    const Expectation e = run_scheduler(trace, descs, {});
    // B's copy is 401 ticks after A's, so it is absent and there is no retry
    CHECK_EQ(jobs_of(e, 1005).size(), size_t(1));
    CHECK(e.codewords[5].present[0] && !e.codewords[5].present[1]);

    for (auto& d : descs)
        if (d.branch == 1 && d.seq == 1005) d.stamp = uint32_t(d.stamp - 1);
    const Expectation f = run_scheduler(trace, descs, {});
    CHECK(f.codewords[5].present[1]);
}

TEST(scheduler_slots_and_payload_ok) {
    Settings s = clean_settings(30);
    s.first_seq = 65530;
    s.branch[0].dead = {{2, 2}};
    s.branch[1].payload_errors = {3};
    const Trace trace = generate_trace(s, "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    // one slot per descriptor, so A's lost frame takes none
    for (const auto& d : e.descs) {
        const int n = uint16_t(d.seq - 65530);
        CHECK_EQ(d.slot, (d.branch == 0 && n > 2 ? n - 1 : n) % 21);
        CHECK_EQ(d.payload_ok, !(d.branch == 1 && n == 3));
    }
    // the perr copy is not ranked or decoded, and its figures are still checked
    CHECK(e.codewords[3].present[0] && !e.codewords[3].present[1]);
    CHECK(!frame_of(e, uint16_t(65530 + 2))->empty);
}

TEST(scheduler_receive_reset_invalidates_offset) {
    Settings s = clean_settings(30);
    s.branch[1].latency_ns = 5000;
    EventSetting reset;
    reset.codeword = 10;
    reset.time_ns = 4000;
    reset.kind = "reset";
    reset.argument = "rx_b";
    s.events.push_back(reset);
    s.branch[0].dead = {{14, 16}};
    const Trace trace = generate_trace(s, "unit");
    std::vector<DescLine> descs = ideal_descriptors(trace);
    // after the reset B's receive latency is 30 ticks longer
    for (auto& d : descs)
        if (d.branch == 1 && uint16_t(d.seq - 1000) > 10) d.stamp = uint32_t(d.stamp + 30);
    const Expectation e = run_scheduler(trace, descs, {});
    // B's frames around the reset are lost, and B reloads on its first return
    CHECK(!e.codewords[11].present[1]);
    int64_t last = -1;
    for (const auto& c : e.codewords)
        if (c.present[1] && c.index > 11 && last < 0) last = c.index;
    CHECK(last > 11);
    // B reloads its offset at codeword 13, so the timeline carried by B alone
    // from 14 to 16 stays on A's stamps
    for (const auto& c : e.codewords) CHECK_EQ(c.reference_time, descs[0].stamp + uint32_t(c.index) * 1152u);
}

TEST(scheduler_dec_reset_partition) {
    Settings s = clean_settings(40);
    EventSetting reset;
    reset.codeword = 20;
    reset.time_ns = 3500;
    reset.kind = "reset";
    reset.argument = "dec";
    s.events.push_back(reset);
    const Trace trace = generate_trace(s, "unit");
    const int64_t t = trace.records[20].t_air_ns + 3500;

    // standalone: 19 is done before the reset; A's copy of 20 was taken before
    // it and is lost, B's arrives during it and restarts the scheduler
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    const FrameLine* f19 = frame_of(e, 1019);
    CHECK(f19 && f19->success && f19->payload_checked);
    const FrameLine* f20 = frame_of(e, 1020);
    CHECK(f20 && f20->success && f20->source == kSourceB);
    CHECK(e.codewords[20].present[1] && !e.codewords[20].present[0]);
    for (const auto& d : e.model_descs) CHECK_EQ(d.removed, d.index == 20 && d.line.branch == 0);

    // expect mode: the observation says 19 was announced but its first decode
    // had not finished, so it leaves with the status written at readiness
    LineFile seen;
    seen.descs = ideal_descriptors(trace);
    auto timed = [&](const std::string& kind, int64_t time, int branch, uint16_t seq, int value) {
        TimedLine line;
        line.kind = kind;
        line.time = time;
        line.branch = branch;
        line.seq = seq;
        line.value[0] = value;
        line.domain = "dec";
        seen.timed.push_back(line);
    };
    timed("reset", t, 0, 0, 0);
    for (const auto& d : seen.descs)
        timed("pop", trace.pin_time_ns(uint16_t(d.seq - 1000), d.branch) + 300, d.branch, d.seq, 0);
    for (int n = 0; n < 40; ++n) {
        const int64_t decided = trace.pin_time_ns(size_t(n), 1) + 500;
        timed("announce", decided, 0, uint16_t(1000 + n), 0);
        if (n != 19) timed("done", decided + 3000, 0, uint16_t(1000 + n), 0);
    }
    SchedulerOptions options;
    options.observed = &seen;
    const Expectation x = run_scheduler(trace, seen.descs, options);
    const FrameLine* g19 = frame_of(x, 1019);
    CHECK(g19 && !g19->success && g19->attempts == 0 && g19->iterations == 0 && g19->payload_checked);
    CHECK(g19 && std::all_of(g19->payload.begin(), g19->payload.end(), [](uint8_t bit) { return bit == 0; }));
    CHECK(jobs_of(x, 1019).empty());
    CHECK(frame_of(x, 1020) && frame_of(x, 1020)->source == kSourceB);
    CHECK(x.errors.empty());
    for (const auto& event : x.events) CHECK(event.seq != 1019);

    // a restart on a codeword that is not the first copy taken is an error
    for (auto& line : seen.timed)
        if (line.kind == "announce" && line.seq == 1020) line.seq = 1022;
    const Expectation y = run_scheduler(trace, seen.descs, options);
    CHECK_EQ(y.errors.size(), size_t(1));
}

// Both links dead for 14 codewords, the far end back 125 us late: the empty
// frame of 24 is announced 7 us before its first copy, that of 25 4.5 us after.
Settings late_settings() {
    Settings s = clean_settings(40);
    s.branch[0].dead = {{10, 23}};
    s.branch[1].dead = {{10, 23}};
    s.air_shifts.push_back({24, 125000});
    return s;
}

TEST(scheduler_late_return_keeps_announced_empty) {
    const Trace trace = generate_trace(late_settings(), "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    for (int n = 10; n <= 24; ++n) CHECK(frame_of(e, uint16_t(1000 + n)) && frame_of(e, uint16_t(1000 + n))->empty);
    CHECK(jobs_of(e, 1024).empty());
    CHECK(frame_of(e, 1025) && !frame_of(e, 1025)->empty && frame_of(e, 1025)->success);
    for (const auto& d : e.model_descs) CHECK_EQ(d.removed, d.index == 24);
    CHECK_EQ(e.exact.size(), size_t(1));
    CHECK(e.exact.size() == 1 && e.exact[0].first == 1010 && e.exact[0].last == 1024);
    CHECK(e.errors.empty());

    // 25's copy would be the stale one with the far end 4.6 us later still
    Settings later = late_settings();
    later.air_shifts[0].ns = 129600;
    const Trace trace_later = generate_trace(later, "unit");
    const Expectation f = run_scheduler(trace_later, ideal_descriptors(trace_later), {});
    CHECK(frame_of(f, 1025) && frame_of(f, 1025)->empty);
    CHECK(frame_of(f, 1026) && !frame_of(f, 1026)->empty);
}

TEST(scheduler_dec_reset_keeps_last_announcement) {
    Settings s = late_settings();
    EventSetting reset;
    reset.codeword = 24;
    reset.time_ns = -1000;
    reset.kind = "reset";
    reset.argument = "dec";
    s.events.push_back(reset);
    const Trace trace = generate_trace(s, "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK(frame_of(e, 1024) && frame_of(e, 1024)->empty);
    CHECK(jobs_of(e, 1024).empty());
    CHECK(frame_of(e, 1025) && !frame_of(e, 1025)->empty);
    CHECK(e.errors.empty());
}

TEST(scheduler_sys_reset_frames_may_be_lost) {
    Settings s = clean_settings(30);
    EventSetting reset;
    reset.codeword = 4;
    reset.time_ns = 122500;
    reset.kind = "reset";
    reset.argument = "sys";
    s.events.push_back(reset);
    const Trace trace = generate_trace(s, "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    // codeword 4 launches 120 us after its stamp, inside the reset; jobs stay
    int maybes = 0;
    for (const auto& m : e.maybes) maybes += m.kind == "frame";
    CHECK_EQ(maybes, 1);
    CHECK(!e.maybes.empty() && e.maybes[0].seq == 1004);
    CHECK_EQ(jobs_of(e, 1004).size(), size_t(1));
}

namespace {

// Decodes code 0 with the model and code 1 as a fixed outcome, so that the
// choice of copy and code can be checked without a rate-3/4 matrix
Decoder code1_outcome(bool success) {
    return [success](const DecoderInput& channel, int limit, int code) {
        if (code == 0) return decode(channel, limit, 0);
        DecodeResult result;
        result.code = code;
        result.converged = success;
        result.iterations = success ? 2 : limit;
        result.hard.fill(1);
        return result;
    };
}

// Every codeword's B descriptor ahead of its A descriptor, each branch in order
std::vector<DescLine> b_first(std::vector<DescLine> descs) {
    std::stable_sort(descs.begin(), descs.end(), [](const DescLine& x, const DescLine& y) {
        if (x.seq != y.seq) return uint16_t(x.seq - y.seq) >= 0x8000;
        return x.branch > y.branch;
    });
    return descs;
}

void check_same(const Expectation& x, const Expectation& y) {
    CHECK_EQ(x.jobs.size(), y.jobs.size());
    for (size_t j = 0; j < std::min(x.jobs.size(), y.jobs.size()); ++j) CHECK_EQ(format(x.jobs[j]), format(y.jobs[j]));
    CHECK_EQ(x.frames.size(), y.frames.size());
    for (size_t f = 0; f < std::min(x.frames.size(), y.frames.size()); ++f)
        CHECK_EQ(format(x.frames[f]), format(y.frames[f]));
    for (size_t c = 0; c < std::min(x.codewords.size(), y.codewords.size()); ++c)
        CHECK_EQ(x.codewords[c].mismatch, y.codewords[c].mismatch);
}

}  // namespace

TEST(scheduler_code_mismatch_needs_both_copies) {
    Settings s = clean_settings(12);
    s.branch[0].payload_errors = {5};
    Trace trace = generate_trace(s, "unit");
    trace.records[5].branch[1].code = 1;
    SchedulerOptions options;
    options.decoder = code1_outcome(true);
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), options);
    CHECK(!e.codewords[5].mismatch);
    const auto jobs = jobs_of(e, 1005);
    CHECK(jobs.size() == 1 && jobs[0].source == kSourceB);
    const FrameLine* f = frame_of(e, 1005);
    CHECK(f && f->code == 1 && f->source == kSourceB);
}

TEST(scheduler_decisions_ignore_arrival_order) {
    // failures on either branch, a mismatch and a single copy, in both orders
    Settings s = clean_settings(24);
    s.branch[1].payload_errors = {9};
    Trace trace = generate_trace(s, "unit");
    spoil(trace, 3, 0, 6);
    spoil(trace, 4, 1, 7);
    spoil(trace, 6, 0, 8);
    spoil(trace, 6, 1, 9);
    trace.records[12].branch[0].code = 1;
    spoil(trace, 12, 1, 10);
    SchedulerOptions options;
    options.decoder = code1_outcome(false);
    const std::vector<DescLine> descs = ideal_descriptors(trace);
    const Expectation x = run_scheduler(trace, descs, options);
    const Expectation y = run_scheduler(trace, b_first(descs), options);
    check_same(x, y);
    // A's clean copy refutes its identifier and is decoded first with B's code
    CHECK(x.codewords[12].mismatch && x.codewords[12].decision.code == 0 && jobs_of(x, 1012).size() == 1);
    CHECK(jobs_of(x, 1006).size() == 3);
}

// ============================================================================
// Code decision
// ============================================================================

namespace {

// Both copies present, with identifiers, syndrome weights and magnitude sums
Copies mismatched(int code_a, int weight_a, int sum_a, int code_b, int weight_b, int sum_b) {
    Copies copies;
    copies.present[0] = copies.present[1] = true;
    copies.code[0] = code_a;
    copies.code[1] = code_b;
    copies.syndrome_weight[0] = weight_a;
    copies.syndrome_weight[1] = weight_b;
    copies.magnitude_sum[0] = sum_a;
    copies.magnitude_sum[1] = sum_b;
    return copies;
}

// Replaces codeword n by the all-zero word on both branches, noiseless
void zero_word(Trace& trace, int n) {
    const int x = (2 * gray_level(0, 0, 0, 0) - 15) * kLevelStep;
    trace.records[n].info.fill(0);
    for (int b = 0; b < 2; ++b)
        for (auto& symbol : trace.records[n].branch[b].symbols) symbol = pack_symbol(x, x);
}

// Code 0 stream with A naming code 1 at codeword 3 (refuted) and at the
// all-zero codeword 8 (no evidence)
Trace evidence_trace(Settings s) {
    Trace trace = generate_trace(s, "unit");
    trace.records[3].branch[0].code = 1;
    zero_word(trace, 8);
    trace.records[8].branch[0].code = 1;
    return trace;
}

int decided_code(const Expectation& e, uint16_t seq) {
    for (const auto& here : e.codewords)
        if (here.seq == seq) return here.decision.code;
    return -1;
}

const int64_t* register_value(const StatisticsExpectation& stats, const std::string& name) {
    for (const auto& line : stats.registers)
        if (line.name == name) return &line.value;
    return nullptr;
}

}  // namespace

TEST(decision_row_x_consistent_y_not) {
    CodeState state;
    const CodeDecision d = state.decide(mismatched(0, 10, 32000, 1, 288, 30000));
    CHECK(d.mismatch && !d.no_evidence);
    CHECK_EQ(d.code, 0);
    CHECK_EQ(d.cleaner, 0);
    CHECK(d.consistent[0] && !d.consistent[1]);
    CHECK_EQ(d.overruled, 1);
    CHECK(state.last() == std::optional<int>(0));
}

TEST(decision_row_x_not_consistent) {
    // Y consistent or not, the code is Y's
    for (int weight_y : {5, 280}) {
        CodeState state;
        const CodeDecision d = state.decide(mismatched(1, weight_y, 30000, 0, 300, 32000));
        CHECK(d.mismatch && !d.no_evidence);
        CHECK_EQ(d.cleaner, 1);
        CHECK(!d.consistent[1]);
        CHECK_EQ(d.consistent[0], weight_y == 5);
        CHECK_EQ(d.code, 1);
        CHECK_EQ(d.overruled, 1);
        CHECK(state.last() == std::optional<int>(1));
    }
}

TEST(decision_row_both_consistent) {
    CodeState state;
    // unset: A's identifier, and the state stays unset
    CodeDecision d = state.decide(mismatched(1, 0, 20000, 0, 0, 20000));
    CHECK(d.no_evidence && d.consistent[0] && d.consistent[1]);
    CHECK_EQ(d.code, 1);
    CHECK_EQ(d.overruled, 1);
    CHECK(!state.last());

    // set by an evidence row: the last decided code
    state.decide(mismatched(1, 300, 30000, 0, 2, 30000));
    CHECK(state.last() == std::optional<int>(0));
    d = state.decide(mismatched(1, 0, 20000, 0, 0, 20000));
    CHECK(d.no_evidence);
    CHECK_EQ(d.code, 0);
    CHECK_EQ(d.overruled, 0);
    CHECK(state.last() == std::optional<int>(0));

    state.unset();
    CHECK_EQ(state.decide(mismatched(1, 0, 20000, 0, 0, 20000)).code, 1);
}

TEST(decision_tie_takes_a_as_cleaner) {
    CodeState state;
    CodeDecision d = state.decide(mismatched(0, 300, 32000, 1, 0, 32000));
    CHECK_EQ(d.cleaner, 0);
    CHECK_EQ(d.code, 1);
    d = state.decide(mismatched(0, 300, 32000, 1, 0, 32001));
    CHECK_EQ(d.cleaner, 1);
    CHECK_EQ(d.code, 1);
}

TEST(decision_of_agreeing_and_single_copies) {
    CodeState state;
    state.decide(mismatched(0, 300, 32000, 1, 0, 32000));
    Copies copies = mismatched(1, 300, 25000, 1, 500, 1000);
    CodeDecision d = state.decide(copies);
    CHECK(!d.mismatch && !d.no_evidence && !d.consistent[0] && !d.consistent[1]);
    CHECK_EQ(d.code, 1);
    CHECK_EQ(d.identifier[0], 1);
    CHECK_EQ(d.identifier[1], 1);
    CHECK_EQ(d.overruled, -1);
    copies.present[0] = false;
    copies.code[1] = 0;
    d = state.decide(copies);
    CHECK_EQ(d.code, 0);
    CHECK_EQ(d.identifier[0], 0);
    CHECK_EQ(d.overruled, -1);
    CHECK(state.last() == std::optional<int>(1));
}

TEST(decision_thresholds_by_quality_bin) {
    CHECK_EQ(evidence::quality_bin(0), 0);
    CHECK_EQ(evidence::quality_bin(2047), 0);
    CHECK_EQ(evidence::quality_bin(2048), 1);
    CHECK_EQ(evidence::quality_bin(34560), evidence::QUALITY_BINS - 1);
    for (int code = 0; code < 2; ++code)
        for (int modulation = 0; modulation < evidence::MODULATIONS; ++modulation)
            for (int bin = 0; bin < evidence::QUALITY_BINS; ++bin) {
                const int threshold = evidence::THRESHOLD[code][modulation][bin];
                CHECK(threshold > 0 && threshold < 1024);
                CHECK(evidence::consistent(code, modulation, threshold - 1, bin << evidence::QUALITY_SHIFT));
                CHECK(!evidence::consistent(code, modulation, threshold, bin << evidence::QUALITY_SHIFT));
            }
}

TEST(scheduler_decided_code_attempts) {
    // A names the other code and is the cleaner copy: A first with B's code,
    // then the summed LLRs and B, all with B's code, in slots 0, 1 and 2
    Settings s = clean_settings(12);
    s.branch[1].snr_offset_db = -10;
    Trace trace = generate_trace(s, "unit");
    trace.records[5].branch[0].code = 1;
    // every attempt on codeword 5 fails, every other one converges at once
    const ChannelLlr a = trace_llr(trace, 5, 0), b = trace_llr(trace, 5, 1);
    const std::vector<DecoderInput> failing = {combine(kSourceA, &a, nullptr), combine(kSourceSummed, &a, &b),
                                               combine(kSourceB, nullptr, &b)};
    SchedulerOptions options;
    options.decoder = [failing](const DecoderInput& channel, int limit, int code) {
        DecodeResult result;
        result.code = code;
        result.converged = std::find(failing.begin(), failing.end(), channel) == failing.end();
        result.iterations = result.converged ? 1 : limit;
        return result;
    };
    for (bool b_first_order : {false, true}) {
        const std::vector<DescLine> descs = b_first_order ? b_first(ideal_descriptors(trace)) : ideal_descriptors(trace);
        const Expectation e = run_scheduler(trace, descs, options);
        const CodewordOutcome& here = e.codewords[5];
        CHECK(here.mismatch && !here.decision.no_evidence);
        CHECK_EQ(here.decision.cleaner, 0);
        CHECK_EQ(here.decision.code, 0);
        CHECK_EQ(here.decision.overruled, 0);
        const auto jobs = jobs_of(e, 1005);
        CHECK_EQ(jobs.size(), size_t(3));
        for (size_t j = 0; j < jobs.size(); ++j) {
            CHECK_EQ(jobs[j].attempt, int(j));
            CHECK_EQ(jobs[j].code, 0);
        }
        if (jobs.size() == 3) {
            CHECK_EQ(jobs[0].source, int(kSourceA));
            CHECK_EQ(jobs[1].source, int(kSourceSummed));
            CHECK_EQ(jobs[2].source, int(kSourceB));
        }
        const FrameLine* f = frame_of(e, 1005);
        CHECK(f && f->mismatch && !f->no_evidence && f->code == 0 && f->attempts == 3);
    }
}

TEST(scheduler_clean_copy_with_wrong_identifier) {
    // the right-code copy faded and the wrong-code copy clean: the clean copy
    // is decoded first, with the right code, and succeeds
    Settings s = clean_settings(12);
    s.branch[1].snr_offset_db = -14;
    Trace trace = generate_trace(s, "unit");
    trace.records[5].branch[0].code = 1;
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    const FrameLine* f = frame_of(e, 1005);
    CHECK(f && f->success && f->source == kSourceA && f->code == 0 && f->attempts == 1 && f->mismatch);
    if (f) CHECK(std::equal(f->payload.begin(), f->payload.end(), trace.records[5].info.begin()));
}

TEST(scheduler_no_evidence_takes_the_last_decided_code) {
    const Trace trace = evidence_trace(clean_settings(12));
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK_EQ(decided_code(e, 1003), 0);
    CHECK(!e.codewords[3].decision.no_evidence);
    const CodewordOutcome& zero = e.codewords[8];
    CHECK(zero.mismatch && zero.decision.no_evidence && zero.decision.consistent[0] && zero.decision.consistent[1]);
    CHECK_EQ(zero.decision.code, 0);
    const FrameLine* f = frame_of(e, 1008);
    CHECK(f && f->no_evidence && f->mismatch && f->code == 0 && f->success);
    CHECK(e.errors.empty());
}

TEST(scheduler_unset_after_power_up) {
    Trace trace = evidence_trace(clean_settings(12));
    trace.records[3].branch[0].code = 0;
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK(e.codewords[8].decision.no_evidence);
    CHECK_EQ(decided_code(e, 1008), 1);
    const FrameLine* f = frame_of(e, 1008);
    CHECK(f && f->no_evidence && f->code == 1);
}

TEST(scheduler_unset_after_dec_reset) {
    Settings s = clean_settings(12);
    EventSetting reset;
    reset.codeword = 5;
    reset.time_ns = 3500;
    reset.kind = "reset";
    reset.argument = "dec";
    s.events.push_back(reset);
    const Expectation e = run_scheduler(evidence_trace(s), ideal_descriptors(evidence_trace(s)), {});
    CHECK_EQ(decided_code(e, 1003), 0);
    CHECK_EQ(decided_code(e, 1008), 1);
    CHECK(e.errors.empty());
}

TEST(scheduler_unset_after_outage) {
    // both links dead over 5 and 6: a timeout, so the outage state
    Settings dead = clean_settings(12);
    dead.branch[0].dead = {{5, 6}};
    dead.branch[1].dead = {{5, 6}};
    const Trace outage = evidence_trace(dead);
    const Expectation e = run_scheduler(outage, ideal_descriptors(outage), {});
    CHECK(frame_of(e, 1005) && frame_of(e, 1005)->empty);
    CHECK_EQ(decided_code(e, 1008), 1);
    CHECK(e.errors.empty());

    // both copies of 5 and 6 with a bad CRC: both branches known, so a gap
    // and no outage
    Settings damaged = clean_settings(12);
    damaged.branch[0].payload_errors = {5, 6};
    damaged.branch[1].payload_errors = {5, 6};
    const Trace gap = evidence_trace(damaged);
    const Expectation g = run_scheduler(gap, ideal_descriptors(gap), {});
    CHECK(frame_of(g, 1005) && frame_of(g, 1005)->empty);
    CHECK_EQ(decided_code(g, 1008), 0);

    // one branch dead and the other damaged: only one branch known, a timeout
    Settings half = clean_settings(12);
    half.branch[0].dead = {{5, 6}};
    half.branch[1].payload_errors = {5, 6};
    const Trace one = evidence_trace(half);
    CHECK_EQ(decided_code(run_scheduler(one, ideal_descriptors(one), {}), 1008), 1);
}

TEST(scheduler_unset_after_late_copies) {
    // both copies of 7 taken 9 us late against the prediction: the scheduler
    // times 7 out before they arrive and re-anchors on them
    const Trace trace = evidence_trace(clean_settings(12));
    for (int64_t delay : {0, 9000}) {
        LineFile seen;
        seen.descs = ideal_descriptors(trace);
        for (const DescLine& desc : seen.descs) {
            TimedLine pop;
            pop.kind = "pop";
            pop.branch = desc.branch;
            pop.seq = desc.seq;
            pop.time = trace.pin_time_ns(size_t(desc.seq - 1000), desc.branch) + 300 + (desc.seq == 1007 ? delay : 0);
            seen.timed.push_back(pop);
        }
        SchedulerOptions options;
        options.observed = &seen;
        const Expectation e = run_scheduler(trace, seen.descs, options);
        CHECK(frame_of(e, 1007) && !frame_of(e, 1007)->empty);
        CHECK_EQ(decided_code(e, 1008), delay ? 1 : 0);
    }
}

TEST(scheduler_overruled_count) {
    // B named the other code at 2 and 9, A at 3 and at the all-zero 8
    Trace trace = evidence_trace(clean_settings(12));
    trace.records[2].branch[1].code = 1;
    trace.records[9].branch[1].code = 1;
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK_EQ(e.codewords[2].decision.overruled, 1);
    CHECK_EQ(e.codewords[3].decision.overruled, 0);
    CHECK_EQ(e.codewords[8].decision.overruled, 0);
    CHECK_EQ(e.codewords[9].decision.overruled, 1);

    LineFile seen;
    const int64_t* count = register_value(expect_statistics(trace, e, seen), "OVERRULED_COUNT");
    CHECK(count && *count == (int64_t(2) << 16 | 2));

    // a clk_dec reset line between 3 and 8 clears the first two
    TimedLine reset;
    reset.kind = "reset";
    reset.domain = "dec";
    reset.time = (e.codewords[3].announce_ns + e.codewords[8].announce_ns) / 2;
    seen.timed.push_back(reset);
    count = register_value(expect_statistics(trace, e, seen), "OVERRULED_COUNT");
    CHECK(count && *count == (int64_t(1) << 16 | 1));

    // the count is read before the readout's own clk_dec reset
    const LineFile ideal = ideal_observation(trace, e);
    count = register_value(expect_statistics(trace, e, ideal), "OVERRULED_COUNT");
    CHECK(count && *count == (int64_t(2) << 16 | 2));

    // a readout line ahead of the reset line leaves the reset uncounted
    LineFile late = seen;
    TimedLine marker;
    marker.kind = "readout";
    marker.time = reset.time - 1;
    late.timed.push_back(marker);
    count = register_value(expect_statistics(trace, e, late), "OVERRULED_COUNT");
    CHECK(count && *count == (int64_t(2) << 16 | 2));

    // a decision within 0.5 us of the reset is not predicted
    seen.timed.back().time = e.codewords[8].announce_ns + 100;
    count = register_value(expect_statistics(trace, e, seen), "OVERRULED_COUNT");
    CHECK(count && *count == kUnchecked);
}

TEST(scheduler_overruled_count_saturates) {
    Expectation e;
    e.codewords.resize(70000);
    for (size_t c = 0; c < e.codewords.size(); ++c) {
        CodewordOutcome& here = e.codewords[c];
        here.empty = false;
        here.event_expected = false;
        here.announce_ns = int64_t(c) * 11520;
        here.decision.mismatch = true;
        here.decision.overruled = c < 65540 ? 0 : 1;
    }
    const int64_t* count = register_value(expect_statistics(Trace{}, e, LineFile{}), "OVERRULED_COUNT");
    CHECK(count && *count == (int64_t(4460) << 16 | 0xFFFF));
}

TEST(scheduler_capture_word_10) {
    const Trace trace = evidence_trace(clean_settings(12));
    Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});

    // refuted identifier on A, B consistent, A the cleaner on a tie
    uint32_t word = capture_record(trace, e, e.codewords[3])[10];
    CHECK_EQ(word & 0xF, 1u);
    CHECK_EQ((word >> 4) & 0xF, 0u);
    CHECK_EQ((word >> 8) & 0xF, 0u);
    CHECK_EQ((word >> 12) & 0xF, 0x4u);
    CodewordOutcome cleaner_b = e.codewords[3];
    cleaner_b.decision.cleaner = 1;
    CHECK_EQ((capture_record(trace, e, cleaner_b)[10] >> 12) & 0xF, 0xCu);

    // no evidence, both consistent
    word = capture_record(trace, e, e.codewords[8])[10];
    CHECK_EQ(word, 0x1u | 0x7u << 12);
    CHECK_EQ((capture_record(trace, e, e.codewords[8])[0] >> 24) & 0xF, 0u);

    // copies that agree on code 1, then B alone: identifiers and code only
    CodewordOutcome agree = e.codewords[4];
    agree.decision = CodeDecision{};
    agree.decision.identifier[0] = agree.decision.identifier[1] = 1;
    agree.attempts[0].code = 1;
    CHECK_EQ(capture_record(trace, e, agree)[10], 0x111u);
    agree.decision.identifier[0] = 0;
    agree.present[0] = false;
    agree.desc[0] = -1;
    CHECK_EQ(capture_record(trace, e, agree)[10], 0x110u);
}

// ============================================================================
// Adaptive modulation
// ============================================================================

namespace {

// Both copies of codeword n at modulations[n], announcing n + 1's, with the
// air times spaced by each codeword's own period
void set_modulations(Trace& trace, const std::vector<int>& modulations) {
    int64_t t = trace.records[0].t_air_ns;
    for (size_t n = 0; n < trace.records.size(); ++n) {
        if (n > 0) t += 10 * period_ticks(modulations[n]);
        trace.records[n].t_air_ns = t;
        trace.records[n].modulation = modulations[n];
        for (int b = 0; b < 2; ++b) {
            trace.records[n].branch[b].modulation = modulations[n];
            trace.records[n].branch[b].next_modulation = modulations[std::min(n + 1, modulations.size() - 1)];
        }
    }
}

// Branch b's front-end reads codeword n as the given modulation: its frame
// starts with the air frame and ends after its own period
void misread(Trace& trace, std::vector<DescLine>& descs, int n, int b, int modulation) {
    BranchRecord& record = trace.records[size_t(n)].branch[b];
    const int shift = period_ticks(modulation) - period_ticks(record.modulation);
    record.modulation = modulation;
    for (auto& d : descs)
        if (d.branch == b && d.seq == trace.records[size_t(n)].seq) {
            d.stamp = uint32_t((int64_t(d.stamp) + shift) & kTimeMask);
            d.modulation = modulation;
        }
}

Copies profiles(int modulation_a, int code_a, int weight_a, int modulation_b, int code_b, int weight_b) {
    Copies copies;
    copies.present[0] = copies.present[1] = true;
    copies.modulation[0] = modulation_a;
    copies.modulation[1] = modulation_b;
    copies.code[0] = code_a;
    copies.code[1] = code_b;
    copies.syndrome_weight[0] = weight_a;
    copies.syndrome_weight[1] = weight_b;
    // 256-QAM copies in bin 15, where a weight of 300 is refuted, and the
    // others in bin 0, where every copy is consistent
    for (int b = 0; b < 2; ++b) copies.magnitude_sum[b] = copies.modulation[b] == 0 ? 32000 : 1000;
    return copies;
}

}  // namespace

TEST(profile_decision_copy_consistent_alone) {
    // a 256-QAM copy that fails 300 checks in bin 15 is refuted, and the
    // 64-QAM copy, consistent at M + 1, decides with evidence
    CodeState state;
    CodeDecision d = state.decide(profiles(0, 0, 300, 1, 0, 300));
    CHECK(d.mismatch && d.modulation_mismatch && !d.no_evidence);
    CHECK_EQ(d.decided, 1);
    CHECK(d.modulation == 1 && d.code == 0);
    CHECK(d.modulation_overruled == 0 && d.overruled == -1);
    CHECK(state.last_profile() && *state.last_profile() == (Profile{1, 0}));

    d = state.decide(profiles(1, 1, 300, 0, 0, 300));
    CHECK(!d.no_evidence && d.decided == 0 && d.modulation == 1 && d.code == 1);
    CHECK(d.modulation_overruled == 1 && d.overruled == 1);
    CHECK(*state.last_profile() == (Profile{1, 1}));
}

TEST(profile_decision_without_evidence) {
    CodeState state;
    // unset: A's profile, and the register stays unset
    CodeDecision d = state.decide(profiles(2, 0, 10, 1, 0, 10));
    CHECK(d.no_evidence && d.decided == 0 && d.modulation == 2);
    CHECK(!state.last_profile());

    // the copy whose profile equals the last decided one
    state.decide(profiles(0, 0, 300, 1, 0, 300));
    d = state.decide(profiles(2, 0, 10, 1, 0, 10));
    CHECK(d.no_evidence && d.decided == 1 && d.modulation == 1 && d.modulation_overruled == 0);
    // a copy consistent alone decides again
    d = state.decide(profiles(0, 0, 300, 1, 0, 10));
    CHECK(!d.no_evidence && d.decided == 1);
    d = state.decide(profiles(2, 1, 10, 3, 0, 10));
    CHECK(d.no_evidence && d.decided == 0);
    CHECK(*state.last_profile() == (Profile{1, 0}));

    // equal modulations without evidence take the last profile's code
    d = state.decide(profiles(2, 1, 10, 2, 0, 10));
    CHECK(d.no_evidence && !d.modulation_mismatch && d.code == 0 && d.modulation == 2 && d.overruled == 0);
}

TEST(scheduler_misread_modulation_matched_on_start_time) {
    // 16-QAM stream; B reads codeword 5 as 256-QAM, so its stamp comes 1,152
    // ticks early. Matched on start times the copies stay together, A's
    // right copy is decided without evidence, and B is the only retry, in
    // slot 2. RT comes from B's shorter period, and codeword 6, which starts
    // where A's period ends, moves the launch to A's end.
    Trace trace = generate_trace(clean_settings(12), "unit");
    set_modulations(trace, std::vector<int>(12, 2));
    spoil(trace, 5, 0, 11);
    std::vector<DescLine> descs = ideal_descriptors(trace);
    misread(trace, descs, 5, 1, 0);
    const Expectation e = run_scheduler(trace, descs, {});
    const CodewordOutcome& here = e.codewords[5];
    CHECK(here.present[0] && here.present[1]);
    CHECK(here.decision.modulation_mismatch && here.decision.no_evidence && here.decision.decided == 0);
    CHECK(here.modulation == 2 && here.decision.modulation_overruled == 1 && here.decision.overruled == -1);
    CHECK_EQ(here.reference_branch, 1);
    CHECK_EQ(time_difference(here.reference_time, e.codewords[4].reference_time), 1152);
    CHECK_EQ(here.defer_ticks, 1152);
    CHECK_EQ(here.deferred_ns, 11520);
    CHECK_EQ(here.launch_ns(), e.codewords[4].launch_ns() + 23040);
    const auto jobs = jobs_of(e, 1005);
    CHECK(jobs.size() == 2 && jobs[0].source == kSourceA && jobs[1].attempt == 2 && jobs[1].source == kSourceB);
    const FrameLine* f = frame_of(e, 1005);
    CHECK(f && f->mismatch && f->no_evidence && f->modulation == 2 && f->source == kSourceB && f->success);
    // B's copy is overruled, so the event carries no syndrome of it
    for (const EventLine& event : e.events)
        if (event.seq == 1005) CHECK(event.outcome == 2 && event.modulation == 2 && event.syndrome[1] == kNoSyndrome);
    // the codewords after it keep their timeline
    CHECK_EQ(time_difference(e.codewords[6].reference_time, here.reference_time), 3456);
    CHECK_EQ(e.codewords[6].deferred_ns, 0);
}

TEST(scheduler_misread_longer_without_evidence_never_delays) {
    // 256-QAM stream; both copies of 4 announce 16-QAM, and A reads codeword
    // 5 as 16-QAM, ending 1,152 ticks late. Without evidence A's copy of the
    // announced modulation is decided, but RT comes from B's shorter period,
    // and codeword 6, which B delivers where B's period ends, leaves the
    // launch there.
    Trace trace = generate_trace(clean_settings(12), "unit");
    set_modulations(trace, std::vector<int>(12, 0));
    for (int b = 0; b < 2; ++b) {
        trace.records[4].branch[b].next_modulation = 2;
        spoil(trace, 5, b, 21 + uint64_t(b));
    }
    std::vector<DescLine> descs = ideal_descriptors(trace);
    misread(trace, descs, 5, 0, 2);
    trace.records[5].branch[0].symbols.resize(576, pack_symbol(0, 0));
    const Expectation e = run_scheduler(trace, descs, {});
    const CodewordOutcome& here = e.codewords[5];
    CHECK(here.present[0] && here.present[1]);
    CHECK(here.decision.modulation_mismatch && here.decision.no_evidence);
    CHECK_EQ(here.reference_branch, 1);
    CHECK_EQ(time_difference(here.reference_time, e.codewords[4].reference_time), 1152);
    CHECK_EQ(here.defer_ticks, 1152);
    CHECK_EQ(here.deferred_ns, 0);
    CHECK_EQ(time_difference(e.codewords[6].reference_time, here.reference_time), 1152);
}

TEST(scheduler_misread_to_a_longer_period_is_absent) {
    // 256-QAM stream; B reads codeword 5 as QPSK and ends 3,456 ticks late
    Trace trace = generate_trace(clean_settings(12), "unit");
    set_modulations(trace, std::vector<int>(12, 0));
    std::vector<DescLine> descs = ideal_descriptors(trace);
    misread(trace, descs, 5, 1, 3);
    const Expectation e = run_scheduler(trace, descs, {});
    CHECK(e.codewords[5].present[0] && !e.codewords[5].present[1]);
    CHECK(!e.codewords[5].mismatch && e.codewords[5].modulation == 0);
}

TEST(scheduler_announcement_after_a_gap) {
    // codeword 4 announces 64-QAM, 5 is lost on both branches, and 6 on
    // arrives at 64-QAM: 5 is predicted at RT(4) + 1,536, and every codeword
    // after it at the period of that announcement
    Settings s = clean_settings(12);
    s.branch[0].dead = {{5, 5}};
    s.branch[1].dead = {{5, 5}};
    Trace trace = generate_trace(s, "unit");
    std::vector<int> modulations(12, 1);
    for (int n = 0; n <= 4; ++n) modulations[size_t(n)] = 0;
    set_modulations(trace, modulations);
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    const CodewordOutcome& hole = e.codewords[5];
    CHECK(hole.empty && hole.kept);
    CHECK_EQ(time_difference(hole.reference_time, e.codewords[4].reference_time), 1536);
    CHECK(e.codewords[6].present[0] && e.codewords[6].present[1] && !e.codewords[6].mismatch);
    CHECK_EQ(time_difference(e.codewords[6].reference_time, hole.reference_time), 1536);
    const FrameLine* f = frame_of(e, 1006);
    CHECK(f && f->modulation == 1 && !f->mismatch);
}

TEST(scheduler_two_codeword_loss_predicted_by_last_period) {
    // QPSK throughout, 5 and 6 lost on both branches: both empty frames are
    // kept, 4,608 ticks apart (an unannounced codeword takes the last period)
    Settings s = clean_settings(12);
    s.branch[0].dead = {{5, 6}};
    s.branch[1].dead = {{5, 6}};
    Trace trace = generate_trace(s, "unit");
    set_modulations(trace, std::vector<int>(12, 3));
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK(e.codewords[5].empty && e.codewords[5].kept && e.codewords[6].empty && e.codewords[6].kept);
    CHECK_EQ(time_difference(e.codewords[6].reference_time, e.codewords[5].reference_time), 4608);
    CHECK_EQ(time_difference(e.codewords[7].reference_time, e.codewords[6].reference_time), 4608);
}
