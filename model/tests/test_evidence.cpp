// ============================================================================
// test_evidence.cpp
// Code decision of mismatched copies
// ============================================================================

#include <cstdio>
#include <optional>
#include <string>

#include "evidence_table.h"
#include "generator.h"
#include "runner.h"
#include "scheduler.h"

using namespace fh;

namespace {

// Both in quality bin 15, where either code's threshold lies inside its
// check count
constexpr int kHigh = 34000;
constexpr int kLow = 31000;
constexpr int kChecks[2] = {384, 576};

// Failed checks one either side of the threshold, so every row also tests
// the strict comparison
int weight(int code, int magnitude, bool consistent) {
    const int limit = evidence::THRESHOLD[code][0][evidence::quality_bin(magnitude)];
    const int value = consistent ? limit - 1 : limit;
    CHECK(value >= 0 && value <= kChecks[code]);
    return value;
}

struct Copy {
    bool present;
    int code;
    bool consistent;
    int magnitude;
};

Copies copies_of(const Copy& a, const Copy& b) {
    Copies copies;
    const Copy* list[2] = {&a, &b};
    for (int branch = 0; branch < 2; ++branch) {
        const Copy& copy = *list[branch];
        copies.present[branch] = copy.present;
        copies.code[branch] = copy.code;
        copies.magnitude_sum[branch] = copy.magnitude;
        copies.syndrome_weight[branch] = copy.present ? weight(copy.code, copy.magnitude, copy.consistent) : 0;
    }
    return copies;
}

long state_value(const std::optional<int>& state) { return state ? *state : -1; }

// The rule as written, for the sweep against the model
struct Reference {
    int last = -1;  // -1 while unset

    CodeDecision decide(const Copies& copies) {
        CodeDecision out;
        for (int branch = 0; branch < 2; ++branch)
            out.identifier[branch] = copies.present[branch] ? copies.code[branch] : 0;
        if (!(copies.present[0] && copies.present[1] && copies.code[0] != copies.code[1])) {
            out.code = copies.present[0] ? copies.code[0] : copies.code[1];
            return out;
        }
        out.mismatch = true;
        for (int branch = 0; branch < 2; ++branch)
            out.consistent[branch] = evidence::consistent(copies.code[branch], 0, copies.syndrome_weight[branch],
                                                          copies.magnitude_sum[branch]);
        const int x = copies.magnitude_sum[1] > copies.magnitude_sum[0] ? 1 : 0;
        const int y = 1 - x;
        out.cleaner = x;
        if (out.consistent[x] && !out.consistent[y]) {
            out.code = copies.code[x];
            last = out.code;
        } else if (!out.consistent[x]) {
            out.code = copies.code[y];
            last = out.code;
        } else {
            out.code = last >= 0 ? last : copies.code[0];
            out.no_evidence = true;
        }
        out.overruled = copies.code[0] == out.code ? 1 : 0;
        return out;
    }
};

struct Row {
    const char* name;
    std::optional<int> before;
    Copy a, b;
    int code;
    bool no_evidence;
    int cleaner;
    int overruled;
    std::optional<int> after;
};

void expect_field(const Row& row, const char* field, long got, long want) {
    if (got == want) return;
    test::record_failure(__FILE__, __LINE__, std::string(row.name) + ": " + field + " " + std::to_string(got) +
                                                 ", expected " + std::to_string(want));
}

void check_row(const Row& row) {
    CodeState state;
    if (row.before) {
        // one evidence decision sets the state to the wanted code
        const Copy right{true, *row.before, true, kHigh}, wrong{true, 1 - *row.before, false, kLow};
        state.decide(copies_of(right, wrong));
        expect_field(row, "state before", state_value(state.last()), state_value(row.before));
    }
    const CodeDecision got = state.decide(copies_of(row.a, row.b));
    const bool mismatch = row.a.present && row.b.present && row.a.code != row.b.code;
    expect_field(row, "code", got.code, row.code);
    expect_field(row, "mismatch", got.mismatch, mismatch);
    expect_field(row, "no_evidence", got.no_evidence, row.no_evidence);
    expect_field(row, "overruled", got.overruled, row.overruled);
    expect_field(row, "state after", state_value(state.last()), state_value(row.after));
    if (mismatch) {
        expect_field(row, "cleaner", got.cleaner, row.cleaner);
        expect_field(row, "consistent A", got.consistent[0], row.a.consistent);
        expect_field(row, "consistent B", got.consistent[1], row.b.consistent);
    }
    expect_field(row, "identifier A", got.identifier[0], row.a.present ? row.a.code : 0);
    expect_field(row, "identifier B", got.identifier[1], row.b.present ? row.b.code : 0);
}

}  // namespace

// ----------------------------------------------------------------------------
// Table and quality bins
// ----------------------------------------------------------------------------

TEST(evidence_quality_bins) {
    const int bins[][2] = {{0, 0},      {2047, 0},   {2048, 1},   {4095, 1},   {20480, 10},
                           {30719, 14}, {30720, 15}, {32767, 15}, {34560, 15}};
    for (const auto& [magnitude, bin] : bins) CHECK_EQ(evidence::quality_bin(magnitude), bin);
    CHECK_EQ(evidence::QUALITY_SHIFT, 11);
    CHECK_EQ(evidence::QUALITY_BINS, 16);
}

TEST(evidence_threshold_is_strict) {
    for (int code = 0; code < 2; ++code)
        for (int bin = 0; bin < evidence::QUALITY_BINS; ++bin) {
            const int limit = evidence::THRESHOLD[code][0][bin];
            const int magnitude = bin << evidence::QUALITY_SHIFT;
            CHECK(limit >= 0 && limit < 1024);
            if (limit > 0) CHECK(evidence::consistent(code, 0, limit - 1, magnitude));
            CHECK(!evidence::consistent(code, 0, limit, magnitude));
        }
}

// ----------------------------------------------------------------------------
// Rows of the rule
// ----------------------------------------------------------------------------

TEST(evidence_rule_rows) {
    const std::optional<int> unset;
    const Row rows[] = {
        // cleaner copy consistent, the other not
        {"row 1, A cleaner", unset, {true, 0, true, kHigh}, {true, 1, false, kLow}, 0, false, 0, 1, 0},
        {"row 1, B cleaner", 0, {true, 0, false, kLow}, {true, 1, true, kHigh}, 1, false, 1, 0, 1},

        // cleaner copy not consistent
        {"row 2, A cleaner, B consistent", unset, {true, 0, false, kHigh}, {true, 1, true, kLow}, 1, false, 0, 0, 1},
        {"row 2, neither consistent", 1, {true, 1, false, kHigh}, {true, 0, false, kLow}, 0, false, 0, 0, 0},
        {"row 2, B cleaner", 1, {true, 0, true, kLow}, {true, 1, false, kHigh}, 0, false, 1, 1, 0},

        // both consistent: the last decided code, or A's while unset
        {"row 3, last 0", 0, {true, 1, true, kHigh}, {true, 0, true, kLow}, 0, true, 0, 0, 0},
        {"row 3, last 1", 1, {true, 0, true, kLow}, {true, 1, true, kHigh}, 1, true, 1, 0, 1},
        {"row 3, unset", unset, {true, 1, true, kLow}, {true, 0, true, kHigh}, 1, true, 1, 1, unset},

        // equal magnitude sums make A the cleaner copy
        {"tie, A not consistent", unset, {true, 0, false, kHigh}, {true, 1, true, kHigh}, 1, false, 0, 0, 1},
        {"tie, neither consistent", 0, {true, 0, false, kHigh}, {true, 1, false, kHigh}, 1, false, 0, 0, 1},
        {"tie, both consistent", unset, {true, 1, true, kLow}, {true, 0, true, kLow}, 1, true, 0, 1, unset},

        // copies that agree, or one copy, leave the state alone
        {"agree", 0, {true, 1, false, kHigh}, {true, 1, true, kLow}, 1, false, 0, -1, 0},
        {"A alone", 1, {true, 0, true, kHigh}, {false, 1, true, kHigh}, 0, false, 0, -1, 1},
        {"B alone", unset, {false, 0, true, kHigh}, {true, 1, false, kLow}, 1, false, 0, -1, unset},
    };
    for (const Row& row : rows) check_row(row);
}

// The model against the rule as written, over random copies and a state
// that is cleared now and then as a reset or an outage would
TEST(evidence_rule_sweep) {
    Random random(2026);
    CodeState model;
    Reference reference;
    int rows[4] = {0, 0, 0, 0};
    for (int n = 0; n < 50000; ++n) {
        if (random.next() % 97 == 0) {
            model.unset();
            reference.last = -1;
        }
        Copies copies;
        for (int branch = 0; branch < 2; ++branch) {
            copies.present[branch] = random.next() % 8 != 0;
            copies.code[branch] = int(random.next() % 2);
            copies.magnitude_sum[branch] = int(random.next() % 34561);
            copies.syndrome_weight[branch] = int(random.next() % (kChecks[copies.code[branch]] + 1));
        }
        if (!copies.present[0] && !copies.present[1]) copies.present[random.next() % 2] = true;
        if (random.next() % 16 == 0) copies.magnitude_sum[1] = copies.magnitude_sum[0];
        const CodeDecision want = reference.decide(copies);
        const CodeDecision got = model.decide(copies);
        const bool same = got.code == want.code && got.mismatch == want.mismatch &&
                          got.no_evidence == want.no_evidence && got.overruled == want.overruled &&
                          state_value(model.last()) == reference.last &&
                          (!want.mismatch || (got.cleaner == want.cleaner && got.consistent[0] == want.consistent[0] &&
                                              got.consistent[1] == want.consistent[1]));
        if (!same) {
            CHECK(same);
            std::printf("  draw %d: codes %d %d, weights %d %d, sums %d %d; code %d cleaner %d no_evidence %d, "
                        "expected %d %d %d\n",
                        n, copies.code[0], copies.code[1], copies.syndrome_weight[0], copies.syndrome_weight[1],
                        copies.magnitude_sum[0], copies.magnitude_sum[1], got.code, got.cleaner, got.no_evidence,
                        want.code, want.cleaner, want.no_evidence);
            return;
        }
        if (want.mismatch) ++rows[want.no_evidence ? (reference.last >= 0 ? 2 : 3) : want.consistent[want.cleaner] ? 0 : 1];
    }
    for (int count : rows) CHECK(count > 100);
}

// ----------------------------------------------------------------------------
// Scheduler runs
// ----------------------------------------------------------------------------

namespace {

Settings evidence_settings(int codewords) {
    Settings s;
    s.name = "evidence";
    s.seed = 4141;
    s.codewords = codewords;
    s.first_seq = 2000;
    s.snr_db = 34.0;
    s.branch[0].latency_ns = 3000;
    s.branch[1].latency_ns = 3700;
    return s;
}

EventSetting dec_reset(int codeword) {
    EventSetting reset;
    reset.codeword = codeword;
    reset.time_ns = -1500;
    reset.kind = "reset";
    reset.argument = "dec";
    return reset;
}

const FrameLine* frame_of(const Expectation& e, int n) {
    for (const auto& f : e.frames)
        if (f.seq == uint16_t(2000 + n)) return &f;
    return nullptr;
}

// Codewords first to last: decided without evidence on the given code
int count_no_evidence(const Expectation& e, int first, int last, int code) {
    int count = 0;
    for (int n = first; n <= last; ++n) {
        const FrameLine* f = frame_of(e, n);
        if (f && !f->empty && f->mismatch && f->no_evidence && f->code == code) ++count;
    }
    return count;
}

}  // namespace

TEST(evidence_stuck_identifier_overruled) {
    Settings s = evidence_settings(24);
    s.branch[0].stuck34 = {{2, 21}};
    const Trace trace = generate_trace(s, "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    int overruled[2] = {0, 0};
    for (const auto& c : e.codewords)
        if (c.decision.overruled >= 0) ++overruled[c.decision.overruled];
    CHECK_EQ(overruled[0], 20);
    CHECK_EQ(overruled[1], 0);
    for (int n = 2; n <= 21; ++n) {
        const FrameLine* f = frame_of(e, n);
        CHECK(f && f->mismatch && !f->no_evidence && f->code == 0 && f->success && f->attempts == 1);
    }
}

TEST(evidence_unset_at_power_up) {
    Settings s = evidence_settings(20);
    s.branch[0].stuck34 = {{0, 15}};
    s.zero_words = {{0, 5}, {10, 15}};
    const Trace trace = generate_trace(s, "unit");
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});

    // A's identifier while unset, then the code decided over 6-9
    CHECK_EQ(count_no_evidence(e, 0, 5, 1), 6);
    CHECK_EQ(count_no_evidence(e, 10, 15, 0), 6);
}

TEST(evidence_unset_after_dec_reset) {
    Settings s = evidence_settings(30);
    s.rate34 = {{0, 11}};
    s.branch[1].stuck56 = {{2, 11}};
    s.branch[1].stuck34 = {{14, 21}};
    s.zero_words = {{14, 21}};
    const Trace control = generate_trace(s, "unit");
    s.events.push_back(dec_reset(14));
    const Trace trace = generate_trace(s, "unit");

    // without the reset the words take rate 3/4, decided over 2-11
    const Expectation kept = run_scheduler(control, ideal_descriptors(control), {});
    CHECK_EQ(count_no_evidence(kept, 14, 21, 1), 8);
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK(count_no_evidence(e, 14, 21, 0) >= 6);
    CHECK_EQ(count_no_evidence(e, 14, 21, 1), 0);
}

TEST(evidence_unset_after_outage) {
    Settings s = evidence_settings(40);
    s.rate34 = {{0, 11}};
    s.branch[1].stuck56 = {{2, 11}};
    s.branch[1].stuck34 = {{26, 33}};
    s.zero_words = {{26, 33}};
    const Trace control = generate_trace(s, "unit");
    s.branch[0].dead = {{12, 25}};
    s.branch[1].dead = {{12, 25}};
    const Trace trace = generate_trace(s, "unit");

    const Expectation kept = run_scheduler(control, ideal_descriptors(control), {});
    CHECK_EQ(count_no_evidence(kept, 26, 33, 1), 8);
    const Expectation e = run_scheduler(trace, ideal_descriptors(trace), {});
    CHECK_EQ(count_no_evidence(e, 26, 33, 0), 8);
}

TEST(evidence_trace_keys) {
    Settings s = evidence_settings(16);
    s.rate34 = {{8, 15}};
    s.zero_words = {{0, 1}};
    s.low_weight_words = {{2, 9}};
    s.branch[0].stuck34 = {{0, 3}};
    s.branch[0].stuck56 = {{10, 11}};
    s.branch[1].fades = {{12, 13}};
    s.branch[1].fade_db = 10.0;
    const Trace trace = generate_trace(s, "unit");
    for (int n = 0; n < 10; ++n) {
        int ones = 0;
        for (auto bit : trace.records[n].info) ones += bit;
        CHECK(n < 2 ? ones == 0 : ones == 1 || ones == 2);
    }
    for (int n = 0; n < 16; ++n) {
        const int code = n >= 8 ? 1 : 0;
        const int a = n <= 3 ? 1 : n == 10 || n == 11 ? 0 : code;
        CHECK_EQ(trace.records[n].code, code);
        CHECK_EQ(trace.records[n].branch[0].code, a);
        CHECK_EQ(trace.records[n].branch[1].code, code);
    }

    // a 10 dB fade lowers B's noise weight tenfold against A's
    for (int n = 12; n <= 13; ++n) {
        const double ratio = double(trace.records[n].branch[0].weight) / trace.records[n].branch[1].weight;
        CHECK(ratio > 8.0 && ratio < 12.5);
    }
}
