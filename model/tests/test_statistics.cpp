// ============================================================================
// test_statistics.cpp
// Statistics events, windows, totals and capture records
// ============================================================================

#include <algorithm>
#include <map>
#include <sstream>

#include "generator.h"
#include "runner.h"
#include "scheduler.h"
#include "statistics.h"

using namespace fh;

namespace {

Settings small_settings(int codewords) {
    Settings s;
    s.name = "unit";
    s.seed = 91;
    s.codewords = codewords;
    s.first_seq = 500;
    s.snr_db = 40.0;
    s.branch[0].latency_ns = 3000;
    s.branch[1].latency_ns = 3600;
    return s;
}

TimedLine timed(const std::string& kind, int64_t time, int a = 0, int b = 0, int c = 0) {
    TimedLine line;
    line.kind = kind;
    line.time = time;
    line.value[0] = a;
    line.value[1] = b;
    line.value[2] = c;
    return line;
}

EventLine event_line(uint16_t seq, int outcome, int iterations, int64_t time) {
    EventLine event;
    event.seq = seq;
    event.outcome = outcome;
    event.decoded = outcome < 4;
    event.iterations = iterations;
    event.time = time;
    return event;
}

int64_t total(const StatisticsExpectation& s, int h, int bin) {
    for (const auto& line : s.totals)
        if (line.histogram == h && line.bin == bin) return line.value;
    return -1;
}

Attempt attempt(int source, bool converged, int iterations, int64_t done) {
    Attempt a;
    a.source = source;
    a.result.converged = converged;
    a.result.iterations = iterations;
    a.done_ns = done;
    return a;
}

}  // namespace

TEST(statistics_bin_is_signed_and_clamped) {
    CHECK_EQ(histogram_bin(0, 0, {2, 0}), 0);
    CHECK_EQ(histogram_bin(0, 1, {2, 0}), 0);
    CHECK_EQ(histogram_bin(0, 15, {2, 0}), 13);
    CHECK_EQ(histogram_bin(4, 100, {40, 2}), 15);
    CHECK_EQ(histogram_bin(4, 384, {0, 3}), 48);
    CHECK_EQ(histogram_bin(4, 576, {0, 4}), 36);
    CHECK_EQ(histogram_bin(4, 576, {0, kResetShift[4]}), 63);
    CHECK_EQ(histogram_bin(2, 24, {0, 0}), 15);
    CHECK_EQ(histogram_bin(3, 3, {1, 1}), 1);
    CHECK_EQ(histogram_bin(3, 4, {0, 0}), 4);
}

TEST(statistics_windows_return_to_reset_values) {
    LineFile seen;
    seen.timed.push_back(timed("window", 1000, 4, 40, 2));
    seen.timed.push_back(timed("window", 3000, 0, 5, 1));
    const WindowPlan plan(seen, {{2000, "sys"}, {500, "dec"}});
    CHECK(plan.at(4, 999) == (Window{0, 3}));
    CHECK(plan.at(4, 1000) == (Window{40, 2}));
    CHECK(plan.at(4, 2000) == (Window{0, 3}));
    CHECK(plan.at(0, 2999) == (Window{0, 0}));
    CHECK(plan.at(0, 3000) == (Window{5, 1}));
}

TEST(statistics_event_fields) {
    CodewordOutcome here;
    here.seq = 7;
    here.empty = false;
    here.present[0] = here.present[1] = true;
    here.desc[0] = 0;
    here.desc[1] = 1;
    std::vector<DescLine> descs(2);
    descs[0].syndrome_weight = 30;
    descs[1].syndrome_weight = 44;

    // first decode passed
    here.attempts = {attempt(kSourceB, true, 3, 100)};
    EventLine e = codeword_event(here, descs);
    CHECK_EQ(e.outcome, 0);
    CHECK_EQ(e.iterations, 3);
    CHECK_EQ(e.syndrome[0], 30);
    CHECK_EQ(e.syndrome[1], 44);
    CHECK_EQ(e.capture_dropped, 0);

    // the summed retry passed, the other branch's retry ran after it
    here.attempts = {attempt(kSourceB, false, 8, 100), attempt(kSourceSummed, true, 2, 200),
                     attempt(kSourceA, false, 2, 300)};
    e = codeword_event(here, descs);
    CHECK_EQ(e.outcome, 1);
    CHECK_EQ(e.iterations, 10);

    // the other branch's retry finished first, and still only the attempts up
    // to the kept one count
    here.attempts[2].done_ns = 150;
    e = codeword_event(here, descs);
    CHECK_EQ(e.outcome, 1);
    CHECK_EQ(e.iterations, 10);

    // only the other branch passed
    here.attempts = {attempt(kSourceB, false, 8, 100), attempt(kSourceSummed, false, 2, 200),
                     attempt(kSourceA, true, 1, 300)};
    e = codeword_event(here, descs);
    CHECK_EQ(e.outcome, 2);
    CHECK_EQ(e.iterations, 11);

    // every attempt failed, and B was absent
    here.present[1] = false;
    here.attempts = {attempt(kSourceA, false, 8, 100)};
    e = codeword_event(here, descs);
    CHECK_EQ(e.outcome, 3);
    CHECK_EQ(e.iterations, 8);
    CHECK_EQ(e.syndrome[1], kNoSyndrome);
    CHECK_EQ(e.capture_dropped, kUnchecked);

    // an empty frame
    CodewordOutcome hole;
    hole.seq = 8;
    e = codeword_event(hole, descs);
    CHECK_EQ(e.outcome, 4);
    CHECK_EQ(e.decoded, 0);
    CHECK_EQ(e.syndrome[0], kNoSyndrome);
}

TEST(statistics_totals_follow_window_lines_and_sys_reset) {
    Trace trace;
    Expectation expect;
    LineFile seen;
    seen.timed.push_back(timed("window", 10000, 3, 0, 1));
    seen.timed.push_back(timed("ready", 1));
    for (const EventLine& e : {event_line(1, 0, 1, 5000), event_line(2, 3, 24, 20000), event_line(3, 4, 0, 30000)}) {
        EventLine expected = e;
        expected.time = kNoTime;
        expect.events.push_back(expected);
        seen.events.push_back(e);
    }
    StatisticsExpectation s = expect_statistics(trace, expect, seen);
    CHECK(s.errors.empty());
    CHECK_EQ(total(s, 3, 0), 1);
    CHECK_EQ(total(s, 3, 1), 1);
    CHECK_EQ(total(s, 3, 2), 1);
    CHECK_EQ(total(s, 2, 1), 1);
    CHECK_EQ(total(s, 2, 15), 1);

    // a clk_sys reset clears what was binned before it and restores the window
    expect.resets.push_back({25000, "sys"});
    s = expect_statistics(trace, expect, seen);
    CHECK_EQ(total(s, 3, 0), 0);
    CHECK_EQ(total(s, 3, 1), 0);
    CHECK_EQ(total(s, 3, 4), 1);
    CHECK_EQ(total(s, 2, 15), 0);
}

TEST(statistics_open_event_takes_the_observed_side) {
    Trace trace;
    Expectation expect;
    LineFile seen;
    seen.timed.push_back(timed("window", 10000, 3, 3, 0));
    seen.timed.push_back(timed("ready", 1));
    EventLine e = event_line(1, 3, 8, 9800);
    seen.events.push_back(e);
    e.time = kNoTime;
    expect.events.push_back(e);

    // binned in the old window, bin 3, or in the new one, bin 0
    StatisticsExpectation s = expect_statistics(trace, expect, seen);
    CHECK_EQ(total(s, 3, 3), 1);
    for (int bin = 0; bin < 8; ++bin) seen.totals.push_back({3, bin, bin == 0 ? 1 : 0});
    for (int h : {2, 4})
        for (int bin = 0; bin < kHistogramBins[h]; ++bin) seen.totals.push_back({h, bin, 0});
    for (auto& line : seen.totals)
        if (line.histogram == 2 && line.bin == 8) line.value = 1;
    // a loss of profile 0 in its data and loss bins
    for (int bin = 0; bin < kHistogramBins[kProfileTotals]; ++bin)
        seen.totals.push_back({kProfileTotals, bin, bin == 0 || bin == 3 ? 1 : 0});
    s = expect_statistics(trace, expect, seen);
    CHECK_EQ(total(s, 3, 0), 1);
    CHECK_EQ(total(s, 3, 3), 0);
}

TEST(statistics_offset_written_before_the_shift) {
    Trace trace;
    Expectation expect;
    LineFile seen;
    seen.timed.push_back(timed("window", 10000, 3, 2, 1));
    seen.timed.push_back(timed("ready", 1));
    EventLine e = event_line(1, 3, 8, 9300);
    seen.events.push_back(e);
    e.time = kNoTime;
    expect.events.push_back(e);

    // binned 0.2 to 0.7 us before the shift write: old window, bin 3, or new
    // offset with the old shift, bin 1
    for (int bin = 0; bin < 8; ++bin) seen.totals.push_back({3, bin, bin == 1 ? 1 : 0});
    for (int h : {2, 4})
        for (int bin = 0; bin < kHistogramBins[h]; ++bin) seen.totals.push_back({h, bin, h == 2 && bin == 8 ? 1 : 0});
    for (int bin = 0; bin < kHistogramBins[kProfileTotals]; ++bin)
        seen.totals.push_back({kProfileTotals, bin, bin == 0 || bin == 3 ? 1 : 0});
    StatisticsExpectation s = expect_statistics(trace, expect, seen);
    CHECK_EQ(total(s, 3, 1), 1);
    CHECK_EQ(total(s, 3, 3), 0);

    // two bins away from both is never chosen
    for (auto& line : seen.totals)
        if (line.histogram == 3) line.value = line.bin == 0 ? 1 : 0;
    s = expect_statistics(trace, expect, seen);
    CHECK_EQ(total(s, 3, 0), 0);
}

TEST(statistics_llr_frames_and_loss_bound) {
    Settings settings = small_settings(6);
    EventSetting reset;
    reset.codeword = 3;
    reset.time_ns = -4000;
    reset.kind = "reset";
    reset.argument = "rx_a";
    settings.events.push_back(reset);
    const Trace trace = generate_trace(settings, "unit");
    const Expectation expect = run_scheduler(trace, ideal_descriptors(trace), {});
    LineFile seen = ideal_observation(trace, expect);
    StatisticsExpectation s = expect_statistics(trace, expect, seen);
    CHECK(s.errors.empty());
    CHECK_EQ(s.losses.size(), size_t(1));
    CHECK(!s.losses.empty() && s.losses[0].histogram == 0 && s.losses[0].events == kLossPerReset);

    // the totals of branch B count every LLR of its frames
    int64_t sum = 0;
    for (int bin = 0; bin < 16; ++bin) sum += total(s, 1, bin);
    CHECK_EQ(sum, int64_t(6 * kBits));

    // the frame cut by the reset is optional, the others are due
    int maybes = 0;
    for (const auto& m : s.maybes) maybes += m.kind == "llrA";
    CHECK_EQ(maybes, 1);

    // a window line inside a frame cannot be partitioned
    seen.timed.push_back(timed("window", trace.pin_time_ns(1, 1) - 4000, 1, 2, 0));
    s = expect_statistics(trace, expect, seen);
    CHECK_EQ(s.errors.size(), size_t(1));

    // a drain shortly before the reset leaves only the upper bound
    seen.timed.pop_back();
    seen.timed.push_back(timed("drain", trace.pin_time_ns(2, 0) + 1000));
    s = expect_statistics(trace, expect, seen);
    CHECK(!s.losses.empty() && s.losses[0].events == kTotalMax);

    // the loss flag of STATS_STATUS
    for (const auto& line : s.registers)
        if (line.name == "STATS_STATUS") CHECK_EQ(line.value, int64_t(1) << 24);

    // A sweep made before hram_ready waits in the flush FIFO and reaches the
    // totals at the next ready line, so a clk_sys reset after that line
    // leaves only the upper bound, and one before it does not.
    seen.timed.pop_back();
    seen.timed.erase(std::remove_if(seen.timed.begin(), seen.timed.end(),
                                    [](const TimedLine& line) { return line.kind == "ready"; }),
                     seen.timed.end());
    const int64_t reset_time = trace.events[0].time_ns;
    Expectation with_sys = expect;
    with_sys.resets.push_back({reset_time + 200000, "sys"});
    seen.timed.push_back(timed("ready", reset_time + 100000));
    s = expect_statistics(trace, with_sys, seen);
    CHECK(!s.losses.empty() && s.losses[0].histogram == 0 && s.losses[0].events == kTotalMax);
    seen.timed.back().time = reset_time + 300000;
    s = expect_statistics(trace, with_sys, seen);
    CHECK(!s.losses.empty() && s.losses[0].histogram == 0 && s.losses[0].events == 2 * kLossPerReset);
}

TEST(statistics_capture_record_layout) {
    Settings settings = small_settings(12);
    settings.branch[1].dead = {{5, 5}};
    Trace trace = generate_trace(settings, "unit");
    Random random(5);
    for (int n : {4, 5})
        for (int b = 0; b < 2; ++b) {
            if (!trace.records[size_t(n)].branch[b].sent()) continue;
            for (auto& symbol : trace.records[size_t(n)].branch[b].symbols)
                symbol = pack_symbol(int(random.next() % 3000) - 1500, int(random.next() % 3000) - 1500);
        }
    const Expectation expect = run_scheduler(trace, ideal_descriptors(trace), {});
    const CodewordOutcome& both = expect.codewords[4];
    const CodewordOutcome& single = expect.codewords[5];
    CHECK(!both.attempts.empty() && !both.attempts[0].result.converged);

    const std::vector<uint32_t> w = capture_record(trace, expect, both);
    CHECK_EQ(w.size(), size_t(kRecordWords));
    CHECK_EQ(w[0], (1u << 31) | 504u);
    CHECK_EQ(w[1], 0u);
    CHECK_EQ(w[2] & 3u, 3u);
    CHECK_EQ((w[2] >> 8) & 7u, 3u);
    CHECK_EQ((w[2] >> 16) & 1u, 0u);
    CHECK_EQ(w[3] & 0xFFu, 8u);
    CHECK_EQ(w[9], both.reference_time & 0xFFFFFFu);
    for (int k = 10; k < 16; ++k) CHECK_EQ(w[size_t(k)], 0u);

    // LLR k of a branch at bits 5k to 5k + 4 of its area, least significant first
    auto llr_of = [&](const std::vector<uint32_t>& words, int b, int k) {
        const int area = b == 0 ? 0x40 : 0x5E0;
        int value = 0;
        for (int j = 0; j < 5; ++j) {
            const int bit = 8 * area + 5 * k + j;
            const int byte = bit / 8;
            value |= int((words[size_t(byte / 4)] >> (8 * (byte % 4) + bit % 8)) & 1) << j;
        }
        return value >= 16 ? value - 32 : value;
    };
    const ChannelLlr a = trace_llr(trace, 4, 0), b = trace_llr(trace, 4, 1);
    for (int k : {0, 1, 7, 1000, 2303}) {
        CHECK_EQ(llr_of(w, 0, k), int(a[size_t(k)]));
        CHECK_EQ(llr_of(w, 1, k), int(b[size_t(k)]));
    }

    // every field of an absent copy is zero
    const std::vector<uint32_t> v = capture_record(trace, expect, single);
    CHECK_EQ(v[2] & 3u, 1u);
    CHECK_EQ(v[5], 0u);
    CHECK_EQ(v[6] >> 16, 0u);
    CHECK_EQ(v[8], 0u);
    bool zero = true;
    for (int k = 376; k < kRecordWords; ++k) zero = zero && v[size_t(k)] == 0;
    CHECK(zero);
}

TEST(statistics_window_and_drain_events_in_settings) {
    Settings s = small_settings(4);
    TraceEvent checked;
    CHECK(check_event("window", {"4", "16", "2"}, checked).empty());
    CHECK_EQ(checked.values.size(), size_t(3));
    CHECK(!check_event("window", {"5", "16", "2"}, checked).empty());
    CHECK(!check_event("window", {"4", "16"}, checked).empty());
    CHECK(!check_event("drain", {"now"}, checked).empty());
    CHECK(check_event("drain", {}, checked).empty());

    // a trace with both events reads back the same
    EventSetting window;
    window.time_ns = 5000;
    window.kind = "window";
    window.values = {4, 16, 2};
    s.events.push_back(window);
    EventSetting drain;
    drain.codeword = 2;
    drain.time_ns = 100;
    drain.kind = "drain";
    s.events.push_back(drain);
    const Trace trace = generate_trace(s, "unit");
    std::ostringstream out;
    write_trace(out, trace);
    std::istringstream in(out.str());
    const Trace back = read_trace(in, "unit");
    CHECK_EQ(back.events.size(), size_t(2));
    if (back.events.size() == 2) {
        CHECK_EQ(back.events[0].kind, std::string("window"));
        CHECK_EQ(back.events[0].values.size(), size_t(3));
        CHECK_EQ(back.events[1].kind, std::string("drain"));
        CHECK_EQ(back.events[1].time_ns, trace.records[2].t_air_ns + 100);
    }
}

TEST(statistics_forced_fade_fails_both_copies) {
    Settings s = small_settings(8);
    s.snr_db = 30.0;
    s.deep_fade_db = 25.0;
    s.branch[0].fades = {{3, 3}};
    s.branch[1].fades = {{3, 3}};
    const Trace trace = generate_trace(s, "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    for (const auto& c : e.codewords) {
        bool passed = false;
        for (const auto& a : c.attempts) passed = passed || a.result.converged;
        CHECK_EQ(passed, c.index != 3);
    }
    // the other codewords keep the draws they had without the fade
    Settings plain = s;
    plain.branch[0].fades.clear();
    plain.branch[1].fades.clear();
    const Trace reference = generate_trace(plain, "unit");
    CHECK(trace.records[4].branch[0].symbols == reference.records[4].branch[0].symbols);
}

TEST(statistics_code_select) {
    Trace trace;
    Expectation expect;
    LineFile seen;
    seen.timed.push_back(timed("ready", 1));
    seen.timed.push_back(timed("select", 10000, 1));
    seen.timed.push_back(timed("select", 40000, 7));
    auto add = [&](uint16_t seq, int code, int syndrome_b, int64_t time) {
        EventLine e = event_line(seq, 0, 2 + code, time);
        e.code = code;
        e.syndrome[0] = 40 + 100 * code;
        e.syndrome[1] = syndrome_b;
        seen.events.push_back(e);
        e.time = kNoTime;
        expect.events.push_back(e);
    };
    add(1, kRate56, 500, 5000);
    add(2, kRate34, 500, 6000);
    add(3, kRate34, 500, 20000);
    add(4, kRate56, 500, 21000);
    add(5, kRate34, kNoSyndrome, 22000);
    add(6, kRate34, 500, 45000);

    // every outcome counts; iterations and weights only under the select in
    // force, and an identifier other than 0 and 1 selects nothing
    StatisticsExpectation s = expect_statistics(trace, expect, seen);
    CHECK(s.errors.empty());
    CHECK_EQ(total(s, 3, 0), 6);
    CHECK_EQ(total(s, 2, 2), 1);
    CHECK_EQ(total(s, 2, 3), 2);
    CHECK_EQ(total(s, 4, 40 >> kResetShift[4]), 1);
    CHECK_EQ(total(s, 4, 140 >> kResetShift[4]), 2);
    CHECK_EQ(total(s, 4, 500 >> kResetShift[4]), 2);
    int64_t weights = 0;
    for (int bin = 0; bin < kHistogramBins[4]; ++bin) weights += total(s, 4, bin);
    CHECK_EQ(weights, 5);
    bool found = false;
    for (const auto& line : s.registers)
        if (line.name == "STATS_CODE_SELECT") {
            CHECK_EQ(line.value, int64_t(7));
            found = true;
        }
    CHECK(found);

    // a clk_sys reset returns the select to rate 5/6
    expect.resets.push_back({15000, "sys"});
    seen.timed.pop_back();
    s = expect_statistics(trace, expect, seen);
    CHECK_EQ(total(s, 2, 2), 1);
    CHECK_EQ(total(s, 2, 3), 0);
    for (const auto& line : s.registers)
        if (line.name == "STATS_CODE_SELECT") CHECK_EQ(line.value, int64_t(0));
}

TEST(statistics_event_weights_of_the_first_decode_code) {
    // copies of different codes: only the copy of the first decode's code
    // gives its weight to the event
    CodewordOutcome here;
    here.seq = 4;
    here.empty = false;
    here.present[0] = here.present[1] = true;
    here.desc[0] = 0;
    here.desc[1] = 1;
    here.mismatch = true;
    here.attempts.push_back(attempt(kSourceA, false, 8, 100));
    here.attempts[0].code = kRate34;
    std::vector<DescLine> descs(2);
    descs[0].code = kRate34;
    descs[0].syndrome_weight = 520;
    descs[1].code = kRate56;
    descs[1].syndrome_weight = 30;
    EventLine event = codeword_event(here, descs);
    CHECK_EQ(event.code, int(kRate34));
    CHECK_EQ(event.syndrome[0], 520);
    CHECK_EQ(event.syndrome[1], kNoSyndrome);

    descs[1].code = kRate34;
    here.mismatch = false;
    event = codeword_event(here, descs);
    CHECK_EQ(event.syndrome[1], 30);
}

TEST(statistics_capture_record_code_fields) {
    Trace trace;
    Expectation expect;
    CodewordOutcome here;
    here.seq = 9;
    here.empty = false;
    here.code = kRate34;
    here.mismatch = true;
    const std::vector<uint32_t> words = capture_record(trace, expect, here);
    CHECK_EQ((words[0] >> 24) & 0xF, 1u);
    CHECK_EQ((words[2] >> kRecordMismatchBit) & 1, 1u);
    here.mismatch = false;
    CHECK_EQ((capture_record(trace, expect, here)[2] >> kRecordMismatchBit) & 1, 0u);

    // CODE_ID is the first decode's code, taken from the attempt, not from
    // the decoder's result or the code of the frame sent
    here.attempts.push_back(attempt(kSourceA, false, 8, 100));
    here.attempts[0].code = kRate34;
    here.code = kRate56;
    CHECK_EQ((capture_record(trace, expect, here)[0] >> 24) & 0xF, 1u);
}

TEST(statistics_profile_totals) {
    Trace trace;
    Expectation expect;
    LineFile seen;
    seen.timed.push_back(timed("ready", 1));
    // seq, code, modulation, outcome
    const int events[][4] = {{1, 0, 0, 0}, {2, 1, 3, 3}, {3, 1, 3, 1}, {4, 0, 2, 2},
                             {5, 0, 0, 4}, {6, 1, 1, 0}, {7, 0, 2, 3}};
    for (const auto& e : events) {
        EventLine line = event_line(uint16_t(e[0]), e[3], 3, 1000 * e[0]);
        line.code = e[1];
        seen.events.push_back(line);
        line.time = kNoTime;
        expect.events.push_back(line);
        CodewordOutcome here;
        here.seq = uint16_t(e[0]);
        here.empty = e[3] == 4;
        here.modulation = e[2];
        expect.codewords.push_back(here);
    }
    StatisticsExpectation s = expect_statistics(trace, expect, seen);
    CHECK(s.errors.empty());
    CHECK_EQ(profile_bin(3, 1, kProfileLoss), 31);
    CHECK_EQ(profile_bin(2, 0, kProfileData), 16);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(0, 0, kProfileData)), 1);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(0, 0, kProfileFirst)), 1);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(3, 1, kProfileData)), 2);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(3, 1, kProfileLoss)), 1);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(3, 1, kProfileRetry)), 1);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(2, 0, kProfileData)), 2);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(2, 0, kProfileRetry)), 1);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(2, 0, kProfileLoss)), 1);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(1, 1, kProfileFirst)), 1);
    int64_t data = 0, outcomes = 0;
    for (int bin = 0; bin < kHistogramBins[kProfileTotals]; ++bin)
        (bin % 4 == kProfileData ? data : outcomes) += total(s, kProfileTotals, bin);
    CHECK_EQ(data, 6);
    CHECK_EQ(outcomes, 6);

    // the profile totals have no window, and a clk_sys reset clears them
    for (const auto& line : s.registers)
        if (line.name == "HIST_BINS(5)") CHECK_EQ(line.value, int64_t(32));
    expect.resets.push_back({3500, "sys"});
    s = expect_statistics(trace, expect, seen);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(3, 1, kProfileData)), 0);
    CHECK_EQ(total(s, kProfileTotals, profile_bin(2, 0, kProfileData)), 2);
}

TEST(statistics_quality_report) {
    std::vector<std::pair<int, int>> frames;
    CHECK_EQ(quality_report(frames, 6).windows, int64_t(0));
    for (int k = 0; k < 63; ++k) frames.push_back({1000 + k, k % 4});
    QualityReport report = quality_report(frames, 6);
    CHECK_EQ(report.windows, int64_t(0));
    CHECK_EQ(report.w, int64_t(0));

    // the last complete window counts, a partial one after it does not
    frames.push_back({5, 3});
    for (int k = 0; k < 64; ++k) frames.push_back({20000 + 3 * k, k < 60 ? 1 : 2});
    for (int k = 0; k < 10; ++k) frames.push_back({1, 0});
    report = quality_report(frames, 6);
    CHECK_EQ(report.windows, int64_t(2));
    const int64_t sum = 64 * 20000 + 3 * (63 * 64 / 2);
    CHECK_EQ(report.w, (sum >> 6) | int64_t(20000) << 16);
    CHECK_EQ(report.mix, int64_t(60) << 8 | int64_t(4) << 16);

    // above n = 7 the counts are in units of 2^(n - 7)
    std::vector<std::pair<int, int>> large;
    for (int k = 0; k < 4096; ++k) large.push_back({65535, k < 4000 ? 3 : 0});
    report = quality_report(large, 12);
    CHECK_EQ(report.windows, int64_t(1));
    CHECK_EQ(report.w, int64_t(0xFFFFFFFF));
    CHECK_EQ(report.mix, int64_t(96 >> 5) | int64_t(4000 >> 5) << 24);

    // the registers come from every descriptor of a branch in order
    Trace trace;
    Expectation expect;
    LineFile seen;
    seen.timed.push_back(timed("ready", 1));
    for (int k = 0; k < 70; ++k) {
        DescLine desc;
        desc.branch = 1;
        desc.weight = 100 + k;
        desc.modulation = k % 2;
        expect.descs.push_back(desc);
    }
    StatisticsExpectation s = expect_statistics(trace, expect, seen);
    std::map<std::string, int64_t> registers;
    for (const auto& line : s.registers) registers[line.name] = line.value;
    CHECK_EQ(registers["QUALITY_CONTROL"], int64_t(kQualityLog2));
    CHECK_EQ(registers["QUALITY_WINDOWS"], int64_t(1) << 16);
    CHECK_EQ(registers["QUALITY_A_W"], int64_t(0));
    CHECK_EQ(registers["QUALITY_B_W"], int64_t((64 * 100 + 63 * 64 / 2) >> 6) | int64_t(100) << 16);
    CHECK_EQ(registers["QUALITY_B_MIX"], int64_t(32) | int64_t(32) << 8);
    CHECK_EQ(registers["VERSION"], int64_t(0x00020000));
    CHECK_EQ(registers["MOD_OVERRULED_COUNT"], int64_t(0));
}

TEST(statistics_capture_record_modulation_word) {
    Settings settings = small_settings(12);
    settings.branch[1].dead = {{5, 5}};
    Trace trace = generate_trace(settings, "unit");
    Expectation expect = run_scheduler(trace, ideal_descriptors(trace), {});
    CodewordOutcome both = expect.codewords[4];
    CodewordOutcome single = expect.codewords[5];
    CHECK_EQ(capture_record(trace, expect, both)[11], 0u);

    expect.descs[size_t(both.desc[0])].modulation = 2;
    expect.descs[size_t(both.desc[0])].next_modulation = 3;
    expect.descs[size_t(both.desc[1])].modulation = 1;
    expect.descs[size_t(both.desc[1])].next_modulation = 2;
    both.modulation = 2;
    CHECK_EQ(capture_record(trace, expect, both)[11], 2u | 1u << 2 | 3u << 4 | 2u << 6 | 2u << 8 | 1u << 10);

    // an absent copy leaves its fields zero, and one copy is no mismatch
    expect.descs[size_t(single.desc[0])].modulation = 3;
    expect.descs[size_t(single.desc[0])].next_modulation = 1;
    single.modulation = 3;
    CHECK_EQ(capture_record(trace, expect, single)[11], 3u | 1u << 4 | 3u << 8);
}
